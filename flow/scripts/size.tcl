# Setup sizing on sign-off's extraction of the routed database
#
# The repair rounds (eco.tcl) repair setup on a fresh global route, with a
# margin for sign-off's parasitics that is capped at 0.5 ns. An endpoint that
# the estimate reads better than sign-off's extraction by more than that is
# never repaired there: after three rounds of the tag-loss layout the register
# read path (access_address to response_data) missed by 0.607 ns, while the
# estimate read it 2.1 to 2.8 ns better (runs/layout_tagloss.rst). This stage
# times the routed database on sign-off's extraction itself. repair_timing
# stopped there with a segmentation fault, so gates are sized one at a time
# with replace_cell, with every wire held and the extracted parasitics kept.
# The trial in that record took the worst setup from -0.607 to -0.093 ns by
# upsizing five gates so.
#
# A size is kept only when the worst path's endpoint gains at least 2 ps, the
# total negative setup slack does not grow, hold at either corner does not fall
# below the smaller of its value before and SIZE_HOLD_FLOOR, and no slew,
# capacitance or fanout limit is newly broken. The sized cells are then placed
# with every other cell held, and the wires of the nets that they touch or
# cross are taken off, for eco.tcl's route step (ECO_STEP=route with the same
# ECO_ROUND), which routes them with every other net held.
#
# Environment: as eco.tcl (PLATFORM_DIR, STAGE_DIR, THREADS, FUNC_SDC,
# SLOW_LIBS, FAST_LIBS, ECO_SPEF_DIR), and
#   ECO_ROUND        name of the round (size_N): writes STAGE_DIR/size_N_shift.odb
#                    and reports/size_N.rpt, or neither when nothing was sized
#   ECO_INPUT        the routed database
#   SIZE_TARGET      setup slack in ns that the sizing aims for (0.05)
#   SIZE_HOLD_FLOOR  hold slack in ns that a size may not go below (0.05)
#   SIZE_MAX         most sizes kept in one round (300)

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set eco_round $::env(ECO_ROUND)
set input_db $::env(ECO_INPUT)
set target [expr {[info exists ::env(SIZE_TARGET)] ? $::env(SIZE_TARGET) : 0.05}]
set hold_floor [expr {[info exists ::env(SIZE_HOLD_FLOOR)] ? $::env(SIZE_HOLD_FLOOR) : 0.05}]
set size_max [expr {[info exists ::env(SIZE_MAX)] ? $::env(SIZE_MAX) : 300}]
set shift_db $stage_dir/${eco_round}_shift.odb
set report_file $stage_dir/reports/${eco_round}.rpt
source [file join [file dirname [info script]] route_held.tcl]
file delete -force $shift_db

# Session as the repair rounds': both corners, sign-off's parasitics read
# before the constraints, since the port budgets count from clock arrivals
# that the SDC looks up when it is read.
read_db $input_db
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_dont_use $dont_use
# With both corners loaded the dec_clk latency mixes them, so the dec_* slacks
# of this session are wrong by the pad's spread (as in eco.tcl). Sign-off
# judges those ports one corner at a time.
set_false_path -to [get_ports {dec_valid dec_data*}]
set block [ord::get_db_block]

proc worst_ns {corner kind} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
}

proc setup_tns_ns {} {
    return [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
}

proc hold_ns {} {
    return [expr {min([worst_ns slow min], [worst_ns fast min])}]
}

# Slew, capacitance and fanout limits broken, over both corners
proc limit_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    return [llength [regexp -all -inline {\(VIOLATED\)} $text]]
}

# The next drive strength of a cell's function, or "" when there is none: the
# kit names drives as a last field (sg13g2_nor2_1, sg13g2_nor2_2).
proc next_size {master_name} {
    global dont_use
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master_name all base drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name all other]} {
                continue
            }
            if {$other <= $drive || ($best ne "" && $other >= $best_drive)} {
                continue
            }
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred && [llength [get_lib_cells -quiet */$name]] > 0} {
                set best $name
                set best_drive $other
            }
        }
    }
    return $best
}

# Cells on a path that sizing may change, with their stage delay in ns,
# largest first: combinational standard cells only, so no register, clock
# cell, SRAM or pad.
proc path_stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property -object_type pin $pin is_port]
            && [get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set inst [[ord::get_db_block] findInst $name]
            if {$inst ne "NULL"} {
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] getType] eq "CORE"
                    && ![string match sg13g2_*df* $master] && ![string match sg13g2_*lgcp* $master]
                    && ![string match sg13g2_sdf* $master] && ![string match sg13g2_dl* $master]
                    && ![$inst isDoNotTouch]} {
                    lappend stages [list $inst $cell [expr {$arrival - $previous}]]
                }
            }
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 2 $stages]
}

proc endpoint_slack {endpoint} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    return [get_property $path slack]
}

set report [open $report_file w]
set setup_before [worst_ns slow max]
set tns_before [setup_tns_ns]
set hold_before [hold_ns]
set misses_before [limit_misses]
puts $report [format "sign-off RC before sizing: setup %.3f ns (TNS %.3f ns), hold %.3f ns, limit misses %d" \
    $setup_before $tns_before $hold_before $misses_before]
puts $report [format "target setup %.3f ns, hold floor %.3f ns, at most %d sizes" $target $hold_floor $size_max]
flush $report

set instances_before {}
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set kept 0
set tried 0
set stuck {}
while {$kept < $size_max} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $target] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![dict exists $stuck $endpoint]} {
            set worst $path
            break
        }
    }
    if {$worst eq ""} {
        break
    }
    set endpoint [get_property $worst endpoint]
    set endpoint_name [get_full_name $endpoint]
    set slack [get_property $worst slack]
    set gained 0
    foreach stage [path_stages $worst] {
        lassign $stage inst cell delay
        set old [[$inst getMaster] getName]
        set new [next_size $old]
        if {$new eq ""} {
            continue
        }
        set tns [setup_tns_ns]
        set hold [hold_ns]
        set misses [limit_misses]
        replace_cell $cell $new
        incr tried
        set new_slack [endpoint_slack $endpoint]
        set new_hold [hold_ns]
        if {$new_slack >= $slack + 0.002 && [setup_tns_ns] >= $tns - 1e-6
            && $new_hold >= min($hold, $hold_floor) && [limit_misses] <= $misses} {
            puts $report [format "sized %-40s %-18s -> %-18s stage %.3f ns, %s %.3f -> %.3f ns" \
                [$inst getName] $old $new $delay $endpoint_name $slack $new_slack]
            incr kept
            set gained 1
            break
        }
        replace_cell $cell $old
    }
    if {!$gained} {
        puts $report [format "no size gains at %s (%.3f ns)" $endpoint_name $slack]
        dict set stuck $endpoint_name 1
    }
}
flush $report

set setup_after [worst_ns slow max]
puts $report [format "sign-off RC after sizing, wires held: setup %.3f ns (TNS %.3f ns), hold %.3f ns, limit misses %d; %d sizes tried, %d kept, %d endpoints left below the target" \
    $setup_after [setup_tns_ns] [hold_ns] [limit_misses] $tried $kept [dict size $stuck]]
if {$kept == 0} {
    puts $report "nothing sized: no database is written"
    close $report
    puts [exec cat $report_file]
    exit
}

# Sized cells are placed with every other cell held
foreach inst [$block getInsts] {
    set entry [dict get $instances_before [$inst getName]]
    if {[lindex $entry 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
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
    if {[lrange [dict get $instances_before [$inst getName]] 1 2] ne [$inst getLocation]} {
        incr moved
    }
}
lassign [strip_changed_wires $input_db] changed_count stripped changed_cells
puts $report "placed: $moved cells moved; $changed_count nets to route again ($::changed_reasons), $changed_cells cells changed"
close $report
puts [exec cat $report_file]
write_db $shift_db
