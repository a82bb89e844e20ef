# bpd_partition ECO repair on extracted wires

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl
source $root/flow/bpd_partition/corners.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
stage_open $from {SS FF}
set chip [ord::get_db_block]
set reports $build/$stage/reports
file mkdir $reports

# Time the routed patch on extracted wires
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min

# Only the patch may change
# Released cells stay locked and untouchable, and so do the nets that the
# patch did not rewire.
set fd [open $build/$from/new_cells.txt]
set new_cells [dict create]
foreach name [split [string trim [read $fd]] \n] { dict set new_cells $name 1 }
close $fd
set fd [open $build/$from/rewired_nets.txt]
set open_nets [dict create]
foreach name [split [string trim [read $fd]] \n] { dict set open_nets $name 1 }
close $fd
set before [dict create]
set released {}
foreach inst [$chip getInsts] {
    set name [$inst getName]
    dict set before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $new_cells $name]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set open_nets [$net getName] 1 }
        }
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend released $inst
    }
    $inst setDoNotTouch 1
}
foreach net [$chip getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} { $net setDoNotTouch 1 }
}

# Repair hold and setup on the patch's paths
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 10 -skip_vt_swap
detailed_placement
foreach inst [$chip getInsts] { $inst setDoNotTouch 0 }
foreach inst $released { $inst setPlacementStatus PLACED }
foreach net [$chip getNets] { $net setDoNotTouch 0 }
global_connect

# Unroute every net of a new, resized or moved cell
set touched [dict create]
foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    dict set new_cells $name 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
    -droute_time_limit 1500 -verbose 1

# Stop at a placement fault or a loose supply pin
puts "guard placement: every cell legal on its row and site"
check_placement -verbose
puts "guard placement: pass"
flow_check_supplies $stage

# Save, with the patch's names for the final stage
flow_save $stage
file copy -force $build/$from/scan_chains.txt $build/$stage/scan_chains.txt
set out [open $build/$stage/new_cells.txt w]
puts $out [join [lsort [dict keys $new_cells]] \n]
close $out
file copy -force $build/$from/rewired_nets.txt $build/$stage/rewired_nets.txt
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
stage_report $stage
