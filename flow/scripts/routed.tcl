# Sessions on a routed database: the SDC is read after the extracted wires

source [file join [file dirname [info script]] late.tcl]

# The SDC's port budgets (at_mean_arrival of the sign-off installation) refer
# to the register whose clock arrival is nearest the clock's mean when the SDC
# is read. open_late_stage reads the SDC on estimated wires: on the final
# database of build clean-67c43ac that chose a clk register whose extracted
# arrival was 16.0 ps after the extracted mean at the slow corner
# (u_core/g_smoother[1].u_smoother/read_word[12]), so the flow read +3.5 ps at
# tap_tdata[71] where sign-off, choosing on its own extraction, read -14.5 ps
# (run signoff-7; record ref-order). A session on a routed database
# therefore opens it without the SDC, loads the extracted wires at both
# corners and reads the SDC last. This repeats open_late_stage but for the
# SDC, which stays in late.tcl for the stages before routing: splitting it
# there would change the inputs of every stage from the clock tree on.

proc open_routed_db {} {
  # Read the database with the slow and fast views, without the SDC
  puts "flow: reading $::env(INPUT)"
  read_db $::env(INPUT)
  define_corners slow fast
  source $::platform_dir/liberty_suppressions.tcl
  foreach file $::liberty_files {
    read_liberty -corner slow $file
  }
  foreach file $::fast_liberty_files {
    read_liberty -corner fast $file
  }
  bar_cells
  set ::clock_tree_built 1
  set_parasitics
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_layers
}

proc load_routed_wires {spef {extract ""}} {
  # Load a SPEF at both corners, extracting it first with extract
  if {$extract eq "extract"} {
    extract_corners $spef
  } elseif {$extract eq ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } else {
    flow_fail "load_routed_wires: unknown option $extract"
  }
  set ::routed_wires $spef
}

proc read_routed_constraints {} {
  # Read the SDC once extracted wires are loaded at both corners
  if {![info exists ::routed_wires]} {
    flow_fail "read_routed_constraints: no extracted wires are loaded"
  }
  read_constraints
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $name ,] 0]
    puts "flow: port budgets of $clock refer to [string range $name [string length $clock,] end]"
  }
}
