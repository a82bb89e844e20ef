# bpd_partition functional ECO on the final layout

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl
source $root/flow/bpd_partition/corners.tcl
set ::clock_tree_built 1
set stage eco
set reports $build/$stage/reports
file mkdir $reports

# Open the released layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] { read_lef $lef }
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [kit_libs $corner] $kit_macro_libs] { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_START_DB)
stage_constrain
flow_layers
set chip [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$chip getDbUnitsPerMicron])}]

# Note every cell's master, place and status
set before [dict create]
foreach inst [$chip getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Edit procedures of the patch list
# The database escapes the brackets of names that synthesis wrote as escaped
# identifiers, so a name is looked up both ways.
proc eco_escape {name} { string map {[ \\[ ] \\]} $name }
proc eco_inst {name} {
    set inst [$::chip findInst $name]
    if {$inst eq "NULL"} { set inst [$::chip findInst [eco_escape $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}
proc eco_net {reference} {
    lassign $reference kind name
    set net [$::chip findNet $name]
    if {$net eq "NULL" && $kind eq "old"} { set net [$::chip findNet [eco_escape $name]] }
    if {$net eq "NULL"} {
        if {$kind eq "old"} { error "eco: no net $name" }
        set net [odb::dbNet_create $::chip $name]
        lappend ::eco_new_nets $net
    }
    return $net
}
proc eco_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "eco: no cell $name" }
    return $master
}
proc eco_hook {inst pins} {
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
        set net [eco_net $reference]
        $iterm connect $net
        lappend ::eco_rewired_nets [$net getName]
    }
}
proc eco_place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_anchored $inst
}
proc eco_add_cell {name master pins} {
    set inst [odb::dbInst_create $::chip [eco_master $master] $name]
    eco_hook $inst $pins
    lappend ::eco_new_cells $inst
}
proc eco_connect {name pin reference} {
    set iterm [[eco_inst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend ::eco_rewired_nets [$net getName] }
    $iterm disconnect
    $iterm connect [eco_net $reference]
}
proc eco_remove_cell {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend ::eco_loose_nets [$net getName] }
    }
    odb::dbInst_destroy $inst
    incr ::eco_removed
}
proc eco_add_register {name master sibling pins} {
    set inst [odb::dbInst_create $::chip [eco_master $master] [eco_escape $name]]
    eco_hook $inst $pins
    eco_place_beside $inst [eco_inst $sibling]
    lappend ::eco_new_cells $inst
}
proc eco_chain {name successor} {
    set inst [eco_inst $name]
    set next [[eco_inst $successor] findITerm SI]
    set shift [$next getNet]
    $next disconnect
    [$inst findITerm SI] connect $shift
    $next connect [[$inst findITerm QN] getNet]
}
proc eco_clock_gate {name sibling clock enable} {
    set inst [eco_inst $name]
    eco_hook $inst [list CLK $clock SE $enable]
    eco_place_beside $inst [eco_inst $sibling]
}

# Apply the patch list
set eco_new_cells {}
set eco_new_nets {}
set eco_anchored {}
set eco_loose_nets {}
set eco_rewired_nets {}
set eco_removed 0
source $::env(ECO_EDITS)
puts "eco: [llength $eco_new_cells] cells added, $eco_removed removed, [llength $eco_new_nets] nets added"

# Sweep nets that the removed cells left without pins
set swept 0
foreach name [lsort -unique $eco_loose_nets] {
    set net [$chip findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr swept
    }
}
puts "eco: $swept nets swept"

# Start each new logic cell at the centre of the placed cells on its nets
# Passes repeat so that cells whose neighbours are all new follow them.
set pending {}
foreach inst $eco_new_cells {
    if {$inst ni $eco_anchored} { lappend pending $inst }
}
for {set pass 0} {$pass < 8 && [llength $pending]} {incr pass} {
    set left {}
    foreach inst $pending {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
                lassign [$peer getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} { lappend left $inst; continue }
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
    set pending $left
}
if {[llength $pending]} { error "eco: [llength $pending] new cells have no placed neighbour" }

# Lock every released cell, so that only new cells move
set released {}
foreach inst [$chip getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend released $inst
    }
}
detailed_placement
puts "eco: new cells legalized with [llength $released] released cells locked"

# Repair the new paths only, on placement estimates
# Released cells and nets can't be touched, so the repairs buffer new nets and
# size new cells, and no released cell changes.
foreach inst $released { $inst setDoNotTouch 1 }
set open_nets [dict create]
foreach net $eco_new_nets { dict set open_nets [$net getName] 1 }
foreach name $eco_rewired_nets { dict set open_nets $name 1 }
foreach net [$chip getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
puts "eco: after the patch, on placement estimates"
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 10 -skip_vt_swap
repair_timing -hold -hold_margin 10
detailed_placement
foreach inst $released {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
foreach net [$chip getNets] { $net setDoNotTouch 0 }
global_connect

# Unroute every net of a new, resized, moved or rewired cell
set touched [dict create]
foreach inst [$chip getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach name [concat $eco_loose_nets $eco_rewired_nets] {
    set net [$chip findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"

# Route the changes
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
    -droute_time_limit 1500 -verbose 1

# Stop at a placement fault or a loose supply pin
puts "guard placement: every cell legal on its row and site"
check_placement -verbose
puts "guard placement: pass"
flow_check_supplies $stage

# Save before extraction, which drops the router's patches, with the names
# of the new cells and the rewired nets for the next round
flow_save $stage
file copy -force $::env(ECO_CHAINS) $build/$stage/scan_chains.txt
set out [open $build/$stage/new_cells.txt w]
foreach inst [$chip getInsts] {
    if {![dict exists $before [$inst getName]]} { puts $out [$inst getName] }
}
close $out
set out [open $build/$stage/rewired_nets.txt w]
puts $out [join [lsort -unique $eco_rewired_nets] \n]
close $out
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
stage_report $stage
