# Detailed route

source [file join [file dirname [info script]] late.tcl]
open_late_stage

# Route
# Route-4's route was down to two markers after 24 iterations (71 minutes on
# 14 threads) and kept one after 43, with later iterations of up to 12
# minutes each. The route stops after 30, and the routed ECO reroutes the
# nets of any marker left.
set detail_route_iterations 30
set drc_report $env(FLOW_BUILD)/reports/5_2_detail_route.drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1} message]} {
  flow_fail "detailed route stopped: $message"
}
puts "flow: [route_violations $drc_report] routing violations after detailed route"

# Keep the routed layout apart from the stage's database
# A check below that fails stops the stage without its database, and this
# copy saves the hour of routing for a rerun of the checks.
write_db $env(FLOW_BUILD)/db/5_2_detail_route.unchecked.odb

# Check the antennas
# The kit's technology LEF has no antenna rules, so this only confirms that
# none apply.
check_antennas -report_file $env(FLOW_BUILD)/reports/5_2_detail_route.antenna.rpt

# Check the stage
check_routed_nets
check_macros
check_supplies cells
check_domains
check_constraints

# Write the database before extraction, which drops the router's patches
close_stage

# Time the route
# The tree's buffers named after an escaped net keep the \_ that
# name_by_domain gives them until the routed ECO cleans their names, and
# OpenSTA's SPEF reader stops on it (STA-1670 in route-4's and the release
# build's detailed route, after the database was written). The names are
# cleaned here for the timing report alone: the database above keeps them.
source [file join [file dirname [info script]] 5_3_eco_names.tcl]
clean_escaped_names
extract_corners $env(FLOW_BUILD)/reports/5_2_detail_route.spef
report_late_timing 5_2_detail_route
