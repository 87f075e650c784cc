# UPF against the layout

set mismatches {}
proc say {message} {
  puts "check-upf: $message"
}
proc mismatch {message {examples {}}} {
  say "mismatch: $message"
  foreach example $examples {
    say "    $example"
  }
  lappend ::mismatches $message
}
proc count {number noun {plural ""}} {
  if {$plural eq ""} {
    set plural ${noun}s
  }
  return "$number [expr {$number == 1 ? $noun : $plural}]"
}
proc stop {message} {
  puts "check-upf: FAIL $message"
  exit 1
}

foreach name {DATABASE UPF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  if {![file exists $::env($name)]} {
    stop "no file $::env($name) ($name)"
  }
}

# UPF reader
# Each command of the file runs in a safe interpreter in which only the
# commands below exist, so that any other command, a variable or a bracket
# is an error. An option that the check does not compare is an error too.
namespace eval upf {
  variable design_top ""
  variable ports [dict create]
  variable nets {}
  variable domains [dict create]
  variable port_states [dict create]
  variable psts [dict create]
  variable isolations [dict create]
  variable switches [dict create]
}

proc upf::arguments {arguments names spec} {
  # Split arguments into names and options by a table of option kinds
  # A kind is flag, value, or repeat for an option that may be given again.
  set found_names {}
  set options [dict create]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {![string match -* $word]} {
      lappend found_names $word
      continue
    }
    if {![dict exists $spec $word]} {
      error "option $word is not one the check compares"
    }
    set kind [dict get $spec $word]
    if {$kind eq "flag"} {
      dict set options $word 1
      continue
    }
    incr index
    if {$index >= [llength $arguments]} {
      error "option $word has no value"
    }
    if {$kind eq "repeat"} {
      dict lappend options $word [lindex $arguments $index]
    } elseif {[dict exists $options $word]} {
      error "option $word is given twice"
    } else {
      dict set options $word [lindex $arguments $index]
    }
  }
  if {[llength $found_names] != $names} {
    error "expects $names name(s), found [llength $found_names]"
  }
  return [list {*}$found_names $options]
}

proc upf::require {options required} {
  foreach option $required {
    if {![dict exists $options $option]} {
      error "option $option is missing"
    }
  }
}

proc upf::supply {name} {
  variable ports
  variable nets
  if {![dict exists $ports $name] && $name ni $nets} {
    error "$name is not a supply port or net"
  }
}

proc upf::set_design_top {args} {
  variable design_top
  lassign [arguments $args 1 {}] design_top
}

proc upf::create_supply_port {args} {
  variable ports
  lassign [arguments $args 1 {}] name
  if {[dict exists $ports $name]} {
    error "supply port $name is created twice"
  }
  dict set ports $name ""
}

proc upf::create_supply_net {args} {
  variable nets
  lassign [arguments $args 1 {}] name
  if {$name in $nets} {
    error "supply net $name is created twice"
  }
  lappend nets $name
}

proc upf::connect_supply_net {args} {
  variable ports
  variable nets
  lassign [arguments $args 1 {-ports value}] net options
  require $options -ports
  if {$net ni $nets} {
    error "supply net $net is not created"
  }
  foreach port [dict get $options -ports] {
    if {![dict exists $ports $port]} {
      error "supply port $port is not created"
    }
    if {[dict get $ports $port] ne ""} {
      error "supply port $port is connected twice"
    }
    dict set ports $port $net
  }
}

proc upf::create_power_domain {args} {
  variable domains
  lassign [arguments $args 1 {-elements value -include_scope flag}] name options
  if {[dict exists $domains $name]} {
    error "power domain $name is created twice"
  }
  if {![dict exists $options -elements] && ![dict exists $options -include_scope]} {
    error "power domain $name has neither -elements nor -include_scope"
  }
  set elements [expr {[dict exists $options -elements] ? [dict get $options -elements] : {}}]
  foreach element $elements {
    dict for {other domain} $domains {
      if {$element in [dict get $domain elements]} {
        error "element $element is already in $other"
      }
    }
  }
  dict set domains $name [dict create elements $elements \
    include_scope [dict exists $options -include_scope] power "" ground ""]
}

proc upf::set_domain_supply_net {args} {
  variable domains
  variable nets
  lassign [arguments $args 1 {-primary_power_net value -primary_ground_net value}] name options
  require $options {-primary_power_net -primary_ground_net}
  if {![dict exists $domains $name]} {
    error "power domain $name is not created"
  }
  foreach {option key} {-primary_power_net power -primary_ground_net ground} {
    set net [dict get $options $option]
    if {$net ni $nets} {
      error "supply net $net is not created"
    }
    dict set domains $name $key $net
  }
}

proc upf::add_port_state {args} {
  variable ports
  variable port_states
  lassign [arguments $args 1 {-state repeat}] port options
  require $options -state
  if {![dict exists $ports $port]} {
    error "supply port $port is not created"
  }
  foreach state [dict get $options -state] {
    if {[llength $state] != 2} {
      error "state {$state} is not a name and a value"
    }
    lassign $state name value
    if {![string is double -strict $value] && $value ne "off"} {
      error "state $name of $port has value $value, neither a voltage nor off"
    }
    dict set port_states $port $name $value
  }
}

proc upf::create_pst {args} {
  variable psts
  lassign [arguments $args 1 {-supplies value}] name options
  require $options -supplies
  foreach supply_name [dict get $options -supplies] {
    supply $supply_name
  }
  dict set psts $name [dict create supplies [dict get $options -supplies] states [dict create]]
}

proc upf::add_pst_state {args} {
  variable psts
  variable port_states
  lassign [arguments $args 1 {-pst value -state value}] name options
  require $options {-pst -state}
  set pst [dict get $options -pst]
  if {![dict exists $psts $pst]} {
    error "power state table $pst is not created"
  }
  set supplies [dict get $psts $pst supplies]
  set states [dict get $options -state]
  if {[llength $states] != [llength $supplies]} {
    error "state $name gives [llength $states] states for [llength $supplies] supplies"
  }
  foreach supply_name $supplies state $states {
    if {![dict exists $port_states $supply_name $state]} {
      error "supply $supply_name has no state $state"
    }
  }
  dict set psts $pst states $name $states
}

set upf::isolation_spec {
  -domain value -applies_to value -clamp_value value -isolation_supply_set value
  -isolation_signal value -isolation_sense value -location value
}

proc upf::merge_isolation {name options} {
  # Add options to a strategy, refusing a value that contradicts an earlier one
  variable isolations
  variable domains
  dict for {option value} $options {
    if {[dict exists $isolations $name $option] && [dict get $isolations $name $option] ne $value} {
      error "$option $value contradicts [dict get $isolations $name $option] given before"
    }
    dict set isolations $name $option $value
  }
  set allowed {
    -applies_to {outputs} -clamp_value {0 1} -isolation_sense {low high} -location {parent}
  }
  dict for {option values} $allowed {
    if {[dict exists $options $option] && [dict get $options $option] ni $values} {
      error "$option [dict get $options $option] is not handled by the check (only $values)"
    }
  }
  if {[dict exists $options -domain] && ![dict exists $domains [dict get $options -domain]]} {
    error "power domain [dict get $options -domain] is not created"
  }
  if {[dict exists $options -isolation_supply_set]} {
    set supply_set [dict get $options -isolation_supply_set]
    if {![regexp {^(.+)\.primary$} $supply_set -> domain] || ![dict exists $domains $domain]} {
      error "supply set $supply_set is not the primary set of a power domain"
    }
  }
}

proc upf::set_isolation {args} {
  variable isolations
  variable isolation_spec
  lassign [arguments $args 1 $isolation_spec] name options
  require $options -domain
  if {[dict exists $isolations $name]} {
    error "isolation strategy $name is created twice"
  }
  dict set isolations $name [dict create]
  merge_isolation $name $options
}

proc upf::set_isolation_control {args} {
  variable isolations
  lassign [arguments $args 1 {-domain value -isolation_signal value -isolation_sense value -location value}] name options
  require $options -domain
  if {![dict exists $isolations $name]} {
    error "isolation strategy $name is not created"
  }
  merge_isolation $name $options
}

proc upf::create_power_switch {args} {
  variable switches
  variable domains
  set spec {
    -domain value -output_supply_port value -input_supply_port value
    -control_port value -on_state repeat -off_state repeat
  }
  lassign [arguments $args 1 $spec] name options
  require $options {-domain -output_supply_port -input_supply_port -control_port -on_state}
  if {![dict exists $domains [dict get $options -domain]]} {
    error "power domain [dict get $options -domain] is not created"
  }
  foreach option {-output_supply_port -input_supply_port -control_port} {
    if {[llength [dict get $options $option]] != 2} {
      error "$option needs a port and a net"
    }
  }
  foreach option {-on_state -off_state} {
    if {[dict exists $options $option]} {
      foreach state [dict get $options $option] {
        if {[llength $state] != 3} {
          error "$option {$state} needs a state, an input port and an expression"
        }
      }
    }
  }
  foreach option {-output_supply_port -input_supply_port} {
    supply [lindex [dict get $options $option] 1]
  }
  dict set switches $name $options
}

# Read the UPF
set upf_path $::env(UPF)
say "reading $upf_path"
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  $reader hide $command
}
set upf_commands {
  set_design_top create_supply_port create_supply_net connect_supply_net
  create_power_domain set_domain_supply_net add_port_state create_pst
  add_pst_state set_isolation set_isolation_control create_power_switch
}
foreach command $upf_commands {
  interp alias $reader $command {} upf::$command
}
set file [open $upf_path]
set lines [split [read $file] "\n"]
close $file
set pending ""
set read_errors 0
set command_count 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$pending eq ""} {
    set start [expr {$index + 1}]
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      continue
    }
    # Take a comment line alone, because braces in it would join lines
    if {[string index $trimmed 0] eq "#"} {
      if {[string index $trimmed end] eq "\\"} {
        mismatch "UPF line $start: a comment that continues on the next line"
        incr read_errors
      }
      continue
    }
  }
  append pending $line "\n"
  if {![info complete $pending] || [regexp {(^|[^\\])(\\\\)*\\\n$} $pending]} {
    continue
  }
  incr command_count
  if {[catch {$reader eval $pending} message]} {
    mismatch "UPF line $start: [lindex [split [string trim $pending] "\n"] 0]: $message"
    incr read_errors
  }
  set pending ""
}
if {$pending ne ""} {
  mismatch "UPF line $start: a command that never ends"
  incr read_errors
}
interp delete $reader
if {$read_errors} {
  stop "$read_errors lines of $upf_path cannot be read: [join $mismatches {; }]"
}
say "read $command_count commands"

# Complete the power intent
set upf_errors {}
if {$upf::design_top eq ""} {
  lappend upf_errors "no set_design_top"
}
if {[dict size $upf::domains] == 0} {
  lappend upf_errors "no power domain"
}
dict for {port net} $upf::ports {
  if {$net eq ""} {
    lappend upf_errors "supply port $port is connected to no net"
  }
}
set top_domain ""
dict for {name domain} $upf::domains {
  foreach key {power ground} {
    if {[dict get $domain $key] eq ""} {
      lappend upf_errors "power domain $name has no primary $key net"
    }
  }
  if {[dict get $domain include_scope]} {
    if {$top_domain ne ""} {
      lappend upf_errors "both $top_domain and $name include the top scope"
    }
    set top_domain $name
  }
}
dict for {name strategy} $upf::isolations {
  foreach option {-applies_to -clamp_value -isolation_supply_set -isolation_signal -isolation_sense -location} {
    if {![dict exists $strategy $option]} {
      lappend upf_errors "isolation strategy $name has no $option"
    }
  }
}
if {[llength $upf_errors]} {
  stop "the UPF is incomplete: [join $upf_errors {; }]"
}

# Find the switched supplies
# A supply is switched when one of its port states is off. A domain on a
# switched primary supply must be isolated, and an isolation supply or an
# isolation signal must never come from one.
set switched_nets {}
dict for {port states} $upf::port_states {
  dict for {state value} $states {
    if {$value eq "off"} {
      lappend switched_nets [dict get $upf::ports $port]
    }
  }
}
set switched_nets [lsort -unique $switched_nets]
set switched_domains {}
dict for {name domain} $upf::domains {
  if {[dict get $domain power] in $switched_nets} {
    lappend switched_domains $name
  }
}
dict for {name domain} $upf::domains {
  set elements [dict get $domain elements]
  set scope [expr {[dict get $domain include_scope] ? "the top scope" : ""}]
  if {[llength $elements]} {
    set scope [string trimleft "$scope, elements [join $elements {, }]" ", "]
  }
  set kind [expr {$name in $switched_domains ? "switched" : "always on"}]
  say "UPF domain $name: $scope, [dict get $domain power]/[dict get $domain ground], $kind"
}
set isolated_domains {}
dict for {name strategy} $upf::isolations {
  set domain [dict get $strategy -domain]
  lappend isolated_domains $domain
  regexp {^(.+)\.primary$} [dict get $strategy -isolation_supply_set] -> supply_domain
  dict set upf::isolations $name supply_domain $supply_domain
  say "UPF isolation $name: outputs of $domain clamped to [dict get $strategy -clamp_value] while [dict get $strategy -isolation_signal] is [dict get $strategy -isolation_sense], in the [dict get $strategy -location] on $supply_domain.primary"
  if {$domain ni $switched_domains} {
    mismatch "isolation $name is on $domain, whose supply [dict get $upf::domains $domain power] is never off"
  }
  if {$supply_domain in $switched_domains} {
    mismatch "isolation $name takes its supply from $supply_domain, which is switched"
  }
}
foreach domain $switched_domains {
  if {$domain ni $isolated_domains} {
    mismatch "switched domain $domain has no isolation strategy"
  }
}

# Read the database
say "reading $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
set database_name [file tail $::env(DATABASE)]
if {[$block getName] ne $upf::design_top} {
  mismatch "the database holds [$block getName], the UPF is for $upf::design_top"
}
say "[llength [$block getInsts]] cells, [llength [$block getNets]] nets in [$block getName]"

# Match domains to regions and groups
set region_boxes [dict create]
set missing_domains {}
dict for {name domain} $upf::domains {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  if {$region eq "NULL" || $group eq "NULL"} {
    lappend missing_domains $name
    continue
  }
  if {[$group getRegion] ne $region} {
    mismatch "group $name is not in region $name"
  }
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set region_boxes $name $boxes
  say "region $name ([$region getRegionType], [llength $boxes] box) with group $name of [llength [$group getInsts]] cells"
}
foreach group [$block getGroups] {
  if {![dict exists $upf::domains [$group getName]]} {
    mismatch "group [$group getName] is no UPF domain"
  }
}
foreach region [$block getRegions] {
  if {![dict exists $upf::domains [$region getName]]} {
    mismatch "region [$region getName] is no UPF domain"
  }
}
set region_names [dict keys $region_boxes]
foreach first $region_names {
  foreach second [lrange $region_names [expr {[lsearch $region_names $first] + 1}] end] {
    foreach a [dict get $region_boxes $first] {
      foreach b [dict get $region_boxes $second] {
        if {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]} {
          mismatch "regions $first and $second overlap"
        }
      }
    }
  }
}
if {[llength $missing_domains]} {
  stop "no region or no group in the database for domain [join $missing_domains {, }]"
}

# Index the elements
set element_domain [dict create]
dict for {name domain} $upf::domains {
  foreach element [dict get $domain elements] {
    dict set element_domain $element $name
  }
}

proc cell_path {name} {
  # Hierarchy levels of a cell name, where an escaped slash stays in its level
  if {[string first "\\" $name] < 0} {
    return [split $name /]
  }
  set levels {}
  foreach level [split [string map {"\\/" "\x01"} $name] /] {
    lappend levels [string map {"\x01" / "\\" ""} $level]
  }
  return $levels
}

proc scope_of {levels} {
  # Deepest element that holds a cell, or empty for the top scope
  for {set last [expr {[llength $levels] - 1}]} {$last >= 0} {incr last -1} {
    set path [join [lrange $levels 0 $last] /]
    if {[dict exists $::element_domain $path]} {
      return $path
    }
  }
  return ""
}

proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc domain_of {inst} {
  if {[info exists ::domain_of($inst)]} {
    return $::domain_of($inst)
  }
  return ""
}

proc master_kind {master} {
  # Cache whether a master has signal pins
  global master_kinds
  if {![info exists master_kinds($master)]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set master_kinds($master) [expr {$signals ? "logic" : "physical"}]
  }
  return $master_kinds($master)
}

# Compare every cell with the UPF
# A cell's UPF domain is that of the deepest element above it, else the top
# domain. Cells without signal pins (taps, fillers) have no place in the UPF's
# scopes and are taken in the domain of their group. The flow names every
# cell it adds into the scope of its domain, so those cells are judged by
# name like the rest.
say "comparing cells with the UPF domains"
if {$top_domain eq ""} {
  say "no domain includes the top scope, so every cell must be under an element"
}
set scope_misses [dict create]
set scope_examples [dict create]
set group_counts [dict create]
set kind_counts [dict create]
set element_counts [dict create]
set supply_misses [dict create]
set supply_examples [dict create]
set place_misses [dict create]
set place_examples [dict create]
set ungrouped {}
set module_strays 0
set module_stray_example ""
set top_module [$block getTopModule]
array set domain_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set levels [cell_path $name]
  set group [$inst getGroup]
  if {$group eq "NULL" || ![dict exists $upf::domains [$group getName]]} {
    lappend ungrouped $name
    continue
  }
  set group_name [$group getName]
  dict incr group_counts $group_name

  # Find the cell's domain
  set kind [master_kind $master]
  set scope [scope_of $levels]
  if {$kind eq "physical"} {
    set domain $group_name
  } else {
    set kind design
    if {$scope ne ""} {
      set domain [dict get $element_domain $scope]
      dict incr element_counts $scope
    } else {
      set domain $top_domain
    }
    if {$domain ne $group_name} {
      if {$scope ne ""} {
        set key "element $scope of $domain"
      } elseif {$domain eq ""} {
        set key "cells under no element and no domain"
      } elseif {[llength $levels] > 1} {
        set key "[lindex $levels 0] in the top scope of $domain"
      } else {
        set key "top-level cells of $domain"
      }
      dict incr scope_misses [list $key $group_name]
      if {[llength [lookup $scope_examples [list $key $group_name] {}]] < 3} {
        set power ""
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            set power ", [[$iterm getNet] getName]"
          }
        }
        dict lappend scope_examples [list $key $group_name] "[string map {\\ ""} $name] ([$master getName]$power)"
      }
    }
    if {$scope ne "" && [llength $levels] > 1 && [$inst getModule] eq $top_module} {
      incr module_strays
      set module_stray_example [string map {\\ ""} $name]
    }
  }
  dict incr kind_counts [list $group_name $kind]
  if {$kind ne "physical"} {
    set domain_of($inst) $domain
  }

  # Check the region
  if {![$inst isPlaced]} {
    dict incr place_misses "unplaced cells"
    continue
  }
  set box [$inst getBBox]
  set inside 0
  foreach region_box [dict get $region_boxes $group_name] {
    lassign $region_box x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    dict incr place_misses "cells of group $group_name outside region $group_name"
    if {[llength [lookup $place_examples $group_name {}]] < 3} {
      dict lappend place_examples $group_name "[string map {\\ ""} $name] at [$box xMin] [$box yMin]"
    }
  }

  # Check the supply pins against the group's domain
  set domain_record [dict get $upf::domains $group_name]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      set wanted [dict get $domain_record power]
    } elseif {$type eq "GROUND"} {
      set wanted [dict get $domain_record ground]
    } else {
      continue
    }
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$found ne $wanted} {
      set key "[string tolower $type] pins of $group_name cells on $found, not $wanted"
      dict incr supply_misses $key
      if {[llength [lookup $supply_examples $key {}]] < 3} {
        dict lappend supply_examples $key "[string map {\\ ""} $name]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# Report the cells
dict for {name domain} $upf::domains {
  set counts {}
  foreach kind {design physical} {
    lappend counts [lookup $kind_counts [list $name $kind] 0]
  }
  lassign $counts design physical
  say "group $name: [lookup $group_counts $name 0] cells, $design placed by the UPF, $physical without signal pins"
}
set listed 0
set rest_cells 0
foreach {element cells} [lsort -stride 2 -index 1 -integer -decreasing $element_counts] {
  if {[incr listed] <= 8} {
    say "element $element: [count $cells cell]"
  } else {
    incr rest_cells $cells
  }
}
if {$listed > 8} {
  say "[count [expr {$listed - 8}] "more element"] with [count $rest_cells cell]"
}
dict for {name domain} $upf::domains {
  foreach element [dict get $domain elements] {
    if {![dict exists $element_counts $element]} {
      mismatch "element $element of $name holds no cell in the database"
    }
  }
}
say "cells without signal pins are taken in the domain of their group; the UPF's scopes do not place them"
if {$module_strays} {
  say "note: $module_strays cells named under an element sit in the database's top module (last $module_stray_example); the elements are matched by instance name, as in the flat netlist"
}
if {[llength $ungrouped]} {
  mismatch "[llength $ungrouped] cells are in no domain's group" [lrange $ungrouped 0 2]
}
dict for {key count} $scope_misses {
  lassign $key scope group_name
  mismatch "$scope: [count $count cell] in group $group_name" [dict get $scope_examples $key]
}
dict for {key count} $place_misses {
  set examples {}
  if {[regexp {group (\S+)} $key -> group_name]} {
    set examples [dict get $place_examples $group_name]
  }
  mismatch "$count $key" $examples
}
if {[dict size $scope_misses] == 0 && [llength $ungrouped] == 0} {
  say "ok: every cell that the UPF places is in the group of its domain"
}
if {[dict size $place_misses] == 0} {
  say "ok: every cell lies in the region of its group"
}

# Compare the supply ports and nets
say "comparing supplies"
set power_nets {}
set ground_nets {}
dict for {name domain} $upf::domains {
  lappend power_nets [dict get $domain power]
  lappend ground_nets [dict get $domain ground]
}
set supply_errors 0
foreach net_name $upf::nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    mismatch "supply net $net_name is not in the database"
    incr supply_errors
    continue
  }
  set wanted [expr {$net_name in $ground_nets ? "GROUND" : ($net_name in $power_nets ? "POWER" : "")}]
  if {$net_name in $ground_nets && $net_name in $power_nets} {
    mismatch "supply net $net_name is both a primary power and a primary ground net"
    incr supply_errors
  } elseif {$wanted ne "" && [$net getSigType] ne $wanted} {
    mismatch "supply net $net_name is [$net getSigType] in the database, the UPF uses it as [string tolower $wanted]"
    incr supply_errors
  }
  if {![$net isSpecial]} {
    mismatch "supply net $net_name is not a special net"
    incr supply_errors
  }
  say "supply net $net_name: [$net getSigType], [llength [$net getITerms]] cell pins, [llength [$net getSWires]] special wires"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getName] ni $upf::nets} {
    mismatch "[string tolower [$net getSigType]] net [$net getName] of the database is no UPF supply net"
    incr supply_errors
  }
}
dict for {port_name net_name} $upf::ports {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    mismatch "supply port $port_name is not a port of the database"
    incr supply_errors
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    mismatch "port $port_name is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], the UPF connects it to $net_name"
    incr supply_errors
  }
  if {$net ne "NULL" && [$bterm getSigType] ne [$net getSigType]} {
    mismatch "port $port_name is [$bterm getSigType] on a [$net getSigType] net"
    incr supply_errors
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && ![dict exists $upf::ports [$bterm getName]]} {
    mismatch "supply port [$bterm getName] of the database is no UPF supply port"
    incr supply_errors
  }
}
dict for {key count} $supply_misses {
  mismatch "$count $key" [dict get $supply_examples $key]
  incr supply_errors
}
if {!$supply_errors} {
  set pairs {}
  dict for {name domain} $upf::domains {
    lappend pairs "$name on [dict get $domain power]/[dict get $domain ground]"
  }
  say "ok: supply ports and nets match, every cell is on its group's supplies ([join $pairs {, }])"
}

# Compare the power switches
if {[dict size $upf::switches] == 0} {
  say "the UPF has no power switch, so [join $switched_nets {, }] is switched outside the block"
}
dict for {name options} $upf::switches {
  set domain [dict get $options -domain]
  set output_net [lindex [dict get $options -output_supply_port] 1]
  set input_net [lindex [dict get $options -input_supply_port] 1]
  set control_net [lindex [dict get $options -control_port] 1]
  if {$output_net ne [dict get $upf::domains $domain power]} {
    mismatch "switch $name drives $output_net, not $domain's primary power [dict get $upf::domains $domain power]"
  }
  if {$input_net in $switched_nets} {
    mismatch "switch $name takes switched supply $input_net"
  }
  if {[$block findNet $control_net] eq "NULL" && [$block findBTerm $control_net] eq "NULL"} {
    mismatch "control $control_net of switch $name is not in the database"
  }
  set output_port [$block findBTerm $output_net]
  if {$output_port eq "NULL"} {
    mismatch "switch $name is outside the block, but $output_net has no port"
  }
  say "UPF switch $name: $input_net to $output_net for $domain, control $control_net"
}

# Follow a clamp enable back to the isolation signal
proc drivers {net} {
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

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc forces {net value signal active depth} {
  # Whether the isolation signal at its active level sets a net to value
  # Returns the gates passed other than buffers and inverters, or an error.
  if {[$net getName] eq $signal} {
    if {$value == $active} {
      return [list ok {}]
    }
    return [list error "$signal reaches it with the wrong sense"]
  }
  if {$depth > 16} {
    return [list error "no path to $signal within 16 cells"]
  }
  set found [drivers $net]
  if {[llength $found] != 1 || ![string match "*dbITerm" [lindex $found 0]]} {
    return [list error "[string map {\\ ""} [$net getName]] is not driven by one cell"]
  }
  set inst [[lindex $found 0] getInst]
  set master [[$inst getMaster] getName]
  set inputs [signal_inputs $inst]
  set inverted [expr {1 - $value}]
  if {[regexp {^(BUF|HB[0-9])} $master]} {
    set rule [list all $value]
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    set rule [list all $inverted]
  } elseif {[regexp {^AND[2-5]x} $master]} {
    set rule [expr {$value == 0 ? [list any 0] : [list all 1]}]
  } elseif {[regexp {^OR[2-5]x} $master]} {
    set rule [expr {$value == 1 ? [list any 1] : [list all 0]}]
  } elseif {[regexp {^NAND[2-5]x} $master]} {
    set rule [expr {$value == 1 ? [list any 0] : [list all 1]}]
  } elseif {[regexp {^NOR[2-5]x} $master]} {
    set rule [expr {$value == 0 ? [list any 1] : [list all 0]}]
  } else {
    return [list error "[string map {\\ ""} [$inst getName]] ($master) is not a simple gate"]
  }
  lassign $rule mode input_value
  set gates {}
  if {[llength $inputs] > 1} {
    set gates [list "[string map {\\ ""} [$inst getName]] ($master)"]
  }
  set last_error "no input"
  set all_gates {}
  foreach iterm $inputs {
    if {[$iterm getNet] eq "NULL"} {
      set result [list error "[string map {\\ ""} [$inst getName]] has an open input"]
    } else {
      set result [forces [$iterm getNet] $input_value $signal $active [expr {$depth + 1}]]
    }
    lassign $result status detail
    if {$mode eq "any" && $status eq "ok"} {
      return [list ok [concat $gates $detail]]
    }
    if {$mode eq "all" && $status ne "ok"} {
      return $result
    }
    if {$status eq "ok"} {
      lappend all_gates {*}$detail
    } else {
      set last_error $detail
    }
  }
  if {$mode eq "all"} {
    return [list ok [concat $gates $all_gates]]
  }
  return [list error $last_error]
}

# Compare the isolation strategies with the clamps
set clamp_total 0
dict for {strategy options} $upf::isolations {
  set domain [dict get $options -domain]
  set clamp_value [dict get $options -clamp_value]
  set signal [dict get $options -isolation_signal]
  set active [expr {[dict get $options -isolation_sense] eq "low" ? 0 : 1}]
  set supply_domain [dict get $options supply_domain]
  set supply_power [dict get $upf::domains $supply_domain power]
  set supply_ground [dict get $upf::domains $supply_domain ground]
  set clamp_pattern [expr {$clamp_value == 0 ? {^AND2x} : {^OR2x}}]
  say "checking isolation $strategy on the outputs of $domain"

  # Check the isolation signal
  set signal_net [$block findNet $signal]
  if {$signal_net eq "NULL"} {
    mismatch "isolation signal $signal of $strategy is no net of the database"
    continue
  }
  set found [drivers $signal_net]
  if {[llength $found] != 1} {
    mismatch "isolation signal $signal has [llength $found] drivers"
  } elseif {[string match "*dbITerm" [lindex $found 0]]} {
    set driver [[lindex $found 0] getInst]
    set driver_domain [domain_of $driver]
    say "isolation signal $signal is driven by [string map {\\ ""} [$driver getName]] ([[$driver getMaster] getName]) in $driver_domain"
    if {$driver_domain in $switched_domains} {
      mismatch "isolation signal $signal is driven from switched domain $driver_domain"
    }
  } else {
    say "isolation signal $signal is input port [[lindex $found 0] getName]"
  }

  # Find every output of the domain and the cells it enters
  set crossings 0
  set clamps [dict create]
  set leaks {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set from_domain 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [domain_of [$iterm getInst]] eq $domain} {
        set from_domain 1
        break
      }
    }
    if {!$from_domain} {
      continue
    }
    set crossing 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend leaks "port [$bterm getName] is driven from $domain"
        set crossing 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [domain_of $inst] eq $domain} {
        continue
      }
      set crossing 1
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![regexp $clamp_pattern $master]} {
        lappend leaks "[string map {\\ ""} [$net getName]] enters [string map {\\ ""} [$inst getName]]/$pin ($master, [domain_of $inst] by the UPF), which cannot clamp it to $clamp_value"
        continue
      }
      dict set clamps $inst $iterm
    }
    incr crossings $crossing
  }
  if {[llength $leaks]} {
    mismatch "[llength $leaks] outputs of $domain leave it without a clamp" [lrange $leaks 0 4]
  }

  # Check each clamp
  set routes [dict create]
  set masters [dict create]
  set clamp_faults {}
  set instances [dict create]
  dict for {inst data_iterm} $clamps {
    set name [string map {\\ ""} [$inst getName]]
    dict incr masters [[$inst getMaster] getName]
    set levels [cell_path [$inst getName]]
    if {[llength $levels] > 1} {
      dict incr instances [join [lrange $levels 0 end-1] /]
    }
    set scope [scope_of $levels]
    if {$scope ne "" && [dict get $element_domain $scope] eq $domain} {
      lappend clamp_faults "$name lies under element $scope of $domain, not in its parent"
    }
    if {[domain_of $inst] eq $domain || [domain_of $inst] in $switched_domains} {
      lappend clamp_faults "$name is in [domain_of $inst], not in an always-on parent"
    }
    if {[domain_of $inst] ne $supply_domain} {
      lappend clamp_faults "$name is in [domain_of $inst], the UPF isolates on $supply_domain.primary"
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      set wanted [expr {$type eq "POWER" ? $supply_power : ($type eq "GROUND" ? $supply_ground : "")}]
      if {$wanted ne "" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $wanted)} {
        lappend clamp_faults "$name/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
    set enable ""
    foreach iterm [signal_inputs $inst] {
      if {$iterm ne $data_iterm} {
        set enable $iterm
      }
    }
    if {$enable eq "" || [$enable getNet] eq "NULL"} {
      lappend clamp_faults "$name has no enable input"
      continue
    }
    lassign [forces [$enable getNet] $clamp_value $signal $active 0] status detail
    if {$status ne "ok"} {
      lappend clamp_faults "$name/[[$enable getMTerm] getName] is not forced to $clamp_value by $signal [dict get $options -isolation_sense]: $detail"
      continue
    }
    set route [expr {[llength $detail] ? "$signal through [join $detail {, }]" : $signal}]
    dict incr routes $route
  }

  # Find the clamp cells that isolate nothing
  # These are the gates of the rce_clamp instances.
  foreach inst [$block getInsts] {
    set module [$inst getModule]
    if {$module eq "NULL" || ![string match "rce_clamp*" [$module getName]]} {
      continue
    }
    if {![regexp $clamp_pattern [[$inst getMaster] getName]] || [dict exists $clamps $inst]} {
      continue
    }
    set data [lindex [signal_inputs $inst] 0]
    set source "nothing"
    if {$data ne "" && [$data getNet] ne "NULL"} {
      set found [drivers [$data getNet]]
      if {[llength $found] == 1 && [string match "*dbITerm" [lindex $found 0]]} {
        set source_inst [[lindex $found 0] getInst]
        set source "[string map {\\ ""} [$source_inst getName]] in [domain_of $source_inst]"
      }
    }
    lappend clamp_faults "[string map {\\ ""} [$inst getName]] of an rce_clamp instance isolates no output of $domain (input from $source)"
  }
  if {[llength $clamp_faults]} {
    mismatch "[llength $clamp_faults] clamp faults in $strategy" [lrange $clamp_faults 0 5]
  }
  set master_list {}
  dict for {master count} $masters {
    lappend master_list "$count $master"
  }
  set instance_list {}
  dict for {instance count} $instances {
    lappend instance_list "$instance $count"
  }
  say "$crossings outputs of $domain, [dict size $clamps] clamps ([join $master_list {, }])"
  say "clamps by instance: [join $instance_list {, }]"
  dict for {route count} $routes {
    say "$count clamps enabled by $route"
  }
  if {[llength $leaks] == 0 && [llength $clamp_faults] == 0} {
    say "ok: every output of $domain passes a clamp to $clamp_value in $supply_domain on $supply_power/$supply_ground, enabled by $signal [dict get $options -isolation_sense]"
  }
  incr clamp_total [dict size $clamps]
}

# Verdict
if {[llength $mismatches]} {
  puts "check-upf: FAIL $database_name against [file tail $upf_path], [count [llength $mismatches] mismatch mismatches]: [join $mismatches {; }]"
  exit 1
}
set cell_counts {}
dict for {name domain} $upf::domains {
  lappend cell_counts "$name [lookup $group_counts $name 0]"
}
puts "check-upf: PASS $database_name against [file tail $upf_path]: [count [dict size $upf::domains] domain], [count [dict size $element_domain] element], cells [join $cell_counts {, }], [count [llength $upf::nets] "supply net"], [count $clamp_total clamp]"
exit 0
