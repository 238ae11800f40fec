[tasks]
differ

[options]
mode bmc
depth 40

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang bit_sync.sv link_monitor.sv link_monitor_mutant.sv monitor_miter.sv --top monitor_miter
prep -top monitor_miter
zinit -all

[files]
rtl/bit_sync.sv
rtl/link_monitor.sv
link_monitor_mutant.sv build/formal/mutants/source/monitor_97.sv
formal/mutants/monitor_miter.sv
