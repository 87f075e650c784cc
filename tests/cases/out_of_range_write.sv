// Write index that can leave the array, as exponent_q in rce_core
module out_of_range_write (input logic clk, input logic [1:0] round, input logic start, input logic [3:0] d, output logic [15:0] q);
  logic [3:0] mem [4];
  for (genvar g = 0; g < 2; g++) begin : g_w
    always_ff @(posedge clk) if (start) mem[int'(round) * 2 + g] <= d + 4'(g);
  end
  assign q = {mem[3], mem[2], mem[1], mem[0]};
endmodule
