# Pontedera-TTP sign-off configuration of the decision clock ECO
# The sources are the copies in build/eco/src with eco/*.patch applied, and the
# layout is the routed release 1.2 database with the stretch cells added.
include = ["signoff/pontedera.limits.toml", "signoff/pontedera_common.toml"]
name = "pontedera"
design = "build/eco/src/design.json"

[vars]
layout = "build/eco"
source = "build/eco/src"

[files]
synth = "$layout/synth/1_2_yosys.v"
odb = "$layout/final.odb"
gds = "$layout/pontedera.gds"

# Modes
[[mode]]
name = "func"
sdc = "$source/constraints/func.sdc"

[[mode]]
name = "shift"
sdc = "$source/constraints/shift.sdc"

# Start database
# Every cell of the release 1.2 layout keeps its place, its tree, its logic and
# its ports. The base layers change where the two new cells stand, in place of
# filler cells, so they are not kept.
[frozen]
start = "build/pontedera/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]

# Second set of runs of the testbench, as in the release configuration
[[extra_bench]]
top = "pontedera_tb"
files = ["$source/tb/pontedera_tb.sv"]
inc = ["$source/tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=reorder +seed=21",
  "+test=saturate +seed=22",
  "+test=merge_wait +seed=23",
  "+test=spi_limits +seed=24",
  "+test=hold_edge +seed=25",
  "+test=restart +seed=2 +probe=1"
]
