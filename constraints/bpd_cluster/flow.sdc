# bpd_cluster layout constraints

source [file join [file dirname [info script]] func.sdc]

# Free scan_en in layout so that its fan-out to the clock gates and scan
# flops is buffered and the shift paths get hold repair. Sign-off holds it by
# case analysis in each mode, and shift.sdc times the chains at the shift
# period. Here the enable and the chains are bounded by that period only, so
# that placement and repair do not chase die-wide shift paths at the core
# period; hold is still checked on every one of them.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
set_max_delay 10000 -to [get_ports {scan_out[*]}]
set shift_pins [concat [get_pins -quiet */SI] [get_pins -quiet scan_lockup*/D] [get_pins -quiet {u_part*/scan_in[*]}]]
if {[llength $shift_pins]} {
    set_max_delay 10000 -to $shift_pins
}
