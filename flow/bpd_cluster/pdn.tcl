# bpd_cluster power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and M5/M6 straps feed the top's own cells. M7 straps cross every
# partition and take its M6 supply pins; M8 and M9 carry power alone, with
# the M9 straps under the bumps as the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0
# M8 and M9 are as dense as their spacing allows: M9 has 0.4 ohm a square,
# and each bump of a rail feeds about 5,000 um2 at full load.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider via spacing above M6 than pdngen's arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition grid: M7 straps down onto each partition's M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {bpd_partition} \
    -halo [list $partition_halo_x $partition_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
