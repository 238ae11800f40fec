# Router violations that name one of the given nets or cells
#
# The detailed router's report lists each violation with a line
#   srcs: net:NAME inst:NAME ...
# and a violation counts once if any source is in names.
proc new_object_violations {report_file names} {
    if {![file readable $report_file]} {
        error "no router report $report_file"
    }
    set handle [open $report_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set count 0
    foreach line $lines {
        if {![string match "*srcs:*" $line]} {
            continue
        }
        foreach source [lrange [split [string trim $line]] 1 end] {
            regsub {^(net|inst):} $source {} name
            if {[lsearch -exact $names $name] >= 0} {
                incr count
                puts "eco: router violation at a new object: [string trim $line]"
                break
            }
        }
    }
    return $count
}

# Nets named in the violations that name one of the given nets or cells
proc violation_nets {report_file names} {
    if {![file readable $report_file]} {
        error "no router report $report_file"
    }
    set handle [open $report_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set nets {}
    foreach line $lines {
        if {![string match "*srcs:*" $line]} {
            continue
        }
        set sources [lrange [split [string trim $line]] 1 end]
        set hit 0
        foreach source $sources {
            regsub {^(net|inst):} $source {} name
            if {[lsearch -exact $names $name] >= 0} {
                set hit 1
            }
        }
        if {!$hit} {
            continue
        }
        foreach source $sources {
            if {[regsub {^net:} $source {} name]} {
                dict set nets $name 1
            }
        }
    }
    return [dict keys $nets]
}

# Violations that name one of the given nets or cells, split into spacing
# between two nets of which one carries a non-default rule, whose double
# spacing the router holds beyond the kit's rules, and all others. Returns
# {rule other}.
proc rule_spacing_violations {report_file names block} {
    if {![file readable $report_file]} {
        error "no router report $report_file"
    }
    set handle [open $report_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set rule 0
    set other 0
    set type ""
    foreach line $lines {
        if {[regexp {^violation type: (.*)$} [string trim $line] -> type]} {
            continue
        }
        if {![string match "*srcs:*" $line]} {
            continue
        }
        set sources [lrange [split [string trim $line]] 1 end]
        set hit 0
        set any_rule 0
        set nets 0
        foreach source $sources {
            regsub {^(net|inst):} $source {} name
            if {[lsearch -exact $names $name] >= 0} {
                set hit 1
            }
            if {[string match net:* $source]} {
                incr nets
                set net [$block findNet [string map {\\ {}} $name]]
                if {$net eq "NULL"} {
                    set net [$block findNet $name]
                }
                if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
                    set any_rule 1
                }
            }
        }
        if {!$hit} {
            continue
        }
        if {$type eq "Metal Spacing" && $any_rule && $nets == 2} {
            incr rule
        } else {
            incr other
        }
    }
    return [list $rule $other]
}
