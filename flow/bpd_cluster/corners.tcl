# bpd_cluster stages after placement

# Open a saved stage with the views of several corners
# Each corner takes the partition's timing view of that corner.
proc stage_open {stage corners} {
    global build block kit_tech_lef kit_cell_lefs kit_macro_lefs kit_macro_libs block_lefs partition_timing_views
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] { read_lef $lef }
    define_corners {*}$corners
    foreach corner $corners {
        set view $partition_timing_views/bpd_partition_[string tolower $corner].lib
        foreach lib [concat [kit_libs $corner] $kit_macro_libs [list $view]] { read_liberty -corner $corner $lib }
    }
    read_db $build/$stage/$block.odb
    stage_constrain
    flow_layers
}

# Constraints and wire values
# The tree's trunk runs along the channel on M4 to M6, so clock wires are
# priced as M5 rather than by the platform's M2-like clock value.
proc stage_constrain {} {
    flow_constrain
    set_wire_rc -clock -layer M5
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Clock insertion delay that a partition view gives its clock pin, in ps
proc view_insertion {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set latest 0.0
    foreach {- values} [regexp -all -inline {timing_type : max_clock_tree_path;[^\}]*?values\("([^"]*)"\)} $text] {
        foreach value [split $values ,] { set latest [expr {max($latest, $value)}] }
    }
    return $latest
}

# Middle of the earliest and latest register arrival that a partition view
# gives past its clock pin, at the slew on that pin, in ps
# The tables are read once a view and interpolated in slew, as the layout
# targets judge them.
proc view_tree_mid {file slew} {
    global view_tree_tables
    if {![info exists view_tree_tables($file)]} {
        set in [open $file]
        set text [read $in]
        close $in
        set tables {}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set pattern [string map [list TYPE $type] {timing_type : TYPE;[^\}]*?cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
            if {![regexp $pattern $text -> template values]} { error "corners: no $type in $file" }
            set axis [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*?index_1\("([^"]*)"\)}]
            if {![regexp $axis $text -> index]} { error "corners: no template $template in $file" }
            lappend tables [split $index ,] [split $values ,]
        }
        set view_tree_tables($file) $tables
    }
    set delays {}
    foreach {index values} $view_tree_tables($file) {
        set i 1
        while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} { incr i }
        lassign [lrange $index [expr {$i - 1}] $i] x0 x1
        lassign [lrange $values [expr {$i - 1}] $i] y0 y1
        lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

# Run a script with the late derate at 1, then put back the SDC's derates
# Stage balance is judged on nominal delays: the derate stretches the long
# path to a spine stage more than the short one to a partition's pin.
proc nominal_timing {script} {
    global flow_sdc
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -late 1.0 -net_delay
    set failed [catch {uplevel 1 $script} result]
    set in [open $flow_sdc]
    set text [read $in]
    close $in
    foreach line [regexp -all -inline -line {^set_timing_derate .*$} $text] { eval $line }
    if {$failed} { error $result }
    return $result
}

# Nominal late arrival of partition INDEX's registers, in ps
proc partition_inside {index view} {
    set pin [get_pins u_part$index/core_clk]
    expr {[get_property $pin arrival_max_rise] + [view_tree_mid $view [get_property $pin slew_max_rise]]}
}

# Root gates of the partitions
proc root_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^u_root_gate[0-9]+\.u_gate\.u_icg$} [$inst getName]]} { lappend gates $inst }
    }
    return $gates
}

# Whether a clock net lies below a tap, through buffers, inverters and gates
proc below_tap {net tap} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $tap} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# How far, in ps, a tap's spine stages arrive ahead of the registers of the
# partitions whose root gates hang on it; "" for a tap without both
# Each stage counts against its own partition, and the tap is judged by the
# middle of its earliest and latest stage, since a buffer at its head moves
# them all and the limit is on the worst.
proc spine_offset {tap view} {
    set gates [root_gates]
    set indices {}
    foreach iterm [$tap getITerms] {
        set gate [$iterm getInst]
        if {$gate in $gates && [regexp {u_root_gate([0-9]+)} [$gate getName] -> index]} { lappend indices $index }
    }
    if {![llength $indices]} { return "" }
    set offsets [nominal_timing {
        set offsets {}
        foreach index $indices {
            set inside [partition_inside $index $view]
            foreach inst [[ord::get_db_block] getInsts] {
                if {![regexp "^(u_syn_tap|u_cor_stage|u_reg_stage)$index\[./\]" [$inst getName]]} continue
                if {[string match ICG* [[$inst getMaster] getName]]} continue
                set clock [$inst findITerm CLK]
                if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![below_tap [$clock getNet] $tap]} continue
                lappend offsets [expr {$inside - [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
            }
        }
        set offsets
    }]
    if {![llength $offsets]} { return "" }
    expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2.0}
}

# Put one buffer at the head of a tap's tree, leaving its root gates on the tap
proc tap_delay {tap buffer} {
    set gates [root_gates]
    set loads {}
    set driver ""
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm getInst] ni $gates} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$driver getBBox]
    insert_buffer -buffer_cell $buffer -load_pins $loads -buffer_name clock_delay -net_name clock_delay_net \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Write the figures of a stage, hold included, to its summary
proc stage_report {stage} {
    global build
    flow_report $stage
    set out [open $build/$stage/reports/summary.txt a]
    puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
    puts $out [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
    foreach scene [sta::scenes] {
        foreach {side name} {max setup min hold} {
            set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            puts $out [format "%s_wns_%s_ps %.1f" $name [$scene name] $slack]
        }
    }
    close $out
    report_checks -path_delay min -group_path_count 3 -fields {slew cap input fanout} > $build/$stage/reports/hold_paths.txt
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        report_checks -corner $corner -path_delay min_max -group_path_count 5 -format end > $build/$stage/reports/ends_$corner.txt
    }
    report_clock_skew > $build/$stage/reports/clock_skew.txt
    puts [exec tail -n 6 $build/$stage/reports/summary.txt]
}

# Stop where setup or hold slack is below the least that the next step takes
proc stage_check_slack {stage least_setup least_hold} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "guard slack: %s setup %.1f ps (least %.1f), hold %.1f ps (least %.1f)" \
        $stage $setup $least_setup $hold $least_hold]
    if {$setup < $least_setup || $hold < $least_hold} {
        error "guard slack: FAIL, $stage is too far from timing closure for the next step"
    }
    puts "guard slack: pass"
}

# Stop at unconstrained endpoints, unclocked registers and other gaps
# Unloaded input ports are let through and listed: scan_in has no load until
# the top's chains are stitched.
proc stage_check_constraints {stage} {
    global build
    puts "guard constraints: endpoints, register clocks, port delays and loops in $stage"
    file mkdir $build/$stage/reports
    set file $build/$stage/reports/check_setup.txt
    check_setup -verbose > $file
    set in [open $file]
    set lines [split [string trim [read $in]] \n]
    close $in
    set faults {}
    set unloaded {}
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} continue
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
            ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
            lappend unloaded $name
        } else {
            lappend faults $name
        }
    }
    if {[llength $unloaded]} { puts "guard constraints: [llength $unloaded] unloaded input ports: $unloaded" }
    if {[llength $faults]} {
        error "guard constraints: FAIL, [llength $faults] lines in $stage/reports/check_setup.txt"
    }
    puts "guard constraints: pass"
}
