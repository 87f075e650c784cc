# Spare cell check

set flow_scripts [file normalize [file join [file dirname [info script]] .. flow scripts]]
source $flow_scripts/settings.tcl

set failures 0
proc miss {message {examples {}}} {
  puts "check-spares: FAIL $message"
  foreach example [lrange $examples 0 4] {
    puts "check-spares:   $example"
  }
  incr ::failures
}
proc pass {message} {
  puts "check-spares: PASS $message"
}
proc stop {message} {
  puts "check-spares: FAIL $message"
  exit 1
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Expected units
# The tables of the flow's settings, with the tie cell listed first
set unit_cells [concat [list tie $spare_tie_master] $spare_unit]
set rail(PD_SW) VDD_SW
set rail(PD_AON) VDD_AON
set ground VSS

# Read the database
if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
  stop "DATABASE is not set"
}
if {![file exists $::env(DATABASE)]} {
  stop "no database $::env(DATABASE)"
}
puts "check-spares: reading $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $::env(DATABASE)"
}
set dbu [$block getDbUnitsPerMicron]
set database_name [file tail $::env(DATABASE)]

# Find the regions
# The always-on region starts at the block property aon_x1, and a switched
# cell must keep the gap of the domain check west of it.
set property [odb::dbIntProperty_find $block aon_x1]
set region [$block findRegion PD_AON]
if {$property eq "NULL" || $region eq "NULL" || [llength [$region getBoundaries]] != 1} {
  stop "no PD_AON region with one box and block property aon_x1"
}
set aon_x1 [$property getValue]
set aon_box [lindex [$region getBoundaries] 0]
if {[$aon_box xMin] != $aon_x1} {
  stop "the PD_AON region does not start at aon_x1"
}
set gap [expr {round($aon_gap * $dbu)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
foreach domain {PD_SW PD_AON} {
  if {[$block findGroup $domain] eq "NULL"} {
    stop "no group $domain"
  }
}
foreach net_name [list $rail(PD_SW) $rail(PD_AON) $ground] {
  if {[$block findNet $net_name] eq "NULL"} {
    stop "no supply net $net_name"
  }
}
puts [format "check-spares: core %.2f um2, PD_AON from x = %.3f um" $core_area [expr {$aon_x1 / double($dbu)}]]

# Find the spares by name
set expected [dict create]
foreach {group prefix domain pattern units} $spare_groups {
  for {set unit 0} {$unit < $units} {incr unit} {
    foreach {cell master} $unit_cells {
      set unit_name [format "%s_%02d" $prefix $unit]
      dict set expected ${unit_name}_$cell [list $group $domain $cell $master $unit_name]
    }
  }
}
# Read the table of spares that an ECO uses
# A used spare keeps its place, domain, supply, clock and dont_touch, and
# instead of ties it must have every input driven by logic and its output
# loaded.
set used [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  if {![file exists $::env(USED_SPARES)]} {
    stop "no table of used spares $::env(USED_SPARES)"
  }
  set channel [open $::env(USED_SPARES)]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      stop "table of used spares: not five fields in '$line'"
    }
    dict set used [lindex $fields 0] [lindex $fields 3]
  }
  close $channel
  puts "check-spares: [dict size $used] spares used by $::env(USED_SPARES)"
}

set spares {}
set spare_set [dict create]
set found [dict create]
set unexpected {}
set wrong_masters {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {![regexp {(^|/)spare_} $name]} {
    continue
  }
  if {![dict exists $expected $name]} {
    lappend unexpected "$name ([[$inst getMaster] getName])"
    continue
  }
  lassign [dict get $expected $name] group domain cell master unit_name
  if {[[$inst getMaster] getName] ne $master} {
    lappend wrong_masters "$name is [[$inst getMaster] getName], not $master"
  }
  lappend spares [list $inst $name $group $domain $cell $unit_name]
  dict set spare_set $inst 1
  dict set found $name 1
}
puts "check-spares: [llength $spares] spare cells found by name"

# Check the counts
set missing {}
dict for {name item} $expected {
  if {![dict exists $found $name]} {
    lappend missing $name
  }
}
set unit_count 0
foreach {group prefix domain pattern units} $spare_groups {
  incr unit_count $units
}
set group_count [expr {[llength $spare_groups] / 5}]
if {[llength $missing]} {
  miss "[llength $missing] of [dict size $expected] spare cells are missing" $missing
}
if {[llength $unexpected]} {
  miss "[llength $unexpected] cells named as spares belong to no expected unit" $unexpected
}
if {[llength $wrong_masters]} {
  miss "[llength $wrong_masters] spare cells of the wrong master" $wrong_masters
}
if {![llength $missing] && ![llength $unexpected] && ![llength $wrong_masters]} {
  pass "$unit_count units in $group_count groups, [llength $spares] cells with their tie cells"
}
if {![llength $spares]} {
  stop "no spare cells in $database_name, so nothing else can be checked"
}

# Tabulate by group
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}
set group_cells [dict create]
set group_area [dict create]
set type_cells [dict create]
set type_area [dict create]
set total_area 0.0
foreach spare $spares {
  lassign $spare inst name group domain cell
  set area [cell_area $inst]
  set type [regsub {_[0-9]$} $cell ""]
  dict incr group_cells $group
  dict set group_area $group [expr {[lookup $group_area $group 0.0] + $area}]
  dict incr type_cells [list $type $domain]
  dict set type_area $type [expr {[lookup $type_area $type 0.0] + $area}]
  set total_area [expr {$total_area + $area}]
}
puts "check-spares:"
puts [format "check-spares: %-7s %-10s %5s %6s %9s %7s" domain group units cells "area um2" "of core"]
foreach {group prefix domain pattern units} $spare_groups {
  set area [lookup $group_area $group 0.0]
  puts [format "check-spares: %-7s %-10s %5d %6d %9.2f %6.3f%%" $domain $group $units \
    [lookup $group_cells $group 0] $area [expr {100.0 * $area / $core_area}]]
}
puts [format "check-spares: %-7s %-10s %5d %6d %9.2f %6.3f%%" all "" $unit_count [llength $spares] \
  $total_area [expr {100.0 * $total_area / $core_area}]]

# Tabulate by type
puts "check-spares:"
puts [format "check-spares: %-10s %-20s %5s %6s %9s" type master PD_SW PD_AON "area um2"]
foreach {cell master} $unit_cells {
  set type [regsub {_[0-9]$} $cell ""]
  if {[info exists listed($type)]} {
    continue
  }
  set listed($type) 1
  puts [format "check-spares: %-10s %-20s %5d %6d %9.2f" $type $master \
    [lookup $type_cells [list $type PD_SW] 0] [lookup $type_cells [list $type PD_AON] 0] \
    [lookup $type_area $type 0.0]]
}
puts "check-spares:"

# Check group and region
set misplaced {}
foreach spare $spares {
  lassign $spare inst name group domain cell
  set box [$inst getBBox]
  set in_group [$inst getGroup]
  set in_group [expr {$in_group eq "NULL" ? "no group" : [$in_group getName]}]
  if {$in_group ne $domain} {
    lappend misplaced "$name is in $in_group, not $domain"
  } elseif {![$inst isPlaced]} {
    lappend misplaced "$name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend misplaced "$name is outside the core"
  } elseif {$domain eq "PD_AON" && ([$box xMin] < [$aon_box xMin] || [$box xMax] > [$aon_box xMax] || [$box yMin] < [$aon_box yMin] || [$box yMax] > [$aon_box yMax])} {
    lappend misplaced [format "%s is in PD_AON but outside the always-on region (x = %.3f um)" $name [expr {[$box xMin] / double($dbu)}]]
  } elseif {$domain eq "PD_SW" && [$box xMax] > $aon_x1 - $gap} {
    lappend misplaced [format "%s is in PD_SW but inside the always-on region or its gap (x = %.3f um)" $name [expr {[$box xMin] / double($dbu)}]]
  }
}
if {[llength $misplaced]} {
  miss "[llength $misplaced] spare cells outside their domain's region" $misplaced
} else {
  pass "every spare cell is in its domain's group and region"
}

# Check the supplies
set wrong_supplies {}
foreach spare $spares {
  lassign $spare inst name group domain cell
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      set wanted $rail($domain)
    } elseif {$type eq "GROUND"} {
      set wanted $ground
    } else {
      continue
    }
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$found ne $wanted} {
      lappend wrong_supplies "$name/[[$iterm getMTerm] getName] is on $found, not $wanted"
    }
  }
}
if {[llength $wrong_supplies]} {
  miss "[llength $wrong_supplies] spare supply pins on the wrong net" $wrong_supplies
} else {
  pass "every spare cell is on VDD_SW or VDD_AON of its domain and on VSS"
}

# Check the inputs
# Every input but the flip-flop's clock must sit on a net whose only driver
# is a tie cell of the spare's own domain.
proc tie_driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]] || [llength $found] != 1 || ![string match TIE* [[[lindex $found 0] getMaster] getName]]} {
    return "NULL"
  }
  return [lindex $found 0]
}

set untied {}
set own_tie 0
set tied_inputs 0
foreach spare $spares {
  lassign $spare inst name group domain cell unit_name
  if {[dict exists $used $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ($cell eq "flop" && [[$iterm getMTerm] getName] eq "CLK")} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend untied "$pin is floating"
      continue
    }
    set tie [tie_driver $net]
    if {$tie eq "NULL"} {
      lappend untied "$pin is on [plain_name [$net getName]], which no single tie cell drives"
    } elseif {[$tie getGroup] eq "NULL" || [[$tie getGroup] getName] ne $domain} {
      lappend untied "$pin is tied by [plain_name [$tie getName]] of another domain"
    } else {
      incr tied_inputs
      if {[plain_name [$tie getName]] eq "${unit_name}_tie"} {
        incr own_tie
      }
    }
  }
}
if {[llength $untied]} {
  miss "[llength $untied] spare inputs not tied in their domain" $untied
} else {
  pass "all $tied_inputs spare inputs are tied by tie cells of their domain, $own_tie of them by their unit's own"
}

# Check the used spares
# Every input is driven by a cell that is not a tie cell, and the output has a load.
set used_faults {}
set spare_names [dict create]
foreach spare $spares {
  dict set spare_names [lindex $spare 1] 1
}
dict for {name function} $used {
  if {![dict exists $spare_names $name]} {
    lappend used_faults "$name is not a spare of $database_name"
  }
}
foreach spare $spares {
  lassign $spare inst name group domain cell unit_name
  if {![dict exists $used $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend used_faults "$pin is floating"
      } elseif {[tie_driver $net] ne "NULL"} {
        lappend used_faults "$pin is still tied"
      }
    } elseif {[$iterm isOutputSignal]} {
      set loads 0
      if {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
      }
      if {!$loads} {
        lappend used_faults "$pin drives nothing"
      }
    }
  }
}
if {[llength $used_faults]} {
  miss "[llength $used_faults] faults on the used spares" $used_faults
} elseif {[dict size $used]} {
  pass "all [dict size $used] used spares are wired, with every input driven and every output loaded"
}

# Check the flip-flop clocks
# A spare flip-flop in PD_AON must be clocked from the always-on domain, or
# its clock pin floats while VDD_SW is off.
set clock_faults {}
set clock_nets [dict create]
foreach spare $spares {
  lassign $spare inst name group domain cell
  if {$cell ne "flop"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set drivers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  if {$net eq "NULL" || [llength $drivers] + [llength [$net getBTerms]] != 1} {
    lappend clock_faults "$name/CLK is not on a clock net with one driver"
    continue
  }
  if {$domain eq "PD_AON" && [llength $drivers]} {
    set driver [lindex $drivers 0]
    if {[$driver getGroup] eq "NULL" || [[$driver getGroup] getName] ne "PD_AON"} {
      lappend clock_faults "$name/CLK is driven by [plain_name [$driver getName]] outside PD_AON"
      continue
    }
  }
  dict set clock_nets $net 1
}
if {[llength $clock_faults]} {
  miss "[llength $clock_faults] spare flip-flops without a proper clock" $clock_faults
} else {
  pass "every spare flip-flop is clocked, on [dict size $clock_nets] clock nets"
}

# Check the outputs
set loaded {}
foreach spare $spares {
  lassign $spare inst name group domain cell
  if {[dict exists $used $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$cell eq "tie"} {
      set wanted [regsub {_tie$} $name _tie_net]
      if {[plain_name [$net getName]] ne $wanted} {
        lappend loaded "$name drives [plain_name [$net getName]], not $wanted"
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $spare_set [$load getInst]]} {
          lappend loaded "$name also ties [plain_name [[$load getInst] getName]]/[[$load getMTerm] getName], which is no spare"
        }
      }
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      lappend loaded "$name/[[$iterm getMTerm] getName] drives $loads loads on [plain_name [$net getName]]"
    }
  }
}
if {[llength $loaded]} {
  miss "[llength $loaded] spare outputs are loaded" $loaded
} else {
  pass "no spare output is loaded, and every tie cell ties spares only"
}

# Check dont_touch
set touchable {}
foreach spare $spares {
  lassign $spare inst name group domain cell
  if {![$inst isDoNotTouch]} {
    lappend touchable "cell $name"
  }
  if {$cell eq "tie"} {
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      lappend touchable "net [plain_name [$net getName]]"
    }
  }
}
if {[llength $touchable]} {
  miss "[llength $touchable] spare cells or tie nets are not dont_touch" $touchable
} else {
  pass "every spare cell and tie net is dont_touch"
}

# Verdict
if {$failures} {
  puts "check-spares: FAIL $failures checks failed on $database_name"
  exit 1
}
puts "check-spares: PASS all checks on $database_name"
exit 0
