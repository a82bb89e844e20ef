# bpd_cluster repair on the routed layout

source $::env(FLOW_ROOT)/flow/bpd_cluster/setup.tcl
source $root/flow/bpd_cluster/corners.tcl
set ::clock_tree_built 1

# Run as the first round from the route, or as a second round from the first
# Moved and new cells leave a few paths short once routed, which a second
# round, reading them on extracted wires again, repairs.
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
stage_open $from {SS FF}
set chip [ord::get_db_block]
set reports $build/$stage/reports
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
# The tree stage balances on placement estimates. One buffer is worth about
# 33 ps at SS, so each tap gets as many as bring its stages within half a
# buffer of its partitions' registers.
set partition_view $partition_timing_views/bpd_partition_ss.lib
set taps {}
foreach gate [root_gates] {
    set tap [[$gate findITerm CLK] getNet]
    if {$tap ni $taps} { lappend taps $tap }
}
set trims {}
foreach tap $taps {
    set offset [spine_offset $tap $partition_view]
    if {$offset eq ""} continue
    set count [expr {max(0, int(round($offset / 33.0)))}]
    puts [format "eco: %s spine stages %.1f ps ahead of the partitions' registers, %d buffers" [$tap getName] $offset $count]
    lappend trims $tap $count
}

# Database instance of a timer name, whose brackets the database escapes
proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}
proc net_driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Find the clock pins to mend
# A gated net whose registers the placer spread keeps one far register on a
# long wire (run C8: 152 ps of slew at TT against 60). Each register clock
# pin over 65 ps at SS, about 60 ps at TT, is mended: a register over 20 um
# from its clock driver moves beside it, and any other gets a buffer of its
# own. A buffer alone also delayed a far port register by 120 ps (run C9). Registers on port
# paths must lie within 5% of the period of their mean arrival; a unit gate
# drives its few registers with no tree below it, so they come early (run
# C8: 53 ps), and such a gate's clock gets buffers until its earliest port
# register lies within 30 ps of the mean.
set far_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    if {[get_property $pin slew_max_rise] > 65.0} { lappend far_pins $pin }
}
set port_pins [dict create]
set data_inputs [get_ports {s_axis_syn_* m_axis_cor_tready ring_in_* scan_in[*]}]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set inst [$pin instance]
    if {[get_property $inst is_macro] || ![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} continue
    set clock [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock eq ""} continue
    if {"core_clk" ni [lmap domain [get_property $clock clocks] { get_property $domain name }]} continue
    dict set port_pins [get_full_name $clock] [get_property $clock arrival_max_rise]
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_pins]] / double([dict size $port_pins])}]
set early_gates [dict create]
proc note_early {name need} {
    upvar early_gates early_gates
    set driver [net_driver_of [[[db_inst [file dirname $name]] findITerm CLK] getNet]]
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || $driver in [root_gates]} return
    set gate [$driver getName]
    if {![dict exists $early_gates $gate] || $need > [dict get $early_gates $gate]} { dict set early_gates $gate $need }
}
dict for {name arrival} $port_pins {
    if {$arrival < $port_mean - 30.0} { note_early $name [expr {$port_mean - 30.0 - $arrival}] }
}

# Spine stages must also lie within 45 ps of their partition's registers
# The partition's port budgets allow 60 ps between the two levels' trees,
# and the rest is kept for the final extraction. A gate whose far registers
# moved beside it in the first round clocks them early (run C12:
# u_syn_tap0's round counter 73 ps ahead of u_part0), so its clock gets
# buffers in the next round too.
# Each stage is judged with its tap's trim above already counted, or a
# register that the trim brings in gets a buffer of its own as well (u_part4's
# stages came out 67.5 ps late).
set trim_delay [dict create]
foreach gate [root_gates] {
    regexp {u_root_gate([0-9]+)} [$gate getName] -> index
    set tap [[$gate findITerm CLK] getNet]
    set count 0
    foreach {trimmed buffers} $trims {
        if {$trimmed eq $tap} { set count $buffers }
    }
    dict set trim_delay $index [expr {33.0 * $count}]
}
set spine_early 0
nominal_timing {
    foreach partition [get_cells -filter "ref_name == bpd_partition" u_part*] {
        set index [string range [get_full_name $partition] 6 end]
        set inside [partition_inside $index $partition_view]
        foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
            if {![regexp "^(u_syn_tap|u_cor_stage|u_reg_stage)$index\[./\]" [get_full_name $pin]]} continue
            set arrival [expr {[get_property $pin arrival_max_rise] + [dict get $trim_delay $index]}]
            if {$arrival < $inside - 45.0} {
                note_early [get_full_name $pin] [expr {$inside - 45.0 - $arrival}]
                incr spine_early
            }
        }
    }
}
puts [format "eco: %d clock pins over 65 ps of slew; %d port registers, mean arrival %.1f ps; %d spine registers early;\
    %d early gates" [llength $far_pins] [dict size $port_pins] $port_mean $spine_early [dict size $early_gates]]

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
set units [expr {double([$chip getDbUnitsPerMicron])}]
foreach pin $far_pins {
    set inst [db_inst [get_full_name [$pin instance]]]
    set driver [net_driver_of [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    if {$driver ne ""} {
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 20.0 * $units} {
            puts [format "eco: %s moves %.1f um to its clock driver %s" [$inst getName] \
                [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $units}] [$driver getName]]
            $inst setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
            continue
        }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -buffer_name clock_leaf -net_name clock_leaf_net \
        -location [list [expr {$x / $units}] [expr {$y / $units}]]
}
dict for {gate need} $early_gates {
    set count [expr {int(ceil($need / 25.0))}]
    puts [format "eco: %s registers %.1f ps early, %d buffers on its clock" $gate $need $count]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [string map {\\ {}} $gate]/CLK] -buffer_name clock_late \
            -net_name clock_late_net
    }
}

# Count the port budgets again from the tree as it now stands
# The clock buffers above move the mean arrival that the budgets count
# from; repaired against the old mean, m_axis_cor_tready came out 19.6 ps
# short into the merger's output gate at the final stage.
stage_constrain
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10

# Give the port inputs' hold paths a buffer more where less than 25 ps is left
# Their budgets count from a reference register that this timer and
# sign-off choose apart, which moved one such path by 11 ps (run R3:
# m_axis_cor_tready to u_merger.u_output.spare_valid at -0.6 ps, FF).
set port_holds 0
foreach end [find_timing_paths -path_delay min -from $data_inputs -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 25] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} continue
    lassign [[db_inst [get_full_name [$pin instance]]] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name port_hold -net_name port_hold_net \
        -location [list [expr {$x / $units}] [expr {$y / $units}]]
    incr port_holds
}
puts "eco: $port_holds port input paths under 25 ps of hold get a buffer"
if {$port_holds} {
    repair_timing -setup -setup_margin 15
    repair_timing -hold -hold_margin 10
}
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
flow_check_supplies $stage

# Save before extraction, which drops the router's patches
flow_save $stage
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input fanout} > $reports/setup_paths.txt
stage_report $stage
