# bpd_cluster final views with the ECO'd partition

source $::env(FLOW_ROOT)/flow/bpd_cluster/setup.tcl
source $root/flow/bpd_cluster/corners.tcl
set ::clock_tree_built 1

# Open release 1.1's final cluster with the ECO'd partition's views
# The partition's pins and outline are those of release 1.1, so the layout
# stays as it is and only the partition's timing and layout change. Later
# stages of this build read the ECO'd partition's abstract.
set block_lefs [list $partition_timing_views/bpd_partition.lef]
file mkdir $partition_views
file copy -force $partition_timing_views/bpd_partition.lef $partition_views/bpd_partition.lef
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] { read_lef $lef }
define_corners SS FF
foreach corner {SS FF} {
    set view $partition_timing_views/bpd_partition_[string tolower $corner].lib
    foreach lib [concat [kit_libs $corner] $kit_macro_libs [list $view]] { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_START_DB)
stage_constrain
flow_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
file mkdir $build/final/reports
flow_save final
write_def $build/final/final.def

# Stream the GDS with the cells' and the ECO'd partition's layouts
set partition_gds $partition_timing_views/bpd_partition.gds
set cell_gds [lmap flavour $kit_flavours { set _ $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
lappend cell_gds $partition_gds
puts "final: streaming $build/final/final.gds"
exec klayout -zz -r $root/flow/common/stream.py -rd top=$block -rd def_file=$build/final/final.def \
    -rd gds_out=$build/final/final.gds -rd lyt=$kit_dir/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs $block_lefs] " "] \
    -rd cell_gds=[join $cell_gds " "] -rd allow_empty=fake.* >@ stdout 2>@ stderr

# Time the top on its extracted wires with the new views
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final/$block.spef
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay min_max -group_path_count 5 -format end > $build/final/reports/ends_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap input fanout} > $build/final/reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap input fanout} > $build/final/reports/hold_paths.txt
set out [open $build/final/reports/summary.txt w]
puts $out "stage final"
puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $out [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $out
puts [exec cat $build/final/reports/summary.txt]
