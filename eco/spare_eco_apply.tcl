# Metal-only ECO on spare cells: mapping and route
#
# The procedures below wire listed spares (use_spare), move a pin of a logic
# cell (rewire) and join a new register to a scan chain (splice); the file
# ECO_MAP calls them for one change.

source [file join $env(PROJECT_ROOT) flow scripts late.tcl]

set eco_route_iterations 24

open_late_stage routed
set block [ord::get_db_block]

# Read the spare table
# Each row names a spare that this change uses, its master and its domain.
set table [dict create]
set channel [open $env(SPARES)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    flow_fail "spare table: not five fields in '$line'"
  }
  lassign $fields name master domain function reason
  if {[dict exists $table $name]} {
    flow_fail "spare table: $name is listed twice"
  }
  dict set table $name [list $master $domain $function]
}
close $channel
puts "eco: [dict size $table] spares in $env(SPARES)"

# Note the cells and places of the base layout
set before {}
foreach inst [$block getInsts] {
  lappend before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Open the routing to changes
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![info exists env(MAPPED_NETLIST)]} {
  global_route -start_incremental
}

set touched [dict create]
set used [dict create]

proc find_inst {name} {
  # Find a cell by its plain name; the database escapes brackets
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_net {name} {
  # Find a net, or create one for a new wire
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts "eco: new net $name"
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc attach {inst pin name} {
  # Connect one pin, noting the nets that it leaves and joins
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  touch $old
  set net [eco_net $name]
  set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$held} {
    $old setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$held} {
    $old setDoNotTouch 1
  }
  $iterm connect $net
  touch $net
}

proc use_spare {name connections} {
  # Wire a listed, unused spare of its own domain
  if {![dict exists $::table $name]} {
    flow_fail "$name is not in the spare table"
  }
  if {[dict exists $::used $name]} {
    flow_fail "$name is used twice"
  }
  lassign [dict get $::table $name] master domain
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    flow_fail "spare $name is missing"
  }
  if {[[$inst getMaster] getName] ne $master} {
    flow_fail "spare $name is [[$inst getMaster] getName], not $master"
  }
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getName] ne $domain} {
    flow_fail "spare $name is not in $domain"
  }
  if {![regexp {^(.*spare_[a-z0-9]+_[0-9][0-9])_} $name - unit]} {
    flow_fail "$name is not named as a spare"
  }
  set tie_net "${unit}_tie_net"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $tie_net} {
        flow_fail "spare $name is used already: [[$iterm getMTerm] getName] is not on $tie_net"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          flow_fail "spare $name is used already: its output drives [[$load getInst] getName]"
        }
      }
    }
  }
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    attach $inst $pin $net
  }
  $inst setDoNotTouch 1
  dict set ::used $name 1
  puts "eco: $name ([lindex [dict get $::table $name] 2]): $connections"
}

proc rewire {name pin old new} {
  # Move one pin of a logic cell from the net that it is on to another
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    flow_fail "no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    flow_fail "$name/$pin is not on $old"
  }
  attach $inst $pin $new
  puts "eco: $name/$pin from $old to $new"
}

# Scan
# A new register joins a chain of its domain ahead of a neighbour on its
# own clock leaf: it takes the neighbour's scan input and feeds the neighbour
# from its QN, with the neighbour's scan enable.
proc splice {spare neighbour} {
  set inst [find_inst $neighbour]
  if {$inst eq "NULL"} {
    flow_fail "no scan neighbour $neighbour"
  }
  set spare_inst [find_inst $spare]
  if {[[$inst findITerm CLK] getNet] ne [[$spare_inst findITerm CLK] getNet]} {
    flow_fail "$spare and $neighbour are not on one clock net"
  }
  set scan_in [[$inst findITerm SI] getNet]
  set scan_enable [[$inst findITerm SE] getNet]
  set output [[$spare_inst findITerm QN] getNet]
  $spare_inst setDoNotTouch 0
  attach $spare_inst SI [$scan_in getName]
  attach $spare_inst SE [$scan_enable getName]
  $spare_inst setDoNotTouch 1
  attach $inst SI [$output getName]
  puts "eco: $spare joins the chain ahead of $neighbour (SI from [$scan_in getName], SE on [$scan_enable getName])"
}
# The change itself
source $env(ECO_MAP)

# Every listed spare must be used
foreach name [dict keys $table] {
  if {![dict exists $used $name]} {
    flow_fail "$name is in the spare table but not used"
  }
}
puts "eco: [dict size $used] spares used, [dict size $touched] nets touched"

# Check that no cell was added, removed, moved or resized
set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {[lsort $before] ne [lsort $after]} {
  flow_fail "the cells or their places changed"
}

# Stop here for a netlist of the mapping alone
if {[info exists env(MAPPED_NETLIST)]} {
  write_verilog -remove_cells [physical_masters] $env(MAPPED_NETLIST)
  write_db [file rootname $env(MAPPED_NETLIST)].odb
  puts "eco: wrote $env(MAPPED_NETLIST) and its database before routing"
  exit 0
}

# Reroute the touched nets
# A net that a DRT-1231 stop of an earlier session named is rerouted too.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[info exists env(ACCESS_PINS)] && [file exists $env(ACCESS_PINS)]} {
  set channel [open $env(ACCESS_PINS)]
  foreach name [split [string trim [read $channel]] "\n"] {
    set split [string last / $name]
    set inst [$block findInst [string map {\\ ""} [string range $name 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} {
      flow_fail "DRT-1231 named $name, which is not a pin of this database"
    }
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
    puts "eco: [$net getName] rerouted for $name"
  }
  close $channel
}
set channel [open $env(FLOW_BUILD)/reports/eco_rerouted.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
global_route -end_incremental

# Route
# A stop on DRT-1231 ends the session with a line that the ECO stage reads.
set drc_report $env(FLOW_BUILD)/reports/eco_route.drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $eco_route_iterations -verbose 1} message]} {
  if {$message eq "DRT-1231"} {
    puts "flow: detailed route stopped on DRT-1231"
  }
  flow_fail "detailed route stopped: $message"
}
set violations [route_violations $drc_report]
puts "flow: $violations routing violations after the ECO route"
if {$violations} {
  write_db $env(FLOW_BUILD)/db/eco_route.unchecked.odb
  flow_fail "$violations routing violations after the ECO route, see $drc_report"
}

# Check the stage
check_routed_nets
check_macros
check_supplies cells
check_domains
close_stage
