# Timing ECO on the routed database, with the sign-off command's parasitics
#
# A round starts from ECO_INPUT (route.odb, or the previous round's result) and
# writes ECO_OUTPUT. The make rule first has the sign-off command extract the
# input at each corner (signoff run --only parasitics), since the flow's nominal
# extraction read 0.4 to 0.9 ns better than sign-off's on the frozen pass. Two
# sessions follow, each reporting under reports/ECO_ROUND_*.rpt:
#
#   ECO_STEP=budget  func mode, sign-off parasitics: each endpoint's setup slack,
#                    so that the shift sessions put no delay cell where func has
#                    no room for it -> ECO_ROUND_func_setup.txt
#   ECO_STEP=clock   shift mode, sign-off parasitics: clock leaves and test-clock
#                    leg, then delay cells for shift hold and reset legs
#                    -> ECO_ROUND_clock.odb
#   ECO_STEP=repair  func mode: slew and capacitance misses fixed at their
#                    drivers, then repair on a fresh global route with a margin
#                    for the sign-off parasitics, and the whole die routed again
#                    -> ECO_OUTPUT
#
# A round that finds nothing to do copies its input. ECO_SKIP=1 keeps the input
# and only reports its slack.

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set step $::env(ECO_STEP)
set spef_dir $::env(ECO_SPEF_DIR)
set skip [expr {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"}]
set eco_round $::env(ECO_ROUND)
set input_db $::env(ECO_INPUT)
set output_db $::env(ECO_OUTPUT)
set clock_db $stage_dir/${eco_round}_clock.odb
source [file join [file dirname [info script]] route_held.tcl]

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

proc is_sink {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        return [string match {[AB]_CLK} $pin]
    }
    return [expr {$pin eq "CLK" && [string match sg13g2_sdf* [[$inst getMaster] getName]]}]
}

proc pad_core_net {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set core [[$iterm getInst] findITerm p2c]
        if {$core ne "NULL"} {
            return [$core getNet]
        }
    }
    error "eco: no input pad on $port"
}

# Register and SRAM clock pins below a net, through buffers and clock gates
# only, so a clock mux ends the walk. Returns {net {sink iterms}} pairs.
proc tree_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[is_sink $iterm]} {
                dict lappend found $net $iterm
            }
        }
    }
    return $found
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock latency at a register's pin: the earlier of its two edges, so that a
# register behind an inverter reads its latency and not the half period.
proc arrival {iterm} {
    set pin [sta_pin $iterm]
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc load_session {db sdc} {
    read_db $db
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The parasitics are read before the constraints, since the port budgets
    # count from clock arrivals that the SDC looks up when it is read.
    read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
}

proc worst_slack_ns {corner kind} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
}

proc report_slack {title} {
    set line [format "%-24s" $title]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        append line [format "  %s setup %7.3f (TNS %8.2f) hold %7.3f (TNS %8.2f)" $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    return $line
}

# One new cell in front of the given load pins (odb iterms) of a net, placed
# at their centre
proc insert_in_front {cell net_name loads name} {
    set pins {}
    foreach iterm $loads {
        lappend pins {*}[sta_pin $iterm]
    }
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
        -buffer_name $name -net_name ${name}_net
    # insert_buffer may add a number to the names: the new cell is found as the
    # driver of the first load.
    set inst [[net_driver [[lindex $loads 0] getNet]] getInst]
    if {[[$inst getMaster] getName] ne $cell} {
        error "eco: insert_buffer put no $cell in front of [get_full_name [sta_pin [lindex $loads 0]]]"
    }
    set x 0
    set y 0
    set count 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found ix iy
        incr x $ix
        incr y $iy
        incr count
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Whether a path (launch clock and data) passes a cell named in the set, or
# any path when the set is empty. Names are compared without escapes.
proc passes_through {path cells} {
    if {[dict size $cells] == 0} {
        return 1
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property -object_type pin $pin is_port]} {
            continue
        }
        if {[dict exists $cells [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
            return 1
        }
    }
    return 0
}

# Removal on the chip-reset legs, in shift
# A later clock at a register makes its removal check tighter. As in the tree
# stage, each reset pin with less than the margin gets a delay cell of its own
# in front, one round at a time, so that no other reset pin is delayed.
# Returns the count.
proc fix_reset_legs {report prefix {margin 0.1} {only_through {}}} {
    set cells 0
    for {set round 0} {$round < 4} {incr round} {
        set entries {}
        foreach path [find_timing_paths -path_delay min -to [get_pins -hierarchical */RESET_B] \
                -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
            if {![passes_through $path $only_through]} {
                continue
            }
            set pin [get_property $path endpoint]
            dict set entries [get_full_name $pin] [list [sta::sta_to_db_pin $pin] [get_property $path slack]]
        }
        if {[dict size $entries] == 0} {
            break
        }
        dict for {name entry} $entries {
            lassign $entry iterm slack
            insert_in_front sg13g2_dlygate4sd3_1 [[$iterm getNet] getName] [list $iterm] ${prefix}_$cells
            puts $report [format "  round %d: reset pin %s (removal %.3f)" $round $name $slack]
            incr cells
        }
    }
    puts $report "reset-pin delay cells: $cells"
    return $cells
}

# Func setup budget
# A shift-hold cell in front of a register's D pin delays its func paths too.
# On the closing pass six delay cells (0.63 ns each at the slow corner) on the
# spi_mosi paths overran their 4.5 ns func budget by 0.66 ns. Each session that
# adds such cells reads the func setup slack of every endpoint with less than
# 5 ns, keeps it in ::func_budget and charges each cell's delay to it.
# Figures of the slow corner, from the kit's Liberty at small loads, with room:
set ::shift_hold_cells {sg13g2_dlygate4sd3_1 0.66 sg13g2_buf_2 0.15}
set ::func_budget {}

proc write_func_budget {file less} {
    set out [open $file w]
    puts $out "# func setup slack (ns) at the slow corner, less [format %.3f $less] ns, endpoints under 5 ns"
    foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 5.0] {
        set pin [get_property $path endpoint]
        if {[get_property -object_type pin $pin is_port]} {
            continue
        }
        puts $out [format "%s %.4f" [get_full_name $pin] [expr {[get_property $path slack] - $less}]]
    }
    close $out
}

# Reads budget files into ::func_budget, keeping the smaller figure per endpoint
proc read_func_budget {file} {
    if {![file exists $file]} {
        error "eco: no func setup budget $file"
    }
    foreach line [split [string trim [exec cat $file]] "\n"] {
        if {[string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "eco: unparsed line in $file: $line"
        }
        lassign $line name slack
        if {![dict exists $::func_budget $name] || [dict get $::func_budget $name] > $slack} {
            dict set ::func_budget $name $slack
        }
    }
}

proc write_budget_left {file} {
    set out [open $file w]
    puts $out "# func setup slack (ns) left after this session's shift-hold cells"
    dict for {name slack} $::func_budget {
        puts $out [format "%s %.4f" $name $slack]
    }
    close $out
}

# Hold in shift: each pin with less than the margin at either corner gets a
# cell in front, one round at a time: a delay cell where the pin's func budget
# has room for it with 0.1 ns to spare, else a buffer, else nothing (the pin is
# reported as left). Returns the count.
proc fix_shift_hold {report prefix {margin 0.1} {only_through {}}} {
    set cells 0
    set left {}
    for {set round 0} {$round < 4} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
            if {![passes_through $path $only_through]} {
                continue
            }
            set pin [get_property $path endpoint]
            set endpoint [get_full_name $pin]
            if {[string match */RESET_B $endpoint] || ![string match */* $endpoint] || [dict exists $left $endpoint]} {
                continue
            }
            dict set pins $endpoint [list [sta::sta_to_db_pin $pin] [get_property $path slack]]
        }
        if {[dict size $pins] == 0} {
            break
        }
        dict for {endpoint entry} $pins {
            lassign $entry iterm slack
            set room 1e9
            if {[dict exists $::func_budget $endpoint]} {
                set room [dict get $::func_budget $endpoint]
            }
            set chosen ""
            foreach {cell delay} $::shift_hold_cells {
                if {$room >= $delay + 0.1} {
                    set chosen $cell
                    break
                }
            }
            if {$chosen eq ""} {
                dict set left $endpoint 1
                puts $report [format "  round %d: %-60s hold %.3f, left: func setup slack %.3f" $round $endpoint $slack $room]
                continue
            }
            if {$room < 1e9} {
                dict set ::func_budget $endpoint [expr {$room - $delay}]
            }
            insert_in_front $chosen [[$iterm getNet] getName] [list $iterm] ${prefix}_$cells
            puts $report [format "  round %d: %-60s hold %.3f, %s" $round $endpoint $slack $chosen]
            incr cells
        }
    }
    puts $report "shift hold cells: $cells, pins left for want of func setup slack: [dict size $left]"
    return $cells
}

# Detailed placement that moves only the cells not in the given name set
proc place_new_cells {old_cells} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

proc routing_resources {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# ---------------------------------------------------------------------------
if {$step eq "budget"} {
    load_session $input_db $::env(FUNC_SDC)
    write_func_budget $stage_dir/${eco_round}_func_setup.txt 0.0
    exit
}

# ---------------------------------------------------------------------------
if {$step eq "clock"} {
    load_session $input_db $::env(SHIFT_SDC)
    set block [ord::get_db_block]
    set report_file $stage_dir/reports/${eco_round}_clock.rpt
    set report [open $report_file w]
    set old_cells {}
    foreach inst [$block getInsts] {
        dict set old_cells [$inst getName] 1
    }
    puts $report [report_slack "shift, routed"]
    if {$skip} {
        puts $report "ECO skipped (ECO_SKIP=1)"
        close $report
        file copy -force $input_db $clock_db
        set changes [open $stage_dir/${eco_round}_clock.changes w]
        puts $changes 0
        close $changes
        exit
    }

    # Clock-pin slew
    # The tree step sizes its cells on placement estimates. On the routed
    # layout of the second 1.1 pass, 24 register clock pins under buf_2 leaves
    # with long wires read up to 180 ps at the typical corner against
    # sign-off's 150 ps. Every tree buffer that drives a clock pin with more
    # than 0.17 ns at the slow corner here (about 125 ps at typical) takes the
    # next size up, two sizes above 0.25 ns. The choice is made on the
    # extracted slews before any swap, since a swap drops its nets' parasitics.
    # A driver that is already the largest buffer cannot be upsized: on the
    # third 1.1 pass, clkbuf_5_10_0_u_core.link_a_clk_int (sg13g2_buf_16 after
    # the first round) drove eight link A sinks over 237 fF of wire, and the
    # two far ones (the link A reset synchroniser) read 0.197 ns at the slow
    # corner and 156.6 ps at typical, with 0.100 ns at the driver's output.
    # The slow pins of such a net get a buffer of their own at their centre,
    # which takes the far wire's load off the net.
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set slow_drivers {}
    set far_pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![is_sink $iterm] && !([string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set slew [get_property [sta_pin $iterm] slew_max]
            set driver [net_driver $net]
            if {$slew <= 0.17 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                continue
            }
            set driver_inst [$driver getInst]
            if {[[$driver_inst getMaster] getName] eq [lindex $sizes end]} {
                dict lappend far_pins [$net getName] $iterm
                continue
            }
            set steps [expr {$slew > 0.25 ? 2 : 1}]
            if {![dict exists $slow_drivers [$driver_inst getName]] || [dict get $slow_drivers [$driver_inst getName]] < $steps} {
                dict set slow_drivers [$driver_inst getName] $steps
            }
        }
    }
    set upsized 0
    dict for {name steps} $slow_drivers {
        set inst [$block findInst $name]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < 0} {
            continue
        }
        set index [expr {min($index + $steps, [llength $sizes] - 1)}]
        if {[lindex $sizes $index] ne [[$inst getMaster] getName]} {
            puts $report [format "  clock slew: %-50s %s -> %s" $name [[$inst getMaster] getName] [lindex $sizes $index]]
            replace_cell $name [lindex $sizes $index]
            dict unset old_cells $name
            incr upsized
        }
    }
    puts $report "tree buffers upsized for clock-pin slew: $upsized"
    set far_buffers 0
    dict for {net_name pins} $far_pins {
        set name ${eco_round}_clock_far_$far_buffers
        insert_in_front sg13g2_buf_8 $net_name $pins $name
        incr far_buffers
        puts $report [format "  clock slew: %-50s %d pins behind %s (driver at the largest size)" $net_name [llength $pins] $name]
    }
    puts $report "buffers for far clock pins: $far_buffers"

    # core_clk leaves
    # On the frozen pass the core tree spread 0.608 ns at the slow corner
    # against the own limit of 0.6: 39 accumulator registers on six leaves
    # arrived 0.06 ns ahead of all others. A leaf whose latest register is
    # more than 0.5 ns ahead of the tree's latest gets a buffer in front of its
    # registers. A register hung on an inner net of the tree (one beside
    # buffers) gets one too: the one such register read 268 ps of clock slew at
    # the typical corner, against 150 ps.
    set core_leaves [tree_sinks [pad_core_net $block core_clk]]
    set latest 0.0
    set earliest 1e9
    dict for {net sinks} $core_leaves {
        foreach sink $sinks {
            set latest [expr {max($latest, [arrival $sink])}]
            set earliest [expr {min($earliest, [arrival $sink])}]
        }
    }
    puts $report [format "core_clk sinks at slow (shift mode, same tree as func): earliest %.3f latest %.3f spread %.3f" \
        $earliest $latest [expr {$latest - $earliest}]]
    set leaf_buffers 0
    set inner_buffers 0
    dict for {net sinks} $core_leaves {
        set inner 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![is_sink $iterm]} {
                set inner 1
            }
        }
        set leaf_latest [tcl::mathfunc::max {*}[lmap sink $sinks {arrival $sink}]]
        if {!$inner && $leaf_latest >= $latest - 0.5} {
            continue
        }
        insert_in_front sg13g2_buf_4 [$net getName] $sinks ${eco_round}_clock_leaf_[expr {$leaf_buffers + $inner_buffers}]
        if {$inner} {
            incr inner_buffers
        } else {
            incr leaf_buffers
        }
        puts $report [format "  %-40s %2d sinks, latest %.3f, %s" [$net getName] [llength $sinks] $leaf_latest \
            [expr {$inner ? "inner net of the tree" : "early leaf"}]]
    }
    puts $report "core_clk buffers: $leaf_buffers on early leaves, $inner_buffers for registers on inner nets"

    # SPI test-clock leg
    # In shift the SPI registers take core_clk through the SPI clock mux, after
    # the first levels of the core tree, and read 1.225 ns ahead of the mean of
    # the port registers against 1.2 (frozen pass). Buffers go on the mux's
    # test input while the earliest SPI register is more than 1.25 ns ahead of
    # the core registers' mean. Func timing does not pass through that input,
    # but every step raises the shift hold need of spi_mosi and spi_cs_n, whose
    # delay cells come out of their 4.5 ns func budget: the closing pass put one
    # 0.54 ns delay cell here, and the MOSI paths then missed func setup by
    # 0.66 ns. The mean here is over every core register; on the closing pass
    # it read 3.368 ns where sign-off's mean over port registers read 3.106,
    # and the SPI registers read 0.1 ns later here than there. A gap of 1.25 ns
    # here is then about 1.09 ns at sign-off, 0.11 ns inside the limit.
    set core_sum 0.0
    set core_count 0
    dict for {net sinks} $core_leaves {
        foreach sink $sinks {
            set core_sum [expr {$core_sum + [arrival $sink]}]
            incr core_count
        }
    }
    set core_mean [expr {$core_sum / $core_count}]
    set mux [$block findInst u_core.u_spi_clock_mux.u_cell]
    if {$mux eq "NULL"} {
        error "eco: no SPI clock mux"
    }
    # The SPI tree has inverters for its falling-edge registers, so its
    # registers are found by name.
    proc spi_range {} {
        set arrivals {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match u_core.u_spi_target.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                lappend arrivals [arrival [$inst findITerm CLK]]
            }
        }
        return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
    lassign [spi_range] low high count
    puts $report [format "SPI registers (%d) at slow in shift: %.3f to %.3f, core mean %.3f" $count $low $high $core_mean]
    set leg_cells 0
    while {$core_mean - $low > 1.25 && $leg_cells < 8} {
        set leg_net [[$mux findITerm A1] getNet]
        insert_in_front sg13g2_buf_2 [$leg_net getName] [list [$mux findITerm A1]] ${eco_round}_spi_test_leg_$leg_cells
        lassign [spi_range] low high count
        incr leg_cells
        puts $report [format "  + buffer: %.3f to %.3f, %.3f ahead of the mean" $low $high [expr {$core_mean - $low}]]
    }
    puts $report "SPI test-leg buffers: $leg_cells"


    set reset_cells [fix_reset_legs $report ${eco_round}_reset_leg]
    read_func_budget $stage_dir/${eco_round}_func_setup.txt
    # Shift hold
    # The frozen pass missed hold in shift by 0.359 ns at the slow corner on
    # scan_in[3], whose delay cells the tree stage set on placement parasitics.
    # Here each pin with less than 0.1 ns of hold at either corner on sign-off's
    # parasitics gets a delay cell in front, as in the tree stage.
    set shift_cells [fix_shift_hold $report ${eco_round}_shift_hold]
    write_budget_left $stage_dir/${eco_round}_func_setup_clock.txt

    # The new cells stand at their loads' centre: detailed placement puts them
    # on the rows with every earlier cell held in place.
    place_new_cells $old_cells
    puts $report [report_slack "shift, after the cells"]
    close $report
    report_checks -path_delay min -group_path_count 10 -format end >> $report_file
    puts [exec cat $report_file]
    set changes [open $stage_dir/${eco_round}_clock.changes w]
    puts $changes [expr {$leaf_buffers + $inner_buffers + $leg_cells + $upsized + $far_buffers + $reset_cells + $shift_cells}]
    close $changes
    write_db $clock_db
    exit
}

# ---------------------------------------------------------------------------
set repair_db $stage_dir/${eco_round}_repair.odb
set shift_db $stage_dir/${eco_round}_shift.odb
set report_file $stage_dir/reports/${eco_round}.rpt

if {$step eq "shift"} {
    # Shift hold after the func repair
    # The func repair of the frozen layout's second ECO rebuffered the spi_mosi
    # input for setup, and a shift hold check that had 0.1 ns came out 0.068 ns
    # short. This session reads the repaired placement in shift, on placement
    # parasitics, and adds delay cells as the clock session does, wherever
    # hold or removal has less than 0.15 ns.
    if {![file exists $repair_db]} {
        puts "eco: nothing was repaired in $eco_round"
        exit
    }
    read_db $repair_db
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set ::clock_tree_built 1
    read_sdc $::env(SHIFT_SDC)
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
    set block [ord::get_db_block]
    # Placement parasitics: with global-route ones, insert_buffer stopped with
    # a floating point exception, with or without the incremental router.
    estimate_parasitics -placement
    set old_cells {}
    foreach inst [$block getInsts] {
        dict set old_cells [$inst getName] 1
    }
    set report [open $report_file a]
    puts $report [report_slack "shift, after repair (placement RC)"]
    # Placement parasitics read many paths short that sign-off's extraction
    # met with room: on the second round's result they put 581 cells in. Only
    # paths through a cell that the func repair added or resized are mended.
    set repaired {}
    foreach name [split [string trim [exec cat $stage_dir/${eco_round}_repaired.txt]] "\n"] {
        dict set repaired [string map {\\ {}} $name] 1
    }
    puts $report "cells added or resized by the func repair: [dict size $repaired]"
    set reset_cells [fix_reset_legs $report ${eco_round}_late_reset_leg 0.15 $repaired]
    # Func budget: the smaller of what the clock session left and the repaired
    # placement's slack less the repair's margin for sign-off's parasitics
    read_func_budget $stage_dir/${eco_round}_func_setup_clock.txt
    read_func_budget $stage_dir/${eco_round}_func_setup_repaired.txt
    set shift_cells [fix_shift_hold $report ${eco_round}_late_shift_hold 0.15 $repaired]
    place_new_cells $old_cells
    puts $report [report_slack "shift, after the cells (placement RC)"]
    lassign [strip_changed_wires $input_db] changed_count stripped changed_cells
    puts $report "after shift hold: $changed_count nets to route again ($::changed_reasons), $changed_cells cells changed"
    close $report
    write_db $shift_db
    exit
}

# Route of the changed nets, and a second try for what is left: every net
# named in a violation at them, and every held net that one of their
# segments overlaps, is routed again with the others held. An overlap or a
# violation other than non-default-rule spacing left after it is an error,
# which the caller meets by routing the whole die. Returns {violations
# rerouted report names}.
proc route_with_second_try {nets new_names prefix iterations} {
    set block [ord::get_db_block]
    set violations [route_held $nets $new_names $prefix.rpt $iterations]
    set names [concat [lmap net $nets {$net getName}] $new_names]
    set rerouted [llength $nets]
    set last $prefix.rpt
    if {$violations == 0 && [llength $::route_overlaps] == 0} {
        return [list 0 $rerouted $last $names]
    }
    set again {}
    foreach name [lsort -unique [concat [violation_nets $prefix.rpt $names] $::route_overlaps]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: no net $name from the router's report"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend again $net
    }
    puts "route: $violations violations and [llength $::route_overlaps] overlaps at the routed nets;\
        [llength $again] nets routed again: [lmap net $again {$net getName}]"
    global_route -congestion_iterations 50 -congestion_report_file ${prefix}_congestion_again.rpt -allow_congestion
    # The router's later iterations take 4 to 6 min each on the whole die's
    # held spacing, and a second try of 2 nets at 12 iterations took 24 min,
    # so it gets the first route's count.
    set violations [route_held $again $new_names ${prefix}_again.rpt $iterations]
    if {[llength $::route_overlaps] > 0} {
        error "eco: routed nets still overlap held wires of $::route_overlaps"
    }
    set names [concat $names [lmap net $again {$net getName}]]
    lassign [rule_spacing_violations ${prefix}_again.rpt $names $block] rule_spacing other
    if {$other > 0} {
        error "eco: $other router violations other than non-default-rule spacing left after the second try"
    }
    return [list $violations [expr {$rerouted + [llength $again]}] ${prefix}_again.rpt $names]
}

# Signal nets of two or more pins that have no wire
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[routed_signal_net $net] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# Fallback: every signal net routed again from a fresh global route, when
# the held route leaves an overlap or fails
proc route_whole_die {reason} {
    global stage_dir eco_round report_file
    set report [open $report_file a]
    puts $report "route: the held route did not close ($reason); the whole die is routed again"
    close $report
    foreach net [[ord::get_db_block] getNets] {
        if {[routed_signal_net $net] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_iterations 50 -congestion_report_file $stage_dir/reports/${eco_round}_congestion_whole.rpt \
        -allow_congestion
    detailed_route \
        -output_drc $stage_dir/reports/${eco_round}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

if {$step eq "route"} {
    # Routing again
    # Only the nets that the round changed have no wires now. They are routed
    # with every other net held, and the antenna diodes that follow go only on
    # them. A round whose changes reach more than half of the signal nets
    # routes the whole die from a fresh global route instead.
    if {![file exists $shift_db]} {
        puts "eco: nothing was repaired in $eco_round"
        exit
    }
    read_db $shift_db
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
    set_false_path -to [get_ports {dec_valid dec_data*}]
    routing_resources
    global_connect
    set block [ord::get_db_block]

    set signal_nets 0
    set to_route {}
    foreach net [$block getNets] {
        if {![routed_signal_net $net]} {
            continue
        }
        incr signal_nets
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend to_route $net
        }
    }
    set whole_die [expr {[llength $to_route] > $signal_nets / 2}]
    set report [open $report_file a]
    puts $report "route: [llength $to_route] of $signal_nets signal nets to route[expr {$whole_die ? ", more than half: the whole die is routed again" : ""}]"
    close $report

    # Pin access first, as in the global-route stage, so that the router reaches
    # SRAM pins from their access points outside the macro. Overflow at a pin
    # is left to the detailed router, whose violations the report counts.
    if {$whole_die} {
        foreach net [$block getNets] {
            if {[routed_signal_net $net] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $stage_dir/reports/${eco_round}_congestion.rpt \
        -allow_congestion
    lassign [changed_nets $input_db] unused new_cells
    if {$whole_die} {
        detailed_route \
            -output_drc $stage_dir/reports/${eco_round}_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
        set router_violations [drt::detailed_route_num_drvs]
        set rerouted $signal_nets
    } else {
        if {[catch {route_with_second_try $to_route $new_cells $stage_dir/reports/${eco_round}_drc 6} result]} {
            set whole_die 1
            route_whole_die $result
            set router_violations [drt::detailed_route_num_drvs]
            set rerouted $signal_nets
        } else {
            lassign $result router_violations rerouted last_drc routed_names
        }
    }

    # Antennas
    # Diodes go on the violating nets, with every other cell held, and those
    # nets are routed again in the same way.
    set antenna_nets [check_antennas -report_file $stage_dir/reports/${eco_round}_antennas.rpt]
    set rounds 0
    while {$antenna_nets > 0 && $rounds < 3} {
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        repair_antennas sg13g2_antennanp -iterations 1
        global_connect
        place_new_cells $before
        set diode_nets {}
        set diodes {}
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                lappend diodes [$inst getName]
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [routed_signal_net $net] && [lsearch -exact $diode_nets $net] < 0} {
                        lappend diode_nets $net
                    }
                }
            }
        }
        foreach net $diode_nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        if {$whole_die} {
            detailed_route \
                -output_drc $stage_dir/reports/${eco_round}_drc.rpt \
                -droute_end_iter 64 \
                -verbose 1
            set router_violations [drt::detailed_route_num_drvs]
        } else {
            # In the sign-off run at 9bd60a8 the antenna round took the wires
            # off 77 more nets beside the diodes', which then stayed open, so
            # every net without a wire is routed here. At fb2491f those nets
            # had no guides either, and the detailed router left 67 of them
            # unrouted, so a whole global route gives every net its guides.
            # It runs without the incremental mode around the antenna repair:
            # after an incremental route ended there, the whole route stopped
            # on an internal error (vector::_M_range_check) in the release 1.6
            # run's second round, and without it the same round passed.
            global_route -congestion_iterations 50 -congestion_report_file $stage_dir/reports/${eco_round}_congestion_antenna_whole.rpt \
                -allow_congestion
            set diode_nets [lsort -unique [concat $diode_nets [unrouted_nets]]]
            set report [open $report_file a]
            puts $report "antenna round $rounds: [llength $diodes] diodes, [llength $diode_nets] nets to route"
            close $report
            pin_access
            if {[catch {route_with_second_try $diode_nets $diodes $stage_dir/reports/${eco_round}_drc_antenna_$rounds 6} result]} {
                set whole_die 1
                route_whole_die $result
                set router_violations [drt::detailed_route_num_drvs]
                set rerouted $signal_nets
            } else {
                lassign $result router_violations diode_rerouted last_drc routed_names
                set rerouted [expr {$rerouted + $diode_rerouted}]
            }
        }
        set antenna_nets [check_antennas -report_file $stage_dir/reports/${eco_round}_antennas.rpt]
        incr rounds
    }

    # No net may be left without a wire.
    set open_nets [unrouted_nets]
    if {[llength $open_nets] > 0} {
        set report [open $report_file a]
        puts $report "route: [llength $open_nets] nets without a wire after the antenna rounds: [lrange [lmap net $open_nets {$net getName}] 0 9]"
        close $report
        if {$whole_die} {
            error "eco: [llength $open_nets] nets left without a wire"
        }
        pin_access
        global_route -congestion_iterations 50 -congestion_report_file $stage_dir/reports/${eco_round}_congestion_open.rpt \
            -allow_congestion
        if {[catch {route_with_second_try $open_nets {} $stage_dir/reports/${eco_round}_drc_open 6} result]} {
            set whole_die 1
            route_whole_die $result
            set router_violations [drt::detailed_route_num_drvs]
            set rerouted $signal_nets
        } else {
            lassign $result router_violations open_rerouted last_drc routed_names
            set rerouted [expr {$rerouted + $open_rerouted}]
        }
        if {[llength [unrouted_nets]] > 0} {
            error "eco: [llength [unrouted_nets]] nets left without a wire"
        }
    }
    write_db $output_db

    # The flow's nominal extraction, for a first look; sign-off extracts again.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stage_dir/reports/${eco_round}.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $stage_dir/reports/${eco_round}.spef
    }
    set report [open $report_file a]
    puts $report [report_slack "after ECO (nominal RC)"]
    puts $report "nets_rerouted            $rerouted of $signal_nets"
    puts $report "router violations        $router_violations[expr {$whole_die ? "" : " at the routed nets and new cells"}]"
    puts $report "antenna repair rounds    $rounds"
    puts $report "antenna violations       $antenna_nets"
    close $report
    puts [exec cat $report_file]
    # What the router still reports at the routed nets after the second try
    # may be spacing next to a net on the clock tree's non-default rule, whose
    # double spacing the router holds and the kit's rules do not: it is listed
    # here and left to sign-off's DRC. Anything else ends the round.
    if {$router_violations > 0 && !$whole_die} {
        lassign [rule_spacing_violations $last_drc $routed_names $block] rule_spacing other
        set report [open $report_file a]
        puts $report "router violations left   $rule_spacing spacing between non-default-rule nets (left to sign-off's DRC), $other others ($last_drc)"
        close $report
        if {$other > 0} {
            error "eco: $other router violations at the routed nets and new cells"
        }
    }
    exit
}

# Repair, in func
file delete -force $repair_db $shift_db $output_db
load_session $clock_db $::env(FUNC_SDC)
set block [ord::get_db_block]

# Decision port
# With both corners loaded the dec_clk latency mixes them, so the dec_* slacks of
# this session are wrong by the pad's spread. Keep repair off those paths here.
set_false_path -to [get_ports {dec_valid dec_data*}]

set report [open $report_file w]
puts $report [report_slack "func, sign-off RC"]
set setup_slack [worst_slack_ns slow max]
set hold_slack [expr {min([worst_slack_ns slow min], [worst_slack_ns fast min])}]

# Endpoints near a setup miss on sign-off's parasitics, for the margin below.
# They are read before any edit: a changed net loses its extracted parasitics,
# and read after the electrical fixes the first 1.1 pass found none of its
# -0.116 ns endpoints, took a margin of 0.05 ns and ended at -0.202 ns.
set near_setup {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.1] {
    set pin [get_property $path endpoint]
    if {[get_property -object_type pin $pin is_port]} {
        continue
    }
    dict set near_setup [get_full_name $pin] [get_property $path slack]
}
if {$skip} {
    puts $report "ECO skipped (ECO_SKIP=1), the input database is kept"
    close $report
    puts [exec cat $report_file]
    file copy -force $input_db $output_db
    exit
}

# Each instance's master and place are noted before any change, so that
# detailed placement moves only new and resized cells.
set instances_before {}
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew and capacitance on sign-off's parasitics
# On the first ECO of the frozen layout the resizer, working on global-route
# estimates with limits held 30% tighter, still left SRAM data outputs at 93 fF
# against their 64 fF and one buffer at 331 fF against 300 fF on sign-off's
# extraction. On the closing pass the last reroute took a buf_1's net to
# 366.5 fF and a register's to 303 fF against 300 fF. So each driver at more
# than 80% of a limit here is mended where it stands: a buffer or inverter the
# next size up (whose limit is twice as high), an SRAM output a buffer beside
# the pin for all its loads, and any other cell a buffer beside it. Clock nets
# are left to the tree, whose slew sign-off checks on its own.
proc limit_violators {kind {ratio 0.8}} {
    sta::redirect_string_begin
    report_check_types -max_$kind -max_count 5000 -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    set lines 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((VIOLATED|MET)\)} $line all pin limit value]} {
            continue
        }
        incr lines
        # Output pads face the board, whose load sign-off holds to the pad's
        # tables; ports have no driver here.
        if {[string match */pad $pin] || ![string match */* $pin] || $value <= $ratio * $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        dict set pins $pin 1
    }
    if {$lines == 0} {
        error "eco: no $kind check lines read"
    }
    return [dict keys $pins]
}
set electrical_fixes 0
set drivers {}
foreach kind {capacitance slew} {
    foreach name [limit_violators $kind] {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {![$iterm isOutputSignal]} {
            set iterm [net_driver [$iterm getNet]]
        }
        if {$iterm ne "NULL"} {
            dict set drivers [$iterm getInst] $iterm
        }
    }
}
set resizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
set fixed_pins {}
dict for {inst driver} $drivers {
    dict set fixed_pins [get_full_name [sta_pin $driver]] 1
    set master [[$inst getMaster] getName]
    set net [$driver getNet]
    if {[dict exists $resizes $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $resizes $master]]
        puts $report [format "electrical: %-40s %s -> %s" [$inst getName] $master [dict get $resizes $master]]
    } else {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        set cell [expr {[[$inst getMaster] getType] eq "BLOCK" ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        set added [insert_in_front $cell [$net getName] $loads ${eco_round}_drive_$electrical_fixes]
        lassign [$driver getAvgXY] found x y
        $added setLocation $x $y
        puts $report [format "electrical: %-40s %s, %d loads behind a new %s" [$inst getName]/[[$driver getMTerm] getName] \
            $master [llength $loads] $cell]
    }
    incr electrical_fixes
}

# SRAM pins near their limits
# Each later reroute moved the misses to other SRAM pins (the second ECO of the
# frozen layout met hist_1 A_DOUT[8] and left A_DOUT[16] at 91 fF against 64 fF,
# and one B_DIN at 0.614 ns against 0.595 ns). So every SRAM output whose net
# carries more than 45 fF on sign-off's parasitics, and every SRAM input whose
# slew exceeds 0.40 ns, gets a buffer beside the pin.
proc net_total_capacitance {net_name} {
    sta::redirect_string_begin
    report_net -digits 5 $net_name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: *[0-9.e-]+-([0-9.e-]+)} $text all high]} {
        error "eco: no total capacitance in report_net $net_name"
    }
    return $high
}
set sram_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_name [get_full_name [sta_pin $iterm]]
        if {[dict exists $fixed_pins $pin_name]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set loads {}
            foreach load [$net getITerms] {
                if {![$load isOutputSignal]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] == 0} {
                continue
            }
            set capacitance [net_total_capacitance [get_full_name [get_nets -of_objects [sta_pin $iterm]]]]
            if {$capacitance <= 0.045} {
                continue
            }
            set added [insert_in_front sg13g2_buf_4 [$net getName] $loads ${eco_round}_sram_out_$sram_buffers]
            set figure [format "%.1f fF" [expr {1000.0 * $capacitance}]]
        } elseif {[$iterm isInputSignal]} {
            set slew [get_property [sta_pin $iterm] slew_max_rise]
            set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max_fall])}]
            if {$slew <= 0.40} {
                continue
            }
            set added [insert_in_front sg13g2_buf_4 [$net getName] [list $iterm] ${eco_round}_sram_in_$sram_buffers]
            set figure [format "%.3f ns" $slew]
        } else {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        $added setLocation $x $y
        puts $report [format "electrical: %-60s %s, buffer beside the pin" $pin_name $figure]
        incr sram_buffers
    }
}
puts $report "SRAM pins given a buffer: $sram_buffers"
set electrical_fixes [expr {$electrical_fixes + $sram_buffers}]
puts $report "electrical fixes on sign-off parasitics: $electrical_fixes"
flush $report

set clock_changes [string trim [exec cat $stage_dir/${eco_round}_clock.changes]]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $electrical_fixes == 0 && $clock_changes == 0} {
    puts $report "no violations and no clock-session change: the input database is kept"
    close $report
    puts [exec cat $report_file]
    file copy -force $input_db $output_db
    exit
}

# Routing resources as in the routing stage
routing_resources


# Every signal wire is set aside for the repair, because a wire left on a net
# that the clock session changed stopped the resizer (RSZ-0074, a route that
# reached 1 of 3 pins). The wires of unchanged nets go back before the
# database is written. The sign-off slack above is already read.
set set_aside {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set wire [$net getWire]
        $wire detach
        dict set set_aside [$net getName] $wire
    }
}

# The resizer works on a fresh global route of the routed database, with
# global-route parasitics and a margin for the difference to sign-off's. On an
# extracted SPEF it stopped with a segmentation fault, and with the stored
# guides it could not build its trees (RSZ-0074).
#
# The buffers added above stand at the SRAM pins until they are placed, and
# global routing then overflowed at the histogram bank's pin edge (GRT-0116,
# first 1.1 pass). They are placed first, with every other cell held, and the
# router takes pin access as in the global-route stage. This route only gives
# the resizer its parasitics, so overflow is reported and not fatal here.
set unchanged {}
dict for {name entry} $instances_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $entry 0] eq [[$inst getMaster] getName]} {
        dict set unchanged $name 1
    }
}
place_new_cells $unchanged
pin_access
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/reports/${eco_round}_repair_congestion.rpt \
    -allow_congestion
set congested 0
if {[file exists $stage_dir/reports/${eco_round}_repair_congestion.rpt]} {
    set congested [llength [lsearch -all [split [exec cat $stage_dir/reports/${eco_round}_repair_congestion.rpt] \n] {violation type*}]]
}
puts $report "global route for repair: $congested congested cells"
estimate_parasitics -global_routing
# The setup margin covers, for every endpoint within 0.1 ns of a miss on
# sign-off's parasitics, how much better the global-route estimate reads it,
# plus 0.05 ns. The first ECO of the frozen layout took the worst slacks alone
# (a margin of 0), and its merge frontier paths came out 0.19 ns short.
set delta 0.0
dict for {name slack} $near_setup {
    set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max] 0]
    if {$path ne ""} {
        set delta [expr {max($delta, [get_property $path slack] - $slack)}]
    }
}
set setup_margin [expr {min(0.5, $delta + 0.05)}]
puts $report [format "%d endpoints within 0.1 ns of a setup miss on sign-off RC; largest global-route excess %.3f ns" \
    [dict size $near_setup] $delta]
set grt_hold [expr {min([worst_slack_ns slow min], [worst_slack_ns fast min])}]
set hold_margin [expr {min(0.15, 0.05 + max(0.0, $grt_hold - $hold_slack))}]
puts $report [format "global route: setup %.3f ns, hold %.3f ns; repair margins setup %.3f ns, hold %.3f ns" \
    [worst_slack_ns slow max] $grt_hold $setup_margin $hold_margin]
global_route -start_incremental
# The frozen pass broke slew and capacitance limits by up to 38% on sign-off's
# parasitics, where global-route estimates had none, and with the limits held
# 30% tighter a buffer still reached 351 fF against 300 fF after the reroute:
# they are held 40% tighter here.
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
puts $report [report_slack "func, after repair (GR)"]

# Cells that exist unchanged are held, so that detailed placement moves only
# the new and resized ones.
set unchanged {}
dict for {name entry} $instances_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $entry 0] eq [[$inst getMaster] getName]} {
        dict set unchanged $name 1
    }
}
place_new_cells $unchanged
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/reports/${eco_round}_congestion.rpt
puts $report "new, resized or moved cells $changed"
close $report
set repaired [open $stage_dir/${eco_round}_repaired.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name] || [lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} {
        puts $repaired $name
    }
}
close $repaired
write_func_budget $stage_dir/${eco_round}_func_setup_repaired.txt $setup_margin

# Wires back on every net that is as in the round's input
dict for {name wire} $set_aside {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && ![$net isSpecial]} {
        $wire attach $net
    } else {
        odb::dbWire_destroy $wire
    }
}
lassign [strip_changed_wires $input_db] changed_count stripped changed_cells
set report [open $report_file a]
puts $report "after repair: $changed_count nets to route again ($::changed_reasons), $changed_cells cells changed"
close $report
write_db $repair_db
