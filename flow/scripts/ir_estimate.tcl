# Static IR analysis at placement

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] ir_common.tcl]
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set reports $::env(FLOW_BUILD)/reports/ir
file mkdir $reports

# Match sign-off's M8 and M9 resistance
# Sign-off reads 0.01 kohm/um on both, above the extraction rules' values
# that the flow uses for timing, so the drop is judged on the higher figure.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
estimate_parasitics -placement

# Set the activity
# No workload activity exists at placement, so every data net toggles in a
# quarter of the cycles: 0.2 scaled by the margin of 1.25 on the transform
# phase.
set activity 0.25
set margin 1.25
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power

# Sum the Liberty power of each rail
# analyze_power_grid prints a total that counts each added power in place of
# the instance's own, so the rail powers are summed here instead.
set rail_power(VDD_AON) 0.0
foreach inst [[$block findGroup PD_AON] getInsts] {
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell]} {
    set rail_power(VDD_AON) [expr {$rail_power(VDD_AON) + [lindex [sta::instance_power $cell $scene] 3]}]
  }
}
set rail_power(VDD_SW) [expr {[lindex [sta::design_power $scene] 3] - $rail_power(VDD_AON)}]

# Bring the busy banks to 5 mW
# Four transform banks and one output bank are busy, also with the margin.
# set_pdnsim_inst_power adds to the power that the Liberty view already
# charges, so each busy bank gets only the difference. The idle banks keep
# their Liberty power.
set busy_banks {4 5 6 7 0}
set bank_power [expr {5.0e-3 * $margin}]
foreach inst [sram_instances] {
  regexp $sram_bank_pattern [$inst getName] -> bank
  if {$bank in $busy_banks} {
    set added [expr {$bank_power - [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]}]
    set_pdnsim_inst_power -inst [$inst getName] -power $added
    set rail_power(VDD_SW) [expr {$rail_power(VDD_SW) + $added}]
  }
}

# Spread the power of untreed clock nets
# Until the tree is built, a clock gate drives every register of its branch
# directly, and the switching and internal power of that whole net land on
# one cell. For a gate with more than 64 sinks both are moved to the sinks,
# where the tree's buffers will stand. The domain clock gate is one: without
# this its 1.6 mW would show as a 100 mV drop on one always-on row.
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set sinks [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $sinks] <= 64} {
    continue
  }
  set gate [sta::sta_to_db_inst $cell]
  lassign [sta::instance_power $cell $scene] internal switching
  set moved [expr {$internal + $switching}]
  set share [expr {$moved / [llength $sinks]}]
  set_pdnsim_inst_power -inst [$gate getName] -power [expr {-$moved}]
  foreach pin $sinks {
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set_pdnsim_inst_power -inst [$sink getName] -power $share
  }
  if {[instance_domain $gate] ne [instance_domain $sink]} {
    set from [expr {[instance_domain $gate] eq "PD_AON" ? "VDD_AON" : "VDD_SW"}]
    set to [expr {$from eq "VDD_AON" ? "VDD_SW" : "VDD_AON"}]
    set rail_power($from) [expr {$rail_power($from) - $moved}]
    set rail_power($to) [expr {$rail_power($to) + $moved}]
  }
  puts [format "flow: %.2f mW of %s moved to its %d sinks" [expr {1e3 * $moved}] [get_full_name $cell] [llength $sinks]]
}
foreach name {VDD_SW VDD_AON} {
  puts [format "flow: %s carries %.1f mW" $name [expr {1e3 * $rail_power($name)}]]
}

# Write the bump sources
foreach name {VDD_AON VDD_SW VSS} {
  write_bump_sources $name $reports/$name.vsrc $supply_volts
}
write_map_setup $reports/setup.txt $supply_volts

# Analyze each rail from its bumps
puts "flow: static IR at placement, vectorless activity $activity, busy banks $busy_banks at [expr {1e3 * $bank_power}] mW"
foreach name {VDD_SW VDD_AON VSS} {
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VSS" ? 0.0 : $supply_volts}]
  analyze_power_grid -net $name -vsrc $reports/$name.vsrc -voltage_file $reports/$name.voltage.csv -error_file $reports/$name.errors
}
