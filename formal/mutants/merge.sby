[tasks]
prove
control

[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang tag_merge.sv tag_merge_mutant.sv merge_miter.sv --top merge_miter
prep -top merge_miter
zinit -all

[files]
rtl/tag_merge.sv
prove: tag_merge_mutant.sv build/formal/mutants/source/merge_106.sv
control: tag_merge_mutant.sv build/formal/mutants/source/merge_control.sv
formal/mutants/merge_miter.sv
