# Spare cell groups, sourced by the placement stage after global placement
#
# The groups and their spread are derived in the specification, Spare cells.
# Every input is tied low and every output left open. The gates are
# dont_touch. The flop is not, because a dont_touch flop stops the tree
# builder.

set spare_kinds {
    inv   sg13g2_inv_1      2
    nand2 sg13g2_nand2_1    2
    nor2  sg13g2_nor2_1     2
    and2  sg13g2_and2_1     1
    or2   sg13g2_or2_1      1
    mux2  sg13g2_mux2_1     1
    xor2  sg13g2_xor2_1     1
    buf   sg13g2_buf_2      1
    sdff  sg13g2_sdfrbpq_1  1
    icg   sg13g2_slgcp_1    1
}
set spare_tie_loads 7
set spare_region_pitch 200.0
set spare_core_pitch 220.0
set spare_region_clearance 100.0
set spare_halo 10.0

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Obstructions: SRAMs with their halo, the keep-out and the soft blockages at
# channel mouths, which detailed placement would not clear
set obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set halo [expr {round($spare_halo * $dbu)}]
        lappend obstructions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
        set box [$blockage getBBox]
        lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A point is free when a row lies under it and no obstruction over it, with
# room for a group of about 30 x 8 um.
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_point_free {x y} {
    global row_boxes obstructions dbu
    set half_width [expr {20 * $dbu}]
    set half_height [expr {6 * $dbu}]
    set on_row 0
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x - $half_width >= $x0 && $x + $half_width <= $x1 && $y >= $y0 && $y < $y1} {
            set on_row 1
            break
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach box $obstructions {
        lassign $box x0 y0 x1 y1
        if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
            return 0
        }
    }
    return 1
}

# Region groups
# A region is the box that holds the middle 80% of its domain's flops in x
# and in y. It gets one group for every 200 um of its longer side, spread
# along that side.
proc spare_percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set spare_points {}
foreach {region domain} {link_a link_a_clk link_b link_b_clk spi spi_sclk} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[property $inst scan_domain] eq $domain} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        error "spares: no flops in domain $domain"
    }
    set x0 [spare_percentile $xs 0.1]
    set x1 [spare_percentile $xs 0.9]
    set y0 [spare_percentile $ys 0.1]
    set y1 [spare_percentile $ys 0.9]
    set along_x [expr {($x1 - $x0) >= ($y1 - $y0)}]
    set extent [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
    set count [expr {max(1, round($extent / ($spare_region_pitch * $dbu)))}]
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {($index + 0.5) / $count}]
        if {$along_x} {
            set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
            set y [expr {($y0 + $y1) / 2}]
        } else {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
        }
        lappend spare_points [list $region $x $y]
    }
    puts [format "spares: region %-7s (%.0f %.0f) to (%.0f %.0f) um, %d groups" $region \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $count]
}
set region_points $spare_points

# Core grid
# A point on a macro, its halo or the keep-out moves to the free spot nearest
# it within its own grid cell, on a 10 um lattice.
set pitch [expr {round($spare_core_pitch * $dbu)}]
set step [expr {10 * $dbu}]
set clearance [expr {$spare_region_clearance * $dbu}]
for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
        set best {}
        if {[spare_point_free $gx $gy]} {
            set best [list $gx $gy]
        } else {
            set best_distance 1e18
            for {set dx [expr {-$pitch / 2}]} {$dx <= $pitch / 2} {incr dx $step} {
                for {set dy [expr {-$pitch / 2}]} {$dy <= $pitch / 2} {incr dy $step} {
                    set distance [expr {abs($dx) + abs($dy)}]
                    if {$distance < $best_distance && [spare_point_free [expr {$gx + $dx}] [expr {$gy + $dy}]]} {
                        set best [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign $best x y
        set near_region 0
        foreach point $region_points {
            lassign $point region rx ry
            if {abs($rx - $x) + abs($ry - $y) < $clearance} {
                set near_region 1
            }
        }
        if {!$near_region} {
            lappend spare_points [list core $x $y]
        }
    }
}

# Cells
# Each group stands in two rows of about 30 um at its point. Detailed
# placement makes them legal beside the logic.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_groups 0
set spare_cells 0
set spare_area 0.0
set group_index {}
foreach point $spare_points {
    lassign $point region x y
    dict incr group_index $region
    set group [format "spare_%s_%02d" $region [dict get $group_index $region]]
    set inputs {}
    set offset 0
    set row 0
    foreach {kind master_name count} $spare_kinds {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set k 1} {$k <= $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${group}_${kind}_$k]
            if {$offset > 30 * $dbu} {
                set offset 0
                incr row
            }
            $inst setLocation [expr {$x - 15 * $dbu + $offset}] [expr {$y + ($row - 1) * [$master getHeight]}]
            $inst setPlacementStatus PLACED
            incr offset [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            incr spare_cells
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }

    # Ties, seven loads each
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        incr tie_index
        set tie [odb::dbInst_create $block $tie_master ${group}_tie_$tie_index]
        set net [odb::dbNet_create $block ${group}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        $tie setLocation [expr {$x - 15 * $dbu + $offset}] [expr {$y + $row * [$tie_master getHeight]}]
        $tie setPlacementStatus PLACED
        incr offset [$tie_master getWidth]
        $net setDoNotTouch 1
        incr spare_cells
        set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
    }
    incr spare_groups
}
global_connect

# dont_touch last, since a dont_touch cell's pins cannot be connected
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_sdff_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
dict for {region count} $group_index {
    puts "spares: $count groups in region $region"
    odb::dbIntProperty_create $block spare_groups_$region $count
}
puts [format "spares: %d groups, %d cells, %.1f um2" $spare_groups $spare_cells $spare_area]
