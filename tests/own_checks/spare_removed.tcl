# Floorplan fault: one spare cell removed from the routed database
set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
set name spare_0_0_cell_3

read_db $source
set block [ord::get_db_block]
set inst [$block findInst $name]
if {$inst eq "NULL"} { error "no instance $name" }
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $inst
puts "removed $name"
write_db $target
