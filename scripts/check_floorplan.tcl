# Floorplan and scan target check

set flow_scripts [file normalize [file join [file dirname [info script]] .. flow scripts]]
source $flow_scripts/settings.tcl
source $flow_scripts/checks.tcl
source $flow_scripts/scan.tcl

set failures 0
proc miss {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "check_floorplan: FAIL no database (set DATABASE)"
  exit 1
}
# Judge legal placement unless told that the database is globally placed
set placement legal
if {[info exists ::env(PLACEMENT)]} {
  set placement $::env(PLACEMENT)
}
if {$placement ni {legal global}} {
  puts "check_floorplan: FAIL unknown PLACEMENT $placement (legal or global)"
  exit 1
}
puts "check_floorplan: reading $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Flow settings
if {$max_routing_layer eq "M7" && $min_routing_layer eq "M2"} {
  pass "signal routing layers $min_routing_layer to $max_routing_layer"
} else {
  miss "signal routing layers are $min_routing_layer to $max_routing_layer, not M2 to M7"
}
if {$target_utilization == 0.52 && $aspect_ratio == 4.5} {
  pass "settings ask for 52% utilization on a 4.5:1 outline"
} else {
  miss "settings ask for utilization $target_utilization and aspect ratio $aspect_ratio"
}

# Outline
set width [um [expr {[$core xMax] - [$core xMin]}]]
set height [um [expr {[$core yMax] - [$core yMin]}]]
set ratio [expr {$height / $width}]
if {abs($ratio - $aspect_ratio) <= 0.02 * $aspect_ratio} {
  pass [format "core %.2f x %.2f um, north-south ratio %.3f" $width $height $ratio]
} else {
  miss [format "core %.2f x %.2f um has ratio %.3f, not %.1f with the long side north-south" $width $height $ratio $aspect_ratio]
}

# Utilization
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization >= $target_utilization - 0.01 && $utilization <= 0.70} {
  pass [format "utilization %.1f%% (cells, taps and SRAMs over the core)" [expr {100 * $utilization}]]
} else {
  miss [format "utilization %.1f%% is outside %.0f%% to 70%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
set vt [vt_counts]
set cells [dict get $vt total]
set slvt_share [expr {double([dict get $vt SL]) / $cells}]
if {$placement eq "global"} {
  puts [format "check_floorplan: not judged at global placement: SLVT %.1f%% of %d cells, which placement repair brings under %.0f%%" \
    [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_limit}]]
} elseif {$slvt_share <= $slvt_limit} {
  pass [format "SLVT %.1f%% of %d cells" [expr {100 * $slvt_share}] $cells]
} else {
  miss [format "SLVT %.1f%% of %d cells is over %.0f%%" [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_limit}]]
}

# Macro rows and orientation
set banks {}
foreach inst [sram_instances] {
  if {[regexp $sram_bank_pattern [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
if {[dict size $banks] != $sram_count} {
  miss "found [dict size $banks] banks, expected $sram_count"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set previous_y -1
foreach chain $chain_rows {
  set row [lsearch $chain_rows $chain]
  set partner_row [lsearch $chain_rows [expr {($chain + 2) % 4}]]
  set face_north [expr {$partner_row > $row}]
  set expected [list [expr {$face_north ? "R180" : "MY"}] [expr {$face_north ? "MX" : "R0"}]]
  foreach parity {0 1} {
    set bank [expr {2 * $chain + $parity}]
    if {![dict exists $banks $bank]} {
      continue
    }
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set west [expr {[$box xMax] < $middle}]
    if {$orient ne [lindex $expected $parity] || $west != (1 - $parity)} {
      miss "bank $bank is $orient in the [expr {$west ? "west" : "east"}] column, expected [lindex $expected $parity] in the [expr {$parity ? "east" : "west"}] column"
    } else {
      pass "bank $bank (chain $chain) $orient at [um [$box xMin]] [um [$box yMin]]"
    }
  }
  set y [[[dict get $banks [expr {2 * $chain}]] getBBox] yMin]
  if {$y <= $previous_y} {
    miss "chain $chain is not north of the chain below it"
  }
  set previous_y $y
}

# Keep-outs
# Global placement may still overlap the keep-outs, so there each SRAM must
# carry the blockage that legalization honours.
set halo [expr {round($sram_halo * $dbu)}]
if {$placement eq "global"} {
  set unguarded 0
  foreach macro [sram_instances] {
    set m [$macro getBBox]
    set guarded 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[$b xMin] <= max([$m xMin] - $halo, [$core xMin]) && [$b xMax] >= min([$m xMax] + $halo, [$core xMax])
          && [$b yMin] <= [$m yMin] - $halo && [$b yMax] >= [$m yMax] + $halo} {
        set guarded 1
      }
    }
    if {!$guarded} {
      puts "check_floorplan:   [$macro getName] has no blockage over its keep-out"
      incr unguarded
    }
  }
  if {$unguarded} {
    miss "$unguarded SRAMs without a keep-out blockage"
  } else {
    pass "every SRAM carries a blockage [format %.2f $sram_halo] um or more around it"
  }
}
set macros [sram_instances]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
      if {![string match "TAP*" [[$inst getMaster] getName]]} {
        if {$intruders < 5 && $placement eq "legal"} {
          puts "check_floorplan:   [$inst getName] lies in the keep-out of [$macro getName]"
        }
        incr intruders
      }
    }
  }
}
if {$placement eq "global"} {
  puts "check_floorplan: not judged at global placement: $intruders cells overlap SRAM keep-outs before legalization"
} elseif {$intruders} {
  miss "$intruders cells in SRAM keep-outs"
} else {
  pass "no cell within [format %.2f $sram_halo] um of an SRAM"
}

# Pin sides and layers
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss "port $name has no pin"
    incr wrong
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[string match "tone_*" $name]} {
    set side west
    set on_side [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match "tap_*" $name]} {
    set side east
    set on_side [expr {[$box xMax] == [$die xMax]}]
  } else {
    set side north
    set on_side [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$on_side || $layer ni {M2 M3 M4 M5 M6 M7}} {
    if {$wrong < 5} {
      puts "check_floorplan:   port $name on $layer is not on the $side edge"
    }
    incr wrong
  }
  if {[regexp {^tone_tdata\[([0-9]+)\]$} $name -> bit]} {
    set m [[dict get $banks [expr {2 * ($bit / 24)}]] getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$centre < [$m yMin] || $centre > [$m yMax]} {
      puts "check_floorplan:   port $name is outside the row of chain [expr {$bit / 24}]"
      incr wrong
    }
  }
}
if {$wrong} {
  miss "$wrong ports off their edge, row or layers"
} else {
  pass "tones west at their chain rows, taps east, the rest north, all on M7 or below"
}

# Power domains
set aon_region [$block findRegion PD_AON]
set strays 0
if {$aon_region eq "NULL"} {
  miss "no PD_AON region"
} else {
  set region_box [lindex [$aon_region getBoundaries] 0]
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      incr strays
      continue
    }
    lassign [$inst getLocation] x y
    set inside [expr {$x >= [$region_box xMin]}]
    if {$inside != ([$group getName] eq "PD_AON")} {
      if {$strays < 5} {
        puts "check_floorplan:   [$inst getName] of [$group getName] is placed [expr {$inside ? "inside" : "outside"}] the always-on column"
      }
      incr strays
    }
  }
  if {$strays} {
    miss "$strays cells outside their domain's region"
  } else {
    pass "every cell lies in its domain's region"
  }
}

# Scan flip-flops and chains
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "DFF*" $master] && ![string match $non_scan_pattern [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  miss "[llength $plain] flip-flops without scan, first [lindex $plain 0]"
} else {
  pass "every flip-flop but the power-control registers has scan"
}

proc chain_loads {net} {
  # Loads of a net, through buffers
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[chain_loads [output_net $inst]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

set chained 0
for {set chain 0} {$chain <= $switched_chains} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set length 0
  set domains {}
  set end ""
  while {$end eq ""} {
    set next ""
    foreach load [chain_loads $net] {
      if {[string match "*dbBTerm" $load]} {
        set end [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      } elseif {[string match "*u_and" [[$load getInst] getName]] && [[$load getMTerm] getName] eq "A"} {
        foreach sink [chain_loads [output_net [$load getInst]]] {
          if {[string match "*dbBTerm" $sink]} {
            set end [$sink getName]
          }
        }
      }
    }
    if {$next eq "" && $end eq ""} {
      set end "nothing"
    }
    if {$next ne ""} {
      incr length
      lappend domains [instance_domain $next]
      set net [pin_net $next QN]
      if {$length > 100000} {
        set end "a loop"
      }
    }
  }
  set domains [lsort -unique $domains]
  if {$end ne "scan_out\[$chain\]" || [llength $domains] != 1 || $length == 0} {
    miss "chain $chain: $length flip-flops in $domains ends at $end"
  } else {
    pass "chain $chain: $length flip-flops in $domains to $end"
  }
  incr chained $length
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {$chained != $scan_count} {
  miss "$chained flip-flops on chains, $scan_count scan flip-flops in the design"
} else {
  pass "all $scan_count scan flip-flops are on a chain"
}

# Verdict
if {$failures} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
