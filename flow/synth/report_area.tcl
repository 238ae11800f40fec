# Cell count and area of the synthesized netlist, buffers and ties aside

read_db $::env(SYNTH_DB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set groups {logic registers buffers ties macros pads}
foreach group $groups {
    set count($group) 0
    set area($group) 0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_IOPad* $name]} {
        set group pads
    } elseif {[$master isBlock]} {
        set group macros
    } elseif {[string match sg13g2_buf_* $name]} {
        set group buffers
    } elseif {[string match sg13g2_tie* $name]} {
        set group ties
    } elseif {[$master isSequential]} {
        set group registers
    } else {
        set group logic
    }
    incr count($group)
    set area($group) [expr {$area($group) + [$master getWidth] * [$master getHeight] / $units / $units}]
}

set cells [expr {$count(logic) + $count(registers)}]
set cell_area [expr {$area(logic) + $area(registers)}]

puts [format "%-28s %8s %14s" group cells "area (um2)"]
foreach group $groups {
    puts [format "%-28s %8d %14.0f" $group $count($group) $area($group)]
}
puts [format "%-28s %8d %14.0f" "cells without buffers, ties" $cells $cell_area]
