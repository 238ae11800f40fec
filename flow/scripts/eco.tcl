# Timing ECO on the routed database with extracted parasitics

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/route.odb
set block [ord::get_db_block]

# Corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# Decision port
# With both corners loaded the dec_clk latency mixes them, so the dec_* slacks of
# this session are wrong by the pad's spread. Keep repair off those paths here.
set_false_path -to [get_ports {dec_valid dec_data*}]

proc report_slack {title} {
    set line [format "%-20s" $title]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        append line [format "  %s setup %7.3f (TNS %8.2f) hold %7.3f (TNS %8.2f)" $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    puts $line
    return $line
}

# Extraction
# The timer sees extracted parasitics only once they are read back from SPEF.
# The kit has one extraction model, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/reports/routed.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/reports/routed.spef
}

set report_file $stage_dir/reports/eco.rpt
set report [open $report_file w]
puts $report [report_slack "routed"]

proc worst_slack_ns {corner kind} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
}
set setup_slack [worst_slack_ns slow max]
set hold_slack [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
# ECO_SKIP=1 keeps the routed database as it is, with the figures above, for a
# look at the layout while the repair would reroute the whole die. The file is
# copied, because extract_parasitics drops the router's minimum-area patches
# from the database in memory.
set skip [expr {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"}]
if {($setup_slack >= 0.0 && $hold_slack >= 0.0) || $skip} {
    puts $report [expr {$skip ? "ECO skipped (ECO_SKIP=1), the routed database is kept" : "no violations, the routed database is kept"}]
    close $report
    puts [exec cat $report_file]
    file copy -force $stage_dir/route.odb $stage_dir/eco.odb
    exit
}

# Routing resources as in the routing stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Repair
# Each instance's master and place are noted before the repair, so that
# detailed placement moves only new and resized cells.
set instances_before {}
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The resizer works on a fresh global route of the routed database, with
# global-route parasitics and a margin for the difference to the extracted
# ones. On the extracted SPEF it stopped with a segmentation fault, and with
# the stored guides it could not build its trees (RSZ-0074).
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/reports/eco_congestion.rpt
estimate_parasitics -global_routing
set margin [expr {max(0.0, [worst_slack_ns slow max] - $setup_slack)}]
puts $report [format "global-route setup slack %.3f ns, extracted %.3f ns, repair margin %.3f ns" \
    [worst_slack_ns slow max] $setup_slack $margin]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $margin -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Cells that exist unchanged are locked, so that detailed placement moves only
# the new and resized ones.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Routing again
# Every signal wire is removed and the die is routed again from a fresh global
# route. Removing only the wires of the nets that the repair touched left
# diagonal pieces on other nets that the detailed router cannot read
# (DRT-1010, on the first routed layout).
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/reports/eco_congestion.rpt
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/reports/eco_congestion.rpt
detailed_route \
    -output_drc $stage_dir/reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
# Antennas, as in the route stage
set antenna_nets [check_antennas -report_file $stage_dir/reports/eco_antennas.rpt]
set rounds 0
while {$antenna_nets > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route \
        -output_drc $stage_dir/reports/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    set antenna_nets [check_antennas -report_file $stage_dir/reports/eco_antennas.rpt]
    incr rounds
}
write_db $stage_dir/eco.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/reports/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/reports/eco.spef
}
puts $report [report_slack "after ECO"]
puts $report "new, resized or moved cells $changed"
puts $report "router violations        [drt::detailed_route_num_drvs]"
puts $report "antenna repair rounds    $rounds"
puts $report "antenna violations       $antenna_nets"
close $report
puts [exec cat $report_file]
