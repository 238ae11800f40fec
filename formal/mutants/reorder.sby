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
prove: read_slang gated_cells.sv clock_gate.sv reorder_buffer.sv reorder_buffer_mutant.sv reorder_miter.sv --top reorder_miter
control: read_slang -D OUTPUTS_ONLY gated_cells.sv clock_gate.sv reorder_buffer.sv reorder_buffer_mutant.sv reorder_miter.sv --top reorder_miter
hierarchy -top reorder_miter
proc
flatten

# Gated registers become enabled registers on clk
select -set gated t:$dff w:clk %co1:+[CLK] %d
techmap -map gated_flops.v @gated
select -assert-none t:$dff w:clk %co1:+[CLK] %d
prep -top reorder_miter
zinit -all

[files]
formal/mutants/gated_cells.sv
formal/mutants/gated_flops.v
rtl/clock_gate.sv
rtl/reorder_buffer.sv
prove: reorder_buffer_mutant.sv build/formal/mutants/source/reorder_108.sv
control: reorder_buffer_mutant.sv build/formal/mutants/source/reorder_control.sv
formal/mutants/reorder_miter.sv
