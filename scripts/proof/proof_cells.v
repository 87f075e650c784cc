// Cell models for the mutant proofs

module AND2x2_ASAP7_75t_R (output Y, input A, input B);
  assign Y = A & B;
endmodule

module AND2x4_ASAP7_75t_L (output Y, input A, input B);
  assign Y = A & B;
endmodule

// The clock gates and the tone buffer macros stay as boxes, which the proof
// script turns into flip-flop enables and cut points.
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule

(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule
