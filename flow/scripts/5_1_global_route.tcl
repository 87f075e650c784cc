# Global route

source [file join [file dirname [info script]] late.tcl]
open_late_stage

# Route on M2 to M7
# M1 holds the cell pins and the followpin rails; M8 and M9 carry power.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
set congestion $env(FLOW_BUILD)/reports/5_1_global_route.congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose} message]} {
  flow_fail "global route left overflow ($message), see $congestion"
}

# Time on the routes
estimate_parasitics -global_routing
report_vt_share

# Check the stage
check_macros
# Only the supply nets of the cells are checked here: the cells that this
# stage routes but does not move meet the grid in the check of the routed ECO and the final stage (a grid check takes about two
# minutes a stage).
check_supplies
check_domains
check_constraints
report_late_timing 5_1_global_route
close_stage
