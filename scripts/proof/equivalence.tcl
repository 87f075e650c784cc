# Equivalence of the RTL and one mutant at the block ports

set seq $::env(SEQ)

# Cut the macros and rename each copy
foreach side {gold gate} {
  yosys design -reset
  yosys read_rtlil $::env([string toupper $side])
  yosys hierarchy -top umbrine_rce
  yosys expose -evert t:fakeram_256x128
  yosys select -assert-none t:fakeram_256x128 t:ICGx1_ASAP7_75t_R
  yosys hierarchy -top umbrine_rce -purge_lib
  yosys opt_clean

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

# Add the interface rule that the mutant needs, if any
set assumes {}
if {[info exists ::env(RULE)] && $::env(RULE) ne ""} {
  set made [file join $::env(PROOF_DIR) equiv_made.il]
  yosys write_rtlil $made
  set handle [open $made]
  set text [read $handle]
  close $handle
  set handle [open $::env(RULE)]
  set rule [read $handle]
  close $handle
  regsub -all -line {^#.*$} $rule {} rule
  set end [string last "\nend" $text]
  set handle [open $made w]
  puts -nonewline $handle "[string range $text 0 $end]$rule[string range $text [expr {$end + 1}] end]"
  close $handle
  yosys design -reset
  yosys read_rtlil $made
  yosys hierarchy -top equiv
  yosys select -assert-count 1 t:\$assume
  set assumes -set-assumes
}

# Share the logic that both copies compute from paired signals
yosys opt_merge -share_all
yosys opt_clean
yosys tee -o $::env(PROOF_DIR)/status_made.log equiv_status

# Prove what a short window shows, then the rest by induction
yosys equiv_simple -seq $seq {*}$assumes
yosys tee -o $::env(PROOF_DIR)/status_simple.log equiv_status
yosys equiv_induct -seq $seq {*}$assumes
yosys tee -o $::env(PROOF_DIR)/status.log equiv_status
yosys equiv_status -assert
