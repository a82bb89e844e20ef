# bpd_cluster floorplan

source $::env(FLOW_ROOT)/flow/bpd_cluster/setup.tcl

# Read the netlist
flow_read_views
read_verilog $netlist
link_design $block
flow_constrain
set db [ord::get_db]
set chip [ord::get_db_block]
set units [$chip getDbUnitsPerMicron]
set partition [$db findMaster bpd_partition]
set side [expr {[$partition getWidth] / double($units)}]

# Outline
# The L is six slots wide in the south row and three in the north-west row.
# The north row starts one channel above the south row, and the notch's south
# edge is the top of that channel east of the north row.
set pitch [expr {$side + $partition_gap}]
set width [expr {2 * $core_margin + 6 * $side + 5 * $partition_gap}]
set south_top [expr {$core_margin + $side}]
set north_bottom [expr {$south_top + $channel_height}]
set height [expr {$north_bottom + $side + $core_margin}]
set notch_x [expr {2 * $core_margin + 3 * $side + 2 * $partition_gap}]
set notch_y $north_bottom
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set inner_left $core_margin
set inner_right [expr {$width - $core_margin}]
set inner_top [expr {$height - $core_margin}]
set core [list $inner_left $core_margin $inner_right $core_margin \
    $inner_right [expr {$notch_y - $core_margin}] [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
    [expr {$notch_x - $core_margin}] $inner_top $inner_left $inner_top]
puts [format "floorplan: L of %.2f by %.2f um, notch from x %.2f y %.2f, partitions %.2f um" \
    $width $height $notch_x $notch_y $side]
initialize_floorplan -die_area $die -core_area $core -site $kit_site
source $kit_tracks
flow_layers

# Place the partitions
# South-row partitions keep their pin edge (north) on the channel; the north
# row is mirrored so that its pin edge faces down onto the channel.
proc slot_x {column} {
    global core_margin pitch
    expr {$core_margin + $column * $pitch}
}
set partitions {}
foreach {row names y orientation} [list south $south_row $core_margin R0 north $north_row $north_bottom MX] {
    set column 0
    foreach name $names {
        if {$name ne "hub"} {
            set inst [$chip findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne "bpd_partition"} {
                error "floorplan: no partition $name"
            }
            place_macro -macro_name $name -location [list [slot_x $column] $y] -orientation $orientation
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            puts [format "floorplan: %s in the %s row, column %d, at %.3f %.3f %s" $name $row $column \
                [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] $orientation]
            lappend partitions $name $row $column
        }
        incr column
    }
}

# Keep-outs
# A halo round each partition cuts the rows beside it; the gaps between the
# partitions of a row are narrower than two halos, so they keep no rows.
set halo_x [expr {round($partition_halo_x * $units)}]
set halo_y [expr {round($partition_halo_y * $units)}]
foreach {name row column} $partitions {
    odb::dbBox_create [$chip findInst $name] $halo_x $halo_y $halo_x $halo_y
}
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $partition_halo_x -halo_width_y $partition_halo_y

# Swap in the scan flops and put every clock gate's test input on scan_en
scan_swap $scan_exclude scan_en
scan_connect_gates scan_en

# Placement of the top's units
# The top's cells get no regions. The placer keeps each partition's root gate
# and spine stages in the channel at its pin edge, the hub in the south row's
# west slot and the intake under the syndrome pins by their wiring alone.
# Regions closed the channel and the hub to every cell that the flow adds
# later (port, clock-tree, repair and hold buffers, lockups), which then
# crowded into the few free rows at the channel's west end (run C3).
set last [expr {[llength $south_row] - 1}]

# Pins
# The syndrome stream enters on the notch's south edge right above the
# intake; the rest enter on the west edge of the hub, with the clock and reset nearest
# the channel, where the clock root feeds the trunk along it.
set notch_ports [lmap port [get_ports $notch_pins] { get_full_name $port }]
set start [expr {[slot_x $last] + $side / 2.0}]
set step [expr {($inner_right - $start) / ([llength $notch_ports] + 1)}]
set at [expr {$start + $step}]
set track [[[$db getTech] findLayer $notch_pin_layer] getPitchX]
set pin_width 0.024
set pin_length 0.084

# Keep each pin two M5 pitches below the notch's edge. The router takes the
# notch as an obstruction, and a pin that touches it is a short and an
# end-of-line spacing miss that no wire can mend (run C11: 134 markers).
set pin_inset [expr {2 * $track / double($units)}]
foreach name [lsort -dictionary $notch_ports] {
    set x [expr {(round($at * $units / $track) * $track + $track / 4) / double($units)}]
    set y [expr {$notch_y - $pin_inset - $pin_length / 2}]
    place_pin -pin_name $name -layer $notch_pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_length]
    set at [expr {$at + $step}]
}
set west_names {}
foreach {group patterns} $west_pins {
    lappend west_names {*}[lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]]
}
set step [expr {($south_top - 2 * $core_margin) / ([llength $west_names] + 1)}]
set at [expr {2 * $core_margin + $step}]
foreach name $west_names {
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $at] -force_to_die_boundary
    set at [expr {$at + $step}]
}

# Power grid
source $root/flow/bpd_cluster/pdn.tcl

flow_report floorplan
flow_save floorplan
