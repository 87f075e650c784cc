# Static IR helpers

proc write_bump_sources {name file supply_volts} {
  # Write a rail's bump sources and return their centres
  # Every pin box of a supply port is one bump's landing on one M9 strap, and
  # becomes a source of its own width.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set volts [expr {$name eq "VSS" ? 0.0 : $supply_volts}]
  set bumps {}
  set channel [open $file w]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        lappend bumps [list $x $y]
      }
    }
  }
  close $channel
  if {![llength $bumps]} {
    flow_fail "$name has no bump pins, so its grid has no source"
  }
  puts "flow: $name fed at [llength $bumps] sources from $file"
  return $bumps
}

proc write_map_setup {file supply_volts} {
  # Record the outline and supply for the maps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set channel [open $file w]
  puts $channel "die_width [expr {[$die xMax] / double($dbu)}]"
  puts $channel "die_height [expr {[$die yMax] / double($dbu)}]"
  puts $channel "supply $supply_volts"
  close $channel
}
