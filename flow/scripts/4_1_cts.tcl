# Clock tree

source [file join [file dirname [info script]] late.tcl]

# Open with the slow views alone
# With both corners loaded the tree builder finds no layout for its dummy
# loads (CTS-0118), so the tree is built and measured at the slow corner.
open_stage
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Size the clock gates
# The wrappers instantiate the kit's smallest gate. As the root of the
# switched tree it gave 240 ps of slew, and the tree builder padded every
# ungated branch to match the slow gated ones.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[llength [$clock_net getBTerms]]} {
    set size $domain_gate_master
  } else {
    set size $clock_gate_master
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
  dict incr resized $size
}
puts "flow: clock gates resized: $resized"

# Build the trees
# In run route-3 the leaf clusters of 20 sinks spanned up to 150 um of the
# strip, and 36 register clock pins went over the slew limit at sign-off.
# Clusters of 10 sinks within 20 um keep every leaf net short.
configure_cts_characterization -max_slew $clock_slew_limit
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Size up the drivers of slow clock pins, and split the widest nets
# Each pass is legalized before the next one measures, so that the drivers
# are measured where they will stay. In build clean-67c43ac the tree builder
# left BUFx24 drivers, the largest size, on nets whose loads spread 90 to
# 200 um (the clock gates' own tree and the gated trees of the ingress units
# and the crossbar): 31 drivers stayed over the limit, and sign-off found 25
# register clock pins over 60 ps at TT (run signoff-7). Such a driver now
# gets a repeater for its far loads (split_clock_net in late.tcl). On that
# build's placed database no register clock pin was left over 60 ps at any
# corner after the tree repair, against 49 at TT before (estimated wires,
# run tree-split).
for {set pass 0} {$pass < 10} {incr pass} {
  set_wire_rc -clock -resistance $clock_slew_resistance -capacitance $clock_slew_capacitance
  estimate_parasitics -placement
  set drivers {}
  foreach port {clk aclk} {
    foreach pin [clock_tree_pins $port] {
      if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $clock_slew_limit} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver]} {
          dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
        }
      }
    }
  }
  set resized 0
  set split 0
  foreach inst [dict keys $drivers] {
    set index [lsearch $clock_driver_sizes [[$inst getMaster] getName]]
    if {$index >= 0 && [lindex $clock_driver_sizes [expr {$index + 1}]] ne ""} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_driver_sizes [expr {$index + 1}]]]
      incr resized
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [split_clock_net $inst $clock_split_span] ne ""} {
      incr split
    }
  }
  puts "flow: [dict size $drivers] clock drivers over $clock_slew_limit ps, $resized resized, $split split"
  set_wire_rc -clock -layer $clock_wire_layer

  # Legalize the trees in their domains
  place_late_cells
  if {!$resized && !$split} {
    break
  }
}

# Keep the spare flip-flops as the tree left them
set spare_flops 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)spare_.*_flop$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "flow: $spare_flops spare flip-flops made dont_touch"

# Time the built tree
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree 4_1_cts

# Check the stage
check_macros
# Only the supply nets of the cells are checked here: the cells that this
# stage adds meet the grid in the check of the tree repair, which keeps them (a grid check takes about two
# minutes a stage).
check_supplies
check_domains
check_constraints
report_late_timing 4_1_cts
close_stage
