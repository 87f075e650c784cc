# Final layout: extracted wires, clock tree and timing reports

source [file join [file dirname [info script]] late.tcl]
set mode $env(SIGNOFF_MODE)
open_late_stage routed
load_routed_wires $env(SPEF) $env(EXTRACT)
read_routed_constraints
puts "flow: final timing in $mode mode"
report_clock_tree 6_final_$mode
report_late_timing 6_final_$mode
