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
# session from the routed database destroys the wires of their nets along
# with the ECO's own before it routes. The ECO is deterministic, so a new
# session meets the same pins. Any other failure, a DRT-1231 whose pins are
# all listed already, or more attempts than allowed fail the stage.
set access $env(FLOW_BUILD)/reports/5_3_eco.access
file delete -force $access
set access_pins {}
set access_attempts 4
for {set attempt 1} {1} {incr attempt} {
  set log $env(FLOW_BUILD)/logs/5_3_eco.apply$attempt.log
  file mkdir [file dirname $log]
  if {![catch {exec env SWAPS=$swaps ACCESS_PINS=$access openroad -threads $threads -exit -no_init \
      [file join $script_dir 5_3_eco_apply.tcl] |& tee $log >@ stdout 2>@ stderr} message]} {
    puts "flow: the ECO session of attempt $attempt passed"
    break
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^flow: detailed route stopped on DRT-1231$} $text]} {
    flow_fail "the ECO session of attempt $attempt failed: $message"
  }
  set names {}
  foreach {- name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$name ni $access_pins} {
      lappend names $name
    }
  }
  set names [lsort -unique $names]
  if {![llength $names]} {
    flow_fail "attempt $attempt stopped on DRT-1231, and its log names no pin that is not listed already"
  }
  if {$attempt >= $access_attempts} {
    flow_fail "attempt $attempt stopped on DRT-1231 at $names, and no attempt is left"
  }
  lappend access_pins {*}$names
  set channel [open $access w]
  puts $channel [join $access_pins "\n"]
  close $channel
  puts "flow: attempt $attempt stopped on DRT-1231; the next destroys the wires of the nets of [llength $access_pins] pins: $access_pins"
}
