# Cells that the routed ECO adds by hand

# The kit's pin slew limit (ps)
set signal_slew_limit 320

proc hold_misses {margin} {
  # Hold endpoints under the margin at either corner, worst first
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {![dict exists $pins $name]} {
      dict set pins $name [get_property $end slack]
    }
  }
  return $pins
}

proc delay_hold_misses {margin master setup_floor} {
  # Put a delay cell at each register input left under the hold margin
  # repair_timing -hold can leave endpoints (RSZ-0064): in run route-4 it left
  # tone_tdata[9] to u_core/sample_q[9] at -5.3 ps at the fast corner with
  # 214 ps of setup to spare. A delay cell at the D pin delays that pin
  # alone, where the port's net may feed others. The cell and its net are
  # made in odb, as insert_buffer crashed while naming a buffer in the
  # clock tree repair (run route-4).
  global hold_delays
  if {![info exists hold_delays]} {
    set hold_delays 0
  }
  set block [ord::get_db_block]
  set added 0
  set left {}
  dict for {name slack} [hold_misses $margin] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
      lappend left $name
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $setup_floor} {
      puts [format "flow: note: %s misses hold by %.1f ps with %s ps of setup, no delay cell" $name [expr {$margin - $slack}] $setup]
      lappend left $name
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set cell_name hold_delay_[incr hold_delays]
    incr added
    set cell [make_cell $master $cell_name [$inst getLocation]]
    set cell_net [odb::dbNet_create $block ${cell_name}_net]
    $iterm disconnect
    $iterm connect $cell_net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $cell_net
    puts [format "flow: %s at %s (hold %.1f ps, setup %.1f ps)" $master $name $slack $setup]
  }
  return [list $added $left]
}

proc wire_slew_nets {limit length} {
  # Signal nets of at least length um with a load pin over limit ps
  # Nets are read from the timer, whose pins need no name lookup.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set box [$db_net getTermBBox]
    if {[$box dx] + [$box dy] < $length * $dbu} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        break
      }
      if {[get_property $pin slew_max] > $limit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc repair_wire_slews {limit margin length split} {
  # Split the wires of nets whose far loads see too much slew
  # repair_design judges a net by its driver's slew. In build clean-67c43ac a
  # BUFx2 drove ten crossbar gates 155 um along the strip, and AO21x1 gates
  # single loads 76 to 82 um away: the driver pins met the 320 ps limit, and
  # the wire took the far pins to 340 to 379 ps at the slow corner after the
  # detailed route (427 ps at sign-off, run signoff-7), in every stage from
  # the tree on. Each net of at least length um with a load over the limit
  # less the margin is repaired on its own with a maximum wire length of
  # split um, which puts buffers along it.
  set nets [wire_slew_nets [expr {$limit - $margin}] $length]
  foreach net $nets {
    rsz::repair_net_cmd $net [sta::distance_ui_sta $split] $margin $margin
  }
  puts "flow: [llength $nets] nets with a load over [expr {$limit - $margin}] ps split at $split um: [lmap net $nets {get_full_name $net}]"
  set left [wire_slew_nets [expr {$limit - $margin}] $length]
  puts "flow: [llength $left] such nets left: [lmap net $left {get_full_name $net}]"
}
