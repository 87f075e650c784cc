# Placed instance boxes for the layout picture

read_db $::env(DATABASE)
set block [ord::get_db_block]
set channel [open $::env(BOXES) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write the always-on region outline
set region [$block findRegion PD_AON]
if {$region eq "NULL"} {
  error "layout_boxes: no PD_AON region in $::env(DATABASE)"
}
foreach box [$region getBoundaries] {
  puts $channel "region [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write one box per instance, tagged by its kind
# Spare cells, clamps and the controller are told apart by their names. Buffers that repair put under a clamp's name are not clamps.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
    continue
  } elseif {[regexp {(^|/)spare_} $name]} {
    set kind spare
  } elseif {[regexp {^u_clamp_\w+/.*u_and$} $name]} {
    set kind clamp
  } elseif {[string match "u_aon/*" $name]} {
    set kind controller
  } elseif {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_AON"} {
    set kind aon
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  dict incr counts $kind
}

# Write the pins of the tap bus and the power handshake
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "tap_*" $name] && ![string match "pwr_*" $name]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"
      dict incr counts pin
    }
  }
}
close $channel
puts "layout_boxes: [join [lmap {kind count} $counts {list $kind $count}] {, }]"
puts "layout_boxes: wrote $::env(BOXES)"
