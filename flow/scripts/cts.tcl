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

    # Clock wire estimate
    # The kit's clock wire resistance of 2.49 ohm/um read the 1.1 trunk's
    # wire delays at twice the extracted ones, and long trunk segments would
    # have been balanced against wire that is not there. The tree is built and
    # balanced on 0.7 ohm/um and 0.16 fF/um, which matched the extraction of
    # the 1.1 layout on the trunk and gave the same stage delays elsewhere.
    set_wire_rc -clock -resistance 0.0007 -capacitance 0.00016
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

    # Sink groups
    # Each unit below seeds a group at the centre of its named sinks. Every sink
    # then joins the nearest centre and the centres are taken again, three
    # times, so a group holds the sinks that sit together whatever their unit.
    # Cells that synthesis left without a unit name are placed this way too.
    set core_root [pad_core_net [$block findBTerm core_clk]]
    set group_patterns {
        link_a_read    {u_core.u_link_a_fifo.* u_core.u_link_a_corrector.* u_core.u_link_a_monitor.* u_core.u_link_a_clock_mux.*}
        link_a_reorder {u_core.u_link_a_reorder.*}
        link_b_read    {u_core.u_link_b_fifo.* u_core.u_link_b_corrector.* u_core.u_link_b_monitor.* u_core.u_link_b_clock_mux.*}
        link_b_reorder {u_core.u_link_b_reorder.*}
        sorter         {u_core.u_merge.* u_core.u_sorter.*}
        accumulator    {u_core.u_accumulator.*}
        registers      {u_core.u_registers.* u_core.u_core_reset_sync.*}
        east           {u_core.u_spi_* u_core.u_decision_port.*}
    }
    set core_sinks {}
    set seeds {}
    foreach iterm [$core_root getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master] || [string match sg13g2_IOPad* $master]} {
            continue
        }
        lappend core_sinks $iterm
        dict for {group patterns} $group_patterns {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    dict lappend seeds $group $iterm
                    break
                }
            }
        }
    }

    proc iterm_centre {iterms} {
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
    }

    set centres {}
    dict for {group patterns} $group_patterns {
        if {![dict exists $seeds $group]} {
            error "sink groups: no core_clk sink matches $patterns"
        }
        dict set centres $group [iterm_centre [dict get $seeds $group]]
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        set group_sinks {}
        foreach iterm $core_sinks {
            lassign [iterm_centre [list $iterm]] x y
            set best ""
            dict for {group centre} $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
            dict lappend group_sinks $best $iterm
        }
        set centres {}
        dict for {group iterms} $group_sinks {
            dict set centres $group [iterm_centre $iterms]
        }
    }

    # A centre that falls on an SRAM moves to the nearest point 10 um clear of it
    set halo [expr {10 * [$block getDbUnitsPerMicron]}]
    dict for {group centre} $centres {
        lassign $centre x y
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "BLOCK"} {
                continue
            }
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] - $halo}]
            set x1 [expr {[$box xMax] + $halo}]
            set y0 [expr {[$box yMin] - $halo}]
            set y1 [expr {[$box yMax] + $halo}]
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
                lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
            }
        }
        dict set centres $group [list $x $y]
    }

    # Trunk
    # The trunk runs from the core_clk pad down to a hub, then out to one tap per
    # group. The hub is the point inside the core, outside the keep-out, that
    # gives the shortest run from the pad to the farthest tap, so the taps need
    # the least padding to match.
    # Every segment is a buf_16 driving at most 600 um of wide wire on Metal4
    # and Metal5. On the 1.1 layout a 300 um segment's extracted wire took
    # 10 ps of its 0.15 ns, so the buffer's own delay set the trunk's.
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set core [$block getCoreArea]
    set keepout ""
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set keepout [$blockage getBBox]
        }
    }
    if {$keepout eq ""} {
        error "trunk: no keep-out blockage in the floorplan"
    }
    proc in_keepout {x y} {
        upvar keepout keepout
        return [expr {$x >= [$keepout xMin] && $x <= [$keepout xMax] && $y >= [$keepout yMin] && $y <= [$keepout yMax]}]
    }

    set pad_pin ""
    foreach iterm [$core_root getITerms] {
        if {[$iterm isOutputSignal]} {
            set pad_pin $iterm
        }
    }
    lassign [$pad_pin getAvgXY] found pad_x pad_y
    set pad_y [expr {min($pad_y, [$core yMax] - 10 * $dbu)}]

    set step [expr {20 * $dbu}]
    set hub ""
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
        for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
            if {[in_keepout $x $y]} {
                continue
            }
            set longest 0
            dict for {group centre} $centres {
                lassign $centre cx cy
                set longest [expr {max($longest, abs($x - $cx) + abs($y - $cy))}]
            }
            set longest [expr {$longest + abs($x - $pad_x) + abs($y - $pad_y)}]
            if {$hub eq "" || $longest < $hub_longest} {
                set hub [list $x $y]
                set hub_longest $longest
            }
        }
    }

    # Wide wires for the trunk
    # The rule doubles width and spacing on Metal4 and Metal5 and keeps the
    # default on the lower layers, which the pins are reached on. The global
    # router's parasitics need a rule on every routing layer of such a net.
    set trunk_rule [odb::dbTechNonDefaultRule_create $block trunk]
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set layer [$tech findLayer $layer_name]
        set scale [expr {$layer_name in {Metal4 Metal5} ? 2 : 1}]
        set rule [odb::dbTechLayerRule_create $trunk_rule $layer]
        $rule setWidth [expr {$scale * [$layer getWidth]}]
        $rule setSpacing [expr {$scale * [$layer getSpacing]}]
    }

    set trunk_cells 0
    set trunk_nets {}
    proc trunk_buffer {x y input_net} {
        upvar block block trunk_cells trunk_cells trunk_nets trunk_nets trunk_rule trunk_rule
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_trunk_$trunk_cells]
        set net [odb::dbNet_create $block clock_trunk_net_$trunk_cells]
        $net setSigType CLOCK
        $net setNonDefaultRule $trunk_rule
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr trunk_cells
        lappend trunk_nets $net
        return $net
    }

    # A run from one point to another, first along y then along x, or the other
    # way round where the first would cross the keep-out, with a buffer at
    # least every 600 um. Returns the net at the far end.
    set segment [expr {600 * $dbu}]
    proc trunk_run {from to input_net} {
        upvar block block trunk_cells trunk_cells trunk_nets trunk_nets trunk_rule trunk_rule keepout keepout segment segment
        lassign $from x0 y0
        lassign $to x1 y1
        set corner [list $x0 $y1]
        if {[in_keepout $x0 $y1]} {
            set corner [list $x1 $y0]
        }
        set points {}
        foreach {a b} [list $from $corner $corner $to] {
            lassign $a ax ay
            lassign $b bx by
            set length [expr {abs($bx - $ax) + abs($by - $ay)}]
            set count [expr {int(ceil(double($length) / $segment))}]
            for {set index 1} {$index <= $count} {incr index} {
                set fraction [expr {double($index) / $count}]
                lappend points [list [expr {round($ax + $fraction * ($bx - $ax))}] [expr {round($ay + $fraction * ($by - $ay))}]]
            }
        }
        set net $input_net
        foreach point [lrange $points 0 end-1] {
            set net [trunk_buffer {*}$point $net]
        }
        return $net
    }

    set hub_net [trunk_run [list $pad_x $pad_y] $hub [trunk_buffer $pad_x $pad_y $core_root]]
    set hub_net [trunk_buffer {*}$hub $hub_net]

    # Taps
    # Each group's tap buffer drives its clock gates, so that every gate heads
    # its own subtree, and one more buffer that roots the group's free tree. A
    # group without gates has its sinks on the tap net itself. The tree builder
    # then grows a tree under each of these roots.
    #
    # The test-clock inputs of the link and SPI clock muxes hang on the trunk
    # at their group's branch end, ahead of the tap and its balancing. In shift
    # the link and SPI registers then run about 1 ns earlier than the core
    # registers, which keeps the hold need of spi_mosi within its func budget
    # of about 4 ns: from a core leaf it needed 0.2 ns more delay than that
    # budget left, and from the tap 0.04 ns more at the fast corner.
    set tree_roots {}
    set taps {}
    set gate_count 0
    dict for {group iterms} $group_sinks {
        lassign [dict get $centres $group] x y
        set branch_net [trunk_run $hub [list $x $y] $hub_net]
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_tap_$group]
        set tap_net [odb::dbNet_create $block clock_tap_net_$group]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $branch_net
        [$tap findITerm X] connect $tap_net
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        dict set taps $group $tap

        set gates {}
        set sinks {}
        foreach iterm $iterms {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_mux2_* $master]} {
                $iterm disconnect
                $iterm connect $branch_net
                continue
            }
            if {[string match sg13g2_*lgcp* $master]} {
                lappend gates $iterm
            }
            lappend sinks $iterm
        }
        set iterms $sinks
        if {[llength $gates] == 0} {
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $tap_net
            }
            lappend tree_roots [$tap_net getName]
            continue
        }

        set free [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_root_$group]
        set free_net [odb::dbNet_create $block clock_root_net_$group]
        $free_net setSigType CLOCK
        [$free findITerm A] connect $tap_net
        [$free findITerm X] connect $free_net
        $free setLocation $x $y
        $free setPlacementStatus PLACED
        lappend tree_roots [$free_net getName]

        # Gates hang in eights, ordered along x, on driver buffers below the tap,
        # so that a gated subtree's delay can be matched once for the eight
        foreach iterm $iterms {
            $iterm disconnect
            if {[lsearch -exact $gates $iterm] >= 0} {
                lappend tree_roots [[[[$iterm getInst] findITerm GCLK] getNet] getName]
            } else {
                $iterm connect $free_net
            }
        }
        incr gate_count [llength $gates]
        set gates [lsort -command {apply {{a b} {
            expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
        }}} $gates]
        for {set first 0} {$first < [llength $gates]} {incr first 8} {
            set share [lrange $gates $first [expr {$first + 7}]]
            set index [expr {$first / 8}]
            set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_gates_${group}_$index]
            set driver_net [odb::dbNet_create $block clock_gates_net_${group}_$index]
            $driver_net setSigType CLOCK
            [$driver findITerm A] connect $tap_net
            [$driver findITerm X] connect $driver_net
            lassign [iterm_centre $share] gx gy
            $driver setLocation $gx $gy
            $driver setPlacementStatus PLACED
            foreach iterm $share {
                $iterm connect $driver_net
            }
        }
    }

    # The link and SPI trees start at their clock muxes. The SPI clock's
    # inverter for the falling-edge registers roots a tree of its own, or its
    # 32 registers hang on one net.
    foreach clock_port {link_a_clk link_b_clk spi_sclk} {
        foreach iterm [[pad_core_net [$block findBTerm $clock_port]] getITerms] {
            if {![string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set mux_net [[[$iterm getInst] findITerm X] getNet]
            lappend tree_roots [$mux_net getName]
            foreach load [$mux_net getITerms] {
                if {![$load isOutputSignal] && [string match sg13g2_inv_* [[[$load getInst] getMaster] getName]]} {
                    lappend tree_roots [[[[$load getInst] findITerm Y] getNet] getName]
                }
            }
        }
    }

    # Link reset synchronisers
    # Placement pulls them toward the chip reset, up to 700 um from the other
    # registers of their link clock, where they need a long branch of their own
    # and arrive late. They go beside those registers before the tree is built.
    foreach link {link_a link_b} {
        set clock_net [$block findNet u_core.${link}_clk_int]
        set others {}
        set movers {}
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match u_core.u_${link}_reset_sync.* [[$iterm getInst] getName]]} {
                lappend movers [$iterm getInst]
            } else {
                lappend others $iterm
            }
        }
        lassign [iterm_centre $others] x y
        foreach inst $movers {
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            puts "moved [$inst getName] beside the $link registers"
        }
    }
    detailed_placement

    # Trees under the roots
    # The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
    # at most 8 sinks. Only the listed roots get a tree, so the trunk stays as
    # built.
    clock_tree_synthesis \
        -clk_nets [join $tree_roots " "] \
        -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
        -root_buf sg13g2_buf_8 \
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

    # Inner sinks
    # The tree builder hangs some registers on inner nets beside buffers, a
    # level or two above the leaves, where they were clocked up to 0.3 ns early.
    # Those registers get a leaf buffer of their own, so every register sits
    # one leaf below its root.
    set inner_leaves 0
    set pending {}
    foreach name $tree_roots {
        lappend pending [$block findNet $name]
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set buffers 0
        set sinks {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
                incr buffers
            } else {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$buffers > 0 && [llength $sinks] > 0} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $sinks \
                -buffer_name clkbuf_leaf_inner_$inner_leaves -net_name clock_inner_net_$inner_leaves
            incr inner_leaves
        }
    }
    detailed_placement
    estimate_parasitics -placement

    # Fanout
    # The builder can leave a root with more than 8 loads, as it did with 16
    # on the SPI tree's root. Such loads are split, ordered along x, into
    # groups of 8 behind a buffer each.
    set split_buffers 0
    set pending {}
    foreach name $tree_roots {
        lappend pending [$block findNet $name]
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            }
            lappend loads $iterm
        }
        if {[llength $loads] <= 8} {
            continue
        }
        set loads [lsort -command {apply {{a b} {
            expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
        }}} $loads]
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set pins {}
            foreach iterm [lrange $loads $first [expr {$first + 7}]] {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
                -buffer_name clkbuf_split_$split_buffers -net_name clock_split_net_$split_buffers
            incr split_buffers
        }
        lappend pending $net
    }
    if {$split_buffers > 0} {
        detailed_placement
        estimate_parasitics -placement
    }
    puts "fanout split buffers: $split_buffers"

    # Tree cell sizes
    # The tree builder gives every buffer the largest size in its list. Level by
    # level from the roots, each of its buffers takes the smallest size whose
    # loads see at most 0.10 ns of slew at the slow corner, which keeps the
    # typical corner well inside the 150 ps that sign-off allows at clock pins
    # after routing. With 0.12 ns the first ECO round of release 1.1 had to
    # upsize 26 tree buffers, which moved their subtrees by up to 0.2 ns.
    # A level is sized as a whole, since a cell swap drops the estimated wires
    # of its nets until the next estimate.
    proc load_slew {inst} {
        set worst 0.0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        return $worst
    }

    # The link and SPI trees keep the builder's sizes, so that their insertion
    # stays as short as before.
    set levels {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match *clk_int* $name]} {
            continue
        }
        if {[string match clkbuf_leaf_* $name] || [string match sram_clock_leaf_* $name]} {
            dict lappend levels 100 $inst
        } elseif {[regexp {^clkbuf_([0-9]+)_} $name -> level]} {
            dict lappend levels $level $inst
        } elseif {[string match clkbuf_* $name]} {
            dict lappend levels -1 $inst
        }
    }
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    foreach level [lsort -integer [dict keys $levels]] {
        set pending [dict get $levels $level]
        foreach inst $pending {
            replace_cell [$inst getName] [lindex $sizes 0]
        }
        for {set index 1} {$index < [llength $sizes] && [llength $pending] > 0} {incr index} {
            estimate_parasitics -placement
            set over {}
            foreach inst $pending {
                if {[load_slew $inst] > 0.10} {
                    lappend over $inst
                }
            }
            foreach inst $over {
                replace_cell [$inst getName] [lindex $sizes $index]
            }
            set pending $over
        }
    }
    estimate_parasitics -placement
    set tree_sizes {}
    dict for {level insts} $levels {
        foreach inst $insts {
            dict incr tree_sizes [[$inst getMaster] getName]
        }
    }
    puts "tree cell sizes: $tree_sizes"

    # Balance
    # Gates under one driver are brought to the latest of them, then the
    # subtrees under one tap (free root and gate drivers), then every tap to the
    # latest tap, each by a chain of buffers at the head of the subtree or ahead
    # of the tap. A subtree's arrival is the midpoint of its earliest and latest
    # sinks. Centred that way, the tree's spread stays close to that of its
    # widest subtree.
    proc rise_arrival {iterm} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        return [get_property $pin arrival_max_rise]
    }

    proc sink_arrivals {net} {
        set arrivals {}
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
                } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm GCLK] getNet]
                } elseif {[string match {*CLK} [[$iterm getMTerm] getName]]} {
                    lappend arrivals [rise_arrival $iterm]
                }
            }
        }
        return $arrivals
    }

    proc mean {values} {
        return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    }
    proc midrange {values} {
        return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }

    set balance_cell sg13g2_buf_1
    set balance_cells 0
    proc delay_head {iterm count} {
        upvar balance_cell balance_cell balance_cells balance_cells
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $balance_cell -net [get_nets [[$iterm getNet] getName]] \
                -load_pins [get_pins $pin_name] \
                -buffer_name clock_delay_$balance_cells -net_name clock_delay_net_$balance_cells
            incr balance_cells
        }
    }

    # Heads: within each group the free root and the gate drivers, and below
    # each gate driver its gates
    set heads {}
    set gate_heads {}
    dict for {group tap} $taps {
        foreach iterm [[[$tap findITerm X] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_buffer $inst]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            dict lappend heads $group [list $iterm $net]
            if {[string match clock_gates_* [$inst getName]]} {
                foreach gate_pin [$net getITerms] {
                    if {![$gate_pin isOutputSignal]} {
                        dict lappend gate_heads [$inst getName] [list $gate_pin [[[$gate_pin getInst] findITerm GCLK] getNet]]
                    }
                }
            }
        }
    }

    # Each round adds the whole buffers nearest to what is missing, and the
    # next round adds the rest. A head's target is the one of the first round,
    # so a head left over its target by half a buffer does not move the others.
    # A buffer's delay is taken from what the last round's buffers gave.
    set cell_delay 0.12
    set tolerance 0.04
    foreach level {gates subtrees taps} {
        set added_before {}
        for {set round 0} {$round < 6} {incr round} {
            estimate_parasitics -placement
            set means {}
            if {$level ne "taps"} {
                set level_heads $heads
                if {$level eq "gates"} {
                    set level_heads $gate_heads
                }
                dict for {group entries} $level_heads {
                    set group_means {}
                    foreach entry $entries {
                        lassign $entry head net
                        set arrivals [sink_arrivals $net]
                        if {[llength $arrivals] > 0} {
                            lappend group_means [list $head [midrange $arrivals]]
                        }
                    }
                    set latest [lindex [lsort -real -index 1 $group_means] end 1]
                    foreach entry $group_means {
                        lappend means [list {*}$entry $latest]
                    }
                }
            } else {
                set group_means {}
                dict for {group tap} $taps {
                    lappend group_means [list [$tap findITerm A] [midrange [sink_arrivals [[$tap findITerm X] getNet]]]]
                }
                set latest [lindex [lsort -real -index 1 $group_means] end 1]
                foreach entry $group_means {
                    lappend means [list {*}$entry $latest]
                }
            }

            if {$round == 0} {
                set targets {}
                foreach entry $means {
                    dict set targets [lindex $entry 0] [lindex $entry 2]
                }
            }
            set fixed {}
            foreach entry $means {
                lassign $entry head arrival latest
                lappend fixed [list $head $arrival [dict get $targets $head]]
            }
            set means $fixed

            set observed {}
            foreach entry $means {
                lassign $entry head arrival latest
                if {[dict exists $added_before $head]} {
                    lassign [dict get $added_before $head] count before
                    lappend observed [expr {($arrival - $before) / $count}]
                }
            }
            if {[llength $observed] > 0} {
                set cell_delay [expr {max(0.03, [mean $observed])}]
            }

            set added 0
            set added_before {}
            foreach entry $means {
                lassign $entry head arrival latest
                set count [expr {int(round(($latest - $arrival) / $cell_delay))}]
                if {$latest - $arrival > $tolerance && $count > 0} {
                    delay_head $head $count
                    dict set added_before $head [list $count $arrival]
                    incr added $count
                }
            }
            puts [format "balance %s: round %d, %d buffers of %.3f ns" $level $round $added $cell_delay]
            foreach entry $means {
                lassign $entry head arrival latest
                puts [format "    %-48s %.3f ns, target %.3f" [[$head getInst] getName] $arrival $latest]
            }
            if {$added == 0} {
                break
            }
        }
    }
    detailed_placement

    # Decision clock tap
    # dec_clk leaves from the net that feeds the decision registers' leaf buffers,
    # so it shares their insertion delay up to there. The wrapper decision_clock
    # inverts that clock and stretches its high phase: the inverted clock feeds
    # the stretch gate's input A and its delay cell, whose output ends the high
    # phase through input B, and the gate drives the pad. Delay cells after the
    # inverter, ahead of both, then move the controller's sampling edge to the
    # middle of the data window, where setup and hold slack at the dec_* pins are
    # equal.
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

    set stretch [$block findInst u_core.u_decision_clock.u_stretch]
    set stretch_delay [$block findInst u_core.u_decision_clock.u_stretch_delay]
    if {$stretch eq "NULL" || $stretch_delay eq "NULL"} {
        error "dec_clk: no stretch gate or stretch delay cell in the netlist"
    }
    set dec_net [pad_core_net [$block findBTerm dec_clk]]
    if {[[net_driver $dec_net] getInst] ne $stretch} {
        error "dec_clk: expected the stretch gate ahead of its pad, found [[[net_driver $dec_net] getInst] getName]"
    }
    set inverted_net [[$stretch findITerm A] getNet]
    if {[[$stretch_delay findITerm A] getNet] ne $inverted_net
        || [[[$stretch_delay findITerm X] getNet] getName] ne [[[$stretch findITerm B] getNet] getName]} {
        error "dec_clk: the stretch delay cell does not sit between the gate's inputs A and B"
    }
    set inverter [[net_driver $inverted_net] getInst]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        error "dec_clk: expected an inverter ahead of the stretch gate, found [[$inverter getMaster] getName]"
    }
    set old_net [[$inverter findITerm A] getNet]
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $tap_net

    # The tree builder's net repair can leave a buffer that fed only the
    # inverter, which now drives nothing. It goes, with any buffer above it
    # that fed only it.
    while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [[net_driver $old_net] getInst]
        if {![is_buffer $driver]} {
            break
        }
        set input_net [[$driver findITerm A] getNet]
        puts "dec_clk: removed [$driver getName], which drove nothing after the retap"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $input_net
    }
    lassign [[[net_driver $tap_net] getInst] getLocation] tap_x tap_y
    $inverter setLocation $tap_x $tap_y

    # The stretch gate and its delay cell stand at the pad's core pin, so that
    # the stretched clock has one short net to the pad.
    foreach iterm [$dec_net getITerms] {
        if {[[$iterm getInst] findITerm c2p] ne "NULL"} {
            set pad_pin [[$iterm getInst] findITerm c2p]
        }
    }
    set pad_box [[$pad_pin getInst] getBBox]
    set core [$block getCoreArea]
    set pin_x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}]
    set pin_y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
    $stretch setLocation $pin_x $pin_y
    $stretch_delay setLocation $pin_x $pin_y
    estimate_parasitics -placement

    # Delay cells go in one at a time, largest first, for as long as each one
    # brings setup and hold slack closer together. One that does not is taken out.
    proc decision_slacks {} {
        set ports [get_ports {dec_valid dec_data*}]
        set setup [get_property [lindex [find_timing_paths -to $ports -path_delay max] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $ports -path_delay min] 0] slack]
        return [list $setup $hold]
    }

    set stretch_pins [list [$stretch findITerm A] [$stretch_delay findITerm A]]
    set stretch_pin_names [list [$stretch getName]/A [$stretch_delay getName]/A]
    lassign [decision_slacks] setup_slack hold_slack
    puts [format "dec_clk tap   setup slack %.3f  hold slack %.3f" $setup_slack $hold_slack]
    set delay_cells 0
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
        while {$delay_cells < 16} {
            set stretch_net [[lindex $stretch_pins 0] getNet]
            insert_buffer -buffer_cell $cell -net [get_nets [$stretch_net getName]] \
                -load_pins [get_pins $stretch_pin_names] \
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
            set added_net [[lindex $stretch_pins 0] getNet]
            set added [[net_driver $added_net] getInst]
            foreach pin $stretch_pins {
                $pin disconnect
            }
            odb::dbInst_destroy $added
            odb::dbNet_destroy $added_net
            foreach pin $stretch_pins {
                $pin connect $stretch_net
            }
            estimate_parasitics -placement
            break
        }
    }
    # The stretch cells' nets are clock nets, and the repair steps leave the
    # cells as the RTL instantiates them.
    foreach net [list [[$stretch findITerm A] getNet] [[$stretch findITerm B] getNet] $dec_net] {
        $net setSigType CLOCK
    }
    $stretch setDoNotTouch 1
    $stretch_delay setDoNotTouch 1
    detailed_placement
    check_placement -verbose

    set report [open $stage_dir/reports/cts_tree.rpt w]
    puts $report "SRAM clock pins          [llength $macro_clocks], [expr {[llength $macro_clocks] - $sram_leaves}] on register leaves, $sram_leaves on leaf buffers of their own"
    puts $report [format "trunk hub                %.1f %.1f um, longest run %.0f um" \
        [expr {[lindex $hub 0] / double($dbu)}] [expr {[lindex $hub 1] / double($dbu)}] [expr {$hub_longest / double($dbu)}]]
    puts $report "trunk buffers            $trunk_cells"
    dict for {group iterms} $group_sinks {
        lassign [dict get $centres $group] x y
        puts $report [format "tap %-12s         %5d sinks at %7.1f %7.1f um, %d subtrees" $group [llength $iterms] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength [dict get $heads $group]]]
    }
    puts $report "inner leaf buffers       $inner_leaves"
    puts $report "fanout split buffers     $split_buffers"
    puts $report "tree cell sizes          $tree_sizes"
    puts $report "clock gates              $gate_count"
    puts $report "balancing buffers        $balance_cells"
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

    # Hold at the capture pins
    # Each endpoint short of 0.1 ns at either corner gets a cell right in front
    # of its own pin, round by round, so that no other load of the driver is
    # delayed. The cell is the largest whose delay (slow corner, light load)
    # the pin's setup slack can spare with 0.2 ns left. The SRAM inputs need
    # about 1 ns at the slow corner, so most of them take two. What no cell can
    # mend at its pin is left to the resizer's hold repair, which may use the
    # drivers, and the report counts both.
    set hold_choices {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd1_1 0.40 sg13g2_buf_2 0.15}
    set pin_cells 0
    set short {}
    for {set round 0} {$round < 5} {incr round} {
        # Paths go stale with the first edit, so the pins are read out first
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.1] {
            set pin [get_property $path endpoint]
            if {![get_property -object_type pin $pin is_port]} {
                lappend pins [get_full_name $pin]
            }
        }
        set inserted 0
        foreach name $pins {
            set pin [get_pins $name]
            set room [get_property $pin slack_max]
            set chosen ""
            foreach {cell delay} $hold_choices {
                if {$room >= $delay + 0.2} {
                    set chosen $cell
                    break
                }
            }
            if {$chosen eq ""} {
                dict set short $name 1
                continue
            }
            insert_buffer -buffer_cell $chosen -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_name hold_pin_$pin_cells -net_name hold_pin_net_$pin_cells
            incr pin_cells
            incr inserted
        }
        estimate_parasitics -placement
        puts "hold at pins: round $round, $inserted cells"
        if {$inserted == 0} {
            break
        }
    }
    puts "hold at pins: $pin_cells cells, [dict size $short] pins without setup room"
    repair_timing -hold -hold_margin 0.1 -verbose
    detailed_placement
    # Func setup budget
    # The shift session that follows puts delay cells at capture pins, which
    # slow the func paths into those pins too. It reads each endpoint's func
    # setup and recovery slack at the slow corner from here.
    set budget [open $stage_dir/reports/cts_func_budget.txt w]
    foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 5.0] {
        set pin [get_property $path endpoint]
        if {![get_property -object_type pin $pin is_port]} {
            puts $budget [format "%s %.4f" [get_full_name $pin] [get_property $path slack]]
        }
    }
    close $budget
    write_db $stage_dir/cts_repair.odb
    exit
}

if {$step eq "shift"} {
    load_corners $stage_dir/cts_repair.odb $::env(SHIFT_SDC)
    set block [ord::get_db_block]

    # One delay cell in front of each pin, named in order
    set ::delay_cells 0
    # Each pin's func slack, less what this session has put in front of it
    set ::func_budget {}
    foreach line [split [string trim [exec cat $stage_dir/reports/cts_func_budget.txt]] "\n"] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "cts: unparsed line in cts_func_budget.txt: $line"
        }
        dict set ::func_budget {*}$line
    }

    # One cell in front of each pin: the largest delay cell that the pin's func
    # budget has room for with 0.1 ns to spare, else a buffer, else none (the
    # pin is reported). Delays are the slow corner's at a light load.
    set ::left_pins {}
    proc delay_pins {pins prefix} {
        foreach pin $pins {
            set room 1e9
            if {[dict exists $::func_budget $pin]} {
                set room [dict get $::func_budget $pin]
            }
            set chosen ""
            foreach {cell delay} {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd1_1 0.40 sg13g2_buf_2 0.15} {
                if {$room >= $delay + 0.1} {
                    set chosen $cell
                    break
                }
            }
            if {$chosen eq ""} {
                dict set ::left_pins $pin $room
                continue
            }
            if {$room < 1e9} {
                dict set ::func_budget $pin [expr {$room - $delay}]
            }
            set net [get_nets -of_objects [get_pins $pin]]
            insert_buffer -buffer_cell $chosen -net $net -load_pins [get_pins $pin] \
                -buffer_name ${prefix}_$::delay_cells -net_name ${prefix}_net_$::delay_cells
            incr ::delay_cells
        }
        estimate_parasitics -placement
    }

    # Removal on the chip-reset legs
    # In shift the tester may release core_rst_n right after the clock edge, and
    # the bypass takes it to the reset pins ahead of the 3 ns clock tree. Each
    # reset pin with less than 0.1 ns of removal at either corner gets a delay
    # cell of its own, round by round. Recovery has over 20 ns to spare in
    # shift, and in func core_rst_n is bounded only by its 10 ns maximum delay.
    for {set round 0} {$round < 8} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -to [get_pins -hierarchical */RESET_B] \
                -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.1] {
            set name [get_full_name [get_property $path endpoint]]
            if {![dict exists $::left_pins $name]} {
                lappend pins $name
            }
        }
        if {[llength $pins] == 0} {
            break
        }
        delay_pins $pins reset_delay
        puts "reset legs: round $round, [llength $pins] reset pins delayed"
    }
    set reset_delays $::delay_cells

    # Hold in shift
    # Inputs from the tester and the crossings between the link, SPI and core
    # trees all run on core_clk here, and only here. Their delay cells go at the
    # capturing pin, so that no other load of the driver is delayed, and within
    # the pin's func budget.
    for {set round 0} {$round < 8} {incr round} {
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.1] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[string match */RESET_B $endpoint] || ![string match */* $endpoint] || [dict exists $::left_pins $endpoint]} {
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
    puts $report "pins left for want of func budget: [dict size $::left_pins]"
    dict for {pin room} $::left_pins {
        puts $report [format "  %-70s func slack %.3f" $pin $room]
    }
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
set pin_hold_cells 0
set driver_hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold_pin_* [$inst getName]]} {
        incr pin_hold_cells
    } elseif {[string match hold* [$inst getName]]} {
        incr driver_hold_cells
    }
}
puts $report "func hold cells at capture pins $pin_hold_cells, from the resizer's repair $driver_hold_cells"
close $report
report_clock_latency -scenes slow >> $report_file
report_clock_latency -scenes fast >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report_file
puts [exec cat $report_file]

write_db $stage_dir/cts.odb
