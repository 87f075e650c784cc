# Clock tree to GDS helpers

source [file join [file dirname [info script]] open.tcl]

# Fast corner views
# The SRAM has one view, so both corners read the same file.
set fast_liberty_files [string map {_SS_ _FF_} $liberty_files]

# Clock tree cells and wires
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
# Routed clock nets of run route-2 had 1.49 times the resistance of M5 and
# 0.95 times its capacitance. The tree is sized for slew on these.
set clock_slew_resistance 2.87e-02
set clock_slew_capacitance 1.63e-01
set clock_layers M4-M7
set clock_slew_limit 60
# A clock driver at its largest size whose loads spread wider than this (um)
# gets a repeater for its far loads
set clock_split_span 30
set domain_gate_master ICGx5_ASAP7_75t_L
set clock_gate_master ICGx2_ASAP7_75t_L
set aclk_delay_buffer BUFx4f_ASAP7_75t_SL
# Each size is followed by the next larger one of its kind
set clock_driver_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L {}
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L {}}
set aclk_delay_limit 60
set aclk_lead 60
set setup_margin 20
set hold_margin 15
set slew_margin 20
set eco_slew_margin 10
set eco_hold_margin 5
set eco_setup_floor 30
set repair_iterations 5
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The filler placer matches each flavour's implant, so every flavour needs its fillers
set fill_masters {}
foreach flavour {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set rcx_rules $platform_dir/rcx_patterns.rules
set route_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_iterations 64

proc open_late_stage {{wires estimated}} {
  # Read the database with the slow and fast views
  # On a routed database (wires routed) the SDC waits for the extracted
  # wires, see read_routed_constraints.
  puts "flow: reading $::env(INPUT)"
  read_db $::env(INPUT)
  define_corners slow fast
  source $::platform_dir/liberty_suppressions.tcl
  foreach file $::liberty_files {
    read_liberty -corner slow $file
  }
  foreach file $::fast_liberty_files {
    read_liberty -corner fast $file
  }
  bar_cells
  set ::clock_tree_built 1
  if {$wires eq "estimated"} {
    read_constraints
  } elseif {$wires ne "routed"} {
    flow_fail "open_late_stage: unknown wires $wires"
  }
  set_parasitics
  set_wire_rc -clock -layer $::clock_wire_layer
  # Keep the clock nets on M4 to M7, whose resistance the tree was built for
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_layers
}

proc load_routed_wires {spef {extract ""}} {
  # Load a SPEF at both corners, extracting it first with extract
  if {$extract eq "extract"} {
    extract_corners $spef
  } elseif {$extract eq ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } else {
    flow_fail "load_routed_wires: unknown option $extract"
  }
  set ::routed_wires $spef
}

proc read_routed_constraints {} {
  # Read the SDC once extracted wires are loaded at both corners
  # The port budgets (at_mean_arrival of the sign-off installation) refer to
  # the register whose clock arrival is nearest the clock's mean when the SDC
  # is read. Read on estimated wires, the SDC chose a clk register of the
  # final database of build clean-67c43ac whose extracted arrival was 16.0 ps
  # after the extracted mean at the slow corner
  # (u_core/g_smoother[1].u_smoother/read_word[12]), so the flow read +3.5 ps
  # at tap_tdata[71] where sign-off, choosing on its own extraction, read
  # -14.5 ps (run signoff-7; record ref-order).
  if {![info exists ::routed_wires]} {
    flow_fail "read_routed_constraints: no extracted wires are loaded"
  }
  read_constraints
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $name ,] 0]
    puts "flow: port budgets of $clock refer to [string range $name [string length $clock,] end]"
  }
}

proc free_hold_cells {} {
  # Free the delay cells that the platform bars
  foreach name $::hold_delay_cells {
    unset_dont_use [get_lib_cells */$name]
  }
}

proc late_cell_domain {inst aon_x1} {
  # Choose the domain of a cell that the flow added
  # A cell is switched when its driver is switched or when everything that it
  # reaches is switched, so the clock tree below the domain clock gate and the
  # buffers on controller outputs into the datapath stay out of the narrow
  # always-on column. A dummy load of the tree reaches nothing and goes with
  # the other sinks of its net. Cells without inputs go by location.
  set input "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
      break
    }
  }
  if {$input eq "NULL"} {
    lassign [$inst getLocation] x y
    return [expr {$x >= $aon_x1 ? "PD_AON" : "PD_SW"}]
  }
  if {[source_domain $input] eq "PD_SW"} {
    return PD_SW
  }
  set reached [sink_domains [output_net $inst]]
  if {![llength $reached]} {
    set reached [sink_domains $input]
  }
  if {$reached eq "PD_SW"} {
    return PD_SW
  }
  return PD_AON
}

proc place_late_cells {} {
  # Put every added cell into its domain and legalize it there
  group_late_cells
  name_by_domain
  legalize
  connect_supplies
}

proc name_by_domain {} {
  # Move each cell's name into the scope of its domain
  # The UPF puts u_core in the switched domain and the rest of the block in
  # the always-on one. A cell that the flow adds takes the scope of the net it
  # buffers, which in run route-3 put 32 switched buffers under u_clamp_status,
  # 11 always-on ones under u_core and the switched clock and hold buffers at
  # the top. The netlist is flat, so the name alone gives the scope.
  set block [ord::get_db_block]
  set physical [physical_masters]
  set renamed 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [[$inst getMaster] getName] in $physical} {
      continue
    }
    set name [$inst getName]
    set in_core [string match "u_core/*" $name]
    if {[$group getName] eq "PD_SW" && !$in_core} {
      set new "u_core/[string map {/ _} $name]"
    } elseif {[$group getName] eq "PD_AON" && $in_core} {
      set new [string map {/ _} $name]
    } else {
      continue
    }
    if {[$block findInst $new] ne "NULL" || ![$inst rename $new]} {
      flow_fail "cannot rename $name to $new"
    }
    incr renamed
  }
  puts "flow: $renamed cells renamed into their domain's scope"
}

proc group_late_cells {} {
  # Put every added cell into its domain and move it to its side
  set block [ord::get_db_block]
  set aon_x1 [[odb::dbIntProperty_find $block aon_x1] getValue]
  set added {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL"} {
      lappend added $inst
    }
  }
  set assigned {}
  foreach inst $added {
    lappend assigned [list $inst [late_cell_domain $inst $aon_x1]]
  }
  set counts {}
  set moved 0
  foreach item $assigned {
    lassign $item inst domain
    [$block findGroup $domain] addInst $inst
    dict incr counts $domain
    incr moved [move_to_side $inst $domain]
  }
  puts "flow: [llength $added] added cells by domain: $counts, $moved moved to their side"
}

proc legalize {} {
  # Legalize with the switched group dissolved
  # The legalizer takes over half an hour with a region over nearly the whole
  # core. The exclusive always-on region still holds its own cells and keeps
  # the others out.
  set switched [detach_group PD_SW]
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  restore_group $switched
  if {[catch {check_placement -verbose} message]} {
    flow_fail "check_placement: $message"
  }
}

proc check_domains {} {
  # Fail on a cell in no domain, outside its region or on another rail
  puts "flow: checking domains"
  set block [ord::get_db_block]
  set aon_x1 [[odb::dbIntProperty_find $block aon_x1] getValue]
  set gap [expr {round($::aon_gap * [$block getDbUnitsPerMicron])}]
  set rail(PD_AON) VDD_AON
  set rail(PD_SW) VDD_SW
  set faults 0
  set counts {}
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      set fault "is in no domain"
    } else {
      set domain [$group getName]
      set box [$inst getBBox]
      set fault ""
      if {$domain eq "PD_AON" && [$box xMin] < $aon_x1} {
        set fault "is in PD_AON but west of the always-on region"
      } elseif {$domain eq "PD_SW" && [$box xMax] > $aon_x1 - $gap} {
        set fault "is in PD_SW but inside the always-on region"
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getName] ne $rail($domain)} {
            set fault "is in $domain but not on $rail($domain)"
          }
        }
      }
      dict incr counts $domain
    }
    if {$fault ne ""} {
      if {$faults < 10} {
        puts "flow: [$inst getName] $fault"
      }
      incr faults
    }
  }
  puts "flow: cells by domain: $counts"
  if {$faults} {
    flow_fail "$faults cells are outside their domain"
  }
}

proc aclk_chain {} {
  # List the aclk delay buffers from the pin, in order
  # Each net of the chain has one load, the next buffer.
  set net [[[ord::get_db_block] findBTerm aclk] getNet]
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMaster] ne [[ord::get_db] findMaster $::aclk_delay_buffer]} {
      break
    }
    set inst [lindex $loads 0]
    lappend chain $inst
    set net [output_net $inst]
  }
  return $chain
}

proc delay_aclk {count} {
  # Put count more delay buffers at the aclk pin, at the chain's place
  set block [ord::get_db_block]
  set pin [$block findBTerm aclk]
  set aon_x1 [[odb::dbIntProperty_find $block aon_x1] getValue]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$aon_x1 / $dbu + 2.0}] [expr {[[$pin getBBox] yMin] / $dbu - 2.0}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [get_nets [[$pin getNet] getName]] -buffer_cell $::aclk_delay_buffer \
      -location $location -buffer_name aclk_delay -net_name aclk_delay_net
  }
}

proc extract_corners {spef} {
  # Extract the routed wires and load them at both corners
  # With two corners, extract_parasitics alone gave the clk tree too little
  # wire delay (means of 302 and 180 ps at the slow and fast corners in run
  # route-2, against 492 and 314 ps with its SPEF read for each corner).
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_late_timing {name} {
  # Write and print setup at the slow corner and hold at the fast corner
  # A session with the slow views alone reports hold at the slow corner.
  set slow {}
  set fast {}
  if {[sta::find_scene fast] ne "NULL"} {
    set slow {-scenes slow}
    set fast {-scenes fast}
  }
  set file $::env(FLOW_BUILD)/reports/$name.timing.rpt
  file mkdir [file dirname $file]
  report_tns -max > $file
  report_tns -min >> $file
  report_checks -path_delay max {*}$slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded >> $file
  report_checks -path_delay min {*}$fast -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded >> $file
  report_checks -path_delay max {*}$slow -group_path_count 200 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min {*}$fast -group_path_count 200 -endpoint_path_count 1 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach side {max min} label {setup hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "flow: %s worst slack %.1f ps, total negative slack %.1f ps" $label $worst $total]
  }
  puts "flow: timing report in $file"
}

proc report_clock_tree {name} {
  # Write skew and latency of each clock at each corner
  set file $::env(FLOW_BUILD)/reports/$name.clock.rpt
  file mkdir [file dirname $file]
  report_clock_skew > $file
  report_clock_latency >> $file
  report_clock_skew
}

proc route_violations {report} {
  # Count the markers in a router's violation report
  if {![file exists $report]} {
    flow_fail "no violation report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc check_routed_nets {} {
  # Fail on a signal net with pins on two or more cells and no wire
  puts "flow: checking routes"
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {$open < 10} {
        puts "flow: [$net getName] has no wire"
      }
      incr open
    }
  }
  if {$open} {
    flow_fail "$open nets are not routed"
  }
}

proc port_registers {} {
  # Registers on port paths, as a dict of names
  # They are the endpoints that the input ports reach and the startpoints of
  # up to five paths to each output port. Each search frees the paths of the
  # one before, so each is read at once.
  set registers {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 5 -unique_paths_to_endpoint] {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $registers
}

proc clock_tree_pins {port} {
  # List the pins from a clock port through buffers, inverters and gates to the sinks
  set found {}
  set nets [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend found $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set lib_cell [get_lib_cells -quiet */$master]
      if {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
        set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
      } elseif {[llength $lib_cell] && ([get_property [lindex $lib_cell 0] is_buffer] || [get_property [lindex $lib_cell 0] is_inverter])} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        continue
      }
      lappend found $output
      # Skip the tree builder's dummy loads, whose outputs drive nothing
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] && $next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $found
}

proc split_clock_net {inst span} {
  # Put a repeater ahead of the far loads of a clock driver, and return it
  # The loads are cut at the widest gap along the axis where they spread
  # most. The part away from the driver moves to a repeater of the driver's
  # own master, placed midway between the driver and that part's centre and
  # driven by the driver's net, so that each of the two wires is about half
  # as long. Under span um of spread nothing is done and "" is returned.
  # A copy of the driver fed from the driver's input instead (same depth)
  # left 335 ps of slew on the input wire of one copy (run tree-split).
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] < 2} {
    return ""
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy < $span * $dbu} {
    return ""
  }
  set axis [expr {$dy >= $dx ? 2 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  lassign [$inst getLocation] x y
  set here [expr {$axis == 2 ? $y : $x}]
  set low_mid [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2}]
  set high_mid [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2}]
  set far [expr {abs($here - $low_mid) > abs($here - $high_mid) ? $low : $high}]
  set cx [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
  global clock_splits
  if {![info exists clock_splits]} {
    set clock_splits 0
  }
  set name clock_split_[incr clock_splits]
  set repeater [odb::dbInst_create $block [$inst getMaster] $name]
  set repeater_net [odb::dbNet_create $block ${name}_net]
  $repeater_net setSigType CLOCK
  foreach iterm [$repeater getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $repeater_net
    }
  }
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $repeater_net
  }
  $repeater setLocation [expr {($x + $cx) / 2}] [expr {($y + $cy) / 2}]
  $repeater setPlacementStatus PLACED
  return $repeater
}

proc clock_driver {net} {
  # The instance that drives a net, or ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc check_clock_loads {} {
  # Fail on a clock buffer, inverter or gate whose output drives nothing
  # The tree builder's own dummy loads (clkload*) have no output net and
  # stay. Any other cell of a clock tree without a load costs clock power and
  # loads its driver's net for nothing.
  puts "flow: checking clock tree loads"
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk aclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen {}
  set faults {}
  set dummies 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
      } elseif {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      set output [output_net $inst]
      if {$output eq "NULL"} {
        if {[string match clkload* [lindex [split [$inst getName] /] end]]} {
          incr dummies
        } else {
          lappend faults "[$inst getName] ($master) has no output net"
        }
        continue
      }
      set loads [llength [$output getBTerms]]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        lappend faults "[$inst getName] ($master) drives [$output getName], which has no load"
        continue
      }
      lappend nets $output
    }
  }
  puts "flow: [dict size $seen] clock nets, $dummies dummy loads of the tree builder"
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
      puts "flow: $fault"
    }
    flow_fail "[llength $faults] clock tree cells drive no load"
  }
}
