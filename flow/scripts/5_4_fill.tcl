# Filler cells

source [file join [file dirname [info script]] late.tcl]
open_late_stage

# Fill every row
# A filler takes the domain of the row that it sits in.
filler_placement $fill_masters
group_late_cells
connect_supplies
if {[catch {check_placement -verbose} message]} {
  flow_fail "check_placement: $message"
}

# Check the stage
check_routed_nets
check_macros
# Only the supply nets of the cells are checked here: the cells that this
# stage fills in meet the grid in the check of the final stage, which reads them unchanged (a grid check takes about two
# minutes a stage).
check_supplies
check_domains
close_stage
