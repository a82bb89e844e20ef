# Scan insertion by database edits

# Scan twin of each plain flop: same drive, same QN output
set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
    DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
    DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R
}

proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Flops that will be swapped, and the area that the swap adds
proc scan_swap_area {exclude} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set added 0.0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $scan_twins $name] || [scan_excluded [$inst getName] $exclude]} continue
        set twin [$db findMaster [dict get $scan_twins $name]]
        set plain [$inst getMaster]
        set added [expr {$added + ([$twin getWidth] - [$plain getWidth]) * [$twin getHeight] / $units / $units}]
    }
    return $added
}

# Replace each plain flop by its scan twin under the same name, with SE on scan_en
proc scan_swap {exclude enable_port} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master_name]} continue
        set name [$inst getName]
        if {[scan_excluded $name $exclude]} {
            incr kept
            continue
        }

        # Note each signal connection, then rebuild the cell
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend connections [[$iterm getMTerm] getName] $net
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
        foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, $kept left out"
    return $swapped
}

# Tie the test input of every clock gate to scan_en
proc scan_connect_gates {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test [$inst findITerm SE]
        if {[$test getNet] ne "NULL" && [[$test getNet] getName] eq [$enable getName]} continue
        $test disconnect
        $test connect $enable
        incr moved
    }
    puts "scan: $moved clock gates moved onto $enable_port"
}

# Centre of an instance in microns
proc scan_centre {inst units} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Order flops along a strip: down its west half and up its east half,
# in bands of band microns that alternate direction
proc scan_order_strip {flops band} {
    set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set down {}
    set up {}
    foreach flop $flops {
        if {[lindex $flop 1] < $middle} { lappend down $flop } else { lappend up $flop }
    }
    set ordered {}
    foreach {half direction} [list $down -decreasing $up -increasing] {
        set bands [dict create]
        foreach flop $half {
            dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
        }
        set turn 0
        foreach key [lsort -integer $direction [dict keys $bands]] {
            set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
            lappend ordered {*}[lsort -real $sense -index 1 [dict get $bands $key]]
            incr turn
        }
    }
    return $ordered
}

# Stitch the scan flops into chains by location, in strips from west to east
proc scan_stitch {count in_port out_port} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]

    # Collect scan flops, rising edge ahead of falling edge
    set rising {}
    set falling {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master]} continue
        lassign [scan_centre $inst $units] x y
        if {[string match SDFL* $master]} {
            lappend falling [list $inst $x $y]
        } else {
            lappend rising [list $inst $x $y]
        }
    }
    set rising [lsort -real -index 1 $rising]
    set total [expr {[llength $rising] + [llength $falling]}]
    if {$total < $count} { error "scan: $total scan flops for $count chains" }

    # Cut the flops into strips of equal count, and each strip into a chain
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $rising] / $count}]
        set last [expr {($chain + 1) * [llength $rising] / $count - 1}]
        set members [scan_order_strip [lrange $rising $first $last] 2.0]
        set fall_first [expr {$chain * [llength $falling] / $count}]
        set fall_last [expr {($chain + 1) * [llength $falling] / $count - 1}]
        lappend members {*}[lrange $falling $fall_first $fall_last]
        lappend chains [lmap member $members { lindex $member 0 }]
    }

    # Wire each chain from its scan input to its scan output
    set report {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set input [$block findBTerm "${in_port}\[$chain\]"]
        set output [$block findBTerm "${out_port}\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${in_port}\[$chain\]"]
            $input connect $previous
        }
        foreach flop [lindex $chains $chain] {
            set data [$flop findITerm SI]
            $data disconnect
            $data connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
                [$flop findITerm QN] connect $previous
            }
        }

        # Take the scan output off its tie cell and onto the last flop
        set tied [$output getNet]
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            $output disconnect
            if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
        }
        $output connect $previous
        lappend report [list $chain [llength [lindex $chains $chain]]]
    }
    foreach entry $report { puts "scan: chain [lindex $entry 0] holds [lindex $entry 1] flops" }
    return $chains
}

# List each chain's flops in shift order. Every stage shifts through QN, so a
# flop holds the scan input bit inverted at odd positions, and the scan output
# is the last flop inverted.
proc scan_write_chains {chains file} {
    set out [open $file w]
    puts $out "# chain position flop inverted"
    set chain 0
    foreach members $chains {
        set position 0
        foreach flop $members {
            puts $out "$chain $position [$flop getName] [expr {$position % 2}]"
            incr position
        }
        incr chain
    }
    close $out
}
