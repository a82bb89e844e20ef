# ASAP7 kit files

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# Threshold flavours, RVT first
set kit_flavours {R L SL}
set kit_flavour_names {R RVT L LVT SL SLVT}

# Technology and cells
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach flavour $kit_flavours {
    lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty of one corner (SS, TT or FF) for every flavour
proc kit_libs {corner} {
    global kit_lib_dir kit_flavours kit_flavour_names
    set files {}
    foreach flavour $kit_flavours {
        set vt [dict get $kit_flavour_names $flavour]
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        lappend files [glob $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    return $files
}

# Macros of the partition
set kit_macros {fakeregfile_128x64 fakeram7_256x32}
set kit_macro_lefs [lmap macro $kit_macros { set _ $kit_dir/lef/$macro.lef }]
set kit_macro_libs [lmap macro $kit_macros { set _ $kit_lib_dir/$macro.lib }]

# Placement and routing
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_rc $kit_dir/setRC.tcl

# Cells barred everywhere
# The platform bars the fractional drive strengths to ease congestion, and
# DFFHQx4 and DFFLQx4 have no scan twin. Flops, latches and clock gates stay
# RVT, so that the clock tree and the hold margins see one flavour.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
foreach pattern {DFF* SDF* DHL* DLL* ICG*} {
    lappend kit_dont_use ${pattern}_ASAP7_75t_L ${pattern}_ASAP7_75t_SL
}

# Buffer at each port; repairs leave port buffers as they are, so it is
# strong enough for the channel wires beyond the pin.
set kit_port_buffer BUFx4_ASAP7_75t_R
