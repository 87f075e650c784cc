# Names without stray escapes, for the routed ECO's sessions

proc clean_escaped_names {} {
  # Drop the backslash that name_by_domain left before an underscore
  # name_by_domain (late.tcl) turns each / of a cell's name into _ when it
  # moves the cell into its domain's scope, and so turned the escaped
  # separator \/ of clock buffers named after a net such as
  # u_core/u_output/_2645_ into \_. OpenSTA's SPEF reader stops on that
  # escape (STA-1670, route-4's detailed route), so each such name loses its
  # backslash here, before an extraction: in the detailed route's closing
  # report session, after its database is written, and at the start of the
  # routed ECO. The databases up to the detailed route keep the old names,
  # since name_by_domain itself is not corrected.
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "\\_" $name] < 0} {
      continue
    }
    set new [string map [list "\\_" "_"] $name]
    if {[$block findInst $new] ne "NULL" || ![$inst rename $new]} {
      flow_fail "cannot rename $name to $new"
    }
    incr renamed
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string first "\\_" $name] < 0} {
      continue
    }
    set new [string map [list "\\_" "_"] $name]
    if {[$block findNet $new] ne "NULL" || ![$net rename $new]} {
      flow_fail "cannot rename net $name to $new"
    }
    incr renamed
  }
  puts "flow: $renamed names freed of an escaped underscore"
}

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
