// Always-on controller

module rce_aon #(
  parameter int LANES = 4
) (
  input  logic        aclk,
  input  logic        axil_aresetn,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [7:0]  axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [7:0]  axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  input  logic        pwr_req,
  output logic        pwr_ack,
  output logic        irq,

  output logic        cfg_enable,
  output logic [1:0]  cfg_streams,
  output logic [1:0]  cfg_window,
  output logic        cfg_frame_tlast,
  output logic        abort_req,
  output logic        stop_req,

  input  logic        busy,
  input  logic        quiet,
  input  logic        evt_start,
  input  logic        evt_done,
  input  logic        evt_abort,
  input  logic        evt_frame_error,
  input  logic        abort_last,

  output logic        dom_clamp_n,
  output logic        dom_rst_n,
  output logic        dom_clk_en
);

  // Register offsets (word index)
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_CONFIG = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h05;

  localparam logic [31:0] ID_VALUE = 32'h5243_4502;
  localparam logic [3:0] LANE_GROUPS = 4'(LANES / 2);

  // Power sequencer states
  typedef enum logic [3:0] {
    SEQ_ON = 4'd0,
    SEQ_STOPPING = 4'd1,
    SEQ_CLAMPED = 4'd2,
    SEQ_RESET = 4'd3,
    SEQ_CLOCK_OFF = 4'd4,
    SEQ_OFF = 4'd5,
    SEQ_WAKE = 4'd6,
    SEQ_OPEN = 4'd7,
    SEQ_RELEASE = 4'd8
  } seq_state_t;

  // Core status

  logic busy_q;
  logic evt_start_q;
  logic evt_done_q;
  logic evt_abort_q;
  logic evt_frame_error_q;
  logic abort_last_q;

  // Register core outputs before use, so that every path from clk ends on a flop
  always_ff @(posedge aclk) begin
    if (!axil_aresetn) begin
      busy_q <= 1'b0;
      evt_start_q <= 1'b0;
      evt_done_q <= 1'b0;
      evt_abort_q <= 1'b0;
      evt_frame_error_q <= 1'b0;
      abort_last_q <= 1'b0;
    end else begin
      busy_q <= busy;
      evt_start_q <= evt_start;
      evt_done_q <= evt_done;
      evt_abort_q <= evt_abort;
      evt_frame_error_q <= evt_frame_error;
      abort_last_q <= abort_last;
    end
  end

  // Write channel

  logic       aw_ready_q;
  logic       aw_held_q;
  logic [5:0] aw_index_q;
  logic       w_ready_q;
  logic       w_held_q;
  logic [4:0] w_data_q;
  logic       w_strobe_q;
  logic       b_valid_q;

  logic aw_handshake;
  logic w_handshake;
  logic write_go;
  logic aw_held_next;
  logic w_held_next;
  logic b_valid_next;

  assign aw_handshake = axil_awvalid & aw_ready_q;
  assign w_handshake = axil_wvalid & w_ready_q;
  assign write_go = aw_held_q & w_held_q;

  assign aw_held_next = (aw_held_q & ~write_go) | aw_handshake;
  assign w_held_next = (w_held_q & ~write_go) | w_handshake;
  assign b_valid_next = write_go | (b_valid_q & ~axil_bready);

  // Hold address and data until both halves of the write are in
  always_ff @(posedge aclk) begin
    if (!axil_aresetn) begin
      aw_ready_q <= 1'b0;
      aw_held_q <= 1'b0;
      aw_index_q <= '0;
      w_ready_q <= 1'b0;
      w_held_q <= 1'b0;
      w_data_q <= '0;
      w_strobe_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      aw_ready_q <= ~aw_held_next & ~b_valid_next;
      aw_held_q <= aw_held_next;
      w_ready_q <= ~w_held_next & ~b_valid_next;
      w_held_q <= w_held_next;
      b_valid_q <= b_valid_next;
      if (aw_handshake) begin
        aw_index_q <= axil_awaddr[7:2];
      end
      if (w_handshake) begin
        w_data_q <= axil_wdata[4:0];
        w_strobe_q <= axil_wstrb[0];
      end
    end
  end

  // Decode the write (every writable field is in byte 0)
  logic write_byte0;
  logic write_ctrl;
  logic write_config;
  logic write_irq_enable;
  logic write_irq_status;

  assign write_byte0 = write_go & w_strobe_q;
  assign write_ctrl = write_byte0 & (aw_index_q == REG_CTRL);
  assign write_config = write_byte0 & (aw_index_q == REG_CONFIG);
  assign write_irq_enable = write_byte0 & (aw_index_q == REG_IRQ_ENABLE);
  assign write_irq_status = write_byte0 & (aw_index_q == REG_IRQ_STATUS);

  // Register file

  logic        ctrl_enable_q;
  logic        abort_req_q;
  logic [1:0]  config_streams_q;
  logic [1:0]  config_window_q;
  logic        config_frame_tlast_q;
  logic [2:0]  irq_enable_q;
  logic [2:0]  irq_status_q;
  logic        aborted_q;
  logic [15:0] estimates_q;
  logic        irq_q;

  logic [2:0] irq_events;
  logic [2:0] irq_clear;
  logic [2:0] irq_enable_next;
  logic [2:0] irq_status_next;

  assign irq_events = {evt_frame_error_q, evt_abort_q, evt_done_q};
  assign irq_clear = write_irq_status ? w_data_q[2:0] : 3'b000;
  assign irq_enable_next = write_irq_enable ? w_data_q[2:0] : irq_enable_q;

  // Let an event win over a write-1-to-clear of its own bit
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_events;

  always_ff @(posedge aclk) begin
    if (!axil_aresetn) begin
      ctrl_enable_q <= 1'b0;
      abort_req_q <= 1'b0;
      config_streams_q <= 2'd3;
      config_window_q <= 2'd2;
      config_frame_tlast_q <= 1'b0;
      irq_enable_q <= 3'b000;
      irq_status_q <= 3'b000;
      irq_q <= 1'b0;
    end else begin
      abort_req_q <= write_ctrl & w_data_q[1];
      if (write_ctrl) begin
        ctrl_enable_q <= w_data_q[0];
      end
      if (write_config) begin
        config_streams_q <= w_data_q[1:0];
        config_window_q <= w_data_q[3:2];
        config_frame_tlast_q <= w_data_q[4];
      end
      irq_enable_q <= irq_enable_next;
      irq_status_q <= irq_status_next;
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  // Track aborts and completed estimates
  always_ff @(posedge aclk) begin
    if (!axil_aresetn) begin
      aborted_q <= 1'b0;
      estimates_q <= '0;
    end else begin
      // A start and an abort can reach one edge in either order; the core
      // says which of the two came last
      if (evt_abort_q || evt_start_q) begin
        aborted_q <= abort_last_q;
      end
      if (evt_done_q) begin
        estimates_q <= estimates_q + 16'd1;
      end
    end
  end

  // Read channel

  logic        ar_ready_q;
  logic        read_pending_q;
  logic [5:0]  ar_index_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic        pwr_ack_q;

  logic        ar_handshake;
  logic        r_valid_next;
  logic [31:0] read_value;

  assign ar_handshake = axil_arvalid & ar_ready_q;
  assign r_valid_next = read_pending_q | (r_valid_q & ~axil_rready);

  // Select the addressed register
  always_comb begin
    case (ar_index_q)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {31'd0, ctrl_enable_q};
      REG_CONFIG: read_value = {27'd0, config_frame_tlast_q, config_window_q, config_streams_q};
      REG_STATUS: read_value = {estimates_q, 8'd0, LANE_GROUPS, irq_status_q[2], aborted_q, pwr_ack_q, busy_q};
      REG_IRQ_ENABLE: read_value = {29'd0, irq_enable_q};
      REG_IRQ_STATUS: read_value = {29'd0, irq_status_q};
      default: read_value = 32'd0;
    endcase
  end

  // Sample the register one cycle after the address is taken
  always_ff @(posedge aclk) begin
    if (!axil_aresetn) begin
      ar_ready_q <= 1'b0;
      read_pending_q <= 1'b0;
      ar_index_q <= '0;
      r_valid_q <= 1'b0;
      r_data_q <= '0;
    end else begin
      ar_ready_q <= ~ar_handshake & ~r_valid_next;
      read_pending_q <= ar_handshake;
      r_valid_q <= r_valid_next;
      if (ar_handshake) begin
        ar_index_q <= axil_araddr[7:2];
      end
      if (read_pending_q) begin
        r_data_q <= read_value;
      end
    end
  end

  // Power sequencer

  seq_state_t seq_state_q;
  seq_state_t seq_state_next;
  logic [2:0] wake_count_q;
  logic       stop_req_q;
  logic       pwr_req_q;
  logic       quiet_q;
  logic       seq_init;

  logic pwr_clamp_n_q;
  logic pwr_rst_n_q;
  logic pwr_clk_en_q;
  logic clamp_n_next;
  logic dom_rst_n_next;
  logic clk_en_next;

  // Initialise only when both resets are low in the same cycle
  assign seq_init = ~axil_aresetn & ~rst_n;

  // Sample the request and the core's quiet flag
  always_ff @(posedge aclk) begin
    pwr_req_q <= pwr_req;
  end

  always_ff @(posedge aclk) begin
    if (seq_init) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= quiet;
    end
  end

  // Step through power-down and power-up, one change per cycle
  always_comb begin
    seq_state_next = seq_state_q;
    clamp_n_next = pwr_clamp_n_q;
    dom_rst_n_next = pwr_rst_n_q;
    clk_en_next = pwr_clk_en_q;
    case (seq_state_q)
      SEQ_ON: begin
        if (pwr_req_q) begin
          seq_state_next = SEQ_STOPPING;
        end
      end
      SEQ_STOPPING: begin
        if (quiet_q) begin
          seq_state_next = SEQ_CLAMPED;
          clamp_n_next = 1'b0;
        end
      end
      SEQ_CLAMPED: begin
        seq_state_next = SEQ_RESET;
        dom_rst_n_next = 1'b0;
      end
      SEQ_RESET: begin
        seq_state_next = SEQ_CLOCK_OFF;
        clk_en_next = 1'b0;
      end
      SEQ_CLOCK_OFF: begin
        seq_state_next = SEQ_OFF;
      end
      SEQ_OFF: begin
        if (!pwr_req_q) begin
          seq_state_next = SEQ_WAKE;
          clk_en_next = 1'b1;
        end
      end
      SEQ_WAKE: begin
        if (wake_count_q == 3'd7) begin
          seq_state_next = SEQ_OPEN;
          clamp_n_next = 1'b1;
        end
      end
      SEQ_OPEN: begin
        seq_state_next = SEQ_RELEASE;
        dom_rst_n_next = 1'b1;
      end
      SEQ_RELEASE: begin
        seq_state_next = SEQ_ON;
      end
      default: begin
        seq_state_next = SEQ_OFF;
      end
    endcase
  end

  // Advance sequencer, ack and stop request
  always_ff @(posedge aclk) begin
    if (seq_init) begin
      seq_state_q <= SEQ_OFF;
      wake_count_q <= '0;
      stop_req_q <= 1'b1;
      pwr_ack_q <= 1'b1;
    end else begin
      seq_state_q <= seq_state_next;
      if (seq_state_q == SEQ_WAKE) begin
        wake_count_q <= wake_count_q + 3'd1;
      end else begin
        wake_count_q <= '0;
      end
      if (seq_state_next == SEQ_STOPPING) begin
        stop_req_q <= 1'b1;
      end else if (seq_state_next == SEQ_WAKE) begin
        stop_req_q <= 1'b0;
      end
      if (seq_state_next == SEQ_OFF) begin
        pwr_ack_q <= 1'b1;
      end else if (seq_state_next == SEQ_ON) begin
        pwr_ack_q <= 1'b0;
      end
    end
  end

  // Update the power-control registers, which stay out of every scan chain.
  // They hold while test_mode is high, even through reset, because a shift or a
  // test reset must neither open the clamps onto an unpowered domain nor reset
  // or stop a domain under test.
  always_ff @(posedge aclk) begin
    if (!test_mode) begin
      if (seq_init) begin
        pwr_clamp_n_q <= 1'b0;
        pwr_rst_n_q <= 1'b0;
        pwr_clk_en_q <= 1'b0;
      end else begin
        pwr_clamp_n_q <= clamp_n_next;
        pwr_rst_n_q <= dom_rst_n_next;
        pwr_clk_en_q <= clk_en_next;
      end
    end
  end

  // Drive outputs

  // Gate ready and valid with the reset port so that no transfer is taken in
  // the first reset cycle, before the synchronous reset has cleared the flops.
  // The gates are fast kit cells of their own, because the path from the reset
  // port to these outputs has only the 178 ps left between the two port budgets.
  logic [4:0] handshake_q;
  logic [4:0] handshake_gated;

  assign handshake_q = {r_valid_q, ar_ready_q, b_valid_q, w_ready_q, aw_ready_q};

  for (genvar index = 0; index < 5; index++) begin : g_reset_gate
    AND2x4_ASAP7_75t_L u_gate (
      .A (handshake_q[index]),
      .B (axil_aresetn),
      .Y (handshake_gated[index])
    );
  end

  assign axil_awready = handshake_gated[0];
  assign axil_wready = handshake_gated[1];
  assign axil_bvalid = handshake_gated[2];
  assign axil_arready = handshake_gated[3];
  assign axil_rvalid = handshake_gated[4];
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;
  assign axil_rdata = r_data_q;

  assign pwr_ack = pwr_ack_q;
  assign irq = irq_q;

  assign cfg_enable = ctrl_enable_q;
  assign cfg_streams = config_streams_q;
  assign cfg_window = config_window_q;
  assign cfg_frame_tlast = config_frame_tlast_q;
  assign abort_req = abort_req_q;
  assign stop_req = stop_req_q;

  assign dom_clamp_n = pwr_clamp_n_q;
  assign dom_rst_n = pwr_rst_n_q;
  assign dom_clk_en = pwr_clk_en_q;

endmodule
