# Equivalence of the RTL and one mutant at the block ports

set seq $::env(SEQ)
set proof_dir $::env(PROOF_DIR)
source [file join [file dirname [info script]] bind.tcl]
set checker [expr {[info exists ::env(CHECKER)] ? $::env(CHECKER) : ""}]

# Read the registers that stay unpaired
set unpaired {}
if {[info exists ::env(UNPAIRED)] && $::env(UNPAIRED) ne ""} {
  set handle [open $::env(UNPAIRED)]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [string range $line 0 [expr {[string first ":" $line] - 1}]]
    lappend unpaired [string map {\[ ? \] ?} [lindex $fields 0]] [lrange $fields 1 end]
  }
  close $handle
}

# Cut the macros and rename each copy
foreach side {gold gate} {
  yosys design -reset
  set source $::env([string toupper $side])

  # Bind the proved invariant to the copy as an assumption
  if {$checker ne ""} {
    set bound [file join $proof_dir ${side}_bound.il]
    bind_checker $source $::env(BINDING) $bound
    set source $bound
    yosys read_verilog -sv -formal -DASSUME_INVARIANT $checker
  }
  yosys read_rtlil $source
  yosys hierarchy -top umbrine_rce
  if {$checker ne ""} {
    yosys proc -noopt
    yosys flatten
    yosys chformal -lower
    yosys select -assert-count 1 t:\$assume
  }
  yosys expose -evert t:fakeram_256x128
  yosys select -assert-none t:fakeram_256x128 t:ICGx1_ASAP7_75t_R
  yosys hierarchy -top umbrine_rce -purge_lib
  yosys opt_clean

  # Split the unpaired registers and hide them in the mutant
  foreach {wire bits} $unpaired {
    yosys select -assert-count 1 w:$wire
    yosys splitnets w:$wire
    if {$side eq "gate"} {
      foreach bit $bits {
        yosys select -assert-count 1 w:$wire?$bit?
        yosys rename -hide w:$wire?$bit?
      }
    }
  }

  # Pair only ports and registers, since a mutant may change an inner net
  # that no port sees
  yosys select -set registers t:\$dff* %co:+\[Q\] w:* %i
  yosys rename -hide w:* @registers %d
  yosys rename umbrine_rce $side
  yosys design -stash $side
}
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# Pair the registers and ports by name
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys opt_clean

# Take the invariant or interface rule that the mutant needs, if any
set assumes {}
if {$checker ne ""} {
  yosys select -assert-count 2 t:\$assume
  set assumes -set-assumes
}
if {[info exists ::env(RULE)] && $::env(RULE) ne ""} {
  set made [file join $proof_dir equiv_made.il]
  yosys write_rtlil $made
  bind_checker $made $::env(RULE) $made equiv
  yosys design -reset
  yosys read_rtlil $made
  yosys hierarchy -top equiv
  yosys select -assert-count 1 t:\$assume
  set assumes -set-assumes
}

# Share the logic that both copies compute from paired signals
yosys opt_merge -share_all
yosys opt_clean
yosys tee -o $proof_dir/status_made.log equiv_status

# Prove what a short window shows, then the rest by induction
yosys equiv_simple -seq $seq {*}$assumes
yosys tee -o $proof_dir/status_simple.log equiv_status
yosys equiv_induct -seq $seq {*}$assumes
yosys tee -o $proof_dir/status.log equiv_status
yosys equiv_status -assert
