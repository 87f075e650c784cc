# Routed ECO: one session that applies the swaps, repairs, places and routes
# 5_3_eco.tcl runs it after the measuring session, again with the pins of a
# DRT-1231 stop listed in ACCESS_PINS, and in a later round on the last
# round's database where its route left slew over the limit.

source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] 5_3_eco_names.tcl]
source [file join [file dirname [info script]] 5_3_eco_cells.tcl]

# Sign-off's func mode, which 5_3_eco.tcl sets and explains
if {![info exists env(SIGNOFF_MODE)] || $env(SIGNOFF_MODE) ne "func"} {
  flow_fail "the ECO session runs in func mode, set by 5_3_eco.tcl"
}
set eco_route_iterations 24
# Hold margin at both corners
# make compare-timing on route-4 found the flow's hold at the fast corner up
# to 5.2 ps better than sign-off's (window_save registers +5.7 ps in the
# flow, +0.5 ps at sign-off), so the 5 ps of late.tcl left nothing there.
set eco_hold_margin 12
# Delay cells at endpoints that hold repair leaves, and the setup slack that
# such an endpoint must have
set hold_delay_master HB2xp67_ASAP7_75t_R
set hold_delay_setup 100
# Slew on long wires: the shortest net checked and the wire length between
# the buffers put on a net over the limit (um)
set wire_slew_length 50
set wire_slew_split 60

set swaps $env(SWAPS)

# Swap the cells
# The names are cleaned as in the measuring session, whose swap list uses them.
open_late_stage routed
clean_escaped_names
set block [ord::get_db_block]
set file [open $swaps]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  set other [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $other eq "NULL"} {
    flow_fail "swap list: unknown instance or master in '$line'"
  }
  $inst swapMaster $other
  incr count
}
close $file
puts "flow: $count cells swapped"
if {[report_vt_share] > $slvt_limit} {
  flow_fail "SLVT share is over [expr {100 * $slvt_limit}]% after the ECO"
}

# Time on the measured wires
# The swaps change no wire, so the extraction of the measuring session (or of
# the last round's check) still holds.
load_routed_wires $env(SPEF)
read_routed_constraints

# Note each cell's master and place ahead of the repairs
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the routing to changes
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair slew and capacitance on the extracted wires
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_wire_slews $signal_slew_limit $eco_slew_margin $wire_slew_length $wire_slew_split

# Size up cells on the setup paths under the swaps' target
# The measuring session's swaps stop where every cell of a path is SLVT or
# where a cell's own hold slack is under the floor. In build clean-67c43ac
# they left 13 paths from tap_tready into the tap data registers at +1.1 to
# +2.7 ps with every cell SLVT, and in route-5 the ECO's later changes took
# 3.7 ps from the measured worst path. SLVT masters are freed for this step
# alone, since the paths' cells are SLVT already; it adds no buffer and swaps
# no flavour on purpose, and the SLVT share is checked after it. Resized
# cells are placed and their nets rerouted below with the rest.
set eco_sizing_target 8
unset_dont_use {*_ASAP7_75t_SL}
bar_cells free
repair_timing -setup -setup_margin $eco_sizing_target -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_vt_swap -skip_last_gasp
bar_cells
puts [format "flow: setup %.1f ps after sizing" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
if {[report_vt_share] > $slvt_limit} {
  flow_fail "SLVT share is over [expr {100 * $slvt_limit}]% after sizing"
}

# Repair hold at both corners with delay cells
free_hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_floor -skip_pin_swap

# Delay the endpoints that the repair left, in up to two rounds
for {set round 1} {$round <= 2} {incr round} {
  lassign [delay_hold_misses $eco_hold_margin $hold_delay_master $hold_delay_setup] added left
  puts "flow: round $round, $added delay cells at endpoints under the hold margin, [llength $left] left without one"
  if {!$added} {
    break
  }
}

# Place the new and resized cells
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
place_late_cells
clean_escaped_names
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    dict set changed $name $inst
  }
}
puts "flow: [dict size $changed] cells added, resized or moved"

# Reroute the nets of the changed cells
set rerouted {}
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Reroute the nets of the detailed route's last violations too
# In run route-4 one M3 spacing marker outlived 52 router iterations.
set route_report $env(FLOW_BUILD)/reports/5_2_detail_route.drc.rpt
set markers [route_violations $route_report]
set channel [open $route_report]
set marked 0
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL" || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr marked
  }
}
close $channel
puts "flow: [dict size $rerouted] nets rerouted, $marked of them for the $markers markers of the detailed route"
if {$markers && !$marked} {
  puts "flow: note: no net named in $route_report, so its markers are left to the router"
}

# Reroute the nets of the pins that an earlier attempt's router found no
# access point for (see 5_3_eco.tcl)
set access_nets 0
if {[file exists $env(ACCESS_PINS)]} {
  set channel [open $env(ACCESS_PINS)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $names {
    # The router prints the name as the database holds it, with escaped
    # brackets; the form without escapes is tried too.
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [string range $name 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
      flow_fail "DRT-1231 named $name, which is not a pin of this database"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      flow_fail "DRT-1231 named $name, which is not a connected pin of this database"
    }
    set net [$iterm getNet]
    if {![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr access_nets
    }
  }
  puts "flow: $access_nets more nets rerouted for [llength $names] pins without access points in an earlier attempt"
}

global_route -end_incremental

# Route
# A stop on DRT-1231 ends the session with a line that 5_3_eco.tcl reads.
set drc_report $env(FLOW_BUILD)/reports/5_3_eco.drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $eco_route_iterations -verbose 1} message]} {
  if {$message eq "DRT-1231"} {
    puts "flow: detailed route stopped on DRT-1231"
  }
  flow_fail "detailed route stopped: $message"
}
set violations [route_violations $drc_report]
puts "flow: $violations routing violations after the ECO route"
if {$violations} {
  # Keep the routed layout for a look before failing
  write_db $env(FLOW_BUILD)/db/5_3_eco.unchecked.odb
  flow_fail "$violations routing violations after the ECO route, see $drc_report"
}

# Check the stage
check_escaped_names
check_routed_nets
check_macros
check_supplies cells
check_domains
check_constraints
close_stage
