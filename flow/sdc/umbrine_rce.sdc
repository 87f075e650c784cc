# umbrine_rce timing constraints

# Times are in ps and loads in fF, the units of the kit's Liberty. The mode
# comes from sign-off (func, shift, off). The implementation flow reads the
# file without one and gets func timing with the test controls left free, so
# that scan shift paths are repaired for hold at speed.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift off flow}} {
  error "umbrine_rce.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set aclk_period 10000
} else {
  set clk_period 888.9
  set aclk_period 1777.8
}

# aclk is clk divided by two outside the block with aligned rising edges, so
# both are declared from time 0 with no clock groups and every path between
# them is timed.
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2.0}]] [get_ports aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "shift"} {
  # Scan shift holds test mode and scan enable high for the whole pattern.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "flow"} {
  # Both test controls are held low in mission mode.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Switched domain off
if {$mode eq "off"} {
  # The controller holds every clamp closed while VDD_SW is removed, so each
  # clamp output is a constant 0. The switched-domain registers keep their
  # clock here and are timed as in func, which adds no constraint and leaves
  # no endpoint unclocked. Their values are meaningless while the rail is down.
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ AND2x*" *u_and] -filter "direction == input && lib_pin_name == B"]
}

# Port environment
set clock_ports [get_ports {clk aclk}]
set input_ports [all_inputs]
set output_ports [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $input_ports
set_load 5 $output_ports

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Tone stream
set tone_inputs [get_ports {tone_tvalid tone_tdata[*] tone_tlast tone_tuser*}]
set_input_delay {*}$clk_outside -max 400 $tone_inputs
set_input_delay {*}$clk_outside -min 0 $tone_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports tone_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports tone_tready]

# Tap stream
set tap_outputs [get_ports {tap_tvalid tap_tdata[*] tap_tlast tap_tuser[*]}]
set_output_delay {*}$clk_outside -max 360 $tap_outputs
set_output_delay {*}$clk_outside -min 0 $tap_outputs
set_input_delay {*}$clk_outside -max 360 [get_ports tap_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports tap_tready]

# Datapath reset
set_input_delay {*}$clk_outside -max 400 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# Register port and power handshake
set register_inputs [get_ports {axil_aresetn axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready pwr_req}]
set register_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid pwr_ack irq}]
set_input_delay {*}$aclk_outside -max 800 $register_inputs
set_input_delay {*}$aclk_outside -min 0 $register_inputs
set_output_delay {*}$aclk_outside -max 800 $register_outputs
set_output_delay {*}$aclk_outside -min 0 $register_outputs

# Scan ports
set switched_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set switched_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 400 $switched_scan_in
set_input_delay {*}$clk_outside -min 0 $switched_scan_in
set_output_delay {*}$clk_outside -max 360 $switched_scan_out
set_output_delay {*}$clk_outside -min 0 $switched_scan_out
set_input_delay {*}$aclk_outside -max 800 [get_ports {scan_in[8]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$aclk_outside -max 800 [get_ports {scan_out[8]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[8]}]

# Test controls in the flow
if {$mode eq "flow"} {
  set_input_delay {*}$clk_outside -max 400 [get_ports {test_mode scan_en}]
  set_input_delay {*}$clk_outside -min 0 [get_ports {test_mode scan_en}]
  # The implementation flow only. Every sign-off mode holds both test controls
  # constant by case analysis (1 in shift, 0 in func and off), so no sign-off
  # mode times a path from either port, and they have no timing budget. Their
  # setup at the func period would only grow a slow buffer chain on scan_en.
  # Hold from them stays timed in this mode.
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}
