# bpd_partition spare groups on the final layout

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl
source $root/flow/bpd_partition/corners.tcl
set ::clock_tree_built 1
set stage spares
set reports $build/$stage/reports
file mkdir $reports

# Open release 1.2's final layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] { read_lef $lef }
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [kit_libs $corner] $kit_macro_libs] { read_liberty -corner $corner $lib }
}
read_db $::env(SPARES_START_DB)
stage_constrain
flow_layers
set chip [ord::get_db_block]
set db [ord::get_db]
set before [dict create]
foreach inst [$chip getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Clear the fillers where the groups go
source $::env(SPARES_PLAN)
foreach name $spare_fillers {
    set inst [$chip findInst $name]
    if {$inst eq "NULL" || ![string match FILLER* [[$inst getMaster] getName]]} {
        error "spares: $name is not a filler of the layout"
    }
    odb::dbInst_destroy $inst
}
puts "spares: [llength $spare_fillers] fillers removed"
global_route -start_incremental

# Place each group and tie its inputs low
# The spares are fixed and untouchable, so that no later repair or
# legalization moves or removes one.
set added 0
foreach group $spare_groups {
    lassign $group tie_net tie_pin members
    set net [odb::dbNet_create $chip $tie_net]
    foreach member $members {
        lassign $member name master_name x y orient pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set inst [odb::dbInst_create $chip $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {[string match TIE* $master_name]} {
            [$inst findITerm $tie_pin] connect $net
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "spares: $master_name has no pin $pin" }
            $iterm connect $net
        }
        $inst setDoNotTouch 1
        incr added
    }
    $net setDoNotTouch 1
}
global_connect
puts "spares: [llength $spare_groups] groups, $added cells placed"

# Stop at a placement fault
puts "guard placement: every cell legal on its row and site"
check_placement -verbose
puts "guard placement: pass"

# Route the tie nets
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
    -droute_time_limit 1500 -verbose 1
set markers [llength [regexp -all -inline -line {^\s*violation type} [expr {[file exists $reports/drc.rpt] ? [exec cat $reports/drc.rpt] : ""}]]]
puts "guard route: $markers router markers"
if {$markers > 0} { error "guard route: FAIL, $markers router markers in $reports/drc.rpt" }

# Stop where a released cell moved or changed
set changed 0
dict for {name was} $before {
    set inst [$chip findInst $name]
    if {$inst eq "NULL"} {
        if {![string match FILLER* [lindex $was 0]]} { puts "    $name removed"; incr changed }
        continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $was} { puts "    $name changed"; incr changed }
}
if {$changed} { error "guard released cells: FAIL, $changed released cells moved, changed or removed" }
puts "guard released cells: pass, none moved, changed or removed"
flow_check_supplies $stage

# Save before extraction, which drops the router's patches
flow_save $stage
file copy -force $::env(SPARES_CHAINS) $build/$stage/scan_chains.txt
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
stage_report $stage
