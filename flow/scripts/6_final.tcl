# Final views

source [file join [file dirname [info script]] late.tcl]
open_late_stage
set db_dir [file dirname $env(OUTPUT)]

# Check the final layout
check_routed_nets
check_macros
check_supplies cells
check_domains
check_clock_loads
check_constraints

# Cover the ends of the router's stub wires
# The router ends some wires with a 3 nm stub of no extension beyond a point
# that keeps its default extension (SE pins of SDFH flops). The database
# draws that extension, but a DEF reader takes the point as a bend of one
# path, so the GDS wire stops short of the database's. A patch over the
# difference keeps the two equal.
set stubs 0
set decoder [odb::dbWireDecoder]
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set patches {}
  set points {}
  set pending {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
      continue
    }
    if {[llength $pending]} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT $odb::dbWireDecoder_END_DECODE]} {
        lappend patches $pending
      }
      set pending {}
    }
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [concat [$decoder getPoint] -1]
      } else {
        set point [$decoder getPoint_ext]
      }
      set layer [$decoder getLayer]
      if {[llength $points] == 2 && $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [lindex $points 0] x0 y0
        lassign [lindex $points 1] x1 y1 ext1
        lassign $point x2 y2 ext2
        set half [expr {[$layer getWidth] / 2}]
        if {$ext1 < 0 && $y0 == $y1 && $y1 == $y2 && $x0 != $x1} {
          set step [expr {$x1 > $x0 ? 1 : -1}]
          set along [expr {$step * ($x2 - $x1)}]
          set reach [expr {$along >= 0 ? $along + $ext2 : 0}]
          if {$reach < $half} {
            set pending [list $layer $x1 $y1 [expr {$step > 0 ? $reach : -$half}] -$half [expr {$step > 0 ? $half : -$reach}] $half]
          }
        } elseif {$ext1 < 0 && $x0 == $x1 && $x1 == $x2 && $y0 != $y1} {
          set step [expr {$y1 > $y0 ? 1 : -1}]
          set along [expr {$step * ($y2 - $y1)}]
          set reach [expr {$along >= 0 ? $along + $ext2 : 0}]
          if {$reach < $half} {
            set pending [list $layer $x1 $y1 -$half [expr {$step > 0 ? $reach : -$half}] $half [expr {$step > 0 ? $half : -$reach}]]
          }
        }
      }
      lappend points $point
      set points [lrange $points end-1 end]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set points [lrange $points end end]
    } elseif {$op != $odb::dbWireDecoder_RECT} {
      set points {}
    }
  }
  if {[llength $patches]} {
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach patch $patches {
      lassign $patch layer x y dx1 dy1 dx2 dy2
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addRect $dx1 $dy1 $dx2 $dy2
      incr stubs
    }
    $encoder end
  }
}
puts "flow: $stubs stub wire ends patched"

# Write the layout and netlist views
# Taps and fillers stay out of the netlist, since they have no logic.
write_def $db_dir/6_final.def
write_verilog -remove_cells [physical_masters] $db_dir/6_final.v
write_sdc -no_timestamp $db_dir/6_final.sdc
close_stage

# Extract and time the final layout in each sign-off mode
# Each mode is timed in a session of its own, which reads the SDC after the
# extracted wires (see read_routed_constraints in late.tcl); the first
# extracts them. The flow's own mode, with scan_en and test_mode free, is not
# reported here. What it times beyond the three modes is scan shift at the
# func clock, which the shift mode times at its own 100 MHz clock, and paths
# from the test_mode port, which is held for the whole of a test.
foreach mode {func shift off} extract {extract "" ""} {
  if {[catch {exec env INPUT=$env(OUTPUT) SPEF=$db_dir/6_final.spef SIGNOFF_MODE=$mode EXTRACT=$extract \
      openroad -threads [ord::thread_count] -exit -no_init [file join $script_dir 6_final_timing.tcl] >@ stdout 2>@ stderr} message]} {
    flow_fail "the final timing session of $mode mode failed: $message"
  }
}
