# Stages after placement: corners, clock wires and figures

# Open a saved stage with the cell views of several corners
proc stage_open {stage corners} {
    global build block kit_tech_lef kit_cell_lefs kit_macro_lefs kit_macro_libs block_lefs block_libs
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] { read_lef $lef }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [kit_libs $corner] $kit_macro_libs $block_libs] { read_liberty -corner $corner $lib }
    }
    read_db $build/$stage/$block.odb
    stage_constrain
    flow_layers
}

# Constraints and wire values, with the clock wires on M5
# The platform's clock wire value is M2-like (51 ohm/um), while the tree's
# trunks run on M5 (19 ohm/um), so the tree and its repairs would see
# insertion delays far longer than the routed ones.
proc stage_constrain {} {
    flow_constrain
    set_wire_rc -clock -layer M5
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Write the figures of a stage, hold included, to its summary
proc stage_report {stage} {
    global build
    flow_report $stage
    set out [open $build/$stage/reports/summary.txt a]
    puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
    puts $out [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
    close $out
    report_checks -path_delay min -group_path_count 3 -fields {slew cap input fanout} > $build/$stage/reports/hold_paths.txt
    foreach corner [lmap corner [sta::corners] { $corner name }] {
        report_checks -corner $corner -path_delay min_max -group_path_count 5 -format end > $build/$stage/reports/ends_$corner.txt
    }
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
