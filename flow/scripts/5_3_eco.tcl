# Routed ECO

source [file join [file dirname [info script]] late.tcl]

# Choose the swaps on extracted wires
# Extraction drops the router's patches from the database, so the swaps are
# chosen in a session of its own and applied to the database read here.
set swaps $env(FLOW_BUILD)/reports/5_3_eco.swaps
file delete -force $swaps
if {[catch {exec env SWAPS=$swaps openroad -threads [ord::thread_count] -exit -no_init \
    [file join $script_dir 5_3_eco_measure.tcl] >@ stdout 2>@ stderr} message]} {
  flow_fail "the measuring session failed: $message"
}
if {![file exists $swaps]} {
  flow_fail "the measuring session wrote no swaps"
}

# Swap the cells
open_late_stage
set block [ord::get_db_block]
set file [open $swaps]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  set other [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $other eq "NULL"} {
    flow_fail "swap list: unknown instance or master in '$line'"
  }
  $inst swapMaster $other
  incr count
}
close $file
puts "flow: $count cells swapped"
if {[report_vt_share] > $slvt_limit} {
  flow_fail "SLVT share is over [expr {100 * $slvt_limit}]% after the ECO"
}

# Check the stage
check_routed_nets
check_macros
check_supplies cells
check_domains
check_constraints
close_stage
