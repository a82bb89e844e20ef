# bpd_cluster repair on the routed layout

source $::env(FLOW_ROOT)/flow/bpd_cluster/setup.tcl
source $root/flow/bpd_cluster/corners.tcl
set ::clock_tree_built 1
stage_open route {SS FF}
set chip [ord::get_db_block]
set reports $build/eco/reports
file mkdir $reports
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Time the routed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules_before.txt

# Trim the spine stages' balance on the extracted wires
# The routed tree came out about 45 ps quicker to the spine stages than the
# placement estimate at the tree stage (run C8). One buffer is worth about
# 33 ps at SS, so each tap gets as many as bring its stages within half a
# buffer of its partitions' registers.
set view_mid [view_insertion_mid $partition_timing_views/bpd_partition_ss.lib]
set taps {}
foreach gate [root_gates] {
    set tap [[$gate findITerm CLK] getNet]
    if {$tap ni $taps} { lappend taps $tap }
}
set trims {}
foreach tap $taps {
    set offset [spine_offset $tap $view_mid]
    if {$offset eq ""} continue
    set count [expr {max(0, int(round($offset / 33.0)))}]
    puts [format "eco: %s spine stages %.1f ps ahead of the partitions' registers, %d buffers" [$tap getName] $offset $count]
    lappend trims $tap $count
}

# Note every cell's master and place
set before [dict create]
foreach inst [$chip getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, capacitance, setup and hold on the extracted wires
# Global-route estimates ran short of the routed wires on the long spine hops,
# which left slew misses that only this round sees. Setup is repaired to a
# 15 ps margin, with threshold swaps, because the port paths are counted from
# the mean clock arrival, which moves a few picoseconds between this timer,
# sign-off and flat timing across the levels.
global_route -start_incremental
foreach {tap count} $trims {
    for {set i 0} {$i < $count} {incr i} { tap_delay $tap BUFx4_ASAP7_75t_R }
}
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
global_connect

# Unroute every net of a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$chip getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# Route the changes
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit 1500 -verbose 1

# Stop at a placement fault or a loose supply pin
puts "guard placement: every cell legal on its row and site"
check_placement -verbose
puts "guard placement: pass"
flow_check_supplies eco

# Save before extraction, which drops the router's patches
flow_save eco
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input fanout} > $reports/setup_paths.txt
stage_report eco
