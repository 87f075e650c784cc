# Missing and moved pins for the pin map

# Take away the pin of pwr_ack and move tap_tdata[5] from the east edge to
# the west edge, and write the result as a database that pin_map.tcl must
# reject with both faults named.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Remove the pin of pwr_ack
set removed 0
set bterm [$block findBTerm pwr_ack]
if {$bterm ne "NULL"} {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
    incr removed
  }
}
puts "pin_map_faults: removed $removed pins of pwr_ack"

# Move tap_tdata[5] to the west edge, same layer and height
set moved 0
set bterm [$block findBTerm {tap_tdata[5]}]
if {$bterm ne "NULL"} {
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y1 [$box yMin]
    set y2 [$box yMax]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [$die xMin] $y1 [expr {[$die xMin] + $width}] $y2
    $pin setPlacementStatus PLACED
    incr moved
  }
}
puts "pin_map_faults: moved $moved pins of tap_tdata\[5\] to the west edge"

# Stop if a fault was not planted, so that the case cannot pass by accident
if {$removed != 1 || $moved != 1} {
  puts "pin_map_faults: expected one pin of each port"
  exit 1
}
write_db $::env(BAD_DATABASE)
puts "pin_map_faults: wrote $::env(BAD_DATABASE)"
