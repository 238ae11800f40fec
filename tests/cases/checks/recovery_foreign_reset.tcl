# Bad input for the recovery and removal check: a link register reset from scan_en
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set register [$block findInst {u_core.u_link_a_receiver.capture_live$_DFF_PN0_}]
set scan_en_net [[[$block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]
set reset [$register findITerm RESET_B]
$reset disconnect
$reset connect $scan_en_net

write_db $::env(BAD_DB)
