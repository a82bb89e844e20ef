# bpd_partition views for the top

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl

# Write the abstract, and the timing view of one corner in each session:
# with several corners loaded, every view would take the slow one's delays
set corner $::env(ABSTRACT_CORNER)
set flow_sdc $root/constraints/bpd_partition/abstract.sdc
flow_open place $corner
estimate_parasitics -placement
file mkdir $build/abstract
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$block.lef
}
set view [string tolower $corner]
write_timing_model -library_name ${block}_$view $build/abstract/${block}_$view.lib
