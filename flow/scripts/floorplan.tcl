# Floorplan: die, pad ring, keep-out, SRAMs and blockages

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
source [file join [file dirname [info script]] libraries.tcl]
foreach macro $sram_macros {
    read_lef $sram/lef/$macro.lef
}

read_verilog $::env(PNR_NETLIST)
link_design pontedera_chip
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ABC buffers
# ABC leaves about one buffer per logic cell. They go before the area is measured,
# and placement repair buffers where it is needed. The decision clock's stretch
# cells are instantiated in the RTL and stay, the delay cell being a buffer too.
# Their dont_touch goes again at once, since global_connect skips such cells.
set stretch_cells {}
foreach name {u_core.u_decision_clock.u_stretch u_core.u_decision_clock.u_stretch_delay} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no $name in the netlist"
    }
    $inst setDoNotTouch 1
    lappend stretch_cells $inst
}
remove_buffers
foreach inst $stretch_cells {
    $inst setDoNotTouch 0
}

# Cell and macro area
set std_area 0.0
set macro_area 0.0
set std_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match CORE* [$master getType]]} {
        set std_area [expr {$std_area + $area}]
        incr std_cells
    } elseif {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    }
}

# Die and core
# The core is sized for 52% utilisation over the core less the keep-out, which
# takes 0.316^2 of it. The pad ring needs 355 um a side (70 um seal ring, 70 um
# bond pad, 180 um pad cell, 35 um to the core), and the west and south groups of
# 22 pads with their fillers need a die of at least 2450 um. When the pad ring sets
# the die, the core stays at its own size in the middle and the spare width goes
# to the gap between pads and core, which carries the core ring. The height is
# rounded to whole rows and the width grows by whole sites until the utilisation,
# with the keep-out rounded as below, is no more than 52%.
set target_utilisation 0.52
set keepout_ratio 0.316
set pad_margin 355.0
set min_die 2450.0
set site_width 0.48
set row_height 3.78

set core_side_needed [expr {sqrt(($std_area + $macro_area) / ($target_utilisation * (1.0 - $keepout_ratio ** 2)))}]
set die_needed [expr {$core_side_needed + 2 * $pad_margin}]
set die [expr {10.0 * ceil(max($die_needed, $min_die) / 10.0)}]

set core_height [expr {$row_height * round($core_side_needed / $row_height)}]
set core_width [expr {$site_width * ceil($core_side_needed / $site_width)}]
while {($std_area + $macro_area) / ($core_width * $core_height
        - $site_width * ceil($keepout_ratio * $core_width / $site_width)
        * $row_height * ceil($keepout_ratio * $core_height / $row_height)) > $target_utilisation} {
    set core_width [expr {$core_width + $site_width}]
}
set core_x0 [expr {$site_width * round(($die - $core_width) / 2.0 / $site_width)}]
set core_y0 [expr {$row_height * round(($die - $core_height) / 2.0 / $row_height)}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die $die] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
# The platform's Metal1 to Metal5 tracks miss the cells' pin grid; these match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Keep-out
# The north-east corner is kept for the process monitor: no rows, no cells and no
# Metal1 to Metal5 shapes. The TopMetal straps cross it.
set keepout_width [expr {$site_width * ceil($keepout_ratio * $core_width / $site_width)}]
set keepout_height [expr {$row_height * ceil($keepout_ratio * $core_height / $row_height)}]
set keepout_x0 [expr {$core_x1 - $keepout_width}]
set keepout_y0 [expr {$core_y1 - $keepout_height}]
set keepout_dbu [list [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
                     [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $core_y1]]
set keepout_blockage [odb::dbBlockage_create $block {*}$keepout_dbu]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# Rows under the keep-out are cut back to its west edge, and so is the row
# whose top edge meets the keep-out's bottom edge: the power grid's follow-pin
# rail on that edge stops at the keep-out, and with the rows of the 1.1 core
# the cells east of its west edge had their VSS pins cut off from the grid.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [lindex $keepout_dbu 1] || [$box xMax] <= [lindex $keepout_dbu 0]} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([lindex $keepout_dbu 0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Pad ring
# Every side has the same number of slots at a whole-micron pitch, so no two pads
# abut and every gap takes an I/O filler. Slots count left to right on the north
# and south, bottom to top on the east and west.
set io_offset 140.0
set pad_length 180.0
set pad_width 80.0
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set table [open $::env(PIN_TABLE)]
set header [gets $table]
if {$header ne "side,position,instance,cell,signal"} {
    error "pin table: unexpected header '$header'"
}
set pads {}
set slots 0
while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign [split $line ,] side position name cell signal
    lappend pads [list $side $position $name $cell $signal]
    set slots [expr {max($slots, $position)}]
}
close $table

set row_start [expr {$io_offset + $pad_length}]
set row_length [expr {$die - 2 * $row_start}]
set slot_pitch [expr {floor($row_length / $slots)}]
set slot_offset [expr {floor(($row_length - $slots * $slot_pitch) / 2.0)}]
if {$slot_pitch < $pad_width + 1.0} {
    error "pad ring: $slots slots of $slot_pitch um leave no room for fillers"
}

set row_names {north IO_NORTH south IO_SOUTH east IO_EAST west IO_WEST}
set keepout_front {}
foreach pad $pads {
    lassign $pad side position name cell signal
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name.u_cell]
    }
    if {$inst eq "NULL"} {
        set inst [$block findInst $name/u_cell]
    }
    if {$inst eq "NULL"} {
        error "pin table: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "pin table: $name is [[$inst getMaster] getName], not $cell"
    }
    set low [expr {$row_start + $slot_offset + ($position - 0.5) * $slot_pitch - $pad_width / 2}]
    place_pad -row [dict get $row_names $side] -location $low [$inst getName]

    # No signal pad has its centre in front of the keep-out.
    set centre [expr {$low + $pad_width / 2}]
    if {($side eq "north" && $centre > $keepout_x0) || ($side eq "east" && $centre > $keepout_y0)} {
        if {$signal ne ""} {
            error "pin table: signal pad $name faces the keep-out"
        }
        lappend keepout_front $name
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_cells [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 $pad_cells -offset {5.0 -70.0}
remove_io_rows
global_connect

# Port pins
# Each port's pin sits on its bond pad, which stacks Metal2 to TopMetal2. The pin
# goes on the Metal5 layer of the pad, because no signal, port pins included,
# may use a layer above Metal5.
set pin_layer [$tech findLayer Metal5]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $moved $pin_layer {*}$box
        }
        $moved setPlacementStatus $status
    }
}

# SRAM placement
# Every macro keeps its long side horizontal and its bottom pin edge towards its
# logic, with a channel of its own in front of it. The link A FIFO and map face
# each other across the link A band on the west, the link B FIFO and
# map face the link B pads, and the histogram banks face each other across the
# accumulator with the east column kept free for the decision and SPI registers.
# An edge band of 80 um keeps the gaps between the link macros and the histogram
# stack at about 120 um, above the 100 um under which a gap gets a soft blockage.
set pin_channel 60.0
set edge_band 80.0
set hist_gap 120.0
set east_column 150.0
set keepout_gap 20.0
set channel_gap 40.0

proc find_macro {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro query: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

set fifo_a [find_macro $block RM_IHPSG13_2P_512x32_c2_bm_bist {link_a|_a[./]}]
set fifo_b [find_macro $block RM_IHPSG13_2P_512x32_c2_bm_bist {link_b|_b[./]}]
set map_a [find_macro $block RM_IHPSG13_1P_256x32_c2_bm_bist {link_a|_a[./]}]
set map_b [find_macro $block RM_IHPSG13_1P_256x32_c2_bm_bist {link_b|_b[./]}]
set hist_0 [find_macro $block RM_IHPSG13_2P_1024x32_c2_bm_bist {hist_0[./]}]
set hist_1 [find_macro $block RM_IHPSG13_2P_1024x32_c2_bm_bist {hist_1[./]}]

set fifo_width [ord::dbu_to_microns [[$fifo_a getMaster] getWidth]]
set fifo_height [ord::dbu_to_microns [[$fifo_a getMaster] getHeight]]
set map_height [ord::dbu_to_microns [[$map_a getMaster] getHeight]]
set hist_width [ord::dbu_to_microns [[$hist_0 getMaster] getWidth]]
set hist_height [ord::dbu_to_microns [[$hist_0 getMaster] getHeight]]

set band_centre [expr {$core_y0 + $core_height / 2.0}]
set west_x [expr {$core_x0 + $edge_band}]
set south_y [expr {$core_y0 + $edge_band}]
set hist_x [expr {$core_x1 - $east_column - $hist_width}]

# The histogram stack sits midway between the link B map and the keep-out.
set stack_low [expr {$south_y + $map_height + $channel_gap}]
set stack_high [expr {$keepout_y0 - $keepout_gap - 2 * $hist_height - $hist_gap}]
if {$stack_high < $stack_low} {
    error "floorplan: the histogram stack does not fit below the keep-out"
}
set stack_y [expr {($stack_low + $stack_high) / 2.0}]

# FIFO A sits at the north edge with its pins down, so that the link A band
# between it and map A holds the whole link A path, reorder buffer included.
# With FIFO A at mid-height the placer put reorder buffer A north of it, and
# the nets from the band went round the macro (runs/grt_loss.rst).
set north_y [expr {$core_y1 - $edge_band - $fifo_height}]

set placements [list \
    $fifo_a R0 $west_x $north_y \
    $map_a MX $west_x [expr {$band_centre - $pin_channel - $map_height}] \
    $fifo_b R0 $west_x $south_y \
    $map_b R0 $hist_x $south_y \
    $hist_0 MX $hist_x $stack_y \
    $hist_1 R0 $hist_x [expr {$stack_y + $hist_height + $hist_gap}]]

# Origins go onto the Metal2 and Metal1 track grids, with each pin edge moving
# away from its channel.
foreach {inst orient x y} $placements {
    set x [expr {0.48 * floor($x / 0.48)}]
    if {$orient eq "MX"} {
        set y [expr {0.42 * floor($y / 0.42)}]
    } else {
        set y [expr {0.42 * ceil($y / 0.42)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Halos
# Rows go within 10 um of a macro only, so the output registers still sit at its pins.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channel mouths
# Gaps narrower than 100 um between macro edges that carry no pins, or between a
# macro and the keep-out, get a soft blockage so that global placement leaves them
# to the router.
set obstacles {}
foreach inst [list $fifo_a $map_a $fifo_b $map_b $hist_0 $hist_1] {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend obstacles $keepout_dbu
set narrow [ord::microns_to_dbu 100.0]
set soft_blockages 0
for {set i 0} {$i < [llength $obstacles]} {incr i} {
    for {set j 0} {$j < [llength $obstacles]} {incr j} {
        if {$i == $j} {
            continue
        }
        lassign [lindex $obstacles $i] ax0 ay0 ax1 ay1
        lassign [lindex $obstacles $j] bx0 by0 bx1 by1

        # vertical gap: b above a, overlapping in x
        set gap [expr {$by0 - $ay1}]
        set overlap_x0 [expr {max($ax0, $bx0)}]
        set overlap_x1 [expr {min($ax1, $bx1)}]
        if {$gap > 0 && $gap < $narrow && $overlap_x1 > $overlap_x0} {
            set blockage [odb::dbBlockage_create $block $overlap_x0 $ay1 $overlap_x1 $by0]
            $blockage setSoft
            incr soft_blockages
        }

        # horizontal gap: b right of a, overlapping in y
        set gap [expr {$bx0 - $ax1}]
        set overlap_y0 [expr {max($ay0, $by0)}]
        set overlap_y1 [expr {min($ay1, $by1)}]
        if {$gap > 0 && $gap < $narrow && $overlap_y1 > $overlap_y0} {
            set blockage [odb::dbBlockage_create $block $ax1 $overlap_y0 $bx0 $overlap_y1]
            $blockage setSoft
            incr soft_blockages
        }
    }
}

# Placement plan
# Each unit is a list of modules, matched on instance names, and the boxes where
# global placement starts the unit's named cells (its registers, since the netlist
# is flat). The boxes follow the data flow: link A along the west pads and in the
# band between FIFO A and map A, link B along the south pads, the reorder buffers
# and the merge in the open middle between the link macros and the histogram
# banks, the sorter at the mouth of the accumulator's channel, decision and SPI in
# the east column by their pads, and the register file north of FIFO A and the
# banks. The plan is kept as block properties, because scan replacement swaps the
# flops for new instances, and the placement stage applies it.
proc macro_box {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [macro_box $fifo_a] fa_x0 fa_y0 fa_x1 fa_y1
lassign [macro_box $map_a] ma_x0 ma_y0 ma_x1 ma_y1
lassign [macro_box $fifo_b] fb_x0 fb_y0 fb_x1 fb_y1
lassign [macro_box $map_b] mb_x0 mb_y0 mb_x1 mb_y1
lassign [macro_box $hist_0] h0_x0 h0_y0 h0_x1 h0_y1
lassign [macro_box $hist_1] h1_x0 h1_y0 h1_x1 h1_y1

# The middle, between the link macros and the histogram banks, is split in three
# from south to north: reorder buffer B, merge, reorder buffer A.
set middle_step [expr {($fa_y0 - $fb_y1) / 3.0}]
set middle_1 [expr {$fb_y1 + $middle_step}]
set middle_2 [expr {$fb_y1 + 2 * $middle_step}]
set sorter_x1 [expr {$h0_x0 + ($h0_x1 - $h0_x0) / 3.0}]

set units [list \
    link_a {u_link_a_receiver u_link_a_clock_mux u_link_a_fifo u_link_a_corrector u_link_a_monitor u_link_a_reset_sync} \
        [list [list $core_x0 $fb_y1 $fa_x0 $fa_y1] [list $fa_x0 $ma_y1 $ma_x1 $fa_y0]] \
    link_a_reorder {u_link_a_reorder} \
        [list [list $ma_x1 $middle_2 $h0_x0 $fa_y0]] \
    link_b {u_link_b_receiver u_link_b_clock_mux u_link_b_fifo u_link_b_corrector u_link_b_monitor u_link_b_reset_sync} \
        [list [list $fb_x0 $core_y0 $mb_x1 $fb_y0] [list $core_x0 $core_y0 $fb_x0 $fb_y1]] \
    link_b_reorder {u_link_b_reorder} \
        [list [list $ma_x1 $fb_y1 $h0_x0 $middle_1] [list $fb_x1 $fb_y0 $h0_x0 $fb_y1]] \
    merge {u_merge} \
        [list [list $ma_x1 $middle_1 $h0_x0 $middle_2]] \
    sorter {u_sorter} \
        [list [list $fb_x1 $h0_y1 $sorter_x1 $h1_y0]] \
    accumulator {u_accumulator} \
        [list [list $h0_x0 $h0_y1 $h0_x1 $h1_y0]] \
    decision_port {u_decision_port} \
        [list [list $h0_x1 $h0_y0 $core_x1 $keepout_y0]] \
    spi_target {u_spi_target u_spi_clock_mux} \
        [list [list $h0_x1 $core_y0 $core_x1 $h0_y0]] \
    register_file {u_registers u_core_reset_sync} \
        [list [list [expr {$fa_x1 + $channel_gap}] $h1_y1 $keepout_x0 $core_y1]]]

set unit_counts {}
odb::dbStringProperty_create $block placement_units [lmap {unit modules boxes} $units {set unit}]
foreach {unit modules boxes} $units {
    odb::dbStringProperty_create $block placement_modules_$unit $modules
    odb::dbStringProperty_create $block placement_box_$unit $boxes
    dict set unit_counts $unit 0
}
foreach inst [$block getInsts] {
    if {![regexp {^u_core[./](u_[a-z0-9_]+)[./]} [$inst getName] -> module]} {
        continue
    }
    if {![string match CORE* [[$inst getMaster] getType]]} {
        continue
    }
    foreach {unit modules boxes} $units {
        if {$module in $modules} {
            dict incr unit_counts $unit
            break
        }
    }
}
dict for {unit count} $unit_counts {
    if {$count == 0} {
        error "placement plan: no instance matches unit $unit"
    }
}

# Utilisation
set core_area [expr {$core_width * $core_height}]
set keepout_area [expr {$keepout_width * $keepout_height}]
set utilisation [expr {($std_area + $macro_area) / ($core_area - $keepout_area)}]
set whole_core [expr {($std_area + $macro_area) / $core_area}]

set report [open $stage_dir/reports/floorplan.rpt w]
puts $report "standard cells          $std_cells"
puts $report [format "standard-cell area      %.0f um2" $std_area]
puts $report [format "macro area              %.0f um2" $macro_area]
puts $report [format "core side needed        %.2f um" $core_side_needed]
puts $report [format "die needed              %.2f um" $die_needed]
puts $report [format "die                     %.2f x %.2f um" $die $die]
puts $report [format "core                    (%.2f %.2f) (%.2f %.2f), %.2f x %.2f um" \
    $core_x0 $core_y0 $core_x1 $core_y1 $core_width $core_height]
puts $report [format "keep-out                (%.2f %.2f) (%.2f %.2f), %.2f x %.2f um" \
    $keepout_x0 $keepout_y0 $core_x1 $core_y1 $keepout_width $keepout_height]
puts $report [format "utilisation             %.4f (core less keep-out)" $utilisation]
puts $report [format "utilisation whole core  %.4f" $whole_core]
puts $report [format "pad slots               %d a side at %.0f um, offset %.0f um" $slots $slot_pitch $slot_offset]
puts $report "pads facing keep-out    [llength $keepout_front]: [join $keepout_front { }]"
foreach inst [list $fifo_a $map_a $fifo_b $map_b $hist_0 $hist_1] {
    set box [$inst getBBox]
    puts $report [format "macro %-45s %-4s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $report "soft blockages          $soft_blockages"
foreach {unit modules boxes} $units {
    puts $report [format "unit %-16s %5d named cells in %s" $unit [dict get $unit_counts $unit] \
        [join [lmap box $boxes {format "(%.0f %.0f %.0f %.0f)" {*}$box}] " "]]
}
close $report
puts [exec cat $stage_dir/reports/floorplan.rpt]

write_db $stage_dir/floorplan.odb
