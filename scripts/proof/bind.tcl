# Checker binding for the mutant proofs

# Insert a cell text into one module of an RTLIL file
proc bind_checker {source binding target {module umbrine_rce}} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set handle [open $binding]
  set cell [read $handle]
  close $handle
  regsub -all -line {^#.*$} $cell {} cell
  set top [string first "\nmodule \\$module\n" $text]
  set end [string first "\nend\n" $text $top]
  if {$top < 0 || $end < 0} {
    error "no module $module in $source"
  }
  set handle [open $target w]
  puts -nonewline $handle "[string range $text 0 $end]$cell[string range $text [expr {$end + 1}] end]"
  close $handle
}
