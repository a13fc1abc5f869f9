# Floorplan fault: one south-edge pin shifted by a track off the pin pitch
set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
set pin_name tone_valid
set shift 0.48

read_db $source
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm $pin_name] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set step [expr {round($shift * [$block getDbUnitsPerMicron])}]
set x1 [expr {[$box xMin] + $step}]
set x2 [expr {[$box xMax] + $step}]
set y1 [$box yMin]
set y2 [$box yMax]

odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
puts "moved $pin_name by $shift um to x [expr {double($x1 + $x2) / 2 / [$block getDbUnitsPerMicron]}] um"

file mkdir [file dirname $target]
write_db $target
