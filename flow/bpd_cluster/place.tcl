# bpd_cluster placement

source $::env(FLOW_ROOT)/flow/bpd_cluster/setup.tcl
flow_open floorplan

# Place the top's cells round the fixed partitions
global_placement -timing_driven -density $place_density

# Stitch the chains through the partitions by location
file mkdir $build/place
set side [expr {[[[ord::get_db] findMaster bpd_partition] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set hub_box [list 0 0 [expr {$core_margin + $side}] [expr {$core_margin + $side}]]
scan_stitch_top $scan_partitions $hub_box ring_clk core_clk scan_in scan_out $build/place/scan_chains.txt
global_placement -timing_driven -incremental -density $place_density

# Repair and legalize
estimate_parasitics -placement
buffer_ports -buffer_cell $kit_port_buffer
repair_design
repair_timing -setup
detailed_placement

# Repair again on the legal placement, keeping the threshold mix
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

flow_report place
flow_save place
