# Recovery and removal of every asynchronously reset register, one mode and corner

foreach name {CHECK_DB CHECK_SDC CHECK_LIBS CHECK_MODE CHECK_CORNER RECOVERY_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_LIBS)] {
    if {![file readable $path]} {
        puts "FAIL  cannot read $path"
        exit 1
    }
}
set check_mode $::env(CHECK_MODE)
set check_corner $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set rcx_rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : ""}]

# Design, one corner
# Only this corner's libraries are loaded, because a generated clock's latency
# mixes corners when several are.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Parasitics of the routed layout
# Estimates would hide the detour of a reset net around the keep-out, so an
# unrouted database is refused.
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$spef ne ""} {
    if {![file readable $spef]} {
        puts "FAIL  cannot read $spef"
        exit 1
    }
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {$rcx_rules ne "" && [file readable $rcx_rules] && $routed_nets > 0} {
    # The extraction reaches the timer only through a SPEF file. Without the
    # round trip every net would be timed with its pin load alone.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set spef_file [file rootname $::env(RECOVERY_TABLE)].spef
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted with [file tail $rcx_rules]"
} else {
    puts "FAIL  no parasitics: give CHECK_SPEF, or RCX_RULES and a routed database ($routed_nets routed nets)"
    exit 1
}
puts "database $::env(CHECK_DB), mode $check_mode ($::env(CHECK_SDC)), corner $check_corner, $parasitics"

# Netlist walk
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pad_port {inst} {
    set iterm [$inst findITerm pad]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set bterms [[$iterm getNet] getBTerms]
    return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
}

proc is_register {master} {
    return [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]
}

# Sources of a reset net: the registers, pins and tie cells at the edge of its
# combinational fan-in cone, each as kind, name and the pin to time from, and
# the nets of the cone.
proc reset_sources {net} {
    set sources {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[dict size $seen] > 500} {
            return [list {{unknown "fan-in over 500 nets" ""}} {}]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                lappend sources [list pin [$bterm getName] [$bterm getName]]
            }
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[string match sg13g2_IOPadIn [$master getName]]} {
            set port [pad_port $inst]
            lappend sources [list pin $port $port]
        } elseif {[string match sg13g2_tie* [$master getName]]} {
            lappend sources [list tie $name ""]
        } elseif {[is_register $master]} {
            lappend sources [list register [string map {\\ ""} $name] "$name/[[$driver getMTerm] getName]"]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pending [$iterm getNet]
                }
            }
        }
    }
    return [list [lsort -unique $sources] [dict keys $seen]]
}

# Reset domains
# A domain is named by the reset_sync wrapper whose output reaches the pin, or
# by spi_cs_n for the SPI frame reset. The chip reset pin and test_mode only
# select the bypass, the link monitors' frame_clear only adds the stop pulse to
# a link reset, and tie cells are constants, so they name no domain. A register reached by the pin alone, such as a
# synchroniser's own stages, is on the chip reset.
set domain_sources {
    chip   {register u_core.u_core_reset_sync.*}
    link_a {register u_core.u_link_a_reset_sync.*}
    link_b {register u_core.u_link_b_reset_sync.*}
    spi    {pin spi_cs_n}
}
set qualifiers {
    {pin core_rst_n}
    {pin test_mode}
    {register u_core.u_link_?_monitor.frame_clear*}
    {tie *}
}

proc source_role {source} {
    global domain_sources qualifiers
    lassign $source kind name
    foreach {domain pattern} $domain_sources {
        if {$kind eq [lindex $pattern 0] && [string match [lindex $pattern 1] $name]} {
            return $domain
        }
    }
    foreach pattern $qualifiers {
        if {$kind eq [lindex $pattern 0] && [string match [lindex $pattern 1] $name]} {
            return qualifier
        }
    }
    return unknown
}

proc domain_of {sources} {
    set domains {}
    set reset_pin 0
    foreach source $sources {
        set role [source_role $source]
        switch $role {
            qualifier {
                if {[lindex $source 1] eq "core_rst_n"} {
                    set reset_pin 1
                }
            }
            unknown {
                return [list "" "unexpected source [lrange $source 0 1]"]
            }
            default {
                lappend domains $role
            }
        }
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] > 1} {
        return [list "" "sources of several domains: [join $domains {, }]"]
    }
    if {[llength $domains] == 1} {
        return [list [lindex $domains 0] ""]
    }
    if {$reset_pin} {
        return [list chip ""]
    }
    return [list "" "no reset source"]
}

# Registers with an asynchronous reset
# A register whose RESET_B is tied high has none and is left out, and so is a
# spare flop held in reset by its own group's tie (Spare cells in the
# specification). Any other register tied low still names no domain and fails.
set groups {}
set unassigned {}
set tied 0
set spares_held 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || ![is_register $master]} {
        continue
    }
    set name [$inst getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        lappend unassigned [list $name "RESET_B unconnected"]
        continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]]} {
        incr tied
        continue
    }
    if {$driver ne "NULL" && [string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]
            && [string match spare_* $name] && [string match spare_*_tie_* [[$driver getInst] getName]]} {
        incr spares_held
        continue
    }

    # Fan-in is walked once per reset net
    set net_name [$net getName]
    if {![dict exists $groups $net_name]} {
        lassign [reset_sources $net] sources cone
        lassign [domain_of $sources] domain problem
        dict set groups $net_name [dict create net $net sources $sources cone $cone domain $domain \
            problem $problem registers {}]
    }
    dict with groups $net_name {
        lappend registers $inst
    }
}

# Register names
# Synthesis left some registers with a numbered name, so those are shown by
# the net that they drive.
proc display_name {inst} {
    set name [$inst getName]
    if {[regexp {^_[0-9]+_$} $name]} {
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
            set name "$name ([[$q getNet] getName])"
        }
    }
    return [string map {\\ ""} $name]
}

# Untimed sources
# A source with no timed path to a reset pin is cut off by a constant from the
# case analysis, has a false path, or is a pin without an input delay. It is cut
# off when every route from it to the reset net crosses an arc that the timer
# disabled for a constant. An arc with a when condition is disabled only in part,
# so it counts as open.
proc disabled_arcs {} {
    sta::redirect_string_begin
    report_disabled_edges
    set text [sta::redirect_string_end]
    set arcs {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) (\S+) (\S+) constant} $line -> inst from to] && ![string match */* $inst]} {
            dict set arcs "$inst $from $to" 1
        }
    }
    return $arcs
}

proc reaches_open {source_net cone reset_net} {
    global constant_arcs
    set allowed {}
    foreach name $cone {
        dict set allowed $name 1
    }
    set pending [list $source_net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net getName] eq [$reset_net getName]} {
            return 1
        }
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register [$inst getMaster]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL" || ![dict exists $allowed [[$output getNet] getName]]} {
                    continue
                }
                set arc "[$inst getName] [[$iterm getMTerm] getName] [[$output getMTerm] getName]"
                if {![dict exists $constant_arcs $arc]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return 0
}

# The core side of a pin is the output of its pad cell
proc pad_output {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                return $output
            }
        }
    }
    return NULL
}

proc source_net {source} {
    global block
    lassign $source kind name from
    if {$kind eq "pin"} {
        set iterm [pad_output $from]
    } else {
        set inst [$block findInst [lindex [split $from /] 0]]
        set iterm [$inst findITerm [lindex [split $from /] end]]
    }
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc source_status {group kind reset_pin} {
    global case_ports
    set delay [expr {$kind eq "recovery" ? "max" : "min"}]
    set status {}
    foreach source [dict get $group sources] {
        lassign $source source_kind source_name from
        if {$from eq "" || [dict exists $case_ports $source_name]} {
            continue
        }
        set from_object [expr {$source_kind eq "pin" ? [get_ports $from] : [get_pins $from]}]
        set to_object [get_pins $reset_pin]
        if {[llength [find_timing_paths -from $from_object -to $to_object -path_delay $delay]]} {
            lappend status $source_name timed
            continue
        }
        if {![reaches_open [source_net $source] [dict get $group cone] [dict get $group net]]} {
            lappend status $source_name "case analysis"
            continue
        }
        set path [find_timing_paths -from $from_object -to $to_object -path_delay $delay -unconstrained]
        if {$source_kind eq "pin" && ([llength $path] == 0 || [get_property [lindex $path 0] startpoint_clock] eq "NULL")} {
            lappend status $source_name "no input delay"
        } else {
            lappend status $source_name "false path"
        }
    }
    return $status
}

# Timing
# After one full update the slack at each RESET_B pin is its recovery (max)
# and removal (min) check.
set case_ports {}
foreach port {test_mode scan_en} {
    set iterm [pad_output $port]
    if {$iterm eq "NULL"} {
        puts "FAIL  no pad for $port"
        exit 1
    }
    set value [sta::pin_sim_logic_value [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$value eq "0" || $value eq "1"} {
        dict set case_ports $port $value
    }
}
set untimed_value 1e29
set constant_arcs [disabled_arcs]

set table [open $::env(RECOVERY_TABLE) w]
puts $table "# scripts/checks/recovery_removal.tcl on $::env(CHECK_DB), $parasitics"
puts $table "record\tdomain\tmode\tcorner\tname\tdetail\trecovery\tremoval"
set negative 0
set count 0
set source_rows {}
foreach net_name [dict keys $groups] {
    set group [dict get $groups $net_name]
    set domain [dict get $group domain]
    set registers [dict get $group registers]
    if {$domain eq ""} {
        foreach inst $registers {
            lappend unassigned [list [display_name $inst] [dict get $group problem]]
        }
        continue
    }

    # Each register's own checks
    foreach inst $registers {
        set pin [get_pins "[$inst getName]/RESET_B"]
        set cells {}
        foreach property {slack_max slack_min} {
            set slack [get_property $pin $property]
            if {abs($slack) >= $untimed_value} {
                lappend cells untimed
                continue
            }
            lappend cells [format %.3f $slack]
            if {$slack < 0} {
                incr negative
            }
        }
        set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE"}]
        set clocks {}
        foreach clock [get_property [get_pins "[$inst getName]/$clock_pin"] clocks] {
            lappend clocks [get_property $clock name]
        }
        set clocks [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "none"}]
        puts $table [join [list register $domain $check_mode $check_corner [display_name $inst] $clocks {*}$cells] \t]
        incr count
    }

    # Sources, timed from one register of the net, since all of them share the cone
    set key [list $domain [dict get $group sources]]
    set reset_pin "[[lindex $registers 0] getName]/RESET_B"
    if {![dict exists $source_rows $key]} {
        dict set source_rows $key [dict create registers 0 \
            recovery [source_status $group recovery $reset_pin] removal [source_status $group removal $reset_pin]]
    }
    dict set source_rows $key registers [expr {[dict get $source_rows $key registers] + [llength $registers]}]
}

# Per source, the registers it reaches and how each check is taken from it
set source_counts {}
dict for {key row} $source_rows {
    set domain [lindex $key 0]
    foreach {source recovery} [dict get $row recovery] {removal_source removal} [dict get $row removal] {
        set entry [list $domain $source $recovery $removal]
        dict incr source_counts $entry [dict get $row registers]
    }
}
dict for {entry registers} $source_counts {
    lassign $entry domain source recovery removal
    puts $table [join [list source $domain $check_mode $check_corner $source $registers $recovery $removal] \t]
}
close $table

# Verdict
foreach miss $unassigned {
    puts "FAIL  no reset domain for [lindex $miss 0]: [lindex $miss 1]"
}
puts "$count asynchronously reset registers on [dict size $groups] reset nets, $tied with a tied reset and $spares_held spare flops held in reset left out"
puts "table $::env(RECOVERY_TABLE)"
set failed [expr {$negative > 0 || [llength $unassigned] > 0 || $count == 0}]
if {$negative} {
    puts "FAIL  $negative negative recovery or removal checks"
}
if {$count == 0} {
    puts "FAIL  no asynchronously reset registers found"
}
puts "recovery_removal $check_mode $check_corner: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
