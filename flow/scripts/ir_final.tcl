# Static IR drop of a routed database under the workload

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] ir_common.tcl]

# Read the routed design
set start [clock seconds]
puts "flow: reading $::env(DATABASE)"
read_db $::env(DATABASE)
read_libraries
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set reports $::env(IR_REPORTS)
set limit $::env(IR_LIMIT)
file mkdir $reports

# Set the layer resistance of the grid
# M8 and M9 take 0.01 kohm/um, the figure that sign-off reads, which is above
# the extraction rules' values that the flow times with.
set_parasitics
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10

# Read the workload's activity
# Each line holds a net, its toggles in the window and its time high in ps.
set file $::env(ACTIVITY)
if {![file readable $file]} {
  flow_fail "activity file $file cannot be read"
}
set window {}
set cycles {}
set access {}
set channel [open $file]
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  if {[lindex $words 0] eq "#"} {
    switch -- [lindex $words 1] {
      window_ps {set window [lrange $words 2 3]}
      cycles {set cycles [lrange $words 2 3]}
      access {dict set access [lindex $words 2] [lrange $words 3 4]}
    }
    continue
  }
  lassign $words name toggles high
  if {[llength $words] != 3 || ![string is integer -strict $toggles] || ![string is double -strict $high]} {
    flow_fail "activity line not understood in $file: $line"
  }
  set activity($name) [list $toggles $high]
}
close $channel
if {[llength $window] != 2 || [llength $cycles] != 2} {
  flow_fail "activity file $file gives no window or cycle count"
}
lassign $window window_start window_end
lassign $cycles cycle_count period_ps
set window_seconds [expr {($window_end - $window_start) * 1e-12}]
set listed [array size activity]
puts [format "flow: activity of %d nets over %.0f to %.0f ns, %d cycles of %.1f ps" \
  $listed [expr {$window_start / 1000.0}] [expr {$window_end / 1000.0}] $cycle_count $period_ps]

# Annotate every pin of each signal net with its net's activity
# Database names escape the brackets of flattened names, the dump's do not.
set annotated 0
set unlisted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ ""} [$net getName]]
  if {![info exists activity($name)]} {
    lappend unlisted $name
    continue
  }
  lassign $activity($name) toggles high
  set density [expr {$toggles / $window_seconds}]
  set duty [expr {$high * 1e-12 / $window_seconds}]
  foreach pin [get_pins -quiet -of_objects [sta::find_net [$net getName]]] {
    sta::set_power_pin_activity $pin $density $duty
  }
  unset activity($name)
  incr annotated
}
set foreign [array names activity]
if {[llength $foreign]} {
  flow_fail "activity of [llength $foreign] of $listed nets in $file names no net of the database, for example [lindex $foreign 0]"
}
set signal_nets [expr {$annotated + [llength $unlisted]}]
puts [format "flow: activity set on %d of %d signal nets (%.2f%%)" $annotated $signal_nets [expr {100.0 * $annotated / $signal_nets}]]
if {[llength $unlisted]} {
  puts "flow: nets without activity keep the tool's propagated value, for example [lrange $unlisted 0 4]"
}
if {$annotated < 0.99 * $signal_nets} {
  flow_fail "activity covers too few nets of the database"
}

# Read the extracted parasitics
puts "flow: reading $::env(SPEF) ([expr {[clock seconds] - $start}] s)"
read_spef $::env(SPEF)

# Report the power of the window
report_power -digits 6 > $reports/power.rpt
set groups {}
set channel [open $reports/power.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
close $channel
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    flow_fail "power report $reports/power.rpt has no $group line"
  }
}

# Count the banks at their workload
# A bank that is clocked in at least half of the window's cycles counts as
# accessed every cycle, at 5 mW. A bank clocked less often counts at 5 mW
# times its share of the cycles, and never below its Liberty power.
set margin 1.25
set busy_power 5.0e-3
set sram_counted 0.0
set sram_liberty 0.0
set counted_power {}
set table [format "%-32s %8s %8s %8s %10s %10s" bank cycles share longest "liberty_mw" "counted_mw"]
foreach inst [sram_instances] {
  set clock_net [string map {\\ ""} [[[$inst findITerm clk] getNet] getName]]
  if {![dict exists $access $clock_net]} {
    flow_fail "activity file $file counts no accesses of $clock_net"
  }
  lassign [dict get $access $clock_net] accessed longest
  set share [expr {double($accessed) / $cycle_count}]
  set liberty [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
  if {$share >= 0.5} {
    set counted $busy_power
  } else {
    set counted [expr {max($busy_power * $share, $liberty)}]
  }
  dict set counted_power [$inst getName] [list $liberty $counted]
  set sram_counted [expr {$sram_counted + $counted}]
  set sram_liberty [expr {$sram_liberty + $liberty}]
  append table \n [format "%-32s %8d %8.3f %8d %10.3f %10.3f" [string map {\\ ""} [$inst getName]] $accessed $share $longest [expr {1e3 * $liberty}] [expr {1e3 * $counted}]]
}
set channel [open $reports/banks.txt w]
puts $channel $table
close $channel
puts "flow: banks at their workload"
puts $table

# Split the power
# Logic is the internal and switching power of the data path registers and
# gates, clock that of the tree, clock gates and delay cells.
proc group_sum {groups names columns} {
  set sum 0.0
  foreach group $names {
    foreach column $columns {
      set sum [expr {$sum + [lindex [dict get $groups $group] $column]}]
    }
  }
  return $sum
}
set logic [group_sum $groups {Sequential Combinational} {0 1}]
set clock [group_sum $groups {Clock} {0 1}]
set leakage [group_sum $groups {Sequential Combinational Clock} {2}]
set total [expr {$sram_counted + $logic + $clock + $leakage}]
set table [format "%-10s %10s %10s %8s" part "window_mw" "margin_mw" share]
foreach part {SRAMs Logic Clock Leakage Total} value [list $sram_counted $logic $clock $leakage $total] {
  append table \n [format "%-10s %10.3f %10.3f %7.1f%%" $part [expr {1e3 * $value}] [expr {1e3 * $margin * $value}] [expr {100.0 * $value / $total}]]
}
set channel [open $reports/power_split.txt w]
puts $channel $table
close $channel
puts "flow: power of the window, and with the margin of $margin"
puts $table
puts [format "flow: SRAMs counted at %.3f mW against %.3f mW from Liberty" [expr {1e3 * $sram_counted}] [expr {1e3 * $sram_liberty}]]

# Scale every instance by the margin and sum the rails
# set_pdnsim_inst_power adds to the Liberty power of the instance, so each
# cell gets a quarter of its own power and each bank the rest of its count.
foreach name {VDD_SW VDD_AON VSS} {
  set rail_power($name) 0.0
}
set scaled 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set power [lindex [sta::instance_power $cell $scene] 3]
  if {[dict exists $counted_power $name]} {
    lassign [dict get $counted_power $name] liberty counted
    set added [expr {$margin * $counted - $liberty}]
  } else {
    set added [expr {($margin - 1.0) * $power}]
  }
  if {$added == 0.0} {
    continue
  }
  set_pdnsim_inst_power -inst $name -power $added
  incr scaled
  set supply ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set supply [[$iterm getNet] getName]
    }
  }
  if {$supply ni {VDD_SW VDD_AON}} {
    flow_fail "$name draws power but has no supply pin on VDD_SW or VDD_AON"
  }
  set rail_power($supply) [expr {$rail_power($supply) + $power + $added}]
  set rail_power(VSS) [expr {$rail_power(VSS) + $power + $added}]
}
puts "flow: $scaled instances scaled by the margin ([expr {[clock seconds] - $start}] s)"
foreach name {VDD_SW VDD_AON VSS} {
  puts [format "flow: %s carries %.3f mW with the margin" $name [expr {1e3 * $rail_power($name)}]]
}

# Write the bump sources
foreach name {VDD_SW VDD_AON VSS} {
  set bumps($name) [write_bump_sources $name $reports/$name.vsrc $supply_volts]
  set sources($name) [llength $bumps($name)]
}
write_map_setup $reports/setup.txt $supply_volts

# Analyze each rail from its bumps
set summary [open $reports/summary.txt w]
foreach name {VDD_SW VDD_AON VSS} {
  set ground [expr {$name eq "VSS"}]
  set voltages $reports/$name.voltage.csv
  file delete -force $voltages $reports/$name.errors
  set_pdnsim_net_voltage -net $name -voltage [expr {$ground ? 0.0 : $supply_volts}]
  puts "flow: analyzing $name ([expr {[clock seconds] - $start}] s)"
  analyze_power_grid -net $name -vsrc $reports/$name.vsrc -voltage_file $voltages -error_file $reports/$name.errors

  # Find the worst node of the rail's report
  if {![file readable $voltages]} {
    flow_fail "$name has no voltage report $voltages"
  }
  set channel [open $voltages]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    flow_fail "$name voltage report $voltages has the header '$header'"
  }
  set nodes 0
  set drop_sum 0.0
  set worst -1.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ","] instance terminal layer x y volts
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
      flow_fail "$name voltage report $voltages has the line '$line'"
    }
    set drop [expr {$ground ? $volts : $supply_volts - $volts}]
    set drop_sum [expr {$drop_sum + $drop}]
    incr nodes
    if {$drop > $worst} {
      set worst $drop
      set worst_place [list $x $y $instance $layer]
    }
  }
  close $channel
  if {!$nodes} {
    flow_fail "$name voltage report $voltages lists no nodes"
  }

  # Write the rail's report
  lassign $worst_place x y instance layer
  set nearest Inf
  foreach bump $bumps($name) {
    lassign $bump bump_x bump_y
    set nearest [expr {min($nearest, hypot($x - $bump_x, $y - $bump_y))}]
  }
  set percent [expr {100.0 * $worst / $supply_volts}]
  set verdict [expr {$percent <= $limit ? "pass" : "over"}]
  set channel [open $reports/$name.ir.rpt w]
  puts $channel "rail $name"
  puts $channel [format "supply_v %.3f" $supply_volts]
  puts $channel [format "power_mw %.3f" [expr {1e3 * $rail_power($name)}]]
  puts $channel "sources $sources($name)"
  puts $channel "nodes $nodes"
  puts $channel [format "worst_mv %.2f" [expr {1e3 * $worst}]]
  puts $channel [format "worst_pct %.3f" $percent]
  puts $channel [format "average_mv %.2f" [expr {1e3 * $drop_sum / $nodes}]]
  puts $channel [format "worst_at_um %.3f %.3f" $x $y]
  puts $channel "worst_instance $instance $layer"
  puts $channel [format "nearest_bump_um %.1f" $nearest]
  puts $channel "limit_pct $limit"
  puts $channel "verdict $verdict"
  close $channel
  set line [format "%-8s %7.2f mV %6.3f%% at (%.1f, %.1f) um, %.0f um from a bump, %s, %.2f mW, %s" \
    $name [expr {1e3 * $worst}] $percent $x $y $nearest $instance [expr {1e3 * $rail_power($name)}] $verdict]
  puts $summary $line
  puts "flow: $line"
}
close $summary
puts "flow: reports in $reports ([expr {[clock seconds] - $start}] s)"
