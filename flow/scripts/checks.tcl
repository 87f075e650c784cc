# Stage checks

proc flow_fail {message} {
  puts "flow: FAIL $message"
  exit 1
}

proc strict_queries {state} {
  # Turn an object query that finds nothing into an error
  namespace eval ::strict {}
  foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
    if {$state eq "on"} {
      rename ::$command ::strict::$command
      proc ::$command {args} [string map [list COMMAND $command] {
        set found [::strict::COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
          flow_fail "constraint matches nothing: COMMAND $args"
        }
        return $found
      }]
    } else {
      rename ::$command ""
      rename ::strict::$command ::$command
    }
  }
}

proc check_constraints {} {
  # Fail on an unconstrained endpoint, an unclocked register or a missing port delay
  puts "flow: checking constraints"
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]
  if {!$clean} {
    flow_fail "check_setup reports the items above"
  }
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {} {
  # Fail on a macro that is unplaced, off the grid, outside the core or overlapping another
  puts "flow: checking macros"
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set macros [sram_instances]
  if {[llength $macros] != $::sram_count} {
    flow_fail "found [llength $macros] $::sram_master instances, expected $::sram_count"
  }
  set boxes {}
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$x1 % $grid || $y1 % $grid} {
      flow_fail "macro $name at $x1 $y1 is off the manufacturing grid"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        flow_fail "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
}

proc check_supplies {{grid ""}} {
  # Fail on a supply pin without a supply net, or a supply net without a grid
  # With grid "shapes" the grid is checked alone, with "cells" the placed
  # cells must reach it too.
  puts "flow: checking supplies"
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no [string tolower $type] net"
        }
        incr open
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are unconnected"
  }
  if {$grid ne ""} {
    foreach name {VDD_AON VDD_SW VSS} {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        flow_fail "supply net $name has no grid"
      }
      set options [expr {$grid eq "shapes" ? "-floorplanning" : ""}]
      if {[catch {check_power_grid -net $name {*}$options} message]} {
        flow_fail "check_power_grid on $name: $message"
      }
    }
  }
}

proc instance_domain {inst} {
  # Return PD_AON or PD_SW from the group, or else from the name
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  if {[string match "u_core/*" [$inst getName]]} {
    return PD_SW
  }
  return PD_AON
}

proc connect_supplies {} {
  # Connect every supply pin to its domain's rail
  set block [ord::get_db_block]
  foreach {name type} {VDD_AON POWER VDD_SW POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    set nets($name) $net
  }
  set rail(PD_AON) $nets(VDD_AON)
  set rail(PD_SW) $nets(VDD_SW)
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        $iterm connect $rail([instance_domain $inst])
      } elseif {$type eq "GROUND"} {
        $iterm connect $nets(VSS)
      }
    }
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc sink_domains {net} {
  # Domains of the cells that a net reaches, through cells that join no domain yet
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getGroup] ne "NULL"} {
      lappend found [[$inst getGroup] getName]
    } else {
      lappend found {*}[sink_domains [output_net $inst]]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found PD_AON
  }
  return [lsort -unique $found]
}

proc source_domain {net} {
  # Domain of the cell that drives a net, through cells that join no domain yet
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[$inst getGroup] ne "NULL"} {
        return [[$inst getGroup] getName]
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [source_domain [$input getNet]]
        }
      }
    }
  }
  return PORT
}

proc assign_new_cells {} {
  # Put every cell that the flow added into a domain
  # A buffer takes the domain of the cell that drives it. One driven by a port
  # is always on unless everything that it reaches is switched, and a tie cell
  # goes with its loads.
  set block [ord::get_db_block]
  set groups(PD_AON) [$block findGroup PD_AON]
  set groups(PD_SW) [$block findGroup PD_SW]
  set aon_x1 [[odb::dbIntProperty_find $block aon_x1] getValue]
  set added {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL"} {
      lappend added $inst
    }
  }
  set assigned {}
  foreach inst $added {
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set reached [sink_domains [output_net $inst]]
    if {$input eq "NULL" && [llength $reached]} {
      set domain [expr {$reached eq "PD_SW" ? "PD_SW" : "PD_AON"}]
    } elseif {$input eq "NULL"} {
      lassign [$inst getLocation] x y
      set domain [expr {$x >= $aon_x1 ? "PD_AON" : "PD_SW"}]
    } else {
      set domain [source_domain $input]
      if {$domain eq "PORT"} {
        set domain [expr {[sink_domains [output_net $inst]] eq "PD_SW" ? "PD_SW" : "PD_AON"}]
      }
    }
    lappend assigned [list $inst $domain]
  }
  set moved 0
  foreach item $assigned {
    lassign $item inst domain
    $groups($domain) addInst $inst
    dict incr counts $domain
    incr moved [move_to_side $inst $domain]
  }
  if {[llength $assigned]} {
    puts "flow: new cells by domain: $counts, $moved moved to their side"
  }
  connect_supplies
}

proc move_to_side {inst domain} {
  # Move a cell across the domain boundary to its own side, keeping its row
  # The port buffers start at their pins, and an always-on one by a west pin
  # lies some 1,800 sites from its region, past the legalizer's search window
  # of 500. Left there, the legalizer put the buffer of tone_tready in the
  # region's south corner, 230 um from its row.
  set block [ord::get_db_block]
  set aon_x1 [[odb::dbIntProperty_find $block aon_x1] getValue]
  set gap [expr {round($::aon_gap * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$domain eq "PD_AON"} {
    set new_x [expr {min(max($x, $aon_x1), [$core xMax] - $width)}]
  } else {
    set new_x [expr {min($x, $aon_x1 - $gap - $width)}]
  }
  if {$new_x == $x} {
    return 0
  }
  $inst setLocation $new_x $y
  return 1
}

proc report_placement_timing {name} {
  # Write the setup report of this stage
  estimate_parasitics -placement
  set file $::env(FLOW_BUILD)/reports/$name.timing.rpt
  file mkdir [file dirname $file]
  report_wns > $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded >> $file
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $file
  report_worst_slack -max
  report_wns
  report_tns
  puts "flow: timing report in $file"
}

proc vt_counts {} {
  # Count standard cells by threshold voltage flavour
  set counts {SL 0 L 0 R 0 total 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    dict incr counts total
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc report_vt_share {} {
  # Print the share of each threshold voltage flavour
  set counts [vt_counts]
  set total [dict get $counts total]
  foreach {flavour name} {SL SLVT L LVT R RVT} {
    puts [format "flow: %s %d cells (%.1f%%)" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  return [expr {double([dict get $counts SL]) / $total}]
}

proc detach_group {name} {
  # Take a domain group apart, keeping its region and members
  set group [[ord::get_db_block] findGroup $name]
  set members {}
  foreach inst [$group getInsts] {
    lappend members $inst
  }
  set item [list $name [$group getRegion] $members]
  odb::dbGroup_destroy $group
  return $item
}

proc restore_group {item} {
  # Rebuild a group that detach_group took apart
  lassign $item name region members
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

proc physical_masters {} {
  # Names of the masters without signal pins, such as taps and fillers
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
