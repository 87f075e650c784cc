# Planted faults for the stage checks

# Each run opens a database through the flow's own stage setup, plants one
# fault named by FAULT and calls the check that must stop the flow. Reaching
# the end of this script means the fault was missed.
source flow/scripts/open.tcl
open_stage
set block [ord::get_db_block]
set fault $::env(FAULT)
puts "flow-fault: planting $fault"

switch $fault {
  query {
    # Ask for a port that does not exist
    strict_queries on
    get_ports tone_tkeep
  }
  endpoint {
    # Drop the input delay of one tone bit
    unset_input_delay -clock clk [get_ports {tone_tdata[0]}]
    check_constraints
  }
  macro {
    # Move bank 1 onto bank 0
    set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sram_instances]]
    lassign [[lindex $banks 0] getLocation] x y
    [lindex $banks 1] setPlacementStatus PLACED
    [lindex $banks 1] setLocation $x $y
    [lindex $banks 1] setPlacementStatus FIRM
    check_macros
  }
  supply {
    # Cut one cell from its power net
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
            break
          }
        }
        break
      }
    }
    check_supplies
  }
  grid {
    # Leave one VDD_AON shape on M4 joined to nothing
    set dbu [$block getDbUnitsPerMicron]
    set swire [odb::dbSWire_create [$block findNet VDD_AON] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M4] [expr {10 * $dbu}] [expr {10 * $dbu}] \
      [expr {12 * $dbu}] [expr {10 * $dbu + 96}] STRIPE
    check_supplies shapes
  }
  escaped {
    # Give one cell the escaped underscore that the routed ECO must clean
    source flow/scripts/5_3_eco_names.tcl
    set inst [lindex [$block getInsts] 0]
    $inst rename "[$inst getName]\\_fault"
    check_escaped_names
  }
  wires {
    # Read the SDC of a routed session before its extracted wires
    source flow/scripts/late.tcl
    read_routed_constraints
  }
  clockload {
    # Hang a buffer without loads on the clk net
    source flow/scripts/late.tcl
    set buffer [make_cell BUFx8_ASAP7_75t_L clock_fault [[lindex [$block getInsts] 0] getLocation]]
    [$buffer findITerm A] connect [[$block findBTerm clk] getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block clock_fault_net]
    check_clock_loads
  }
  default {
    puts "flow-fault: unknown fault $fault"
    exit 2
  }
}
puts "flow-fault: $fault was not caught"
exit 0
