# Recovery and removal slack of every asynchronously reset flop, one mode and corner

source [file join [file dirname [info script]] load_design.tcl]

set table_path $::env(RECOVERY_TABLE)
set untimed_value 1e29

# Reset pins
# A flop whose RESET_B is tied has no asynchronous reset and is left out.
set block [ord::get_db_block]
set rows {}
set tied 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]]} {
        continue
    }
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
        }
    }
    if {[string match sg13g2_tie* $driver]} {
        incr tied
        continue
    }
    set pin [get_pins [$inst getName]/RESET_B]
    set recovery [get_property $pin slack_max]
    set removal [get_property $pin slack_min]
    lappend rows [list [string map {\\ ""} [$inst getName]] $recovery $removal]
}
if {[llength $rows] == 0} {
    puts "FAIL  no asynchronously reset flops found"
    exit 1
}

# Table for hand-off, one row a flop
set table [open $table_path w]
puts $table "instance\tmode\tcorner\trecovery_slack_ns\tremoval_slack_ns"
set misses 0
set summary {recovery {} removal {}}
foreach row $rows {
    lassign $row name recovery removal
    set cells {}
    foreach kind {recovery removal} slack [list $recovery $removal] {
        if {abs($slack) >= $untimed_value} {
            lappend cells untimed
            dict set summary $kind untimed [expr {[dict exists $summary $kind untimed] ? [dict get $summary $kind untimed] + 1 : 1}]
            continue
        }
        lappend cells [format %.3f $slack]
        if {![dict exists $summary $kind worst] || $slack < [dict get $summary $kind worst]} {
            dict set summary $kind worst $slack
            dict set summary $kind at $name
        }
        if {$slack < 0} {
            dict set summary $kind negative [expr {[dict exists $summary $kind negative] ? [dict get $summary $kind negative] + 1 : 1}]
        }
    }
    puts $table "$name\t$check_mode\t$check_corner\t[join $cells \t]"
}
close $table

puts "[llength $rows] asynchronously reset flops, $tied with a tied reset left out, table $table_path"
foreach kind {recovery removal} {
    set timed [expr {[llength $rows] - ([dict exists $summary $kind untimed] ? [dict get $summary $kind untimed] : 0)}]
    set negative [expr {[dict exists $summary $kind negative] ? [dict get $summary $kind negative] : 0}]
    if {[dict exists $summary $kind worst]} {
        set worst [format "worst %.3f ns at %s" [dict get $summary $kind worst] [dict get $summary $kind at]]
    } else {
        set worst "none timed"
    }
    puts [format "%-8s %5d timed, %5d untimed, %4d negative, %s  %s" $kind $timed [expr {[llength $rows] - $timed}] \
        $negative $worst [expr {$negative ? "FAIL" : "PASS"}]]
    incr misses [expr {$negative > 0}]
}

puts "recovery_removal $check_mode $check_corner: [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
