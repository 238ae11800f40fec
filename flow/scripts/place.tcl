# Placement, scan stitching and the placed timing report

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/pdn.odb
source [file join [file dirname [info script]] libraries.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(PNR_SDC)
set block [ord::get_db_block]

# Cells kept out of repair
# Pads would otherwise serve as buffers. The rest are the platform's reserved cells.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Routing resources
# Metal2 and Metal3 are held back so that detailed routing converges. The placer's
# congestion estimate uses the same figures.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc property {inst name} {
    set found [odb::dbStringProperty_find $inst $name]
    if {$found eq "NULL"} {
        return ""
    }
    return [$found getValue]
}

# Start positions by unit
# The floorplan's placement plan gives each unit its modules and boxes. The unit's
# named cells are spread over its boxes and held while a short global placement
# draws the logic in between, then released. The plan only sets where the main
# placement starts, so repair buffers and the clock tree go wherever they are needed.
proc halton {index base} {
    set value 0.0
    set fraction [expr {1.0 / $base}]
    while {$index > 0} {
        set value [expr {$value + $fraction * ($index % $base)}]
        set index [expr {$index / $base}]
        set fraction [expr {$fraction / $base}]
    }
    return $value
}

set unit_of_module {}
foreach unit [property $block placement_units] {
    foreach module [property $block placement_modules_$unit] {
        dict set unit_of_module $module $unit
    }
}
if {[dict size $unit_of_module] == 0} {
    error "place: the floorplan database carries no placement plan"
}
set unit_members {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core[./](u_[a-z0-9_]+)[./]} [$inst getName] -> module]
        && [dict exists $unit_of_module $module]
        && [string match CORE* [[$inst getMaster] getType]]} {
        dict lappend unit_members [dict get $unit_of_module $module] $inst
    }
}

set seeded {}
dict for {unit insts} $unit_members {
    set boxes [property $block placement_box_$unit]
    if {$boxes eq ""} {
        error "place: no boxes for unit $unit"
    }
    set total 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set index 0
    foreach inst $insts {
        incr index
        set pick [expr {[halton $index 5] * $total}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set pick [expr {$pick - ($x1 - $x0) * ($y1 - $y0)}]
            if {$pick <= 0} {
                break
            }
        }
        set master [$inst getMaster]
        set x [expr {$x0 + [halton $index 2] * ($x1 - $x0 - [ord::dbu_to_microns [$master getWidth]])}]
        set y [expr {$y0 + [halton $index 3] * ($y1 - $y0 - [ord::dbu_to_microns [$master getHeight]])}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        lappend seeded $inst
    }
    puts [format "unit %-16s %5d cells seeded" $unit [llength $insts]]
}

# Placement with -skip_nesterov_place leaves the database untouched, so the
# logic is drawn by a full placement around the held cells, stopped at 30%
# overflow. Stopped at 90% or 60%, the released units drifted further from their
# boxes. The tie cells are then split by load, because one tie net of 2,000 pins
# pulls the whole core towards its driver.
global_placement -density 0.5 -overflow 0.3
foreach inst $seeded {
    $inst setPlacementStatus PLACED
}
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tiehi/L_HI]

# Global placement
# The cells fill about 38% of the free core, and a target density of 0.5 spreads
# them for routing without pulling the link logic away from its pads. Timing drive
# reweights the nets of the worst paths as the placement converges. -skip_io is
# left out because it also turns off timing drive, routability drive and the
# initial placement. Routability drive stays off, because its estimate, taken
# before the clock and scan enable are buffered, puts 19% of the tiles in overflow
# and it inflates cells in a loop that never converges.
global_placement -skip_initial_place -density 0.5 -timing_driven

# Scan chains
# Four chains of equal length. Each opens with its own domain (the SPI, link A
# or link B flops, or the core's falling-edge flops), crosses through a lockup
# latch into a slice of the core's rising-edge flops and never crosses back.
# The lockup latch is transparent while the earlier tree's clock is low.
# Falling-edge flops come first in their segment and only in a chain's first
# segment, so that no stage is lost.
set pad_nets {}
set table [open $::env(PIN_TABLE)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line ,] side position name cell signal
    if {[string match scan_* $signal] || $signal eq "test_mode"} {
        set inst [$block findInst $name.u_cell]
        if {$inst eq "NULL"} {
            set inst [$block findInst $name/u_cell]
        }
        dict set pad_nets $signal [$inst findITerm [expr {$cell eq "sg13g2_IOPadIn" ? "p2c" : "c2p"}]]
    }
}
close $table

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order in 40 um stripes from north to south
proc serpentine {insts} {
    set stripe [ord::microns_to_dbu 40.0]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {-($y / $stripe)}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

proc manhattan {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc mean_x {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [lindex [centre $inst] 0]}]
    }
    return [expr {$sum / max(1, [llength $insts])}]
}

set members {link_a_clk {} link_b_clk {} spi_sclk {}}
set core_fall {}
set core_rise {}
foreach inst [$block getInsts] {
    set domain [property $inst scan_domain]
    if {$domain eq ""} {
        continue
    }
    if {$domain eq "core_clk"} {
        if {[property $inst scan_edge] eq "fall"} {
            lappend core_fall $inst
        } else {
            lappend core_rise $inst
        }
    } elseif {[dict exists $members $domain]} {
        dict lappend members $domain $inst
    } else {
        error "scan: [$inst getName] is in unexpected domain $domain"
    }
}

# Chain lengths and each chain's own domain
set heads [list $core_fall [dict get $members spi_sclk] [dict get $members link_a_clk] [dict get $members link_b_clk]]
set total [expr {[llength $core_fall] + [llength $core_rise]}]
foreach domain {spi_sclk link_a_clk link_b_clk} {
    incr total [llength [dict get $members $domain]]
}
set shares {}
for {set chain 0} {$chain < 4} {incr chain} {
    set length [expr {$total / 4 + ($chain >= 4 - $total % 4 ? 1 : 0)}]
    set share [expr {$length - [llength [lindex $heads $chain]]}]
    if {$share < 1} {
        error "scan: chain $chain's own domain is longer than its share of $length flops"
    }
    lappend shares $share
}

# Core slices
# The rising-edge core flops are cut by x into four slices of the chains'
# shares. Of the 24 ways to give the slices to the chains, the one whose
# slices lie nearest their chains' own domains wins.
set by_x {}
foreach inst $core_rise {
    lappend by_x [list [lindex [centre $inst] 0] [$inst getId] $inst]
}
set by_x [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $by_x]] {lindex $item 2}]
set head_x {}
foreach head $heads {
    lappend head_x [expr {[llength $head] > 0 ? [mean_x $head] : ""}]
}
proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}
set best_cost 1e18
foreach order [permutations {0 1 2 3}] {
    set start 0
    set cost 0.0
    set slices {}
    foreach chain $order {
        set slice [lrange $by_x $start [expr {$start + [lindex $shares $chain] - 1}]]
        incr start [lindex $shares $chain]
        dict set slices $chain $slice
        if {[lindex $head_x $chain] ne ""} {
            set cost [expr {$cost + abs([lindex $head_x $chain] - [mean_x $slice])}]
        }
    }
    if {$cost < $best_cost} {
        set best_cost $cost
        set best_slices $slices
        set best_order $order
    }
}

# Order within a slice
# The slice is split at its median x, and one half runs north to south and
# the other back north, so that the chain ends near its scan_out pad. Of the
# four ways round, the one with the shortest runs from the chain's last own
# flop and to the pad wins.
proc slice_order {slice previous pad} {
    set sorted [lmap item [lsort -integer -index 0 [lmap inst $slice {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
    set middle [expr {[llength $sorted] / 2}]
    set west [lrange $sorted 0 [expr {$middle - 1}]]
    set east [lrange $sorted $middle end]
    set best {}
    set best_cost 1e18
    foreach {first second} [list $west $east $east $west] {
        foreach down {1 0} {
            set one [serpentine $first]
            set two [lreverse [serpentine $second]]
            if {!$down} {
                set one [lreverse [serpentine $first]]
                set two [serpentine $second]
            }
            set order [concat $one $two]
            set cost [expr {[manhattan $previous [centre [lindex $order 0]]] + [manhattan [centre [lindex $order end]] $pad]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $order
            }
        }
    }
    return $best
}

set report [open $stage_dir/reports/place.rpt w]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set lockups 0
set test_mode [[dict get $pad_nets test_mode] getNet]
if {$test_mode eq "NULL"} {
    error "scan: the test_mode pad drives no net"
}

set stitch_length 0
for {set chain 0} {$chain < 4} {incr chain} {
    set head [lindex $heads $chain]
    set slice [dict get $best_slices $chain]
    set scan_in [dict get $pad_nets "scan_in\[$chain\]"]
    set scan_out [dict get $pad_nets "scan_out\[$chain\]"]
    set in_point [centre [$scan_in getInst]]
    set out_point [centre [$scan_out getInst]]

    # segments by tree, falling edge first within each
    set segments {}
    foreach inst $head {
        dict lappend segments [property $inst scan_tree] $inst
    }
    set order {}
    set trees {}
    set first 1
    dict for {tree insts} $segments {
        set fall {}
        set rise {}
        foreach inst $insts {
            if {[property $inst scan_edge] eq "fall"} {
                lappend fall $inst
            } else {
                lappend rise $inst
            }
        }
        if {!$first && [llength $fall] > 0} {
            error "scan: chain $chain has falling-edge flops of $tree after its first segment"
        }
        set first 0
        lappend order [concat [serpentine $fall] [serpentine $rise]]
        lappend trees $tree
    }
    set core_tree [property [lindex $slice 0] scan_tree]
    set previous_point [expr {[llength $order] > 0 ? [centre [lindex $order end end]] : $in_point}]
    set core_order [slice_order $slice $previous_point $out_point]
    if {[llength $order] > 0 && [lindex $trees end] eq $core_tree} {
        lset order end [concat [lindex $order end] $core_order]
    } else {
        lappend order $core_order
        lappend trees $core_tree
    }
    foreach inst $slice {
        if {[property $inst scan_tree] ne $core_tree} {
            error "scan: core flop [$inst getName] is on tree [property $inst scan_tree], not $core_tree"
        }
    }

    # No segment ends on a synchroniser's stage: a first stage there would
    # feed the lockup latch or the scan_out gate beside its second stage, and
    # the tree step moves the reset synchronisers, which would leave a lockup
    # latch far from its tree's other sinks.
    for {set index 0} {$index < [llength $order]} {incr index} {
        set segment [lindex $order $index]
        set last [llength $segment]
        while {[incr last -1] >= 0} {
            set inst [lindex $segment $last]
            if {[property $inst scan_first_stage] ne "1" && ![regexp {[./]stage[0-9]+} [$inst getName]]} {
                break
            }
        }
        if {$last < 0} {
            error "scan: chain $chain segment $index holds only synchroniser stages"
        }
        set keeper [lindex $segment $last]
        lset order $index [concat [lreplace $segment $last $last] [list $keeper]]
    }

    # Stitch
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$chain]
        $scan_in connect $previous
    }
    set length 0
    set chain_length 0.0
    set point $in_point
    set segment_index 0
    foreach segment $order {
        if {$segment_index > 0} {
            set earlier [lindex $order [expr {$segment_index - 1}] end]
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain\_$segment_index]
            set tie [odb::dbInst_create $block $tie_high scan_lockup_tie_$chain\_$segment_index]
            set tie_net [odb::dbNet_create $block scan_lockup_reset_$chain\_$segment_index]
            set latch_net [odb::dbNet_create $block scan_lockup_out_$chain\_$segment_index]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$earlier findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            lassign [centre $earlier] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set previous $latch_net
            incr lockups
        }
        foreach inst $segment {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_q_[$inst getId]]
                $q connect $previous
            }
            incr length
            set chain_length [expr {$chain_length + [manhattan $point [centre $inst]]}]
            set point [centre $inst]
        }
        incr segment_index
    }
    set chain_length [expr {($chain_length + [manhattan $point $out_point]) / [ord::microns_to_dbu 1.0]}]
    set stitch_length [expr {$stitch_length + $chain_length}]

    # The scan_out pad leaves its tie-off for the chain's last flop.
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        set loads 0
        set driver ""
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $old_net
        }
    }

    # Functional-mode gate
    # The chain may end on a register that loads unwritten SRAM data, which leaves
    # scan_out unknown after reset. An AND with test_mode holds every scan_out pin
    # at 0 in functional mode, as the RTL does, and keeps the pad from toggling.
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $gated
    $scan_out connect $gated
    set pad_box [[$scan_out getInst] getBBox]
    set core [$block getCoreArea]
    $gate setLocation [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] \
        [expr {[$core yMax] - [ord::microns_to_dbu 10.0]}]
    $gate setPlacementStatus PLACED

    puts $report [format "chain %d  scan_in\[%d\] -> scan_out\[%d\]  %5d flops  %d segments  %.0f um stitched  %s with test_mode  trees %s" \
        $chain $chain $chain $length [llength $order] $chain_length [$gate getName] $trees]
}
puts $report "lockup latches $lockups"
puts $report [format "scan stitch length %.0f um (pin to pin, global placement)" $stitch_length]

global_connect

# Electrical repair and legal placement
# The resizer skips nets that case analysis holds constant, so scan_en (4,744
# SCE pins after stitching) and test_mode were left unbuffered, with a slew of
# over 200 ns at sign-off. Their case analysis is lifted for this repair only.
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tiehi/L_HI]

# Spare cells
# They come after the tie repair, which would give each spare input a tie
# cell of its own.
source [file join [file dirname [info script]] spares.tcl]
puts $report [format "spare groups %d, %d cells, %.1f um2" $spare_groups $spare_cells $spare_area]

unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair on every violating path. repair_design leaves chains of small
# buffers under every fanout of more than 8 (the library's limit), and the merge
# and reorder-buffer pop nets carry about 150 loads each. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Every supply pin must be on its rail.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    error "place: $floating supply pins unconnected"
}

# Utilisation
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match CORE* [$master getType]]} {
        set std_area [expr {$std_area + $area}]
    } elseif {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        set box [$blockage getBBox]
        set keepout_area [expr {$keepout_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
}
puts $report [format "standard-cell area %.0f um2, macro area %.0f um2" $std_area $macro_area]
puts $report [format "utilisation %.4f (core less keep-out), %.4f whole core" \
    [expr {($std_area + $macro_area) / ($core_area - $keepout_area)}] \
    [expr {($std_area + $macro_area) / $core_area}]]
puts $report [format "spare cells %.0f um2, %.2f%% of the standard-cell area; utilisation without them %.4f" \
    $spare_area [expr {100.0 * $spare_area / $std_area}] \
    [expr {($std_area - $spare_area + $macro_area) / ($core_area - $keepout_area)}]]

# Placed timing at the slow corner, ideal clocks, with the SDC's derates and uncertainty
estimate_parasitics -placement
close $report
set report_file $stage_dir/reports/place.rpt
report_worst_slack -max -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report_file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report_file
puts [exec head -40 $report_file]

write_db $stage_dir/placed.odb
