# Layout targets of one level

# Read the inputs from the environment
proc input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "targets: FAIL, $name is not set"
    exit 2
}
set root [input FLOW_ROOT]
set level [input TARGETS_LEVEL]
set database [input TARGETS_DB]
set corner [input TARGETS_CORNER SS]
set sections [input TARGETS_SECTIONS "utilization channels slvt clocks"]
set extra_lefs [input TARGETS_LEFS " "]
set views [input TARGETS_VIEWS " "]
source $root/flow/common/kit.tcl

# Print each target and count the verdicts
set passed 0
set failed 0
proc verdict {name figure limit pass} {
    global passed failed
    set word [expr {$pass ? "PASS" : "FAIL"}]
    if {$pass} { incr passed } else { incr failed }
    puts "target $name: $figure, limit $limit, $word"
}
proc stop {message} {
    puts "targets: FAIL, $message"
    puts "targets: $::passed passed, [expr {$::failed + 1}] failed"
    exit 1
}

# Check the inputs
if {$level ni {bpd_partition bpd_cluster}} { stop "unknown level $level" }
if {$corner ni {SS FF}} { stop "corner $corner is neither SS nor FF" }
foreach section $sections {
    if {$section ni {utilization channels slvt clocks spares}} { stop "unknown section $section" }
}
set view_lib ""
if {$level eq "bpd_cluster" && "clocks" in $sections} {
    set view_lib [file join [string trim $views] bpd_partition_[string tolower $corner].lib]
}
foreach file [concat [list $database] [string trim $extra_lefs] [expr {$view_lib eq "" ? {} : [list $view_lib]}]] {
    if {![file readable $file]} { stop "missing input $file" }
}

# Read the views of the corner and the layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [string trim $extra_lefs]] { read_lef $lef }
foreach lib [concat [kit_libs $corner] $kit_macro_libs [expr {$view_lib eq "" ? {} : [list $view_lib]}]] {
    read_liberty $lib
}
if {[catch {read_db $database} message]} { stop "cannot read $database: $message" }
set chip [ord::get_db_block]
if {$chip eq "NULL" || [$chip getName] ne $level} { stop "$database does not hold $level" }
set units [expr {double([$chip getDbUnitsPerMicron])}]
puts "targets: $level from $database at $corner"

# Sort the instances
# Fill does not count. Taps count toward utilization, since the plan sizes
# the core with them, but not toward the threshold mix.
set cells {}
set taps {}
set fill 0
set macros {}
set partitions {}
foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        if {[$master getName] eq "bpd_partition"} { lappend partitions $inst } else { lappend macros $inst }
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        incr fill
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}
proc area {insts} {
    set sum 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set sum [expr {$sum + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {$sum / $::units / $::units}]
}
puts "targets: [llength $cells] cells, [llength $taps] taps, $fill fill, [llength $macros] macros,\
    [llength $partitions] partitions"
if {![llength $cells]} { stop "no standard cells in $database" }

# Area of the union of boxes, each {x0 y0 x1 y1}
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set sum 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set left [lindex $xs [expr {$i - 1}]]
        set right [lindex $xs $i]
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set covered 0.0
        set reach ""
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$reach eq "" || $y0 > $reach} {
                set covered [expr {$covered + $y1 - $y0}]
                set reach $y1
            } elseif {$y1 > $reach} {
                set covered [expr {$covered + $y1 - $reach}]
                set reach $y1
            }
        }
        set sum [expr {$sum + ($right - $left) * $covered}]
    }
    return $sum
}

# Tree delay that a partition view gives its clock pin at a slew, in ps
proc tree_delay {file kind slew} {
    set in [open $file]
    set text [read $in]
    close $in
    set table [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;[^\}]*?cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $table $text -> template values]} { error "no $kind clock tree path in [file tail $file]" }
    set axis [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*?index_1\("([^"]*)"\)}]
    if {![regexp $axis $text -> index]} { error "no template $template in [file tail $file]" }
    set index [split $index ,]
    set values [split $values ,]
    set i 1
    while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} { incr i }
    lassign [lrange $index [expr {$i - 1}] $i] x0 x1
    lassign [lrange $values [expr {$i - 1}] $i] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

if {"utilization" in $sections && $level eq "bpd_partition"} {

    # Measure utilization as the plan sizes the partition
    # The plan derives the side from cells, taps and macros at 53% of the
    # core and gives no tolerance; the floorplan check's 3 points, which
    # allow for repair buffers, are used here too.
    set target 53.0
    set tolerance 3.0
    set core [$chip getCoreArea]
    set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $units / $units}]
    set cell_area [area [concat $cells $taps]]
    set macro_area [area $macros]
    set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "targets: core %.1f um2, cells and taps %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
    verdict utilization [format "%.2f%% (cells, taps and macros over the core)" $share] \
        [format "%.0f%% +- %.0f points" $target $tolerance] [expr {abs($share - $target) <= $tolerance}]

    # Report the share of the free rows as well
    set blocked {}
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [$macro getHalo]
        set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        lappend blocked [list [expr {max([$box xMin] - [lindex $grow 0], [$core xMin])}] \
            [expr {max([$box yMin] - [lindex $grow 1], [$core yMin])}] \
            [expr {min([$box xMax] + [lindex $grow 2], [$core xMax])}] \
            [expr {min([$box yMax] + [lindex $grow 3], [$core yMax])}]]
    }
    set free [expr {$core_area - [union_area $blocked] / $units / $units}]
    puts [format "targets: cells and taps fill %.2f%% of the %.1f um2 outside macros and halos" \
        [expr {100.0 * $cell_area / $free}] $free]
}

if {"channels" in $sections && $level eq "bpd_cluster"} {

    # Group the partitions into rows, south to north
    # A partition joins a row when it spans more than half the height of the
    # row's first partition, so one that sits off its row still counts in it.
    set limit 12.0
    if {[llength $partitions] != 8} { stop "[llength $partitions] partitions placed, not 8" }
    set boxes {}
    foreach inst $partitions {
        if {![$inst isPlaced]} { stop "[$inst getName] is not placed" }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
    set rows {}
    foreach box [lsort -integer -index 1 $boxes] {
        set first [lindex $rows end 0]
        if {[llength $rows] && min([lindex $box 3], [lindex $first 3]) - max([lindex $box 1], [lindex $first 1]) >
                ([lindex $first 3] - [lindex $first 1]) / 2} {
            lset rows end [concat [lindex $rows end] [list $box]]
        } else {
            lappend rows [list $box]
        }
    }

    # Measure the gap between neighbours in each row
    set widest 0.0
    set faults {}
    set count 0
    foreach row $rows {
        set row [lsort -integer -index 0 $row]
        for {set i 1} {$i < [llength $row]} {incr i} {
            set west [lindex $row [expr {$i - 1}]]
            set east [lindex $row $i]
            set gap [expr {([lindex $east 0] - [lindex $west 2]) / $units}]
            puts [format "targets: %s to %s, %.3f um" [lindex $west 4] [lindex $east 4] $gap]
            set widest [expr {max($widest, $gap)}]
            if {$gap <= 0 || $gap > $limit} { lappend faults "[lindex $west 4] to [lindex $east 4]" }
            incr count
        }
    }

    # Measure the channel between rows wherever partitions face each other
    for {set r 1} {$r < [llength $rows]} {incr r} {
        foreach south [lindex $rows [expr {$r - 1}]] {
            foreach north [lindex $rows $r] {
                if {min([lindex $south 2], [lindex $north 2]) <= max([lindex $south 0], [lindex $north 0])} continue
                set gap [expr {([lindex $north 1] - [lindex $south 3]) / $units}]
                puts [format "targets: %s to %s, %.3f um" [lindex $south 4] [lindex $north 4] $gap]
                set widest [expr {max($widest, $gap)}]
                if {$gap <= 0 || $gap > $limit} { lappend faults "[lindex $south 4] to [lindex $north 4]" }
                incr count
            }
        }
    }
    if {$count == 0} { stop "no neighbouring partitions found" }
    verdict channels [format "widest %.3f um over %d channels%s" $widest $count \
        [expr {[llength $faults] ? ", [llength $faults] out of range ([join $faults {, }])" : ""}]] \
        [format "%.0f um" $limit] [expr {[llength $faults] == 0}]
}

if {"slvt" in $sections} {

    # Count SLVT cells over every standard cell of this level
    # Clock tree, hold and tie cells count; fill, taps, macros and
    # partitions do not.
    set limit 28.0
    set slvt 0
    foreach inst $cells {
        if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    set share [expr {100.0 * $slvt / [llength $cells]}]
    verdict slvt [format "%.2f%% (%d of %d cells)" $share $slvt [llength $cells]] [format "%.0f%%" $limit] \
        [expr {$share <= $limit}]
}

if {"clocks" in $sections} {

    # Time the clock tree on extracted wires
    # Latencies are read without derates, at the late side, from the clock
    # port to the clock pins of rising-edge registers. At the cluster the
    # partitions' clock pins are left out here and judged below.
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    set ::clock_tree_built 1
    if {[catch {read_sdc $root/constraints/$level/func.sdc} message]} { stop "func.sdc of $level stopped: $message" }
    set_propagated_clock [all_clocks]
    unset_timing_derate
    set latencies [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set times {}
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            lappend times [get_property $pin arrival_max_rise]
        }
        if {![llength $times]} { stop "no registers on $name" }
        set latest [tcl::mathfunc::max {*}$times]
        set earliest [tcl::mathfunc::min {*}$times]
        dict set latencies $name $times
        puts [format "targets: %s at %s, %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
            $name $corner [llength $times] $earliest $latest [expr {$latest - $earliest}]]
    }

    if {$level eq "bpd_partition"} {

        # Judge the insertion delay against the clock request budget
        # clk_req leaves the partition for its root gate with 60% of the
        # period, which must hold the insertion delay, the gate's OR and setup
        # (100 ps) and the channel wire (60 ps).
        set period [get_property [get_clocks core_clk] period]
        set limit [expr {0.60 * $period - 100 - 60}]
        set latest [tcl::mathfunc::max {*}[dict get $latencies core_clk]]
        verdict insertion_$corner [format "core_clk %.1f ps" $latest] [format "%.1f ps" $limit] \
            [expr {$latest <= $limit}]
    } else {

        # Judge the skew between each partition's spine stages and its registers
        # The partition's port budgets allow 60 ps between the two levels' trees.
        # Each side counts from the middle of the partition view's tree delay,
        # as the budgets count from the mean arrival.
        set limit 60.0
        set worst 0.0
        set faults {}
        foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $partitions] {
            set name [$inst getName]
            set index [string range $name 6 end]
            set pin [get_pins $name/core_clk]
            set slew [get_property $pin slew_max_rise]
            if {[catch {
                set middle [expr {([tree_delay $view_lib min $slew] + [tree_delay $view_lib max $slew]) / 2}]
            } message]} { stop $message }
            set inside [expr {[get_property $pin arrival_max_rise] + $middle}]
            set offsets {}
            foreach register [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
                set path [get_full_name $register]
                if {![regexp "^(u_syn_tap|u_cor_stage|u_reg_stage)$index\[./\]" $path]} continue
                lappend offsets [expr {[get_property $register arrival_max_rise] - $inside}]
            }
            if {![llength $offsets]} { stop "no spine registers beside $name" }
            set early [tcl::mathfunc::min {*}$offsets]
            set late [tcl::mathfunc::max {*}$offsets]
            set skew [expr {max(abs($early), abs($late))}]
            puts [format "targets: %s registers at %.1f ps, spine stages %+.1f to %+.1f ps from them" \
                $name $inside $early $late]
            set worst [expr {max($worst, $skew)}]
            if {$skew > $limit} { lappend faults $name }
        }
        verdict level_skew_$corner [format "worst %.1f ps%s" $worst \
            [expr {[llength $faults] ? " ([join $faults {, }] over)" : ""}]] [format "%.0f ps" $limit] \
            [expr {[llength $faults] == 0}]
    }
}

if {"spares" in $sections} {

    # Sort the spare cells into their groups
    # Every spare and tie cell is named PREFIX_gGROUP_KIND_INDEX. The count,
    # the mix and the spread are the specification's, from its floorplan
    # section.
    set expected [input TARGETS_SPARE_GROUPS]
    set radius [expr {$level eq "bpd_partition" ? 25.0 : 60.0}]
    set flop_master SDFHx1_ASAP7_75t_R
    set kinds_needed {dff tielo nand2 nor2 inv buf xor2}
    set groups [dict create]
    set spares {}
    foreach inst $cells {
        if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index]} continue
        dict lappend groups $group [list $kind $inst]
        lappend spares $inst
    }
    set others [lmap inst $cells { expr {[lsearch -exact $spares $inst] < 0 ? $inst : [continue]} }]
    set share [expr {100.0 * [llength $spares] / [llength $cells]}]
    puts [format "targets: %d spare cells in %d groups, %d other cells" [llength $spares] [dict size $groups] \
        [llength $others]]
    verdict spare_groups "[dict size $groups] groups" "$expected groups" [expr {[dict size $groups] == $expected}]
    verdict spare_share [format "%.2f%% (%d of %d placed cells)" $share [llength $spares] [llength $cells]] \
        "1% +- 0.2 points" [expr {abs($share - 1.0) <= 0.2}]

    # Check each group's mix, ties, open outputs and box
    set faults {}
    set flops {}
    set widest 0.0
    dict for {group members} $groups {
        set kinds [lsort -unique [lmap member $members { lindex $member 0 }]]
        foreach kind $kinds_needed {
            if {$kind ni $kinds} { lappend faults "g$group has no $kind" }
        }
        if {"aoi22" ni $kinds && "oai21" ni $kinds} { lappend faults "g$group has no AOI or OAI" }
        set ties [lmap member $members { expr {[lindex $member 0] eq "tielo" ? [lindex $member 1] : [continue]} }]
        set xs {}
        set ys {}
        foreach member $members {
            lassign $member kind inst
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
            if {$kind eq "dff"} {
                if {[[$inst getMaster] getName] ne $flop_master} { lappend faults "[$inst getName] is not $flop_master" }
                lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] g$group]
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[$iterm isOutputSignal]} {
                    if {$kind eq "tielo"} continue
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        lappend faults "$pin drives [$net getName]"
                    }
                } elseif {$net eq "NULL"} {
                    lappend faults "$pin is open"
                } else {
                    set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
                    if {[llength $drivers] != 1 || [lindex $drivers 0] ni $ties} {
                        lappend faults "$pin is not held by a tie cell of g$group"
                    }
                }
            }
        }
        set side [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
        set widest [expr {max($widest, $side)}]
    }
    verdict spare_mix "[llength $faults] faults[expr {[llength $faults] ? " ([join [lrange $faults 0 4] {, }])" : ""}]" \
        "every group complete, inputs tied, outputs open" [expr {[llength $faults] == 0}]
    verdict spare_box [format "largest group %.2f um across" $widest] "10 um" [expr {$widest <= 10.0}]

    # Measure each register's distance to the nearest spare flop
    if {![llength $flops]} { stop "no spare flops" }
    set worst 0.0
    set farthest ""
    set count 0
    foreach inst $others {
        if {![string match {SDFH*} [[$inst getMaster] getName]] && ![string match {DFF*} [[$inst getMaster] getName]]} continue
        incr count
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set nearest ""
        foreach flop $flops {
            lassign $flop fx fy
            set distance [expr {hypot($x - $fx, $y - $fy)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest [$inst getName]
        }
    }
    if {!$count} { stop "no registers" }
    verdict spare_spread [format "farthest of %d registers %.1f um from a spare flop (%s)" $count $worst $farthest] \
        [format "%.0f um" $radius] [expr {$worst <= $radius}]

    # Keep the top's groups in the rows of its own logic
    if {$level eq "bpd_cluster"} {
        set reach [expr {10.0 * $units}]
        set rows [dict create]
        foreach inst $others {
            dict lappend rows [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
        }
        set strays {}
        dict for {group members} $groups {
            foreach member $members {
                lassign [[lindex $member 1] getLocation] x y
                set near 0
                if {[dict exists $rows $y]} {
                    foreach other [dict get $rows $y] {
                        if {abs($other - $x) <= $reach} { set near 1; break }
                    }
                }
                if {!$near} { lappend strays [[lindex $member 1] getName] }
            }
        }
        verdict spare_rows "[llength $strays] spare cells without own logic within 10 um in their row" \
            "none" [expr {[llength $strays] == 0}]
    }
}

puts "targets: $passed passed, $failed failed"
exit [expr {$failed > 0}]
