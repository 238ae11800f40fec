# Bad input for the recovery and removal check: a link register held in reset by a spare group's tie
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set register [$block findInst {u_core.u_link_a_receiver.capture_live$_DFF_PN0_}]
set tie_net [$block findNet spare_core_01_low_1]
if {$tie_net eq "NULL"} {
    error "no net spare_core_01_low_1 in $::env(GOOD_DB)"
}
set reset [$register findITerm RESET_B]
$reset disconnect
$tie_net setDoNotTouch 0
$reset connect $tie_net

write_db $::env(BAD_DB)
