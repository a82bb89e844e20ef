# bpd_partition hand-off views

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl

# Time the final layout at one corner alone
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output and hide hold misses at the top. The views come from the
# constraints without port drivers, which write_timing_model would count into
# every arc.
set corner $::env(VIEW_CORNER)
set view [string tolower $corner]
set flow_sdc $root/constraints/bpd_partition/abstract.sdc
set ::clock_tree_built 1
flow_open final $corner
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set out $build/views
file mkdir $out

# Write the timing model and its clock latency
write_timing_model -library_name ${block}_$view $out/${block}_$view.lib
report_clock_latency > $out/clock_latency_$view.txt

# Write the corner-free views once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$block.lef

    # Split each M6 supply pin into pieces of one top M7 pitch
    # The drop analysis at the top joins a block's supply pin to its grid at
    # one point of each pin shape. As whole straps, every partition's current
    # would enter the top's grid under the strap's middle alone, while the
    # partition's cells draw it along the whole strap and it rises at every M7
    # crossing. The pieces abut, so the pin's metal stays exactly the same.
    set piece_pitch 10.8
    set lef_in [open $out/$block.lef]
    set lines [split [read $lef_in] "\n"]
    close $lef_in
    set lef_out [open $out/$block.lef w]
    set pin ""
    set layer ""
    set pieces 0
    foreach line $lines {
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            set pin ""
        }
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {[lsearch {VDD VSS} $pin] >= 0 && $layer eq "M6"
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set count [expr {max(1, round(($x1 - $x0) / $piece_pitch))}]
            set step [expr {($x1 - $x0) / $count}]
            for {set i 0} {$i < $count} {incr i} {
                set left [format %.3f [expr {$x0 + $i * $step}]]
                set right [expr {$i == $count - 1 ? $x1 : [format %.3f [expr {$x0 + ($i + 1) * $step}]]}]
                puts $lef_out "${indent}RECT  $left $y0 $right $y1 ;"
                incr pieces
            }
            continue
        }
        puts $lef_out $line
    }
    close $lef_out
    puts "views: $pieces supply pin pieces in $block.lef"

    write_verilog $out/$block.v
    write_spef $out/$block.spef
    file copy -force $build/final/final.gds $out/$block.gds
    file copy -force $root/constraints/bpd_partition/func.sdc $out/$block.func.sdc
    file copy -force $root/constraints/bpd_partition/shift.sdc $out/$block.shift.sdc
}
