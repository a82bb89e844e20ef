# Read-back of the hand-off views

# Read the inputs from the environment
set failures {}
proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views: FAIL, $name is not set"
        exit 2
    }
    return $::env($name)
}
set root [input FLOW_ROOT]
set level [input VIEWS_LEVEL]
set kind [input VIEWS_KIND]
set views [input VIEWS_DIR]
set out_dir [input VIEWS_OUT]
set corner [expr {$kind eq "abstract" ? "" : [input VIEWS_CORNER]}]
set tolerance [expr {$kind eq "model" ? [input VIEWS_TOLERANCE_PS] : 0}]
set session [join [concat $level $kind [string tolower $corner]] _]
source $root/flow/common/kit.tcl
file mkdir $out_dir
set summary $out_dir/$session.txt

# Write what was measured, and stop on any failure
proc finish {figures} {
    global summary failures session
    set out [open $summary w]
    puts $out "session $session"
    foreach {key value} $figures { puts $out "$key $value" }
    foreach failure $failures { puts $out "failure $failure" }
    puts $out "verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]"
    close $out
    foreach failure $failures { puts "views: FAIL, $failure" }
    puts "views: $session [expr {[llength $failures] ? "FAIL" : "PASS"}], summary in $summary"
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Check that the session's files are there
proc need {args} {
    global failures
    foreach file $args {
        if {![file readable $file]} { lappend failures "missing view $file" }
    }
    if {[llength $failures]} { finish {} }
}

# Run a read command, failing on an error or on any warning
proc read_clean {label script} {
    global failures
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
    if {$failed} {
        set errors [regexp -all -inline -line {^\[ERROR [A-Z]+-[0-9]+\].*$} $log]
        lappend failures "$label can't be read: [lindex [concat $errors [list [lindex [split $message \n] 0]]] 0]"
    } elseif {[llength $warnings]} {
        lappend failures "$label read with [llength $warnings] warnings, first [lindex $warnings 0]"
    }
    return [expr {!$failed && ![llength $warnings]}]
}

# Worst slack at each port of the paths that start or end there
# Returns {port {slack start end}} for the ports with a constrained path.
proc port_slacks {side} {
    set found {}
    foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
        foreach port $ports {
            set name [get_full_name $port]
            foreach path [find_timing_paths -path_delay $side $option $port -group_path_count 1] {
                set slack [get_property $path slack]
                if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
                    dict set found $name [list $slack [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]]
                }
            }
        }
    }
    return $found
}

# The worst of the ports' slacks, as {slack start end}
proc worst_of {slacks} {
    set worst {}
    dict for {name entry} $slacks {
        if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} { set worst $entry }
    }
    return $worst
}

# Read the mode's constraints as the view holds them
# A timing model has no register from which to take the mean clock arrival,
# so both sessions read the constraints before the clocks propagate: every
# port budget then counts from the clock's source edge, in the model as in
# the layout.
proc read_mode_sdc {file} {
    global failures
    if {[info exists ::clock_tree_built]} { unset ::clock_tree_built }
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        lappend failures "[file tail $file] stopped: $message"
        finish {}
    }
    set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|does nothing|matches nothing|is empty).*$} $log]
    if {[llength $misses]} { lappend failures "[llength $misses] names in [file tail $file] match nothing" }
    set_propagated_clock [all_clocks]
}

# Abstract and stream
if {$kind eq "abstract"} {
    set lef $views/$level.lef
    set gds $views/$level.gds
    set lib $views/${level}_ss.lib
    need $lef $gds $lib
    puts "views: $level abstract with the kit's technology"
    read_clean "technology LEF" { read_lef $kit_tech_lef }
    if {![read_clean [file tail $lef] { read_lef $lef }]} { finish {} }

    # Find the macro and its size
    set master ""
    foreach library [[ord::get_db] getLibs] {
        set found [$library findMaster $level]
        if {$found ne "NULL"} { set master $found }
    }
    if {$master eq ""} {
        lappend failures "[file tail $lef] has no macro $level"
        finish {}
    }
    set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width [expr {[$master getWidth] / $units}]
    set height [expr {[$master getHeight] / $units}]
    if {[$master getType] ne "BLOCK"} { lappend failures "$level is of class [$master getType], not BLOCK" }
    puts [format "views: %s is %.3f by %.3f um" $level $width $height]

    # Gather the obstructions by layer
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict lappend blocked $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set blocked_area {}
    dict for {layer boxes} $blocked {
        set area 0.0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set area [expr {$area + ($x1 - $x0) * double($y1 - $y0) / $units / $units}]
        }
        dict set blocked_area $layer [format %.1f $area]
    }
    set metals [lsort [lmap layer [dict keys $blocked] { if {[string match M* $layer]} { set layer } else continue }]]
    puts "views: obstructions on [dict size $blocked] layers, metals [join $metals ,]"

    # Gather the pins, and find any that an obstruction buries
    # A signal pin is reached from beside it: one of the points just past its
    # four edges must lie off every obstruction of its layer.
    set signal_pins {}
    set supply_pins {}
    set supply_layers {}
    set buried {}
    foreach term [$master getMTerms] {
        set name [$term getName]
        set type [$term getSigType]
        if {$type in {POWER GROUND}} {
            lappend supply_pins $name
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] { dict incr supply_layers [[$box getTechLayer] getName] }
            }
            continue
        }
        dict set signal_pins $name [string tolower [$term getIoType]]
        set reached 0
        set shapes 0
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                incr shapes
                set layer [[$box getTechLayer] getName]
                set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
                set xm [expr {($x0 + $x1) / 2}]
                set ym [expr {($y0 + $y1) / 2}]
                foreach probe [list [list [expr {$x0 - 1}] $ym] [list [expr {$x1 + 1}] $ym] \
                    [list $xm [expr {$y0 - 1}]] [list $xm [expr {$y1 + 1}]]] {
                    lassign $probe px py
                    set covered 0
                    foreach obstruction [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}] {
                        lassign $obstruction ox0 oy0 ox1 oy1
                        if {$px > $ox0 && $px < $ox1 && $py > $oy0 && $py < $oy1} { set covered 1; break }
                    }
                    if {!$covered} { set reached 1 }
                }
            }
        }
        if {!$shapes} { lappend failures "pin $name has no shape" }
        if {$shapes && !$reached} { lappend buried $name }
    }
    puts "views: [dict size $signal_pins] signal pins, supply pins [join $supply_pins ,] with shapes on\
        [join [lmap {layer count} $supply_layers { set _ "$count $layer" }] ,]"
    if {[llength $buried]} {
        lappend failures "[llength $buried] signal pins lie under an obstruction, first [lrange $buried 0 4]"
    }
    if {[lsort $supply_pins] ne {VDD VSS}} { lappend failures "supply pins are [lsort $supply_pins], not VDD and VSS" }
    if {$level eq "bpd_cluster" && [dict keys $supply_layers] ne {M9}} {
        lappend failures "the cluster's supply pins lie on [dict keys $supply_layers], not on the M9 bump straps alone"
    }

    # Match the slow model's pins to the abstract's
    # The other corners' models are matched to the netlist in their own
    # sessions, since one session holds one model of a cell.
    if {[read_clean [file tail $lib] { read_liberty $lib }]} {
        set model_pins {}
        foreach pin [get_lib_pins -quiet */$level/*] {
            dict set model_pins [get_name $pin] [get_property $pin direction]
        }
        set missing [lmap name [dict keys $signal_pins] { if {[dict exists $model_pins $name]} continue; set name }]
        set extra [lmap name [dict keys $model_pins] { if {[dict exists $signal_pins $name]} continue; set name }]
        set turned [lmap name [dict keys $signal_pins] {
            if {![dict exists $model_pins $name] || [dict get $model_pins $name] eq [dict get $signal_pins $name]} continue
            set name
        }]
        if {[llength $missing] || [llength $extra] || [llength $turned]} {
            lappend failures "[file tail $lib] differs from the abstract: [llength $missing] pins missing,\
                [llength $extra] extra, [llength $turned] of other direction"
        } else {
            puts "views: [file tail $lib] has the abstract's [dict size $model_pins] signal pins"
        }
    }

    # Read the stream and measure its top cell
    # Every cell must hold shapes, except the kit's fake memories, which have
    # no layout. In the cluster, each partition copy must place the
    # partition's own layout.
    set python [input VIEWS_PYTHON]
    set program {
import sys
import klayout.db as db
path, top, block, block_path = sys.argv[1:5]
layout = db.Layout()
layout.read(path)
print("tops", " ".join(cell.name for cell in layout.top_cells()))
cell = layout.cell(top)
if cell is None:
    sys.exit(0)
box = cell.dbbox()
print("bbox", box.left, box.bottom, box.right, box.top)
print("empty", " ".join(sorted({c.name for c in layout.each_cell() if c.is_empty()})) or "-")
if block != "-":
    copies = sum(inst.cell_inst.size() for inst in cell.each_inst() if inst.cell.name == block)
    child = layout.cell(block)
    count = sum(child.shapes(layer).size() for layer in layout.layer_indexes()) if child else 0
    print("block", copies, count, child.child_cells() if child else 0)
    source = db.Layout()
    source.read(block_path)
    own = source.cell(block)
    print("source", sum(own.shapes(layer).size() for layer in source.layer_indexes()) if own else 0)
}
    set partition "-"
    set partition_gds "-"
    if {$level eq "bpd_cluster"} {
        set partition bpd_partition
        set partition_gds [input VIEWS_PART_DIR]/bpd_partition.gds
        need $partition_gds
    }
    if {[catch {exec $python - $gds $level $partition $partition_gds << $program} text]} {
        lappend failures "[file tail $gds] can't be read: [lindex [split $text \n] end]"
        finish {}
    }
    set stream {}
    foreach line [split [string trim $text] \n] {
        dict set stream [lindex $line 0] [lrange $line 1 end]
    }
    if {![dict exists $stream bbox]} {
        lappend failures "[file tail $gds] has no cell $level (top cells [dict get $stream tops])"
        finish {}
    }
    if {[dict get $stream tops] ne $level} { lappend failures "[file tail $gds] has top cells [dict get $stream tops]" }
    lassign [dict get $stream bbox] left bottom right top
    puts [format "views: %s stream %.3f by %.3f um, from %.3f %.3f" [file tail $gds] \
        [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
    if {$left < -0.001 || $bottom < -0.001 || $right > $width + 0.001 || $top > $height + 0.001} {
        lappend failures "[file tail $gds] reaches beyond the abstract's $width by $height um"
    }
    set empty [lmap name [dict get $stream empty] { if {$name eq "-" || [string match fake* $name]} continue; set name }]
    if {[llength $empty]} { lappend failures "[llength $empty] empty cells in [file tail $gds], first [lrange $empty 0 4]" }
    set figures [list width_um $width height_um $height signal_pins [dict size $signal_pins] \
        supply_pins [join $supply_pins ,] supply_pin_shapes [join [dict values $supply_layers] ,] \
        supply_layers [join [dict keys $supply_layers] ,] obstruction_layers [dict size $blocked] \
        obstructed_area_M1_um2 [expr {[dict exists $blocked_area M1] ? [dict get $blocked_area M1] : 0}] \
        buried_pins [llength $buried] stream_width_um [format %.3f [expr {$right - $left}]] \
        stream_height_um [format %.3f [expr {$top - $bottom}]]]
    if {$partition ne "-"} {
        lassign [dict get $stream block] copies shapes children
        set source [dict get $stream source]
        puts "views: $copies copies of $partition in the stream, whose cell holds $shapes shapes and $children cells,\
            $source shapes in the partition's own stream"
        if {$copies != 8 || $shapes == 0 || $children == 0} {
            lappend failures "the stream holds $copies copies of $partition with $shapes shapes and $children cells"
        }
        if {$shapes != $source} {
            lappend failures "the stream's $partition holds $shapes shapes, the partition's own stream $source"
        }
        lappend figures partition_copies $copies
    }
    finish $figures
}

# Flat layout at one corner
# The timing models hold port paths alone, so only those are measured.
if {$kind eq "layout"} {
    set sdc $views/$level.func.sdc
    set shift_sdc $views/$level.shift.sdc
    set netlists [list $views/$level.v]
    set spefs [list $views/$level.spef ""]
    set instances {}
    if {$level eq "bpd_cluster"} {
        set part_views [input VIEWS_PART_DIR]
        set netlists [concat [list $part_views/bpd_partition.v] $netlists]
        set instances {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
        foreach name $instances { lappend spefs $part_views/bpd_partition.spef $name }
    }
    need $sdc $shift_sdc {*}$netlists {*}[lmap {file path} $spefs { set file }]
    puts "views: $level layout at $corner"
    foreach lib [concat [kit_libs $corner] $kit_macro_libs] { read_liberty $lib }
    foreach netlist $netlists {
        if {[catch {read_verilog $netlist} message]} { lappend failures "[file tail $netlist] can't be read: $message" }
    }
    if {![llength $failures] && [catch {link_design $level} message]} { lappend failures "$level does not link: $message" }
    if {[llength $failures]} { finish {} }
    foreach name $instances {
        if {![llength [get_cells -quiet $name/*]]} { lappend failures "$name is not linked to the partition's netlist" }
    }
    foreach {file path} $spefs {
        set options [expr {$path eq "" ? {} : [list -path $path]}]
        read_clean "[file tail $file] [expr {$path eq "" ? $level : $path}]" { read_spef {*}$options $file }
    }
    if {[llength $failures]} { finish {} }
    read_mode_sdc $sdc

    # Derate the partitions' macros as the partition's constraints do
    if {$level eq "bpd_cluster"} {
        set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
        set_timing_derate -early 0.90 -cell_delay $typical_only
        set_timing_derate -late 1.10 -cell_delay $typical_only
    }
    set figures [list ports [lsort [lmap port [get_ports *] { get_full_name $port }]]]
    foreach {side name} {max setup min hold} {
        set slacks [port_slacks $side]
        if {![dict size $slacks]} {
            lappend failures "no constrained port path for $name"
            continue
        }
        lassign [worst_of $slacks] slack start end
        puts [format "views: layout %s %.1f ps at worst over %d ports, %s to %s" $name $slack [dict size $slacks] $start $end]
        lappend figures ${name}_ps [format %.1f $slack] ${name}_path "$start $end" \
            ${name}_ports [concat {*}[dict map {port entry} $slacks { format %.2f [lindex $entry 0] }]]
    }

    # Check that the shift mode's constraints read on the same netlist
    read_mode_sdc $shift_sdc
    puts "views: [file tail $shift_sdc] read"
    finish $figures
}

# Timing model at one corner, against the layout's figures
if {$kind eq "model"} {
    set view ${level}_[string tolower $corner]
    set lib $views/$view.lib
    set sdc $views/$level.func.sdc
    set layout_file $out_dir/${level}_layout_[string tolower $corner].txt
    need $lib $sdc $layout_file
    set layout {}
    set in [open $layout_file]
    foreach line [split [string trim [read $in]] \n] { dict set layout [lindex $line 0] [lrange $line 1 end] }
    close $in
    if {[dict get $layout verdict] ne "PASS"} {
        lappend failures "the layout's session at $corner failed"
        finish {}
    }

    # Read the model beside the kit, whose cells the constraints name
    puts "views: $view against the layout"
    foreach file [concat [kit_libs $corner] $kit_macro_libs] { read_liberty $file }
    if {![read_clean [file tail $lib] { read_liberty $lib }]} { finish {} }
    set cell [get_lib_cells -quiet $view/$level]
    if {![llength $cell]} {
        lappend failures "[file tail $lib] has no cell $level"
        finish {}
    }

    # Count the model's arcs by role
    set roles {}
    foreach arc_set [$cell timing_arc_sets] { dict incr roles [$arc_set role] }
    set arcs [tcl::mathop::+ {*}[dict values $roles]]
    puts "views: $arcs arcs, [join [lmap {role count} $roles { set _ "$count $role" }] {, }]"

    # Wrap the model in a netlist of the level's ports
    set buses {}
    set bits {}
    foreach pin [get_lib_pins $view/$level/*] {
        set name [get_name $pin]
        lappend bits $name
        set base $name
        set index ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> base index
        set direction [get_property $pin direction]
        if {$direction ni {input output}} { lappend failures "pin $name is $direction" }
        if {![dict exists $buses $base]} { dict set buses $base [list $direction -1] }
        if {$index ne ""} { dict set buses $base [list $direction [expr {max($index, [lindex [dict get $buses $base] 1])}]] }
    }
    set ports [dict get $layout ports]
    if {[lsort $bits] ne $ports} {
        lappend failures "the model's [llength $bits] pins differ from the netlist's [llength $ports] ports"
        finish {}
    }
    set wrapper $out_dir/${view}_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${level}_model ([join [dict keys $buses] {, }]);"
    dict for {base shape} $buses {
        lassign $shape direction last
        puts $file "  $direction [expr {$last < 0 ? "" : "\[$last:0\] "}]$base;"
    }
    puts $file "  $level u_model ([join [lmap base [dict keys $buses] { set _ ".$base\($base\)" }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${level}_model
    read_mode_sdc $sdc

    # Compare each port's worst slack, each way, with the layout's
    # A model folds the clock tree into its arcs, where a bound with
    # -ignore_clock_latency can't take it out again. At the ports that the
    # constraints bound so, the model's setup slack exceeds the layout's by
    # about the insertion delay, so their gaps are shown but not judged.
    set latency_free {bpd_partition {} bpd_cluster {core_rst_n ring_rst_n}}
    set figures [list arcs $arcs {*}[concat {*}[lmap {role count} $roles { list arcs_[string map {" " _} $role] $count }]]]
    foreach {side name} {max setup min hold} {
        set slacks [port_slacks $side]
        set measured [dict get $layout ${name}_ports]
        set unmatched [lsort [concat \
            [lmap port [dict keys $measured] { if {[dict exists $slacks $port]} continue; set port }] \
            [lmap port [dict keys $slacks] { if {[dict exists $measured $port]} continue; set port }]]]
        if {[llength $unmatched]} {
            lappend failures "$name: [llength $unmatched] ports are timed in only one of model and layout, first [lrange $unmatched 0 4]"
            continue
        }
        set largest 0.0
        set largest_port ""
        set beyond 0
        dict for {port entry} $slacks {
            set gap [expr {[lindex $entry 0] - [dict get $measured $port]}]
            if {$port in [dict get $latency_free $level]} {
                puts [format "views: %s at %s, bounded without clock latency, model off by %+.1f ps, not judged" \
                    $name $port $gap]
                lappend figures ${name}_gap_unjudged_$port [format %.1f $gap]
                continue
            }
            if {abs($gap) > abs($largest)} {
                set largest $gap
                set largest_port $port
            }
            if {abs($gap) > $tolerance} { incr beyond }
        }
        lassign [worst_of $slacks] slack start end
        set layout_slack [lindex [dict get $layout ${name}_ps] 0]
        puts [format "views: %s model %.1f ps, layout %.1f ps, worst off by %+.1f ps (%s to %s)" \
            $name $slack $layout_slack [expr {$slack - $layout_slack}] $start $end]
        puts [format "views: %s over %d ports, largest gap %+.1f ps at %s, %d beyond %.1f ps" \
            $name [dict size $slacks] $largest $largest_port $beyond $tolerance]
        lappend figures model_${name}_ps [format %.1f $slack] layout_${name}_ps $layout_slack \
            ${name}_gap_ps [format %.1f [expr {$slack - $layout_slack}]] model_${name}_path "$start $end" \
            ${name}_ports [dict size $slacks] ${name}_largest_port_gap_ps [format %.1f $largest] \
            ${name}_largest_gap_port $largest_port
        if {$beyond} {
            lappend failures [format "%s slack of the model is off the layout's by more than %.1f ps at %d ports, at most %+.1f ps at %s" \
                $name $tolerance $beyond $largest $largest_port]
        }
    }
    finish $figures
}

puts "views: FAIL, unknown session kind $kind"
exit 2
