# bpd_partition placement

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl
flow_open floorplan

# First placement, for the scan order
global_placement -timing_driven -density $utilization

# Stitch the chains by location
set chains [scan_stitch $scan_chains scan_in scan_out]
file mkdir $build/place
scan_write_chains $chains $build/place/scan_chains.txt

# Place again with the chains
global_placement -timing_driven -incremental -density $utilization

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
estimate_parasitics -placement

# Stop at an illegal cell or macro, a loose supply pin or a constraint gap
puts "guard placement: every cell legal on its row and site"
check_placement -verbose
puts "guard placement: pass"
flow_check_macros
flow_check_supplies place
flow_check_constraints place

flow_report place
flow_save place
