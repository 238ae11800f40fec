# Picture of the core_clk tree by part, beside the other clock trees

# Under -gui an error leaves the window waiting and exit drops its status, so
# every failure prints its message and the session ends itself by SIGTERM
# (exit status 143).
proc give_up {message} {
    puts "clock_picture: FAIL  $message"
    flush stdout
    exec kill -TERM [pid]
}

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

proc is_clock_gate {master} {
    return [string match sg13g2_*lgcp* $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pad_core_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "no port $port in the database"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set core [[$iterm getInst] findITerm p2c]
        if {$core ne "NULL" && [$core getNet] ne "NULL"} {
            return [$core getNet]
        }
    }
    give_up "no input pad on $port"
}

# True when the net reaches a clock gate directly or through a chain of
# single-load repeaters (a balancing chain)
proc feeds_gate {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_gate $master]} {
            return 1
        }
        if {[is_repeater $master]} {
            set out [output_net $inst]
            if {$out ne "NULL" && [llength [$out getITerms]] == 2 && [feeds_gate $out]} {
                return 1
            }
        }
    }
    return 0
}

if {[catch {
    read_db $::env(PICTURE_DB)
    set block [ord::get_db_block]

    # Walk of the core_clk tree
    # Each net carries the part of the tree it belongs to. On the trunk side a
    # repeater is trunk when its output net has the trunk rule or its name says
    # so, and any other repeater there is a tap. Below a tap, the free root and
    # the gate drivers still belong to the tap (a gate driver is also known by
    # the gates it feeds). Balancing chains are drawn apart but pass the part
    # on. The walk stops at the clock muxes, below which the link and SPI trees
    # hang.
    set part_of_inst {}
    set part_of_net {}
    set muxes {}
    set unloaded 0
    set root [pad_core_net $block core_clk]
    set pending [list [list $root trunk]]
    dict set part_of_net [$root getName] trunk
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net context
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_mux2_* $master]} {
                lappend muxes $inst
                continue
            }
            if {[is_clock_gate $master] && $pin eq "CLK"} {
                set out [[$inst findITerm GCLK] getNet]
                set part gated
                set below gated
            } elseif {[is_repeater $master] && $pin eq "A"} {
                set out [output_net $inst]
                if {$out eq "NULL" || [llength [$out getITerms]] < 2} {
                    incr unloaded
                    continue
                }
                set rule [$out getNonDefaultRule]
                if {[regexp {^clock_(delay|balance)_} $name]} {
                    set part balance
                    set below $context
                } elseif {$context eq "trunk"} {
                    if {[string match clock_trunk_* $name] || ($rule ne "NULL" && [$rule getName] eq "trunk")} {
                        set part trunk
                    } else {
                        set part tap
                    }
                    set below $part
                } elseif {$context eq "tap" && [string match clock_root_* $name]} {
                    set part tap
                    set below free
                } elseif {$context eq "tap" && ([string match clock_gates_* $name] || [feeds_gate $out])} {
                    set part tap
                    set below tap
                } elseif {$context eq "tap"} {
                    set part free
                    set below free
                } else {
                    set part $context
                    set below $context
                }
            } else {
                continue
            }
            dict set part_of_inst $name $part
            if {$out eq "NULL" || [dict exists $part_of_net [$out getName]]} {
                continue
            }
            dict set part_of_net [$out getName] [expr {$part eq "balance" ? "balance" : $below}]
            lappend pending [list $out $below]
        }
    }

    set counts {}
    dict for {name part} $part_of_inst {
        dict incr counts $part
    }
    foreach part {trunk tap} {
        if {![dict exists $counts $part]} {
            give_up "no $part found below the core_clk pad in $::env(PICTURE_DB)"
        }
    }

    # Link and SPI trees, from their pads through the clock muxes
    set other_insts {}
    set other_nets {}
    set pending {}
    foreach port {link_a_clk link_b_clk spi_sclk} {
        lappend pending [pad_core_net $block $port]
    }
    foreach mux $muxes {
        lappend pending [output_net $mux]
        dict set other_insts [$mux getName] 1
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $other_nets [$net getName]]} {
            continue
        }
        dict set other_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_repeater $master] || [string match sg13g2_mux2_* $master] || [is_clock_gate $master]} {
                dict set other_insts [$inst getName] 1
                lappend pending [output_net $inst]
            }
        }
    }

    # Display
    # Layers, signal and supply nets, standard cells and fill are hidden. The
    # SRAMs, pads and the keep-out stay as outlines, and the highlight groups
    # draw the clock cells and the wires of their nets, or flight lines before
    # routing.
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/Pads/*" visible true
    gui::set_display_controls "Blockages/Placement" visible true
    gui::set_display_controls "Misc/Instances/*" visible false

    # Groups are drawn in order of their number, so the taps and the trunk go on top
    set colours {trunk {4 red} tap {10 lime} free {2 cyan} gated {3 magenta} balance {8 orange} other {7 blue}}
    dict for {name part} $part_of_inst {
        gui::highlight_inst $name [lindex [dict get $colours $part] 0]
    }
    dict for {name part} $part_of_net {
        gui::highlight_net $name [lindex [dict get $colours $part] 0]
    }
    foreach name [dict keys $other_insts] {
        gui::highlight_inst $name [lindex [dict get $colours other] 0]
    }
    foreach name [dict keys $other_nets] {
        gui::highlight_net $name [lindex [dict get $colours other] 0]
    }

    # Each tap is labelled with its sink group
    dict for {name part} $part_of_inst {
        if {$part eq "tap" && [regexp {^clock_tap_(.+)$} $name -> group]} {
            set box [[$block findInst $name] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [$box yMax]]
            add_label -position [list $x [expr {$y + 12}]] -anchor "bottom center" -color white $group
        }
    }

    # Colour key
    set labels {
        trunk   "trunk (pad to hub to taps)"
        tap     "taps, free roots and gate drivers"
        free    "free subtrees"
        gated   "gated subtrees (below each GCLK)"
        balance "balancing buffers"
    }
    puts "clock_picture: $::env(PICTURE_DB)"
    dict for {part label} $labels {
        set cells [expr {[dict exists $counts $part] ? [dict get $counts $part] : 0}]
        set nets 0
        dict for {name net_part} $part_of_net {
            if {$net_part eq $part} {
                incr nets
            }
        }
        puts [format "  %-8s %-36s %5d cells %5d nets" [lindex [dict get $colours $part] 1] $label $cells $nets]
    }
    puts [format "  %-8s %-36s %5d cells %5d nets" [lindex [dict get $colours other] 1] "link_a, link_b and spi_sclk trees" \
        [dict size $other_insts] [dict size $other_nets]]
    puts "  not drawn: $unloaded repeaters on the tree that drive nothing"

    set die [$block getDieArea]
    set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    file delete $::env(PICTURE_FILE)
    save_image -area $area -width 1200 $::env(PICTURE_FILE)
    if {![file exists $::env(PICTURE_FILE)]} {
        give_up "save_image wrote no $::env(PICTURE_FILE)"
    }
} message]} {
    give_up $message
}
puts "clock_picture: wrote $::env(PICTURE_FILE)"
exit
