# Clock tree report

# Each session loads one corner and one mode, as sign-off does, and prints one
# line per clock. It exits with an error when a clock-tree pin at the typical
# corner has more slew than the kit's 60 ps clock-pin limit, or when it finds
# no clock tree to measure.
source flow/scripts/late.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
  flow_fail "unknown corner $corner"
}
set typical_slew_limit 60.0

# Read the layout and the corner's views
read_db $::env(DATABASE)
source $platform_dir/liberty_suppressions.tcl
foreach file [string map [list _SS_ [dict get $corner_tags $corner]] $liberty_files] {
  read_liberty $file
}

# Read the mode's constraints with the tree built
set ::env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc $flow_dir/sdc/umbrine_rce.sdc
set_parasitics
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source "extracted"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set source "estimated"
}

# Measure each clock
sta::worst_slack_cmd max
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set failures 0

set port_registers [port_registers]
puts "clock-report: [dict size $port_registers] registers on port paths"

foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_name [get_property $clock sources]]
  if {![dict exists $latencies $name]} {
    puts "clock-report: $corner $mode $name reaches no register"
    incr failures
    continue
  }
  set times {}
  set logic_times {}
  set latest_spare ""
  set latest_spare_time 0.0
  dict for {pin corners} [dict get $latencies $name] {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend times $time
    set register [sta::get_full_name [$pin instance]]
    if {[regexp {(^|/)spare_} $register]} {
      if {$time > $latest_spare_time} {
        set latest_spare_time $time
        set latest_spare $register
      }
    } else {
      lappend logic_times $time
    }
  }
  set times [lsort -real $times]
  set logic_times [lsort -real $logic_times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # Find the worst slew on the tree
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [clock_tree_pins $port] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock-report: %s %s %s registers %d insertion %.1f/%.1f/%.1f ps skew %.1f ps slew %.1f ps at %s (%s)" \
    $corner $mode $name [llength $times] [lindex $times 0] $mean [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}] $worst_slew $worst_pin $source]

  # Skew without the spare flip-flops
  # Spares carry no data path until an ECO uses them, so they are shown apart.
  if {$latest_spare ne ""} {
    puts [format "clock-report: %s %s %s without spares: registers %d insertion %.1f/%.1f ps skew %.1f ps, latest spare %.1f ps at %s" \
      $corner $mode $name [llength $logic_times] [lindex $logic_times 0] [lindex $logic_times end] \
      [expr {[lindex $logic_times end] - [lindex $logic_times 0]}] $latest_spare_time $latest_spare]
  }

  # Port registers' offset from the mean, against 5% of the period or
  # 30 ps, whichever is more
  set period [get_property $clock period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set count 0
  set outside 0
  set worst_offset 0.0
  set worst_register ""
  dict for {pin corners} [dict get $latencies $name] {
    set register [sta::get_full_name [$pin instance]]
    if {![dict exists $port_registers $register]} {
      continue
    }
    incr count
    set offset [expr {[lindex [dict values $corners] 0] * 1e12 - $mean}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_register $register
    }
    if {abs($offset) > $window} {
      incr outside
    }
  }
  puts [format "clock-report: %s %s %s port registers %d, %d outside +-%.1f ps of the mean, worst %+.1f ps at %s" \
    $corner $mode $name $count $outside $window $worst_offset $worst_register]
  if {$corner eq "typical" && $worst_slew > $typical_slew_limit} {
    puts "clock-report: $name slew $worst_slew ps at $worst_pin is over $typical_slew_limit ps"
    incr failures
  }
}
report_clock_skew
if {$failures} {
  flow_fail "clock report found $failures faults"
}
