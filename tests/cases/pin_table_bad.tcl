# Faulty pins for make pin-table-bad, planted in memory before the pin table runs on the session's block

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port without a pin shape
set bterm [$block findBTerm eg_tlast]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
puts "pin shape removed: eg_tlast"

# Pin moved off the west edge
# The shape keeps its layer and size and moves 5 um into the die.
set bterm [$block findBTerm car2_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set shape [list [expr {[$box xMin] + 5 * $dbu}] [$box yMin] [expr {[$box xMax] + 5 * $dbu}] [$box yMax]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$shape
$pin setPlacementStatus PLACED
puts "pin shape moved off the edge: car2_valid"

# Port of no interface
# It stands on the west edge at y 10 um, below every carrier pin.
set net [odb::dbNet_create $block spare_in]
set bterm [odb::dbBTerm_create $net spare_in]
$bterm setIoType INPUT
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 0 [expr {10 * $dbu}] $width [expr {10 * $dbu + $height}]
$pin setPlacementStatus PLACED
puts "port of no interface: spare_in"

source scripts/pin_table.tcl
