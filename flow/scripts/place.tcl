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
# Each chain holds one clock tree or crosses to the next through a lockup latch
# that is transparent while the earlier tree's clock is low. Falling-edge flops come
# first in a tree's segment and only in a chain's first segment, so that no stage
# is lost. The core flops are split west and east, the SPI flops open the east chain
# and the core's falling-edge flops open the west one.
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

# Serpentine order in 40 um stripes from north to south, so that a chain starts
# near its scan_in pad on the north side.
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

# West and east halves of the core, balanced with the SPI flops on the east chain
set spi_count [llength [dict get $members spi_sclk]]
set by_x {}
foreach inst $core_rise {
    lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set west_count [expr {max(0, ([llength $core_fall] + [llength $core_rise] + $spi_count) / 2 - [llength $core_fall])}]
set west_count [expr {min($west_count, [llength $by_x])}]
set core_west [lmap item [lrange $by_x 0 [expr {$west_count - 1}]] {lindex $item 1}]
set core_east [lmap item [lrange $by_x $west_count end] {lindex $item 1}]

set chains [list \
    [concat $core_fall $core_west] \
    [concat [dict get $members spi_sclk] $core_east] \
    [dict get $members link_a_clk] \
    [dict get $members link_b_clk]]

set report [open $stage_dir/reports/place.rpt w]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set lockups 0
set test_mode [[dict get $pad_nets test_mode] getNet]
if {$test_mode eq "NULL"} {
    error "scan: the test_mode pad drives no net"
}

for {set chain 0} {$chain < 4} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] == 0} {
        error "scan: chain $chain is empty"
    }

    # segments by tree, falling edge first within each
    set segments {}
    foreach inst $flops {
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

    # A synchroniser's first stage never ends the chain.
    set last_segment [lindex $order end]
    if {[property [lindex $last_segment end] scan_first_stage] eq "1"} {
        set index [llength $last_segment]
        while {[incr index -1] >= 0 && [property [lindex $last_segment $index] scan_first_stage] eq "1"} {}
        if {$index < 0} {
            error "scan: chain $chain holds only synchroniser first stages in its last segment"
        }
        set keeper [lindex $last_segment $index]
        set last_segment [concat [lreplace $last_segment $index $index] [list $keeper]]
        set order [lreplace $order end end $last_segment]
    }

    # Stitch
    set scan_in [dict get $pad_nets "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$chain]
        $scan_in connect $previous
    }
    set length 0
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
        }
        incr segment_index
    }

    # The scan_out pad leaves its tie-off for the chain's last flop.
    set scan_out [dict get $pad_nets "scan_out\[$chain\]"]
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

    puts $report [format "chain %d  scan_in\[%d\] -> scan_out\[%d\]  %5d flops  %d segments  %s with test_mode  trees %s" \
        $chain $chain $chain $length [llength $order] [$gate getName] $trees]
}
puts $report "lockup latches $lockups"

global_connect

# Electrical repair and legal placement
# The resizer skips nets that case analysis holds constant, so scan_en (4,744
# SCE pins after stitching) and test_mode were left unbuffered, with a slew of
# over 200 ns at sign-off. Their case analysis is lifted for this repair only.
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tiehi/L_HI]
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
