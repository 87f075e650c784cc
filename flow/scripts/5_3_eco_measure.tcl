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
