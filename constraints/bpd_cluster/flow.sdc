# bpd_cluster layout constraints

source [file join [file dirname [info script]] func.sdc]

# Free scan_en in layout so that its fan-out to the clock gates and scan
# flops is buffered and the shift paths get hold repair. Sign-off holds it by
# case analysis in each mode. It changes only between shift and capture,
# with idle cycles around, so it is bounded by the shift period: the bound
# only steers the buffer tree across the die.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
