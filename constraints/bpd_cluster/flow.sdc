# bpd_cluster layout constraints

source [file join [file dirname [info script]] func.sdc]

# Free scan_en in layout so that its fan-out to the clock gates is timed and
# buffered. Sign-off holds it by case analysis in each mode. It changes only
# between shift and capture, with idle cycles around, so it gets no outside
# delay here: the bound only steers the buffer tree across the die.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside 0 [get_ports scan_en]
