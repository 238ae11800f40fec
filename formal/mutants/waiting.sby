[tasks]
prove
control

[options]
prove: mode prove
prove: depth 2
control: mode bmc
control: depth 8

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang gated_cells.sv clock_gate.sv reorder_buffer.sv waiting_check.sv --top waiting_check
hierarchy -top waiting_check
proc
flatten

# Gated registers become enabled registers on clk
select -set gated t:$dff w:clk %co1:+[CLK] %d
techmap -map gated_flops.v @gated
select -assert-none t:$dff w:clk %co1:+[CLK] %d
prep -top waiting_check
zinit -all

[files]
formal/mutants/gated_cells.sv
formal/mutants/gated_flops.v
rtl/clock_gate.sv
prove: rtl/reorder_buffer.sv
control: reorder_buffer.sv build/formal/mutants/source/waiting_control.sv
formal/mutants/waiting_check.sv
