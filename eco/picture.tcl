# The stretch cells and their three nets, highlighted, on the routed layout

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# Around the new cells and the dec_clk pad's input
set pad [$block findInst u_pad_dec_clk.u_cell]
set stretch [$block findInst u_core.u_decision_clock.u_stretch]
if {$pad eq "NULL" || $stretch eq "NULL"} {
    error "picture: no stretch gate or dec_clk pad in $::env(PICTURE_DB)"
}
set box [$stretch getBBox]
set x [ord::dbu_to_microns [$box xMin]]
set y [ord::dbu_to_microns [$box yMin]]
set area [list [expr {$x - 40}] [expr {$y - 25}] [expr {$x + 70}] [expr {$y + 30}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
foreach net {u_core.u_decision_clock.dec_clk u_core.u_decision_clock.inverted_delayed} {
    select -type Net -name $net -highlight 0
}
set driver_net [[[$stretch findITerm A] getNet] getName]
select -type Net -name $driver_net -highlight 1
select -type Inst -name u_core.u_decision_clock.* -highlight 2
save_image -area $area -width 1200 $::env(PICTURE_FILE)
exit
