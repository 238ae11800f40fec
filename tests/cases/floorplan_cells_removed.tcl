# Floorplan database with every twentieth standard cell removed, about 0.9 point
# under the utilisation target, for check_floorplan to reject

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set index 0
set removed 0
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
        continue
    }
    if {[incr index] % 20 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed standard cells"
write_db $::env(CASE_OUT)
