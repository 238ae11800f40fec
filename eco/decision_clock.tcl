# Decision clock stretch on the routed release 1.2 database
#
# dec_clk's high phase is core_clk's low phase, which the core_clk input pad
# shortens at the slow corner. An OR of the pad's input net and a delayed copy
# of it holds dec_clk high for a delay cell longer, while the rising edge E
# still comes from the undelayed input. The new cells go into free sites
# beside the last dec_clk delay cell. No cell of the start database moves, and
# only the nets at the new cells are routed.

set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)
set delay_master_name $::env(STRETCH_DELAY_CELL)
set delay_count $::env(STRETCH_DELAY_COUNT)
set gate_master_name $::env(STRETCH_GATE_CELL)
set prefix u_core.u_decision_clock
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 8}]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Objects
# The pad's core input net is found from the port, and its driver is the last
# delay cell that the clock tree step put after the inversion.
set port [$block findBTerm dec_clk]
if {$port eq "NULL"} {
    error "eco: no port dec_clk"
}
set pad_input NULL
foreach iterm [[$port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_IOPadOut* [$master getName]]} {
        set pad_input [[$iterm getInst] findITerm c2p]
    }
}
if {$pad_input eq "NULL"} {
    error "eco: no output pad on dec_clk"
}
set pad [$pad_input getInst]
set clock_net [$pad_input getNet]
set driver NULL
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "NULL" || [llength [$clock_net getITerms]] != 2} {
    error "eco: expected one driver and the pad on [$clock_net getName]"
}
puts "eco: [$pad getName] input [$clock_net getName], driven by [$driver getName] ([[$driver getMaster] getName])"

set new_names [list $prefix.u_stretch]
# One delay cell is u_stretch_delay, a chain u_stretch_delay_1 and on
set delay_names {}
for {set index 1} {$index <= $delay_count} {incr index} {
    lappend delay_names [expr {$delay_count == 1 ? "$prefix.u_stretch_delay" : "$prefix.u_stretch_delay_$index"}]
}
set new_names [concat $new_names $delay_names]
foreach name $new_names {
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the start database"
    }
}

# Filler cells
# The router reads the filler cells' Metal1 as obstacles at pins that were
# reached before fill, so they all go now and the finishing stage fills again.
remove_fillers
set start_cells [llength [$block getInsts]]

# Free sites
# The free run of each width nearest the driver is taken.

proc free_spot {block width target_x target_y taken} {
    set best {}
    set best_distance 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $target_y) > 40000} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
        set window_low [expr {max([$box xMin], $target_x - 60000)}]
        set window_high [expr {min([$box xMax], $target_x + 60000)}]
        set occupied $taken
        foreach cell_box $::nearby_boxes {
            lassign $cell_box x_low y_low x_high y_high
            if {$y_high > $row_y && $y_low < $row_y + $row_height && $x_high > $window_low && $x_low < $window_high} {
                lappend occupied $cell_box
            }
        }
        set origin [$box xMin]
        set first_site [expr {($window_low - $origin + $site_width - 1) / $site_width}]
        set last_site [expr {($window_high - $origin) / $site_width}]
        for {set site $first_site} {$site * $site_width + $width <= $window_high - $origin && $site <= $last_site} {incr site} {
            set x [expr {$origin + $site * $site_width}]
            set clear 1
            foreach used $occupied {
                lassign $used x_low y_low x_high y_high
                if {$x < $x_high && $x + $width > $x_low && $row_y < $y_high && $row_y + $row_height > $y_low} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $row_height / 2 - $target_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $row_y [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free run of [expr {$width / 1000.0}] um near ([expr {$target_x / 1000.0}], [expr {$target_y / 1000.0}]) um"
    }
    return $best
}

proc place_new_cell {block master name spot} {
    lassign $spot x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "eco: placed $name ([$master getName]) at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) $orient"
    return $inst
}

# Routing resources, as in the flow's global-route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# New cells
set delay_master [$db findMaster $delay_master_name]
set gate_master [$db findMaster $gate_master_name]
if {$delay_master eq "NULL" || $gate_master eq "NULL"} {
    error "eco: no master $delay_master_name or $gate_master_name"
}
set driver_box [$driver getBBox]
set target_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
set target_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
set nearby_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {abs([$box xMin] - $target_x) > 100000 || abs([$box yMin] - $target_y) > 100000} {
        continue
    }
    lappend nearby_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Routed Metal2 and Via1 of other nets also rule a site out, because the new
# cells' pins are reached through them and those nets keep their wires.
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set wire_boxes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box xMax] < $target_x - 120000 || [$box xMin] > $target_x + 120000
        || [$box yMax] < $target_y - 120000 || [$box yMin] > $target_y + 120000} {
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {abs([$shape xMin] - $target_x) > 100000 || abs([$shape yMin] - $target_y) > 100000} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
                continue
            }
            lappend nearby_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            incr wire_boxes
        }
    }
}
puts "eco: $wire_boxes Metal2 and Via1 shapes of other nets near the driver"
set gate_spot [free_spot $block [$gate_master getWidth] $target_x $target_y {}]
set gate [place_new_cell $block $gate_master $prefix.u_stretch $gate_spot]
set taken {}
set delays {}
foreach inst [list $gate] {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name $delay_names {
    set spot [free_spot $block [$delay_master getWidth] $target_x $target_y $taken]
    set delay [place_new_cell $block $delay_master $name $spot]
    set box [$delay getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend delays $delay
}

# Connections
# The driver's net now feeds the OR's A input and the first delay cell, the
# last delay cell feeds input B, and the OR drives the pad on a net of its own.
set output_net [odb::dbNet_create $block $prefix.dec_clk]
$pad_input disconnect
$pad_input connect $output_net
[$gate findITerm A] connect $clock_net
[$gate findITerm X] connect $output_net
set touched_nets [list $clock_net $output_net]
set chain_net $clock_net
set index 0
foreach delay $delays {
    incr index
    [$delay findITerm A] connect $chain_net
    if {$index == $delay_count} {
        set chain_net [odb::dbNet_create $block $prefix.inverted_delayed]
    } else {
        set chain_net [odb::dbNet_create $block $prefix.inverted_delayed_$index]
    }
    [$delay findITerm X] connect $chain_net
    lappend touched_nets $chain_net
}
[$gate findITerm B] connect $chain_net
foreach net $touched_nets {
    $net setSigType CLOCK
}
global_connect

# Global route
# Only the changed net loses its wires. The new nets have none.
odb::dbWire_destroy [$clock_net getWire]
global_route -end_incremental

# Pin access
# Access points are found now for every pin, the new cells' included, and the
# detailed route below takes them from the database. Found by the router
# itself, they are written back to pins of the held nets, which stops it.
pin_access

# Held nets
# The detailed router reroutes every regular net of a database it reads, and
# it rewrote the non-default-rule nets even as special nets, so every other
# signal net is made special and its wires are set aside for the detailed
# route. Those near the new nets' guides get a copy of their shapes as special
# wiring, which the router keeps clear of. All of it is undone afterwards.
# Their route guides go for good, since the router stops on a special net's
# guides and no later stage routes.
set window_low_x 1e12
set window_low_y 1e12
set window_high_x -1e12
set window_high_y -1e12
foreach net $touched_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set window_low_x [expr {min($window_low_x, [$box xMin])}]
        set window_low_y [expr {min($window_low_y, [$box yMin])}]
        set window_high_x [expr {max($window_high_x, [$box xMax])}]
        set window_high_y [expr {max($window_high_y, [$box yMax])}]
    }
}
if {$window_low_x > $window_high_x} {
    error "eco: the global router left no guides on the new nets"
}
set margin 20000
set window_low_x [expr {$window_low_x - $margin}]
set window_low_y [expr {$window_low_y - $margin}]
set window_high_x [expr {$window_high_x + $margin}]
set window_high_y [expr {$window_high_y + $margin}]
puts [format "eco: guides of the new nets within (%.2f %.2f) (%.2f %.2f) um, margin included" \
    [expr {$window_low_x / 1000.0}] [expr {$window_low_y / 1000.0}] [expr {$window_high_x / 1000.0}] [expr {$window_high_y / 1000.0}]]

set held_nets {}
set held_wires {}
set copied_nets {}
set copied_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched_nets $net] >= 0} {
        continue
    }
    $net setSpecial
    $net clearGuides
    lappend held_nets $net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $wire detach
    dict set held_wires $net $wire
    set box [$net getTermBBox]
    if {[$box xMax] + $margin < $window_low_x || [$box xMin] - $margin > $window_high_x
        || [$box yMax] + $margin < $window_low_y || [$box yMin] - $margin > $window_high_y} {
        continue
    }
    set special_wire NULL
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape xMax] < $window_low_x || [$shape xMin] > $window_high_x
                || [$shape yMax] < $window_low_y || [$shape yMin] > $window_high_y} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] via_x via_y
                if {$special_wire eq "NULL"} {
                    set special_wire [odb::dbSWire_create $net ROUTED]
                    lappend copied_nets $net
                }
                odb::dbSBox_create $special_wire $via $via_x $via_y NONE
            } else {
                if {$special_wire eq "NULL"} {
                    set special_wire [odb::dbSWire_create $net ROUTED]
                    lappend copied_nets $net
                }
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr copied_shapes
        }
    }
}
puts "eco: [llength $held_nets] nets held, [llength $copied_nets] of them copied as special wiring ($copied_shapes shapes)"

# Detailed route of the new nets
detailed_route \
    -no_pin_access \
    -output_drc $eco_dir/reports/eco_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
set all_violations [drt::detailed_route_num_drvs]

# Router violations of the new nets and cells
# The router also reports Metal1 spacing at clock buffers on held clock nets
# (about 600 on the release 1.2 layout, read from the database in any session),
# which it cannot change here and sign-off's DRC does not find. Only violations
# that name a new net or cell count.
set new_objects [concat [lmap net $touched_nets {$net getName}] $new_names]
source [file join [file dirname [info script]] new_object_violations.tcl]
set router_violations [new_object_violations $eco_dir/reports/eco_drc.rpt $new_objects]
puts "eco: router violations $all_violations in all, $router_violations at the new nets and cells"

foreach net $copied_nets {
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
}
foreach net $held_nets {
    $net clearSpecial
}
dict for {net wire} $held_wires {
    $wire attach $net
}
foreach net $touched_nets {
    if {[$net getWire] eq "NULL"} {
        error "eco: [$net getName] was not routed"
    }
}

set antenna_nets [check_antennas -report_file $eco_dir/reports/eco_antennas.rpt]
set report [open $eco_dir/reports/eco.rpt w]
puts $report "start cells              $start_cells"
puts $report "cells after the ECO      [llength [$block getInsts]]"
puts $report "router violations        $router_violations at the new nets and cells, $all_violations in all"
puts $report "cells added              [expr {[llength [$block getInsts]] - $start_cells}]"
puts $report "nets routed              [llength $touched_nets]"
puts $report "antenna violations       $antenna_nets"
close $report
puts [exec cat $eco_dir/reports/eco.rpt]
if {$router_violations > 0 || $antenna_nets > 0} {
    error "eco: router violations or antenna violations left"
}
check_placement -verbose
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
