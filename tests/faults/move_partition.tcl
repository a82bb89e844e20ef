# Deliberate test bug: partition out of its row

set database $::env(FAULT_DB)
set name $::env(FAULT_INSTANCE)
set microns $::env(FAULT_MICRONS)

# Move the partition east
read_db $database
set block [ord::get_db_block]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    puts "fault: no instance $name in $database"
    exit 1
}
# A fixed instance cannot move, so free it for the move and fix it again
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + round($microns * [$block getDbUnitsPerMicron])}] $y
$inst setPlacementStatus $status

# Write a new file, so that a linked original stays as it was
write_db $database.fault
file rename -force $database.fault $database
puts "fault: $name moved $microns um east in $database"
