# Electrical repair

source [file join [file dirname [info script]] open.tcl]
open_stage

# Give every tied pin a tie cell of its own
# Synthesis leaves one tie cell on up to 259 buffered pins (the read ports'
# write data), and repair_design does not touch a constant net.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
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
