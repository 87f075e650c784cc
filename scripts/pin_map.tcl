# Pin and bump map

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/scripts/settings.tcl

set faults 0
proc fault {message} {
  puts "pin-map: FAIL $message"
  incr ::faults
}

set database $root/build/flow/db/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set table $root/build/pin_map.rst
if {[info exists ::env(TABLE)]} {
  set table $::env(TABLE)
}
set rtl_top $root/rtl/umbrine_rce.sv
if {![file exists $database]} {
  puts "pin-map: FAIL no database $database (set DATABASE)"
  exit 1
}

# Read the ports of the RTL top
set ports {}
set file [open $rtl_top]
set in_header 0
foreach line [split [read $file] \n] {
  if {[regexp {^module umbrine_rce\M} $line]} {
    set in_header 1
  } elseif {$in_header && [regexp {^\);} $line]} {
    break
  } elseif {$in_header && [regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$} $line -> direction msb lsb name]} {
    if {$msb eq "" || $msb == $lsb} {
      lappend ports $name
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $file
if {[llength $ports] == 0} {
  puts "pin-map: FAIL no ports found in $rtl_top"
  exit 1
}
puts "pin-map: [llength $ports] port bits in $rtl_top"

puts "pin-map: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
puts [format "pin-map: die %.3f x %.3f um, core %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Find the edge of every signal pin
set placed {}
set rtl_names {}
foreach name $ports {
  dict set rtl_names $name 1
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  # A one-bit vector of the RTL keeps its bare name in the netlist.
  set port $name
  if {![dict exists $rtl_names $port]} {
    regsub {\[0\]$} $name {} port
  }
  if {![dict exists $rtl_names $port]} {
    fault "$name is not a port of the RTL top"
    continue
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ni {NONE UNPLACED}} {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  if {[llength $boxes] > 1} {
    fault "$name has [llength $boxes] pin shapes"
  }
  foreach box $boxes {
    if {[$box xMin] <= [$die xMin]} {
      set side west
      set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
      set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
      set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
      set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      fault [format "%s lies inside the die at %.3f %.3f um" $name [um [$box xMin]] [um [$box yMin]]]
      continue
    }
    dict set placed $port [list $side [[$box getTechLayer] getName] $position [um [$box getDX]] [um [$box getDY]]]
  }
}

# Check each port against its side and layer
# Tones enter on the west edge and taps leave on the east edge. Every other
# signal sits on the north edge.
set layer_of [list west $pin_layer_horizontal east $pin_layer_horizontal north $pin_layer_vertical south $pin_layer_vertical]
set sides {}
foreach name $ports {
  if {![dict exists $placed $name]} {
    fault "$name has no placed pin"
    continue
  }
  lassign [dict get $placed $name] side layer
  switch -glob -- $name {
    tone_* {set expected west}
    tap_* {set expected east}
    default {set expected north}
  }
  if {$side ne $expected} {
    fault "$name is on the $side edge, expected $expected"
  }
  if {$layer ne [dict get $layer_of $side]} {
    fault "$name is on $layer, expected [dict get $layer_of $side] on the $side edge"
  }
  dict lappend sides $side $name
}
foreach side {west east north south} {
  if {[dict exists $sides $side]} {
    puts "pin-map: $side edge [llength [dict get $sides $side]] pins"
  }
}

# Measure pin size and pitch on each edge
foreach side {west east north} {
  if {![dict exists $sides $side]} {
    continue
  }
  set positions {}
  foreach name [dict get $sides $side] {
    lassign [dict get $placed $name] - layer position width height
    lappend positions $position
  }
  set positions [lsort -integer $positions]
  set pitch ""
  for {set index 1} {$index < [llength $positions]} {incr index} {
    set step [expr {[lindex $positions $index] - [lindex $positions $index-1]}]
    if {$pitch eq "" || $step < $pitch} {
      set pitch $step
    }
  }
  set pitch_text [expr {$pitch eq "" ? "none" : [format %.3f [um $pitch]]}]
  puts [format "pin-map: %s edge on %s, pins %.3f x %.3f um, closest pitch %s um" $side $layer $width $height $pitch_text]
}

# Gather the ports into interface groups
# The tone data splits by receive chain, 24 bits each, because each chain
# enters beside its own SRAM row.
proc group_of {name} {
  if {[regexp {^tone_tdata\[([0-9]+)\]$} $name -> bit]} {
    return "tone_tdata/[expr {$bit / 24}]"
  }
  foreach {pattern key} {tone_* tone tap_tdata* tap_tdata tap_* tap axil_aresetn axil_aresetn axil_* axil pwr_* power irq power} {
    if {[string match $pattern $name]} {
      return $key
    }
  }
  return [regsub {\[[0-9]+\]$} $name {}]
}

proc label {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    } else {
      dict set bits $name {}
    }
  }

  # Name a large group by its common prefix
  if {[dict size $bits] > 4} {
    set bases [dict keys $bits]
    set prefix [lindex $bases 0]
    foreach base $bases {
      while {![string match "$prefix*" $base]} {
        set prefix [string range $prefix 0 end-1]
      }
    }
    set others {}
    foreach port $::ports {
      set base [regsub {\[[0-9]+\]$} $port {}]
      if {[string match "$prefix*" $base] && ![dict exists $bits $base] && "``$base``" ni $others} {
        lappend others "``$base``"
      }
    }
    set text "``$prefix*``"
    if {[llength $others]} {
      append text " other than [join $others {, }]"
    }
    return $text
  }

  set parts {}
  dict for {base list} $bits {
    if {[llength $list]} {
      set list [lsort -integer $list]
      lappend parts "``$base\[[lindex $list end]:[lindex $list 0]\]``"
    } else {
      lappend parts "``$base``"
    }
  }
  return [join $parts ", "]
}

set groups {}
foreach name $ports {
  if {[dict exists $placed $name]} {
    dict lappend groups [group_of $name] $name
  }
}
set rows {}
dict for {key names} $groups {
  set positions {}
  foreach name $names {
    lassign [dict get $placed $name] side layer position
    lappend positions [um $position]
  }
  set positions [lsort -real $positions]
  set first [lindex $positions 0]
  set last [lindex $positions end]
  set span [expr {[llength $positions] == 1 ? [format %.2f $first] : [format "%.2f to %.2f" $first $last]}]
  set order [lsearch {west east north south} $side]
  lappend rows [list $order $first [label $names] $side $layer [llength $names] $span]
}

# Find the net under each bump site
set pad [expr {round($bump_pad / 2.0 * $dbu)}]
set pitch [expr {round($bump_pitch * $dbu)}]
set site_rows [expr {([$die yMax] - $pitch / 2) / $pitch + 1}]
set columns {}
foreach offset [lsort -real -decreasing $bump_columns_from_east] {
  lappend columns [expr {[$die xMax] - round($offset * $dbu)}]
}
set bump_rows {}
set bump_count {}
for {set row 0} {$row < $site_rows} {incr row} {
  set y [expr {$pitch / 2 + $row * $pitch}]
  set cells [list $row [format %.0f [um $y]]]
  foreach x $columns {
    set nets {}
    foreach name {VDD_AON VDD_SW VSS} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        continue
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {[[$box getTechLayer] getName] eq "M9" && abs($centre_x - $x) <= $pad && abs($centre_y - $y) <= $pad} {
            dict incr nets $name
          }
        }
      }
    }
    if {[dict size $nets] != 1} {
      fault [format "bump site %.2f %.2f um has pins of %d nets (%s)" [um $x] [um $y] [dict size $nets] [dict keys $nets]]
      lappend cells "?"
      continue
    }
    set net [lindex [dict keys $nets] 0]
    dict incr bump_count $net
    lappend cells "``$net``"
  }
  lappend bump_rows $cells
  if {$y + $pad > [$die yMax]} {
    puts [format "pin-map: note the pads of row %d reach %.2f um past the north edge" $row [um [expr {$y + $pad - [$die yMax]}]]]
  }
}
dict for {net count} $bump_count {
  puts "pin-map: $net $count bump sites"
}

# Write the tables
set out [open $table w]
puts $out ".. Generated by scripts/pin_map.tcl from [file tail $database]"
puts $out ""
puts $out ".. list-table:: Signal pins"
puts $out "   :header-rows: 1"
puts $out "   :widths: 40 12 10 10 28"
puts $out ""
puts $out "   * - Ports"
foreach cell {Side Layer Pins "Position (um)"} {
  puts $out "     - $cell"
}
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  set row [lrange $row 2 end]
  puts $out "   * - [lindex $row 0]"
  foreach cell [lrange $row 1 end] {
    puts $out "     - $cell"
  }
}
puts $out ""
puts $out ".. list-table:: Bump sites"
puts $out "   :header-rows: 1"
puts $out "   :widths: 15 15 35 35"
puts $out ""
puts $out "   * - Row"
puts $out "     - y (um)"
foreach x $columns {
  puts $out [format "     - x = %.2f um" [um $x]]
}
foreach row $bump_rows {
  puts $out "   * - [lindex $row 0]"
  foreach cell [lrange $row 1 end] {
    puts $out "     - $cell"
  }
}
close $out
puts "pin-map: wrote $table"

if {$faults} {
  puts "pin-map: FAIL $faults faults"
  exit 1
}
puts "pin-map: PASS [llength $ports] ports on their edges, [llength $bump_rows] bump rows"
