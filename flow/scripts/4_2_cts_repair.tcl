# Timing repair after the clock tree

source [file join [file dirname [info script]] late.tcl]
open_late_stage
estimate_parasitics -placement
set block [ord::get_db_block]

# Delay aclk to the mean arrival of clk at the fast corner
# The aclk tree is some 450 ps shorter than the switched tree, so a buffer
# chain at its pin closes the gap. The chain is matched at the fast corner,
# where hold binds. Its SLVT buffers slow down least towards the slow corner,
# where run route-2's LVT chain arrived 169 ps after the clk mean and cost the
# controller's outputs into the clk domain their setup. Each measurement
# times the whole design, so the step is taken from the first two buffers.
# The chain aims aclk_lead ahead of the clk mean. In run route-2 aclk
# ended 17 ps late after this stage's repairs, and extraction took 44 ps off
# the clk mean and left aclk as it was.
set target [expr {[mean_clock_arrival clk fast] - $aclk_lead}]
set start [mean_clock_arrival aclk fast]
proc delay_aclk_and_measure {count} {
  delay_aclk $count
  estimate_parasitics -placement
  return [mean_clock_arrival aclk fast]
}
set first [delay_aclk_and_measure 1]
set second [delay_aclk_and_measure 1]
set step [expr {$second - $first}]
set stages [expr {min($aclk_delay_limit, max(0, round(($target - $second) / $step)))}]
set end [delay_aclk_and_measure $stages]
incr stages 2
puts [format "flow: aclk delayed by %d buffers of %.1f ps from %.1f to %.1f ps at the fast corner, clk mean %.1f ps" \
  $stages $step $start $end [expr {$target + $aclk_lead}]]
puts [format "flow: at the slow corner aclk mean %.1f ps, clk mean %.1f ps" [mean_clock_arrival aclk slow] [mean_clock_arrival clk slow]]
if {abs($target - $end) > $step} {
  flow_fail "aclk ends [format %.1f [expr {$end - $target}]] ps from its target"
}
place_late_cells
estimate_parasitics -placement

# Delay the early port registers
# Port budgets count from the clk mean, and sign-off holds every register on
# a port path to 5% of the period from it at the slow corner. In run route-3
# the first flip-flops of scan chains, in a smoother's gated branch, came up
# to 59.5 ps early. A buffer ahead of such a register's clock pin delays it
# towards the mean, with a margin for what routing adds (11 ps in route-3).
set port_skew_margin 15
set port_delay_buffer BUFx4f_ASAP7_75t_L
set port_delays 0
set port_registers [port_registers]
set port_window [expr {0.05 * [get_property [get_clocks clk] period] - $port_skew_margin}]
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set early {}
  dict for {pin corners} $pins {
    set register [sta::get_full_name [$pin instance]]
    if {[dict exists $port_registers $register] && [dict get $corners slow] * 1e12 - $mean < -$port_window} {
      lappend early [sta::get_full_name $pin]
    }
  }
  puts [format "flow: pass %d, %d of %d port registers more than %.1f ps ahead of the clk mean at the slow corner" \
    $pass [llength $early] [dict size $port_registers] $port_window]
  if {![llength $early]} {
    break
  }
  # insert_buffer crashed here while naming the buffer (run route-4), so the
  # buffer and its net are made directly.
  foreach name $early {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    set iterm [$inst findITerm [get_property [get_pins $name] lib_pin_name]]
    set clock_net [$iterm getNet]
    set buffer_name port_clock_delay_[incr port_delays]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_delay_buffer] $buffer_name]
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  place_late_cells
  estimate_parasitics -placement
}

# Move the clock gates of late port registers up their tree
# A port register that arrives after the window cannot be delayed into it.
# In build clean-67c43ac the tree builder put the clock gates on a tree of
# their own (CTS-0011, "for macros") and padded two of them with delay
# buffers; the shift registers behind them (u_core/shift_q, port registers of
# the tone input) arrived up to 78 ps after the clk mean at the slow corner,
# 48 of 517 port registers outside the window (73.5 ps at sign-off, run
# signoff-7). The clock gate ahead of such a register (through buffers only)
# moves from the buffer that drives it to that buffer's input, in up to two
# passes. On that build this moved two gates three times and left no port
# register outside the window at SS, TT or FF (estimated wires, run
# tree-split).
set gate_moves 0
for {set pass 1} {$pass <= 2} {incr pass} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set gates {}
  set late 0
  dict for {pin corners} $pins {
    set register [sta::get_full_name [$pin instance]]
    if {![dict exists $port_registers $register] || [dict get $corners slow] * 1e12 - $mean <= $port_window} {
      continue
    }
    incr late
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_property [get_pins [sta::get_full_name $pin]] lib_pin_name]] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [clock_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        dict set gates [$driver getName] $driver
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set moved 0
  dict for {gate_name gate} $gates {
    set clock_pin [$gate findITerm CLK]
    set leaf [clock_driver [$clock_pin getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set upper [[$leaf findITerm A] getNet]
    if {$upper eq "NULL" || [llength [$upper getBTerms]]} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    incr moved
    puts "flow: clock gate $gate_name moved from the output of [$leaf getName] to its input"

    # Remove the buffer when the gate was its last load
    # In build clean-698f630 u_core/delaybuf_18_clk (BUFx16f) stayed on the
    # clk tree without a load.
    set leaf_net [output_net $leaf]
    set loads [llength [$leaf_net getBTerms]]
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      puts "flow: [$leaf getName] drives nothing now and is removed"
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
  }
  incr gate_moves $moved
  puts [format "flow: pass %d, %d port registers more than %.1f ps after the clk mean at the slow corner, behind %d clock gates, %d moved up" \
    $pass $late $port_window [dict size $gates] $moved]
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# Repair slew, capacitance and fanout
# The tree builder moves clock gates to the middle of their sinks, which
# stretches their enable nets. Routing detours and the extracted wires left
# 104 pins over the slew limit at the slow corner in run route-3, on 2-pin
# nets of some 95 um driven by INVx1, so the limits get a margin here.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
place_late_cells
estimate_parasitics -placement

# Repair setup at the slow corner
# Pins are not swapped, so that every clamp keeps its data on A and its
# enable on B.
# The margin covers what routing adds to the estimate (run route-2).
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_iterations $repair_iterations
place_late_cells
estimate_parasitics -placement

# Repair hold at both corners
# The platform bars the kit's delay cells; hold repair needs them. In run
# route-3 it stopped after five iterations with a scan input at -28 ps, so it
# now runs without that cap.
free_hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap
place_late_cells
estimate_parasitics -placement
report_vt_share

# Check the stage
check_macros
check_supplies cells
check_domains
check_clock_loads
check_constraints
report_clock_tree 4_2_cts_repair
report_late_timing 4_2_cts_repair
close_stage
