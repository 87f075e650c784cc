// Switched domain top

module rce_core
  import rce_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dom_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         tone_tvalid,
  output logic         tone_tready,
  input  logic [95:0]  tone_tdata,
  input  logic         tone_tlast,
  input  logic [0:0]   tone_tuser,

  output logic         tap_tvalid,
  input  logic         tap_tready,
  output logic [127:0] tap_tdata,
  output logic         tap_tlast,
  output logic [18:0]  tap_tuser,

  input  logic         cfg_enable,
  input  logic [1:0]   cfg_streams,
  input  logic [1:0]   cfg_window,
  input  logic         cfg_frame_tlast,
  input  logic         abort_req,
  input  logic         stop_req,
  output logic         busy,
  output logic         quiet,
  output logic         evt_start,
  output logic         evt_done,
  output logic         evt_abort,
  output logic         evt_frame_error,
  output logic         abort_last
);

  localparam int GROUPS = LANES / 2;
  localparam int ROUNDS = CHAINS / GROUPS;
  localparam int LAST_STEP = ROUNDS + 1;
  localparam int ROUND_BITS = ROUNDS > 1 ? $clog2(ROUNDS) : 1;

  // Reject lane counts without a floorplan
  if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
    $fatal(1, "rce_core: LANES must be 2, 4 or 8");
  end

  // Tie off scan until the flow stitches the chains
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets

  logic reset_n_q;
  logic ingress_rst_n_q;
  logic smoother_rst_n_q;
  logic flush;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n && dom_rst_n;
    ingress_rst_n_q <= rst_n && dom_rst_n && !flush;
    smoother_rst_n_q <= rst_n && dom_rst_n && !flush;
  end

  // ---------------------------------------------------------------------------
  // Controller inputs

  logic stop_q;
  logic abort_q;
  logic abort_qq;
  logic enable_q;
  logic abort_seen;
  logic abort_mark_q;
  logic mark_start;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stop_q <= 1'b0;
      abort_q <= 1'b0;
      abort_qq <= 1'b0;
      abort_mark_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      stop_q <= stop_req;
      abort_q <= abort_req;
      abort_qq <= abort_q;
      abort_mark_q <= abort_seen && mark_start;
      enable_q <= cfg_enable;
    end
  end

  // Take a one-aclk abort pulse once
  assign abort_seen = abort_q && !abort_qq;

  // ---------------------------------------------------------------------------
  // Tone frame tracker

  typedef enum logic [1:0] {
    FRAME_WAIT,
    FRAME_COLLECT,
    FRAME_PROCESS
  } frame_state_t;

  frame_state_t frame_state_q;
  frame_state_t frame_state_next;

  logic         tready_q;
  logic         beat_q;
  logic [95:0]  sample_q;
  logic         last_q;
  logic         mark_q;
  logic [7:0]   bin_q;
  logic [1:0]   symbol_q;
  logic [2:0]   streams_q;
  logic [1:0]   window_q;
  logic [1:0]   ltf_log2_q;
  logic         frame_tlast_q;
  logic         last_frame;
  logic [1:0]   ltf_log2_config;
  logic [1:0]   last_symbol;
  logic         ingress_beat;
  logic         mark_error;
  logic         frame_error;
  logic         estimate_end;
  logic         estimate_abort;
  logic         abort_event;
  logic [CHAINS-1:0] ingress_idle;
  logic         drain_q;

  // Register every offered beat
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= tone_tvalid && tready_q;
    end
    sample_q <= tone_tdata;
    last_q <= tone_tlast;
    mark_q <= tone_tuser[0];
  end

  // Map N_STS to the LTF count, as log2
  always_comb begin
    case (cfg_streams)
      2'd0: ltf_log2_config = 2'd0;
      2'd1: ltf_log2_config = 2'd1;
      default: ltf_log2_config = 2'd2;
    endcase
  end

  assign last_symbol = (ltf_log2_q == 2'd0) ? 2'd0 : (ltf_log2_q == 2'd1) ? 2'd1 : 2'd3;

  // Frame TLAST mode (CONFIG.FRAME_TLAST): bin 255 of an earlier symbol must
  // come without TLAST. Flipping the registered TLAST there lets the per-symbol
  // rule below judge both modes: a TLAST on that beat reads as a missing one,
  // and none reads as the expected one. bin_q is 0 outside FRAME_COLLECT, so
  // the flip acts only while a frame is collected.
  assign last_frame = last_q ^ (frame_tlast_q && bin_q == 8'd255 && symbol_q != last_symbol);

  // Classify the registered beat. A mark with TLAST is bin 0 of a frame that
  // ends at once with a frame error.
  assign mark_start = (frame_state_q == FRAME_WAIT) && beat_q && mark_q && enable_q && !stop_q && !last_frame;
  assign mark_error = (frame_state_q == FRAME_WAIT) && beat_q && mark_q && enable_q && !stop_q && last_frame;
  assign frame_error = (frame_state_q == FRAME_COLLECT && beat_q && last_frame != (bin_q == 8'd255)) || mark_error;

  // The beat classified here was accepted in the cycle before, so an abort
  // seen in the cycle that classifies a mark ends the estimate that the mark
  // starts: abort_mark_q carries it into the next cycle, in FRAME_COLLECT.
  assign abort_event = (abort_seen || abort_mark_q || stop_q) && (frame_state_q != FRAME_WAIT);
  assign ingress_beat = mark_start || (frame_state_q == FRAME_COLLECT && beat_q && !frame_error && !abort_event);

  always_comb begin
    frame_state_next = frame_state_q;
    case (frame_state_q)
      FRAME_WAIT: begin
        if (mark_start) begin
          frame_state_next = FRAME_COLLECT;
        end
      end
      FRAME_COLLECT: begin
        if (abort_event || frame_error) begin
          frame_state_next = FRAME_WAIT;
        end else if (ingress_beat && bin_q == 8'd255 && symbol_q == last_symbol) begin
          frame_state_next = FRAME_PROCESS;
        end
      end
      default: begin
        if (estimate_end) begin
          frame_state_next = FRAME_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      frame_state_q <= FRAME_WAIT;
      bin_q <= '0;
      symbol_q <= '0;
      drain_q <= 1'b0;
    end else begin
      frame_state_q <= frame_state_next;
      drain_q <= ingress_beat;
      if (frame_state_next != FRAME_COLLECT) begin
        bin_q <= '0;
        symbol_q <= '0;
      end else if (ingress_beat) begin
        bin_q <= bin_q + 8'd1;
        if (bin_q == 8'd255) begin
          symbol_q <= symbol_q + 2'd1;
        end
      end
    end
  end

  // Latch the configuration at the frame mark
  always_ff @(posedge clk) begin
    if (frame_state_q == FRAME_WAIT && !mark_start) begin
      streams_q <= {1'b0, cfg_streams} + 3'd1;
      window_q <= cfg_window;
      ltf_log2_q <= ltf_log2_config;
    end
  end

  // Latch the frame TLAST mode with them, from a known value after reset
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      frame_tlast_q <= 1'b0;
    end else if (frame_state_q == FRAME_WAIT && !mark_start) begin
      frame_tlast_q <= cfg_frame_tlast;
    end
  end

  // Offer one beat in two cycles, and none after the last tone of the frame
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= !stop_req
               && frame_state_next != FRAME_PROCESS
               && !(tone_tvalid && tready_q);
    end
  end

  assign tone_tready = tready_q && reset_n_q;

  // ---------------------------------------------------------------------------
  // Phase sequencer

  logic [2:0]  step_q;
  logic [2:0]  step_next;
  logic        step_start_q;
  logic        advance;
  logic        running_q;
  logic        aborting_q;
  logic        last_tap_q;
  logic [GROUPS-1:0] smooth_pending_q;
  logic        transform_pending_q;
  logic        output_pending_q;
  logic        step_idle;
  logic        smooth_start;
  logic        transform_start;
  logic        output_start;
  logic [1:0]  smooth_round_q;
  logic [ROUND_BITS-1:0] transform_round_q;
  logic [1:0]  output_round_q;
  logic        process_start;
  logic        last_tap;
  logic        abort_taken;

  logic [GROUPS-1:0] smoother_done;
  logic [3:0]  smoother_quarter [GROUPS];
  logic [3:0]  smoother_half [GROUPS];
  logic [3:0]  flags_quarter_q [GROUPS];
  logic [3:0]  flags_half_q [GROUPS];
  logic        transform_done;
  logic        output_done;
  logic        output_packet_open;

  bank_owner_t owner_q [CHAINS];

  // Start once the last read-modify-write of ingress has landed
  assign process_start = frame_state_q == FRAME_PROCESS && !running_q && !aborting_q
                      && !drain_q && &ingress_idle && !abort_event;

  assign step_idle = running_q && !step_start_q && smooth_pending_q == '0
                  && !transform_pending_q && !output_pending_q;
  assign advance = step_idle && int'(step_q) < LAST_STEP && !abort_taken;
  assign step_next = process_start ? 3'd0 : step_q + 3'd1;

  // Step k smooths round k, transforms round k-1 and sends round k-2
  assign smooth_start = step_start_q && int'(step_q) < ROUNDS && !abort_taken;
  assign transform_start = step_start_q && step_q != 3'd0 && int'(step_q) <= ROUNDS && !abort_taken;
  assign output_start = step_start_q && step_q >= 3'd2 && !abort_taken;

  // Let the last tap of chain 3 win over an abort seen in the same cycle
  assign last_tap = tap_tvalid && tap_tready && tap_tlast && !tap_tuser[18] && tap_tuser[1:0] == 2'd3;
  assign abort_taken = abort_event && frame_state_q == FRAME_PROCESS && !aborting_q
                    && !last_tap && !last_tap_q;
  assign flush = (abort_event && frame_state_q == FRAME_COLLECT) || frame_error || abort_taken;

  // End the estimate when every unit has stopped
  assign estimate_abort = aborting_q && !output_pending_q;
  assign estimate_end = (step_idle && int'(step_q) == LAST_STEP) || estimate_abort;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      step_q <= '0;
      step_start_q <= 1'b0;
      running_q <= 1'b0;
      aborting_q <= 1'b0;
      last_tap_q <= 1'b0;
      smooth_pending_q <= '0;
      transform_pending_q <= 1'b0;
      output_pending_q <= 1'b0;
      smooth_round_q <= '0;
      transform_round_q <= '0;
      output_round_q <= '0;
    end else begin
      step_start_q <= process_start || advance;
      if (process_start || advance) begin
        step_q <= step_next;
        smooth_round_q <= 2'(step_next);
        transform_round_q <= ROUND_BITS'(step_next - 3'd1);
        output_round_q <= 2'(step_next - 3'd2);
      end
      if (process_start) begin
        running_q <= 1'b1;
      end

      // Collect the done strobes
      smooth_pending_q <= (smooth_pending_q & ~smoother_done) | (smooth_start ? '1 : '0);
      if (transform_start) begin
        transform_pending_q <= 1'b1;
      end else if (transform_done) begin
        transform_pending_q <= 1'b0;
      end
      if (output_start) begin
        output_pending_q <= 1'b1;
      end else if (output_done) begin
        output_pending_q <= 1'b0;
      end

      if (last_tap && running_q) begin
        last_tap_q <= 1'b1;
      end

      // Stop the units at once, then let the output close its packet
      if (abort_taken) begin
        aborting_q <= 1'b1;
        running_q <= 1'b0;
        step_start_q <= 1'b0;
        smooth_pending_q <= '0;
        transform_pending_q <= 1'b0;
      end

      if (estimate_end) begin
        running_q <= 1'b0;
        aborting_q <= 1'b0;
        last_tap_q <= 1'b0;
        step_q <= '0;
      end
    end
  end

  // Keep the smoother flags for the first transform stage
  for (genvar group = 0; group < GROUPS; group++) begin : g_flags
    always_ff @(posedge clk) begin
      if (smoother_done[group]) begin
        flags_quarter_q[group] <= smoother_quarter[group];
        flags_half_q[group] <= smoother_half[group];
      end
    end
  end

  // Give each chain to the unit of its round
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_owner
    localparam int ROUND = chain / GROUPS;
    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        owner_q[chain] <= OWNER_INGRESS;
      end else if (estimate_end || abort_taken) begin
        owner_q[chain] <= OWNER_INGRESS;
      end else if (process_start || advance) begin
        if (ROUND == int'(step_next) && ROUND < ROUNDS) begin
          owner_q[chain] <= OWNER_SMOOTHER;
        end else if (ROUND + 1 == int'(step_next)) begin
          owner_q[chain] <= OWNER_TRANSFORM;
        end else if (ROUND + 2 == int'(step_next)) begin
          owner_q[chain] <= OWNER_OUTPUT;
        end else begin
          owner_q[chain] <= OWNER_INGRESS;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status and events

  logic [1:0] start_hold_q;
  logic [1:0] done_hold_q;
  logic [1:0] abort_hold_q;
  logic [1:0] error_hold_q;
  logic       start_raise;
  logic       abort_raise;
  logic       abort_last_q;

  // A frame mark starts an estimate, also one that a frame error ends at once.
  // A beat that breaks a frame rule was accepted in the cycle before the one
  // that classifies it, so it ends the estimate before an abort or power-down
  // seen in the classifying cycle: that abort finds no estimate in progress.
  assign start_raise = mark_start || mark_error;
  assign abort_raise = estimate_abort || (abort_event && frame_state_q == FRAME_COLLECT && !frame_error);

  // Hold each event two cycles so that exactly one aclk edge samples it
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      start_hold_q <= '0;
      done_hold_q <= '0;
      abort_hold_q <= '0;
      error_hold_q <= '0;
      abort_last_q <= 1'b0;
    end else begin
      start_hold_q <= {start_hold_q[0], start_raise};
      done_hold_q <= {done_hold_q[0], estimate_end && !estimate_abort};
      abort_hold_q <= {abort_hold_q[0], abort_raise};
      error_hold_q <= {error_hold_q[0], frame_error};
      // Starts (FRAME_WAIT) and aborts (FRAME_COLLECT, FRAME_PROCESS) never
      // come in one cycle
      if (abort_raise) begin
        abort_last_q <= 1'b1;
      end else if (start_raise) begin
        abort_last_q <= 1'b0;
      end
    end
  end

  // Events one cycle apart can reach the same aclk edge, so the controller
  // takes their order from which of the two came last
  assign abort_last = abort_last_q;

  assign evt_start = |start_hold_q;
  assign evt_done = |done_hold_q;
  assign evt_abort = |abort_hold_q;
  assign evt_frame_error = |error_hold_q;

  assign busy = frame_state_q != FRAME_WAIT;
  assign quiet = stop_q && frame_state_q == FRAME_WAIT && !tready_q && &ingress_idle && !output_packet_open;

  // ---------------------------------------------------------------------------
  // Transform control

  logic        transform_active_q;
  logic [3:0]  stage_q;
  logic [9:0]  count_q;
  logic [7:0]  read_history_q;
  logic        write_due;
  logic [7:0]  write_index_q;
  logic [3:0]  write_stage_q;
  logic        stage_end_q;
  logic        stage_end_qq;
  logic        stage_end_qqq;
  logic [GROUPS-1:0][3:0] sticky_quarter_q;
  logic [GROUPS-1:0][3:0] sticky_half_q;
  logic [GROUPS-1:0][3:0][1:0] shift_q;
  logic [3:0]  exponent_q [CHAINS][STREAMS];
  logic        read_now;
  logic [7:0]  read_index;
  logic [8:0]  read_upper;
  logic [8:0]  write_upper;
  logic [8:0]  read_span;
  logic [8:0]  write_span;
  logic        read_swap;
  logic        write_swap;

  logic        cmd_read_q;
  logic [1:0]  cmd_read_bank_q;
  logic        cmd_write_q;
  logic [1:0][7:0] cmd_addr_q;
  logic        cmd_swap_q;
  logic        cmd_zero_a_q;
  logic        cmd_zero_b_q;
  logic [7:0]  cmd_twiddle_q;

  logic        range_valid;
  logic [GROUPS-1:0][3:0] range_quarter;
  logic [GROUPS-1:0][3:0] range_half;

  // Insert a zero at the span bit of the butterfly index
  function automatic logic [8:0] upper_point(input logic [7:0] index, input logic [3:0] stage);
    logic [8:0] low_mask;
    logic [8:0] span;
    low_mask = 9'h0FF >> stage;
    span = 9'h100 >> stage;
    upper_point = ({index, 1'b0} & ~low_mask & ~span) | ({1'b0, index} & low_mask);
  endfunction

  // Choose the next block shift from the range flags
  function automatic logic [1:0] block_shift(input logic quarter, input logic half);
    block_shift = half ? 2'd2 : quarter ? 2'd1 : 2'd0;
  endfunction

  assign read_now = transform_active_q && !count_q[0] && count_q < 10'd512;
  assign read_index = count_q[8:1];
  assign read_span = 9'h100 >> stage_q;
  assign read_upper = upper_point(read_index, stage_q);
  assign read_swap = ^read_upper;
  assign write_due = read_history_q[7];
  assign write_span = 9'h100 >> write_stage_q;
  assign write_upper = upper_point(write_index_q, write_stage_q);
  assign write_swap = ^write_upper;

  // Count 512 read cycles and 8 drain cycles per stage
  always_ff @(posedge clk) begin
    if (!reset_n_q || abort_taken) begin
      transform_active_q <= 1'b0;
      stage_q <= '0;
      count_q <= '0;
      read_history_q <= '0;
      write_index_q <= '0;
      write_stage_q <= '0;
      stage_end_q <= 1'b0;
      stage_end_qq <= 1'b0;
      stage_end_qqq <= 1'b0;
      cmd_read_q <= 1'b0;
      cmd_write_q <= 1'b0;
    end else begin
      if (transform_start) begin
        transform_active_q <= 1'b1;
        stage_q <= '0;
        count_q <= '0;
        write_index_q <= '0;
        write_stage_q <= '0;
      end else if (transform_active_q) begin
        if (count_q == 10'd519) begin
          count_q <= '0;
          stage_q <= stage_q + 4'd1;
          if (stage_q == 4'd8) begin
            transform_active_q <= 1'b0;
          end
        end else begin
          count_q <= count_q + 10'd1;
        end
      end
      read_history_q <= {read_history_q[6:0], cmd_read_q};
      cmd_read_q <= read_now;
      cmd_write_q <= write_due;
      if (write_due) begin
        write_index_q <= write_index_q + 8'd1;
        if (write_index_q == 8'd255) begin
          write_stage_q <= write_stage_q + 4'd1;
        end
      end
      stage_end_q <= write_due && write_index_q == 8'd255;
      stage_end_qq <= stage_end_q && write_stage_q != 4'd9;
      stage_end_qqq <= stage_end_qq;
    end
  end

  // Drive reads and writes on alternate cycles
  always_ff @(posedge clk) begin
    if (read_now) begin
      cmd_swap_q <= read_swap;
      cmd_addr_q[0] <= read_swap ? 8'((read_upper | read_span) >> 1) : read_upper[8:1];
      cmd_addr_q[1] <= read_swap ? read_upper[8:1] : 8'((read_upper | read_span) >> 1);
      cmd_zero_a_q <= stage_q == 4'd0 && read_index[7];
      cmd_zero_b_q <= stage_q == 4'd0 && !read_index[7];
      cmd_read_bank_q[read_swap] <= !(stage_q == 4'd0 && read_index[7]);
      cmd_read_bank_q[!read_swap] <= !(stage_q == 4'd0 && !read_index[7]);
      cmd_twiddle_q <= 8'(read_index << stage_q);
    end else begin
      cmd_swap_q <= write_swap;
      cmd_addr_q[0] <= write_swap ? 8'((write_upper | write_span) >> 1) : write_upper[8:1];
      cmd_addr_q[1] <= write_swap ? write_upper[8:1] : 8'((write_upper | write_span) >> 1);
    end
  end

  // Report done with the last write of stage 8
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      transform_done <= 1'b0;
    end else begin
      transform_done <= write_due && write_index_q == 8'd255 && write_stage_q == 4'd8;
    end
  end

  // Accumulate range flags and the block exponent of each stream
  for (genvar group = 0; group < GROUPS; group++) begin : g_block
    always_ff @(posedge clk) begin
      if (transform_start) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          shift_q[group][stream] <= block_shift(flags_quarter_q[group][stream], flags_half_q[group][stream]);
          exponent_q[int'(transform_round_q) * GROUPS + group][stream]
              <= 4'(block_shift(flags_quarter_q[group][stream], flags_half_q[group][stream]));
        end
        sticky_quarter_q[group] <= '0;
        sticky_half_q[group] <= '0;
      end else if (stage_end_qqq) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          shift_q[group][stream] <= block_shift(sticky_quarter_q[group][stream] || range_quarter[group][stream],
                                                sticky_half_q[group][stream] || range_half[group][stream]);
          exponent_q[int'(transform_round_q) * GROUPS + group][stream]
              <= exponent_q[int'(transform_round_q) * GROUPS + group][stream]
               + 4'(block_shift(sticky_quarter_q[group][stream] || range_quarter[group][stream],
                                sticky_half_q[group][stream] || range_half[group][stream]));
        end
        sticky_quarter_q[group] <= '0;
        sticky_half_q[group] <= '0;
      end else if (range_valid) begin
        sticky_quarter_q[group] <= sticky_quarter_q[group] | range_quarter[group];
        sticky_half_q[group] <= sticky_half_q[group] | range_half[group];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transform datapath

  bank_req_t    transform_req [BANKS];
  bank_req_t    sram_req [BANKS];
  logic [127:0] sram_rdata [BANKS];
  logic [127:0] bank_rdata [BANKS];

  logic [7:0]   twiddle_index;
  logic signed [15:0] twiddle_re [GROUPS];
  logic signed [15:0] twiddle_im [GROUPS];
  logic signed [15:0] lane_a_re [LANES];
  logic signed [15:0] lane_a_im [LANES];
  logic signed [15:0] lane_b_re [LANES];
  logic signed [15:0] lane_b_im [LANES];
  logic         lane_zero_a [LANES];
  logic         lane_zero_b [LANES];
  logic [1:0]   lane_shift [LANES];
  logic signed [15:0] lane_sum_re [LANES];
  logic signed [15:0] lane_sum_im [LANES];
  logic signed [15:0] lane_product_re [LANES];
  logic signed [15:0] lane_product_im [LANES];

  rce_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .round           (2'(transform_round_q)),
    .cmd_read        (cmd_read_q),
    .cmd_read_bank   (cmd_read_bank_q),
    .cmd_write       (cmd_write_q),
    .cmd_addr        (cmd_addr_q),
    .cmd_swap        (cmd_swap_q),
    .cmd_zero_a      (cmd_zero_a_q),
    .cmd_zero_b      (cmd_zero_b_q),
    .cmd_twiddle     (cmd_twiddle_q),
    .stream_shift    (shift_q),
    .bank_req        (transform_req),
    .bank_rdata      (bank_rdata),
    .twiddle_index   (twiddle_index),
    .lane_a_re       (lane_a_re),
    .lane_a_im       (lane_a_im),
    .lane_b_re       (lane_b_re),
    .lane_b_im       (lane_b_im),
    .lane_zero_a     (lane_zero_a),
    .lane_zero_b     (lane_zero_b),
    .lane_shift      (lane_shift),
    .lane_sum_re     (lane_sum_re),
    .lane_sum_im     (lane_sum_im),
    .lane_product_re (lane_product_re),
    .lane_product_im (lane_product_im),
    .range_valid     (range_valid),
    .range_quarter   (range_quarter),
    .range_half      (range_half)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_twiddle
    rce_twiddle_rom u_twiddle_rom (
      .clk        (clk),
      .index      (twiddle_index),
      .twiddle_re (twiddle_re[group]),
      .twiddle_im (twiddle_im[group])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rce_butterfly u_butterfly (
      .clk        (clk),
      .a_re       (lane_a_re[lane]),
      .a_im       (lane_a_im[lane]),
      .b_re       (lane_b_re[lane]),
      .b_im       (lane_b_im[lane]),
      .zero_a     (lane_zero_a[lane]),
      .zero_b     (lane_zero_b[lane]),
      .shift      (lane_shift[lane]),
      .twiddle_re (twiddle_re[lane / 2]),
      .twiddle_im (twiddle_im[lane / 2]),
      .sum_re     (lane_sum_re[lane]),
      .sum_im     (lane_sum_im[lane]),
      .product_re (lane_product_re[lane]),
      .product_im (lane_product_im[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Ingress

  bank_req_t    ingress_req [BANKS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_ingress
    bank_req_t [1:0]    request;
    logic [1:0][127:0]  rdata;

    assign rdata[0] = bank_rdata[2 * chain];
    assign rdata[1] = bank_rdata[2 * chain + 1];
    assign ingress_req[2 * chain] = request[0];
    assign ingress_req[2 * chain + 1] = request[1];

    rce_ingress u_ingress (
      .clk        (clk),
      .rst_n      (ingress_rst_n_q),
      .beat       (ingress_beat),
      .bin        (bin_q),
      .symbol     (symbol_q),
      .ltf_log2   (ltf_log2_q),
      .streams    (streams_q),
      .sample     (sample_q[24 * chain +: 24]),
      .bank_req   (request),
      .bank_rdata (rdata),
      .idle       (ingress_idle[chain])
    );
  end

  // ---------------------------------------------------------------------------
  // Smoothers

  bank_req_t    smoother_req [2 * GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_smoother
    bank_req_t [1:0]    request;
    logic [1:0][127:0]  rdata;

    assign smoother_req[2 * group] = request[0];
    assign smoother_req[2 * group + 1] = request[1];

    // Select the chain of this round
    always_comb begin
      rdata[0] = bank_rdata[2 * group];
      rdata[1] = bank_rdata[2 * group + 1];
      for (int round = 1; round < ROUNDS; round++) begin
        if (int'(smooth_round_q) == round) begin
          rdata[0] = bank_rdata[2 * (round * GROUPS + group)];
          rdata[1] = bank_rdata[2 * (round * GROUPS + group) + 1];
        end
      end
    end

    rce_smoother u_smoother (
      .clk        (clk),
      .rst_n      (smoother_rst_n_q),
      .start      (smooth_start),
      .ltf_log2   (ltf_log2_q),
      .streams    (streams_q),
      .window     (window_q),
      .bank_req   (request),
      .bank_rdata (rdata),
      .done       (smoother_done[group]),
      .range_q    (smoother_quarter[group]),
      .range_h    (smoother_half[group])
    );
  end

  // ---------------------------------------------------------------------------
  // Output

  bank_req_t [1:0]    output_req;
  logic [1:0][127:0]  output_rdata;
  logic [1:0]         output_chain;
  logic [3:0][3:0][3:0] exponent;
  logic               output_tvalid;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_exponent
    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
      assign exponent[chain][stream] = exponent_q[chain][stream];
    end
  end

  // Steer read data by the chain being read, which changes only between reads
  assign output_rdata[0] = bank_rdata[2 * output_chain];
  assign output_rdata[1] = bank_rdata[2 * output_chain + 1];

  rce_output u_output (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .start       (output_start),
    .first_chain (2'(int'(output_round_q) * GROUPS)),
    .chains      (3'(GROUPS)),
    .exponent    (exponent),
    .stop        (aborting_q || abort_taken),
    .bank_req    (output_req),
    .chain_sel   (output_chain),
    .bank_rdata  (output_rdata),
    .tap_tvalid  (output_tvalid),
    .tap_tready  (tap_tready),
    .tap_tdata   (tap_tdata),
    .tap_tlast   (tap_tlast),
    .tap_tuser   (tap_tuser),
    .done        (output_done),
    .packet_open (output_packet_open)
  );

  // Hide the beat in the first cycle of a reset
  assign tap_tvalid = output_tvalid && reset_n_q;

  // ---------------------------------------------------------------------------
  // Tone buffer banks

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int CHAIN = bank / 2;
    localparam int SIDE = bank % 2;

    bank_req_t output_bank_req;

    // Route the output unit to the chain that it reads
    always_comb begin
      output_bank_req = output_req[SIDE];
      output_bank_req.ce = output_req[SIDE].ce && output_chain == 2'(CHAIN);
    end

    rce_bank_port u_bank_port (
      .clk           (clk),
      .rst_n         (reset_n_q),
      .owner         (owner_q[CHAIN]),
      .ingress_req   (ingress_req[bank]),
      .smoother_req  (smoother_req[2 * (CHAIN % GROUPS) + SIDE]),
      .transform_req (transform_req[bank]),
      .output_req    (output_bank_req),
      .sram_req      (sram_req[bank]),
      .sram_rdata    (sram_rdata[bank]),
      .rdata         (bank_rdata[bank])
    );

    rce_sram_256x128 u_sram (
      .clk   (clk),
      .req   (sram_req[bank]),
      .rdata (sram_rdata[bank])
    );
  end

endmodule
