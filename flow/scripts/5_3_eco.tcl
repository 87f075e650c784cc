# Routed ECO

source [file join [file dirname [info script]] late.tcl]
open_late_stage

# Balance aclk against the extracted clk tree
# The chain of 4_2 is sized on estimated wires. If the extracted clk mean at
# the fast corner is more than one chain buffer away from the aclk mean, the
# chain is shortened or lengthened, routed and extracted again before the
# repair below.
extract_parasitics -ext_model_file $rcx_rules
set clk_mean [mean_clock_arrival clk fast]
set aclk_mean [mean_clock_arrival aclk fast]
set step [aclk_chain_step fast]
set change [expr {round(($aclk_mean - $clk_mean) / $step)}]
puts [format "flow: extracted at the fast corner aclk mean %.1f ps, clk mean %.1f ps, chain of %d buffers of %.1f ps" \
  $aclk_mean $clk_mean [llength [aclk_chain]] $step]
puts [format "flow: at the slow corner aclk mean %.1f ps, clk mean %.1f ps" [mean_clock_arrival aclk slow] [mean_clock_arrival clk slow]]
set balanced 0
if {$change != 0} {
  global_route -start_incremental
  if {$change > 0} {
    puts "flow: taking $change buffers out of the aclk chain"
    bypass_aclk_delay $change
  } else {
    puts "flow: adding [expr {-$change}] buffers to the aclk chain"
    delay_aclk [expr {-$change}]
    place_late_cells
  }
  global_route -end_incremental -congestion_report_file $env(FLOW_BUILD)/reports/5_3_eco.balance_congestion.rpt
  set drc_report $env(FLOW_BUILD)/reports/5_3_eco.balance_drc.rpt
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1} message]} {
    flow_fail "detailed route stopped: $message"
  }
  puts "flow: [route_violations $drc_report] routing violations after the aclk change"
  extract_parasitics -ext_model_file $rcx_rules
  set aclk_mean [mean_clock_arrival aclk fast]
  puts [format "flow: after the change aclk mean %.1f ps at the fast corner, %.1f ps at the slow corner" \
    $aclk_mean [mean_clock_arrival aclk slow]]
  if {abs($aclk_mean - $clk_mean) > $step} {
    flow_fail "aclk ends [format %.1f [expr {$aclk_mean - $clk_mean}]] ps from the clk mean"
  }
  set balanced 1
}

# Find what is left
# Extraction drops the router's patches, so a database without a change is
# copied rather than written from this session.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set markers [route_violations [expr {$balanced ? $drc_report : "$env(FLOW_BUILD)/reports/5_2_detail_route.drc.rpt"}]]
puts [format "flow: before the repair setup %.1f ps, hold %.1f ps, %d routing violations" $setup $hold $markers]
if {$setup >= 0 && $hold >= 0 && $markers == 0 && !$balanced} {
  puts "flow: nothing to repair"
  file copy -force $env(INPUT) $env(OUTPUT)
  puts "flow: wrote $env(OUTPUT)"
  exit 0
}

# Repair timing on the routed nets
# Legalization moves neighbours too, and the incremental global route gives
# every net that lost its pins new guides.
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap -max_iterations $repair_iterations
  free_hold_cells
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -max_iterations $repair_iterations
  place_late_cells
  global_route -end_incremental -congestion_report_file $env(FLOW_BUILD)/reports/5_3_eco.congestion.rpt
}

# Route the changes and clear the markers
set drc_report $env(FLOW_BUILD)/reports/5_3_eco.drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1} message]} {
  flow_fail "detailed route stopped: $message"
}
set markers [route_violations $drc_report]
puts "flow: $markers routing violations after the ECO"

# Check the stage
check_routed_nets
check_macros
check_supplies cells
check_domains
check_constraints
if {$markers} {
  flow_fail "$markers routing violations remain, see $drc_report"
}
close_stage
extract_parasitics -ext_model_file $rcx_rules
report_late_timing 5_3_eco
