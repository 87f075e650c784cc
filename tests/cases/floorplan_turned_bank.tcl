# Turned bank for the floorplan check

# Turn bank 1 so that its pins face east, away from the channel, take away
# its keep-out blockage, and write the result as a database that
# check_floorplan must reject.
read_db $::env(DATABASE)
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_bank\\?\[1\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    puts "turning [$inst getName] from [$inst getOrient]"
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MX" ? "R180" : "MY"}]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    incr turned
    foreach blockage [[ord::get_db_block] getBlockages] {
      set b [$blockage getBBox]
      if {[$b xMin] <= [$box xMin] && [$b xMax] >= [$box xMax] && [$b yMin] <= [$box yMin] && [$b yMax] >= [$box yMax]} {
        puts "removing the blockage over [$inst getName]"
        odb::dbBlockage_destroy $blockage
      }
    }
  }
}

# Stop if there was no bank to turn, so that the case cannot pass by accident
if {$turned != 1} {
  puts "floorplan_turned_bank: turned $turned banks, expected 1"
  exit 1
}
write_db $::env(BAD_DATABASE)
