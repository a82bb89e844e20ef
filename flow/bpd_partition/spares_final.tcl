# bpd_partition fill and final views with the spares

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl
source $root/flow/bpd_partition/corners.tcl
set ::clock_tree_built 1
stage_open spares {SS FF}

# Fill every gap in the rows
# Plain fillers only, of every flavour, since a gap takes the flavour of its
# neighbours: decap cells placed after routing can break spacing to the wires
# above them.
filler_placement [concat {*}[lmap flavour $kit_flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect

# Stop at a placement fault or a loose supply pin
puts "guard placement: every cell legal on its row and site"
check_placement -verbose
puts "guard placement: pass"
flow_check_supplies final

# Save, with the DEF also under the name that sign-off reads
flow_save final
write_def $build/final/final.def
file copy -force $build/spares/scan_chains.txt $build/final/scan_chains.txt

# Stream the GDS with the kit's cell layouts
# The fake memories have no layout in the kit, so they stay empty.
set cell_gds [lmap flavour $kit_flavours { set _ $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
puts "final: streaming $build/final/final.gds"
exec klayout -zz -r $root/flow/common/stream.py -rd top=$block -rd def_file=$build/final/final.def \
    -rd gds_out=$build/final/final.gds -rd lyt=$kit_dir/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs] " "] \
    -rd cell_gds=[join $cell_gds " "] -rd allow_empty=fake.* >@ stdout 2>@ stderr

# Time the final layout on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
file mkdir $build/final/reports
write_spef $build/final/$block.spef
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay min_max -group_path_count 5 -format end > $build/final/reports/ends_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap input fanout} > $build/final/reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap input fanout} > $build/final/reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/reports/design_rules.txt
set out [open $build/final/reports/summary.txt w]
puts $out "stage final"
puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $out [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $out
puts [exec cat $build/final/reports/summary.txt]
