# bpd_partition clock tree

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl
source $root/flow/bpd_partition/corners.tcl
stage_open place {SS FF}
set chip [ord::get_db_block]
estimate_parasitics -placement

# Take the banks' clock pins off their nets
# The tree builder would put every bank on a macro tree of its own, which
# clocks them well ahead of the registers and costs hold buffers on every
# bank input. The pins are hung on the register tree once it stands.
set bank_clocks {}
foreach inst [$chip getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend bank_clocks $iterm [$net getName]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $bank_clocks] / 2}] bank clock pins held off the tree"

# Build the tree from core_clk through the unit gates
# BUFx12 trunks on M5 keep the insertion delay near 300 ps; the sink slew
# aim leaves room for the typical corner's 60 ps limit at the clock pins.
set tree_buffers {BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $tree_buffers \
    -max_slew 70 -max_skew 40 -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each bank on the register tree through a buffer of its own
# A bank clock pin loads 25 fF, so on a leaf net it would slow that leaf and
# reach the bank 100 ps after the registers. Each bank instead gets a BUFx12f
# beside its pins, fed from the net one level above the leaf nearest to it,
# which brings the bank within a few picoseconds of the registers' arrival.
proc tree_leaves {net} {
    set leaves {}
    set reached 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$out getNet]]
                }
            }
        } else {
            set reached 1
        }
    }
    if {$reached} { lappend leaves $net }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of the core grid's nearest VDD/VSS M5 strap pair at or beyond x on
# the given side (1 east, -1 west) that crosses row height y
proc nearest_strap {x y side} {
    global chip
    set best ""
    foreach wire [[$chip findNet VDD] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {[$box yMin] > $y || [$box yMax] < $y} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {($centre - $x) * $side < 0} continue
            if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
        }
    }
    if {$best eq ""} { error "cts: no M5 strap beside x=$x y=$y" }
    # The VSS strap lies 0.192 um east of its VDD partner
    return [expr {$best + round(0.096 * [$chip getDbUnitsPerMicron])}]
}

# Group the pins by bank
set banks [dict create]
foreach {iterm name} $bank_clocks {
    dict lappend banks [[$iterm getInst] getName] [list $iterm $name]
}

set units [$chip getDbUnitsPerMicron]
set bank_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set count 0
dict for {bank pins} $banks {
    lassign [lindex $pins 0] first name
    set inst [$first getInst]
    lassign [box_centre [$first getBBox]] pin_x pin_y

    # Nearest leaf of the bank's own branch, and the net that feeds it
    set leaves [tree_leaves [$chip findNet $name]]
    if {![llength $leaves]} { set leaves [list [$chip findNet $name]] }
    set best ""
    foreach leaf $leaves {
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        lassign [box_centre [$driver getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed $best
    set driver [net_driver $best]
    if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
        }
    }

    # Place the buffer outside the halo, on the pins' side, centred under the
    # first core strap pair beyond the halo. At the halo's edge the buffer
    # hung on several microns of bare M1/M2 rail, whose drop was the
    # partition's worst (run P3: 0.93% VDD, 1.06% VSS at these buffers).
    set macro_box [$inst getBBox]
    set gap [expr {round(($macro_halo_x + 0.5) * $units)}]
    set half [expr {[$bank_buffer getWidth] / 2}]
    if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set edge [expr {[$macro_box xMax] + $gap}]
        set strap [nearest_strap $edge $pin_y 1]
    } else {
        set edge [expr {[$macro_box xMin] - $gap}]
        set strap [nearest_strap $edge $pin_y -1]
    }
    set x [expr {$strap - $half}]
    set buffer [odb::dbInst_create $chip $bank_buffer "bank_clock_buffer_$count"]
    set net [odb::dbNet_create $chip "bank_clock_$count"]
    $net setSigType CLOCK
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        lassign $pin iterm -
        $iterm connect $net
    }
    puts [format "cts: %s on bank_clock_buffer_%d, fed from %s %.1f um away" $bank $count [$feed getName] \
        [expr {double($best_distance) / $units}]]
    incr count
}
global_connect
detailed_placement
estimate_parasitics -placement

# Count port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
stage_constrain
estimate_parasitics -placement
file mkdir $build/cts/reports
report_clock_skew > $build/cts/reports/clock_skew_tree.txt

# Repair setup and hold at the slow and fast corners
# The hold margin covers the few picoseconds that the top's flat timing
# reads worse than the partition alone.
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
flow_check_constraints cts

flow_save cts
stage_report cts
report_clock_skew > $build/cts/reports/clock_skew.txt
