# Stage session setup

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file dirname $script_dir]
source $script_dir/settings.tcl
source $script_dir/checks.tcl

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set library_dir $platform_dir/lib/NLDM

# Slow corner views
# The kit's cells come first: the first library read sets the units of the
# SDC and of the wire parasitics, and the SRAM view is in ns and pF.
set liberty_files {}
foreach vt {L R SL} {
  lappend liberty_files \
    $library_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend liberty_files $library_dir/fakeram_256x128.lib
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]

proc read_libraries {} {
  # Read cell timing
  source $::platform_dir/liberty_suppressions.tcl
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc bar_cells {{slvt barred}} {
  # Bar the cells that the platform bars from synthesis
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

  # Bar SLVT from repair
  # Synthesis maps with all three flavours, repair sizes and swaps within LVT
  # and RVT, and placement turns SLVT cells with slack to spare into LVT, so
  # the SLVT share can only fall after synthesis. Only the routed ECO's
  # sizing step frees them (slvt free).
  if {$slvt eq "barred"} {
    set_dont_use {*_ASAP7_75t_SL}
  } elseif {$slvt ne "free"} {
    flow_fail "bar_cells: unknown choice $slvt"
  }
}

proc open_stage {} {
  # Read the database of the previous stage
  puts "flow: reading $::env(INPUT)"
  read_db $::env(INPUT)
  read_libraries
  bar_cells
  read_constraints
  set_parasitics
}

proc set_parasitics {} {
  # Set wire parasitics from the kit
  source $::platform_dir/setRC.tcl
  # Estimate signal wires as extracted in run route-2, whose routed signal nets
  # had 1.31 times the kit's estimated resistance and 1.05 times its capacitance.
  set_wire_rc -signal -resistance 4.25e-02 -capacitance 1.82e-01
  # The kit gives M8 and M9 no resistance. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc read_constraints {} {
  # Read the SDC, failing on any query that matches nothing
  strict_queries on
  read_sdc $::flow_dir/sdc/umbrine_rce.sdc
  strict_queries off
}

proc make_cell {master name location} {
  # Create a placed cell of the given master, or fail
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    flow_fail "a cell named $name exists already"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    flow_fail "cannot create $name of $master"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc close_stage {} {
  # Write this stage's database
  set output $::env(OUTPUT)
  file mkdir [file dirname $output]
  write_db $output.tmp
  file rename -force $output.tmp $output
  puts "flow: wrote $output"
}
