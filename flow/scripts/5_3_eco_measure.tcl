# Routed ECO, aclk chain on extracted wires

source [file join [file dirname [info script]] late.tcl]
open_late_stage
extract_corners $env(FLOW_BUILD)/reports/5_3_eco.spef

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
set flavour [expr {$aclk_mean > $clk_mean ? "SL" : "R"}]
set candidates {}
foreach inst [aclk_chain] {
  set master [[$inst getMaster] getName]
  set other [[ord::get_db] findMaster [regsub {_(L|R|SL)$} $master "_$flavour"]]
  if {$other ne "NULL" && [$other getName] ne $master} {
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

# Write the swaps for the ECO session
set file [open $env(SWAPS).tmp w]
foreach item $swapped {
  lassign $item inst other
  puts $file "[$inst getName] [$other getName]"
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
