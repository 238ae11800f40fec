# One corner and one mode of a stage database, with propagated clocks

foreach name {CHECK_DB CHECK_SDC CHECK_LIBS CHECK_MODE CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_LIBS)] {
    if {![file readable $path]} {
        puts "FAIL  cannot read $path"
        exit 1
    }
}
set check_mode $::env(CHECK_MODE)
set check_corner $::env(CHECK_CORNER)

# A single corner per session, because a generated clock's latency mixes corners
# when several are loaded.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "database $::env(CHECK_DB), mode $check_mode ($::env(CHECK_SDC)), corner $check_corner, parasitics $parasitics"

# Timing is updated here, because a property read before any update finds no
# timing graph once the parasitics come from SPEF (a segmentation fault).
report_worst_slack -max -digits 3
