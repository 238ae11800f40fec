# Picture of the four scan chains and the spare cell groups

# Under -gui an error leaves the window waiting and exit drops its status, so
# every failure prints its message and the session ends itself by SIGTERM.
proc give_up {message} {
    puts "dft_picture: FAIL  $message"
    flush stdout
    exec kill -TERM [pid]
}

proc next_element {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
            return $inst
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set found [next_element [[$inst findITerm X] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

if {[catch {
    read_db $::env(PICTURE_DB)
    set block [ord::get_db_block]

    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false

    # Chains from their scan_in pads
    set chain_colours {0 {4 red} 1 {10 lime} 2 {2 cyan} 3 {8 orange}}
    foreach chain {0 1 2 3} {
        set pad [$block findInst u_pad_scan_in_$chain.u_cell]
        if {$pad eq "NULL"} {
            give_up "no scan_in\[$chain\] pad"
        }
        set net [[$pad findITerm p2c] getNet]
        set flops 0
        set latches 0
        set seen {}
        while {1} {
            set inst [next_element $net]
            if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
                break
            }
            dict set seen [$inst getName] 1
            gui::highlight_inst [$inst getName] [lindex [dict get $chain_colours $chain] 0]
            if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
                incr latches
            } else {
                incr flops
            }
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        puts [format "dft_picture: chain %d %-7s %5d flops, %d lockup latches" $chain [lindex [dict get $chain_colours $chain] 1] $flops $latches]
    }

    # Spare groups, each boxed and labelled
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_[a-z_]+_[0-9]+)_} [$inst getName] -> group]} {
            set box [$inst getBBox]
            if {![dict exists $groups $group]} {
                dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign [dict get $groups $group] x0 y0 x1 y1
            dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            gui::highlight_inst [$inst getName] 3
        }
    }
    if {[dict size $groups] == 0} {
        give_up "no spare groups in the database"
    }
    dict for {group box} $groups {
        lassign $box x0 y0 x1 y1
        add_label -position [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {$y1 + 6000}]]] \
            -anchor "bottom center" -color white S
    }
    puts "dft_picture: [dict size $groups] spare groups in magenta, each marked S"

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
puts "dft_picture: wrote $::env(PICTURE_FILE)"
exit
