# Hand-off views of the final layout

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set view $::env(VIEW)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "$stage_dir/views"}]
file mkdir $views_dir

if {$view eq "layout"} {
    read_db $stage_dir/final.odb
    set design [[ord::get_db_block] getName]

    # Layout and constraints, as signed off
    if {![file exists $stage_dir/pontedera.gds]} {
        error "no GDS in $stage_dir, the finish stage writes it"
    }
    file copy -force $stage_dir/pontedera.gds $views_dir/$design.gds
    file copy -force $::env(FUNC_SDC) $views_dir/${design}_func.sdc
    file copy -force $::env(SHIFT_SDC) $views_dir/${design}_shift.sdc

    # Netlists
    # The logical netlist leaves out every cell without a function: core and pad
    # fillers, corners, antenna diodes and bond pads. The physical one keeps them,
    # with the supply connections, for LVS and for the chip's own netlist.
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner bondpad_70x70} \
        $views_dir/$design.v
    write_verilog -include_pwr_gnd $views_dir/${design}_physical.v

    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# One corner per session
# A second corner loaded beside this one leaks its delays into the model
# through the generated dec_clk.
if {$view ni {slow typ fast}} {
    error "VIEW must be layout, slow, typ or fast, not $view"
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $stage_dir/final.odb
set design [[ord::get_db_block] getName]

# Parasitics
# The kit ships one OpenRCX model, so every corner is extracted with it and the
# three SPEF files differ only in name. The timer sees the extraction only once
# the SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views_dir/${design}_$view.spef
read_spef $views_dir/${design}_$view.spef

# Liberty model of the functional mode, with the clock trees built
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
