# Power grid

source [file join [file dirname [info script]] open.tcl]
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set aon_x1 [[odb::dbIntProperty_find $block aon_x1] getValue]

proc to_dbu {um} {
  return [expr {round($um * $::dbu)}]
}

proc microns {dbu_value} {
  return [format %.2f [expr {$dbu_value / double($::dbu)}]]
}

# Domains
set_voltage_domain -name CORE -power VDD_SW -ground VSS
set_voltage_domain -name AON -region PD_AON -power VDD_AON -ground VSS

# Switched grid up to M7
# The M7 pairs only carry the M8 straps down to M6, so they are kept at the
# narrow 0.288 um width to leave M7 tracks to the signal router.
define_pdn_grid -name switched -voltage_domains CORE
add_pdn_stripe -grid switched -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid switched -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset keeps every strap pair and its via stacks out of the strip in
# front of the SRAM pins: with a pair 1.5 um from the east banks' pins, the
# detailed router found no path to the mirrored banks' pins (DRT-0255).
add_pdn_stripe -grid switched -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.7
add_pdn_stripe -grid switched -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid switched -layer M7 -width 0.288 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_connect -grid switched -layers {M1 M2}
add_pdn_connect -grid switched -layers {M2 M5}
add_pdn_connect -grid switched -layers {M5 M6}
add_pdn_connect -grid switched -layers {M6 M7} -cut_pitch {0.078 0.078}

# Always-on grid up to M7
define_pdn_grid -name always_on -voltage_domains AON
add_pdn_stripe -grid always_on -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid always_on -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid always_on -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid always_on -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid always_on -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 6.6
add_pdn_connect -grid always_on -layers {M1 M2}
add_pdn_connect -grid always_on -layers {M2 M5}
add_pdn_connect -grid always_on -layers {M5 M6}
add_pdn_connect -grid always_on -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Join VSS across the gap
# pdngen keeps the two domains' grids apart. Every VSS followpin of the
# switched rows is continued on M1 and M2 across the gap to the always-on row
# beside it, so that the ground rails of the two regions also meet below M8.
set gap [to_dbu $aon_gap]
set vss [$block findNet VSS]
set joins [odb::dbSWire_create $vss ROUTED]
set bridges 0
foreach swire [$vss getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M1 M2}} {
      continue
    }
    if {[$wire xMax] == $aon_x1 - $gap} {
      odb::dbSBox_create $joins [$wire getTechLayer] [expr {[$wire xMax] - 100}] [$wire yMin] [expr {$aon_x1 + 100}] [$wire yMax] FOLLOWPIN
      incr bridges
    }
  }
}
puts "flow: $bridges VSS followpin bridges across the domain gap"

# Find the always-on M7 strap
set aon_strap {}
foreach swire [[$block findNet VDD_AON] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
      set aon_strap [list [$wire xMin] [$wire xMax]]
    }
  }
}
if {![llength $aon_strap]} {
  flow_fail "the always-on grid has no M7 strap"
}
lassign $aon_strap aon_strap_x1 aon_strap_x2
set aon_strap_x [expr {($aon_strap_x1 + $aon_strap_x2) / 2}]

# Draw the M9 straps
# VSS and VDD_SW alternate across the switched region at a 6 um pitch.
# The always-on column takes a VDD_AON strap over its M7 strap, and the
# switched pattern stops 1 um short of it, so that each bump of the east
# column finds a strap of its own net under its pad. Every strap is 2 um wide,
# the kit's largest M9 width (M9.W.5).
set m9_width [to_dbu 2.0]
set m9_spacing [to_dbu 1.0]
set m9_pitch [to_dbu 6.0]
set aon_m9_half [to_dbu 1.0]
set m9 [[ord::get_db_tech] findLayer M9]
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD_AON VDD_SW VSS} {
  set mesh($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
  set straps($name) {}
}
set aon_m9_x1 [expr {$aon_strap_x - $aon_m9_half}]
set aon_m9_x2 [expr {min($aon_strap_x + $aon_m9_half, [$core xMax])}]
odb::dbSBox_create $mesh(VDD_AON) $m9 $aon_m9_x1 [$core yMin] $aon_m9_x2 [$core yMax] STRIPE
lappend straps(VDD_AON) [list $aon_m9_x1 $aon_m9_x2]
set limit [expr {$aon_m9_x1 - $m9_spacing}]
for {set x [$core xMin]} {$x < $limit} {incr x $m9_pitch} {
  foreach {name start} [list VSS 0 VDD_SW [expr {$m9_width + $m9_spacing}]] {
    set x1 [expr {$x + $start}]
    set x2 [expr {min($x1 + $m9_width, $limit)}]
    if {$x2 - $x1 >= [to_dbu 1.0]} {
      odb::dbSBox_create $mesh($name) $m9 $x1 [$core yMin] $x2 [$core yMax] STRIPE
      lappend straps($name) [list $x1 $x2]
    }
  }
}

# Draw the M8 straps
# VSS and VDD_SW cross the whole core, the always-on column included, at the
# largest width that M8 allows. In the 1 um gap between pairs, a short VDD_AON
# landing over the always-on M7 strap joins it to the VDD_AON M9 strap. The
# landing is kept under 1.8 um long, since a longer parallel run beside a 2 um
# strap needs 1 um of spacing.
set m8_width [to_dbu 2.0]
set m8_spacing [to_dbu 1.0]
set m8_pitch [expr {2 * ($m8_width + $m8_spacing)}]
set landing_half [to_dbu 0.825]
set landings 0
for {set y [expr {[$core yMin] + [to_dbu 0.5]}]} {$y + 2 * $m8_width + $m8_spacing <= [$core yMax]} {incr y $m8_pitch} {
  odb::dbSBox_create $mesh(VSS) $m8 [$core xMin] $y [$core xMax] [expr {$y + $m8_width}] STRIPE
  set y2 [expr {$y + $m8_width + $m8_spacing}]
  odb::dbSBox_create $mesh(VDD_SW) $m8 [$core xMin] $y2 [$core xMax] [expr {$y2 + $m8_width}] STRIPE
  set y3 [expr {$y2 + $m8_width + [to_dbu 0.05]}]
  if {$y3 + [to_dbu 0.9] + [to_dbu 0.05] <= [$core yMax]} {
    odb::dbSBox_create $mesh(VDD_AON) $m8 [expr {$aon_strap_x - $landing_half}] $y3 [expr {$aon_strap_x + $landing_half}] [expr {$y3 + [to_dbu 0.9]}] STRIPE
    incr landings
  }
}
puts "flow: $landings VDD_AON M8 landings in the always-on column"

# Connect M7, M8 and M9
# A second pdngen pass adds the vias to the drawn straps. The always-on rail
# joins the core domain as a secondary net so that its landings get vias too.
pdngen -reset
set_voltage_domain -name CORE -power VDD_SW -ground VSS -secondary_power VDD_AON
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# Place the bump pins
# Bumps stand at a 50 um pitch in two columns, 5 um and 55 um from the east
# edge. The always-on rail takes every third site of the east column from the
# second row up, so that the end rows of the strip carry a VSS and a VDD_SW
# bump each. The always-on loads are light enough to be fed from 80 um away.
# The other sites form a checkerboard of VSS and VDD_SW with VSS at the
# south-west site. Each bump becomes a pin on every M9 strap of its net under
# its pad, so the grid is fed over the pad area.
set pad [to_dbu [expr {$bump_pad / 2.0}]]
set pitch [to_dbu $bump_pitch]
foreach name {VDD_AON VDD_SW VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set supply_pins($name) $bterm
}
set rows [expr {([$die yMax] - $pitch / 2) / $pitch + 1}]
set east_offset [lindex $bump_columns_from_east 0]
foreach offset $bump_columns_from_east {
  set x [expr {[$die xMax] - [to_dbu $offset]}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$pitch / 2 + $row * $pitch}]
    if {$offset == $east_offset && $row % 3 == 1} {
      set name VDD_AON
    } elseif {($row + ($offset == $east_offset)) % 2 == 0} {
      set name VSS
    } else {
      set name VDD_SW
    }
    set found 0
    foreach strap $straps($name) {
      lassign $strap x1 x2
      set x1 [expr {max($x1, $x - $pad)}]
      set x2 [expr {min($x2, $x + $pad)}]
      if {$x1 < $x2} {
        set pin [odb::dbBPin_create $supply_pins($name)]
        odb::dbBox_create $pin $m9 $x1 [expr {$y - $pad}] $x2 [expr {$y + $pad}]
        $pin setPlacementStatus FIRM
        incr found
      }
    }
    if {!$found} {
      flow_fail "bump $name at [microns $x] [microns $y] has no M9 strap of its net under it"
    }
    dict lappend placed $name "[microns $x],[microns $y]"
  }
}
dict for {name list} $placed {
  puts "flow: $name bumps [llength $list]: $list"
}

# Check the strips in front of the SRAM pins
# The pins are on the west edge of the master, so they face west in R0 and MX
# and east in R180 and MY.
set pin_strip [to_dbu [expr {$sram_pin_halo + 0.3}]]
set blocked 0
foreach inst [sram_instances] {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set strip [list [expr {[$box xMin] - $pin_strip}] [$box xMin]]
  } else {
    set strip [list [$box xMax] [expr {[$box xMax] + $pin_strip}]]
  }
  foreach name {VDD_SW VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] in {M3 M4 M5}
            && [$wire xMax] > [lindex $strip 0] && [$wire xMin] < [lindex $strip 1]
            && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          incr blocked
        }
      }
    }
  }
}
if {$blocked} {
  flow_fail "$blocked power shapes on M3 to M5 lie in front of SRAM pins"
}
puts "flow: no power shape on M3 to M5 in front of the SRAM pins"

# Report the grid
foreach name {VDD_AON VDD_SW VSS} {
  set layers {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr layers [[$wire getTechLayer] getName]
      }
    }
  }
  puts "flow: $name shapes by layer: $layers"
}

# Count the M7 tracks that power takes
# A track is lost when a minimum-width wire on it would come closer to a
# supply shape than the wide-wire spacing of 0.072 um.
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set keepout [expr {[to_dbu 0.072] + [$m7 getWidth] / 2}]
set taken {}
foreach name {VDD_AON VDD_SW VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7 || [$wire getDY] < [to_dbu 100]} {
        continue
      }
      foreach track $tracks {
        if {$track > [$wire xMin] - $keepout && $track < [$wire xMax] + $keepout} {
          dict set taken $track 1
        }
      }
    }
  }
}
set channel_x1 [$die xMin]
set channel_x2 [$die xMax]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMax] / 2} {
    set channel_x1 [expr {max($channel_x1, [$box xMax])}]
  } else {
    set channel_x2 [expr {min($channel_x2, [$box xMin])}]
  }
}
set channel_tracks 0
set channel_taken 0
foreach track $tracks {
  if {$track > $channel_x1 && $track < $channel_x2} {
    incr channel_tracks
    if {[dict exists $taken $track]} {
      incr channel_taken
    }
  }
}
puts [format "flow: power takes %d of %d M7 tracks (%.1f%%), %d of %d in the channel between the SRAM columns" [dict size $taken] [llength $tracks] [expr {100.0 * [dict size $taken] / [llength $tracks]}] $channel_taken $channel_tracks]

# Check the stage
check_macros
check_supplies shapes
check_constraints
close_stage
