# Electrical repair

source [file join [file dirname [info script]] open.tcl]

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
  # gets a tie cell of the same value beside it, as repair_tie_fanout gives
  # every other tied pin. A buffer that drives a port stays.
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


open_stage
set block [ord::get_db_block]

# Replace the buffers behind tie cells
replace_tie_buffers

# Give every tied pin a tie cell of its own
# Synthesis leaves one tie cell on up to 259 buffered pins (the read ports'
# write data), and repair_design does not touch a constant net.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Place the spare cells
# Each unit holds the gates that a metal-only change most often needs, with
# one tie cell for all its inputs, and the units of a group are spread over
# the cells of the logic that they serve (every group's cells are sorted
# along the strip and a unit is placed at each of evenly spaced ones). The
# kit has no MUX2 cell, so AOI22 with a spare inverter serves as one. Every
# spare is dont_touch so that repair and the routed ECO leave it alone. The
# flip-flops hang on the clock net of the nearest register of their group
# and become dont_touch after the clock tree, whose builder must reconnect
# their clock pins: a later change that uses one then finds a balanced leaf
# in place, where a tied clock pin would need a new, unbalanced clock wire.
set aon_x1 [[odb::dbIntProperty_find $block aon_x1] getValue]
set aon_edge [expr {$aon_x1 - round($aon_gap * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set unit_width 0
foreach {cell master} $spare_unit {
  incr unit_width [[[ord::get_db] findMaster $master] getWidth]
}
incr unit_width [[[ord::get_db] findMaster $spare_tie_master] getWidth]
set spare_count 0
set untouched {}
foreach {group prefix domain pattern units} $spare_groups {
  set served {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend served [list $x $y]
    set clock_pin [$inst findITerm CLK]
    if {[string match SDFH* [[$inst getMaster] getName]] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend flops [list $x $y [$clock_pin getNet]]
    }
  }
  if {[llength $served] < $units || ![llength $flops]} {
    flow_fail "spare group $group: [llength $served] cells and [llength $flops] flip-flops match $pattern"
  }
  set served [lsort -integer -index 1 $served]
  for {set unit 0} {$unit < $units} {incr unit} {
    lassign [lindex $served [expr {int(($unit + 0.5) * [llength $served] / $units)}]] anchor_x anchor_y
    if {$domain eq "PD_AON"} {
      set x [expr {min(max($anchor_x, $aon_x1), [$core xMax] - $unit_width)}]
    } else {
      set x [expr {max([$core xMin], min($anchor_x, $aon_edge - $unit_width))}]
    }

    # Clock the flip-flop like the nearest register of the group
    set nearest ""
    foreach flop $flops {
      lassign $flop flop_x flop_y clock_net
      set distance [expr {abs($flop_x - $anchor_x) + abs($flop_y - $anchor_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set unit_clock $clock_net
      }
    }

    set name [format %s_%02d $prefix $unit]
    set tie [make_cell $spare_tie_master ${name}_tie [list $x $anchor_y]]
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    [$tie findITerm L] connect $tie_net
    [$block findGroup $domain] addInst $tie
    lappend untouched $tie $tie_net
    incr x [[$tie getMaster] getWidth]
    foreach {cell master} $spare_unit {
      set inst [make_cell $master ${name}_$cell [list $x $anchor_y]]
      incr x [[$inst getMaster] getWidth]
      [$block findGroup $domain] addInst $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $unit_clock
        } else {
          $iterm connect $tie_net
        }
      }
      if {$cell ne "flop"} {
        lappend untouched $inst
      }
    }
    incr spare_count [expr {[llength $spare_unit] / 2 + 1}]
  }
  puts "flow: spare group $group, $units units in $domain over [llength $served] cells"
}

# Keep the spares as they are
# odb refuses a new connection to a dont_touch cell or net (ODB-0369,
# ODB-0373), so this comes once they are wired and on their rails.
connect_supplies
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "flow: $spare_count spare cells placed, tie cells included"
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design
assign_new_cells

# Size the reset gate path
# axil_aresetn reaches the five handshake outputs through one AND gate each,
# in the 178 ps that the two port budgets leave. repair_timing leaves the port
# buffers at BUFx2, whose input buffer also drives the reset fanout, so both
# ends get strong LVT buffers here.
set handshake_ports {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid}
set reset_buffers [get_cells -of_objects [get_nets axil_aresetn]]
set output_buffers [get_cells -of_objects [get_nets $handshake_ports]]
if {[llength $reset_buffers] != 1 || [llength $output_buffers] != 5} {
  flow_fail "reset gate path: expected one input buffer and five output buffers, found [llength $reset_buffers] and [llength $output_buffers]"
}
replace_cell [get_full_name $reset_buffers] BUFx12f_ASAP7_75t_L
foreach buffer $output_buffers {
  replace_cell [get_full_name $buffer] BUFx6f_ASAP7_75t_L
}

# Repair setup at the slow corner
# The placed netlist is timed with the tree still ideal, so this is the last
# chance to fix long logic before the clock tree takes its share.
# Pins are not swapped, so that every clamp keeps its data on A and its
# enable on B, as the off mode's case analysis and the scan check expect.
repair_timing -setup -setup_margin 0 -skip_pin_swap
assign_new_cells

# Trade SLVT for LVT where slack allows
# Synthesis maps for speed with all three flavours and leaves over a quarter
# of the cells SLVT, most of them on paths with slack to spare. The SLVT cells
# with the most slack become their LVT twins of the same footprint until the
# share is down to the swap target. Swapping every cell with some slack to
# spare would add up along a path, so only as many are taken as the target
# needs, from the top of the slack order.
set vt_target 0.22
set counts [vt_counts]
set excess [expr {[dict get $counts SL] - int($vt_target * [dict get $counts total])}]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "*_ASAP7_75t_SL" $master]} {
    continue
  }
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  if {$worst ne ""} {
    lappend candidates [list $worst [$inst getName] [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]]
  }
}
set swaps [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$excess - 1}]]
if {[llength $swaps]} {
  puts [format "flow: %d SLVT cells to LVT, least slack %.1f ps" [llength $swaps] [lindex $swaps end 0]]
}
foreach swap $swaps {
  replace_cell [lindex $swap 1] [lindex $swap 2]
}
estimate_parasitics -placement
if {[report_vt_share] > $slvt_limit} {
  flow_fail "SLVT share is over [expr {100 * $slvt_limit}]% after the swap"
}

# Check the stage
check_macros
# The grid is made in the grid stage and checked there; this stage adds no
# grid shape, so only the supply nets of its cells are checked here (a grid
# check takes about two minutes a stage). Placed cells meet the grid in the
# checks of detailed placement, the tree repair, the routed ECO and the final
# stage.
check_supplies
check_constraints
report_placement_timing 3_3_repair
close_stage
