# Final views

source [file join [file dirname [info script]] late.tcl]
open_late_stage
set db_dir [file dirname $env(OUTPUT)]

# Check the final layout
check_routed_nets
check_macros
check_supplies cells
check_domains
check_constraints

# Write the layout and netlist views
# Taps and fillers stay out of the netlist, since they have no logic.
write_def $db_dir/6_final.def
write_verilog -remove_cells [physical_masters] $db_dir/6_final.v
write_sdc -no_timestamp $db_dir/6_final.sdc
close_stage

# Extract and time the final layout
extract_corners $db_dir/6_final.spef
report_clock_tree 6_final
report_late_timing 6_final
