# Hand-off views

source [file join [file dirname [info script]] .. flow scripts open.tcl]
set view $::env(VIEW)
set database $::env(DATABASE)
set corner_tags {ss _SS_ tt _TT_ ff _FF_}

proc read_corner_libraries {corner {scene ""}} {
  # Read the kit and SRAM views of one corner
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach file [string map [list _SS_ [dict get $::corner_tags $corner]] $::liberty_files] {
    read_liberty {*}$options $file
  }
}

proc output_arc_shifts {} {
  # Shortest less longest path delay of each output arc, in ps
  # Keys are output port, related port, timing type and output transition,
  # as in the view. A register's clock-to-output counts from its clock's
  # edge. Paths from an input port count from the port's arrival; their
  # shortest and longest are taken over all inputs (related port *), so
  # that an output with paths from several inputs gets the earliest of them
  # on every arc. The port delays do not change either, and the derates
  # must be off, as write_timing_model and the flat read-back leave them.
  set sources {}
  set clock_ports {}
  foreach clock [all_clocks] {
    set ports [lmap pin [get_property $clock sources] {get_full_name $pin}]
    dict set sources [get_property $clock name] $ports
    lappend clock_ports {*}$ports
  }
  sta::find_timing -full_update
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach delay {min max} {
        set iterator [$vertex path_iterator $rf $delay]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set start [$path start_path]
          set start_pin [$start pin]
          set start_name [get_full_name $start_pin]
          if {$start_name ni $clock_ports && [llength [get_ports -quiet $start_name]]} {
            set keys [list [list $name * combinational $rf]]
            set value [expr {([$path arrival] - [$start arrival]) * 1e12}]
          } elseif {[regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock edge]} {
            set keys {}
            foreach related [dict get $sources $clock] {
              lappend keys [list $name $related [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}] $rf]
            }
            set value [expr {[$path arrival] * 1e12}]
          } else {
            continue
          }
          foreach key $keys {
            set known [expr {[dict exists $arrivals $key $delay] ? [dict get $arrivals $key $delay] : ""}]
            if {$known eq "" || ($delay eq "min" ? $value < $known : $value > $known)} {
              dict set arrivals $key $delay $value
            }
          }
        }
        $iterator finish
      }
    }
  }
  set shifts {}
  dict for {key times} $arrivals {
    if {[dict exists $times min] && [dict exists $times max]} {
      dict set shifts $key [expr {[dict get $times min] - [dict get $times max]}]
    }
  }
  return $shifts
}

proc shift_output_arcs {source target library shifts} {
  # Copy a timing view with each output arc's delay tables moved by its shift
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "handoff: $source is not in ps"
  }
  set lines {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set moved 0
  set missing {}
  set earliest 0.0
  set earliest_arc ""
  foreach line [split $text \n] {
    if {[regexp {^library \((\S+)\)} $line -> name]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
    } elseif {$type in {rising_edge falling_edge combinational} && $table in {cell_rise cell_fall}
              && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set key [list $pin [expr {$type eq "combinational" ? "*" : $related}] $type $rf]
      if {![dict exists $shifts $key]} {
        lappend missing "$pin $related $type $rf"
      } else {
        set shift [dict get $shifts $key]
        if {$shift > 0} {
          set shift 0.0
        }
        set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
        incr moved
        if {$shift < $earliest} {
          set earliest $shift
          set earliest_arc "$related -> $pin $rf"
        }
      }
      set table ""
    }
    lappend lines $line
  }
  if {[llength $missing]} {
    error "handoff: no shortest path for [llength $missing] arcs of $source: [lrange $missing 0 4]"
  }
  set channel [open $target w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  return [format "%d delay tables from the shortest paths, up to %.1f ps earlier (%s)" $moved [expr {-$earliest}] $earliest_arc]
}

puts "handoff: reading $database"
read_db $database
source $platform_dir/liberty_suppressions.tcl

switch $view {
  layout {
    # Write the netlists
    # The logic netlist leaves out the cells without signal pins (taps and
    # fillers). Tie cells drive nets, so both netlists keep them. The
    # physical netlist has every instance and its supply connections, which
    # tell the switched rail from the always-on rail.
    set physical [physical_masters]
    puts "handoff: cells without signal pins: $physical"
    write_verilog -remove_cells $physical $::env(NETLIST)
    write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
    puts "handoff: wrote $::env(NETLIST) and $::env(PHYSICAL_NETLIST)"

    # Make the M8 and M9 straps the supply pins
    # write_abstract_lef writes a supply net's special wires as pins only when
    # the net has no block pin, and the bump pins here are short pads (the top
    # row stands 4.3 um beyond the die). This session replaces them by one pin
    # on each M8 and M9 strap and takes the straps and their vias out of the
    # obstructions, so that the top can join the grid anywhere along a strap.
    # Nothing is written back to the database.
    set block [ord::get_db_block]
    set power_layers {M8 M9}
    foreach name {VDD_AON VDD_SW VSS} {
      set net [$block findNet $name]
      set bterm [$block findBTerm $name]
      set shapes {}
      set removed {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            if {[[$via getTopLayer] getName] in $power_layers} {
              lappend removed $box
            }
          } elseif {[[$box getTechLayer] getName] in $power_layers} {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend removed $box
          }
        }
      }
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
      set counts {}
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        dict incr counts [$layer getName]
      }
      foreach box $removed {
        odb::dbSBox_destroy $box
      }
      puts "handoff: $name pins by layer: $counts"
    }

    # Write the abstract
    write_abstract_lef $::env(LEF)
    puts "handoff: wrote $::env(LEF)"
  }

  sdc {
    # Load every corner and the layout's parasitics
    # The port budgets count from the register nearest the mean clock
    # arrival. With the three corners loaded, the budget script picks the
    # register nearest the mean at all of them, so one file serves every
    # corner. One read of the SPEF annotates every corner.
    define_corners ss tt ff
    foreach corner {ss tt ff} {
      read_corner_libraries $corner $corner
    }
    read_spef $::env(SPEF)

    # Resolve the mode's constraints with the tree built
    set ::env(SIGNOFF_MODE) $::env(MODE)
    set clock_tree_built 1
    read_sdc $::env(CONSTRAINTS)
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      puts "handoff: $::env(MODE) budgets of $clock count from $pin"
    }
    write_sdc -no_timestamp $::env(SDC)
    puts "handoff: wrote $::env(SDC)"
  }

  model {
    # Write one corner's timing views
    # The session holds this corner's views alone, because with several
    # corners loaded every view gets the slow corner's clock-to-output.
    set corner $::env(CORNER)
    read_corner_libraries $corner
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    write_timing_model -library_name umbrine_rce_$corner -cell_name umbrine_rce $::env(LIBERTY)
    puts "handoff: wrote $::env(LIBERTY)"

    # Write the early view
    # write_timing_model gives each output arc the delay of the longest path
    # alone, which overstates the output hold. The early view is the same
    # model with each clock-to-output and input-to-output delay table moved
    # down by its shortest path's lead over the longest, both timed here on
    # the flat layout without derates, as write_timing_model times it.
    unset_timing_derate
    set shifts [output_arc_shifts]
    set early [shift_output_arcs $::env(LIBERTY) $::env(MIN_LIBERTY) umbrine_rce_${corner}_min $shifts]
    puts "handoff: wrote $::env(MIN_LIBERTY), $early"
  }

  default {
    error "handoff: unknown view $view"
  }
}
