#!/bin/bash
# Out-of-range array writes through two Yosys read orders
#
# Synthesizes tests/cases/out_of_range_write.sv with the project's array
# mapping ahead of the coarse passes (as flow/synth.tcl does) and with the
# stock order, and simulates both with a round index of 2 and 3, which puts
# the write index past the four entries. SystemVerilog ignores such a write.
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${TMPDIR:-/tmp}/out_of_range_write.$$
mkdir -p "$work"
trap 'rm -rf "$work"' EXIT

yosys -q -p "read_slang --top out_of_range_write tests/cases/out_of_range_write.sv; hierarchy -top out_of_range_write; proc; memory_collect; memory_map; splitnets; synth -top out_of_range_write; write_verilog -noattr $work/early.v"
yosys -q -p "read_slang --top out_of_range_write tests/cases/out_of_range_write.sv; hierarchy -top out_of_range_write; synth -top out_of_range_write; write_verilog -noattr $work/stock.v"

cat > "$work/tb.v" <<'BENCH'
module tb;
  reg clk = 0, start = 1;
  reg [1:0] round = 0;
  reg [3:0] d = 0;
  wire [15:0] q;
  out_of_range_write dut (.clk(clk), .round(round), .start(start), .d(d), .q(q));
  task step(input [1:0] r, input [3:0] value);
    begin round = r; d = value; #1 clk = 1; #1 clk = 0; end
  endtask
  initial begin
    step(0, 1); step(1, 5);
    $display("rounds 0 and 1: %h", q);
    step(2, 9);
    $display("round 2:        %h", q);
    step(3, 12);
    $display("round 3:        %h", q);
  end
endmodule
BENCH

for order in early stock; do
  iverilog -g2012 -o "$work/$order.vvp" "$work/tb.v" "$work/$order.v"
  echo "out_of_range_write: $order"
  vvp -n "$work/$order.vvp"
done
