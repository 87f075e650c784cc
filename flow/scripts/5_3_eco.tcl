# Routed ECO
# Two kinds of session do the work: one measures on extracted wires and
# chooses the flavour swaps (5_3_eco_measure.tcl), and one applies them,
# repairs, places and routes (5_3_eco_apply.tcl). This session runs them, and
# starts the second again when its router stops on a pin without access
# points.

source [file join [file dirname [info script]] open.tcl]

# Time in sign-off's func mode
# The flow's own mode leaves scan_en timed for hold, which no sign-off mode
# does, and its hold misses at SE pins would take delay cells for nothing.
# Scan inputs are checked in func mode as in shift, and off mode times a
# subset of func. Both sessions inherit the mode.
set env(SIGNOFF_MODE) func
set threads [ord::thread_count]

# Choose the swaps on extracted wires
# Extraction drops the router's patches from the database, so the swaps are
# chosen in a session of its own and applied in the next.
set swaps $env(FLOW_BUILD)/reports/5_3_eco.swaps
file delete -force $swaps
if {[catch {exec env SWAPS=$swaps openroad -threads $threads -exit -no_init \
    [file join $script_dir 5_3_eco_measure.tcl] >@ stdout 2>@ stderr} message]} {
  flow_fail "the measuring session failed: $message"
}
if {![file exists $swaps]} {
  flow_fail "the measuring session wrote no swaps"
}

# Apply the ECO, and start again where a pin lost its access points
# In build clean-67c43ac the router stopped 20% into its first pass with
# DRT-1231 on the SE pin of a flip-flop whose net the ECO had not touched
# (u_core/u_output/buffer_data[0][92]), a neighbour of the cells that it had
# placed. Rerouting that net and routing again in the same session made the
# router rip up and route the whole design (31,804 markers after its first
# pass, 39.5 minutes), and sign-off then failed slew, clock slew and port
# skew on that layout (run signoff-7). So each stop on DRT-1231 ends the
# session; the pins that its log names are added to a list, and a new
# session from the same database destroys the wires of their nets along
# with the ECO's own before it routes. The ECO is deterministic, so a new
# session meets the same pins. Any other failure, a DRT-1231 whose pins are
# all listed already, or more attempts than allowed fail the stage.
proc apply_eco {round input spef swaps output} {
  global env script_dir threads
  set access $env(FLOW_BUILD)/reports/5_3_eco.round$round.access
  file delete -force $access
  set access_pins {}
  set access_attempts 4
  for {set attempt 1} {1} {incr attempt} {
    set log $env(FLOW_BUILD)/logs/5_3_eco.round$round.apply$attempt.log
    file mkdir [file dirname $log]
    if {![catch {exec env INPUT=$input OUTPUT=$output SPEF=$spef SWAPS=$swaps ACCESS_PINS=$access \
        openroad -threads $threads -exit -no_init [file join $script_dir 5_3_eco_apply.tcl] |& tee $log >@ stdout 2>@ stderr} message]} {
      puts "flow: round $round, the ECO session of attempt $attempt passed"
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^flow: detailed route stopped on DRT-1231$} $text]} {
      flow_fail "round $round, the ECO session of attempt $attempt failed: $message"
    }
    set names {}
    foreach {- name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$name ni $access_pins} {
        lappend names $name
      }
    }
    set names [lsort -unique $names]
    if {![llength $names]} {
      flow_fail "round $round, attempt $attempt stopped on DRT-1231, and its log names no pin that is not listed already"
    }
    if {$attempt >= $access_attempts} {
      flow_fail "round $round, attempt $attempt stopped on DRT-1231 at $names, and no attempt is left"
    }
    lappend access_pins {*}$names
    set channel [open $access w]
    puts $channel [join $access_pins "\n"]
    close $channel
    puts "flow: round $round, attempt $attempt stopped on DRT-1231; the next destroys the wires of the nets of [llength $access_pins] pins: $access_pins"
  }
}

# Check slew on the ECO's own route, and repair again where it broke
# The repairs judge the detailed route's wires, and the ECO's route can
# change a net that they left alone: in build clean-e90ddf2 it took
# u_core/_2691_ (AO21x1 to an OR2 79 um away) from 200 ps to 338 ps at the
# slow corner, and sign-off failed slew (run signoff-10). A check session
# extracts each round's result; while any signal pin is over the limit less
# the ECO's slew margin, another round repairs on those wires, with no
# flavour swap, from that round's database.
set reports $env(FLOW_BUILD)/reports
set db_dir [file dirname $env(OUTPUT)]
set no_swaps $reports/5_3_eco.no_swaps
close [open $no_swaps w]
set input $env(INPUT)
set spef $reports/5_3_eco.spef
set round_swaps $swaps
set eco_rounds 3
for {set round 1} {1} {incr round} {
  set output $db_dir/5_3_eco.round$round.odb
  apply_eco $round $input $spef $round_swaps $output
  set spef $reports/5_3_eco.round$round.spef
  set slew_pins $reports/5_3_eco.round$round.slew
  file delete -force $slew_pins
  if {[catch {exec env INPUT=$output SPEF=$spef SLEW_PINS=$slew_pins openroad -threads $threads -exit -no_init \
      [file join $script_dir 5_3_eco_check.tcl] >@ stdout 2>@ stderr} message]} {
    flow_fail "round $round, the slew check session failed: $message"
  }
  set channel [open $slew_pins]
  set pins [string trim [read $channel]]
  close $channel
  if {$pins eq ""} {
    puts "flow: round $round leaves no signal pin over the slew limit less the margin"
    break
  }
  if {$round >= $eco_rounds} {
    flow_fail "round $round leaves [llength [split $pins \n]] signal pins over the slew limit less the margin: [lrange [split $pins \n] 0 4]"
  }
  puts "flow: round $round leaves [llength [split $pins \n]] signal pins over the slew limit less the margin, so round [expr {$round + 1}] repairs them"
  set input $output
  set round_swaps $no_swaps
}
file rename -force $output $env(OUTPUT)
puts "flow: wrote $env(OUTPUT) from round $round"
