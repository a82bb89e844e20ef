# Flow procedures for both levels

# Read the technology, cell and macro views, at the slow corner unless named
proc flow_read_views {{corner SS}} {
    global kit_tech_lef kit_cell_lefs kit_macro_lefs kit_macro_libs block_lefs block_libs
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] { read_lef $lef }
    foreach lib [concat [kit_libs $corner] $kit_macro_libs $block_libs] { read_liberty $lib }
}

# Constraints, wire values and barred cells of every stage
# The timer only warns where a constraint names nothing that exists, and the
# constraint is then dropped, so such a warning stops the stage.
proc flow_constrain {} {
    global flow_sdc kit_rc kit_dont_use
    utl::teeStringBegin
    set failed [catch {read_sdc $flow_sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} { error $message }
    set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|does nothing|matches nothing|is empty).*$} $log]
    if {[llength $misses]} {
        error "guard sdc: FAIL, [llength $misses] warnings of names in [file tail $flow_sdc] that match nothing"
    }
    puts "guard sdc: pass, every object that [file tail $flow_sdc] names exists"
    source $kit_rc
    set_dont_use $kit_dont_use
}

# Routing layers, once the tracks are made
proc flow_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Open the database that a stage saved
proc flow_open {stage {corner SS}} {
    global build block
    flow_read_views $corner
    read_db $build/$stage/$block.odb
    flow_constrain
    flow_layers
}

# Save a stage as database, DEF and netlist
proc flow_save {stage} {
    global build block
    file mkdir $build/$stage
    write_db $build/$stage/$block.odb
    write_def $build/$stage/$block.def
    write_verilog $build/$stage/$block.v
}

# Area of the placeable cells and of the macros, in um2
proc flow_cell_area {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Write the stage's figures: slack, area, utilization and cell counts
proc flow_report {stage} {
    global build block
    set block_db [ord::get_db_block]
    set units [expr {double([$block_db getDbUnitsPerMicron])}]
    set dir $build/$stage/reports
    file mkdir $dir

    # Count cells by kind and threshold flavour
    set counts [dict create cells 0 flops 0 macros 0 taps 0 buffers 0 R 0 L 0 SL 0]
    foreach inst [$block_db getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} { dict incr counts macros; continue }
        if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
        dict incr counts cells
        if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
        if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { dict incr counts $flavour }
    }

    # Measure utilization over the core, the die less its margin. For a
    # rectilinear die the margin strip takes margin times perimeter, give or
    # take a margin square at each corner (convex less concave).
    lassign [flow_cell_area] cells macros
    set points [[$block_db getDieAreaPolygon] getPoints]
    if {[lindex $points 0] eq [lindex $points end]} { set points [lrange $points 0 end-1] }
    set margin [expr {[[$block_db getCoreArea] xMin] - [[$block_db getDieArea] xMin]}]
    set count [llength $points]
    set area 0.0
    set perimeter 0.0
    set turns {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points [expr {($i + $count - 1) % $count}]] x0 y0
        lassign [lindex $points $i] x1 y1
        lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
        set area [expr {$area + $x1 * double($y2) - $x2 * double($y1)}]
        set perimeter [expr {$perimeter + abs($x2 - $x1) + abs($y2 - $y1)}]
        lappend turns [expr {($x1 - $x0) * double($y2 - $y1) - ($y1 - $y0) * double($x2 - $x1)}]
    }
    set sense [expr {$area > 0 ? 1 : -1}]
    set corners 0
    foreach turn $turns { incr corners [expr {$turn * $sense > 0 ? 1 : -1}] }
    set core_area [expr {(abs($area) / 2 - $margin * $perimeter + $corners * double($margin) * $margin) / $units / $units}]
    set utilization [expr {100.0 * ($cells + $macros) / $core_area}]

    set out [open $dir/summary.txt w]
    puts $out "stage $stage"
    puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
    puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "cell_area_um2 %.1f" $cells]
    puts $out [format "macro_area_um2 %.1f" $macros]
    puts $out [format "utilization_pct %.2f" $utilization]
    dict for {key value} $counts { puts $out "$key $value" }
    set logic [expr {max(1, [dict get $counts cells])}]
    puts $out [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts SL] / $logic}]]
    close $out

    report_checks -path_delay max -group_path_count 10 -format end > $dir/setup_ends.txt
    report_checks -path_delay max -group_path_count 3 -fields {slew cap input fanout} > $dir/setup_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/design_rules.txt
    report_design_area > $dir/area.txt
    set in [open $dir/summary.txt]
    puts [read $in]
    close $in
}

# Guards of the stages
# Each prints what it checks, and stops the stage where it finds a fault.

# Stop at unconstrained endpoints, unclocked registers and other gaps
proc flow_check_constraints {stage} {
    global build
    puts "guard constraints: endpoints, register clocks, port delays and loops in $stage"
    if {![check_setup]} {
        file mkdir $build/$stage/reports
        check_setup -verbose > $build/$stage/reports/check_setup.txt
        error "guard constraints: FAIL, see $stage/reports/check_setup.txt"
    }
    puts "guard constraints: pass"
}

# Stop at a macro that is unplaced, outside the core or inside another's halo
proc flow_check_macros {} {
    set chip [ord::get_db_block]
    set units [expr {double([$chip getDbUnitsPerMicron])}]
    set core [$chip getCoreArea]
    set macros {}
    foreach inst [$chip getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    puts "guard macros: [llength $macros] macros placed, inside the core and clear of each other's halos"

    # Each macro's box, and its box grown by its halo
    set faults {}
    set boxes {}
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {![$macro isPlaced]} { lappend faults "$name is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults [format "%s at %.3f %.3f lies outside the core" $name \
                [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
        }
        set grow {0 0 0 0}
        set halo [$macro getHalo]
        if {$halo ne "NULL"} { set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }
        lassign $grow left bottom right top
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    }

    # Look for a macro that reaches into another's halo
    foreach first $boxes {
        lassign $first name - - - - left bottom right top
        foreach second $boxes {
            lassign $second other x0 y0 x1 y1
            if {$other ne $name && $x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
                lappend faults "$other overlaps $name or its halo"
            }
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 9] { puts "    $fault" }
        error "guard macros: FAIL, [llength $faults] fault(s)"
    }
    puts "guard macros: pass"
}

# Stop at a supply pin on no net or on the wrong one, and at a grid in pieces
proc flow_check_supplies {{stage place}} {
    set chip [ord::get_db_block]
    set faults {}
    set count 0
    foreach inst [$chip getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr count
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] ($type) is on [$net getName]"
            }
        }
    }
    puts "guard supplies: $count supply pins on their nets, and every shape of VDD and VSS joined"
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 9] { puts "    $fault" }
        error "guard supplies: FAIL, [llength $faults] supply pin(s) off their nets"
    }
    set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net {*}$options]} { error "guard supplies: FAIL, the $net grid is in pieces" }
    }
    puts "guard supplies: pass"
}
