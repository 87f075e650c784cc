# Planted faults for the netlist checks

# Each fault is found from port names only, so that it carries over to the
# netlist of a newer build.
set flow_scripts [file normalize [file join [file dirname [info script]] .. .. flow scripts]]
source $flow_scripts/settings.tcl
source $flow_scripts/checks.tcl
source $flow_scripts/scan.tcl

foreach name {DATABASE FAULT BAD_DATABASE BAD_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "netlist_faults: $name is not set"
    exit 1
  }
}
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set fault $::env(FAULT)
puts "netlist_faults: planting $fault"

proc supply_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    puts "netlist_faults: no supply net $name"
    exit 1
  }
  return $net
}

proc add_cell {master name beside supply} {
  # Place a new cell on the spot of another and join it to a supply
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [$beside getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach iterm [$cell getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {
        $iterm connect [supply_net $supply]
      }
      GROUND {
        $iterm connect [supply_net VSS]
      }
    }
  }
  return $cell
}

proc next_scan_flop {net} {
  # The flip-flop whose scan input a net reaches, through buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    # Hold repair puts delay cells (HB) on scan paths as well as buffers
    if {[regexp {^(BUFx|HB)} [[$inst getMaster] getName]]} {
      set found [next_scan_flop [output_net $inst]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

proc rewire {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc tie_clamp_input {clamp pin value cell_name net_name} {
  # Drive one input of a clamp from a new tie cell of value H or L
  set master [expr {$value eq "H" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set tie [add_cell $master $cell_name $clamp VDD_AON]
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  [$tie findITerm $value] connect $net
  rewire [$clamp findITerm $pin] $net
}

switch $fault {
  crossing {
    # Move the tap_tvalid clamp out of the always-on region
    set clamp [clamp_of_port tap_tvalid]
    set aon_x1 [[odb::dbIntProperty_find $block aon_x1] getValue]
    set shift [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
    lassign [$clamp getLocation] x y
    $clamp setLocation [expr {$aon_x1 - $shift}] $y
    puts "netlist_faults: moved [string map {\\ ""} [$clamp getName]] to the switched side of the region edge"

    # Drive tap_tdata[5] straight from the switched domain
    set clamp [clamp_of_port {tap_tdata[5]}]
    set data [[$clamp findITerm A] getNet]
    set port [$block findBTerm {tap_tdata[5]}]
    $port disconnect
    $port connect $data
    puts "netlist_faults: tap_tdata\[5\] now bypasses [string map {\\ ""} [$clamp getName]]"
  }
  clamp_open {
    # Tie the enable of the tap_tvalid clamp high
    set clamp [clamp_of_port tap_tvalid]
    tie_clamp_input $clamp B H planted_tie_high planted_clamp_open
    puts "netlist_faults: [string map {\\ ""} [$clamp getName]] enable tied high"
  }
  abort_flag_low {
    # Tie the data input of the tap_tuser[18] clamp low
    set clamp [clamp_of_port {tap_tuser[18]}]
    tie_clamp_input $clamp A L planted_tie_low planted_abort_flag_low
    puts "netlist_faults: [string map {\\ ""} [$clamp getName]] data input tied low"
  }
  tone_clamp_late {
    # Open the tone_tready clamp one aclk cycle after pwr_ack falls
    # The datapath is then ready one cycle before its port shows it, which is
    # the power-up order that let ingress take a refused beat.
    set clamp [clamp_of_port tone_tready]
    set flop [add_cell DFFHQNx1_ASAP7_75t_R planted_late_clamp $clamp VDD_AON]
    [$flop findITerm D] connect [port_net pwr_ack]
    [$flop findITerm CLK] connect [port_net aclk]
    set net [odb::dbNet_create $block planted_late_clamp_n]
    [$flop findITerm QN] connect $net
    rewire [$clamp findITerm B] $net
    puts "netlist_faults: [string map {\\ ""} [$clamp getName]] enable follows pwr_ack one aclk cycle late"
  }
  unreset_output {
    # Drive irq from a flip-flop that no reset reaches
    set port [$block findBTerm irq]
    set driver "NULL"
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set flop [add_cell DFFHQNx1_ASAP7_75t_L planted_unreset_flop $driver VDD_AON]
    set net [odb::dbNet_create $block planted_unreset_q]
    [$flop findITerm QN] connect $net
    [$flop findITerm D] connect $net
    [$flop findITerm CLK] connect [port_net aclk]
    $port disconnect
    $port connect $net
    puts "netlist_faults: irq now comes from an unreset flip-flop"
  }
  scan_enable_low {
    # Tie low the scan enable of a flip-flop in the middle of chain 3
    set net [port_net {scan_in[3]}]
    set flop "NULL"
    for {set step 0} {$step < 700} {incr step} {
      set next [next_scan_flop $net]
      if {$next eq "NULL"} {
        puts "netlist_faults: chain 3 ends after $step flip-flops"
        exit 1
      }
      set flop $next
      set net [pin_net $flop QN]
    }
    set tie [add_cell TIELOx1_ASAP7_75t_R planted_tie_low $flop VDD_SW]
    set low [odb::dbNet_create $block planted_scan_enable_low]
    [$tie findITerm L] connect $low
    rewire [$flop findITerm SE] $low
    puts "netlist_faults: scan enable of [string map {\\ ""} [$flop getName]] tied low"
  }
  default {
    puts "netlist_faults: unknown fault $fault"
    exit 1
  }
}

# Leave the taps and fillers out of the netlist, as the final netlist does
write_db $::env(BAD_DATABASE)
write_verilog -remove_cells [physical_masters] $::env(BAD_NETLIST)
puts "netlist_faults: wrote $::env(BAD_DATABASE) and $::env(BAD_NETLIST)"
exit 0
