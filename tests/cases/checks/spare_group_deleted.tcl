# Placed database without one core spare group and its tie nets, for the spare
# check to reject

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set group spare_core_03
if {[info exists ::env(CASE_GROUP)] && $::env(CASE_GROUP) ne ""} {
    set group $::env(CASE_GROUP)
}

# The cells and nets carry dont_touch, which stops their removal.
set removed 0
foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 0
    if {[string match ${group}_tie_* [$inst getName]]} {
        set net [[$inst findITerm L_LO] getNet]
        if {$net eq "NULL"} {
            set net [[$inst findITerm L_HI] getNet]
        }
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                [$iterm getInst] setDoNotTouch 0
            }
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "no cells of $group"
}
puts "removed $removed cells of $group"
write_db $::env(CASE_OUT)
