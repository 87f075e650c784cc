# Metal-only ECO on spare cells: the driver
#
# Runs eco/spare_eco_apply.tcl, which wires the spares that the table SPARES
# lists as the change ECO_MAP says, and reroutes the nets that it touches.

source [file join $env(PROJECT_ROOT) flow scripts open.tcl]

# Run the mapping and route, and start again where a pin lost its access points
# A routed ECO has stopped on DRT-1231 at SE pins of flip-flops whose nets it
# had not touched, and the same pins come back in a new session of the same
# input. Each stop ends the session; the pins that its log names
# are listed, and the next session reroutes their nets with the ECO's own.
set access $env(FLOW_BUILD)/reports/eco_access_pins.txt
file delete -force $access
set access_pins {}
set attempts 4
for {set attempt 1} {1} {incr attempt} {
  set log $env(FLOW_BUILD)/logs/eco_apply$attempt.log
  file mkdir [file dirname $log]
  if {![catch {exec env ACCESS_PINS=$access openroad -threads [ord::thread_count] -exit -no_init \
      [file join $env(PROJECT_ROOT) eco spare_eco_apply.tcl] |& tee $log >@ stdout 2>@ stderr} message]} {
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
  if {$attempt >= $attempts} {
    flow_fail "attempt $attempt stopped on DRT-1231 at $names, and no attempt is left"
  }
  lappend access_pins {*}$names
  set channel [open $access w]
  puts $channel [join $access_pins "\n"]
  close $channel
  puts "flow: attempt $attempt stopped on DRT-1231; the next reroutes the nets of $access_pins too"
}
