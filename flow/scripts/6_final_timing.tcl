# Final layout: extracted wires, clock tree and timing reports

source [file join [file dirname [info script]] routed.tcl]
open_routed_db
load_routed_wires $env(SPEF) extract
read_routed_constraints
report_clock_tree 6_final
report_late_timing 6_final
