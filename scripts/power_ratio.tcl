# Standard-cell power of one run

set root $::env(FLOW_ROOT)
set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set result $::env(POWER_RESULT)
source $root/flow/common/kit.tcl

# Read the kit views and the hardened blocks below this level
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(POWER_BLOCK_LEFS)] { read_lef $lef }
foreach lib [concat [kit_libs $corner] $kit_macro_libs $::env(POWER_BLOCK_LIBS)] { read_liberty $lib }

# Read the layout and its functional constraints
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set out [open $result.clocks w]
foreach clock [all_clocks] {
    puts $out "[get_name $clock] [get_property $clock period]"
}
close $out

# Drop the clocks, keeping loads and drivers
# A pin in a clock network takes the clock's full rate in place of its
# annotated activity, so gated and stopped clocks would count as running.
# The dump holds the clock toggles of the run at the core period.
delete_clock [all_clocks]

# Extract the routed wires, unless a session before did
# The extraction reaches power analysis only through a SPEF file.
if {![file exists $::env(POWER_SPEF)]} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $::env(POWER_SPEF)
}
read_spef $::env(POWER_SPEF)

# Annotate the run's activity
puts "power: $level, activity $::env(POWER_ACTIVITY) under $::env(POWER_SCOPE)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $result.annotation
report_activity_annotation

# List the macros and hardened blocks by their LEF class
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
if {[llength $macros] == 0} {
    set out [open $result.macros w]
    puts $out {[]}
    close $out
} else {
    report_power -instances [get_cells $macros] -format json -digits 6 > $result.macros
}

# Report the groups
report_power -digits 4
report_power -format json -digits 6 > $result.groups
puts "power: wrote $result.groups"
