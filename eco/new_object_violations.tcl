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
