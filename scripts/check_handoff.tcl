# Hand-off read-back

source [file join [file dirname [info script]] .. flow scripts open.tcl]
set step $::env(STEP)
set corner_tags {ss _SS_ tt _TT_ ff _FF_}
set power_layers {M8 M9}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set failures 0

proc fail {check message} {
  puts "handoff-check: FAIL $check: $message"
  incr ::failures
}

proc pass {check message} {
  puts "handoff-check: PASS $check: $message"
}

proc finish {} {
  if {$::failures} {
    puts "handoff-check: $::step found $::failures faults"
    exit 1
  }
  puts "handoff-check: $::step passed"
  exit 0
}

proc plain {name} {
  # Drop the escapes that a netlist reader leaves in instance names
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc box_text {layer box} {
  return [list $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc instance_supply {inst} {
  # Name the net on an instance's power pin
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "none" : [$net getName]}]
    }
  }
  return none
}

proc read_kit_views {{corner ""}} {
  # Read the kit and SRAM layouts and one corner's timing
  foreach file $::lef_files {
    read_lef $file
  }
  if {$corner eq ""} {
    return
  }
  source $::platform_dir/liberty_suppressions.tcl
  foreach file [string map [list _SS_ [dict get $::corner_tags $corner]] $::liberty_files] {
    read_liberty $file
  }
}

proc comparison_constraints {sdc} {
  # Take the clocks, case analysis and loads of the mode's SDC
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^(create_clock|set_propagated_clock|set_case_analysis|set_load) } $line]} {
      uplevel #0 $line
    }
  }

  # Launch and capture every port at an ideal clock edge
  # This is how write_timing_model measures each arc, so the flat layout and
  # the view see the same paths.
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
}

proc port_slacks {{scene ""}} {
  # Worst setup and hold slack of the paths from each input and to each output
  set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$options]
      if {[llength $ends]} {
        dict set slacks "$name $delay" [format %.3f [get_property [lindex $ends 0] slack]]
      } else {
        dict set slacks "$name $delay" none
      }
    }
  }
  return $slacks
}

switch $step {
  reference {
    # Record the facts of the final database that the views must agree with
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set ports {}
    foreach bterm [$block getBTerms] {
      set boxes {}
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend boxes [box_text [[$box getTechLayer] getName] $box]
        }
      }
      dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $boxes]
    }

    # Record the supply straps on M8 and M9
    set straps {}
    foreach name {VDD_AON VDD_SW VSS} {
      dict set straps $name {}
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in $power_layers} {
            dict lappend straps $name [box_text [[$box getTechLayer] getName] $box]
          }
        }
      }
    }

    # Record every instance with its master and supply
    set physical [physical_masters]
    set lines {}
    set logic 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni $physical} {
        incr logic
      }
      lappend lines [list [plain [$inst getName]] $master [instance_supply $inst]]
    }
    set channel [open $::env(INSTANCES) w]
    puts $channel [join $lines \n]
    close $channel

    set channel [open $::env(REFERENCE) w]
    puts $channel "set reference_die {[microns [$die dx]] [microns [$die dy]]}"
    puts $channel "set reference_ports {$ports}"
    puts $channel "set reference_straps {$straps}"
    puts $channel "set reference_physical {$physical}"
    close $channel
    puts "handoff-check: reference of [dict size $ports] ports, $logic logic and [llength $lines] placed instances in $::env(REFERENCE)"
    exit 0
  }

  netlist {
    source $::env(REFERENCE)
    set kind $::env(KIND)
    set sdc_files [expr {[info exists ::env(SDCS)] ? $::env(SDCS) : {}}]

    # Check that every SDC stands alone
    foreach file $sdc_files {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set sourced [regexp -all -line -inline {^\s*source\s.*$} $text]
      if {[llength $sourced]} {
        fail sdc "[file tail $file] sources another file: [lindex $sourced 0]"
      } elseif {[regexp -line {^\s*(exec|namespace|proc)\s} $text line]} {
        fail sdc "[file tail $file] holds Tcl beyond constraints: $line"
      } else {
        pass sdc "[file tail $file] sources no other file"
      }
    }

    # Link the netlist against the kit
    # The physical netlist is linked without timing views, because with
    # them the SRAMs' supply pins stay unconnected.
    if {$kind eq "logic"} {
      read_kit_views tt
    } else {
      read_kit_views
    }
    puts "handoff-check: reading $::env(NETLIST)"
    if {[catch {read_verilog $::env(NETLIST)
      link_design umbrine_rce} message]} {
      fail netlist "[file tail $::env(NETLIST)] does not link: $message"
      finish
    }

    # Compare the instances with the database
    # The logic netlist must hold every cell but the taps and fillers, and
    # the physical netlist every cell on the supply that the layout gives it.
    set expected {}
    set channel [open $::env(INSTANCES)]
    while {[gets $channel line] >= 0} {
      lassign $line name master supply
      if {$kind eq "physical"} {
        dict set expected $name "$master $supply"
      } elseif {$master ni $reference_physical} {
        dict set expected $name $master
      }
    }
    close $channel
    set extra {}
    set differ {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [plain [$inst getName]]
      set master [[$inst getMaster] getName]
      set found [expr {$kind eq "physical" ? "$master [instance_supply $inst]" : $master}]
      if {![dict exists $expected $name]} {
        lappend extra $name
        continue
      }
      if {[dict get $expected $name] ne $found} {
        lappend differ "$name is $found for [dict get $expected $name]"
      }
      dict unset expected $name
    }
    set missing [dict keys $expected]
    if {[llength $missing] || [llength $extra] || [llength $differ]} {
      fail netlist "[llength $missing] instances missing ([lrange $missing 0 4]), [llength $extra] not in the database ([lrange $extra 0 4]), [llength $differ] changed ([lrange $differ 0 4])"
    } elseif {$kind eq "physical"} {
      pass netlist "[llength [[ord::get_db_block] getInsts]] instances, each with the database's master and supply"
    } else {
      pass netlist "[llength [[ord::get_db_block] getInsts]] instances, each with the database's master, and no taps or fillers"
    }

    # Read each mode's SDC, failing on any query that matches nothing
    foreach file $sdc_files {
      set mode [lindex [split [file rootname [file tail $file]] _] end]
      foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
        rename ::$command ::strict_$command
        proc ::$command {args} [string map [list COMMAND $command] {
          set found [::strict_COMMAND {*}$args]
          if {[llength $found] == 0 && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
          }
          return $found
        }]
      }
      set status [catch {read_sdc -mode $mode $file} message]
      foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
        rename ::$command ""
        rename ::strict_$command ::$command
      }
      if {$status} {
        fail sdc "[file tail $file] does not read back: $message"
      } else {
        pass sdc "[file tail $file] reads back in mode $mode, every query matches"
      }
    }
    finish
  }

  flat {
    # Time the flat layout at one corner
    set corner $::env(CORNER)
    read_kit_views $corner
    read_verilog $::env(NETLIST)
    link_design umbrine_rce
    read_spef $::env(SPEF)

    # Check that the parasitics cover every net with a load
    # Unused inputs and the clock tree's dummy loads drive no load, so they
    # have no wire and no parasitics.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
      fail spef "no count of unannotated drivers in: $report"
    }
    set loaded {}
    set unread {}
    set listing 0
    foreach line [split $report \n] {
      set name [string trim $line]
      if {[string match "Found *" $name]} {
        set listing [string match "* unannotated drivers." $name]
        continue
      }
      if {!$listing || $name eq ""} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        lappend unread $name
        continue
      }
      if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    }
    if {[llength $unread]} {
      fail spef "[llength $unread] unannotated drivers are neither pins nor ports: [lrange $unread 0 4]"
    }
    if {[llength $loaded]} {
      fail spef "[file tail $::env(SPEF)] leaves [llength $loaded] drivers with loads unannotated at $corner: [lrange $loaded 0 4]"
    } elseif {[info exists unannotated]} {
      pass spef "[file tail $::env(SPEF)] annotates every driver with a load at $corner ($unannotated drivers without a load)"
    }
    if {$failures} {
      finish
    }

    comparison_constraints $::env(SDC)
    set slacks [port_slacks]
    set channel [open $::env(SLACKS) w]
    dict for {key slack} $slacks {
      puts $channel "$key $slack"
    }
    close $channel
    puts "handoff-check: flat slacks of [dict size $slacks] port checks at $corner"
    finish
  }

  abstract {
    source $::env(REFERENCE)
    lassign $reference_die die_width die_height

    # Read the abstract
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    if {[catch {read_lef -library $::env(LEF)} message]} {
      fail lef "[file tail $::env(LEF)] does not read: $message"
      finish
    }
    set master [[ord::get_db] findMaster umbrine_rce]
    if {$master eq "NULL"} {
      fail lef "[file tail $::env(LEF)] has no macro umbrine_rce"
      finish
    }

    # Check its class and size
    set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
    if {[$master getType] ne "BLOCK" || $size ne $reference_die} {
      fail lef "macro is [$master getType] of $size um, the die is $reference_die um"
    } else {
      pass lef "CLASS BLOCK, $die_width x $die_height um"
    }

    # Compare the pins with the database's ports
    set pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [box_text [[$box getTechLayer] getName] $box]
        }
      }
      dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $boxes]
    }
    set missing {}
    foreach name [dict keys $reference_ports] {
      if {![dict exists $pins $name]} {
        lappend missing $name
      }
    }
    set extra {}
    foreach name [dict keys $pins] {
      if {![dict exists $reference_ports $name]} {
        lappend extra $name
      }
    }
    if {[llength $missing] || [llength $extra]} {
      fail lef "pins missing: $missing, pins the database lacks: $extra"
    } else {
      pass lef "[dict size $pins] pins, one for each port"
    }

    # Check each signal pin against its port
    # Tones enter on the west edge, taps leave on the east edge and every
    # other signal is on the north edge, on M6 at the sides and M5 on top.
    set moved 0
    set counts {}
    dict for {name port} $reference_ports {
      lassign $port direction type boxes
      if {$type in {POWER GROUND} || ![dict exists $pins $name]} {
        continue
      }
      lassign [dict get $pins $name] lef_direction lef_type lef_boxes
      if {[string match tone_* $name]} {
        set edge west
        set layer M6
      } elseif {[string match tap_* $name]} {
        set edge east
        set layer M6
      } else {
        set edge north
        set layer M5
      }
      set placed 1
      foreach box $lef_boxes {
        lassign $box box_layer x1 y1 x2 y2
        set side [expr {$x1 == 0 ? "west" : $x2 == $die_width ? "east" : $y2 == $die_height ? "north" : $y1 == 0 ? "south" : "inside"}]
        if {$box_layer ne $layer || $side ne $edge} {
          set placed 0
        }
      }
      if {$lef_direction ne $direction || [lsort $lef_boxes] ne [lsort $boxes] || !$placed || ![llength $lef_boxes]} {
        if {$moved < 5} {
          fail lef "$name is $lef_direction at $lef_boxes, its port is $direction at $boxes on the $edge edge ($layer)"
        }
        incr moved
      }
      dict incr counts $edge
    }
    if {$moved} {
      fail lef "$moved signal pins differ from their ports"
    } else {
      pass lef "signal pins as placed, by edge: $counts"
    }

    # Check the supply pins are the M8 and M9 straps
    dict for {name straps} $reference_straps {
      if {![dict exists $pins $name]} {
        continue
      }
      set boxes [lindex [dict get $pins $name] 2]
      set layers {}
      foreach box $boxes {
        dict incr layers [lindex $box 0]
      }
      if {[lsort $boxes] ne [lsort $straps] || [lsort [dict keys $layers]] ne $power_layers} {
        fail lef "$name pins by layer: $layers, its straps are [llength $straps] shapes on M8 and M9"
      } else {
        pass lef "$name pins are its straps, by layer: $layers"
      }
    }

    # Check the obstructions
    set blocked {}
    foreach box [$master getObstructions] {
      dict incr blocked [[$box getTechLayer] getName]
    }
    set over {}
    foreach layer $power_layers {
      if {[dict exists $blocked $layer]} {
        lappend over $layer
      }
    }
    set routed {}
    foreach layer $signal_layers {
      if {[dict exists $blocked $layer]} {
        lappend routed $layer
      }
    }
    if {[llength $over] || $routed ne $signal_layers} {
      fail lef "obstructions on $over of the supply layers and on $routed of M1 to M7"
    } else {
      pass lef "obstructions cover M1 to M7 and leave M8 and M9 to the supply pins"
    }

    # Read the timing views
    # Each corner has a late view, read for the longest paths, and an early
    # view, read for the shortest.
    set corners {}
    foreach file $::env(LIBERTIES) {
      regexp {_(ss|tt|ff)\.lib$} $file -> corner
      lappend corners $corner
    }
    define_corners {*}$corners
    foreach file $::env(LIBERTIES) early $::env(MIN_LIBERTIES) corner $corners {
      foreach view [list $file $early] delay {max min} library [list umbrine_rce_$corner umbrine_rce_${corner}_min] {
        if {[catch {read_liberty -corner $corner -$delay $view} message]} {
          fail liberty "[file tail $view] does not read: $message"
          finish
        }
        set cell [get_lib_cells -quiet $library/umbrine_rce]
        if {![llength $cell]} {
          fail liberty "[file tail $view] has no cell umbrine_rce in library $library"
          continue
        }
        set absent {}
        set count 0
        dict for {name port} $reference_ports {
          lassign $port direction type
          if {$type in {POWER GROUND}} {
            continue
          }
          incr count
          set pin [get_lib_pins -quiet "$library/umbrine_rce/$name"]
          if {![llength $pin] || [get_property $pin direction] ne [string tolower $direction]} {
            lappend absent $name
          }
        }
        if {[llength $absent]} {
          fail liberty "[file tail $view] lacks [llength $absent] of the $count signal ports or gives them another direction: [lrange $absent 0 4]"
        } else {
          pass liberty "[file tail $view] has the $count signal ports"
        }
      }
    }
    if {$failures} {
      finish
    }

    # Link a one-instance netlist against the views
    set directions {}
    set bits {}
    dict for {name port} $reference_ports {
      lassign $port direction type
      if {$type in {POWER GROUND}} {
        continue
      }
      set base $name
      set bit ""
      regexp {^(.*)\[(\d+)\]$} $name -> base bit
      dict set directions $base [string tolower $direction]
      dict lappend bits $base $bit
    }
    set declarations {}
    set connections {}
    dict for {base direction} $directions {
      set indices [lsort -integer [lsearch -all -inline -not [dict get $bits $base] {}]]
      set range [expr {[llength $indices] ? "\[[lindex $indices end]:[lindex $indices 0]\] " : ""}]
      lappend declarations "  $direction $range$base;"
      lappend connections ".$base\($base\)"
    }
    set wrapper $::env(WORK)/umbrine_rce_instance.v
    set channel [open $wrapper w]
    puts $channel "module umbrine_rce_instance ([join [dict keys $directions] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  umbrine_rce u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    if {[catch {read_verilog $wrapper
      link_design umbrine_rce_instance} message]} {
      fail liberty "an instance of umbrine_rce does not link against the abstract and the timing views: $message"
      finish
    }
    pass liberty "an instance of umbrine_rce links against the abstract and [llength $corners] late and early timing views"

    # Compare the views' port timing with the flat layout's
    # Input setup and hold, clock-to-output delay and output hold must match
    # within the tolerance. Hold at the outputs is the early view's.
    set tolerance $::env(TOLERANCE)
    comparison_constraints $::env(SDC)
    foreach corner $corners {
      set model [port_slacks $corner]
      set channel [open $::env(WORK)/model_$corner.txt w]
      dict for {key slack} $model {
        puts $channel "$key $slack"
      }
      close $channel
      set flat {}
      set channel [open $::env(FLAT)/flat_$corner.txt]
      foreach line [split [string trim [read $channel]] \n] {
        dict set flat "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
      }
      close $channel
      if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
        fail timing "$corner: the view and the flat layout have different ports"
        continue
      }
      # Checks are counted apart for output hold, which the early view gives
      foreach check {timing hold} {
        dict set compared $check 0
        dict set faults $check 0
        dict set worst $check 0.0
        dict set worst_key $check ""
      }
      dict for {key flat_slack} $flat {
        lassign $key name delay
        set model_slack [dict get $model $key]
        set check [expr {$delay eq "min" && [get_property [get_ports $name] direction] eq "output" ? "hold" : "timing"}]
        if {$flat_slack eq "none" || $model_slack eq "none"} {
          if {$flat_slack ne $model_slack} {
            fail $check "$corner: $name $delay has a path only in the [expr {$flat_slack eq "none" ? "view" : "flat layout"}]"
            dict incr faults $check
          }
          continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        dict incr compared $check
        if {abs($difference) > abs([dict get $worst $check])} {
          dict set worst $check $difference
          dict set worst_key $check $key
        }
        if {abs($difference) > $tolerance} {
          if {[dict get $faults $check] < 5} {
            fail $check [format "%s: %s %s slack %.1f ps in the view, %.1f ps flat" $corner $name $delay $model_slack $flat_slack]
          }
          dict incr faults $check
        }
      }
      foreach check {timing hold} what {"port checks" "output hold checks"} {
        if {[dict get $faults $check]} {
          fail $check "$corner: [dict get $faults $check] of [dict get $compared $check] $what differ by more than $tolerance ps"
        } else {
          pass $check [format "%s: %d %s within %.1f ps of the flat layout, worst %+.1f ps (%s)" \
            $corner [dict get $compared $check] $what $tolerance [dict get $worst $check] [dict get $worst_key $check]]
        }
      }
    }
    finish
  }

  default {
    puts "handoff-check: unknown step $step"
    exit 1
  }
}
