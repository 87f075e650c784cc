# Synthesis with clock gating

# Run the flow's own synthesis script with one pass added: every group of at
# least eight registers that shares a clock and an enable gets a kit ICG ahead
# of flip-flop mapping. The ICG's test enable is tied low here and joined to
# scan_en when the chains are stitched.
set stock_script $::env(SCRIPTS_DIR)/synth.tcl
set channel [open $stock_script]
set script [read $channel]
close $channel

set anchor "# Technology mapping of flip-flops"
if {[string first $anchor $script] < 0} {
  error "synth.tcl: no '$anchor' in $stock_script, so the clock gating pass has no place"
}
set gating "log_cmd clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8\n"
set script [string map [list $anchor "$gating$anchor"] $script]

# Keep the registers of unpacked arrays under their RTL names. Left to the
# stock script, Yosys widens a small array that is written whole every cycle
# into one word, drops its constant bits and names the flip-flops by the
# reduced word, so that a flip-flop named even_identity[0][17] held bit 0 of
# element 1 and the sign-off comparison with the RTL matched registers by
# the wrong names. Mapping the arrays to registers and splitting every net
# into bits before the coarse passes keeps each bit's own name.
set coarse "  synth -run :fine\n"
if {[string first $coarse $script] < 0} {
  error "synth.tcl: no '$coarse' in $stock_script, so the array mapping has no place"
}
set naming "  yosys proc\n  yosys memory_collect\n  yosys memory_map\n  yosys splitnets\n"
set script [string map [list $coarse "$naming$coarse"] $script]

eval $script
