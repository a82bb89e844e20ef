# bpd_cluster routing

source $::env(FLOW_ROOT)/flow/bpd_cluster/setup.tcl
source $root/flow/bpd_cluster/corners.tcl
set ::clock_tree_built 1
stage_open cts {SS FF}
set reports $build/route/reports
file mkdir $reports

# Give the power-only layers a resistance
# The platform leaves M8 and M9 without one, which stops the drop analysis;
# the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that every partition's M6 supply pins reach the top grid
flow_check_supplies route

# Total overflow from the router's final congestion table
proc route_overflow {log} {
    if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $log -> total]} {
        error "route: no congestion table in the global route's output"
    }
    return $total
}
# Route globally up to M7
# The route is kept with its overflow, so that the congestion report shows
# where the channel fills; detailed routing starts only from none.
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -guide_file $reports/first.guide -verbose
set overflow [route_overflow [utl::teeStringEnd]]
puts "route: overflow $overflow after the first global route"
estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap input fanout} > $reports/global_setup_paths_before.txt

# Repair on global-route wires at both corners, then route the changes
set hold_margin 10
repair_design
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -start_incremental
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
set log [utl::teeStringEnd]
if {[regexp -line {^Total\s} $log]} { set overflow [route_overflow $log] }
puts "route: overflow $overflow after repair"
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -fields {slew cap input fanout} > $reports/global_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_design_rules.txt
stage_report global_route

# Detailed routing starts only from a route without overflow
if {$overflow > 0} {
    error "guard overflow: FAIL, overflow $overflow left by global routing, see route/reports/congestion_repaired.rpt"
}
puts "guard overflow: pass"

# Route in detail
# A time limit keeps a route that does not converge from running on: it then
# ends with violations, which the count below shows.
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit 1500 -verbose 1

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
