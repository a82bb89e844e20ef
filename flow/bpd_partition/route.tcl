# bpd_partition routing

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl
source $root/flow/bpd_partition/corners.tcl
set ::clock_tree_built 1
stage_open cts {SS FF}
file mkdir $build/route/reports

# Route globally up to M6, under the M5 and M6 straps
# global_route stops on overflow, so a congested placement ends the stage here.
global_route -congestion_report_file $build/route/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on global-route wires at both corners, then route the changes
set hold_margin 10
repair_design
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route/reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# Detailed routing starts only from a route that nearly meets timing
# Setup may miss by 1% of the period here, since the router's wires usually
# come out a little faster than the global-route estimate.
set period [get_property [get_clocks core_clk] period]
stage_check_slack global_route [expr {-0.01 * $period}] 0
report_checks -path_delay max -group_path_count 3 -fields {slew cap input fanout} > $build/route/reports/global_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route/reports/global_design_rules.txt

# Route in detail
# A time limit keeps a route that does not converge from running on: it then
# ends with violations, which the count below shows.
detailed_route -output_drc $build/route/reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
    -droute_time_limit 3000 -verbose 1

# Stop at a placement fault or a loose supply pin
puts "guard placement: every cell legal on its row and site"
check_placement -verbose
puts "guard placement: pass"
flow_check_supplies route

# Save before extraction, which drops the router's patches
flow_save route

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
stage_report route
report_clock_skew > $build/route/reports/clock_skew.txt
