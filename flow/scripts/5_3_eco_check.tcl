# Routed ECO: slew on the extracted wires of a round's result

source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] 5_3_eco_cells.tcl]
open_late_stage routed
load_routed_wires $env(SPEF) extract
read_routed_constraints

# List the signal pins over the limit less the ECO's margin
set threshold [expr {$signal_slew_limit - $eco_slew_margin}]
set over {}
set worst 0.0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::is_clock $pin]} {
      break
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $threshold} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
}
set channel [open $env(SLEW_PINS) w]
puts -nonewline $channel [join $over "\n"]
close $channel
puts [format "flow: %d signal pins over %.0f ps at the slow corner, worst %.1f ps" [llength $over] $threshold $worst]
foreach item [lrange $over 0 9] {
  puts "flow:   $item"
}
