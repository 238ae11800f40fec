# Clock insertion, skew and clock-path slew of a built tree, one mode and corner

source [file join [file dirname [info script]] load_design.tcl]

# Insertion and skew belong to the tree, so the OCV derates come off here.
unset_timing_derate

# Limits, from the specification's Clock trees section
set insertion_limit $::env(INSERTION_LIMIT_NS)
set skew_limits $::env(SKEW_LIMITS_NS)

# Tree of a sink
# A sink belongs to the functional clock whose pad its tree starts from, found by
# walking back through buffers, inverters, delay cells, clock gates and the
# functional input (A0) of a clock mux. In shift mode the mux passes core_clk
# instead, so the same sink is then timed from the core_clk pad.
set block [ord::get_db_block]
set tree_nets {}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc tree_of {iterm} {
    global tree_nets
    set net [$iterm getNet]
    set walked {}
    while {1} {
        if {$net eq "NULL"} {
            return ""
        }
        set name [$net getName]
        if {[dict exists $tree_nets $name]} {
            set tree [dict get $tree_nets $name]
            break
        }
        lappend walked $name
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            set tree [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_IOPadIn"} {
            set bterms [[[$inst findITerm pad] getNet] getBTerms]
            set tree [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
            break
        }
        switch -glob $master {
            sg13g2_buf_* -
            sg13g2_inv_* -
            sg13g2_dlygate* {set net [[$inst findITerm A] getNet]}
            sg13g2_*lgcp* {set net [[$inst findITerm CLK] getNet]}
            sg13g2_mux2_* {set net [[$inst findITerm A0] getNet]}
            default {
                puts "FAIL  clock tree: unexpected $master [$inst getName] on the way to a clock pad"
                exit 1
            }
        }
    }
    foreach name $walked {
        dict set tree_nets $name $tree
    }
    return $tree
}

# Sinks
# Every edge-triggered register and every SRAM port clock. all_registers already
# gives the SRAM clock pins, so those are added only where it left one out. The
# BIST clock pins are tied off and carry no clock.
set sinks {}
foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin {A_CLK B_CLK} {
        set found [get_pins -quiet [get_full_name $macro]/$pin]
        if {[llength $found] && ![dict exists $sinks [get_full_name $found]]} {
            dict set sinks [get_full_name $found] $found
        }
    }
}
set sinks [dict values $sinks]
if {[llength $sinks] == 0} {
    puts "FAIL  no register or SRAM clock pins found"
    exit 1
}

# Arrivals
# Every sink is triggered by a rising edge at its pin. Behind an odd number of
# inverters that edge comes from the source's falling edge half a period later,
# which the rise and fall arrivals tell apart while insertion stays under half
# a period.
# A spare flop's clock pin is tied low by its own group's tie (Spare cells in
# the specification) and is counted apart. Any other pin without a clock fails.
set arrivals {}
set unclocked {}
set spares_tied 0
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver NULL
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
        }
        if {[string match spare_* [get_full_name $pin]] && $driver ne "NULL"
                && [string match spare_*_tie_* [$driver getName]]
                && [string match sg13g2_tielo* [[$driver getMaster] getName]]} {
            incr spares_tied
            continue
        }
        lappend unclocked [get_full_name $pin]
        continue
    }
    set clock [lindex $clocks 0]
    set half [expr {[get_property $clock period] / 2.0}]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set insertion [expr {$rise <= $fall ? $rise : $rise - $half}]
    set iterm [sta::sta_to_db_pin $pin]
    set tree [tree_of $iterm]
    dict lappend arrivals $tree [list $insertion [get_full_name $pin] [get_full_name $clock]]
}

set misses 0
puts [format "%-12s %-10s %6s %9s %9s %7s  %s" tree clock sinks earliest latest skew limits]
foreach tree [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $tree]]
    lassign [lindex $sorted 0] earliest early_pin clock
    lassign [lindex $sorted end] latest late_pin
    set skew [expr {$latest - $earliest}]
    if {[dict exists $skew_limits $tree]} {
        set skew_limit [dict get $skew_limits $tree]
        set limit_text "insertion $insertion_limit, skew $skew_limit"
        set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
    } else {
        set limit_text "not limited"
        set ok 1
    }
    puts [format "%-12s %-10s %6d %9.3f %9.3f %7.3f  %s  %s" $tree $clock [llength $sorted] \
        $earliest $latest $skew $limit_text [expr {$ok ? "PASS" : "FAIL"}]]
    puts "    earliest $early_pin"
    puts "    latest   $late_pin"
    incr misses [expr {!$ok}]
}
foreach tree [dict keys $skew_limits] {
    if {![dict exists $arrivals $tree]} {
        puts "FAIL  no sinks found on the $tree tree"
        incr misses
    }
}
puts "$spares_tied spare flop clock pins tied low, left out"
if {[llength $unclocked]} {
    puts "FAIL  [llength $unclocked] register clock pins without a clock, such as [lrange $unclocked 0 2]"
    incr misses
}

# Clock-path slew
# Only when the SDC limits it. Every pin on the nets walked above is on the tree:
# buffers, inverters, gates, muxes, delay cells and the sinks.
set sdc_text [read [open $::env(CHECK_SDC)]]
set slew_limit ""
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
        regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> slew_limit
    }
}
if {$slew_limit eq ""} {
    puts "clock-path slew: the SDC sets no set_max_transition -clock_path"
} else {
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach name [dict keys $tree_nets] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [$iterm getName]]
            if {[llength $pin] == 0} {
                continue
            }
            incr count
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [$iterm getName]
            }
            if {$slew > $slew_limit} {
                incr over
            }
        }
    }
    puts [format "clock-path slew: %d pins, worst %.3f ns at %s, %d over the limit of %s ns  %s" \
        $count $worst $worst_pin $over $slew_limit [expr {$over ? "FAIL" : "PASS"}]]
    incr misses [expr {$over > 0}]
}

puts "clock_tree $check_mode $check_corner: [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
