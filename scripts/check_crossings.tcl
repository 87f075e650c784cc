# Power domain crossing check

set flow_scripts [file normalize [file join [file dirname [info script]] .. flow scripts]]
source $flow_scripts/open.tcl
suppress_message ORD 2011
suppress_message ODB 394

set failures 0
proc miss {message} {
  puts "check_crossings: FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "check_crossings: ok   $message"
}
proc stop {message} {
  puts "check_crossings: FAIL $message"
  exit 1
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Read supplies and regions from the database's map
if {![info exists ::env(MAP)] || ![file exists $::env(MAP)]} {
  stop "no domain map (set MAP)"
}
set supply_of [dict create]
set place_of [dict create]
set file [open $::env(MAP)]
while {[gets $file line] >= 0} {
  if {[regexp {^# region (\S+) (\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2 region_type]} {
    continue
  }
  lassign [split $line " "] name master supply place
  dict set supply_of $name $supply
  dict set place_of $name $place
}
close $file
if {![info exists region_type]} {
  stop "the domain map has no always-on region"
}
if {$region_type eq "EXCLUSIVE"} {
  pass "PD_AON is an exclusive region"
} else {
  miss "PD_AON is $region_type, not exclusive"
}

# Read the connections of the database or the netlist
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
  set source $::env(DATABASE)
  if {![file exists $source]} {
    stop "no database $source"
  }
  puts "check_crossings: reading $source"
  read_db $source
} elseif {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set source $::env(NETLIST)
  if {![file exists $source]} {
    stop "no netlist $source"
  }
  puts "check_crossings: reading $source"
  foreach lef $lef_files {
    read_lef $lef
  }
  read_verilog $source
  link_design umbrine_rce
} else {
  stop "nothing to check (set DATABASE or NETLIST)"
}
set block [ord::get_db_block]
puts "check_crossings: [llength [$block getInsts]] cells, [llength [$block getNets]] nets in [file tail $source]"

proc is_switched {inst} {
  return [string match "u_core/*" [plain_name [$inst getName]]]
}

proc is_clamp {inst} {
  return [expr {[string match "*u_and" [$inst getName]] && [string match "AND2x*" [[$inst getMaster] getName]]}]
}

proc is_spare {inst} {
  return [regexp {^(u_core/)?spare_[a-z0-9]+_[0-9]{2}_} [plain_name [$inst getName]]]
}

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]
}

proc cell_supply {inst} {
  return [dict get $::supply_of [plain_name [$inst getName]]]
}

proc cell_place {inst} {
  return [dict get $::place_of [plain_name [$inst getName]]]
}

proc drivers {net} {
  # Output pins and input ports that drive a net
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc describe {inst} {
  return "[plain_name [$inst getName]] ([[$inst getMaster] getName], [cell_supply $inst], [cell_place $inst] PD_AON)"
}

# Match every cell to the map
set missing {}
foreach inst [$block getInsts] {
  if {![dict exists $supply_of [plain_name [$inst getName]]]} {
    lappend missing [plain_name [$inst getName]]
  }
}
if {[llength $missing]} {
  stop "[llength $missing] cells are not in the database's map, first [lindex $missing 0]"
}
pass "every cell is in the database's map"

# Check that every net has one driver
set shorted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set count [llength [drivers $net]]
  if {$count > 1} {
    if {$shorted < 5} {
      puts "check_crossings:   net [plain_name [$net getName]] has $count drivers"
    }
    incr shorted
  }
}
if {$shorted} {
  miss "$shorted nets with more than one driver"
} else {
  pass "no net has more than one driver"
}

# Match supply and placement
# A cell on VDD_AON must lie inside the always-on region and a cell on VDD_SW
# outside it, because the followpin rails of each region carry one supply.
set mismatched 0
set counts [dict create]
set spare_counts [dict create VDD_AON 0 VDD_SW 0]
foreach inst [$block getInsts] {
  set supply [cell_supply $inst]
  set place [cell_place $inst]
  dict incr counts $supply
  if {[is_spare $inst]} {
    dict incr spare_counts $supply
  }
  if {!(($supply eq "VDD_AON" && $place eq "inside") || ($supply eq "VDD_SW" && $place eq "outside"))} {
    if {$mismatched < 5} {
      puts "check_crossings:   [describe $inst]"
    }
    incr mismatched
  }
}
if {$mismatched} {
  miss "$mismatched cells whose supply does not match their region"
} else {
  set aon_count [expr {[dict exists $counts VDD_AON] ? [dict get $counts VDD_AON] : 0}]
  set sw_count [expr {[dict exists $counts VDD_SW] ? [dict get $counts VDD_SW] : 0}]
  pass "every cell's supply matches its region: $aon_count on VDD_AON ([dict get $spare_counts VDD_AON] spares), $sw_count on VDD_SW ([dict get $spare_counts VDD_SW] spares)"
}

# Check the switched domain
# The flow may put repeaters of a controller output under u_core and place
# them in PD_AON. Such a buffer or inverter chain is accepted on VDD_AON when
# it starts at an always-on cell or an input port.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc repeats_always_on {inst} {
  # Follow a repeater back to the first cell that is not one
  while {[is_repeater $inst]} {
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set found [drivers $input]
    if {[llength $found] != 1} {
      return 0
    }
    if {[string match "*dbBTerm" [lindex $found 0]]} {
      return 1
    }
    set inst [[lindex $found 0] getInst]
  }
  return [expr {![is_switched $inst]}]
}

set strays 0
set repeaters 0
set switched_count 0
foreach inst [$block getInsts] {
  if {[is_switched $inst]} {
    incr switched_count
    if {[cell_supply $inst] eq "VDD_SW" && [cell_place $inst] eq "outside"} {
      continue
    }
    if {[cell_supply $inst] eq "VDD_AON" && [cell_place $inst] eq "inside" && [repeats_always_on $inst]} {
      incr repeaters
      continue
    }
    if {$strays < 5} {
      puts "check_crossings:   [describe $inst]"
    }
    incr strays
  }
}
if {$strays} {
  miss "$strays of the $switched_count cells of u_core are not switched cells outside PD_AON"
} else {
  pass "all $switched_count cells of u_core are on VDD_SW outside PD_AON, but for $repeaters repeaters of controller outputs in PD_AON"
}

# Trace the always-on logic back from its registers and the output ports
# Every cell met on the way must be an always-on cell in PD_AON. A switched
# cell may be met only behind the data input (A) of a clamp.
set required [dict create]
set leaks {}
set queue {}
set clamps {}
foreach inst [$block getInsts] {
  if {![is_switched $inst] && [is_sequential $inst]} {
    lappend queue $inst
  }
  if {[is_clamp $inst]} {
    lappend clamps $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    foreach driver [drivers [$bterm getNet]] {
      if {[string match "*dbITerm" $driver]} {
        set inst [$driver getInst]
        if {[is_switched $inst]} {
          lappend leaks "port [$bterm getName] is driven by [describe $inst]"
        } else {
          lappend queue $inst
        }
      }
    }
  }
}
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $required $inst]} {
    continue
  }
  dict set required $inst 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[is_clamp $inst] && [[$iterm getMTerm] getName] eq "A"} {
      continue
    }
    foreach driver [drivers [$iterm getNet]] {
      if {![string match "*dbITerm" $driver]} {
        continue
      }
      set upstream [$driver getInst]
      if {[is_switched $upstream]} {
        lappend leaks "[plain_name [$inst getName]]/[[$iterm getMTerm] getName] is driven by [describe $upstream]"
      } else {
        lappend queue $upstream
      }
    }
  }
}
if {[llength $leaks]} {
  foreach leak [lrange $leaks 0 9] {
    puts "check_crossings:   $leak"
  }
  miss "[llength $leaks] switched-domain signals reach always-on logic without a clamp"
} else {
  pass "every switched-domain signal into always-on logic passes a clamp"
}
set misplaced 0
dict for {inst unused} $required {
  if {[cell_supply $inst] ne "VDD_AON" || [cell_place $inst] ne "inside"} {
    if {$misplaced < 10} {
      puts "check_crossings:   [describe $inst] is on an always-on path"
    }
    incr misplaced
  }
}
if {$misplaced} {
  miss "$misplaced cells on always-on nets are not always-on cells in PD_AON"
} else {
  pass "all [dict size $required] cells on always-on nets are on VDD_AON in PD_AON"
}

# Check every input of an always-on cell
# A switched net may enter a cell on VDD_AON only at a clamp's data input,
# because any other input would float while the switched rail is off.
set floating 0
set aon_checked 0
set aon_spares 0
foreach inst [$block getInsts] {
  if {[cell_supply $inst] ne "VDD_AON"} {
    continue
  }
  incr aon_checked
  incr aon_spares [is_spare $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[is_clamp $inst] && [[$iterm getMTerm] getName] eq "A"} {
      continue
    }
    foreach driver [drivers [$iterm getNet]] {
      if {[string match "*dbITerm" $driver] && [cell_supply [$driver getInst]] eq "VDD_SW"} {
        if {$floating < 5} {
          puts "check_crossings:   [plain_name [$inst getName]]/[[$iterm getMTerm] getName] on VDD_AON is driven by [describe [$driver getInst]]"
        }
        incr floating
      }
    }
  }
}
if {$floating} {
  miss "$floating inputs of always-on cells are driven from VDD_SW other than through a clamp"
} else {
  pass "none of the $aon_checked cells on VDD_AON ($aon_spares spares) takes a switched net except at a clamp's data input"
}

# Check the clamps
proc from_port {net name} {
  # Whether a net is driven by the named input port through buffers only
  set found [drivers $net]
  if {[llength $found] != 1} {
    return 0
  }
  set driver [lindex $found 0]
  if {[string match "*dbBTerm" $driver]} {
    return [expr {[$driver getName] eq $name}]
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [from_port [$iterm getNet] $name]
    }
  }
  return 0
}

proc enable_source {net inversions} {
  # Follow a clamp enable back through buffers and inverters
  # The scan clamps' enable is also gated by test_mode in an AND2, which is
  # passed through to the register on its other input.
  set found [drivers $net]
  if {[llength $found] != 1 || ![string match "*dbITerm" [lindex $found 0]]} {
    return [list "NULL" $inversions]
  }
  set inst [[lindex $found 0] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
    set step [expr {[regexp {^INV} $master] ? 1 : 0}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return [enable_source [$iterm getNet] [expr {$inversions + $step}]]
      }
    }
  }
  if {[regexp {^AND2x} $master] && ![is_clamp $inst]} {
    set others {}
    set gated 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[from_port [$iterm getNet] test_mode]} {
          set gated 1
        } else {
          lappend others [$iterm getNet]
        }
      }
    }
    if {$gated && [llength $others] == 1} {
      return [enable_source [lindex $others 0] $inversions]
    }
  }
  return [list $inst $inversions]
}

set masters [dict create]
set enables [dict create]
set bad_clamps 0
set crossing 0
foreach inst $clamps {
  dict incr masters [[$inst getMaster] getName]
  set a [$inst findITerm A]
  set b [$inst findITerm B]
  if {[$a getNet] eq "NULL" || [$b getNet] eq "NULL"} {
    puts "check_crossings:   clamp [plain_name [$inst getName]] has an open input"
    incr bad_clamps
    continue
  }
  lassign [enable_source [$b getNet] 0] enable_register inversions
  dict lappend enables [list $enable_register [expr {$inversions % 2}]] [plain_name [$inst getName]]
  foreach driver [drivers [$a getNet]] {
    if {[string match "*dbITerm" $driver] && [cell_supply [$driver getInst]] eq "VDD_SW"} {
      incr crossing
    }
  }
  if {![dict exists $required $inst]} {
    puts "check_crossings:   clamp [plain_name [$inst getName]] reaches no always-on logic or port"
    incr bad_clamps
  }
}
if {[llength $clamps] == 0} {
  miss "no clamps (AND2 cells named *u_and)"
} elseif {$bad_clamps} {
  miss "$bad_clamps clamps are open or lead nowhere"
} else {
  pass "[llength $clamps] clamps ([join [dict keys $masters] ", "]), $crossing of them on signals from the switched domain"
}
if {[dict size $enables] != 1} {
  foreach key [dict keys $enables] {
    lassign $key enable_register inversions
    set name [expr {$enable_register eq "NULL" ? "no single register" : [plain_name [$enable_register getName]]}]
    puts "check_crossings:   [llength [dict get $enables $key]] clamps enabled from $name with [expr {$inversions ? "odd" : "even"}] inversion, first [lindex [dict get $enables $key] 0]"
  }
  miss "the clamps do not share one enable"
} else {
  lassign [lindex [dict keys $enables] 0] enable_register inversions
  set master [expr {$enable_register eq "NULL" ? "" : [[$enable_register getMaster] getName]}]
  if {$enable_register eq "NULL" || ![regexp {^DFF} $master] || [is_switched $enable_register]} {
    miss "the clamp enable does not come from one always-on non-scan register"
  } else {
    pass "every clamp enable comes from [plain_name [$enable_register getName]] ($master), a non-scan always-on register"
  }
}

# Verdict
if {$failures} {
  puts "check_crossings: $failures checks failed on [file tail $source]"
  exit 1
}
puts "check_crossings: all checks passed on [file tail $source]"
exit 0
