# Synthesis with gatesyn

source $::env(FLOW_ROOT)/flow/common/kit.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $::env(SYNTH_THREADS)

# Read the SS views, standard cells first since they set the units
read_liberty [kit_libs SS]
read_liberty $kit_macro_libs
set extra_libs [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]
foreach lib $extra_libs { read_liberty $lib }
set extra_lefs [expr {[info exists ::env(SYNTH_EXTRA_LEFS)] ? $::env(SYNTH_EXTRA_LEFS) : ""}]
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs {*}$kit_macro_lefs {*}$extra_lefs

# Bar cells; scan flops come in after the floorplan
set_dont_use [concat $kit_dont_use {SDF*}]

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep instantiated gates, and infer more where they pay
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -min_bits 8

# Keep units apart for per-unit counts and for placement by name; where the
# floorplan places units by name, keep their borders whole
if {$::env(SYNTH_ACROSS)} {
    set_keep_hierarchy -all -min_size $::env(SYNTH_KEEP_SIZE) -across
} else {
    set_keep_hierarchy -all -min_size $::env(SYNTH_KEEP_SIZE)
}

# Read the design
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set rtl_options [list -top $top]
foreach box $blackboxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells_by_module.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv
write_hints $out/hints

# Netlist
write_netlist -flat -paths $out/synth.v
