# bpd_partition layout constraints

source [file join [file dirname [info script]] func.sdc]

# Free scan_en in layout so that the shift paths between scan flops are timed
# at the functional clock and get hold repair. Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max $channel_share [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
