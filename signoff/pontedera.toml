# Pontedera-TTP sign-off configuration
include = ["signoff/pontedera.limits.toml", "signoff/pontedera_common.toml"]
design = "design.json"

# The layout folder; -D layout=FOLDER judges another build of the same flow
[vars]
layout = "build/pontedera"

[files]
synth = "$layout/synth/1_2_yosys.v"
odb = "$layout/final.odb"
gds = "$layout/pontedera.gds"

# Modes
[[mode]]
name = "func"
sdc = "constraints/func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"

# Second set of runs of the same testbench: limit and ordering cases aimed at
# the mutants that the first set leaves, the restart run with a probe tag after
# every restart, and the tag loss cases at the reorder spread limit, in a page
# swap without tags, on a lagging link and in a backlog held behind a lagging
# link. The testbench allows twelve runs a set.
[[extra_bench]]
top = "pontedera_tb"
files = ["tb/pontedera_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=reorder +seed=21",
  "+test=saturate +seed=22",
  "+test=merge_wait +seed=23",
  "+test=spi_limits +seed=24",
  "+test=hold_edge +seed=25",
  "+test=restart +seed=2 +probe=1",
  "+test=spread +seed=26",
  "+test=swap_idle +seed=27",
  "+test=lag +seed=28",
  "+test=backlog +seed=29"
]
