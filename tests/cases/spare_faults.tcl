# Planted faults for the spare check

foreach name {DATABASE FAULT BAD_DATABASE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare_faults: $name is not set"
    exit 1
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set fault $::env(FAULT)
puts "spare_faults: planting $fault"

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "spare_faults: no spare $name"
    exit 1
  }
  return $inst
}

# Lift dont_touch only while the fault is planted
# odb refuses to change a dont_touch cell, and the restored flag keeps the
# planted fault the only one that the check can find.
switch $fault {
  floating {
    # Leave input B of a NAND2 in the lane group open
    set inst [spare u_core/spare_lanes_05_nand_0]
    set net [[$inst findITerm B] getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    [$inst findITerm B] disconnect
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    puts "spare_faults: u_core/spare_lanes_05_nand_0/B left floating"
  }
  outside {
    # Move an always-on NOR2 5 um west of the always-on region
    set inst [spare spare_aon_00_nor_1]
    set aon_x1 [[odb::dbIntProperty_find $block aon_x1] getValue]
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    $inst setLocation [expr {$aon_x1 - round(5.0 * [$block getDbUnitsPerMicron])}] $y
    $inst setDoNotTouch 1
    puts "spare_faults: spare_aon_00_nor_1 moved to the switched side of the region edge"
  }
  default {
    puts "spare_faults: unknown fault $fault"
    exit 1
  }
}

write_db $::env(BAD_DATABASE)
puts "spare_faults: wrote $::env(BAD_DATABASE)"
exit 0
