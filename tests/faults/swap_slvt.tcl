# Deliberate test bug: too many SLVT cells

set database $::env(FAULT_DB)
set wanted $::env(FAULT_CELLS)

# Swap logic cells to their SLVT masters
read_db $database
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {$swapped >= $wanted} break
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || ![regexp {^(\w+)_ASAP7_75t_[RL]$} $master -> base]} continue
    set slvt [$db findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} { incr swapped }
}
if {$swapped < $wanted} {
    puts "fault: only $swapped of $wanted cells swapped"
    exit 1
}

# Write a new file, so that a linked original stays as it was
write_db $database.fault
file rename -force $database.fault $database
puts "fault: $swapped cells swapped to SLVT in $database"
