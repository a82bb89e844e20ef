# Deliberate test bug: one spare group missing

set database $::env(FAULT_DB)
set group $::env(FAULT_GROUP)

# Delete the group's cells and tie net
read_db $database
set chip [ord::get_db_block]
set net [$chip findNet spare_${group}_tie]
if {$net ne "NULL"} { $net setDoNotTouch 0 }
set deleted 0
foreach inst [$chip getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr deleted
    }
}
if {$net ne "NULL"} { odb::dbNet_destroy $net }
if {$deleted == 0} {
    puts "fault: no cell of spare group $group in $database"
    exit 1
}

# Write a new file, so that a linked original stays as it was
write_db $database.fault
file rename -force $database.fault $database
puts "fault: $deleted cells of spare group $group deleted from $database"
