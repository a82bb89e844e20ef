# Floorplan and scan check of a placed level

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
source $::env(FLOW_ROOT)/flow/$level/setup.tcl

# Read the views and the placed layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] { read_lef $lef }
read_def $def_file
set chip [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$chip getDbUnitsPerMicron])}]
set die [$chip getDieArea]
puts "check: $level from $def_file"

set passed 0
set failed 0
proc verdict {name faults {note ""}} {
    global passed failed
    if {[llength $faults] == 0} {
        incr passed
        puts "check $name: pass $note"
    } else {
        incr failed
        puts "check $name: FAIL, [llength $faults] fault(s)"
        foreach fault [lrange $faults 0 9] { puts "    $fault" }
    }
}
proc um {value} { format %.3f [expr {$value / $::units}] }
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Centre of an instance's signal pins, against its own centre
proc pin_side {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) > abs($dy)} { return [expr {$dx > 0 ? "east" : "west"}] }
    return [expr {$dy > 0 ? "north" : "south"}]
}

# Limits of the specification
set limits [open $root/signoff/$level.limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9]+)"} $text -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(M[0-9]+)"} $text -> top_supply_layer]} {
    error "check: no routing limits in signoff/$level.limits.toml"
}
set signal_limit [[$tech findLayer $top_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $top_supply_layer] getRoutingLevel]

# Routing layers: the flow's setting, every pin and every supply wire
set faults {}
foreach setting [list $signal_layers $clock_layers] {
    if {[[$tech findLayer [lindex [split $setting -] 1]] getRoutingLevel] > $signal_limit} {
        lappend faults "routing layers $setting reach above $top_layer"
    }
}
foreach bterm [$chip getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$chip getNets] {
    set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend faults "[$net getName] has wires on [$layer getName]"
                break
            }
        }
    }
}
verdict layers $faults "(signals up to $top_layer, supplies up to $top_supply_layer)"

# Keep-outs: a halo round every macro, and no cell inside it
set faults {}
set macros {}
set cells {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set keepouts {}
foreach macro $macros {
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
        lappend faults "[$macro getName] has no halo"
        continue
    }
    set box [$macro getBBox]
    lappend keepouts [list [$macro getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach cell $cells {
    set box [$cell getBBox]
    foreach keepout $keepouts {
        lassign $keepout name left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            lappend faults "[$cell getName] inside the keep-out of $name"
        }
    }
}
verdict keepouts $faults "([llength $macros] macros)"

if {$level eq "bpd_partition"} {

    # Utilization of cells, taps and macros over the core
    # The tolerance covers the buffers that placement repair adds.
    set tolerance 0.03
    set area 0.0
    foreach inst [$chip getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$chip getCoreArea]
    set share [expr {$area / (([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]))}]
    set faults {}
    if {abs($share - $utilization) > $tolerance} {
        lappend faults [format "utilization %.1f%% against %.0f%% +- %.0f points" \
            [expr {100 * $share}] [expr {100 * $utilization}] [expr {100 * $tolerance}]]
    }
    verdict utilization $faults [format "(%.1f%%)" [expr {100 * $share}]]

    # Banks: each in its column, columns in order with the channels between
    # them, and every pin edge towards the centre
    set faults {}
    set column_left {}
    set column_right {}
    set index 0
    foreach {column roles} $macro_columns {
        set facing [expr {$index < 2 ? "east" : "west"}]
        set previous ""
        foreach role $roles {
            lassign [dict get $macro_paths $role] master pattern
            set found {}
            foreach macro $macros {
                if {[[$macro getMaster] getName] eq $master && [string match $pattern [$macro getName]]} {
                    lappend found $macro
                }
            }
            if {[llength $found] != 1} {
                lappend faults "$role matches [llength $found] macros"
                continue
            }
            set macro [lindex $found 0]
            set box [$macro getBBox]
            if {[dict exists $column_left $column] && [dict get $column_left $column] != [$box xMin]} {
                lappend faults "$role [$macro getName] at x [um [$box xMin]] is out of column $column"
            }
            dict set column_left $column [$box xMin]
            dict set column_right $column [$box xMax]
            if {[pin_side $macro] ne $facing} {
                lappend faults "$role [$macro getName] ([$macro getOrient]) has its pins [pin_side $macro], not $facing"
            }
            if {$previous ne "" && [$box yMax] > [[$previous getBBox] yMin]} {
                lappend faults "$role [$macro getName] is not south of [$previous getName]"
            }
            set previous $macro
        }
        incr index
    }
    set names [dict keys $column_left]
    for {set index 1} {$index < [llength $names]} {incr index} {
        set west [lindex $names [expr {$index - 1}]]
        set east [lindex $names $index]
        set gap [expr {([dict get $column_left $east] - [dict get $column_right $west]) / $units}]
        if {$gap < 0} { lappend faults "column $east is not east of $west" }
        if {$index != 2 && ($gap < $channel_width - 0.001 || $gap > $channel_width + 0.1)} {
            lappend faults [format "channel between %s and %s is %.3f um, not %.1f" $west $east $gap $channel_width]
        }
    }
    if {[dict get $column_left outer_west] != [$core xMin] || [dict get $column_right outer_east] != [$core xMax]} {
        lappend faults "outer columns are not flush with the core's edges"
    }
    verdict macros $faults "([llength $macros] banks in [llength $names] columns)"

    # Pins: every signal pin on the north edge
    set faults {}
    set count 0
    foreach bterm [$chip getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set box [$bterm getBBox]
        if {[$box yMax] != [$die yMax]} { lappend faults "[$bterm getName] is not on the north edge" }
    }
    verdict pins $faults "($count signal pins on the north edge)"

    # Scan chains: the listed order, wired from scan_in to scan_out through SI
    # and QN, buffers allowed, holding every scan flop once and no synchronizer
    set faults {}
    set chains [dict create]
    set chain_file $::env(CHECK_CHAINS)
    if {![file exists $chain_file]} {
        lappend faults "no chain list $chain_file"
    } else {
        set in [open $chain_file]
        foreach line [split [read $in] \n] {
            if {[regexp {^(\d+)\s+\d+\s+(\S+)} $line -> chain name]} { dict lappend chains $chain $name }
        }
        close $in
    }
    # Repair may put buffer trees, with inverters in pairs, into a chain;
    # they keep the polarity that the list states
    proc reaches {net iterm depth {inverted 0}} {
        foreach load [$net getITerms] {
            if {$load eq $iterm} { return [expr {!$inverted}] }
            set master [[[$load getInst] getMaster] getName]
            if {$depth == 0 || ![$load isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} continue
            set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
            foreach out [[$load getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $iterm [expr {$depth - 1}] $flip]} {
                    return 1
                }
            }
        }
        return 0
    }
    set listed [dict create]
    if {[dict size $chains] != $scan_chains && [file exists $chain_file]} {
        lappend faults "[dict size $chains] chains, not $scan_chains"
    }
    dict for {chain flops} $chains {
        set input [$chip findBTerm "scan_in\[$chain\]"]
        set output [$chip findBTerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
            lappend faults "chain $chain has no scan_in or scan_out net"
            continue
        }
        foreach name $flops { dict incr listed $name }
        set net [$input getNet]
        foreach name $flops {
            set flop [$chip findInst $name]
            if {$flop eq "NULL"} {
                lappend faults "chain $chain lists a missing flop $name"
                break
            }
            if {[matches $name $scan_exclude]} { lappend faults "chain $chain holds the synchronizer flop $name" }
            if {![reaches $net [$flop findITerm SI] 12]} {
                lappend faults "chain $chain is broken before $name"
                break
            }
            set net [[$flop findITerm QN] getNet]
        }
        set ends 0
        foreach bterm [$net getBTerms] { if {$bterm eq $output} { set ends 1 } }
        if {!$ends && ![reaches $net [lindex [[$output getNet] getITerms] 0] 12]} {
            lappend faults "chain $chain does not end on scan_out\[$chain\]"
        }
    }
    set scan_flops 0
    foreach cell $cells {
        if {![string match SDF* [[$cell getMaster] getName]]} continue
        incr scan_flops
        set name [$cell getName]
        if {![dict exists $listed $name]} { lappend faults "scan flop $name is in no chain" }
        if {[dict exists $listed $name] && [dict get $listed $name] > 1} { lappend faults "$name is in several chains" }
    }
    if {$scan_flops == 0} { lappend faults "no scan flops" }
    verdict scan $faults "([dict size $chains] chains, $scan_flops scan flops)"
}

if {$level eq "bpd_cluster"} {

    # Partitions: each in its slot, the north row mirrored, every pin edge on
    # the channel, and channels no wider than the specification's 12 um
    set faults {}
    set channel_limit 12.0
    set side 0
    set rows [dict create]
    foreach {row names facing orientation} [list south $south_row north MX north $north_row south MX] {
        set column 0
        foreach name $names {
            if {$name ne "hub"} {
                set inst [$chip findInst $name]
                if {$inst eq "NULL"} {
                    lappend faults "no partition $name"
                    incr column
                    continue
                }
                set box [$inst getBBox]
                set side [expr {[$box xMax] - [$box xMin]}]
                set x [expr {$core_margin + $column * ($side / $units + $partition_gap)}]
                if {abs([$box xMin] / $units - $x) > 0.1} {
                    lappend faults "$name at x [um [$box xMin]], not in slot $column of the $row row ($x)"
                }
                if {[pin_side $inst] ne $facing} {
                    lappend faults "$name ([$inst getOrient]) has its pins [pin_side $inst], not $facing"
                }
                if {$row eq "north" && [$inst getOrient] ne $orientation} {
                    lappend faults "$name is [$inst getOrient], not mirrored"
                }
                dict lappend rows $row [$box yMin] [$box yMax]
            }
            incr column
        }
    }
    set south_top [tcl::mathfunc::max {*}[dict get $rows south]]
    set north_bottom [tcl::mathfunc::min {*}[dict get $rows north]]
    set channel [expr {($north_bottom - $south_top) / $units}]
    if {$channel <= 0 || $channel > $channel_limit} {
        lappend faults [format "channel between the rows is %.3f um" $channel]
    }
    if {$partition_gap > $channel_limit} { lappend faults "gap between partitions is $partition_gap um" }
    verdict partitions $faults [format "(channel %.2f um)" $channel]


    # Pins: the syndrome stream on the notch's south edge, the rest on the west edge
    # A notch pin must stay below the edge by at least the M5 end-of-line
    # keep-out (0.048 um) and lie within 0.2 um of it.
    set faults {}
    set clearance [expr {round(0.048 * $units)}]
    set reach [expr {round(0.2 * $units)}]
    set notch_names [lmap port [get_ports $notch_pins] { get_full_name $port }]
    set notch_x [tcl::mathfunc::max {*}[lmap name $north_row { [[$chip findInst $name] getBBox] xMax }]]
    foreach bterm [$chip getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {[$bterm getName] in $notch_names} {
            set gap [expr {$north_bottom - [$box yMax]}]
            if {$gap < $clearance || $gap > $reach || [$box xMin] < $notch_x} {
                lappend faults "[$bterm getName] is not just below the notch's south edge"
            }
        } elseif {[$box xMin] != [$die xMin]} {
            lappend faults "[$bterm getName] is not on the west edge"
        }
    }
    verdict pins $faults "([llength $notch_names] on the notch, the rest west)"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
