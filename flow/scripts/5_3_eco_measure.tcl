# Routed ECO on extracted wires

source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] 5_3_eco_names.tcl]
open_late_stage routed
clean_escaped_names
load_routed_wires $env(FLOW_BUILD)/reports/5_3_eco.spef extract
read_routed_constraints

# Balance aclk against the extracted clk tree
# No wire is changed here: the detailed router, run again on a database read
# back from disk, reported 2.6 million markers in its first pass after 18
# chain buffers were taken out (run route-2). The chain buffers are swapped to
# the SLVT version of the same footprint and pins instead (RVT if aclk is
# early), from the pin on, as many as bring aclk to the clk mean at the fast
# corner or the chain allows.
set clk_mean [mean_clock_arrival clk fast]
set aclk_mean [mean_clock_arrival aclk fast]
puts [format "flow: extracted at the fast corner aclk mean %.1f ps, clk mean %.1f ps, chain of %d buffers" \
  $aclk_mean $clk_mean [llength [aclk_chain]]]
puts [format "flow: at the slow corner aclk mean %.1f ps, clk mean %.1f ps" [mean_clock_arrival aclk slow] [mean_clock_arrival clk slow]]
proc flavour_twin {inst flavour} {
  # The cell's master in another threshold flavour, or "" if there is none
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem current] || $current eq $flavour} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem$flavour]
  return [expr {$other eq "NULL" ? "" : $other}]
}

set flavour [expr {$aclk_mean > $clk_mean ? "SL" : "R"}]
set candidates {}
foreach inst [aclk_chain] {
  set other [flavour_twin $inst $flavour]
  if {$other ne ""} {
    lappend candidates [list $inst $other]
  }
}
proc swap_chain {items} {
  foreach item $items {
    lassign $item inst other
    $inst swapMaster $other
  }
}

# Take the count from the gain of one swap
# Each measurement times the whole design.
set swapped {}
if {[llength $candidates] && abs($aclk_mean - $clk_mean) > 1.0} {
  set start $aclk_mean
  swap_chain [lrange $candidates 0 0]
  set aclk_mean [mean_clock_arrival aclk fast]
  set gain [expr {abs($start - $aclk_mean)}]
  set count [expr {min([llength $candidates], max(1, round(abs($start - $clk_mean) / max($gain, 0.1))))}]
  swap_chain [lrange $candidates 1 [expr {$count - 1}]]
  set aclk_mean [mean_clock_arrival aclk fast]
  set swapped [lrange $candidates 0 [expr {$count - 1}]]
  puts [format "flow: one swap moves aclk by %.1f ps" $gain]
}
puts [format "flow: %d chain buffers swapped to %sVT, aclk mean %.1f ps at the fast corner, %.1f ps at the slow corner" \
  [llength $swapped] $flavour $aclk_mean [mean_clock_arrival aclk slow]]

# Swap flavours on the paths that still miss
# A twin of another flavour has the same footprint and pins, so no wire
# changes. Cells on setup misses become SLVT where their own hold slack
# allows, and cells on hold misses RVT where their setup slack allows, until
# the SLVT share reaches its limit.
proc worst_pin_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_on_misses {side flavour floor limit {target 0}} {
  # Swap the cells along each path under the target slack, and return the swaps
  # Paths are read first and slacks next, since a timing query frees the
  # paths and each swap starts a new update.
  set other_side [expr {$side eq "max" ? "min" : "max"}]
  set pins {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    foreach point [get_property $end points] {
      lappend pins [get_property $point pin]
    }
  }
  set candidates {}
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]
        || [catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set other [flavour_twin $inst $flavour]
    if {$other ne "" && ![dict exists $candidates $inst]} {
      dict set candidates $inst [list $cell $other]
    }
  }
  set chosen {}
  dict for {inst item} $candidates {
    lassign $item cell other
    if {[worst_pin_slack $cell $other_side] >= $floor} {
      lappend chosen [list $inst $other]
    }
  }
  set swaps {}
  foreach item $chosen {
    lassign $item inst other
    if {$flavour eq "SL" && [incr ::slvt_cells] > $limit} {
      break
    }
    $inst swapMaster $other
    lappend swaps $item
  }
  return $swaps
}

set eco_rounds 4
set eco_hold_floor 10
# Setup paths are swapped up to this slack (ps), not just to zero
# Route-3's ECO brought its worst setup path to 0.0 ps in the flow, and
# sign-off read -0.6 ps on it (runs signoff-3a and compare-timing), so the
# swaps leave room for the difference between the two timers.
set eco_setup_target 5

# Delay the clock leaves of early capture registers on input paths
# Input budgets count from the clock of the register nearest the clk mean, so
# a capture register clocked ahead of the mean loses that lead from its
# budget. In build clean-2e5d133 the tap_tready paths into the output unit's
# tap_tdata registers, every cell SLVT after this stage, missed setup by
# 2.2 ps in the flow and by 3.3 ps at sign-off (run signoff-12), where the
# failing registers were clocked up to 14.0 ps ahead of the mean at SS.
# Each clock leaf buffer that drives only flip-flops (and the tree builder's
# dummy loads), one of them the capture register of an input path under the
# swaps' target, becomes its RVT twin, of the same footprint and pins, which
# delays its registers without a wire change. On the routed ECO's database
# of that build, 13 such leaves (BUFx8) took the worst setup slack from -2.2
# to +6.1 ps and left hold at +8.0 ps (run leaf-probe).
# A leaf goes back to its flavour if a path that its registers launch falls
# under the target, or if one of its registers then arrives later than the
# port window after the clk mean at the slow corner (the window of the tree
# repair stage), and every leaf goes back if the worst setup slack got worse.
# Hold is not judged here: the flavour rounds below and the ECO session's
# hold repair take the registers' hold to their margin, as they do for the
# rest of the design.
# Arrivals are computed afresh after each swap and after the clock
# measurement. Updated incrementally, the worst setup slack read -989.5 ps
# after a first version of this step (build rel-04fdd51) and -1,550.0 ps
# after 30 swaps read one at a time (run leaf-probe), where the same 30
# swaps with arrivals computed afresh read -23.4 ps.
set leaf_flavour R
set port_skew_margin 15
set port_window [expr {0.05 * [get_property [get_clocks clk] period] - $port_skew_margin}]
proc leaf_buffer {cell} {
  # The clock buffer that drives a register's clock pin, or ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set driver [clock_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
    if {$driver ne "" && [[$driver getMaster] getName] in $::clock_buffers} {
      return $driver
    }
  }
  return ""
}
proc leaf_sinks {leaf} {
  # The flip-flops that a clock leaf buffer drives, or "" if it drives a clock
  # gate, a macro or any other cell but the tree builder's dummy loads, whose
  # outputs drive nothing
  set out [get_pins -of_objects [get_cells [$leaf getName]] -filter "direction == output"]
  set sinks {}
  foreach cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      return ""
    }
    if {[$master isSequential]} {
      lappend sinks $cell
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return ""
      }
    }
  }
  return $sinks
}
proc launch_slack {cell} {
  # The worst setup slack of the paths that a register launches
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc swap_leaf {leaf master} {
  # Swap a leaf and return the worst setup slack, read at once
  $leaf swapMaster $master
  sta::arrivals_invalid
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
set leaf_setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set leaves {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_target] {
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set leaf [leaf_buffer [get_cells -of_objects $pin]]
  if {$leaf ne "" && ![dict exists $leaves [$leaf getName]]} {
    set other [flavour_twin $leaf $leaf_flavour]
    if {$other ne ""} {
      dict set leaves [$leaf getName] [list $leaf $other [$leaf getMaster]]
    }
  }
}
set leaves_found [dict size $leaves]
set leaves_back 0
dict for {name item} $leaves {
  lassign $item leaf other master
  set sinks [leaf_sinks $leaf]
  if {![llength $sinks]} {
    dict unset leaves $name
    continue
  }
  set before {}
  foreach cell $sinks {
    dict set before [sta::get_full_name $cell] [launch_slack $cell]
  }
  puts [format "flow: leaf %s, %d registers, to %sVT: setup %.1f ps" $name [llength $sinks] $leaf_flavour [swap_leaf $leaf $other]]
  foreach cell $sinks {
    set after [launch_slack $cell]
    if {$after < $eco_setup_target && $after < [dict get $before [sta::get_full_name $cell]]} {
      swap_leaf $leaf $master
      dict unset leaves $name
      incr leaves_back
      break
    }
  }
}
lassign [::clock_arrival::measure clk] - arrivals means
set clk_mean_slow [expr {[dict get $means slow] * 1e12}]
set late_pins {}
dict for {pin corners} $arrivals {
  if {[dict get $corners slow] * 1e12 - $clk_mean_slow > $port_window} {
    dict set late_pins [sta::get_full_name [$pin instance]] 1
  }
}
dict for {name item} $leaves {
  lassign $item leaf other master
  foreach cell [leaf_sinks $leaf] {
    if {[dict exists $late_pins [sta::get_full_name $cell]]} {
      swap_leaf $leaf $master
      dict unset leaves $name
      incr leaves_back
      break
    }
  }
}
sta::arrivals_invalid
set leaf_setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$leaf_setup_after < $leaf_setup_before} {
  dict for {name item} $leaves {
    lassign $item leaf other master
    swap_leaf $leaf $master
  }
  puts [format "flow: clock leaves to %sVT took the worst setup slack from %.1f to %.1f ps, so all %d went back" \
    $leaf_flavour $leaf_setup_before $leaf_setup_after [dict size $leaves]]
  set leaves {}
}
dict for {name item} $leaves {
  lassign $item leaf other
  lappend swapped [list $leaf $other]
}
puts [format "flow: %d of %d clock leaves of capture registers on input paths under %.1f ps swapped to %sVT, %d back, setup %.1f to %.1f ps, hold %.1f ps" \
  [dict size $leaves] $leaves_found $eco_setup_target $leaf_flavour $leaves_back $leaf_setup_before \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set counts [vt_counts]
set slvt_cells [dict get $counts SL]
set slvt_cap [expr {int(($slvt_limit - 0.005) * [dict get $counts total])}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_swaps [swap_on_misses max SL $eco_hold_floor $slvt_cap $eco_setup_target]
  set hold_swaps [swap_on_misses min R $eco_setup_floor $slvt_cap]
  lappend swapped {*}$setup_swaps {*}$hold_swaps
  puts [format "flow: flavour round %d: %d cells to SLVT on setup misses, %d to RVT on hold misses, setup %.1f ps, hold %.1f ps" \
    $round [llength $setup_swaps] [llength $hold_swaps] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {![llength $setup_swaps] && ![llength $hold_swaps]} {
    break
  }
}

# Write the swaps for the ECO session
set file [open $env(SWAPS).tmp w]
foreach item $swapped {
  lassign $item inst other
  puts $file [list [$inst getName] [$other getName]]
}
close $file
file rename -force $env(SWAPS).tmp $env(SWAPS)

# Report what is left
# Setup and hold misses that remain need new cells and wires, which this
# stage cannot route; they stand in the timing report.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flow: after the ECO setup %.1f ps, hold %.1f ps" $setup $hold]
report_late_timing 5_3_eco
