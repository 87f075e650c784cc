# Pin placement

source [file join [file dirname [info script]] open.tcl]
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc span {from to} {
  return [format "%.2f-%.2f" [expr {$from / double($::dbu)}] [expr {$to / double($::dbu)}]]
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Find the chain rows from the west banks
foreach inst [sram_instances] {
  regexp $sram_bank_pattern [$inst getName] -> bank
  if {$bank % 2 == 0} {
    set box [$inst getBBox]
    set row_of([expr {$bank / 2}]) [list [$box yMin] [$box yMax]]
  }
}

# Tones on the west edge, each chain at its own row
for {set chain 0} {$chain < 4} {incr chain} {
  lassign $row_of($chain) y1 y2
  set_io_pin_constraint -pin_names [bus tone_tdata [expr {24 * $chain}] [expr {24 * $chain + 23}]] -region left:[span $y1 $y2]
}

# Tone handshake between the two middle rows, where the frame tracker sits
lassign $row_of([lindex $chain_rows 1]) lower_y1 lower_y2
lassign $row_of([lindex $chain_rows 2]) upper_y1 upper_y2
set tone_control [list tone_tvalid tone_tready tone_tlast]
foreach bterm [$block getBTerms] {
  if {[string match "tone_tuser*" [$bterm getName]]} {
    lappend tone_control [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $tone_control -region left:[span $lower_y2 $upper_y1]

# Taps on the east edge at mid-height, beside the output unit
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set half [expr {round(45 * $dbu)}]
set tap_pins [concat tap_tvalid tap_tready tap_tlast [bus tap_tdata 0 127] [bus tap_tuser 0 18]]
set_io_pin_constraint -pin_names $tap_pins -region right:[span [expr {$middle - $half}] [expr {$middle + $half}]]

# Everything else on the north edge, over the east SRAM column and the always-on column
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![string match "tone_*" $name] && ![string match "tap_*" $name]} {
    lappend north $name
  }
}
set east_column_x [$die xMax]
foreach inst [sram_instances] {
  set x [[$inst getBBox] xMin]
  if {$x > [$die xMax] / 2} {
    set east_column_x [expr {min($east_column_x, $x)}]
  }
}
set_io_pin_constraint -pin_names $north -region top:[span $east_column_x [$die xMax]]
puts "flow: [llength $north] pins on the north edge"

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Check the stage
check_macros
# The grid is made in the grid stage and checked there; this stage adds no
# grid shape, so only the supply nets of its cells are checked here (a grid
# check takes about two minutes a stage). Placed cells meet the grid in the
# checks of detailed placement, the tree repair, the routed ECO and the final
# stage.
check_supplies
check_constraints
close_stage
