# One mode's constraints on the synthesized netlist, slow corner, ideal clocks

foreach file $::env(SLOW_LIBS) {
    read_liberty $file
}
read_db $::env(SYNTH_DB)

# Every warning while the constraints are read, such as an object that matches
# nothing, is a failure.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set sdc_messages [utl::teeStringEnd]

check_setup -verbose

# Failures
# Ports without a delay are left to the early sign-off, which knows the port
# budgets. A port that carries a generated clock is an endpoint with no
# constraint by nature, so it is not counted as unconstrained.
set clock_ports {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
}

set failures 0
foreach line [split $sdc_messages "\n"] {
    if {[string match "*WARNING*" $line]} {
        puts "FAIL: $line"
        incr failures
    }
}

foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    if {[string match "*unconstrained endpoint*" [lindex $error 0]]} {
        set objects [lmap object $objects {
            expr {$object in $clock_ports ? [continue] : $object}
        }]
    }
    if {[llength $objects]} {
        puts "FAIL: [lindex $error 0] [lrange $objects 0 9]"
        incr failures
    }
}

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 3
report_tns
report_wns

if {$failures} {
    puts "check_sdc: $failures failures"
    exit 1
}
puts "check_sdc: clean"
