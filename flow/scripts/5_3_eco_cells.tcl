# Cells that the routed ECO adds by hand

proc make_cell {master name location} {
  # Create a placed cell of the given master, or fail
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    flow_fail "a cell named $name exists already"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    flow_fail "cannot create $name of $master"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_buffers {} {
  # Buffers whose input a tie cell drives, each with that tie cell
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          lappend pairs [list $inst [$driver getInst]]
        }
      }
    }
  }
  return $pairs
}

proc replace_tie_buffers {} {
  # Give each pin behind a tie cell's buffer a tie cell of its own
  # Synthesis put a BUFx2 behind some tie cells, whose output ran to the same
  # gate of four banks along the strip: 367 ps of slew at the slow corner on
  # route-4's final database (run signoff-4), since repair_design leaves
  # constant nets alone. Each such buffer goes, and each pin that it drove
  # gets a tie cell of the same value beside it, as the placement repair
  # gives every other tied pin. A buffer that drives a port stays.
  set block [ord::get_db_block]
  set buffers 0
  set ties 0
  foreach pair [tie_buffers] {
    lassign $pair buffer tie
    set output [output_net $buffer]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      puts "flow: note: [$buffer getName] drives a port and stays"
      continue
    }
    set tie_master [[$tie getMaster] getName]
    set tie_output ""
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_output [$mterm getName]
      }
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach load $loads {
      set name "[$buffer getName]_tie[incr ties]"
      set cell [make_cell $tie_master $name [[$load getInst] getLocation]]
      set net [odb::dbNet_create $block ${name}_net]
      $load disconnect
      $load connect $net
      [$cell findITerm $tie_output] connect $net
    }
    # The buffer and its output net go, and the tie cell too if nothing else
    # hangs on it.
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    if {[llength [$input getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $input
    }
    incr buffers
  }
  puts "flow: $buffers buffers behind tie cells replaced by $ties tie cells, [llength [tie_buffers]] left"
}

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
