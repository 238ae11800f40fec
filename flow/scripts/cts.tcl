# Clock trees, the dec_clk tap and timing repair on propagated clocks
#
# CTS_STEP=tree builds the trees with the slow corner alone, because a
# forwarded clock's latency mixes the corners when both are loaded and the
# dec_clk delay is judged on it. The steps setup, shift and repair follow.

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set func_sdc $::env(FUNC_SDC)
set step $::env(CTS_STEP)

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc source_instance {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc pad_core_net {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        foreach pin {c2p p2c} {
            set core [[$iterm getInst] findITerm $pin]
            if {$core ne "NULL"} {
                return [$core getNet]
            }
        }
    }
    error "no pad on port [$bterm getName]"
}

if {$step eq "tree"} {
    read_db $stage_dir/placed.odb
    set block [ord::get_db_block]
    define_corners slow
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc $func_sdc
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

    # SRAM clock pins
    # The tree builder gives macros a subtree of their own that is not balanced
    # against the registers, and it clocked the SRAMs over 1 ns early. Their clock
    # pins come off here and join the register tree once it is built.
    set macro_clocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend macro_clocks [list $iterm [$iterm getNet]]
                $iterm disconnect
            }
        }
    }

    # Clock trees
    # The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
    # at most 8 sinks. The trunk from the north pad down to the root near the
    # sinks' centre is buffered every 150 um.
    clock_tree_synthesis \
        -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
        -root_buf sg13g2_buf_16 \
        -sink_clustering_enable \
        -sink_clustering_size 8 \
        -sink_clustering_max_diameter 60 \
        -distance_between_buffers 150 \
        -dont_use_dummy_load \
        -repair_clock_nets

    # SRAM leaves
    # Each SRAM clock pin joins the nearest register leaf of its own clock, so it
    # sees the registers' insertion delay. Every net stays within 8 loads.
    set sram_leaves 0
    foreach entry $macro_clocks {
        lassign $entry pin root
        set leaves {}
        set pending [list $root]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[is_buffer $inst]} {
                    lappend pending [[$inst findITerm X] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                    set driver [net_driver $net]
                    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
                        dict set leaves [$driver getInst] 1
                    }
                }
            }
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        set best ""
        set best_distance 0
        foreach leaf [dict keys $leaves] {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            foreach {kind net} [list sibling [[$leaf findITerm A] getNet] direct [[$leaf findITerm X] getNet]] {
                if {[llength [$net getITerms]] - 1 >= 8} {
                    continue
                }
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $kind $leaf $net]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "SRAM leaves: no register leaf with room for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }

        # A leaf with room takes the pin itself, otherwise a copy of the leaf's
        # buffer on its parent net drives the pin alone.
        lassign $best kind leaf net
        if {$kind eq "direct"} {
            $pin connect $net
            continue
        }
        set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_leaf_$sram_leaves]
        set leaf_net [odb::dbNet_create $block sram_clock_$sram_leaves]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf_net
        $pin connect $leaf_net
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        incr sram_leaves
    }
    global_connect
    detailed_placement

    # The first reading gave dec_clk an ideal source latency for the output pad,
    # which must not stay once the clock is propagated through that pad.
    unset_clock_latency -source [get_clocks dec_clk]
    set ::clock_tree_built 1
    read_sdc $func_sdc
    estimate_parasitics -placement

    # Gated branches
    # The tree builder hangs each clock gate near the root, so its registers were
    # clocked up to 0.6 ns ahead of the free ones. Each gate moves to the tree net
    # whose arrival puts the mean of its registers on the mean of the free core
    # registers. Only nets within 800 um of the gate with room under the fanout
    # limit qualify.
    proc rise_arrival {iterm} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        return [get_property $pin arrival_max_rise]
    }

    proc mean_register_arrival {net} {
        set total 0.0
        set count 0
        set pending [list $net]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[is_buffer $inst]} {
                    lappend pending [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
                    set total [expr {$total + [rise_arrival $iterm]}]
                    incr count
                }
            }
        }
        return [list $count [expr {$count ? $total / $count : 0.0}]]
    }

    set core_root [pad_core_net [$block findBTerm core_clk]]
    set tree_nets {}
    set gates {}
    set pending [list $core_root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
                lappend gates $inst
            }
        }
    }
    lassign [mean_register_arrival $core_root] free_count free_mean

    # The wire to a moved gate adds delay that the driver's arrival does not
    # show. It is estimated at 0.2 ns/mm, and the moves are made again on fresh
    # timing until they settle.
    set wire_delay 0.0002
    set gate_moves 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set moved 0
        foreach gate $gates {
            set clock_pin [$gate findITerm CLK]
            lassign [mean_register_arrival [[$gate findITerm GCLK] getNet]] count gated_mean
            set shift [expr {$free_mean - $gated_mean}]
            if {$count == 0 || abs($shift) < 0.08} {
                continue
            }
            set wanted [expr {[rise_arrival $clock_pin] + $shift}]
            lassign [$gate getLocation] gate_x gate_y
            set best ""
            set best_error 0
            foreach net $tree_nets {
                set driver [net_driver $net]
                if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [$net getITerms]] - 1 >= 8} {
                    continue
                }
                lassign [[$driver getInst] getLocation] x y
                set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
                if {$distance > 800.0} {
                    continue
                }
                set error [expr {abs([rise_arrival $driver] + $wire_delay * $distance - $wanted)}]
                if {$best eq "" || $error < $best_error} {
                    set best $net
                    set best_error $error
                }
            }
            if {$best eq "" || $best eq [$clock_pin getNet]} {
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $best
            incr moved
        }
        estimate_parasitics -placement
        puts "gated branches: pass $pass moved $moved gates"
        incr gate_moves $moved
        if {$moved == 0} {
            break
        }
    }

    # Sink balancing
    # The tree builder leaves some registers on its inner buffers and hangs some
    # leaves far from their parents, which spread core_clk over 0.7 ns at the
    # slow corner. Each clock net whose sinks all arrive more than 0.3 ns before
    # the late end of the tree (its 99th percentile) gets a buffer in front of
    # its sinks, and the rounds repeat on fresh timing. Only core_clk is
    # balanced; the link trees are small and met their limit.
    set balance_buffers 0
    for {set round 0} {$round < 6} {incr round} {
        set groups {}
        set arrivals {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![string match sg13g2_sdf* [$master getName]] && [$master getType] ne "BLOCK"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![string match {CLK} [[$iterm getMTerm] getName]] && ![string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                set clocks [get_property $pin clocks]
                if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} {
                    continue
                }
                set arrival [get_property $pin arrival_max_rise]
                lappend arrivals $arrival
                dict lappend groups [$net getName] [list $arrival [get_full_name $pin]]
            }
        }
        set arrivals [lsort -real $arrivals]
        set late_end [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]
        set moved 0
        dict for {net_name sinks} $groups {
            set latest [lindex [lsort -real -index 0 $sinks] end 0]
            if {$latest >= $late_end - 0.3} {
                continue
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] \
                -load_pins [get_pins [lmap sink $sinks {lindex $sink 1}]] \
                -buffer_name clock_balance_$balance_buffers -net_name clock_balance_net_$balance_buffers
            incr balance_buffers
            incr moved
        }
        estimate_parasitics -placement
        puts [format "sink balancing: round %d, late end %.3f ns, %d nets delayed" $round $late_end $moved]
        if {$moved == 0} {
            break
        }
    }
    detailed_placement

    # Decision clock tap
    # dec_clk leaves from the net that feeds the decision registers' leaf buffers,
    # so it shares their insertion delay up to there. Delay cells after the
    # inverter then move the controller's sampling edge to the middle of the data
    # window, where setup and hold slack at the dec_* pins are equal.
    set decision_registers {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^dec_(valid|data\[[0-7]\])$} [string map {\\ {}} [$bterm getName]]]} {
            lappend decision_registers [source_instance [pad_core_net $bterm]]
        }
    }
    if {[llength $decision_registers] != 9} {
        error "dec_clk: found [llength $decision_registers] decision registers, expected 9"
    }
    set parents {}
    foreach register $decision_registers {
        set leaf [[net_driver [[$register findITerm CLK] getNet]] getInst]
        set leaf_input [expr {[string match sg13g2_*lgcp* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
        dict incr parents [[$leaf findITerm $leaf_input] getNet]
    }
    set tap_net ""
    set tap_loads 0
    dict for {net count} $parents {
        if {$count > $tap_loads && [llength [$net getITerms]] - 1 < 8} {
            set tap_net $net
            set tap_loads $count
        }
    }

    if {$tap_net eq ""} {
        error "dec_clk: every parent net of the decision leaves is at the fanout limit"
    }

    set dec_net [pad_core_net [$block findBTerm dec_clk]]
    set inverter [[net_driver $dec_net] getInst]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        error "dec_clk: expected an inverter ahead of its pad, found [[$inverter getMaster] getName]"
    }
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $tap_net
    lassign [[[net_driver $tap_net] getInst] getLocation] tap_x tap_y
    $inverter setLocation $tap_x $tap_y
    estimate_parasitics -placement

    # Delay cells go in one at a time, largest first, for as long as each one
    # brings setup and hold slack closer together. One that does not is taken out.
    proc decision_slacks {} {
        set ports [get_ports {dec_valid dec_data*}]
        set setup [get_property [lindex [find_timing_paths -to $ports -path_delay max] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $ports -path_delay min] 0] slack]
        return [list $setup $hold]
    }

    foreach iterm [[[$block findBTerm dec_clk] getNet] getITerms] {
        if {[[$iterm getInst] findITerm c2p] ne "NULL"} {
            set pad_pin [[$iterm getInst] findITerm c2p]
        }
    }
    lassign [decision_slacks] setup_slack hold_slack
    puts [format "dec_clk tap   setup slack %.3f  hold slack %.3f" $setup_slack $hold_slack]
    set delay_cells 0
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
        while {$delay_cells < 16} {
            set pad_net [$pad_pin getNet]
            insert_buffer -buffer_cell $cell -net [get_nets [$pad_net getName]] \
                -load_pins [get_pins [[$pad_pin getInst] getName]/c2p] \
                -buffer_name dec_clk_delay -net_name dec_clk_delay_net
            estimate_parasitics -placement
            lassign [decision_slacks] setup_next hold_next
            if {abs($hold_next - $setup_next) < abs($hold_slack - $setup_slack)} {
                set setup_slack $setup_next
                set hold_slack $hold_next
                incr delay_cells
                puts [format "dec_clk +%-22s setup slack %.3f  hold slack %.3f" $cell $setup_slack $hold_slack]
                continue
            }
            set added_net [$pad_pin getNet]
            set added [[net_driver $added_net] getInst]
            $pad_pin disconnect
            odb::dbInst_destroy $added
            odb::dbNet_destroy $added_net
            $pad_pin connect $pad_net
            estimate_parasitics -placement
            break
        }
    }
    detailed_placement
    check_placement -verbose

    set report [open $stage_dir/reports/cts_tree.rpt w]
    puts $report "SRAM clock pins          [llength $macro_clocks], [expr {[llength $macro_clocks] - $sram_leaves}] on register leaves, $sram_leaves on leaf buffers of their own"
    puts $report "clock gate moves         $gate_moves, [llength $gates] gates"
    puts $report "balancing buffers        $balance_buffers"
    puts $report "dec_clk tap net          [$tap_net getName] ($tap_loads of 9 decision registers below it)"
    puts $report "dec_clk delay cells      $delay_cells"
    puts $report [format "dec_* slack at slow      setup %.3f  hold %.3f" $setup_slack $hold_slack]
    close $report
    report_clock_latency >> $stage_dir/reports/cts_tree.rpt
    puts [exec cat $stage_dir/reports/cts_tree.rpt]

    write_db $stage_dir/cts_tree.odb
    exit
}

# Timing repair
# Three sessions follow the tree, each with both corners loaded. The func
# session repairs setup, then hold. The shift session then fixes removal on the
# chip-reset legs and the hold checks that only shift has, where every domain
# runs on core_clk. The last session reads func again for the report. The order
# keeps the resizer, which sees one mode, from removing the other mode's cells.
proc load_corners {db sdc} {
    read_db $db
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set ::clock_tree_built 1
    read_sdc $sdc
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
    estimate_parasitics -placement
}

proc worst_slack {corner kind} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
}

if {$step eq "repair"} {
    load_corners $stage_dir/cts_tree.odb $func_sdc

    # Decision port
    # With both corners loaded the dec_clk latency mixes them, so the dec_*
    # slacks of this session are wrong by the pad's spread (about 3 ns). Keep
    # repair off those paths in this session only. The tree step and sign-off
    # judge them one corner at a time.
    set_false_path -to [get_ports {dec_valid dec_data*}]

    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose

    # Hold
    # The SRAM inputs need about 1 ns of hold at the slow corner, so hold repair
    # places a delay cell on most of them. The margin keeps 0.1 ns for routing.
    repair_timing -hold -hold_margin 0.1 -verbose
    detailed_placement
    write_db $stage_dir/cts_repair.odb
    exit
}

if {$step eq "shift"} {
    load_corners $stage_dir/cts_repair.odb $::env(SHIFT_SDC)
    set block [ord::get_db_block]

    # One delay cell in front of each pin, named in order
    set ::delay_cells 0
    proc delay_pins {pins prefix} {
        foreach pin $pins {
            set net [get_nets -of_objects [get_pins $pin]]
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins [get_pins $pin] \
                -buffer_name ${prefix}_$::delay_cells -net_name ${prefix}_net_$::delay_cells
            incr ::delay_cells
        }
        estimate_parasitics -placement
    }

    # Removal on the chip-reset legs
    # In shift the tester may release core_rst_n right after the clock edge, and
    # the bypass takes it to the reset pins ahead of the 3 ns clock tree. A delay
    # cell goes in front of the first gate on the core_rst_n leg of each missing
    # reset pin, one at a time, until removal has 0.1 ns at both corners.
    # Recovery has over 20 ns to spare in shift, and in func core_rst_n is
    # bounded only by its 10 ns maximum delay.
    for {set round 0} {$round < 8} {incr round} {
        set entries {}
        foreach path [find_timing_paths -path_delay min -to [get_pins -hierarchical */RESET_B] \
                -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.1] {
            set entry ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property -object_type pin $pin is_port] || [get_property -object_type pin $pin direction] ne "input"} {
                    continue
                }
                set master [get_property [get_cells -of_objects $pin] ref_name]
                if {[string match sg13g2_IOPad* $master] || [string match sg13g2_buf_* $master]} {
                    continue
                }
                set entry [get_full_name $pin]
                break
            }
            if {$entry eq ""} {
                error "reset legs: no gate on the path to [get_full_name [get_property $path endpoint]]"
            }
            dict set entries $entry 1
        }
        if {[dict size $entries] == 0} {
            break
        }
        delay_pins [dict keys $entries] reset_delay
        puts "reset legs: round $round, [dict size $entries] legs delayed"
    }
    set reset_delays $::delay_cells

    # Hold in shift
    # Inputs from the tester and the crossings between the link, SPI and core
    # trees all run on core_clk here, and only here. Their delay cells go at the
    # capturing pin, so that no path that func times gets slower.
    for {set round 0} {$round < 8} {incr round} {
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.1] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[string match */RESET_B $endpoint] || ![string match */* $endpoint]} {
                continue
            }
            lappend endpoints $endpoint
        }
        if {[llength $endpoints] == 0} {
            break
        }
        delay_pins $endpoints shift_hold
        puts "shift hold: round $round, [llength $endpoints] pins delayed"
    }
    set shift_delays [expr {$::delay_cells - $reset_delays}]
    detailed_placement

    set report [open $stage_dir/reports/cts_shift.rpt w]
    puts $report "reset leg delay cells    $reset_delays"
    puts $report "shift hold delay cells   $shift_delays"
    foreach corner {slow fast} {
        puts $report [format "shift %-5s hold WNS %7.3f" $corner [worst_slack $corner min]]
    }
    close $report
    report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/reports/cts_shift.rpt
    puts [exec cat $stage_dir/reports/cts_shift.rpt]
    write_db $stage_dir/cts_shift.odb
    exit
}

load_corners $stage_dir/cts_shift.odb $func_sdc
set block [ord::get_db_block]
set_false_path -to [get_ports {dec_valid dec_data*}]
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
set report_file $stage_dir/reports/cts.rpt
set report [open $report_file w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-5s setup WNS %7.3f  TNS %9.3f   hold WNS %7.3f  TNS %9.3f" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
puts $report "hold cells $hold_cells"
close $report
report_clock_latency -scenes slow >> $report_file
report_clock_latency -scenes fast >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report_file
puts [exec cat $report_file]

write_db $stage_dir/cts.odb
