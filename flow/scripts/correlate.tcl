# Wire parasitics: placement estimate against extraction
#
# Reads a routed database, writes the SPEF of the kit's extraction and the
# SPEF of the placement estimate with the flow's wire values (set_parasitics
# and the clock wire of open_late_stage), and the list of clock-tree nets.
# scripts/correlate.py compares the two per net class.

source [file join [file dirname [info script]] late.tcl]
open_late_stage
set out $env(CORRELATE_DIR)
file mkdir $out

# Clock-tree nets, from both clock pins through buffers and gates
set channel [open $out/clock_nets.txt w]
set seen {}
foreach port {clk aclk} {
  foreach pin [clock_tree_pins $port] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && ![dict exists $seen [get_full_name $net]]} {
      dict set seen [get_full_name $net] 1
      puts $channel [get_full_name $net]
    }
  }
}
close $channel
puts "flow: [dict size $seen] clock-tree nets"

extract_parasitics -ext_model_file $rcx_rules
write_spef $out/extracted.spef
estimate_parasitics -placement -spef_file $out/estimated.spef
# The estimate writes one file per corner, named estimated_CORNER.spef
puts "flow: wrote $out/extracted.spef and $out/estimated_slow.spef"
