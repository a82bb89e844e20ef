# bpd_partition timing views

# Write the views from the functional constraints without port drivers:
# write_timing_model would count a driver into every arc.
set ::ideal_port_drivers 1
source [file join [file dirname [info script]] func.sdc]
