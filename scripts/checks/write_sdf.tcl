# SDF of a routed database at one corner, from the parasitics that sign-off extracted

foreach name {SDF_DB SDF_SDC SDF_LIBS SDF_SPEF SDF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(SDF_DB) $::env(SDF_SDC) $::env(SDF_LIBS) $::env(SDF_SPEF)] {
    if {![file readable $path]} {
        puts "FAIL  cannot read $path"
        exit 1
    }
}

# One corner per session
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_db $::env(SDF_DB)
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_sdf -divider . -digits 4 $::env(SDF_FILE)
puts "sdf: wrote $::env(SDF_FILE)"
