# Routing of changed nets on a routed database, every other net held
#
# Sourced by the repair rounds (eco.tcl). A net is changed against the
# round's routed input when its pins differ, when one of its cells is new,
# resized, moved or turned, or when its Metal1, Via1 or Metal2 wiring crosses
# such a cell, whose pins that wiring would block.

source [file join [file dirname [info script]] new_object_violations.tcl]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port/[$bterm getName]"
    }
    return [lsort $pins]
}

proc routed_signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Instances of the current block that are not as in the input database
proc changed_instances {input_block} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set before [$input_block findInst [$inst getName]]
        if {$before eq "NULL"
            || [[$before getMaster] getName] ne [[$inst getMaster] getName]
            || [$before getLocation] ne [$inst getLocation]
            || [$before getOrient] ne [$inst getOrient]} {
            dict set changed [$inst getName] $inst
        }
    }
    return $changed
}

# Boxes binned by 50 um, for overlap tests
proc box_bins {boxes} {
    set size 50000
    set bins {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
            for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
                dict lappend bins "$bx $by" $box
            }
        }
    }
    return $bins
}

proc overlaps_bins {bins x0 y0 x1 y1} {
    set size 50000
    for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
        for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
            if {![dict exists $bins "$bx $by"]} {
                continue
            }
            foreach box [dict get $bins "$bx $by"] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Low-layer shapes of a net's wire that cross a binned box
proc wire_crosses {wire bins} {
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
                continue
            }
            if {[overlaps_bins $bins [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                return 1
            }
        }
    }
    return 0
}

# Nets of the current block to route again, against the routed input at
# input_path. Returns {nets changed_instance_names}.
proc changed_nets {input_path} {
    set input_db [odb::dbDatabase_create]
    odb::read_db $input_db $input_path
    set input_block [[$input_db getChip] getBlock]
    set block [ord::get_db_block]

    set instances [changed_instances $input_block]
    set boxes {}
    dict for {name inst} $instances {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set bins [box_bins $boxes]

    set nets {}
    foreach net [$block getNets] {
        if {![routed_signal_net $net]} {
            continue
        }
        set before [$input_block findNet [$net getName]]
        set reason ""
        if {$before eq "NULL" || [$before getWire] eq "NULL"} {
            set reason new
        } elseif {[net_pins $net] ne [net_pins $before]} {
            set reason pins
        } else {
            foreach iterm [$net getITerms] {
                if {[dict exists $instances [[$iterm getInst] getName]]} {
                    set reason cell
                    break
                }
            }
        }
        if {$reason eq "" && [$net getWire] ne "NULL" && [wire_crosses [$net getWire] $bins]} {
            set reason wiring
        }
        if {$reason ne ""} {
            lappend nets $net
            dict incr ::changed_reasons $reason
        }
    }
    odb::dbDatabase_destroy $input_db
    return [list $nets [dict keys $instances]]
}

# The wires of changed nets go, so that only they are routed.
proc strip_changed_wires {input_path} {
    set ::changed_reasons {}
    lassign [changed_nets $input_path] nets instances
    set stripped 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
    return [list [llength $nets] $stripped [llength $instances]]
}

# Detailed route of the given nets with every other signal net held
# The detailed router reroutes every regular net of a database it reads, and
# it rewrote non-default-rule nets even as special nets, so every other signal
# net is made special and its wires are set aside. Their shapes within 60 um
# of the routed nets' guides, more than the router's 50.4 um window, get a
# copy as special wiring, which the router keeps clear of, and all of it is
# undone afterwards. The held nets' guides go for
# good, since the router stops on a special net's guides. Pin access must be
# found before, with every net regular. Returns the count of router
# violations that name a routed net or one of new_names, and leaves the held
# nets that a routed segment overlaps in ::route_overlaps.
proc route_held {nets new_names drc_report iterations} {
    set block [ord::get_db_block]
    set routed {}
    set guide_boxes {}
    set margin 60000
    foreach net $nets {
        dict set routed [$net getName] 1
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guide_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    if {[llength $guide_boxes] == 0} {
        error "route: the global router left no guides on the nets to route"
    }
    set bins [box_bins $guide_boxes]

    set held_nets {}
    set held_wires {}
    set copied_shapes 0
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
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
        set special_wire NULL
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {![overlaps_bins $bins [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    continue
                }
                if {$special_wire eq "NULL"} {
                    set special_wire [odb::dbSWire_create $net ROUTED]
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] via_x via_y
                    odb::dbSBox_create $special_wire $via $via_x $via_y NONE
                } else {
                    odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr copied_shapes
            }
        }
    }
    puts "route: [llength $nets] nets to route, [llength $held_nets] held, $copied_shapes held shapes copied near them"

    detailed_route -no_pin_access -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    set all_violations [drt::detailed_route_num_drvs]
    set names [concat [lmap net $nets {$net getName}] $new_names]
    set violations [new_object_violations $drc_report $names]
    puts "route: router violations $all_violations in all, $violations at the routed nets and new cells"

    foreach net $held_nets {
        foreach special_wire [$net getSWires] {
            odb::dbSWire_destroy $special_wire
        }
        $net clearSpecial
    }
    dict for {net wire} $held_wires {
        $wire attach $net
    }
    set ::route_overlaps [held_overlaps $nets]
    set unrouted 0
    foreach net $nets {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            puts "route: [$net getName] was not routed"
            incr unrouted
        }
    }
    if {$unrouted > 0} {
        error "route: $unrouted nets left unrouted"
    }
    return $violations
}

# Held nets with a wire segment that overlaps one of the routed nets' on the
# same layer. The router did not see held wires beyond the copies, so a short
# there would reach sign-off unreported.
proc held_overlaps {nets} {
    set size 50000
    set routed {}
    set boxes {}
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net $nets {
        dict set routed [$net getName] 1
        if {[$net getWire] eq "NULL"} {
            continue
        }
        $path_iterator begin [$net getWire]
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
                for {set bx [expr {[$shape xMin] / $size}]} {$bx <= [$shape xMax] / $size} {incr bx} {
                    for {set by [expr {[$shape yMin] / $size}]} {$by <= [$shape yMax] / $size} {incr by} {
                        dict lappend boxes "$layer $bx $by" $box
                    }
                }
            }
        }
    }
    set overlaps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        $path_iterator begin [$net getWire]
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                set found 0
                for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size && !$found} {incr bx} {
                    for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size && !$found} {incr by} {
                        if {![dict exists $boxes "$layer $bx $by"]} {
                            continue
                        }
                        foreach box [dict get $boxes "$layer $bx $by"] {
                            lassign $box rx0 ry0 rx1 ry1 name
                            if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
                                puts "route: $layer of [$net getName] overlaps $name at ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}])"
                                dict set overlaps [$net getName] 1
                                set found 1
                                break
                            }
                        }
                    }
                }
            }
        }
    }
    puts "route: [dict size $overlaps] held nets overlap the routed nets"
    return [dict keys $overlaps]
}
