# Decision port window at our pins: D - E, one corner in func mode

source [file join [file dirname [info script]] load_design.tcl]

# Window, from the specification's Decision clock section
lassign $::env(DECISION_WINDOW_NS) window_low window_high

proc pad_output_pin {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            # the bond pad on the same net has no timing view
            if {[$iterm isOutputSignal] && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    puts "FAIL  no pad cell drives $port"
    exit 1
}

# Sampling edge E
# dec_clk is core_clk inverted, so its rising edge at the pin comes from the core
# falling edge at half a period. That edge samples the word launched by the core
# rising edge at zero.
set clock_pin [pad_output_pin dec_clk]
set edge_early [get_property $clock_pin arrival_min_rise]
set edge_late [get_property $clock_pin arrival_max_rise]
if {$edge_late > 1e10 || $edge_early < -1e10} {
    puts "FAIL  no clock arrival at dec_clk"
    exit 1
}

# Word start D at each data pin, launched by the core rising edge at zero
set misses 0
set starts {}
puts [format "%-12s %9s %9s" port "D early" "D late"]
foreach port {dec_valid dec_data[0] dec_data[1] dec_data[2] dec_data[3] dec_data[4] dec_data[5] dec_data[6] dec_data[7]} {
    set pin [pad_output_pin $port]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$late > 1e10 || $early < -1e10 || $early > $late} {
        puts "FAIL  no data arrival at $port"
        incr misses
        continue
    }
    puts [format "%-12s %9.3f %9.3f" $port $early $late]
    lappend starts [list $port $early $late]
}
if {[llength $starts] != 9} {
    puts "FAIL  only [llength $starts] of the 9 decision outputs were timed"
    exit 1
}

# The latest word against the earliest edge gives the setup side, and the earliest
# word against the latest edge the hold side.
set late_start [lindex [lsort -real -index 2 $starts] end]
set early_start [lindex [lsort -real -index 1 $starts] 0]
set setup_side [expr {[lindex $late_start 2] - $edge_early}]
set hold_side [expr {[lindex $early_start 1] - $edge_late}]
puts [format "dec_clk rising edge E  %.3f .. %.3f ns" $edge_early $edge_late]
set setup_ok [expr {$setup_side <= $window_high}]
set hold_ok [expr {$hold_side >= $window_low}]
puts [format "D - E latest   %7.3f ns at %-12s (at most %.2f)  %s" $setup_side [lindex $late_start 0] \
    $window_high [expr {$setup_ok ? "PASS" : "FAIL"}]]
puts [format "D - E earliest %7.3f ns at %-12s (at least %.2f)  %s" $hold_side [lindex $early_start 0] \
    $window_low [expr {$hold_ok ? "PASS" : "FAIL"}]]
puts [format "centre %.3f ns, margins %.3f (setup) and %.3f (hold)" [expr {($setup_side + $hold_side) / 2.0}] \
    [expr {$window_high - $setup_side}] [expr {$hold_side - $window_low}]]
incr misses [expr {!$setup_ok + !$hold_ok}]

puts "decision_window $check_corner: [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
