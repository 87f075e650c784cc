# Names without stray escapes

# name_by_domain (late.tcl) once turned the escaped separator \/ of clock
# buffers named after a net into \_, on which OpenSTA's SPEF reader stops
# (STA-1670, route-4's detailed route). It now maps \/ as a whole, and the
# routed ECO fails on any such name that is left.

proc check_escaped_names {} {
  # Fail on any cell or net name that still holds an escaped underscore
  set block [ord::get_db_block]
  set left 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[string first "\\_" [$object getName]] >= 0} {
      incr left
    }
  }
  if {$left} {
    flow_fail "$left names hold an escaped underscore"
  }
}
