# Hand-off views of the final layout
#
# VIEW=layout writes the netlist, LEF abstract, SPEF and the functional SDC. VIEW=slow, typ or
# fast writes that corner's Liberty in a session with no other corner loaded,
# because a second corner leaks its clock-to-output delays into the model.

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set view $::env(VIEW)
set views_dir $stage_dir/views
file mkdir $views_dir
read_db $stage_dir/final.odb
set design [[ord::get_db_block] getName]

if {$view eq "layout"} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }

    write_verilog -remove_cells {sg13g2_fill_* bondpad_70x70} $views_dir/$design.v
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views_dir/$design.spef

    # Constraints as the tools read them with the clock trees built
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    write_sdc -no_timestamp $views_dir/${design}_func.sdc
    exit
}

define_corners $view
foreach lib $::env(LIBS) {
    read_liberty -corner $view $lib
}
read_spef -corner $view $views_dir/$design.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
