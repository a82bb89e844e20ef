# bpd_partition floorplan

source $::env(FLOW_ROOT)/flow/bpd_partition/setup.tcl

# Read the netlist
flow_read_views
read_verilog $netlist
link_design $block
flow_constrain
set db [ord::get_db]
set chip [ord::get_db_block]
set units [$chip getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite $kit_site]
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]

# Check the constraints before the scan swap leaves the scan inputs open
flow_check_constraints floorplan

# Collect the banks by role
set macros [dict create]
dict for {role query} $macro_paths {
    lassign $query master pattern
    set found {}
    foreach inst [$chip getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: $role matches [llength $found] instances of $master ($pattern)" }
    dict set macros $role [lindex $found 0]
}
set macro_count [llength [lsearch -all -inline [lmap inst [$chip getInsts] { [$inst getMaster] isBlock }] 1]]
if {$macro_count != [dict size $macros]} { error "floorplan: $macro_count macros, [dict size $macros] roles" }

# Size a square core from the cells after the scan swap and the macros, with
# the taps that a core of that size takes, at the target utilization. Rows
# beside the banks form one piece, with an endcap at each end, and taps stand
# in a checkerboard at the tap distance.
lassign [flow_cell_area] cell_area macro_area
set scan_area [scan_swap_area $scan_exclude]
set tap_master [$db findMaster $kit_tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($units) / $units}]
set side [expr {sqrt(($cell_area + $scan_area + $macro_area) / $utilization)}]
foreach pass {1 2} {
    set rows [expr {$side / $row_height}]
    set taps [expr {$rows * (2 + $side / (2.0 * $tap_distance))}]
    set side [expr {sqrt(($cell_area + $scan_area + $taps * $tap_area + $macro_area) / $utilization)}]
}
set grid [expr {$row_height * 2}]
set side [expr {ceil($side / $grid) * $grid}]

# Make room for the tallest column and a band of rows above it
set column_height 0.0
foreach {column roles} $macro_columns {
    set height [expr {2 * $macro_halo_y * ([llength $roles] - 1)}]
    foreach role $roles {
        set height [expr {$height + [[[dict get $macros $role] getMaster] getHeight] / double($units)}]
    }
    set column_height [expr {max($column_height, $height)}]
}
set least_side [expr {ceil(($column_height + 2 * $macro_halo_y + 4 * $row_height) / $grid) * $grid}]
if {$side < $least_side} {
    puts "floorplan: core of $side um is too short for the banks, grown to $least_side um"
    set side $least_side
}

# Grow the core until the east column, flush with its edge, has its pins
# midway between two M5 tracks, give or take a sixth of the pitch. Where the
# bank pins lay within a few nanometres of a track, the router's vias onto
# them came too close to the bank's M4 obstruction, and such a column was
# left with over a thousand M4 spacing faults; pins 2 to 8 nm from the
# midpoint routed clean. The west column, flush at the core margin, has its
# pins 8 nm from the midpoint already.
regexp {make_tracks M5 -x_offset ([0-9.]+) -x_pitch ([0-9.]+)} [read [set tracks [open $kit_tracks]]] - track_origin track_step
close $tracks
set track_origin [expr {round($track_origin * $units)}]
set track_step [expr {round($track_step * $units)}]
set bank_master [[dict get $macros [lindex [dict get $macro_columns outer_east] 0]] getMaster]
set pin_box [[lindex [$bank_master getMTerms] 0] getBBox]
set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
proc track_offset {pin_x} {
    global track_origin track_step
    expr {abs(($pin_x - $track_origin) % $track_step - $track_step / 2)}
}
foreach step {0 1 2 3} {
    set east_pin [expr {round(($core_margin + $side) * $units) - [$bank_master getWidth] + $pin_centre}]
    if {[track_offset $east_pin] <= $track_step / 6} break
    set side [expr {$side + $grid}]
}
set die [expr {$side + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan %.1f, taps %.1f, macros %.1f, core %.3f um square" \
    $cell_area $scan_area [expr {$taps * $tap_area}] $macro_area $side]

initialize_floorplan -die_area [list 0 0 $die $die] \
    -core_area [list $core_margin $core_margin [expr {$die - $core_margin}] [expr {$die - $core_margin}]] \
    -site $kit_site
source $kit_tracks
flow_layers

# Place the bank columns
# The outer columns stand flush with the core's west and east edges, so no
# short rows are left beside them, and a channel separates each outer column
# from its inner one. The kit's macros have their pins on the west edge, so
# the west columns are mirrored to face the centre. Columns start at the
# core's south edge; the band above them holds the control logic and the pins.
set macro_width [expr {[[[dict get $macros A1] getMaster] getWidth] / double($units)}]
set core_left $core_margin
set core_right [expr {$die - $core_margin}]
set column_x [dict create \
    outer_west $core_left \
    inner_west [expr {ceil(($core_left + $macro_width + $channel_width) / $site_width) * $site_width}] \
    inner_east [expr {floor(($core_right - 2 * $macro_width - $channel_width) / $site_width) * $site_width}] \
    outer_east [expr {$core_right - $macro_width}]]
set column_orientation {outer_west MY inner_west MY inner_east R0 outer_east R0}

# Set the inner columns' pins midway between two M5 tracks
# Each moves by less than one pitch, in the direction that keeps its channel
# between the channel width and 0.1 um more.
foreach {column orientation outer} {inner_west MY outer_west inner_east R0 outer_east} {
    set x [expr {round([dict get $column_x $column] * $units)}]
    set pin_x [expr {$orientation eq "MY" ? $x + [$bank_master getWidth] - $pin_centre : $x + $pin_centre}]
    set off [expr {($pin_x - $track_origin - $track_step / 2) % $track_step}]
    set east [expr {($track_step - $off) % $track_step}]
    set channel [expr {$column eq "inner_west" ?
        $x - round([dict get $column_x $outer] * $units) - [$bank_master getWidth] :
        round([dict get $column_x $outer] * $units) - $x - [$bank_master getWidth]}]
    set widen [expr {$column eq "inner_west" ? $east : $off}]
    if {$channel + $widen <= round(($channel_width + 0.1) * $units)} {
        set x [expr {$column eq "inner_west" ? $x + $east : $x - $off}]
    } else {
        set x [expr {$column eq "inner_west" ? $x - $off : $x + $east}]
    }
    dict set column_x $column [expr {double($x) / $units}]
}

# Keep macro edges on the rows and the pins on the M4 tracks
set macro_grid 2.16
set column_top [dict create]
foreach {column roles} $macro_columns {
    set y $core_margin
    foreach role [lreverse $roles] {
        set inst [dict get $macros $role]
        set height [expr {[[$inst getMaster] getHeight] / double($units)}]
        set y [expr {ceil($y / $macro_grid) * $macro_grid}]
        place_macro -macro_name [$inst getName] -location [list [dict get $column_x $column] $y] \
            -orientation [dict get $column_orientation $column] -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + $height + 2 * $macro_halo_y}]
        puts "floorplan: $role [$inst getName] in $column at [dict get $column_x $column] [expr {[[$inst getBBox] yMin] / double($units)}]"
    }
    dict set column_top $column [expr {$y - 2 * $macro_halo_y}]
}

# Keep-outs
# Every bank gets a halo, which cuts the rows around it. The channels stay
# free of cells for the outer banks' wires, which leave their pins there: the
# rows in them are removed and the placer is blocked there too.
set halo_x [expr {round($macro_halo_x * $units)}]
set halo_y [expr {round($macro_halo_y * $units)}]
foreach inst [dict values $macros] {
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set channels [list \
    [expr {[dict get $column_x outer_west] + $macro_width}] [dict get $column_x inner_west] \
        [expr {min([dict get $column_top outer_west], [dict get $column_top inner_west])}] \
    [expr {[dict get $column_x inner_east] + $macro_width}] [dict get $column_x outer_east] \
        [expr {min([dict get $column_top inner_east], [dict get $column_top outer_east])}]]
foreach {left right top} $channels {
    set box [list [expr {round($left * $units)}] [expr {round($core_margin * $units)}] \
        [expr {round($right * $units)}] [expr {round(($top + $macro_halo_y) * $units)}]]
    foreach row [$chip getRows] {
        set area [$row getBBox]
        if {[$area xMin] >= [lindex $box 0] && [$area xMax] <= [lindex $box 2] && [$area yMin] < [lindex $box 3]} {
            odb::dbRow_destroy $row
        }
    }
    odb::dbBlockage_create $chip {*}$box
}

# Check the banks against the core and each other's halos
flow_check_macros

# Swap in the scan flops and put every clock gate's test input on scan_en
scan_swap $scan_exclude scan_en
scan_connect_gates scan_en

# Taps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins
# Every signal pin sits on the north edge, which faces the top's channel.
# West to east: the syndrome input feeds the loader, the clock, reset and
# clock request sit at the middle above the tree's root, and the register and
# correction ports sit at the east beside the candidate store.
set pin_total 0
foreach {group patterns} $pin_groups {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    dict set pin_names $group $names
    incr pin_total [llength $names]
}
set edge_start [expr {$core_margin + $macro_width}]
set edge_length [expr {$die - 2 * $edge_start}]
set at $edge_start
foreach {group patterns} $pin_groups {
    set names [dict get $pin_names $group]
    set span [expr {$edge_length * [llength $names] / $pin_total}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $at [expr {$at + $span}]]
    set_io_pin_constraint -pin_names $names -group -order
    set at [expr {$at + $span}]
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance $edge_start

# Power grid
source $root/flow/bpd_partition/pdn.tcl

# Stop at a loose supply pin
flow_check_supplies floorplan

flow_report floorplan
flow_save floorplan
