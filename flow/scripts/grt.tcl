# Global route, repair on global-route parasitics and antenna repair

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set stage_start [clock seconds]

# Step times go to the log, because repair on global routes can run for hours.
proc step_done {step} {
    puts [format "step %-24s done at %5d s" $step [expr {[clock seconds] - $::stage_start}]]
}
read_db $stage_dir/cts.odb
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
# The clock tree step and sign-off judge them one corner at a time.
set_false_path -to [get_ports {dec_valid dec_data*}]

proc report_slack {title} {
    set line [format "%-28s" $title]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        append line [format "  %s setup %7.3f (TNS %8.2f) hold %7.3f" $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    puts $line
    return $line
}

# Routing resources
# Signals and clocks route on Metal2 to Metal5 and reach Metal1 pins by vias.
# Metal2 and Metal3 are held back so that detailed routing converges, as in
# placement.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Global route
# Without -allow_congestion the router stops on overflow, and so does this stage.
set congestion_report $stage_dir/reports/congestion.rpt
pin_access
set routed [catch {
    global_route -congestion_iterations 50 -congestion_report_file $congestion_report \
        -verbose
} message]
if {$routed != 0} {
    write_db $stage_dir/grt_failed.odb
    error "global route overflows: $message. The congestion map is in $congestion_report."
}

step_done "global route"
set report_file $stage_dir/reports/grt.rpt
set report [open $report_file w]
estimate_parasitics -global_routing
puts $report [report_slack "global route"]

# Repair on global-route parasitics
# The tree step repaired on placement estimates, which read better than the
# global routes. One round here recovers the worst paths. Setup repair skips the
# last-gasp phase, because on a design that misses by nanoseconds it ran for
# over twenty minutes without progress. It works on every failing endpoint, not
# only on the worst: a layout whose misses were spread over 40 endpoints in two
# groups (the sorter's count gates and the merge frontier) ended at -0.427 ns
# when only the worst path of each group was repaired.
global_route -start_incremental
repair_design
step_done "repair_design"
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp
step_done "setup repair"
repair_timing -hold -hold_margin 0.1
step_done "hold repair"

# Hold cells on near-critical paths cost setup: in the second 1.1 pass the
# worst setup went from -0.113 ns after setup repair to -0.323 ns after hold
# repair, past the routing gate. A second setup round follows the hold repair.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp
step_done "setup repair after hold"
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
puts $report [report_slack "after repair"]
step_done "repair report"

# Antennas are repaired after detailed routing. Here the repair sat for over
# half an hour without a line of output on the full die, while after the first
# detailed route 15 nets were left and one round cleared them.
global_connect
check_placement -verbose
write_db $stage_dir/grt.odb

# Detailed routing gate
# The route stage reads this line and starts only when setup at the slow
# corner is within 0.3 ns.
set setup_slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
puts $report [format "gate setup %.3f" $setup_slack]
close $report
report_design_area >> $report_file
puts [exec cat $report_file]
