# Flow and sign-off endpoints side by side

source [file join [file dirname [info script]] .. flow scripts late.tcl]

# Read the final database with the flow's views and its extracted wires
# in one sign-off mode (SIGNOFF_MODE), and the SDC after the wires
set env(INPUT) $env(DATABASE)
if {$env(SIGNOFF_MODE) ni {func shift off}} {
  flow_fail "compare-timing: unknown mode $env(SIGNOFF_MODE)"
}
open_late_stage routed
load_routed_wires $env(SPEF)
read_routed_constraints

# Read sign-off's endpoint slacks of one mode
# Setup comes from the slow corner and hold from the fast one, as in the flow.
proc read_signoff {file side check} {
  if {![file exists $file]} {
    flow_fail "no sign-off timing table $file"
  }
  set found {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side || [lindex $fields 2] ne $check} {
      continue
    }
    lassign $fields - - - - slack endpoint startpoint
    if {![string is double -strict $slack]} {
      flow_fail "unparsed slack in $file: $line"
    }
    lappend found [list $endpoint [expr {$slack * 1000.0}] $startpoint]
  }
  close $channel
  if {![llength $found]} {
    flow_fail "no $side $check slacks in $file"
  }
  return [lsort -real -index 1 $found]
}

proc flow_slack {endpoint side scene} {
  # The flow's worst slack at one endpoint pin, in ps
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} {
    set pin [get_ports -quiet $endpoint]
  }
  if {![llength $pin]} {
    return ""
  }
  set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set output $env(OUTPUT)
set channel [open $output w]
puts $channel "check\tcorner\tsource\trank\tendpoint\tflow_ps\tsignoff_ps"
foreach side {max min min} check {setup hold hold} scene {slow fast slow} corner {SS FF SS} {
  set signoff [read_signoff $env(SIGNOFF_TIMING)/$corner/sta.tsv $side $check]
  set signoff_slack {}
  foreach item $signoff {
    dict set signoff_slack [lindex $item 0] [lindex $item 1]
  }

  # Sign-off's ten worst endpoints, with the flow's slack at each
  set rank 0
  foreach item [lrange $signoff 0 9] {
    lassign $item endpoint slack
    set flow [flow_slack $endpoint $side $scene]
    if {$flow eq ""} {
      set flow "no path"
    }
    puts $channel [format "%s\t%s\tsignoff\t%d\t%s\t%s\t%.1f" $check $corner [incr rank] $endpoint $flow $slack]
  }

  # The flow's ten worst endpoints, with sign-off's slack at each
  set rank 0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    if {$rank >= 10} {
      break
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set flow [get_property $path slack]
    set other [expr {[dict exists $signoff_slack $endpoint] ? [format %.1f [dict get $signoff_slack $endpoint]] : "not timed"}]
    puts $channel [format "%s\t%s\tflow\t%d\t%s\t%.1f\t%s" $check $corner [incr rank] $endpoint $flow $other]
  }
}
close $channel
puts "compare-timing: $env(SIGNOFF_MODE) mode, wrote $output"
