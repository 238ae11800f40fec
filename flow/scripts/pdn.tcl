# Power grid

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring is fed by every VDD and VSS pad. Its 8 um sides keep 5 um to each other
# and to the pads (TM2.bR), while the straps stay at 4 um so that the rule never
# applies between two straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 \
    -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Strap offsets
# The straps are centred on the core in each direction, with at least 2 um
# to the core edge, so that the outermost strap keeps 6 um to the 8 um ring
# (TM2.bR) whatever the core size.
set strap_pitch 75.6
set strap_pair [expr {4.0 + 33.8 + 4.0}]
set core [$block getCoreArea]
foreach {layer side} [list TopMetal1 [ord::dbu_to_microns [$core dx]] TopMetal2 [ord::dbu_to_microns [$core dy]]] {
    set pairs [expr {int(floor(($side - $strap_pair - 4.0) / $strap_pitch)) + 1}]
    set offset [expr {($side - ($pairs - 1) * $strap_pitch - $strap_pair) / 2.0}]
    add_pdn_stripe -grid core -layer $layer -width 4.0 -pitch $strap_pitch -spacing 33.8 \
        -offset [format %.2f $offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, and VDD! covers
# only the bottom 40 to 47 um of most columns. Metal5 stripes at a 20 um pitch cross
# every pin in either orientation and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist \
    RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} \
    -grid_over_boundary -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Grid checks
set report [open $stage_dir/reports/pdn.rpt w]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/reports/pdn_$net.rpt
    puts $report "check_power_grid $net clean"
}

# TM2.bR
# A TopMetal2 shape wider than 5 um keeps 5 um to any TopMetal2 shape that runs
# beside it for more than 50 um. We measure the grid's own shapes against each other
# and against the pads' TopMetal2.
set layer [$tech findLayer TopMetal2]
set shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
            }
        }
    }
}
set grid_shapes [llength $shapes]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match PAD* [$master getType]]} {
        continue
    }
    set orient [$inst getOrient]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] ne $layer} {
            continue
        }
        set corners {}
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            switch $orient {
                R0 { lappend corners $x $y }
                R90 { lappend corners [expr {$height - $y}] $x }
                R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
                R270 { lappend corners $y [expr {$width - $x}] }
                MX { lappend corners $x [expr {$height - $y}] }
                MY { lappend corners [expr {$width - $x}] $y }
                MXR90 { lappend corners $y $x }
                MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
            }
        }
        lassign $corners x0 y0 x1 y1
        lappend shapes [list [expr {$origin_x + min($x0, $x1)}] [expr {$origin_y + min($y0, $y1)}] \
            [expr {$origin_x + max($x0, $x1)}] [expr {$origin_y + max($y0, $y1)}] [$inst getName]]
    }
}

set wide [ord::microns_to_dbu 5.0]
set run_limit [ord::microns_to_dbu 50.0]
set violations 0
for {set i 0} {$i < $grid_shapes} {incr i} {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 aname
    set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
        lassign [lindex $shapes $j] bx0 by0 bx1 by1 bname
        if {max($a_width, min($bx1 - $bx0, $by1 - $by0)) <= $wide} {
            continue
        }
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$gap_x > 0 && $gap_y < 0} {
            set gap $gap_x
            set run [expr {-$gap_y}]
        } elseif {$gap_y > 0 && $gap_x < 0} {
            set gap $gap_y
            set run [expr {-$gap_x}]
        } else {
            continue
        }
        if {$gap < $wide && $run > $run_limit} {
            incr violations
            puts $report [format "TM2.bR %s (%.2f %.2f %.2f %.2f) to %s (%.2f %.2f %.2f %.2f): %.2f um over %.2f um" \
                $aname {*}[lmap value [list $ax0 $ay0 $ax1 $ay1] {ord::dbu_to_microns $value}] \
                $bname {*}[lmap value [list $bx0 $by0 $bx1 $by1] {ord::dbu_to_microns $value}] \
                [ord::dbu_to_microns $gap] [ord::dbu_to_microns $run]]
        }
    }
}
puts $report "TM2.bR grid shapes $grid_shapes, pad shapes [expr {[llength $shapes] - $grid_shapes}], violations $violations"
close $report
puts [exec cat $stage_dir/reports/pdn.rpt]
if {$violations > 0} {
    error "TM2.bR: $violations violations"
}

write_db $stage_dir/pdn.odb
