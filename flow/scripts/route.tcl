# Detailed route and antenna repair, from the global-route database

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set force [expr {[info exists ::env(ROUTE_FORCE)] && $::env(ROUTE_FORCE) eq "1"}]

# Detailed routing gate
# Detailed routing of the full die takes most of an hour, so it starts only
# when the global route met setup at the slow corner within 0.3 ns.
set gate_line [exec grep "^gate setup " $stage_dir/reports/grt.rpt]
if {![regexp {^gate setup (-?[0-9.]+)$} $gate_line -> setup_slack]} {
    error "route: no gate line in $stage_dir/reports/grt.rpt"
}
if {$setup_slack < -0.3 && !$force} {
    error [format "setup slack %.3f ns at global route is below -0.3 ns. Detailed routing not started (ROUTE_FORCE=1 overrides)." $setup_slack]
}

read_db $stage_dir/grt.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Detailed route
set drc_report $stage_dir/reports/route_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 64 \
    -verbose 1
write_db $stage_dir/route_first.odb

# Antennas after detailed routing
# Each round of repair needs another detailed route of the changed nets, and
# each check takes minutes on the full die, so its count is kept.
set antenna_report $stage_dir/reports/route_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
set first_antenna_nets $antenna_nets
set rounds 0
while {$antenna_nets > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route \
        -output_drc $drc_report \
        -droute_end_iter 64 \
        -verbose 1
    set antenna_nets [check_antennas -report_file $antenna_report]
    incr rounds
}

set report_file $stage_dir/reports/route.rpt
set report [open $report_file w]
puts $report "global route gate setup  $setup_slack[expr {$force && $setup_slack < -0.3 ? " (forced)" : ""}]"
puts $report "router violations        [drt::detailed_route_num_drvs]"
puts $report "antenna nets after route $first_antenna_nets"
puts $report "antenna repair rounds    $rounds"
puts $report "antenna violations       $antenna_nets"
close $report
report_design_area >> $report_file
puts [exec cat $report_file]

write_db $stage_dir/route.odb
