# Filler cells, the final database and the streamed layout with seal ring and fill

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/sized.odb
set block [ord::get_db_block]

# Names
# insert_buffer may give a buffer and its output net one name, and a Verilog
# netlist cannot hold a wire and a cell of the same name. Such nets are renamed.
set renamed 0
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "nets renamed beside instances of their name: $renamed"

# Filler cells
# Plain fill only, because the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells {sg13g2_fill_* bondpad_70x70} $stage_dir/final.v

# Layer map for KLayout
# The technology file names every LEF relative to the DEF's folder. A DEF read
# from anywhere else loses its signal vias with only a warning.
set platform $::env(PLATFORM_DIR)
set flow_home $::env(FLOW_HOME)
set gds_dir $stage_dir/gds
file mkdir $gds_dir
exec python3 $flow_home/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt \
    --output $gds_dir/klayout.lyt \
    --lef-files {*}$::env(LEF_FILES) \
    --reference-dir $stage_dir \
    --map-files $platform/sg13g2.map

# Stream
# The SRAMs' bit-cell kit cells have no shapes of their own, as the platform allows.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set stream_log $stage_dir/logs/stream.log
exec klayout -zz \
    -rd design_name=[$block getName] \
    -rd in_def=$stage_dir/final.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd out_file=$gds_dir/merged.gds \
    -rd tech_file=$gds_dir/klayout.lyt \
    -rd layer_map=$platform/sg13g2.map \
    -r $flow_home/util/def2stream.py > $stream_log 2>@1
if {[catch {exec grep -c "Missing via\|ERROR\|\\\[ERROR" $stream_log} count] == 0 && $count > 0} {
    error "stream: $count errors or missing vias, see $stream_log"
}

# Seal ring
# The kit's seal ring spans the whole die. The pad ring leaves 70 um for it.
set klayout_path $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set kit_scripts $klayout_path/tech/scripts
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $klayout_path
exec klayout -n sg13g2 -zz -r $kit_scripts/sealring.py \
    -rd width=$die_width -rd height=$die_height \
    -rd input=$gds_dir/merged.gds -rd output=$gds_dir/sealed.gds > $stage_dir/logs/sealring.log 2>@1

# Density fill
# The kit's filler fills only inside a seal ring. Its Activ and GatPoly step did
# not finish on a die of this size in half an hour, so it fills the metals here.
# Our tiled fill then adds Activ with GatPoly and the metal fill that fits in
# the gaps left. It keeps out of the SRAMs, pads and seal ring, and out of the
# keep-out on Metal1 to Metal5, whose box is read from the obstructions.
exec klayout -n sg13g2 -zz -r $kit_scripts/filler.py \
    -rd output_file=$gds_dir/metal_fill.gds -rd no_activ \
    $gds_dir/sealed.gds > $stage_dir/logs/filler.log 2>@1

set keepout {}
set keepout_area 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal1" && [$box getDX] * [$box getDY] > $keepout_area} {
        set keepout_area [expr {[$box getDX] * [$box getDY]}]
        set keepout [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                         [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
if {$keepout eq ""} {
    error "finish: no Metal1 obstruction for the keep-out"
}
exec klayout -n sg13g2 -zz -r [file join [file dirname [info script]] fill.py] \
    -rd input=$gds_dir/metal_fill.gds -rd output=$stage_dir/pontedera.gds \
    -rd keepout=$keepout -rd threads=$::env(THREADS) > $stage_dir/logs/fill.log 2>@1

set report [open $stage_dir/reports/finish.rpt w]
puts $report [format "die %.2f x %.2f um" $die_width $die_height]
puts $report "GDS [file size $stage_dir/pontedera.gds] bytes"
close $report
report_design_area >> $stage_dir/reports/finish.rpt
puts [exec cat $stage_dir/reports/finish.rpt]
