# Cell count by unit

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "cell_breakdown: reading $::env(DATABASE)"

# Rows in print order
# Cells that the flow inserts are named by their tool, whatever hierarchy
# prefix they carry, so they are sorted out before the units.
set rows {
  ingress     "Ingress x4"                {^u_core/g_ingress\[\d+\]\.u_ingress/}
  smoother    "Smoother x2"               {^u_core/g_smoother\[\d+\]\.u_smoother/}
  multiplier  "Twiddle multipliers x16"   {^u_core/g_lane\[\d+\]\.u_butterfly/u_\w+_by_\w+/}
  butterfly   "Butterfly lanes x4"        {^u_core/g_lane\[\d+\]\.u_butterfly/}
  crossbar    "Crossbar"                  {^u_core/u_crossbar/}
  twiddle     "Twiddle ROMs x2"           {^u_core/g_twiddle\[\d+\]\.u_twiddle_rom/}
  bank        "Bank ports x8"             {^u_core/g_bank\[\d+\]\.u_(bank_port|sram)/}
  output      "Output"                    {^u_core/u_output/}
  glue        "Core glue"                 {^u_core/[^/]+$}
  controller  "Controller (u_aon)"        {^u_aon/}
  clamp       "Clamps"                    {^u_clamp_\w+/}
  top         "Top level"                 {^([^/]+|u_domain_clock_gate/.*)$}
  clock       "Clock tree"                {}
  repair      "Repair buffers"            {}
  hold        "Hold buffers"              {}
  tie         "Tie cells"                 {}
}
foreach {key label pattern} $rows {
  set cells($key) 0
  set area($key) 0.0
}

# Sort every cell into its row
set macros 0
set physical 0
set buffers 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    incr physical
    continue
  }

  switch -glob [$master getName] {
    BUF* {incr buffers}
    DFF* - SDF* {incr flops}
  }

  set name [string map {\\ ""} [$inst getName]]
  set leaf [lindex [split $name /] end]
  set row ""
  if {[string match "TIE*" [$master getName]]} {
    set row tie
  } elseif {[regexp {(^|/)(clkbuf_|clkload\d|delaybuf_|aclk_delay\d)} $name]} {
    set row clock
  } elseif {[regexp {^hold\d+$} $leaf]} {
    set row hold
  } elseif {[regexp {^(wire|load_slew|rebuffer|split|clone|input|output|max_length)\d+$} $leaf]} {
    set row repair
  } else {
    foreach {key label pattern} $rows {
      if {$pattern ne "" && [regexp $pattern $name]} {
        set row $key
        break
      }
    }
  }
  if {$row eq ""} {
    error "cell_breakdown: no row for $name"
  }
  incr cells($row)
  set area($row) [expr {$area($row) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Print the table
set total_cells 0
set total_area 0.0
puts [format "%-26s %8s %11s" Unit Cells "Area (um2)"]
foreach {key label pattern} $rows {
  puts [format "%-26s %8d %11.1f" $label $cells($key) $area($key)]
  incr total_cells $cells($key)
  set total_area [expr {$total_area + $area($key)}]
}
puts [format "%-26s %8d %11.1f" Total $total_cells $total_area]
puts "cell_breakdown: $buffers buffers and $flops flip-flops among them"
puts "cell_breakdown: $macros SRAM macros and $physical taps and fillers not counted"
