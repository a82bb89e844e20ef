# Flat timing of the cluster

# Read the inputs from the environment
set failures {}
proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat: FAIL, $name is not set"
        exit 2
    }
    return $::env($name)
}
set root [input FLOW_ROOT]
set corner [input FLAT_CORNER]
set mode [input FLAT_MODE]
set top_netlist [input FLAT_TOP_NETLIST]
set top_spef [input FLAT_TOP_SPEF]
set part_netlist [input FLAT_PART_NETLIST]
set part_spef [input FLAT_PART_SPEF]
set out_dir [input FLAT_OUT]
set constraints [input FLAT_CONSTRAINTS]
set top bpd_cluster
set part bpd_partition
set instances {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set sdc $constraints/$mode.sdc

# Check the inputs
if {$corner ni {SS FF}} {
    puts "flat: FAIL, corner $corner is neither SS nor FF"
    exit 2
}
foreach file [list $top_netlist $top_spef $part_netlist $part_spef $sdc] {
    if {![file readable $file]} { lappend failures "missing input $file" }
}
file mkdir $out_dir
set summary $out_dir/summary_${mode}_$corner.txt
set paths $out_dir/paths_${mode}_$corner.txt

# Write what was measured, and stop on any failure
proc finish {figures} {
    global summary failures mode corner
    set out [open $summary w]
    puts $out "mode $mode"
    puts $out "corner $corner"
    foreach {key value} $figures { puts $out "$key $value" }
    foreach failure $failures { puts $out "failure $failure" }
    puts $out "verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]"
    close $out
    foreach failure $failures { puts "flat: FAIL, $failure" }
    puts "flat: $mode $corner [expr {[llength $failures] ? "FAIL" : "PASS"}], summary in $summary"
    exit [expr {[llength $failures] ? 1 : 0}]
}
if {[llength $failures]} { finish {} }

# Read one corner's cells and macros, then both netlists
# Only the corner asked for is loaded: with several corners in one session
# the latencies of one leak into the other.
source $root/flow/common/kit.tcl
puts "flat: $mode mode at $corner"
foreach lib [concat [kit_libs $corner] $kit_macro_libs] { read_liberty $lib }
read_verilog $part_netlist
read_verilog $top_netlist
link_design $top

# Check that each partition copy links to the partition's netlist
foreach name $instances {
    set inst [get_cells -quiet $name]
    if {![llength $inst]} {
        lappend failures "no instance $name in $top"
    } elseif {![get_property $inst is_hierarchical] || ![llength [get_cells -quiet $name/*]]} {
        lappend failures "$name is not linked to the netlist of $part"
    }
}
if {[llength $failures]} { finish {} }
puts "flat: [llength $instances] copies of $part linked"

# Annotate the top's wires, then each copy's from the partition's SPEF
# A port that the copy lacks stops the read, while a net or pin that the
# netlist lacks only warns; either means the file belongs to another layout.
foreach {file path} [concat [list $top_spef ""] [concat {*}[lmap name $instances { list $part_spef $name }]]] {
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    set scope [expr {$path eq "" ? $top : $path}]
    utl::teeStringBegin
    set read_failed [catch {read_spef {*}$options $file} message]
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
    if {$read_failed} {
        lappend failures "[file tail $file] does not fit $scope: $message"
    } elseif {[llength $warnings]} {
        lappend failures "[file tail $file] does not fit $scope: [llength $warnings] warnings, first [lindex $warnings 0]"
    }
}
if {[llength $failures]} { finish {} }

# Check the annotation
# A driver whose net has no load has no wire either, so it is left out; any
# other driver without parasitics fails the run.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
set seen {}
set bare {}
set partial {}
set dangling 0
foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^Found ([0-9]+) unannotated drivers} $line]} {
        set section bare
        lappend seen $section
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line]} {
        set section partial
        lappend seen $section
    } elseif {$line eq ""} {
        continue
    } elseif {$section eq ""} {
        lappend failures "unparsed annotation line: $line"
    } else {
        set pin [get_pins -quiet $line]
        if {![llength $pin]} { set pin [get_ports -quiet $line] }
        if {![llength $pin]} {
            lappend failures "annotation report names an unknown driver $line"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        if {$section eq "bare" && $loads == 0} {
            incr dangling
        } else {
            lappend $section $line
        }
    }
}
if {$seen ne {bare partial}} { lappend failures "annotation report not understood" }
puts "flat: annotation: [llength $bare] loaded drivers without parasitics, [llength $partial] in part,\
    $dangling without loads"
foreach pin [lrange [concat $bare $partial] 0 9] { puts "    $pin" }
if {[llength $bare] || [llength $partial]} {
    lappend failures "[llength $bare] loaded drivers without parasitics and [llength $partial] in part"
}
if {[llength $failures]} { finish [list unannotated_drivers [llength $bare] partly_annotated_drivers [llength $partial]] }

# Count port budgets from the top's own registers
# The constraints' helper averages the clock arrival over every register it
# sees, which here includes the partitions' 70,000, while the top's sign-off
# sees the partitions as macros and averages over the top's registers only.
# Whenever a sourced file defines at_mean_arrival, the helper's register list
# is cut to the top's registers, so that its own procs take the mean and the
# nearest register from those alone.
namespace eval ::flat {
    variable inside "^(?:[join $instances |])/"
    variable means {}
    variable references {}
    variable wrapped 0
}

proc ::flat::own_sinks {clock} {
    variable inside
    variable means
    set kept {}
    dict for {scene pins} [::flat::helper_sinks $clock] {
        set own [dict filter $pins script {pin time} { expr {![regexp $inside [get_full_name $pin]]} }]
        if {![dict size $own]} { error "no register outside the partitions is clocked by $clock" }
        dict set means [get_name [get_clocks $clock]] [list [dict size $own] [::clock_arrival::mean $own] \
            [dict size $pins] [::clock_arrival::mean $pins]]
        dict set kept $scene $own
    }
    return $kept
}

proc ::flat::at_own_mean {clock} {
    variable references
    set words [::flat::helper_at_mean_arrival $clock]
    if {[dict exists $words -reference_pin]} {
        dict set references [dict get $words -clock] [get_full_name [dict get $words -reference_pin]]
    }
    return $words
}

# Wrap the helper again after each file that defines it
set ::flat::forward {::flat::at_own_mean $clock}
proc ::flat::take_over {command code result op} {
    if {$code != 0 || ![llength [info procs ::at_mean_arrival]]} return
    if {[info body ::at_mean_arrival] eq $::flat::forward} return
    if {![llength [info procs ::clock_arrival::sinks]] || ![llength [info procs ::clock_arrival::mean]]} {
        error "at_mean_arrival comes without ::clock_arrival::sinks and ::clock_arrival::mean,\
            so its registers cannot be cut to the top's"
    }
    foreach {name kept} {::clock_arrival::sinks ::flat::helper_sinks ::at_mean_arrival ::flat::helper_at_mean_arrival} {
        if {[llength [info commands $kept]]} { rename $kept "" }
        rename $name $kept
    }
    proc ::clock_arrival::sinks {clock} {::flat::own_sinks $clock}
    proc ::at_mean_arrival {clock} $::flat::forward
    set ::flat::wrapped 1
}
trace add execution source leave ::flat::take_over

# Read the mode's constraints on the built tree
# Port budgets count from the mean arrival of the propagated tree, so the
# constraints come after the parasitics. The timer only warns where a name
# matches nothing and then drops the constraint, so such a warning fails.
set ::clock_tree_built 1
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
trace remove execution source leave ::flat::take_over
if {$read_failed} {
    lappend failures "[file tail $sdc] stopped: $message"
    finish {}
}
set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|does nothing|matches nothing|is empty).*$} $log]
if {[llength $misses]} { lappend failures "[llength $misses] names in [file tail $sdc] match nothing" }
set_propagated_clock [all_clocks]

# Report each clock's reference register
if {[llength [info procs ::at_mean_arrival]] && !$::flat::wrapped} {
    lappend failures "at_mean_arrival was defined outside a sourced file and still counts every register"
}
set figures {}
dict for {clock mean} $::flat::means {
    lassign $mean own own_mean all all_mean
    if {![dict exists $::flat::references $clock]} {
        lappend failures "$clock has a mean arrival but no reference register"
        continue
    }
    set pin [dict get $::flat::references $clock]
    puts [format "flat: %s budgets count from %s, mean of %d top registers %.1f ps (of all %d, %.1f ps)" \
        $clock $pin $own $own_mean $all $all_mean]
    lappend figures ${clock}_reference $pin ${clock}_top_mean_ps [format %.1f $own_mean] \
        ${clock}_top_registers $own ${clock}_all_mean_ps [format %.1f $all_mean]
}

# Derate the macros of the partitions
# The banks and the candidate store have a typical view only. The partition's
# own constraints give them twice the cells' derate, which the cluster's
# cannot name, so it is set here to keep flat timing as strict as the
# partition's.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Check that every register has a clock
with_output_to_variable report { check_setup -no_clock }
set unclocked 0
if {[string trim $report] ne "" && ![regexp {There (?:are|is) ([0-9]+) unclocked} $report -> unclocked]} {
    lappend failures "unparsed clock check: [string trim $report]"
}

# Leave out the spare flops, whose clock their group's tie cell holds low
set spares 0
foreach pin [get_pins -hierarchical -quiet spare_g*_dff_*/CLK] {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![string match *spare_g*_tie [get_full_name $net]]} {
        lappend failures "spare flop clock $name is not on its group's tie net"
    } elseif {[llength [get_property $pin clocks]]} {
        lappend failures "spare flop clock $name has a clock"
    } else {
        incr spares
    }
}
if {$spares} { puts "flat: $spares spare flops, their clocks tied low, left out of the clock check" }
set unclocked [expr {$unclocked - $spares}]
if {$unclocked} { lappend failures "$unclocked register clock pins without a clock" }

# Judge every path, ports included
lappend figures unannotated_drivers 0 partly_annotated_drivers 0 unclocked_registers $unclocked spare_flops $spares
foreach {side name} {max setup min hold} {
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    lappend figures ${name}_wns_ps [format %.1f $wns] ${name}_tns_ps [format %.1f $tns] ${name}_violators $count
    puts [format "flat: %s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $name $wns $tns $count]
    if {$count} {
        set worst [lindex [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $side -group_path_count 1] {
            list [get_property $end slack] $end
        }]] 0 1]
        lappend failures [format "%s slack %.1f ps at %d endpoints, worst from %s to %s" $name $wns $count \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}

# Split the worst setup slack by the kind of endpoint
# Paths into a latch are left out here, since a latch that borrows shows a
# slack of zero; the lockup latches are reported below instead.
proc worst_to {targets} {
    if {![llength $targets]} { return "" }
    set ends [find_timing_paths -path_delay max -to $targets -group_path_count 1]
    lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1
}
set macros [concat {*}[lmap macro $kit_macros { get_cells -quiet -hierarchical -filter "ref_name == $macro" }]]
set kinds [list flops [all_registers -edge_triggered -cells] macro_pins $macros ports [all_outputs]]
set kind_reports {}
set line {}
foreach {kind targets} $kinds {
    set end [worst_to $targets]
    set label [string map {_ " "} $kind]
    if {$end eq ""} {
        lappend failures "no timed path ends at $label"
        continue
    }
    set slack [get_property $end slack]
    with_output_to_variable text { sta::report_path_ends [list $end] }
    lappend kind_reports $label $text
    lappend figures setup_worst_${kind} [format "%.1f %s %s" $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    lappend line [format "%s %.1f ps" $label $slack]
}
puts "flat: setup worst slack into [join $line {, }], latches left out"

# Measure the lockup latches' borrowing
# The limit is the latch's open phase less its setup time, with the clock
# latency difference and pessimism removal that the timer applies.
set lockups [get_cells -quiet scan_lockup*]
set lockup_reports {}
if {![llength $lockups]} { lappend failures "no scan lockup latch in $top" }
foreach cell $lockups {
    set label [get_full_name $cell]
    set ends [find_timing_paths -path_delay max -to [get_pins $label/D] -group_path_count 1]
    if {[llength $ends] != 1 || ![[lindex $ends 0] is_latch_check]} {
        lappend failures "$label: no latch setup path into its D"
        continue
    }
    with_output_to_variable text { sta::report_path_ends $ends }
    lappend lockup_reports $text
    set limit ""
    set borrow ""
    regexp -line {^\s*max time borrow\s+(-?[0-9.]+)\s*$} $text -> limit
    if {![regexp -line {^\s*actual time borrow\s+(-?[0-9.]+)\s*$} $text -> borrow] &&
        [regexp -line {^\s*time given to endpoint\s} $text]} {
        set borrow 0.0
    }
    if {$limit eq "" || $borrow eq ""} {
        lappend failures "$label: borrowing not found in its path report"
        continue
    }
    lappend figures ${label}_borrow_ps [format %.1f $borrow] ${label}_borrow_limit_ps [format %.1f $limit]
    puts [format "flat: %s borrows %.1f ps of at most %.1f ps, slack %.1f ps" $label $borrow $limit \
        [get_property [lindex $ends 0] slack]]
}

# Write the worst five paths each way
# Five are found in each path group, and the worst five of those are kept.
set out [open $paths w]
puts $out "Flat timing, $mode mode, $corner corner"
foreach {side name} {max setup min hold} {
    set found [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
    set ends [lmap pair [lrange [lsort -real -index 0 [lmap end $found { list [$end slack] $end }]] 0 4] {
        lindex $pair 1
    }]
    set rank 0
    foreach end $ends {
        incr rank
        lappend figures ${name}_path_$rank [format "%.1f %s %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    with_output_to_variable text { sta::report_path_ends $ends }
    puts $out "\n[string totitle $name] paths\n\n$text"
}
foreach {label text} $kind_reports { puts $out "\nWorst setup path into $label\n\n$text" }
puts $out "\nLockup latches\n\n[join $lockup_reports \n]"
with_output_to_variable text { report_clock_latency }
puts $out "\nClock latency\n\n$text"
close $out
finish $figures
