# Floorplan and flow settings

# Outline
set target_utilization 0.52
set aspect_ratio 4.5
set core_margin 0.54
# Core at the RTL freeze: 116,350 cells and the SRAMs at 52%, 4.5:1, snapped
# to sites and rows
set core_size {106.110 477.630}

# Tone buffer SRAMs
set sram_master fakeram_256x128
set sram_count 8
# Chains from south to north. Lane group 0 (chains 0 and 2) sits between the
# two lower rows and lane group 1 (chains 1 and 3) between the two upper rows.
set chain_rows {0 2 1 3}
# Bank index in the instance path; chain c holds banks 2c and 2c+1
set sram_bank_pattern {g_bank\\\[([0-9]+)\\\]}
set sram_halo 1.08
set sram_pin_halo 2.16

# Always-on column at the east edge, full height
set aon_width 10.0
set aon_gap 0.54

# Rows, taps and routing
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M6
set pin_layer_vertical M5

# Power grid
set bump_pitch 50.0
set bump_columns_from_east {5.0 55.0}
set bump_pad 16.0
set supply_volts 0.63

# Scan
set switched_chains 8
set scan_master_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}
# The three power-control registers stay out of the chains, because shifting
# them would clamp or reset the switched domain in the middle of a test.
set non_scan_pattern {u_aon/dom_*}

# Spare cells
# One unit, placed by the placement repair and listed by the spare check
set spare_unit {
  inv_0 INVx2_ASAP7_75t_L
  inv_1 INVx2_ASAP7_75t_L
  nand_0 NAND2x1_ASAP7_75t_L
  nand_1 NAND2x1_ASAP7_75t_L
  nor_0 NOR2x1_ASAP7_75t_L
  nor_1 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  buf_small BUFx2_ASAP7_75t_L
  buf_large BUFx6f_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_tie_master TIELOx1_ASAP7_75t_L
# Group, name prefix, domain, cells that it serves and units
set spare_groups {
  ingress u_core/spare_ingress PD_SW {^u_core/g_ingress} 16
  smoother0 u_core/spare_smoother0 PD_SW {^u_core/g_smoother\\?\[0} 16
  smoother1 u_core/spare_smoother1 PD_SW {^u_core/g_smoother\\?\[1} 16
  lanes u_core/spare_lanes PD_SW {^u_core/g_(lane|twiddle)} 32
  crossbar u_core/spare_crossbar PD_SW {^u_core/u_crossbar/} 8
  output u_core/spare_output PD_SW {^u_core/u_output/} 8
  aon spare_aon PD_AON {^u_(aon|clamp)} 4
}

# Threshold voltage mix
set slvt_limit 0.25
