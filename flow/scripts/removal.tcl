# Removal repair on sign-off's extraction of the routed database
#
# The repair rounds (eco.tcl) repair setup and hold in func and give the
# chip-reset legs delay cells in shift, and the sizing step (size.tcl) sizes
# setup paths; none of them repairs a removal miss in func. After the third
# repair round of the layout with the merge's head bound, the route left
# removal from spi_cs_n to the SPI target's frame-reset pins 0.033 ns short at
# the fast corner, and sign-off's slack check failed on it alone
# (runs/layout_merge_stop.rst). This step runs in each sizing round, after
# size.tcl and before eco.tcl's route step, in both modes. As hold pins get a
# cell at the capture pin, every asynchronous set or reset pin (RESET_B,
# SET_B) whose removal slack is under REMOVAL_MARGIN at the slow, typical or
# fast corner gets a delay cell of its own in front, so that no other load of
# the reset net is delayed, round by round. The cell is the largest delay that
# the pin's recovery slack in both modes has room for with 0.1 ns to spare;
# a pin without room for a buffer is left and reported, and the round's
# judgement then fails on it.
#
# Sessions, each with the round's sign-off parasitics at the three corners:
#   REMOVAL_STEP=budget  REMOVAL_MODE=shift: the shift recovery slack of every
#                        asynchronous pin -> ECO_ROUND_recovery_shift.txt
#   REMOVAL_STEP=repair  REMOVAL_MODE=func: removal repair in func within the
#                        func recovery slack and that shift budget; then the
#                        func recovery slack with its cells
#                        -> ECO_ROUND_recovery_func.txt
#   REMOVAL_STEP=repair  REMOVAL_MODE=shift: removal repair in shift within the
#                        shift recovery slack and that func budget
#
# A repair session reads STAGE_DIR/ECO_ROUND_shift.odb when an earlier step of
# the round wrote one, else ECO_INPUT. When it adds cells it places them with
# every other cell held, takes the wires off the nets that changed against
# ECO_INPUT and writes ECO_ROUND_shift.odb for eco.tcl's route step.
# Reports: reports/ECO_ROUND_removal_MODE.rpt.
#
# Environment: PLATFORM_DIR, STAGE_DIR, THREADS, FUNC_SDC, SHIFT_SDC,
# SLOW_LIBS, TYP_LIBS, FAST_LIBS, ECO_SPEF_DIR, ECO_ROUND, ECO_INPUT,
# REMOVAL_STEP, REMOVAL_MODE, and REMOVAL_MARGIN (ns, 0.1 when unset).

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set eco_round $::env(ECO_ROUND)
set input_db $::env(ECO_INPUT)
set step $::env(REMOVAL_STEP)
set mode $::env(REMOVAL_MODE)
set margin [expr {[info exists ::env(REMOVAL_MARGIN)] ? $::env(REMOVAL_MARGIN) : 0.1}]
set shift_db $stage_dir/${eco_round}_shift.odb
source [file join [file dirname [info script]] route_held.tcl]

if {$step ni {budget repair} || $mode ni {func shift}} {
    error "removal: REMOVAL_STEP must be budget or repair and REMOVAL_MODE func or shift, not $step and $mode"
}
set other [expr {$mode eq "func" ? "shift" : "func"}]
set sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
set db [expr {[file exists $shift_db] ? $shift_db : $input_db}]

# Delay cells, largest first, with their delay at the slow corner at a light
# load (as the clock-tree stage's shift session takes them)
set delay_cells {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd1_1 0.40 sg13g2_buf_2 0.15}

# Session: the three corners, sign-off's parasitics read before the
# constraints, as in the repair rounds
read_db $db
define_corners slow typ fast
foreach corner {slow typ fast} {
    set key [string toupper $corner]_LIBS
    if {![info exists ::env($key)] || [llength $::env($key)] == 0} {
        error "removal: no $key"
    }
    foreach lib $::env($key) {
        read_liberty -corner $corner $lib
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner file} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    set spef $::env(ECO_SPEF_DIR)/$file.spef
    if {![file exists $spef]} {
        error "removal: no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

proc async_pins {} {
    return [get_pins -quiet -hierarchical {*/RESET_B */SET_B}]
}

# Worst removal slack (ns) at the asynchronous pins, by corner
proc removal_line {} {
    set line {}
    foreach corner {slow typ fast} {
        set paths [find_timing_paths -path_delay min -to [async_pins] -scenes $corner -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            error "removal: no removal check found at the $corner corner"
        }
        append line [format "  %s %.3f" $corner [get_property [lindex $paths 0] slack]]
    }
    return $line
}

# Recovery slack (ns, worst corner) of every asynchronous pin that has one
proc recovery_slacks {} {
    set slacks {}
    foreach path [find_timing_paths -path_delay max -to [async_pins] -group_path_count 100000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

proc write_slacks {file slacks title} {
    set out [open $file w]
    puts $out "# $title"
    dict for {name slack} $slacks {
        puts $out [format "%s %.4f" $name $slack]
    }
    close $out
}

proc read_slacks {file} {
    if {![file exists $file]} {
        error "removal: no recovery budget $file"
    }
    set slacks {}
    foreach line [split [string trim [exec cat $file]] "\n"] {
        if {[string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "removal: unparsed line in $file: $line"
        }
        dict set slacks {*}$line
    }
    return $slacks
}

# ---------------------------------------------------------------------------
if {$step eq "budget"} {
    set slacks [recovery_slacks]
    if {[dict size $slacks] == 0} {
        error "removal: no recovery check found in $mode"
    }
    write_slacks $stage_dir/${eco_round}_recovery_$mode.txt $slacks "$mode recovery slack (ns), worst corner, at each asynchronous pin"
    puts "removal: $mode recovery slack of [dict size $slacks] asynchronous pins written"
    exit
}

# ---------------------------------------------------------------------------
set report_file $stage_dir/reports/${eco_round}_removal_$mode.rpt
set report [open $report_file w]
set budget [read_slacks $stage_dir/${eco_round}_recovery_$other.txt]
set instances_before {}
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts $report "$mode, [file tail $db], sign-off parasitics: worst removal slack (ns)[removal_line]"

set cells 0
set left {}
for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -to [async_pins] -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {![dict exists $left $name]} {
            dict set pins $name [list $pin [get_property $path slack]]
        }
    }
    if {[dict size $pins] == 0} {
        break
    }
    set own [recovery_slacks]
    dict for {name entry} $pins {
        lassign $entry pin slack
        set room 1e9
        foreach slacks [list $own $budget] {
            if {[dict exists $slacks $name]} {
                set room [expr {min($room, [dict get $slacks $name])}]
            }
        }
        set chosen ""
        foreach {cell delay} $delay_cells {
            if {$room >= $delay + 0.1} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            dict set left $name 1
            puts $report [format "  round %d: %-60s removal %.3f, left: recovery slack %.3f" $round $name $slack $room]
            continue
        }
        if {[dict exists $budget $name]} {
            dict set budget $name [expr {[dict get $budget $name] - $delay}]
        }
        set iterm [sta::sta_to_db_pin $pin]
        set cell_name removal_${eco_round}_${mode}_$cells
        insert_buffer -buffer_cell $chosen -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name $cell_name -net_name ${cell_name}_net
        # insert_buffer may add a number to the name: the new cell is the
        # pin's driver.
        set inst NULL
        foreach other_iterm [[$iterm getNet] getITerms] {
            if {[$other_iterm isOutputSignal]} {
                set inst [$other_iterm getInst]
            }
        }
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $chosen} {
            error "removal: insert_buffer put no $chosen in front of $name"
        }
        lassign [$iterm getAvgXY] found x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts $report [format "  round %d: %-60s removal %.3f, recovery room %.3f, %s" $round $name $slack $room $chosen]
        incr cells
    }
}
puts $report "$mode, after the delay cells (their own nets unextracted): worst removal slack (ns)[removal_line]"
puts $report "removal delay cells: $cells, pins left for want of recovery slack: [dict size $left]"
if {$mode eq "func"} {
    write_slacks $stage_dir/${eco_round}_recovery_func.txt [recovery_slacks] \
        "func recovery slack (ns), worst corner, at each asynchronous pin, with the func removal cells"
}
if {$cells == 0} {
    puts $report "nothing added: no database is written"
    close $report
    puts [exec cat $report_file]
    exit
}

# The new cells are placed with every other cell held
foreach inst [$block getInsts] {
    if {[dict exists $instances_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] && [lrange [dict get $instances_before $name] 1 2] ne [$inst getLocation]} {
        incr moved
    }
}
lassign [strip_changed_wires $input_db] changed_count stripped changed_cells
puts $report "placed: $moved earlier cells moved; $changed_count nets to route again ($::changed_reasons), $changed_cells cells changed against the round's input"
close $report
puts [exec cat $report_file]
write_db $shift_db
