# Floorplan

source [file join [file dirname [info script]] open.tcl]
source $script_dir/scan.tcl

# Read the netlist
foreach file $lef_files {
  read_lef $file
}
read_libraries
read_verilog $::env(INPUT)
link_design umbrine_rce
bar_cells
set block [ord::get_db_block]

# Insert scan
swap_to_scan
stitch_chains name

# Measure the logic
set cell_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6 / pow([$block getDbUnitsPerMicron] / 1000.0, 2)}]
  incr cell_count
  if {[string match "SDFH*" [$master getName]] || [string match "DFF*" [$master getName]]} {
    incr flop_count
  }
}
set sram_area 0.0
foreach inst [sram_instances] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
}
set cell_area [expr {$cell_area * 1.0e6 / 1.0e6}]
puts [format "flow: %d cells, %d flip-flops, %.1f um2 of cells, %.1f um2 of SRAM" $cell_count $flop_count $cell_area $sram_area]
report_vt_share

# Size the outline
# The outline was sized at the RTL freeze as a 4.5:1 strip at 52% starting
# utilization and is held since, so that the SRAM places, the straps kept
# clear of their pins and the port places stay as integrated.
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "flow: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um, starting utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {100.0 * $utilization}]]
if {abs($utilization - $target_utilization) > 0.02} {
  flow_fail [format "starting utilization %.1f%% is more than 2 points from the %.0f%% that the outline was sized for" \
    [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Check the stage
read_constraints
check_constraints
close_stage
