# bpd_cluster: the ports' reset mend tried in metal on release 1.3's spare cells

source $::env(FLOW_ROOT)/flow/bpd_cluster/setup.tcl
source $root/flow/bpd_cluster/corners.tcl
set ::clock_tree_built 1
set stage metal
set reports $build/$stage/reports
file mkdir $reports

# Open release 1.3's final cluster with the spared partition's views
set block_lefs [list $partition_timing_views/bpd_partition.lef]
file mkdir $partition_views
file copy -force $partition_timing_views/bpd_partition.lef $partition_views/bpd_partition.lef
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] { read_lef $lef }
define_corners SS FF
foreach corner {SS FF} {
    set view $partition_timing_views/bpd_partition_[string tolower $corner].lib
    foreach lib [concat [kit_libs $corner] $kit_macro_libs [list $view]] { read_liberty -corner $corner $lib }
}
read_db $::env(METAL_START_DB)
stage_constrain
flow_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set chip [ord::get_db_block]
set units [expr {double([$chip getDbUnitsPerMicron])}]
set before [dict create]
foreach inst [$chip getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

# Read the spare groups' places
set group_places [dict create]
set in [open $::env(METAL_GROUPS)]
gets $in
while {[gets $in line] >= 0} {
    lassign [split $line \t] group cell master x y
    dict lappend group_places $group [list $x $y]
}
close $in

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal: no instance $name" }
    return $inst
}

proc iterm_of {pin_path} {
    set split [string last / $pin_path]
    set iterm [[inst_of [string range $pin_path 0 [expr {$split - 1}]]] findITerm [string range $pin_path [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "metal: no pin $pin_path" }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Take a group's next spare cell of a kind that still hangs on its tie net
proc take_spare {group kind} {
    global chip used_spares
    for {set index 0} {$index < 4} {incr index} {
        set inst [$chip findInst spare_${group}_${kind}_$index]
        if {$inst eq "NULL"} { break }
        if {[lsearch $used_spares [$inst getName]] >= 0} { continue }
        lappend used_spares [$inst getName]
        $inst setDoNotTouch 0
        return $inst
    }
    error "metal: group $group has no free $kind"
}

# Move a pin onto another net
proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched [$net getName]
}

# Every copy of a net behind buffers, with its driver
proc buffered_copies {net} {
    set copies [list $net]
    for {set i 0} {$i < [llength $copies]} {incr i} {
        foreach iterm [[lindex $copies $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend copies [$out getNet] }
                }
            }
        }
    }
    return $copies
}

# The copy of a net whose driver lies nearest to a point
proc nearest_copy {net x y} {
    set best ""
    set best_distance 1e30
    foreach copy [buffered_copies $net] {
        lassign [centre [[driver_of $copy] getInst]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    return $best
}

# Mends
# Each port takes the AND of its register and the synchronized reset that
# its logic uses. The gate goes right after the register's own driver, so
# the port's buffer chain carries the gated signal; every other load of the
# chain is moved onto the ungated net, as the RTL has it. nand_inv takes a
# NAND2 and an INV and the nearest buffered copy of the reset; nor takes a
# NOR2 of the register's and the reset's inverted outputs.
set mends {
    s_axis_syn_tready g19 nand_inv remap8406/Y
    m_axis_cor_tvalid g0  nand_inv u_reset_ctrl.u_core_in_core._05_/Y
    ring_out_valid    g0  nor      {u_reset_ctrl.u_ring_in_ring.sync$_SDFF_PP0_/QN}
}
set used_spares {}
set touched {}
set report [open $reports/mends.txt w]
global_route -start_incremental

foreach {port group style reset_pin} $mends {
    # Walk back from the port through its buffers to the register's driver
    set net [$chip findNet $port]
    set chain {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { error "metal: $port has no driver on [$net getName]" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { break }
        set chain [linsert $chain 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    set source $net
    set source_driver [$driver getInst]
    if {[llength $chain] == 0} { error "metal: $port has no port buffer" }
    lassign [lindex [dict get $group_places $group] 0] group_x group_y
    set group_x [expr {$group_x * $units}]
    set group_y [expr {$group_y * $units}]

    # Keep the chain's other loads on the ungated signal
    set moved {}
    foreach buffer $chain {
        set out [[$buffer findITerm Y] getNet]
        if {$out eq "NULL" || [$out getName] eq $port} { continue }
        foreach iterm [$out getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [lsearch $chain $load] < 0} {
                lappend moved "[$load getName]/[[$iterm getMTerm] getName]"
                move_pin $iterm $source
            }
        }
    }

    # Build the gate from spare cells
    set gated [odb::dbNet_create $chip port_reset_$port]
    if {$style eq "nand_inv"} {
        set reset [nearest_copy [[iterm_of $reset_pin] getNet] $group_x $group_y]
        set nand [take_spare $group nand2]
        set inverter [take_spare $group inv]
        set middle [odb::dbNet_create $chip port_reset_${port}_n]
        move_pin [$nand findITerm A] $source
        move_pin [$nand findITerm B] $reset
        move_pin [$nand findITerm Y] $middle
        move_pin [$inverter findITerm A] $middle
        move_pin [$inverter findITerm Y] $gated
        set cells "[$nand getName] [$inverter getName]"
        set inputs "[$source getName] [$reset getName]"
    } else {
        if {![is_inverter $source_driver]} { error "metal: $port's register driver [$source_driver getName] is no inverter" }
        set inverted [[$source_driver findITerm A] getNet]
        set reset [[iterm_of $reset_pin] getNet]
        set nor [take_spare $group nor2]
        move_pin [$nor findITerm A] $inverted
        move_pin [$nor findITerm B] $reset
        move_pin [$nor findITerm Y] $gated
        set cells [$nor getName]
        set inputs "[$inverted getName] [$reset getName]"
    }
    move_pin [[lindex $chain 0] findITerm A] $gated
    set line "$port: $style in $group ([join $cells { }]) on $inputs, driving [[lindex $chain 0] getName]; moved to the ungated net: [expr {[llength $moved] ? [join $moved { }] : {none}}]"
    puts "metal: $line"
    puts $report $line
}
close $report
foreach name $used_spares { [$chip findInst $name] setDoNotTouch 1 }
set out [open $build/$stage/used_spares.txt w]
puts $out [join $used_spares \n]
close $out
puts "metal: [llength $used_spares] spare cells used: [join $used_spares { }]"

# Route the touched nets afresh
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$chip findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal: [llength $touched] nets to route: [join $touched { }]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit 1500 -verbose 1
set markers [llength [regexp -all -inline -line {^\s*violation type} [expr {[file exists $reports/drc.rpt] ? [exec cat $reports/drc.rpt] : ""}]]]
puts "guard route: $markers router markers"
if {$markers > 0} { error "guard route: FAIL, $markers router markers in $reports/drc.rpt" }

# Stop where any cell was added, removed, moved or changed
set changed 0
dict for {name was} $before {
    set inst [$chip findInst $name]
    if {$inst eq "NULL"} { puts "    $name removed"; incr changed; continue }
    if {[list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]] ne $was} { puts "    $name changed"; incr changed }
}
set added [expr {[llength [$chip getInsts]] - [dict size $before]}]
if {$changed || $added} { error "guard base layers: FAIL, $changed cells moved, changed or removed, $added added" }
puts "guard base layers: pass, every cell kept in place, none added"
flow_check_supplies $stage

# Save before extraction, which drops the router's patches
flow_save $stage
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
stage_report $stage

# Report the mended ports' paths
file delete $reports/ports.txt
foreach {port group style reset_pin} $mends {
    foreach corner {SS FF} {
        report_checks -to [get_ports $port] -corner $corner -path_delay min_max -fields {cap slew} -digits 1 >> $reports/ports.txt
    }
}
