# Release 1.3: the frame error order change, made in metal on release 1.2's layout
include = "signoff/umbrine_rce.limits.toml"
design = "design.json"
patience = 4

# aclk is clk divided by two in the chip's clock generator, with aligned rising edges
related_clocks = [["aclk", "clk"]]

[vars]
eco = "build/release/flow/db"

# Release 1.3's netlist for the equivalence check (rce_core from the synthesis
# of release 1.3's RTL, the rest from release 1.2's), and the ECO's layout
[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Base layers and top metal of release 1.2
# M1 is left out, since every pin of the kit is on M1: a rewired spare or a
# rerouted neighbour changes a V1 via, which counts against M1.
[frozen]
start = "build/base/flow/db/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "V7", "M9", "V8"]
reason = "a metal-only change on release 1.2"

# No cell of release 1.2 may be added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["flow/sdc/umbrine_rce.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/umbrine_rce.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "off"
sdc = ["flow/sdc/umbrine_rce.sdc"]
vars = { MODE = "off" }

# Ready budgets agreed with the receive FFT and the location engine
[[timing.port]]
name = "tone_tready"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "tap_tready"
modes = ["func"]
input_ns = [0.0, 0.36]

# Reset and scan ports, whose budgets the project sets
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.36]

# Stream, register and handshake ports in the modes that the specification's budgets leave out
[[timing.port]]
name = "tone_t*"
modes = ["shift", "off"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "tap_t*"
modes = ["shift", "off"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "pwr_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.8]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Each supply pin is one bump's landing on an M9 strap under its pad, so the
# grid is fed at its real bumps without sources of its own.
[power]
workload = "test=workload"
from_ns = "overlap_start_ns"
to_ns = "overlap_end_ns"
macro_mw.fakeram_256x128 = 2.0

[[macro]]
name = "fakeram_256x128"

# Register port bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every access completes with an OKAY response"

[[allow]]
what = "constant_output"
names = ["axil_rdata[6]", "axil_rdata[7]", "axil_rdata[9]", "axil_rdata[11]", "axil_rdata[12]", "axil_rdata[13]", "axil_rdata[15]"]
reason = "bits that read as zero in every register, the ID value included"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset of an address is ignored"

[[allow]]
what = "unread_input"
names = ["axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "every writable field is in bits 0 to 4, so the upper data bits and their byte strobes are ignored"
