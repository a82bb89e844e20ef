# bpd_cluster clock tree

source $::env(FLOW_ROOT)/flow/bpd_cluster/setup.tcl
source $root/flow/bpd_cluster/corners.tcl
stage_open place {SS FF}
set chip [ord::get_db_block]
set units [$chip getDbUnitsPerMicron]
file mkdir $build/cts/reports

# Read the partitions' insertion delay from their views
# The tree builder balances each partition clock pin by this delay. A view
# written before the partition's own tree gives none, and loads the clock pin
# with every register of the partition (480 fF), so the stage stops there.
foreach corner {SS FF} {
    set insertion [view_insertion $partition_timing_views/bpd_partition_[string tolower $corner].lib]
    puts [format "cts: partition view %s gives an insertion delay of %.1f ps" $corner $insertion]
    if {$insertion == 0} {
        error "cts: FAIL, the $corner view in $partition_timing_views has no clock tree; write it from the routed partition"
    }
}

# Move each root gate onto its partition's clock pin
# The gate stays in its half of the channel; only its x follows the pin, so
# the gated net to the partition is a short vertical stub.
set root_gates {}
foreach name [concat [lrange $south_row 1 end] $north_row] {
    set index [string range $name 6 end]
    set gate [$chip findInst "u_root_gate$index.u_gate.u_icg"]
    if {$gate eq "NULL"} { error "cts: no root gate for $name" }
    set pin [[$chip findInst $name] findITerm core_clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    # Drive the partition's clock pin and the chain's two lockups from a
    # stronger gate: the unit gate of the RTL left the lockups' clock pins at
    # 102 ps of slew at TT against 60 (run C7).
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    set x [expr {$pin_x - [[$gate getMaster] getWidth] / 2}]
    set was [lindex [$gate getLocation] 0]
    $gate setLocation $x [lindex [$gate getLocation] 1]
    lappend root_gates $gate
    puts [format "cts: root gate of %s moved %.2f um to x %.2f" $name [expr {($x - $was) / double($units)}] \
        [expr {$x / double($units)}]]

    # Set the chain's lockups on the partition's clock beside the gate, so
    # that the gated net stays a short stub; placed where its data led, one
    # stretched that net over 100 um and the gate's slew over 2 ns.
    set beside [expr {$x + [[$gate getMaster] getWidth]}]
    foreach lockup [list "scan_lockup_in$index" "scan_lockup_out$index"] {
        set latch [$chip findInst $lockup]
        if {$latch eq "NULL"} continue
        $latch setLocation $beside [lindex [$gate getLocation] 1]
        set beside [expr {$beside + [[$latch getMaster] getWidth]}]
    }
}
detailed_placement
estimate_parasitics -placement

# Lay the core_clk trunk along the channel
# The tree builder strings 300 to 450 um of trunk along the channel without a
# repeater (200 to 300 ps each) and ends up with over 400 ps of skew. The trunk
# is therefore laid by hand: a repeater line from the west pin to the middle
# of the channel, then a binary tree along the channel to eight taps of equal
# depth, each 109 um apart. Every clock pin of core_clk hangs on the nearest
# tap, and the builder grows a balanced tree under each tap.
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "cts: [$net getName] has no driver"
}
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set width_um [expr {[[$chip getDieArea] xMax] / double($units)}]
set side [expr {[[[ord::get_db] findMaster bpd_partition] getWidth] / double($units)}]
set trunk_y [expr {$core_margin + $side + $channel_height / 2.0}]
set trunk_step 75.0
set trunk_count 0
proc trunk_buffer {x y input} {
    global chip master units trunk_count
    set inst [odb::dbInst_create $chip $master "clock_trunk_$trunk_count"]
    set net [odb::dbNet_create $chip "clock_trunk_net_$trunk_count"]
    $net setSigType CLOCK
    incr trunk_count
    $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# Run a repeater line from a net at x0 to x1, ending in a buffer at x1
proc trunk_line {input x0 x1} {
    global trunk_y trunk_step
    set count [expr {max(1, int(ceil(abs($x1 - $x0) / $trunk_step)))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set net [trunk_buffer [expr {$x0 + ($x1 - $x0) * $i / double($count)}] $trunk_y $net]
    }
    return $net
}

# Take every clock pin off the port's net
set clock_net [[$chip findBTerm core_clk] getNet]
set clock_pins {}
foreach iterm [$clock_net getITerms] {
    lappend clock_pins $iterm
    $iterm disconnect
}
set port_box [[$chip findBTerm core_clk] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units}]
set left [expr {$core_margin + 1.0}]
set right [expr {$width_um - $core_margin - 1.0}]
set middle [expr {($left + $right) / 2.0}]
set root_net [trunk_buffer $left $port_y $clock_net]
set root_net [trunk_buffer $left $trunk_y $root_net]
set middle_net [trunk_line $root_net $left $middle]

# Split the channel in halves three times; each branch ends at the centre of
# its stretch
set taps [list [list $middle_net $left $right]]
for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach tap $taps {
        lassign $tap net x0 x1
        set centre [expr {($x0 + $x1) / 2.0}]
        foreach {a b} [list $x0 $centre $centre $x1] {
            lappend next [list [trunk_line $net $centre [expr {($a + $b) / 2.0}]] $a $b]
        }
    }
    set taps $next
}

# Hang each clock pin on the nearest tap that feeds a root gate
# A tap without a partition would be balanced to a latency well short of the
# partitions' insertion delay, so its stretch goes to a neighbour. The
# unloaded branches stay as dummy loads that keep the trunk symmetric.
set feeding {}
foreach gate $root_gates {
    set gate_x [expr {[lindex [box_centre [$gate getBBox]] 0] / double($units)}]
    set best ""
    foreach tap $taps {
        lassign $tap net x0 x1
        set distance [expr {abs($gate_x - ($x0 + $x1) / 2.0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    if {$best ni $feeding} { lappend feeding $best }
}
set unloaded [llength [lmap tap $taps { if {$tap in $feeding} continue; set tap }]]
set taps $feeding
set gate_taps {}
foreach iterm $clock_pins {
    lassign [box_centre [$iterm getBBox]] x y
    set x [expr {$x / double($units)}]
    set best ""
    foreach tap $taps {
        lassign $tap net x0 x1
        set distance [expr {abs($x - ($x0 + $x1) / 2.0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # Hold the root gates off their taps until the trees below stand
    if {[$iterm getInst] in $root_gates} {
        lappend gate_taps $iterm $best
    } else {
        $iterm connect $best
    }
}
set tap_nets [lmap tap $taps { lindex $tap 0 }]
puts [format "cts: trunk of %d buffers at y %.2f, %d clock pins on %d taps, %d taps unloaded" $trunk_count $trunk_y \
    [llength $clock_pins] [llength $tap_nets] $unloaded]
detailed_placement
set tap_names [lmap net $tap_nets { $net getName }]
foreach net [get_nets clock_trunk_net_*] {
    if {[get_full_name $net] ni $tap_names} { set_dont_touch $net }
}
set_dont_touch [get_cells clock_trunk_*]

# Build the trees under the taps and ring_clk's in the hub
# BUFx12 on M5 and a sink slew aim below the typical corner's 60 ps limit
# follow the partition's tree.
set tree_buffers {BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set ring_net [[[$chip findBTerm ring_clk] getNet] getName]

# List the larger gated nets of the top too: the builder grows a tree only on
# the nets named, and a unit gate alone reaches about twelve registers within
# the slew aim. The root gates' nets are stubs to the partitions' pins and
# stay out.
set gated_names {}
foreach inst [$chip getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $root_gates} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 13} { lappend gated_names [$net getName] }
}
puts "cts: [llength $gated_names] gated nets of the top get trees of their own"
clock_tree_synthesis -clk_nets [concat $tap_names [list $ring_net] $gated_names] \
    -root_buf BUFx12f_ASAP7_75t_R -buf_list $tree_buffers -max_slew 70 -max_skew 40 -apply_ndr root_only
set_propagated_clock [all_clocks]
global_connect

# Balance each tap's spine stages against its partitions
# Each root gate hangs on its tap, ahead of the tree below it, and the
# partition's registers lie the view's insertion delay beyond its clock pin.
# The spine stages, whose paths cross into the partitions, are then the
# earlier ones, so a buffer at a time goes in at the head of a tap's tree
# until its spine stages centre on their partitions' registers within half a
# stage. The repair round after routing trims this on extracted wires.
foreach {iterm net} $gate_taps { $iterm connect $net }
estimate_parasitics -placement
set partition_view $partition_timing_views/bpd_partition_ss.lib
set delay_buffer BUFx4_ASAP7_75t_R
set added 0
foreach net $tap_nets {
    for {set round 0} {$round < 24} {incr round} {
        set offset [spine_offset $net $partition_view]
        if {$offset eq ""} break
        puts [format "cts: %s round %d, spine stages %.1f ps ahead of the partitions' registers" [$net getName] $round $offset]
        if {$offset < 12.0} break
        tap_delay $net $delay_buffer
        incr added
        estimate_parasitics -placement
    }
}
puts "cts: $added delay buffers at the heads of the taps' trees"

detailed_placement
estimate_parasitics -placement
report_clock_skew > $build/cts/reports/clock_skew_tree.txt
report_clock_latency > $build/cts/reports/clock_latency_tree.txt

# Write the late arrival at each root gate and at its partition's clock pin
set out [open $build/cts/reports/root_gates.txt w]
puts $out "# partition gate_clock_ps partition_clock_ps"
foreach gate $root_gates {
    regexp {u_root_gate([0-9]+)} [$gate getName] -> index
    set times {}
    foreach pin [list [$gate getName]/CLK u_part$index/core_clk] {
        lappend times [format %.1f [get_property [get_pins $pin] arrival_max_rise]]
    }
    puts $out "u_part$index [join $times { }]"
}
close $out
puts [exec cat $build/cts/reports/root_gates.txt]

# Count port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
stage_constrain
estimate_parasitics -placement

# Repair setup and hold at the slow and fast corners
set hold_margin 10
repair_design
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# Stop at an illegal cell, a loose supply pin or a constraint gap
puts "guard placement: every cell legal on its row and site"
check_placement -verbose
puts "guard placement: pass"
flow_check_supplies cts
stage_check_constraints cts

flow_save cts
stage_report cts
