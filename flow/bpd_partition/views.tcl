# bpd_partition hand-off views

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl

# Time the final layout at one corner alone
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output and hide hold misses at the top. The views come from the
# constraints without port drivers, which write_timing_model would count into
# every arc.
set corner $::env(VIEW_CORNER)
set view [string tolower $corner]
set flow_sdc $root/constraints/bpd_partition/abstract.sdc
set ::clock_tree_built 1
flow_open final $corner
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set out $build/views
file mkdir $out

# Write the timing model and its clock latency
write_timing_model -library_name ${block}_$view $out/${block}_$view.lib
report_clock_latency > $out/clock_latency_$view.txt

# Write the corner-free views once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$block.lef
    write_verilog $out/$block.v
    write_spef $out/$block.spef
    file copy -force $build/final/final.gds $out/$block.gds
    file copy -force $root/constraints/bpd_partition/func.sdc $out/$block.func.sdc
    file copy -force $root/constraints/bpd_partition/shift.sdc $out/$block.shift.sdc
}
