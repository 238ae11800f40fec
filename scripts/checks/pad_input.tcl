# Edges of dec_clk at its output pad's core input, one corner

source [file join [file dirname [info script]] load_design.tcl]

# The pad sees the layout's own delays, so the OCV derates come off here.
unset_timing_derate

set instance [[ord::get_db_block] findInst u_pad_dec_clk.u_cell]
if {$instance eq "NULL"} {
    puts "FAIL  no instance u_pad_dec_clk.u_cell"
    exit 1
}
set pin [get_pins u_pad_dec_clk.u_cell/c2p]

# Edge times
# dec_clk is core_clk inverted, so c2p rises from the core_clk fall at half a
# period and falls from the next core_clk rise. The late arrivals are used for
# both edges. Where a stretch gate drives the pad, the constraints time only
# its undelayed input, which makes the rising edge, and the falling edge is
# read with its delayed input timed as well.
set rise [get_property $pin arrival_max_rise]
set rise_slew [get_property $pin slew_max_rise]
set stretch [get_cells -quiet u_core.u_decision_clock.u_stretch]
if {[llength $stretch] > 0} {
    unset_disable_timing -from B -to X $stretch
    puts "stretch gate [get_full_name $stretch], both inputs timed for the falling edge"
}
set fall [get_property $pin arrival_max_fall]
set fall_slew [get_property $pin slew_max_fall]
foreach value [list $rise $fall $rise_slew $fall_slew] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        puts "FAIL  no timing at $pin"
        exit 1
    }
}

set period [get_property [get_clocks core_clk] period]
set high [expr {$fall + $period - $rise}]
while {$high > $period} {
    set high [expr {$high - $period}]
}
while {$high < 0} {
    set high [expr {$high + $period}]
}

puts [format "c2p rise arrival %.3f ns, fall arrival %.3f ns" $rise $fall]
puts [format "pad_input %s period %.3f high %.3f rise_slew %.3f fall_slew %.3f" \
    $check_corner $period $high $rise_slew $fall_slew]
