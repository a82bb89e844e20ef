# bpd_cluster hand-off views

source $::env(FLOW_ROOT)/flow/bpd_cluster/setup.tcl
source $root/flow/bpd_cluster/corners.tcl

# Time the final layout at one corner alone
# Each corner takes the partition's view of that corner. The views come from
# the functional constraints without port drivers, which write_timing_model
# would count into every arc.
set corner $::env(VIEW_CORNER)
set view [string tolower $corner]
set ::ideal_port_drivers 1
set flow_sdc $root/constraints/bpd_cluster/func.sdc
set ::clock_tree_built 1
stage_open final $corner
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set out $build/views
file mkdir $out

# Write the timing model and its clock latency
write_timing_model -library_name ${block}_$view $out/${block}_$view.lib
report_clock_latency > $out/clock_latency_$view.txt

# Write the corner-free views once, with the slow corner
# The kit has one extraction corner, so one SPEF serves every timing corner.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$block.lef

    # Cut the obstructions back to the die
    # write_abstract_lef blocks the whole bounding box on every layer, notch
    # included, which would bar the readout neighbour from the notch. Each
    # such box is replaced by the die's bands between successive corner
    # heights.
    set chip [ord::get_db_block]
    set units [expr {double([$chip getDbUnitsPerMicron])}]
    set points [[$chip getDieAreaPolygon] getPoints]
    if {[lindex $points 0] eq [lindex $points end]} { set points [lrange $points 0 end-1] }
    set count [llength $points]
    set upright {}
    set lying {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        if {$x0 == $x1} { lappend upright [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
        if {$y0 == $y1} { lappend lying [list $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]] }
    }
    set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set die_boxes {}
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
        set edges [lsort -integer [lmap side $upright {
            lassign $side x low high
            if {$low > $bottom || $high < $top} continue
            set x
        }]]
        foreach {left right} $edges { lappend die_boxes [list $left $bottom $right $top] }
    }

    # Open a slot from each pin inside the outline to the nearest edge
    # The syndrome pins stand two M5 pitches inside the notch's edge, to keep
    # the top's own wires clear of it, so the die's obstruction covers them.
    # Each gets a slot on its layer from the pin to the edge, one spacing
    # wider on either side, through which the neighbour's wires reach it.
    proc box_minus {boxes cut} {
        lassign $cut cx0 cy0 cx1 cy1
        set kept {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
                lappend kept $box
                continue
            }
            if {$cx0 > $x0} { lappend kept [list $x0 $y0 $cx0 $y1] }
            if {$cx1 < $x1} { lappend kept [list $cx1 $y0 $x1 $y1] }
            set mx0 [expr {max($x0, $cx0)}]
            set mx1 [expr {min($x1, $cx1)}]
            if {$cy0 > $y0} { lappend kept [list $mx0 $y0 $mx1 $cy0] }
            if {$cy1 < $y1} { lappend kept [list $mx0 $cy1 $mx1 $y1] }
        }
        return $kept
    }
    set layer_boxes {}
    set slots 0
    foreach bterm [$chip getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
                set xm [expr {($x0 + $x1) / 2}]
                set ym [expr {($y0 + $y1) / 2}]
                set reach {}
                foreach side $lying {
                    lassign $side y low high
                    if {$xm <= $low || $xm >= $high} continue
                    if {$y >= $y1} { lappend reach [list [expr {$y - $y1}] up $y] }
                    if {$y <= $y0} { lappend reach [list [expr {$y0 - $y}] down $y] }
                }
                foreach side $upright {
                    lassign $side x low high
                    if {$ym <= $low || $ym >= $high} continue
                    if {$x >= $x1} { lappend reach [list [expr {$x - $x1}] right $x] }
                    if {$x <= $x0} { lappend reach [list [expr {$x0 - $x}] left $x] }
                }
                lassign [lindex [lsort -integer -index 0 $reach] 0] distance way edge
                if {$distance eq "" || $distance == 0} continue
                set spacing [$layer getSpacing]
                set slot [dict get [dict create \
                    up [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $edge] \
                    down [list [expr {$x0 - $spacing}] $edge [expr {$x1 + $spacing}] $y1] \
                    right [list $x0 [expr {$y0 - $spacing}] $edge [expr {$y1 + $spacing}]] \
                    left [list $edge [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]]] $way]
                set name [$layer getName]
                if {![dict exists $layer_boxes $name]} { dict set layer_boxes $name $die_boxes }
                dict set layer_boxes $name [box_minus [dict get $layer_boxes $name] $slot]
                incr slots
            }
        }
    }

    # Write the obstructions of each layer in place of the whole box
    set whole [format {^(\s*)RECT\s+0 0 %s %s ;\s*$} [expr {[[$chip getDieArea] dx] / $units}] \
        [expr {[[$chip getDieArea] dy] / $units}]]
    set lef_in [open $out/$block.lef]
    set lines [split [read $lef_in] "\n"]
    close $lef_in
    set lef_out [open $out/$block.lef w]
    set in_obstructions 0
    set layer ""
    set cut 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {$in_obstructions && [regexp $whole $line -> indent]} {
            set boxes [expr {[dict exists $layer_boxes $layer] ? [dict get $layer_boxes $layer] : $die_boxes}]
            foreach box $boxes {
                puts $lef_out "${indent}RECT  [join [lmap value $box { format %.3f [expr {$value / $units}] }]] ;"
            }
            incr cut
            continue
        }
        puts $lef_out $line
    }
    close $lef_out
    puts "views: $cut obstructions cut to [llength $die_boxes] boxes of the die, $slots pin slots on\
        [join [dict keys $layer_boxes] ,] in $block.lef"
    if {!$cut} { error "views: no obstruction over the whole block in $block.lef" }

    write_verilog $out/$block.v
    write_spef $out/$block.spef
    file copy -force $build/final/final.gds $out/$block.gds

    # Copy the constraints of both modes
    # Their port budgets come from the sign-off helper /opt/signoff/sdc.tcl,
    # which they source by that path, so a reader of the copies needs it there.
    file copy -force $root/constraints/bpd_cluster/func.sdc $out/$block.func.sdc
    file copy -force $root/constraints/bpd_cluster/shift.sdc $out/$block.shift.sdc
}
