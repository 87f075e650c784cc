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
    # Write one corner's timing view
    # The session holds this corner's views alone, because with several
    # corners loaded every view gets the slow corner's clock-to-output.
    set corner $::env(CORNER)
    read_corner_libraries $corner
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    write_timing_model -library_name umbrine_rce_$corner -cell_name umbrine_rce $::env(LIBERTY)
    puts "handoff: wrote $::env(LIBERTY)"
  }

  default {
    error "handoff: unknown view $view"
  }
}
