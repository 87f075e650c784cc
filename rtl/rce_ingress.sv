// Tone ingress

module rce_ingress
  import rce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             beat,
  input  logic [7:0]       bin,
  input  logic [1:0]       symbol,
  input  logic [1:0]       ltf_log2,
  input  logic [2:0]       streams,
  input  logic [23:0]      sample,
  output bank_req_t [1:0] bank_req,
  input  logic [1:0][127:0] bank_rdata,
  output logic             idle
);

  // VHT-LTF at 80 MHz (IEEE Std 802.11-2016, 21.3.8.3.5), one bit per tone
  // from t = -122 to +122, set where the value is -1. The three zeros at DC
  // are stored as 0 and masked by the occupancy test.
  localparam logic [25:0] LTF_LEFT = 26'b00110010100000011001010000;
  localparam logic [25:0] LTF_RIGHT = 26'b01100101011111001101010000;
  localparam logic [52:0] LTF_BLOCK = {LTF_LEFT, 1'b0, LTF_RIGHT};
  localparam logic [10:0] LTF_MIDDLE = 11'b11100101001;
  localparam logic [244:0] VHT_LTF_NEGATIVE = {
    LTF_BLOCK, LTF_MIDDLE, LTF_BLOCK,
    4'b0101, 3'b000, 4'b0110,
    LTF_BLOCK, LTF_MIDDLE, LTF_BLOCK
  };

  // Sign and occupancy per FFT bin
  function automatic logic [255:0] bin_sign_table();
    logic [255:0] table_bits;
    int tone;
    table_bits = '0;
    for (int index = 0; index < 256; index++) begin
      tone = (index < 128) ? index : index - 256;
      if (tone >= -122 && tone <= 122) begin
        // rotation is -1 from tone -64 up (IEEE Std 802.11-2016, 21.3.7.5)
        table_bits[index] = VHT_LTF_NEGATIVE[122 - tone] ^ (tone >= -64);
      end
    end
    return table_bits;
  endfunction

  localparam logic [255:0] BIN_NEGATE = bin_sign_table();

  // Beat alignment to even cycles
  // Reads are issued on even cycles and writes land on odd cycles, so one
  // beat can never hold a bank that another beat needs in the same cycle.
  logic even;
  logic hold_valid;
  logic [7:0] hold_bin;
  logic [1:0] hold_symbol;
  logic [23:0] hold_sample;
  logic go;

  assign go = hold_valid && even;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even <= 1'b1;
    end else begin
      even <= !even;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (beat) begin
      hold_valid <= 1'b1;
    end else if (go) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      hold_bin <= bin;
      hold_symbol <= symbol;
      hold_sample <= sample;
    end
  end

  // Point, bank and table lookup
  logic [8:0] hold_point;
  logic hold_parity;
  logic hold_occupied;
  logic hold_negate;

  assign hold_point = {hold_bin[7], hold_bin};
  assign hold_parity = ^hold_point;
  // Compare bin ranges for occupancy (tones 2 to 122 and -122 to -2). A
  // constant table here is read as a ROM, whose read port absorbs hold_bin
  // and leaves a register that the RTL does not have.
  assign hold_occupied = (hold_bin >= 8'd2 && hold_bin <= 8'd122) || (hold_bin >= 8'd134 && hold_bin <= 8'd254);
  assign hold_negate = BIN_NEGATE[hold_bin];

  // Stage timing after the alignment cycle
  logic [5:1] go_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_delay <= '0;
    end else begin
      go_delay <= {go_delay[4:1], go};
    end
  end

  // Stage A: table result and raw sample
  logic a_accumulate;
  logic a_occupied;
  logic a_negate;
  logic [1:0] a_symbol;
  logic [7:0] a_address;
  logic a_parity;
  logic [23:0] a_sample;

  always_ff @(posedge clk) begin
    if (go) begin
      a_accumulate <= (hold_symbol != 2'd0) && hold_occupied;
      a_occupied <= hold_occupied;
      a_negate <= hold_negate;
      a_symbol <= hold_symbol;
      a_address <= hold_point[8:1];
      a_parity <= hold_parity;
      a_sample <= hold_sample;
    end
  end

  // Strip the sign and scale by 4 / N_LTF
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] a_real_signed;
  logic signed [15:0] a_imag_signed;
  logic signed [15:0] a_real_scaled;
  logic signed [15:0] a_imag_scaled;

  assign a_real = 16'(signed'(a_sample[11:0]));
  assign a_imag = 16'(signed'(a_sample[23:12]));
  assign a_real_signed = a_negate ? -a_real : a_real;
  assign a_imag_signed = a_negate ? -a_imag : a_imag;
  assign a_real_scaled = a_real_signed <<< (2'd2 - ltf_log2);
  assign a_imag_scaled = a_imag_signed <<< (2'd2 - ltf_log2);

  // Stage B
  logic b_accumulate;
  logic b_occupied;
  logic [1:0] b_symbol;
  logic [7:0] b_address;
  logic b_parity;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;

  always_ff @(posedge clk) begin
    if (go_delay[2]) begin
      b_accumulate <= a_accumulate;
      b_occupied <= a_occupied;
      b_symbol <= a_symbol;
      b_address <= a_address;
      b_parity <= a_parity;
      b_real <= a_real_scaled;
      b_imag <= a_imag_scaled;
    end
  end

  // Register the read data
  // The first symbol reads nothing, so its base is cleared here rather than
  // gated in the accumulate stage.
  logic [127:0] read_word;

  always_ff @(posedge clk) begin
    if (go_delay[3]) begin
      read_word <= bank_rdata[b_parity] & {128{b_accumulate}};
    end
  end

  // Stage C
  // The stream gates and P signs are decoded here, one per stream, so the
  // accumulate stage is a single adder per component.
  // P[s][n] is -1 exactly where n = (s + 1) mod 4.
  logic [7:0] c_address;
  logic c_parity;
  logic signed [15:0] c_real;
  logic signed [15:0] c_imag;
  logic [3:0] c_active;
  logic [3:0] c_negate;

  always_ff @(posedge clk) begin
    if (go_delay[4]) begin
      c_address <= b_address;
      c_parity <= b_parity;
      c_real <= b_real;
      c_imag <= b_imag;
      for (int s = 0; s < 4; s++) begin
        c_active[s] <= (3'(s) < streams) && b_occupied;
        c_negate[s] <= (3'(s) < streams) && b_occupied && (b_symbol == 2'(s + 1));
      end
    end
  end

  // Combine with P and accumulate
  // Subtraction adds the one's complement and a carry in at the bottom.
  logic [127:0] write_word;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [15:0] term_real;
      logic [15:0] term_imag;
      logic [16:0] total_real;
      logic [16:0] total_imag;
      term_real = (c_real & {16{c_active[s]}}) ^ {16{c_negate[s]}};
      term_imag = (c_imag & {16{c_active[s]}}) ^ {16{c_negate[s]}};
      total_real = {read_word[32*s +: 16], 1'b1} + {term_real, c_negate[s]};
      total_imag = {read_word[32*s+16 +: 16], 1'b1} + {term_imag, c_negate[s]};
      write_word[32*s +: 16] = total_real[16:1];
      write_word[32*s+16 +: 16] = total_imag[16:1];
    end
  end

  // Bank requests
  // The read of a beat is registered on its even alignment cycle and its
  // write five cycles later, so reads and writes never meet in one cycle.
  logic [1:0] request_ce;
  logic request_we;
  logic [7:0] request_address;
  logic [127:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ce <= 2'b00;
      request_we <= 1'b0;
    end else if (go) begin
      request_ce[0] <= (hold_symbol != 2'd0) && hold_occupied && !hold_parity;
      request_ce[1] <= (hold_symbol != 2'd0) && hold_occupied && hold_parity;
      request_we <= 1'b0;
    end else if (go_delay[5]) begin
      request_ce[0] <= !c_parity;
      request_ce[1] <= c_parity;
      request_we <= 1'b1;
    end else begin
      request_ce <= 2'b00;
      request_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      request_address <= hold_point[8:1];
    end else if (go_delay[5]) begin
      request_address <= c_address;
    end
  end

  always_ff @(posedge clk) begin
    if (go_delay[5]) begin
      request_data <= write_word;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_req[b].ce = request_ce[b];
      bank_req[b].we = request_we;
      bank_req[b].addr = request_address;
      bank_req[b].wdata = request_data;
    end
  end

  assign idle = !hold_valid && (go_delay == '0) && (request_ce == 2'b00);

endmodule
