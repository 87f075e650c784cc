# Frame TLAST ECO: spare mapping and metal-only route

source [file join $env(PROJECT_ROOT) flow scripts late.tcl]

set eco_route_iterations 24

open_late_stage routed
set block [ord::get_db_block]

# Read the spare table
# Each row names a spare that this change uses, its master and its domain.
set table [dict create]
set channel [open $env(SPARES)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    flow_fail "spare table: not five fields in '$line'"
  }
  lassign $fields name master domain function reason
  if {[dict exists $table $name]} {
    flow_fail "spare table: $name is listed twice"
  }
  dict set table $name [list $master $domain $function]
}
close $channel
puts "eco: [dict size $table] spares in $env(SPARES)"

# Note the cells and places of the base layout
set before {}
foreach inst [$block getInsts] {
  lappend before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Open the routing to changes
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![info exists env(MAPPED_NETLIST)]} {
  global_route -start_incremental
}

set touched [dict create]
set used [dict create]

proc find_inst {name} {
  # Find a cell by its plain name; the database escapes brackets
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_net {name} {
  # Find a net, or create one for a new wire
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts "eco: new net $name"
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc attach {inst pin name} {
  # Connect one pin, noting the nets that it leaves and joins
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  touch $old
  set net [eco_net $name]
  set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$held} {
    $old setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$held} {
    $old setDoNotTouch 1
  }
  $iterm connect $net
  touch $net
}

proc use_spare {name connections} {
  # Wire a listed, unused spare of its own domain
  if {![dict exists $::table $name]} {
    flow_fail "$name is not in the spare table"
  }
  if {[dict exists $::used $name]} {
    flow_fail "$name is used twice"
  }
  lassign [dict get $::table $name] master domain
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    flow_fail "spare $name is missing"
  }
  if {[[$inst getMaster] getName] ne $master} {
    flow_fail "spare $name is [[$inst getMaster] getName], not $master"
  }
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getName] ne $domain} {
    flow_fail "spare $name is not in $domain"
  }
  if {![regexp {^(.*spare_[a-z0-9]+_[0-9][0-9])_} $name - unit]} {
    flow_fail "$name is not named as a spare"
  }
  set tie_net "${unit}_tie_net"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $tie_net} {
        flow_fail "spare $name is used already: [[$iterm getMTerm] getName] is not on $tie_net"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          flow_fail "spare $name is used already: its output drives [[$load getInst] getName]"
        }
      }
    }
  }
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    attach $inst $pin $net
  }
  $inst setDoNotTouch 1
  dict set ::used $name 1
  puts "eco: $name ([lindex [dict get $::table $name] 2]): $connections"
}

proc rewire {name pin old new} {
  # Move one pin of a logic cell from the net that it is on to another
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    flow_fail "no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    flow_fail "$name/$pin is not on $old"
  }
  attach $inst $pin $new
  puts "eco: $name/$pin from $old to $new"
}

# Write data register w_data_q[4]
# The spare flip-flop has QN only and no reset, so it stores the inverted
# next value: QN is the register, and the reset is a NAND on the way in. The
# port reaches the register through three buffers and a pair of NOR2s wired
# as inverters, for hold, as the other write data bits reach theirs through a
# hold buffer. Without them it missed hold by 36.7 ps at the fast corner, and
# with the three buffers alone it met it by 7.9 ps (placement estimate).
use_spare spare_aon_02_inv_0 {A u_aon/_207_ Y u_aon/eco_w_handshake}
use_spare spare_aon_03_buf_small {A axil_wdata[4] Y u_aon/eco_w_data_4_in_1}
use_spare spare_aon_03_nor_0 {A u_aon/eco_w_data_4_in_1 B u_aon/eco_w_data_4_in_1 Y u_aon/eco_w_data_4_in_2}
use_spare spare_aon_03_nor_1 {A u_aon/eco_w_data_4_in_2 B u_aon/eco_w_data_4_in_2 Y u_aon/eco_w_data_4_in_3}
use_spare spare_aon_02_buf_small {A u_aon/eco_w_data_4_in_3 Y u_aon/eco_w_data_4_in_4}
use_spare spare_aon_01_buf_small {A u_aon/eco_w_data_4_in_4 Y u_aon/eco_w_data_4_in}
use_spare spare_aon_02_aoi22 {A1 u_aon/eco_w_handshake A2 u_aon/eco_w_data_4_in B1 u_aon/_207_ B2 u_aon/eco_w_data_4 Y u_aon/eco_w_data_4_mux_n}
use_spare spare_aon_02_inv_1 {A u_aon/eco_w_data_4_mux_n Y u_aon/eco_w_data_4_mux}
use_spare spare_aon_02_nand_0 {A u_aon/eco_w_data_4_mux B u_aon/_240_ Y u_aon/eco_w_data_4_d}
use_spare spare_aon_02_flop {D u_aon/eco_w_data_4_d QN u_aon/eco_w_data_4}

# Field config_frame_tlast_q, written with the other CONFIG fields
use_spare spare_aon_03_inv_0 {A u_aon/_225_ Y u_aon/eco_write_config}
use_spare spare_aon_03_aoi22 {A1 u_aon/eco_write_config A2 u_aon/eco_w_data_4 B1 u_aon/_225_ B2 u_aon/eco_frame_tlast Y u_aon/eco_frame_tlast_mux_n}
use_spare spare_aon_03_inv_1 {A u_aon/eco_frame_tlast_mux_n Y u_aon/eco_frame_tlast_mux}
use_spare spare_aon_03_nand_0 {A u_aon/eco_frame_tlast_mux B u_aon/_359_ Y u_aon/eco_frame_tlast_d}
use_spare spare_aon_03_flop {D u_aon/eco_frame_tlast_d QN u_aon/eco_frame_tlast}

# Read data register r_data_q[4]
# The register reads FRAME_TLAST for index 2 (u_aon/_335_: read pending and
# index bits 5:3 low, u_aon/_362_: bits 2:1 = 01, u_aon/_295_: bit 0 low). It
# stores the true value, since its output drives the port buffer that the
# tie of release 1.1 drove.
use_spare spare_aon_01_nand_0 {A u_aon/_335_ B u_aon/_362_ Y u_aon/eco_read_config_n}
use_spare spare_aon_01_nand_1 {A u_aon/_295_ B u_aon/eco_frame_tlast Y u_aon/eco_read_frame_tlast_n}
use_spare spare_aon_01_nor_0 {A u_aon/eco_read_config_n B u_aon/eco_read_frame_tlast_n Y u_aon/eco_read_value_4}
use_spare spare_aon_01_aoi22 {A1 u_aon/_334_ A2 u_aon/eco_read_value_4 B1 u_aon/_012_ B2 u_aon/eco_r_data_4 Y u_aon/eco_r_data_4_mux_n}
use_spare spare_aon_01_nor_1 {A u_aon/_227_ B u_aon/eco_r_data_4_mux_n Y u_aon/eco_r_data_4_d}
use_spare spare_aon_01_flop {D u_aon/eco_r_data_4_d QN u_aon/eco_r_data_4_n}
use_spare spare_aon_01_inv_0 {A u_aon/eco_r_data_4_n Y u_aon/eco_r_data_4}
rewire u_aon/_829_ A net3 u_aon/eco_r_data_4

# ID revision 2
# u_aon/_336_ is a read of ID (read pending, index 0). Bit 0 of the read
# data is cleared there and bit 1 set, unless the controller is in reset.
use_spare spare_aon_01_inv_1 {A u_aon/_155_ Y u_aon/eco_r_data_0_old_n}
use_spare spare_aon_02_nor_0 {A u_aon/eco_r_data_0_old_n B u_aon/_336_ Y u_aon/eco_r_data_0_d}
rewire {u_aon/axil_rdata[0]$_SDFFE_PN0P_} D u_aon/_155_ u_aon/eco_r_data_0_d
use_spare spare_aon_03_aoi21 {A1 u_aon/_336_ A2 u_aon/_359_ B u_aon/_154_ Y u_aon/eco_r_data_1_n}
use_spare spare_aon_02_nor_1 {A u_aon/eco_r_data_1_n B u_aon/eco_r_data_1_n Y u_aon/eco_r_data_1_d}
rewire {u_aon/axil_rdata[1]$_SDFFE_PN0P_} D u_aon/_154_ u_aon/eco_r_data_1_d

# Controller to core
# Four repeaters carry the field about 250 um south-west, as the other
# CONFIG fields go, and it is timed as they are, from aclk to clk.
use_spare spare_aon_03_buf_large {A u_aon/eco_frame_tlast Y cfg_frame_tlast}
use_spare u_core/spare_lanes_23_buf_large {A cfg_frame_tlast Y u_core/eco_cfg_frame_tlast_2}
use_spare u_core/spare_smoother1_09_buf_large {A u_core/eco_cfg_frame_tlast_2 Y u_core/eco_cfg_frame_tlast_3}
use_spare u_core/spare_smoother1_00_buf_large {A u_core/eco_cfg_frame_tlast_3 Y u_core/eco_cfg_frame_tlast_4}

# Frame register frame_tlast_q, latched at the mark with the rest of CONFIG
# u_core/_2929_ is the latch enable of the frame's configuration (waiting and
# no mark start), the enable of streams_q, window_q and ltf_log2_q, and
# u_core/_2958_ is the inverted core reset (reset_n_q). Both selects of the
# AOI22 carry the reset. The flip-flop stores the true value, as synthesis
# does, so that the equivalence check can pair it with the netlist's
# frame_tlast_q, which the netlist of the patched RTL names after it.
use_spare u_core/spare_ingress_09_inv_1 {A u_core/_2929_ Y u_core/eco_frame_load_n}
use_spare u_core/spare_ingress_09_nor_1 {A u_core/eco_frame_load_n B u_core/_2958_ Y u_core/eco_frame_tlast_load}
use_spare u_core/spare_ingress_09_aoi21 {A1 u_core/_2929_ A2 u_core/_2929_ B u_core/_2958_ Y u_core/eco_frame_tlast_hold}
use_spare u_core/spare_crossbar_04_aoi22 {A1 u_core/eco_frame_tlast_load A2 u_core/eco_cfg_frame_tlast_4 B1 u_core/eco_frame_tlast_hold B2 u_core/eco_frame_tlast Y u_core/eco_frame_tlast_d_n}
use_spare u_core/spare_crossbar_04_inv_0 {A u_core/eco_frame_tlast_d_n Y u_core/eco_frame_tlast_d}
use_spare u_core/spare_crossbar_04_flop {D u_core/eco_frame_tlast_d QN u_core/eco_frame_tlast_n}
use_spare u_core/spare_crossbar_04_inv_1 {A u_core/eco_frame_tlast_n Y u_core/eco_frame_tlast}

# TLAST flip on bin 255 of a symbol before the last
# u_core/_0564_ is bin_q != 255 and u_core/_2903_ is symbol_q != the last
# symbol. The XNOR of the registered TLAST (last_q, whose QN is u_core/_0012_)
# and the flip condition replaces QN at the input of the buffer that feeds
# every frame check with the inverted TLAST (u_core/_3488_). The scan chain
# keeps last_q's own QN.
use_spare u_core/spare_ingress_09_nand_0 {A u_core/eco_frame_tlast B u_core/_2903_ Y u_core/eco_early_symbol_n}
use_spare u_core/spare_ingress_09_nor_0 {A u_core/eco_early_symbol_n B u_core/_0564_ Y u_core/eco_last_flip}
use_spare u_core/spare_ingress_09_inv_0 {A u_core/_0012_ Y u_core/eco_last}
use_spare u_core/spare_ingress_09_nand_1 {A u_core/eco_last B u_core/eco_last_flip Y u_core/eco_last_flip_both_n}
use_spare u_core/spare_ingress_09_oai21 {A1 u_core/eco_last A2 u_core/eco_last_flip B u_core/eco_last_flip_both_n Y u_core/eco_last_frame_n}
rewire u_core/_3488_ A u_core/_0012_ u_core/eco_last_frame_n

# Scan
# Each new register joins a chain of its domain ahead of a neighbour on its
# own clock leaf: it takes the neighbour's scan input and feeds the neighbour
# from its QN, with the neighbour's scan enable.
proc splice {spare neighbour} {
  set inst [find_inst $neighbour]
  if {$inst eq "NULL"} {
    flow_fail "no scan neighbour $neighbour"
  }
  set spare_inst [find_inst $spare]
  if {[[$inst findITerm CLK] getNet] ne [[$spare_inst findITerm CLK] getNet]} {
    flow_fail "$spare and $neighbour are not on one clock net"
  }
  set scan_in [[$inst findITerm SI] getNet]
  set scan_enable [[$inst findITerm SE] getNet]
  set output [[$spare_inst findITerm QN] getNet]
  $spare_inst setDoNotTouch 0
  attach $spare_inst SI [$scan_in getName]
  attach $spare_inst SE [$scan_enable getName]
  $spare_inst setDoNotTouch 1
  attach $inst SI [$output getName]
  puts "eco: $spare joins the chain ahead of $neighbour (SI from [$scan_in getName], SE on [$scan_enable getName])"
}
splice spare_aon_01_flop {u_aon/wake_count_q[0]$_SDFF_PP0_}
splice spare_aon_02_flop {u_aon/axil_rdata[21]$_SDFFE_PN0P_}
splice spare_aon_03_flop {u_aon/estimates_q[15]$_SDFFE_PN0P_}
splice u_core/spare_crossbar_04_flop {u_core/u_crossbar/hold_product_re_q[3][15]$_DFF_P_}

# Every listed spare must be used
foreach name [dict keys $table] {
  if {![dict exists $used $name]} {
    flow_fail "$name is in the spare table but not used"
  }
}
puts "eco: [dict size $used] spares used, [dict size $touched] nets touched"

# Check that no cell was added, removed, moved or resized
set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {[lsort $before] ne [lsort $after]} {
  flow_fail "the cells or their places changed"
}

# Stop here for a netlist of the mapping alone
if {[info exists env(MAPPED_NETLIST)]} {
  write_verilog -remove_cells [physical_masters] $env(MAPPED_NETLIST)
  write_db [file rootname $env(MAPPED_NETLIST)].odb
  puts "eco: wrote $env(MAPPED_NETLIST) and its database before routing"
  exit 0
}

# Reroute the touched nets
# A net that a DRT-1231 stop of an earlier session named is rerouted too.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[info exists env(ACCESS_PINS)] && [file exists $env(ACCESS_PINS)]} {
  set channel [open $env(ACCESS_PINS)]
  foreach name [split [string trim [read $channel]] "\n"] {
    set split [string last / $name]
    set inst [$block findInst [string map {\\ ""} [string range $name 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} {
      flow_fail "DRT-1231 named $name, which is not a pin of this database"
    }
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
    puts "eco: [$net getName] rerouted for $name"
  }
  close $channel
}
set channel [open $env(FLOW_BUILD)/reports/eco_rerouted.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
global_route -end_incremental

# Route
# A stop on DRT-1231 ends the session with a line that the ECO stage reads.
set drc_report $env(FLOW_BUILD)/reports/eco_route.drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $eco_route_iterations -verbose 1} message]} {
  if {$message eq "DRT-1231"} {
    puts "flow: detailed route stopped on DRT-1231"
  }
  flow_fail "detailed route stopped: $message"
}
set violations [route_violations $drc_report]
puts "flow: $violations routing violations after the ECO route"
if {$violations} {
  write_db $env(FLOW_BUILD)/db/eco_route.unchecked.odb
  flow_fail "$violations routing violations after the ECO route, see $drc_report"
}

# Check the stage
check_routed_nets
check_macros
check_supplies cells
check_domains
close_stage
