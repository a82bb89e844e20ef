# Scan chains of the top

# Port that clocks a register, traced back through buffers, inverters and
# clock gates; "" where the trace ends elsewhere
proc scan_clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Lockup latch on a chain
# The latch is open while its clock is low, so it holds the bit that the
# launching register sent for the half period after the rising edge, which
# covers the skew between the top's clock and a partition's gated clock.
proc scan_lockup {name clock_net data_net} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $data_net
    set out [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $out
    return $out
}

# Feed a scan input pin from a net, taking it off any tie
proc scan_feed {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Put a scan flop after a net, and give the net that its QN drives
proc scan_link {inst net} {
    scan_feed [$inst findITerm SI] $net
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
        set out [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
        [$inst findITerm QN] connect $out
    }
    return $out
}

# Remove tie cells whose output no longer drives anything
proc scan_drop_idle_ties {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set idle 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set idle 0 }
        }
        if {$idle} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "scan: $removed tie cells left idle by the chains removed"
}

# Chains of the top through the partitions
# Chain k runs from scan_in[k] through a share of the hub's registers, the
# first half of the top's registers beside partition k going away from the
# hub, a lockup, the partition's own chains in order, a second lockup, the
# second half coming back, and a second share of the hub's registers, to
# scan_out[k]. Both chain ends so stay beside the scan
# pins on the west edge, and only flop-to-flop hops cross the die.
proc scan_stitch_top {partitions hub_box ring_clock core_clock in_port out_port chain_file} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]

    # Sort the scan flops by their clock
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set source [scan_clock_source $inst]
        lassign [scan_centre $inst $units] x y
        if {$source eq $core_clock} {
            lappend core [list $inst $x $y]
        } elseif {$source eq $ring_clock} {
            lappend ring [list $inst $x $y]
        } else {
            error "scan: [$inst getName] is clocked from '$source', neither $core_clock nor $ring_clock"
        }
    }

    # Deal the hub's flops out to the chains' heads and tails, and give every
    # other core flop to the nearest partition's chain
    lassign $hub_box hub_left hub_bottom hub_right hub_top
    set groups [dict create]
    set heads [dict create]
    set tails [dict create]
    set centres {}
    foreach name $partitions {
        lappend centres [scan_centre [$block findInst $name] $units]
        dict set groups $name {}
        dict set heads $name {}
        dict set tails $name {}
    }
    set hub {}
    set outside {}
    foreach flop $core {
        lassign $flop inst x y
        if {$x >= $hub_left && $x <= $hub_right && $y >= $hub_bottom && $y <= $hub_top} {
            lappend hub $flop
        } else {
            lappend outside $flop
        }
    }
    set share [expr {2 * [llength $partitions]}]
    set index 0
    foreach flop [lsort -real -index 1 $hub] {
        set name [lindex $partitions [expr {($index % $share) / 2}]]
        if {$index % 2} { dict lappend tails $name $flop } else { dict lappend heads $name $flop }
        incr index
    }
    foreach flop $outside {
        lassign $flop inst x y
        set best 0
        set best_distance ""
        set index 0
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        dict lappend groups [lindex $partitions $best] $flop
    }

    set out [open $chain_file w]
    puts $out "# chain position element"
    set chain 0
    foreach name $partitions {
        set partition [$block findInst $name]
        set members [lsort -real -index 1 [dict get $groups $name]]
        set half [expr {[llength $members] / 2}]
        set outward [concat [lsort -real -index 1 [dict get $heads $name]] [lrange $members 0 [expr {$half - 1}]]]
        set inward [concat [lsort -real -decreasing -index 1 [lrange $members $half end]] \
            [lsort -real -decreasing -index 1 [dict get $tails $name]]]
        set position 0
        set input [$block findBTerm "${in_port}\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${in_port}\[$chain\]"]
            $input connect $previous
        }
        set last_clock ""

        # Out from the hub to the partition
        # Chain 0 takes the ring's registers after its first core register,
        # between a lockup on each clock, so that no scan port faces the ring
        # clock.
        foreach flop $outward {
            set inst [lindex $flop 0]
            set previous [scan_link $inst $previous]
            set last_clock [[$inst findITerm CLK] getNet]
            puts $out "$chain [incr position] [$inst getName]"
            if {$chain == 0 && [llength $ring]} {
                set previous [scan_lockup scan_lockup_to_ring $last_clock $previous]
                puts $out "$chain [incr position] scan_lockup_to_ring"
                foreach member [lsort -real -index 1 $ring] {
                    set ring_inst [lindex $member 0]
                    set previous [scan_link $ring_inst $previous]
                    set ring_clock_net [[$ring_inst findITerm CLK] getNet]
                    puts $out "$chain [incr position] [$ring_inst getName]"
                }
                set previous [scan_lockup scan_lockup_ring $ring_clock_net $previous]
                puts $out "$chain [incr position] scan_lockup_ring"
                set ring {}
            }
        }
        if {[llength $ring]} { error "scan: chain 0 has no core register ahead of the ring's" }

        # Into the partition on a lockup of its gated clock
        # Both of a partition's lockups sit on the root gate's net beside the
        # partition's pins. Opening half a period after the gated clock's
        # edge, the first holds each bit past the partition's registers, and
        # the second past the top's.
        set partition_clock [[$partition findITerm core_clk] getNet]
        set previous [scan_lockup scan_lockup_in$chain $partition_clock $previous]
        puts $out "$chain [incr position] scan_lockup_in$chain"
        set part_chains 0
        while {[$partition findITerm "${in_port}\[$part_chains\]"] ne "NULL"} { incr part_chains }
        for {set index 0} {$index < $part_chains} {incr index} {
            scan_feed [$partition findITerm "${in_port}\[$index\]"] $previous
            set pin [$partition findITerm "${out_port}\[$index\]"]
            set previous [$pin getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "${name}_${out_port}_$index"]
                $pin connect $previous
            }
            puts $out "$chain [incr position] $name/${in_port}\[$index\]..${out_port}\[$index\]"
        }

        # Out of the partition on the second lockup, then back to the hub
        set previous [scan_lockup scan_lockup_out$chain $partition_clock $previous]
        puts $out "$chain [incr position] scan_lockup_out$chain"
        foreach flop $inward {
            set inst [lindex $flop 0]
            set previous [scan_link $inst $previous]
            puts $out "$chain [incr position] [$inst getName]"
        }

        # Take the scan output off its tie and onto the chain's end
        # Synthesis drives each tied output through a buffer of its own; the
        # buffer and its net go too, or the old net would keep the port's
        # name beside the chain's.
        set output [$block findBTerm "${out_port}\[$chain\]"]
        set tied [$output getNet]
        if {$tied ne "NULL"} {
            $output disconnect
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
        }
        $output connect $previous
        puts "scan: chain $chain holds [expr {[llength $outward] + [llength $inward]}] top registers and $part_chains chains of $name"
        incr chain
    }
    close $out
    scan_drop_idle_ties

}
