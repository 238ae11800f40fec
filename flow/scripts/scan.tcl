# Scan flops, chain domains and the scan enable

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/floorplan.odb
source [file join [file dirname [info script]] libraries.tcl]
set block [ord::get_db_block]

# Scan replacement
# scan_replace crashes on IHP when the flops' supply pins are connected, as they
# are from the floorplan on and under the power grid. We disconnect them for the
# swap and connect them again below.
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                $iterm disconnect
            }
        }
    }
}
scan_replace

# Pad pins by signal, for the scan enable and the clock trace
set pad_pins {}
set table [open $::env(PIN_TABLE)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line ,] side position name cell signal
    if {$signal eq ""} {
        continue
    }
    set inst [$block findInst $name.u_cell]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name/u_cell]
    }
    if {$inst eq "NULL"} {
        error "pin table: no pad cell for $name"
    }
    set core_pin [expr {[string match sg13g2_IOPadIn $cell] ? "p2c" : "c2p"}]
    dict set pad_pins $signal [$inst findITerm $core_pin]
}
close $table

# Clock trace
# A register's tree is named by the cell at its root: the clock pad, or the test
# clock mux in front of a link or SPI domain. The domain is the functional clock
# pad behind that root. Inverters on the way set the active edge.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pad_signal {inst} {
    global pad_pins
    dict for {signal iterm} $pad_pins {
        if {[$iterm getInst] eq $inst} {
            return $signal
        }
    }
    return ""
}

proc trace_clock {iterm} {
    set inverted 0
    set tree ""
    set domain ""
    while {$domain eq ""} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list unclocked "" 0]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list unclocked "" 0]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPadIn $master]} {
            set domain [pad_signal $inst]
            if {$tree eq ""} {
                set tree [$inst getName]
            }
        } elseif {[string match sg13g2_mux2* $master]} {
            if {$tree eq ""} {
                set tree [$inst getName]
            }
            set iterm [$inst findITerm A0]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set iterm [$inst findITerm A]
        } else {
            error "clock trace: unexpected $master ([$inst getName]) on a clock path"
        }
    }
    return [list $domain $tree $inverted]
}

# Scan enable to every scan flop
set scan_enable [[dict get $pad_pins scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_enable]
    [dict get $pad_pins scan_en] connect $scan_enable
}

set scan_flops {}
set plain_registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
        [$inst findITerm SCE] connect $scan_enable
    } elseif {[string match sg13g2_df* $master] || ([string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master])} {
        lappend plain_registers [$inst getName]
    }
}
if {[llength $plain_registers] > 0} {
    error "scan: registers left without scan: [lrange $plain_registers 0 9]"
}

# Domains
set counts {}
foreach inst $scan_flops {
    lassign [trace_clock [$inst findITerm CLK]] domain tree inverted
    if {$domain eq "unclocked"} {
        error "scan: [$inst getName] has no clock"
    }
    odb::dbStringProperty_create $inst scan_domain $domain
    odb::dbStringProperty_create $inst scan_tree $tree
    odb::dbStringProperty_create $inst scan_edge [expr {$inverted ? "fall" : "rise"}]
    dict incr counts "$domain [expr {$inverted ? "fall" : "rise"}]"
}

# Synchroniser first stages
# A flop whose data comes straight from a register of another domain, or the first
# register of a synchroniser wrapper, is the first stage of a synchroniser.
# Stitching keeps it away from the end of a chain, where the crossing check would
# see the scan output as its destination.
set first_stages 0
foreach inst $scan_flops {
    set iterm [$inst findITerm D]
    set source ""
    while {$source eq ""} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set iterm [$driver_inst findITerm A]
        } else {
            set source $driver_inst
        }
    }
    set synchroniser 0
    if {$source ne "" && [string match sg13g2_sdf* [[$source getMaster] getName]]} {
        set source_domain [[odb::dbStringProperty_find $source scan_domain] getValue]
        set own_domain [[odb::dbStringProperty_find $inst scan_domain] getValue]
        set synchroniser [expr {$source_domain ne $own_domain}]
    }
    if {$synchroniser || [regexp {[./]stage1} [$inst getName]]} {
        odb::dbStringProperty_create $inst scan_first_stage 1
        incr first_stages
    }
}

global_connect

set report [open $stage_dir/reports/scan.rpt w]
puts $report "scan flops              [llength $scan_flops]"
dict for {key count} $counts {
    puts $report [format "domain %-24s %d" $key $count]
}
puts $report "synchroniser first stages $first_stages"
close $report
puts [exec cat $stage_dir/reports/scan.rpt]

write_db $stage_dir/scan.odb
