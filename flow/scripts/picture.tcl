# Layout picture of a stage's database

read_db $::env(PICTURE_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# save_image draws nothing headless unless it is given the area.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $area -width 1200 $::env(PICTURE_FILE)
exit
