# Bad input for the clock tree check: a link register clocked from a spare group's tie
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set register [$block findInst {u_core.u_link_a_receiver.capture_live$_DFF_PN0_}]
set tie_net [$block findNet spare_core_01_low_1]
if {$tie_net eq "NULL"} {
    error "no net spare_core_01_low_1 in $::env(GOOD_DB)"
}
set clock [$register findITerm CLK]
$clock disconnect
$tie_net setDoNotTouch 0
$clock connect $tie_net

write_db $::env(BAD_DB)
