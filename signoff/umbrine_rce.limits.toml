kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func", "off"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "aclk"
modes = ["func", "off"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "tone_t*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "tap_t*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "axil_*"
modes = ["func", "off"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "pwr_*"
modes = ["func", "off"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "irq"
modes = ["func", "off"]
output_ns = [0.0, 0.8]

[[goal]]
figure = "bench_latency_cycles"
max = 11000

# Outline at RTL freeze: 4.5:1 strip at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 51313
