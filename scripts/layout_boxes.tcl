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

# Read the spares and nets of an ECO, if the database is an ECO's
set used [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set table [open $::env(USED_SPARES)]
  foreach line [split [read $table] "\n"] {
    if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
      dict set used [lindex [split $line "\t"] 0] 1
    }
  }
  close $table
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
  } elseif {[dict exists $used $name]} {
    set kind used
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

# Write the wire segments of the nets that an ECO routed
if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
  set list [open $::env(ECO_NETS)]
  set decoder [odb::dbWireDecoder]
  foreach name [split [string trim [read $list]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "layout_boxes: no net $name"
    }
    # A net left with one pin, such as a tie that lost its load, has no wire
    if {[$net getWire] eq "NULL"} {
      if {[$net getITermCount] + [$net getBTermCount] >= 2} {
        error "layout_boxes: net $name is not routed"
      }
      continue
    }
    $decoder begin [$net getWire]
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last] && $last ne $point} {
          puts $channel "wire [join $last] [join $point]"
          dict incr counts wire
        }
        set last $point
      }
    }
  }
  close $list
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
