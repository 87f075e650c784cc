// umbrine_rce top-level testbench

`timescale 1ns / 1ps

module umbrine_rce_tb;

  // Butterfly lanes of the dut, which keeps its own default unless the build sets RCE_TB_LANES
`ifdef RCE_TB_LANES
  localparam int LANES = `RCE_TB_LANES;
`else
  localparam int LANES = 4;
`endif

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_CONFIG = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h5243_4502;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_000B;
  localparam logic [31:0] CONFIG_FRAME_TLAST = 32'h0000_0010;
  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_ABORT = 32'h0000_0003;
  localparam logic [3:0] LANE_GROUPS = 4'(LANES / 2);
  localparam int IRQ_ABORT = 1;
  localparam int IRQ_FRAME_ERROR = 2;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_POWERED_DOWN = 1;
  localparam int STATUS_ABORTED = 2;

  // Case file layout
  localparam int CASE_WORDS = 3088;
  localparam int TONE_BASE = 'h10;
  localparam int TAP_BASE = 'h410;
  localparam int MAX_CASES = 6;
  localparam logic [31:0] CASE_MAGIC = 32'h5243_4543;
  localparam logic [15:0] NO_PEAK = 16'hFFFF;

  // Bench limits
  // A stop request crosses from aclk and is registered in the core, so new beats may start for this many clk cycles
  localparam longint STOP_LATENCY = 10;
  // The order rules fix the last data beat at this clk edge after the ABORT write's address and data are in:
  // two edges until the write takes effect, one cycle in which a beat can still be offered, and its transfer
  localparam longint ABORT_LAST_BEAT = 4;
  localparam longint LATENCY_GOAL = 11000;
  // Two and eight lanes are held to their exact latency, four to the goal
  localparam longint LATENCY_EXACT = LANES == 2 ? 19763 : LANES == 8 ? 7256 : 0;
  localparam int ESTIMATE_TIMEOUT = 60000;
  localparam int MAX_ERRORS = 40;
  // Background drivers act 10 ps after the falling edge, so a test acting on the edge itself goes first
  localparam real DRIVE_SKEW = 0.01;

  // Ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_aresetn = 1'b0;
  logic tone_tvalid = 1'b0;
  logic tone_tready;
  logic [95:0] tone_tdata = '0;
  logic tone_tlast = 1'b0;
  logic [0:0] tone_tuser = '0;
  logic tap_tvalid;
  logic tap_tready = 1'b0;
  logic [127:0] tap_tdata;
  logic tap_tlast;
  logic [18:0] tap_tuser;
  logic [7:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [7:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic pwr_req = 1'b0;
  logic pwr_ack;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

`ifdef RCE_TB_LANES
  umbrine_rce #(
    .LANES(LANES)
  ) dut (
`else
  umbrine_rce dut (
`endif
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .axil_aresetn(axil_aresetn),
    .tone_tvalid(tone_tvalid),
    .tone_tready(tone_tready),
    .tone_tdata(tone_tdata),
    .tone_tlast(tone_tlast),
    .tone_tuser(tone_tuser),
    .tap_tvalid(tap_tvalid),
    .tap_tready(tap_tready),
    .tap_tdata(tap_tdata),
    .tap_tlast(tap_tlast),
    .tap_tuser(tap_tuser),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;
  longint edge_count = 0;
  longint watchdog_edges = 250000;
  real period_ns = 0.8889;

  // Clocks with aligned rising edges, aclk at half rate
  initial begin : clock_generator
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      aclk = ~aclk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Reporting
  int tap_protocol_errors;
  int tone_protocol_errors;
  int tap_packets;
  int tap_aborted_packets;
  int tone_packets;
  int tone_aborted_packets;

  function automatic void note(string text);
    $display("%12.3f ns  %s", $realtime, text);
  endfunction

  function automatic void finish_bench();
    int total;
    total = errors + tap_protocol_errors + tone_protocol_errors;
    note($sformatf("%s: %0d errors, %0d tap packets, %0d closed by abort", test_name, total,
                   tap_packets, tap_aborted_packets));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void error(string text);
    errors = errors + 1;
    $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, text);
    if (errors >= MAX_ERRORS) begin
      note("too many errors, stopping");
      finish_bench();
    end
  endfunction

  // Case files
  logic [127:0] case_mem [MAX_CASES][CASE_WORDS];
  logic [127:0] load_buffer [CASE_WORDS];
  string case_name [MAX_CASES];
  int case_count = 0;

  function automatic int load_case(string name);
    string path;
    int slot;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) begin
      load_buffer[i] = '0;
    end
    $readmemh(path, load_buffer);
    if (load_buffer[0][127:96] != CASE_MAGIC || case_count == MAX_CASES) begin
      error($sformatf("cannot load %s", path));
      finish_bench();
    end
    slot = case_count;
    case_count = case_count + 1;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[slot][i] = load_buffer[i];
    end
    case_name[slot] = name;
    return slot;
  endfunction

  function automatic logic [31:0] case_config(int slot);
    return {28'd0, case_mem[slot][0][3:0]};
  endfunction

  function automatic int case_beats(int slot);
    return 256 * int'(case_mem[slot][0][6:4]);
  endfunction

  function automatic logic [15:0] case_exponents(int slot, int chain);
    return case_mem[slot][1][16 * chain +: 16];
  endfunction

  function automatic logic [15:0] case_peak(int slot, int chain, int stream);
    return case_mem[slot][2 + chain / 2][16 * (4 * (chain % 2) + stream) +: 16];
  endfunction

  // Tone source
  typedef struct packed {
    logic mark;
    logic last;
    logic [95:0] data;
  } tone_beat_t;

  tone_beat_t tone_queue[$];
  bit tone_fire = 1'b0;
  int tone_gap_percent = 0;
  bit tlast_per_frame = 1'b0;
  bit tone_flush_in_reset = 1'b1;
  longint tones_accepted = 0;
  longint last_tone_edge = 0;

  always @(negedge clk) begin
    #(DRIVE_SKEW);
    if (tone_fire) begin
      tone_fire = 1'b0;
      tone_tvalid = 1'b0;
      if (tone_queue.size() != 0) begin
        void'(tone_queue.pop_front());
      end
    end

    // The source shares the datapath reset
    if (tone_flush_in_reset && !rst_n) begin
      tone_queue.delete();
      tone_tvalid = 1'b0;
    end

    if (!tone_tvalid && tone_queue.size() != 0 && $urandom_range(99, 0) >= tone_gap_percent) begin
      tone_tvalid = 1'b1;
      {tone_tuser, tone_tlast, tone_tdata} = tone_queue[0];
    end
  end

  function automatic void queue_beat(logic [95:0] data, logic last, logic mark);
    tone_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.mark = mark;
    tone_queue.push_back(beat);
  endfunction

  function automatic void queue_frame(int slot, int first = 0, int count = -1, int extra_last = -1,
                                      int missing_last = -1);
    int stop;
    stop = count < 0 ? case_beats(slot) : first + count;
    for (int beat = first; beat < stop; beat++) begin
      queue_beat(case_mem[slot][TONE_BASE + beat][95:0],
                 ((tlast_per_frame ? beat == case_beats(slot) - 1 : beat % 256 == 255) && beat != missing_last)
                 || beat == extra_last, beat == 0);
    end
  endfunction

  // Tap sink
  int tap_ready_percent = 100;
  bit tap_pattern = 1'b0;
  bit tap_hold = 1'b0;
  longint tap_release_edge = 0;
  int long_stall = 0;

  always @(negedge clk) begin
    #(DRIVE_SKEW);
    if (tap_pattern && edge_count % 300 == 0) begin
      case ($urandom_range(4, 0))
        0: tap_ready_percent = 5;
        1: tap_ready_percent = 30;
        2: tap_ready_percent = 60;
        3: tap_ready_percent = 95;
        default: tap_ready_percent = 100;
      endcase
      long_stall = $urandom_range(3, 0) == 0 ? $urandom_range(80, 10) : 0;
    end
    if (tap_hold && tap_release_edge != 0 && edge_count + 1 >= tap_release_edge) begin
      tap_hold = 1'b0;
      tap_release_edge = 0;
    end
    if (tap_hold) begin
      tap_tready = 1'b0;
    end else if (long_stall > 0) begin
      long_stall = long_stall - 1;
      tap_tready = 1'b0;
    end else begin
      tap_tready = $urandom_range(99, 0) < tap_ready_percent;
    end
  end

  // Stream protocol on both streams
  rce_stream_checker #(
    .NAME("tap"),
    .DATA_WIDTH(128),
    .USER_WIDTH(19),
    .PACKET_BEATS(512),
    .ABORT_BIT(18)
  ) tap_checker (
    .clk(clk),
    .enable(checks_on),
    .flush(!rst_n),
    .tvalid(tap_tvalid),
    .tready(tap_tready),
    .tdata(tap_tdata),
    .tlast(tap_tlast),
    .tuser(tap_tuser),
    .errors(tap_protocol_errors),
    .packets(tap_packets),
    .aborted_packets(tap_aborted_packets)
  );

  rce_stream_checker #(
    .NAME("tone"),
    .DATA_WIDTH(96),
    .USER_WIDTH(1),
    .PACKET_BEATS(0),
    .ABORT_BIT(-1)
  ) tone_checker (
    .clk(clk),
    .enable(checks_on),
    .flush(!rst_n && tone_flush_in_reset),
    .tvalid(tone_tvalid),
    .tready(tone_tready),
    .tdata(tone_tdata),
    .tlast(tone_tlast),
    .tuser(tone_tuser),
    .errors(tone_protocol_errors),
    .packets(tone_packets),
    .aborted_packets(tone_aborted_packets)
  );

  // Tap scoreboard
  int expected_slot = -1;
  bit taps_expected = 1'b0;
  int expected_chain = 0;
  int expected_tap = 0;
  int taps_compared = 0;
  int taps_mismatched = 0;
  longint estimates_seen = 0;
  longint abort_beats = 0;
  bit abort_expected = 1'b0;
  longint stop_edge = 0;
  int stop_data_beats = 0;
  int stall_beat = -1;
  longint last_data_edge = 0;
  longint last_tap_edge = 0;
  longint tones_at_last_tap = 0;
  longint abort_beat_edge = 0;
  realtime first_tap_time = 0.0;
  realtime chain1_end_time = 0.0;
  longint peak_power [4];
  int peak_tap [4];

  function automatic void arm(int slot);
    expected_slot = slot;
    taps_expected = 1'b1;
    expected_chain = 0;
    expected_tap = 0;
    taps_compared = 0;
    taps_mismatched = 0;
    abort_expected = 1'b0;
    stop_edge = 0;
    stop_data_beats = 0;
  endfunction

  function automatic void tap_abort_beat();
    if (!abort_expected) begin
      error("abort beat with no abort or power-down request");
    end
    if (!taps_expected || expected_tap == 0) begin
      error("abort beat with no tap packet open");
    end
    if (!tap_tlast || tap_tdata != '0 || tap_tuser[17:2] != '0) begin
      error($sformatf("abort beat carries tlast %b, data %032h, tuser %05h", tap_tlast, tap_tdata, tap_tuser));
    end
    if (taps_expected && int'(tap_tuser[1:0]) != expected_chain) begin
      error($sformatf("abort beat names chain %0d during chain %0d", tap_tuser[1:0], expected_chain));
    end
    abort_beats = abort_beats + 1;
    abort_beat_edge = edge_count;
    taps_expected = 1'b0;
  endfunction

  function automatic void tap_data_beat();
    logic [127:0] expected;
    logic [15:0] exponents;
    longint real_part;
    longint imag_part;
    longint power;

    last_data_edge = edge_count;
    if (stop_edge != 0 && edge_count > stop_edge + STOP_LATENCY) begin
      stop_data_beats = stop_data_beats + 1;
      if (stop_data_beats == 2) begin
        error("more than the pending tap beat was sent after the stop request");
      end
    end
    if (!taps_expected) begin
      error($sformatf("tap beat of chain %0d with no estimate in progress", tap_tuser[1:0]));
      return;
    end
    if (int'(tap_tuser[1:0]) != expected_chain || tap_tlast != (expected_tap == 511)) begin
      error($sformatf("tap beat with chain %0d, tlast %b where chain %0d tap %0d was due",
                      tap_tuser[1:0], tap_tlast, expected_chain, expected_tap));
    end

    // Compare with the model
    if (expected_slot >= 0) begin
      expected = case_mem[expected_slot][TAP_BASE + 512 * expected_chain + expected_tap];
      exponents = case_exponents(expected_slot, expected_chain);
      taps_compared = taps_compared + 1;
      if (tap_tdata != expected || tap_tuser[17:2] != exponents) begin
        taps_mismatched = taps_mismatched + 1;
        if (taps_mismatched <= 4) begin
          error($sformatf("%s chain %0d tap %0d: got %032h exponents %04h, model %032h exponents %04h",
                          case_name[expected_slot], expected_chain, expected_tap, tap_tdata, tap_tuser[17:2], expected,
                          exponents));
        end
      end

      // Track the strongest tap of each stream
      for (int stream = 0; stream < 4; stream++) begin
        real_part = longint'($signed(tap_tdata[32 * stream +: 16]));
        imag_part = longint'($signed(tap_tdata[32 * stream + 16 +: 16]));
        power = real_part * real_part + imag_part * imag_part;
        if (expected_tap == 0 || power > peak_power[stream]) begin
          peak_power[stream] = power;
          peak_tap[stream] = expected_tap;
        end
      end
      if (expected_tap == 511) begin
        for (int stream = 0; stream < 4; stream++) begin
          if (case_peak(expected_slot, expected_chain, stream) != NO_PEAK
              && peak_tap[stream] != int'(case_peak(expected_slot, expected_chain, stream))) begin
            error($sformatf("%s chain %0d stream %0d: strongest tap %0d, expected %0d", case_name[expected_slot],
                            expected_chain, stream, peak_tap[stream], case_peak(expected_slot, expected_chain, stream)));
          end
        end
      end
    end

    // Mark the overlap window and the end of the estimate
    if (expected_chain == 0 && expected_tap == 0) begin
      first_tap_time = $realtime;
    end
    if (expected_chain == 1 && expected_tap == 511) begin
      chain1_end_time = $realtime;
    end

    // Hold tap_tready low from a chosen beat on
    if (stall_beat >= 0 && 512 * expected_chain + expected_tap + 1 == stall_beat) begin
      tap_hold = 1'b1;
      stall_beat = -1;
    end

    if (expected_tap == 511) begin
      expected_tap = 0;
      if (expected_chain == 3) begin
        expected_chain = 0;
        taps_expected = 1'b0;
        estimates_seen = estimates_seen + 1;
        last_tap_edge = edge_count;
        tones_at_last_tap = tones_accepted;
      end else begin
        expected_chain = expected_chain + 1;
      end
    end else begin
      expected_tap = expected_tap + 1;
    end
  endfunction

  // Core clock monitor
  int reset_edges = 0;
  longint stop_edges = 0;
  bit reset_reported = 1'b0;
  bit clamp_reported = 1'b0;
  bit open_reported = 1'b0;

  always @(posedge clk) begin
    clk_monitor();
  end

  function automatic void clk_monitor();
    reset_edges = rst_n ? 0 : reset_edges + 1;
    stop_edges = pwr_req && !pwr_ack ? stop_edges + 1 : 0;
    if (stop_edges == 1 && stop_edge == 0) begin
      stop_edge = edge_count;
    end
    if (edge_count > watchdog_edges) begin
      error("watchdog expired");
      finish_bench();
    end

    // Count tone handshakes
    if (tone_tvalid && tone_tready) begin
      tone_fire = 1'b1;
      tones_accepted = tones_accepted + 1;
      last_tone_edge = edge_count;
      if (checks_on && stop_edges > STOP_LATENCY) begin
        error("tone beat accepted after the power-down request");
      end
    end
    if (!checks_on) begin
      return;
    end

    // Check nothing is offered behind a datapath reset; the core registers rst_n once, so allow two edges
    if (reset_edges >= 3 && (tone_tready || tap_tvalid)) begin
      if (!reset_reported) begin
        error("tone_tready or tap_tvalid high with rst_n low for three cycles");
      end
      reset_reported = 1'b1;
    end else begin
      reset_reported = 1'b0;
    end

    // Check the clamps while acknowledged, except in test mode, where the clamp enable holds its value
    if (pwr_ack && !test_mode && (tone_tready || tap_tvalid || tap_tlast || tap_tdata != '0 || tap_tuser != '0
                    || scan_out[7:0] != '0)) begin
      if (!clamp_reported) begin
        error("switched-domain output not zero while pwr_ack is high");
      end
      clamp_reported = 1'b1;
    end else begin
      clamp_reported = 1'b0;
    end
    if (pwr_ack && taps_expected && expected_tap != 0) begin
      if (!open_reported) begin
        error("pwr_ack high with a tap packet open");
      end
      open_reported = 1'b1;
    end else begin
      open_reported = 1'b0;
    end

    // Score tap handshakes
    if (tap_tvalid && tap_tready) begin
      if (tap_tuser[18]) begin
        tap_abort_beat();
      end else begin
        tap_data_beat();
      end
    end
    if (reset_edges >= 3) begin
      taps_expected = 1'b0;
    end
  endfunction

  // Register clock monitor
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit b_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit r_fire = 1'b0;
  bit axi_in_reset = 1'b0;
  logic [31:0] rdata_seen = '0;
  longint last_aw_edge = 0;
  longint last_w_edge = 0;
  longint last_write_edge = 0;
  bit write_address_held = 1'b0;
  bit write_data_held = 1'b0;
  bit read_address_held = 1'b0;
  bit b_stalled = 1'b0;
  bit r_stalled = 1'b0;
  logic [1:0] b_stalled_resp = '0;
  logic [33:0] r_stalled_beat = '0;
  int aresetn_edges = 0;
  bit axi_reset_reported = 1'b0;
  bit ack_previous = 1'b0;
  bit request_seen = 1'b0;
  bit release_seen = 1'b0;
  bit both_resets_seen = 1'b0;
  longint ack_rise_edge = 0;

  always @(posedge aclk) begin
    aclk_monitor();
  end

  function automatic void power_monitor();
    if (pwr_req) begin
      request_seen = 1'b1;
    end else begin
      release_seen = 1'b1;
    end
    if (!axil_aresetn && !rst_n) begin
      both_resets_seen = 1'b1;
    end
    if (pwr_ack && !ack_previous) begin
      if (checks_on && !request_seen && !both_resets_seen) begin
        error("pwr_ack rose with pwr_req low and no reset of both domains");
      end
      release_seen = !pwr_req;
      ack_rise_edge = edge_count;
    end
    if (!pwr_ack && ack_previous) begin
      if (checks_on && !release_seen) begin
        error("pwr_ack fell while pwr_req stayed high");
      end
      request_seen = pwr_req;
      both_resets_seen = 1'b0;
    end
    ack_previous = pwr_ack;
  endfunction

  function automatic void aclk_monitor();
    aresetn_edges = axil_aresetn ? 0 : aresetn_edges + 1;
    axi_in_reset = !axil_aresetn;
    aw_fire = axil_awvalid && axil_awready;
    w_fire = axil_wvalid && axil_wready;
    b_fire = axil_bvalid && axil_bready;
    ar_fire = axil_arvalid && axil_arready;
    r_fire = axil_rvalid && axil_rready;
    rdata_seen = axil_rdata;
    if (aw_fire) begin
      last_aw_edge = edge_count;
    end
    if (w_fire) begin
      last_w_edge = edge_count;
    end
    if (aw_fire || w_fire) begin
      last_write_edge = last_aw_edge > last_w_edge ? last_aw_edge : last_w_edge;
    end
    power_monitor();
    if (!checks_on) begin
      return;
    end

    // Check nothing is offered in reset
    if (aresetn_edges >= 2 && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid)) begin
      if (!axi_reset_reported) begin
        error("AXI4-Lite ready or valid high during axil_aresetn");
      end
      axi_reset_reported = 1'b1;
    end else begin
      axi_reset_reported = 1'b0;
    end
    if (!axil_aresetn) begin
      write_address_held = 1'b0;
      write_data_held = 1'b0;
      read_address_held = 1'b0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      return;
    end

    // Check responses are held until accepted
    if (b_stalled && (!axil_bvalid || axil_bresp != b_stalled_resp)) begin
      error("write response changed before bready");
    end
    if (r_stalled && (!axil_rvalid || {axil_rresp, axil_rdata} != r_stalled_beat)) begin
      error("read response changed before rready");
    end

    // Check one transfer per direction is outstanding
    if (write_address_held && axil_awready) begin
      error("awready high while a write response is pending");
    end
    if (write_data_held && axil_wready) begin
      error("wready high while a write response is pending");
    end
    if (read_address_held && axil_arready) begin
      error("arready high while a read response is pending");
    end
    if (axil_bvalid && !(write_address_held && write_data_held)) begin
      error("bvalid before the write address and data were accepted");
    end
    if (axil_rvalid && !read_address_held) begin
      error("rvalid before the read address was accepted");
    end
    if (b_fire && axil_bresp != 2'b00) begin
      error($sformatf("bresp %0d", axil_bresp));
    end
    if (r_fire && axil_rresp != 2'b00) begin
      error($sformatf("rresp %0d", axil_rresp));
    end

    if (aw_fire) begin
      write_address_held = 1'b1;
    end
    if (w_fire) begin
      write_data_held = 1'b1;
    end

    // Take an ABORT write as the stop request once address and data are in
    if ((aw_fire || w_fire) && write_address_held && write_data_held && axil_awaddr == REG_CTRL
        && axil_wstrb[0] && axil_wdata[1] && stop_edge == 0) begin
      stop_edge = edge_count;
    end
    if (b_fire) begin
      write_address_held = 1'b0;
      write_data_held = 1'b0;
    end
    if (ar_fire) begin
      read_address_held = 1'b1;
    end
    if (r_fire) begin
      read_address_held = 1'b0;
    end
    b_stalled = axil_bvalid && !axil_bready;
    b_stalled_resp = axil_bresp;
    r_stalled = axil_rvalid && !axil_rready;
    r_stalled_beat = {axil_rresp, axil_rdata};
  endfunction

  // Waits
  task automatic clk_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Step to the drive point of the next aclk cycle
  task automatic aclk_step();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic aclk_wait(input int cycles);
    repeat (cycles) aclk_step();
  endtask

  // AXI4-Lite master
  int axi_ready_delay = 0;

  task automatic axi_write_begin(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    axil_bready = axi_ready_delay == 0;
  endtask

  task automatic axi_write_end(output bit completed);
    int steps;
    int ready_wait;
    bit address_done;
    bit data_done;
    steps = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    ready_wait = axi_ready_delay == 0 ? 0 : $urandom_range(axi_ready_delay, 0);
    completed = 1'b0;
    forever begin
      aclk_step();
      steps = steps + 1;
      if (axi_in_reset) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        return;
      end
      if (aw_fire) begin
        axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (w_fire) begin
        axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (b_fire) begin
        axil_bready = 1'b0;
        completed = 1'b1;
        return;
      end
      if (address_done && data_done) begin
        if (ready_wait > 0) begin
          ready_wait = ready_wait - 1;
        end else begin
          axil_bready = 1'b1;
        end
      end
      if (steps > 100) begin
        error($sformatf("write to %02h not answered", axil_awaddr));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read_begin(input logic [7:0] address);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = axi_ready_delay == 0;
  endtask

  task automatic axi_read_end(output logic [31:0] data, output bit completed);
    int steps;
    int ready_wait;
    bit address_done;
    steps = 0;
    address_done = 1'b0;
    ready_wait = axi_ready_delay == 0 ? 0 : $urandom_range(axi_ready_delay, 0);
    completed = 1'b0;
    data = '0;
    forever begin
      aclk_step();
      steps = steps + 1;
      if (axi_in_reset) begin
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        return;
      end
      if (ar_fire) begin
        axil_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (r_fire) begin
        axil_rready = 1'b0;
        data = rdata_seen;
        completed = 1'b1;
        return;
      end
      if (address_done) begin
        if (ready_wait > 0) begin
          ready_wait = ready_wait - 1;
        end else begin
          axil_rready = 1'b1;
        end
      end
      if (steps > 100) begin
        error($sformatf("read of %02h not answered", axil_araddr));
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        return;
      end
    end
  endtask

  // Register accesses, served by one process per direction
  bit write_request = 1'b0;
  bit write_now = 1'b0;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  bit write_completed = 1'b0;
  bit read_request = 1'b0;
  bit read_now = 1'b0;
  bit read_check = 1'b0;
  logic [7:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [31:0] read_expected = '0;
  logic [31:0] read_mask = '0;
  string read_what = "";
  bit read_completed = 1'b0;

  initial begin : write_master
    forever begin
      wait (write_request);
      if (!write_now) begin
        aclk_step();
      end
      axi_write_begin(write_address, write_data, write_strobe);
      axi_write_end(write_completed);
      if (!write_completed && !axi_in_reset) begin
        error($sformatf("write of %08h to %02h did not complete", write_data, write_address));
      end
      write_request = 1'b0;
    end
  end

  initial begin : read_master
    forever begin
      wait (read_request);
      if (!read_now) begin
        aclk_step();
      end
      axi_read_begin(read_address);
      axi_read_end(read_data, read_completed);
      if (!read_completed && !axi_in_reset) begin
        error($sformatf("read of %02h did not complete", read_address));
      end
      if (read_check && (read_data & read_mask) != (read_expected & read_mask)) begin
        error($sformatf("%s: %02h reads %08h, expected %08h (mask %08h)", read_what, read_address, read_data,
                        read_expected, read_mask));
      end
      read_request = 1'b0;
    end
  end

  // Offer a write; with now set the caller stands at a drive point
  task automatic start_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                             input bit now = 1'b0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_now = now;
    write_request = 1'b1;
  endtask

  task automatic finish_write();
    wait (!write_request);
  endtask

  task automatic start_read(input logic [7:0] address, input bit now = 1'b0, input bit check = 1'b0,
                            input logic [31:0] expected = '0, input logic [31:0] mask = '0, input string what = "");
    read_address = address;
    read_now = now;
    read_check = check;
    read_expected = expected;
    read_mask = mask;
    read_what = what;
    read_request = 1'b1;
  endtask

  task automatic finish_read();
    wait (!read_request);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    start_write(address, data, strobe);
    finish_write();
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    start_read(address);
    finish_read();
    data = read_data;
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    start_read(address, 1'b0, 1'b1, expected, mask, what);
    finish_read();
  endtask

  // Interrupt status with its enable, checked against irq
  task automatic expect_irq_status(input logic [2:0] expected, input string what);
    logic [31:0] status;
    logic [31:0] enable;
    read_reg(REG_IRQ_STATUS, status);
    read_reg(REG_IRQ_ENABLE, enable);
    if (status != {29'd0, expected}) begin
      error($sformatf("%s: IRQ_STATUS %08h, expected %08h", what, status, {29'd0, expected}));
    end
    if (irq != ((status[2:0] & enable[2:0]) != 3'b000)) begin
      error($sformatf("%s: irq %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, irq, status[2:0], enable[2:0]));
    end
  endtask

  // Power handshake
  task automatic wait_ack(input logic level, input int limit, output int steps);
    steps = 0;
    while (pwr_ack != level) begin
      aclk_step();
      steps = steps + 1;
      if (steps > limit) begin
        error($sformatf("pwr_ack not %b within %0d aclk cycles", level, limit));
        return;
      end
    end
  endtask

  task automatic check_powered_down(input bit estimate_ended);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (!status[STATUS_POWERED_DOWN] || status[STATUS_BUSY]) begin
      error($sformatf("STATUS %08h while powered down", status));
    end
    if (estimate_ended) begin
      if (!status[STATUS_ABORTED]) begin
        error("STATUS.ABORTED low after a power-down ended an estimate");
      end
      read_reg(REG_IRQ_STATUS, status);
      if (!status[IRQ_ABORT]) begin
        error("IRQ_STATUS.ABORT low after a power-down ended an estimate");
      end
    end
  endtask

  // Request power-down; a held tap beat is released after hold_cycles
  task automatic power_down(input bit estimate_running, input int hold_cycles = 0);
    int steps;
    note(estimate_running ? "power-down during an estimate" : "power-down while idle");
    aclk_step();
    abort_expected = estimate_running;
    pwr_req = 1'b1;
    if (tap_hold) begin
      clk_wait(hold_cycles);
      if (pwr_ack) begin
        error("pwr_ack rose while a tap beat was pending");
      end
      tap_hold = 1'b0;
    end
    wait_ack(1'b1, 400, steps);
    note($sformatf("pwr_ack high after %0d aclk cycles", steps));
    check_powered_down(estimate_running);
    taps_expected = 1'b0;
  endtask

  task automatic power_up();
    int steps;
    aclk_step();
    pwr_req = 1'b0;
    wait_ack(1'b0, 60, steps);
    if (steps < 10) begin
      error($sformatf("pwr_ack fell %0d aclk cycles after pwr_req, too soon for a 16-cycle domain reset", steps));
    end
    note($sformatf("powered up, pwr_ack low after %0d aclk cycles", steps));
    stop_edge = 0;
    abort_expected = 1'b0;
    expect_reg(REG_STATUS, 32'h0, 32'h2, "STATUS.POWERED_DOWN after power-up");
  endtask

  // Reset of both domains at bring-up
  task automatic bring_up();
    int steps;
    note($sformatf("%s: reset of both domains", test_name));
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    pwr_req = 1'b0;
    clk_wait(10);
    checks_on = 1'b1;
    if (!pwr_ack) begin
      error("pwr_ack low with both resets asserted");
    end
    clk_wait(2);
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    wait_ack(1'b0, 60, steps);
    note($sformatf("domain powered up %0d aclk cycles after the resets", steps));
    expect_reg(REG_ID, ID_VALUE, '1, "ID");
  endtask

  // Estimate steps
  bit config_frame_tlast = 1'b0;

  task automatic configure(input int slot);
    write_reg(REG_CONFIG, case_config(slot) | (config_frame_tlast ? CONFIG_FRAME_TLAST : 32'h0));
    write_reg(REG_CTRL, CTRL_ENABLE);
  endtask

  task automatic wait_tones(input longint target, input int limit = 20000);
    int cycles;
    cycles = 0;
    while (tones_accepted < target) begin
      clk_wait(1);
      cycles = cycles + 1;
      if (cycles > limit) begin
        error($sformatf("tone beat %0d not accepted within %0d cycles", target, limit));
        return;
      end
    end
  endtask

  task automatic wait_tone_queue(input int limit = 4000);
    int cycles;
    cycles = 0;
    while (tone_queue.size() != 0) begin
      clk_wait(1);
      cycles = cycles + 1;
      if (cycles > limit) begin
        error($sformatf("%0d tone beats still waiting after %0d cycles", tone_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_tap(input int chain, input int index, input int limit = ESTIMATE_TIMEOUT);
    int cycles;
    cycles = 0;
    while (taps_expected && (expected_chain < chain || (expected_chain == chain && expected_tap < index))) begin
      clk_wait(1);
      cycles = cycles + 1;
      if (cycles > limit) begin
        error($sformatf("chain %0d tap %0d not reached within %0d cycles", chain, index, limit));
        return;
      end
    end
    if (!taps_expected) begin
      error($sformatf("estimate ended before chain %0d tap %0d", chain, index));
    end
  endtask

  task automatic wait_stall(input int limit = ESTIMATE_TIMEOUT);
    int cycles;
    cycles = 0;
    while (!(tap_hold && tap_tvalid)) begin
      clk_wait(1);
      cycles = cycles + 1;
      if (cycles > limit) begin
        error("held tap beat never offered");
        return;
      end
    end
  endtask

  task automatic wait_estimate(input longint completed_before, input int limit = ESTIMATE_TIMEOUT);
    int cycles;
    cycles = 0;
    while (estimates_seen == completed_before) begin
      clk_wait(1);
      cycles = cycles + 1;
      if (cycles > limit || (!taps_expected && estimates_seen == completed_before)) begin
        error($sformatf("estimate not completed: %0d cycles, at chain %0d tap %0d", cycles, expected_chain, expected_tap));
        return;
      end
    end
  endtask

  task automatic report_model(input int slot);
    if (taps_compared != 2048) begin
      error($sformatf("%s: %0d of 2048 taps compared", case_name[slot], taps_compared));
    end else if (taps_mismatched != 0) begin
      error($sformatf("%s: %0d of 2048 taps differ from the model", case_name[slot], taps_mismatched));
    end else begin
      note($sformatf("%s: 2048 taps and exponents match the model", case_name[slot]));
    end
  endtask

  task automatic finish_estimate(input int slot, input logic [31:0] status_before);
    logic [31:0] status;
    clk_wait(8);
    read_reg(REG_STATUS, status);
    if (status[STATUS_BUSY] || status[STATUS_ABORTED] || status[STATUS_POWERED_DOWN]) begin
      error($sformatf("STATUS %08h after a completed estimate", status));
    end
    if (status[31:16] != status_before[31:16] + 16'd1) begin
      error($sformatf("ESTIMATES went from %0d to %0d", status_before[31:16], status[31:16]));
    end
    expect_irq_status(3'b001, "after a completed estimate");
    write_reg(REG_IRQ_STATUS, 32'h7);
    report_model(slot);
  endtask

  task automatic run_estimate(input int slot, input bit configure_first = 1'b1);
    logic [31:0] status_before;
    longint completed_before;
    if (configure_first) begin
      configure(slot);
    end
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status_before);
    if (status_before[STATUS_BUSY]) begin
      error("STATUS.BUSY high before the frame");
    end
    note($sformatf("estimate %s", case_name[slot]));
    completed_before = estimates_seen;
    arm(slot);
    queue_frame(slot);
    wait_estimate(completed_before);
    finish_estimate(slot, status_before);
  endtask

  task automatic request_abort();
    abort_expected = 1'b1;
    write_reg(REG_CTRL, CTRL_ABORT);
  endtask

  // Mark followed by tone_tlast on bin 1
  task automatic frame_error_beats();
    queue_beat('0, 1'b0, 1'b1);
    queue_beat('0, 1'b1, 1'b0);
  endtask

  // Controller reset for exactly four aclk cycles, starting at a drive point
  task automatic controller_reset();
    axil_aresetn = 1'b0;
    repeat (4) @(posedge aclk);
    @(negedge clk);
    axil_aresetn = 1'b1;
  endtask

  // Tests
  task automatic test_workload();
    int slot;
    longint latency;
    slot = load_case("workload");
    bring_up();
    run_estimate(slot);
    latency = last_tap_edge - last_tone_edge;
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", latency);
    $display("FIGURE overlap_start_ns %0d", $rtoi(first_tap_time + 0.5));
    $display("FIGURE overlap_end_ns %0d", $rtoi(chain1_end_time + 0.5));
    if (LATENCY_EXACT != 0) begin
      if (latency != LATENCY_EXACT) begin
        error($sformatf("latency %0d cycles at LANES = %0d, expected %0d", latency, LANES, LATENCY_EXACT));
      end
    end else if (latency > LATENCY_GOAL) begin
      error($sformatf("latency %0d cycles, goal %0d", latency, LATENCY_GOAL));
    end
  endtask

  task automatic test_modes();
    int ltf1;
    int ltf2;
    int shifted;
    logic [31:0] status_before;
    longint completed_before;
    longint first_tone;
    ltf1 = load_case("ltf1_three_tone");
    ltf2 = load_case("ltf2_bypass");
    shifted = load_case("ltf4_cyclic_shift");
    bring_up();

    // Change CONFIG while an estimate runs, with the next frame queued behind it
    configure(ltf1);
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status_before);
    note("estimate ltf1_three_tone, CONFIG rewritten during it, ltf2_bypass queued behind it");
    completed_before = estimates_seen;
    first_tone = tones_accepted;
    arm(ltf1);
    queue_frame(ltf1);
    queue_frame(ltf2);
    wait_tones(first_tone + 256);
    write_reg(REG_CONFIG, case_config(ltf2));
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.BUSY during the estimate");
    wait_estimate(completed_before);
    if (tones_at_last_tap != first_tone + 256) begin
      error($sformatf("%0d beats of the next frame accepted before the last tap", tones_at_last_tap - first_tone - 256));
    end
    report_model(ltf1);

    // Check the queued frame ran on the configuration written during the last one
    arm(ltf2);
    wait_estimate(completed_before + 1);
    clk_wait(8);
    expect_reg(REG_STATUS, {status_before[31:16] + 16'd2, 16'h0000}, 32'hFFFF_0007, "STATUS after two estimates");
    expect_irq_status(3'b001, "after two estimates");
    expect_reg(REG_CONFIG, case_config(ltf2), '1, "CONFIG");
    report_model(ltf2);
    run_estimate(shifted);
  endtask

  task automatic test_extremes();
    int full;
    int paths;
    int range_one;
    int range_four;
    full = load_case("full_scale");
    paths = load_case("flat_single_path");
    range_one = load_case("range_ltf1");
    range_four = load_case("range_ltf4");
    bring_up();
    run_estimate(full);
    run_estimate(paths);

    // Cover shifts by two after half range, and smoother flags set and cleared in one estimate
    run_estimate(range_one);
    run_estimate(range_four);
  endtask

  task automatic test_stream();
    int ltf1;
    int ltf2;
    ltf1 = load_case("ltf1_three_tone");
    ltf2 = load_case("ltf2_bypass");
    bring_up();
    tap_pattern = 1'b1;
    tone_gap_percent = 40;
    axi_ready_delay = 3;
    run_estimate(ltf1);
    tone_gap_percent = 10;
    run_estimate(ltf2);
    tap_pattern = 1'b0;
    tap_ready_percent = 100;
  endtask

  // Registers: each field, strobes, unmapped space
  task automatic register_fields();
    logic [31:0] status;
    note("register reset values");
    expect_reg(REG_ID, ID_VALUE, '1, "ID");
    expect_reg(REG_CTRL, 32'h0, '1, "CTRL after reset");
    expect_reg(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after reset");
    expect_reg(REG_STATUS, {16'd0, 8'd0, LANE_GROUPS, 4'b0000}, '1, "STATUS after reset");
    expect_reg(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reset");
    expect_reg(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after reset");

    note("register fields");
    for (int value = 0; value < 32; value++) begin
      write_reg(REG_CONFIG, 32'hFFFF_FFE0 | value);
      expect_reg(REG_CONFIG, value, '1, "CONFIG field readback");
    end
    for (int value = 0; value < 8; value++) begin
      write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFF8 | value);
      expect_reg(REG_IRQ_ENABLE, value, '1, "IRQ_ENABLE field readback");
    end
    write_reg(REG_CTRL, 32'hFFFF_FFFD);
    expect_reg(REG_CTRL, 32'h1, '1, "CTRL.ENABLE readback");
    write_reg(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, '1, "CTRL cleared");
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
    read_reg(REG_STATUS, status);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, status, '1, "STATUS after a write");

    note("ABORT with no estimate in progress");
    write_reg(REG_CTRL, CTRL_ABORT);
    clk_wait(20);
    expect_reg(REG_CTRL, 32'h1, '1, "CTRL.ABORT reads 0");
    expect_irq_status(3'b000, "ABORT while idle");
    expect_reg(REG_STATUS, 32'h0, 32'h5, "STATUS.BUSY and ABORTED after ABORT while idle");
    write_reg(REG_CTRL, 32'h0);

    note("byte strobes");
    write_reg(REG_CONFIG, 32'h5);
    write_reg(REG_CONFIG, 32'hA, 4'b0000);
    expect_reg(REG_CONFIG, 32'h5, '1, "CONFIG after a write with no strobes");
    write_reg(REG_CONFIG, 32'hA, 4'b1110);
    expect_reg(REG_CONFIG, 32'h5, '1, "CONFIG after a write to bytes 1 to 3");
    write_reg(REG_CONFIG, 32'hA, 4'b0001);
    expect_reg(REG_CONFIG, 32'hA, '1, "CONFIG after a write to byte 0");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    write_reg(REG_IRQ_ENABLE, 32'h7, 4'b1110);
    expect_reg(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a write to bytes 1 to 3");
    write_reg(REG_IRQ_ENABLE, 32'h7, 4'b0001);
    expect_reg(REG_IRQ_ENABLE, 32'h7, '1, "IRQ_ENABLE after a write to byte 0");
    write_reg(REG_CTRL, 32'h1, 4'b0010);
    expect_reg(REG_CTRL, 32'h0, '1, "CTRL after a write to byte 1");

    note("unmapped addresses");
    for (int address = 'h18; address < 'h100; address += 4) begin
      write_reg(8'(address), 32'hFFFF_FFFF);
      expect_reg(8'(address), 32'h0, '1, "unmapped address");
    end
    expect_reg(REG_CONFIG, 32'hA, '1, "CONFIG after unmapped writes");
    expect_reg(REG_IRQ_ENABLE, 32'h7, '1, "IRQ_ENABLE after unmapped writes");
    expect_reg(REG_CTRL, 32'h0, '1, "CTRL after unmapped writes");
    expect_irq_status(3'b000, "after unmapped writes");
  endtask

  task automatic interrupt_line();
    longint accepted;
    note("interrupt line and write-1-to-clear");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    write_reg(REG_CTRL, CTRL_ENABLE);
    accepted = tones_accepted;
    frame_error_beats();
    wait_tones(accepted + 2);
    aclk_wait(10);
    expect_irq_status(3'b100, "frame error with interrupts disabled");
    expect_reg(REG_STATUS, 32'h8, 32'h9, "STATUS.FRAME_ERROR");
    write_reg(REG_IRQ_ENABLE, 32'h3);
    expect_irq_status(3'b100, "frame error with other interrupts enabled");
    write_reg(REG_IRQ_ENABLE, 32'h4);
    expect_irq_status(3'b100, "frame error interrupt enabled");
    write_reg(REG_IRQ_STATUS, 32'h3);
    expect_irq_status(3'b100, "after clearing the other bits");
    write_reg(REG_IRQ_STATUS, 32'h4, 4'b0000);
    expect_irq_status(3'b100, "after a clear with no strobes");
    write_reg(REG_IRQ_STATUS, 32'h4);
    expect_irq_status(3'b000, "after write-1-to-clear");
    expect_reg(REG_STATUS, 32'h0, 32'h8, "STATUS.FRAME_ERROR after the clear");
  endtask

  // Write-1-to-clear in the aclk cycle of a frame error event
  task automatic clear_against_event();
    longint start;
    longint beat_start;
    longint beat_edge;
    longint event_offset;
    longint beat_delay;
    longint clear_offset;
    longint write_delay;
    longint base;
    longint clear_edge;
    longint event_edge;
    logic [31:0] status;
    bit fell;
    int steps;
    int same_cycle;
    int delay;

    note("write-1-to-clear against a frame error event");
    write_reg(REG_IRQ_ENABLE, 32'h4);
    write_reg(REG_IRQ_STATUS, 32'h7);

    // Measure the event latency from the beat to irq
    aclk_step();
    start = edge_count;
    frame_error_beats();
    steps = 0;
    while (!irq && steps < 40) begin
      aclk_step();
      steps = steps + 1;
    end
    if (!irq) begin
      error("no frame error interrupt");
      return;
    end
    beat_edge = last_tone_edge;
    beat_delay = beat_edge - start;
    event_offset = edge_count - beat_edge;

    // Measure the clear latency from the write handshake to irq
    aclk_wait(4);
    aclk_step();
    start = edge_count;
    start_write(REG_IRQ_STATUS, 32'h4, 4'hF, 1'b1);
    fork
      finish_write();
      begin
        steps = 0;
        while (irq && steps < 40) begin
          aclk_step();
          steps = steps + 1;
        end
        clear_edge = edge_count;
      end
    join
    if (irq) begin
      error("write-1-to-clear did not clear the interrupt");
      return;
    end
    write_delay = last_write_edge - start;
    clear_offset = clear_edge - last_write_edge;
    note($sformatf("event seen on irq %0d cycles after its beat, clear %0d cycles after its write",
                   event_offset, clear_offset));

    // Sweep the write across the event in aclk steps
    same_cycle = 0;
    base = (beat_delay + event_offset - write_delay - clear_offset) / 2;
    for (int offset = -3; offset <= 3; offset++) begin
      frame_error_beats();
      wait_tone_queue(200);
      aclk_wait(int'(event_offset / 2) + 4);
      if (!irq) begin
        error("frame error interrupt not set before the sweep step");
      end
      delay = int'(base) + offset;
      aclk_step();
      start = edge_count;
      fork
        begin
          if (delay < 0) begin
            aclk_wait(-delay);
          end
          beat_start = edge_count;
          frame_error_beats();
        end
        begin
          if (delay > 0) begin
            aclk_wait(delay);
          end
          start_write(REG_IRQ_STATUS, 32'h4, 4'hF, 1'b1);
          finish_write();
        end
        begin
          fell = 1'b0;
          repeat (24) begin
            aclk_step();
            fell = fell | !irq;
          end
        end
      join
      read_reg(REG_IRQ_STATUS, status);
      clear_edge = last_write_edge + clear_offset;
      event_edge = last_tone_edge + event_offset;
      if (last_tone_edge != beat_start + beat_delay) begin
        note($sformatf("frame error beat accepted %0d cycles late, step not judged",
                       last_tone_edge - beat_start - beat_delay));
        continue;
      end
      note($sformatf("clear %0d aclk cycles from the event: irq fell %b, bit %b", (clear_edge - event_edge) / 2,
                     fell, status[IRQ_FRAME_ERROR]));
      if (clear_edge < event_edge && !(fell && status[IRQ_FRAME_ERROR])) begin
        error($sformatf("clear before the event: irq fell %b, bit %b", fell, status[IRQ_FRAME_ERROR]));
      end
      if (clear_edge == event_edge) begin
        same_cycle = same_cycle + 1;
        if (fell || !status[IRQ_FRAME_ERROR]) begin
          error($sformatf("clear in the cycle of the event: irq fell %b, bit %b, the event must win", fell,
                          status[IRQ_FRAME_ERROR]));
        end
      end
      if (clear_edge > event_edge && !(fell && !status[IRQ_FRAME_ERROR])) begin
        error($sformatf("clear after the event: irq fell %b, bit %b", fell, status[IRQ_FRAME_ERROR]));
      end
    end
    if (same_cycle == 0) begin
      error("no sweep step put the clear in the cycle of the event");
    end
    write_reg(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic read_during_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] old_value,
                                   input logic [31:0] new_value, input string what);
    logic [31:0] value;
    aclk_step();
    start_write(address, data, 4'hF, 1'b1);
    start_read(address, 1'b1);
    finish_write();
    finish_read();
    value = read_data;
    if (value != old_value) begin
      error($sformatf("%s: read in the cycle of a write returned %08h, expected the old %08h", what, value,
                      old_value));
    end
    expect_reg(address, new_value, '1, {what, " after the write"});
  endtask

  task automatic read_write_same_cycle();
    longint accepted;
    note("read and write of one register in one cycle");
    write_reg(REG_CONFIG, 32'h6);
    read_during_write(REG_CONFIG, 32'h9, 32'h6, 32'h9, "CONFIG");
    write_reg(REG_IRQ_ENABLE, 32'h1);
    read_during_write(REG_IRQ_ENABLE, 32'h6, 32'h1, 32'h6, "IRQ_ENABLE");
    write_reg(REG_CONFIG, case_config(0));
    write_reg(REG_CTRL, CTRL_ENABLE);
    accepted = tones_accepted;
    frame_error_beats();
    wait_tones(accepted + 2);
    aclk_wait(10);
    read_during_write(REG_IRQ_STATUS, 32'h4, 32'h4, 32'h0, "IRQ_STATUS");
  endtask

  // Frame mark against a power-down request, a few clk cycles apart either way
  task automatic start_against_power_down();
    longint accepted;
    logic [31:0] status;
    note("frame mark against power-down");
    for (int offset = -3; offset <= 3; offset++) begin
      configure(0);
      write_reg(REG_IRQ_STATUS, 32'h7);
      aclk_step();
      accepted = tones_accepted;
      for (int cycle = 0; cycle <= 6; cycle++) begin
        if (cycle == 3) begin
          pwr_req = 1'b1;
        end
        if (cycle == 3 + offset) begin
          queue_beat(case_mem[0][TONE_BASE][95:0], 1'b0, 1'b1);
        end
        clk_wait(1);
      end
      abort_expected = 1'b1;
      begin
        int steps;
        wait_ack(1'b1, 60, steps);
      end
      note($sformatf("mark %0d cycles after pwr_req: %0d beats accepted before power-down", offset,
                     tones_accepted - accepted));
      read_reg(REG_STATUS, status);
      if (status[STATUS_BUSY] || !status[STATUS_POWERED_DOWN]) begin
        error($sformatf("STATUS %08h after a mark met power-down", status));
      end

      // Disable so a mark still waiting is dropped after power-up
      write_reg(REG_CTRL, 32'h0);
      power_up();
      wait_tone_queue(100);
      clk_wait(20);
      expect_reg(REG_STATUS, 32'h0, 32'h1, "STATUS.BUSY after power-up");
    end

    // Check ingress still takes a frame
    configure(0);
    write_reg(REG_IRQ_STATUS, 32'h7);
    accepted = tones_accepted;
    frame_error_beats();
    wait_tones(accepted + 2);
    aclk_wait(10);
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "frame error after the power-down sweep");
    write_reg(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic test_registers();
    void'(load_case("ltf1_three_tone"));
    bring_up();
    axi_ready_delay = 2;
    register_fields();
    axi_ready_delay = 0;
    interrupt_line();
    clear_against_event();
    read_write_same_cycle();
    start_against_power_down();
  endtask

  task automatic test_power();
    int ltf1;
    int ltf2;
    int steps;
    longint aborts;
    ltf1 = load_case("ltf1_three_tone");
    ltf2 = load_case("ltf2_bypass");
    bring_up();

    note("pwr_req withdrawn before pwr_ack");
    aclk_step();
    pwr_req = 1'b1;
    aclk_wait(2);
    pwr_req = 1'b0;
    wait_ack(1'b1, 40, steps);
    wait_ack(1'b0, 60, steps);

    note("pwr_req raised again during power-up");
    power_down(1'b0);
    aclk_step();
    pwr_req = 1'b0;
    aclk_wait(3);
    pwr_req = 1'b1;
    wait_ack(1'b0, 60, steps);
    wait_ack(1'b1, 40, steps);
    power_up();

    note("power-down at bin 100 of LTF symbol 1");
    configure(ltf2);
    write_reg(REG_IRQ_STATUS, 32'h7);
    arm(ltf2);
    queue_frame(ltf2);
    wait_tones(tones_accepted + 356);
    power_down(1'b1);
    clk_wait(40);
    power_up();
    wait_tone_queue();
    clk_wait(20);
    expect_reg(REG_STATUS, 32'h4, 32'h5, "STATUS.BUSY and ABORTED after power-up and the rest of the frame");

    note("power-down during the transform");
    write_reg(REG_IRQ_STATUS, 32'h7);
    arm(ltf2);
    queue_frame(ltf2);
    wait_tones(tones_accepted + longint'(case_beats(ltf2)));
    clk_wait(2000);
    power_down(1'b1);
    power_up();

    note("power-down with chain 0 tap 150 held");
    write_reg(REG_IRQ_STATUS, 32'h7);
    arm(ltf2);
    tap_ready_percent = 70;
    stall_beat = 150;
    queue_frame(ltf2);
    wait_stall();
    aborts = abort_beats;
    power_down(1'b1, 40);
    if (abort_beats != aborts + 1) begin
      error("the open packet was not closed by an abort beat");
    end
    if (taps_compared < 151) begin
      error($sformatf("only %0d taps compared before the power-down", taps_compared));
    end else if (taps_mismatched == 0) begin
      note($sformatf("%0d taps before the power-down match the model", taps_compared));
    end
    power_up();

    note("power-down with chain 1 tap 511 held");
    configure(ltf1);
    write_reg(REG_IRQ_STATUS, 32'h7);
    arm(ltf1);
    stall_beat = 1023;
    queue_frame(ltf1);
    wait_stall();
    aborts = abort_beats;
    power_down(1'b1, 40);
    if (abort_beats != aborts) begin
      error("abort beat sent after the packet had closed");
    end
    power_up();

    note("power-down with chain 2 tap 0 held");
    write_reg(REG_IRQ_STATUS, 32'h7);
    arm(ltf1);
    stall_beat = 1024;
    queue_frame(ltf1);
    wait_stall();
    aborts = abort_beats;
    power_down(1'b1, 40);
    if (abort_beats != aborts + 1) begin
      error("the packet opened by the held beat was not closed by an abort beat");
    end
    power_up();

    tap_ready_percent = 100;
    frame_error_against_stop(ltf1, 1'b1);
    run_estimate(ltf1, 1'b0);
  endtask

  task automatic test_aon_reset();
    int ltf1;
    int steps;
    longint aborts;
    longint completed_before;
    logic [31:0] status;
    ltf1 = load_case("ltf1_three_tone");
    bring_up();

    note("controller reset at chain 0 tap 200 with pwr_req low");
    configure(ltf1);
    write_reg(REG_IRQ_STATUS, 32'h7);
    completed_before = estimates_seen;
    arm(ltf1);
    tap_ready_percent = 70;
    queue_frame(ltf1);
    wait_tap(0, 200);
    aclk_step();
    controller_reset();
    start_read(REG_ID, 1'b1, 1'b1, ID_VALUE, '1, "ID read in the first cycle after the controller reset");
    finish_read();
    if (pwr_ack) begin
      error("pwr_ack high after a controller reset with pwr_req low");
    end
    expect_reg(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after the controller reset");
    expect_reg(REG_CTRL, 32'h0, '1, "CTRL after the controller reset");
    expect_reg(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after the controller reset");
    expect_reg(REG_STATUS, 32'h1, 32'hFFFF_0007, "STATUS during the estimate after the controller reset");
    wait_estimate(completed_before);
    clk_wait(8);
    expect_reg(REG_STATUS, 32'h0001_0000, 32'hFFFF_0007, "STATUS after the estimate");
    expect_irq_status(3'b001, "after the estimate");
    report_model(ltf1);
    tap_ready_percent = 100;

    note("controller reset with pwr_req high and chain 0 tap 300 held");
    configure(ltf1);
    arm(ltf1);
    stall_beat = 300;
    queue_frame(ltf1);
    wait_stall();
    aborts = abort_beats;
    aclk_step();
    abort_expected = 1'b1;
    pwr_req = 1'b1;
    controller_reset();
    clk_wait(20);
    if (pwr_ack) begin
      error("pwr_ack rose while a tap beat was pending");
    end
    tap_hold = 1'b0;
    wait_ack(1'b1, 400, steps);
    if (abort_beats != aborts + 1) begin
      error("the open packet was not closed by an abort beat");
    end
    expect_reg(REG_STATUS, 32'h2, 32'h3, "STATUS after power-down");
    taps_expected = 1'b0;

    note("controller reset while powered down");
    aclk_step();
    controller_reset();
    aclk_wait(20);
    if (!pwr_ack) begin
      error("pwr_ack fell after a controller reset with pwr_req high");
    end

    note("controller reset during power-up");
    aclk_step();
    pwr_req = 1'b0;
    aclk_wait(3);
    controller_reset();
    wait_ack(1'b0, 60, steps);
    stop_edge = 0;

    note("mark held on tone_tvalid through power-up");
    power_down(1'b0);
    configure(ltf1);
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status);
    completed_before = estimates_seen;
    arm(ltf1);
    queue_frame(ltf1);
    clk_wait(20);
    power_up();
    wait_estimate(completed_before);
    finish_estimate(ltf1, status);
  endtask

  task automatic datapath_reset();
    rst_n = 1'b0;
    clk_wait(10);
  endtask

  task automatic test_resets();
    int ltf1;
    int ltf2;
    logic [31:0] status;
    longint completed_before;
    ltf1 = load_case("ltf1_three_tone");
    ltf2 = load_case("ltf2_bypass");
    bring_up();

    note("datapath reset at bin 50 of LTF symbol 1");
    configure(ltf2);
    arm(ltf2);
    queue_frame(ltf2);
    wait_tones(tones_accepted + 306);
    write_reg(REG_CONFIG, case_config(ltf1));
    datapath_reset();
    rst_n = 1'b1;
    queue_frame(ltf2, 307, 20);
    arm(ltf1);
    queue_frame(ltf1);
    wait_tap(0, 220);
    if (taps_mismatched == 0) begin
      note($sformatf("%0d taps after the reset match the model", taps_compared));
    end

    note("datapath reset with chain 0 tap 240 held");
    stall_beat = 240;
    wait_stall();
    datapath_reset();
    tap_hold = 1'b0;
    rst_n = 1'b1;
    arm(ltf1);
    queue_frame(ltf1);
    wait_tones(tones_accepted + 256);
    clk_wait(2500);

    note("datapath reset during the transform");
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status);
    datapath_reset();
    rst_n = 1'b1;
    completed_before = estimates_seen;
    arm(ltf1);
    queue_frame(ltf1);
    wait_estimate(completed_before);
    finish_estimate(ltf1, status);

    note("datapath reset after ABORT");
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status);
    queue_frame(ltf1, 0, 100);
    wait_tones(tones_accepted + 50);
    request_abort();
    wait_tone_queue();
    aclk_wait(10);
    expect_reg(REG_STATUS, {status[31:16], 16'h0004}, 32'hFFFF_0007, "STATUS after ABORT");
    abort_expected = 1'b0;
    stop_edge = 0;
    datapath_reset();
    rst_n = 1'b1;
    aclk_wait(12);
    expect_reg(REG_STATUS, {status[31:16], 16'h0004}, 32'hFFFF_0007, "STATUS.ABORTED after a datapath reset");
    expect_irq_status(3'b010, "after a datapath reset following ABORT");

    note("controller reset with a write response waiting");
    aclk_step();
    axil_awaddr = REG_IRQ_ENABLE;
    axil_wdata = 32'h5;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b0;
    repeat (20) begin
      aclk_step();
      if (aw_fire) begin
        axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        axil_wvalid = 1'b0;
      end
      if (axil_bvalid) begin
        break;
      end
    end
    if (!axil_bvalid) begin
      error("no write response to hold");
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    controller_reset();
    start_read(REG_IRQ_ENABLE, 1'b1, 1'b1, 32'h0, '1, "IRQ_ENABLE read in the first cycle after the controller reset");
    finish_read();

    note("controller reset with a read response waiting");
    aclk_step();
    axil_araddr = REG_ID;
    axil_arvalid = 1'b1;
    axil_rready = 1'b0;
    repeat (20) begin
      aclk_step();
      if (ar_fire) begin
        axil_arvalid = 1'b0;
      end
      if (axil_rvalid) begin
        break;
      end
    end
    if (!axil_rvalid) begin
      error("no read response to hold");
    end
    axil_arvalid = 1'b0;
    controller_reset();
    start_write(REG_IRQ_ENABLE, 32'h3, 4'hF, 1'b1);
    finish_write();
    expect_reg(REG_IRQ_ENABLE, 32'h3, '1, "IRQ_ENABLE written in the first cycle after reset");

    note("controller reset in the cycle a write is offered");
    aclk_step();
    start_write(REG_IRQ_ENABLE, 32'h6, 4'hF, 1'b1);
    controller_reset();
    finish_write();
    expect_reg(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a write offered into reset");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_0007, "STATUS after the controller resets");
  endtask

  // Random traffic that leaves ingress waiting for a mark
  task automatic random_traffic();
    int cycles;
    cycles = $urandom_range(150, 30);
    write_reg(REG_CONFIG, $urandom());
    write_reg(REG_IRQ_ENABLE, $urandom());
    write_reg(REG_CTRL, $urandom() & 32'h1);
    tap_ready_percent = $urandom_range(100, 20);
    for (int beat = 0; beat < cycles / 3; beat++) begin
      queue_beat({$urandom(), $urandom(), $urandom()}, $urandom_range(19, 0) == 0, $urandom_range(9, 0) == 0);
    end
    clk_wait(cycles);
    queue_beat('0, 1'b1, 1'b0);
    wait_tone_queue(400);
    tap_ready_percent = 100;
  endtask

  // Minimum resets from the cycle of a frame error event on, kind 3 being both resets in test mode
  task automatic reset_against_event(input int kind, input int offset);
    longint accepted;
    longint reset_edge;
    logic [31:0] irq_enable;
    int steps;
    random_traffic();
    write_reg(REG_CTRL, CTRL_ENABLE);
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_IRQ_ENABLE, irq_enable);
    accepted = tones_accepted;
    frame_error_beats();
    wait_tones(accepted + 2, 100);
    clk_wait(offset);
    reset_edge = edge_count;
    case (kind)
      0: begin
        rst_n = 1'b0;
        clk_wait(8);
        rst_n = 1'b1;
        frame_error_beats();
      end
      1: begin
        controller_reset();
        start_read(REG_ID, 1'b1, 1'b1, ID_VALUE, '1, "ID read in the first cycle after the controller reset");
        finish_read();
      end
      default: begin
        // Hold test_mode through both resets, so the domain keeps its clock and must clear the event itself
        test_mode = kind == 3;
        rst_n = 1'b0;
        fork
          begin
            clk_wait(8);
            rst_n = 1'b1;
          end
          controller_reset();
        join
        start_read(REG_ID, 1'b1, 1'b1, ID_VALUE, '1, "ID read in the first cycle after both resets");
        finish_read();
      end
    endcase

    // Check what each reset leaves
    if (kind >= 2) begin
      if (ack_rise_edge <= reset_edge) begin
        error("pwr_ack did not rise with both resets asserted");
      end
      wait_ack(1'b0, 60, steps);
      if (pwr_ack) begin
        error("pwr_ack still high after both resets");
      end
      test_mode = 1'b0;
    end else if (pwr_ack) begin
      error("pwr_ack high after a reset of one domain");
    end
    aclk_wait(12);
    if (kind == 0) begin
      expect_reg(REG_IRQ_ENABLE, irq_enable, '1, "IRQ_ENABLE after a datapath reset");
      expect_reg(REG_IRQ_STATUS, 32'h4, 32'h7, "frame error from the first beats after the datapath reset");
      expect_reg(REG_STATUS, 32'h0, 32'h7, "STATUS after the datapath reset");
    end else begin
      expect_reg(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after the controller reset");
      expect_reg(REG_CTRL, 32'h0, '1, "CTRL after the controller reset");
      expect_reg(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after the controller reset");
      expect_irq_status(3'b000, "after the controller reset");
      expect_reg(REG_STATUS, 32'h0, 32'hFFFF_0007, "STATUS after the controller reset");
    end
  endtask

  // Minimum resets around an ABORT crossing into the core
  task automatic reset_against_abort(input int slot, input int kind, input int offset);
    int steps;
    random_traffic();
    configure(slot);
    write_reg(REG_IRQ_STATUS, 32'h7);
    taps_expected = 1'b0;
    queue_frame(slot);
    wait_tones(tones_accepted + 300);
    aclk_step();
    abort_expected = 1'b1;
    stop_edge = 0;
    start_write(REG_CTRL, CTRL_ABORT, 4'hF, 1'b1);
    fork
      finish_write();
      begin
        while (stop_edge == 0) begin
          clk_wait(1);
        end
        clk_wait(offset);
        rst_n = 1'b0;
        fork
          begin
            clk_wait(8);
            rst_n = 1'b1;
          end
          if (kind == 2) begin
            controller_reset();
          end
        join
      end
    join
    if (kind == 2) begin
      wait_ack(1'b0, 60, steps);
    end
    aclk_wait(12);
    expect_reg(REG_STATUS, 32'h0, 32'h3, "STATUS after a reset against ABORT");
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h1, "IRQ_STATUS.DONE after a reset against ABORT");
    abort_expected = 1'b0;
    stop_edge = 0;
  endtask

  task automatic test_min_resets();
    int ltf1;
    int ltf2;
    ltf1 = load_case("ltf1_three_tone");
    ltf2 = load_case("ltf2_bypass");
    bring_up();
    for (int kind = 0; kind < 4; kind++) begin
      note($sformatf("%s at minimum length against a frame error event",
                     kind == 0 ? "rst_n" : kind == 1 ? "axil_aresetn" : kind == 2 ? "both resets"
                     : "both resets with test_mode high"));
      for (int offset = 0; offset < 6; offset++) begin
        reset_against_event(kind, offset);
      end
    end
    for (int kind = 0; kind < 3; kind += 2) begin
      note($sformatf("%s at minimum length against ABORT", kind == 0 ? "rst_n" : "both resets"));
      for (int offset = 0; offset < 4; offset++) begin
        reset_against_abort(ltf2, kind, offset);
      end
    end
    run_estimate(ltf1);
  endtask

  task automatic frame_error_case(input int slot, input string what, input int extra_last, input int missing_last);
    logic [31:0] status;
    note(what);
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status);
    queue_frame(slot, 0, -1, extra_last, missing_last);
    wait_tone_queue();
    aclk_wait(10);
    expect_irq_status(3'b100, what);
    expect_reg(REG_STATUS, {status[31:16], 16'h0008}, 32'hFFFF_0009, what);
  endtask

  task automatic test_frame_errors();
    int ltf2;
    logic [31:0] status;
    logic [31:0] status_before;
    longint completed_before;
    longint accepted;
    ltf2 = load_case("ltf2_bypass");
    bring_up();
    configure(ltf2);
    write_reg(REG_IRQ_ENABLE, 32'h7);
    frame_error_case(ltf2, "tone_tlast on the frame mark", 0, -1);
    frame_error_case(ltf2, "tone_tlast on bin 100 of LTF symbol 0", 100, -1);
    frame_error_case(ltf2, "tone_tlast on bin 17 of LTF symbol 1", 273, -1);
    frame_error_case(ltf2, "no tone_tlast on bin 255 of LTF symbol 0", -1, 255);
    frame_error_case(ltf2, "no tone_tlast on bin 255 of LTF symbol 1", -1, 511);

    note("ABORT at bin 100 of LTF symbol 1");
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status_before);
    queue_frame(ltf2);
    wait_tones(tones_accepted + 356);
    request_abort();
    wait_tone_queue();
    aclk_wait(10);
    expect_irq_status(3'b010, "ABORT during ingress");
    expect_reg(REG_STATUS, {status_before[31:16], 16'h0004}, 32'hFFFF_0007, "STATUS after ABORT during ingress");
    abort_expected = 1'b0;
    stop_edge = 0;

    note("frame with ENABLE low");
    write_reg(REG_CTRL, 32'h0);
    write_reg(REG_IRQ_STATUS, 32'h7);
    queue_frame(ltf2);
    wait_tone_queue();
    aclk_wait(10);
    expect_irq_status(3'b000, "frame with ENABLE low");
    expect_reg(REG_STATUS, {status_before[31:16], 16'h0004}, 32'hFFFF_0005, "STATUS after a frame with ENABLE low");

    note("clean estimate after the frame errors");
    write_reg(REG_CTRL, CTRL_ENABLE);
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status_before);
    completed_before = estimates_seen;
    arm(ltf2);
    queue_frame(ltf2);
    wait_tones(tones_accepted + 20);
    read_reg(REG_STATUS, status);
    if (status[STATUS_ABORTED] || !status[STATUS_BUSY]) begin
      error($sformatf("STATUS %08h after the frame mark, ABORTED must clear and BUSY rise", status));
    end
    wait_estimate(completed_before);
    finish_estimate(ltf2, status_before);

    note("tone_tlast on the frame mark after ABORT");
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status_before);
    accepted = tones_accepted;
    queue_frame(ltf2, 0, 100);
    wait_tones(accepted + 50);
    request_abort();
    wait_tone_queue();
    aclk_wait(10);
    expect_irq_status(3'b010, "ABORT before a mark with tone_tlast");
    expect_reg(REG_STATUS, {status_before[31:16], 8'h00, LANE_GROUPS, 4'b0100}, '1,
               "STATUS after ABORT before a mark with tone_tlast");
    abort_expected = 1'b0;
    stop_edge = 0;
    write_reg(REG_IRQ_STATUS, 32'h7);
    accepted = tones_accepted;
    queue_beat(case_mem[ltf2][TONE_BASE][95:0], 1'b1, 1'b1);
    wait_tones(accepted + 1, 100);
    aclk_wait(10);
    expect_irq_status(3'b100, "tone_tlast on the frame mark after ABORT");
    expect_reg(REG_STATUS, {status_before[31:16], 8'h00, LANE_GROUPS, 4'b1000}, '1,
               "STATUS after tone_tlast on the frame mark, ABORTED must clear");
    write_reg(REG_IRQ_STATUS, 32'h7);
  endtask

  // Sweep a frame mark across the clk cycle from B + 1, in which the datapath sees an ABORT write whose axil_bvalid
  // rises at B, either behind 64 beats of an open frame or with the datapath waiting for a mark
  task automatic mark_against_abort(input int slot, input bit frame_open);
    longint accepted;
    longint completed_before;
    longint mark_edge;
    longint write_edge;
    longint mark_cycle;
    logic [31:0] status_before;
    int marks_before;
    int marks_with;
    string what;

    note(frame_open ? "next frame mark against ABORT of an open frame" : "frame mark against ABORT while waiting");
    marks_before = 0;
    marks_with = 0;
    for (int offset = 0; offset < (frame_open ? 8 : 7); offset++) begin
      write_reg(REG_IRQ_STATUS, 32'h7);
      read_reg(REG_STATUS, status_before);
      completed_before = estimates_seen;
      taps_expected = 1'b0;
      aclk_step();
      accepted = tones_accepted;

      // Send the open frame's first 64 beats, then a whole frame, at one beat in two cycles
      fork
        begin
          clk_wait(offset);
          if (frame_open) begin
            queue_frame(slot, 0, 64);
          end
          queue_frame(slot);
          wait_tones(accepted + (frame_open ? 65 : 1), 400);
          mark_edge = last_tone_edge;
        end
        begin
          aclk_wait(frame_open ? 64 : 0);
          abort_expected = 1'b1;
          stop_edge = 0;
          start_write(REG_CTRL, CTRL_ABORT, 4'hF, 1'b1);
          while (!axil_bvalid) begin
            aclk_step();
          end
          write_edge = edge_count;
          finish_write();
        end
      join
      clk_wait(4);

      // Judge by the mark's handshake cycle, counted from B, against the cycle from B + 1
      mark_cycle = mark_edge - 1 - write_edge;
      if (mark_cycle <= 0) begin
        what = $sformatf("mark accepted in the cycle from B %s %0d, before the datapath sees ABORT",
                         mark_cycle < 0 ? "-" : "+", mark_cycle < 0 ? -mark_cycle : mark_cycle);
        note(what);
        marks_before = marks_before + (mark_cycle == 0);
        wait_tone_queue();
        aclk_wait(10);
        expect_irq_status(3'b010, what);
        expect_reg(REG_STATUS, {status_before[31:16], 8'h00, LANE_GROUPS, 4'b0100}, '1, what);
      end else begin
        what = $sformatf("mark accepted in the cycle from B + %0d, as or after the datapath sees ABORT", mark_cycle);
        note(what);
        marks_with = marks_with + (mark_cycle == 1);
        arm(slot);
        wait_estimate(completed_before);
        clk_wait(8);
        expect_irq_status(frame_open ? 3'b011 : 3'b001, what);
        expect_reg(REG_STATUS, {status_before[31:16] + 16'd1, 8'h00, LANE_GROUPS, 4'b0000}, '1, what);
        report_model(slot);
      end
      abort_expected = 1'b0;
      stop_edge = 0;
    end
    if (marks_before == 0 || marks_with == 0) begin
      error($sformatf("sweep has %0d steps with the mark in the cycle from B and %0d in the cycle from B + 1",
                      marks_before, marks_with));
    end
    write_reg(REG_IRQ_STATUS, 32'h7);
  endtask

  // Sweep a frame error (tone_tlast on bin 8, the last beat offered) across the cycle in which the datapath sees
  // CTRL.ABORT (the cycle from B + 1, where axil_bvalid rises at B) or a power-down (the cycle from P + 3, where P is
  // the aclk edge that first samples pwr_req high). A bad beat accepted before that cycle ends the estimate with
  // FRAME_ERROR, so that the abort or power-down finds none in progress; one accepted in it or later is not judged,
  // since the abort or power-down has ended the estimate first.
  function automatic string cycle_unit(longint cycles);
    string unit;
    if (cycles == 1) begin
      unit = "cycle";
    end else begin
      unit = "cycles";
    end
    return unit;
  endfunction

  task automatic frame_error_against_stop(input int slot, input bit power);
    longint accepted;
    longint error_edge;
    longint seen_edge;
    longint error_cycle;
    logic [31:0] status_before;
    int errors_before;
    int errors_in;
    int errors_after;
    string stop_name;
    string what;

    stop_name = power ? "power-down" : "ABORT";
    note($sformatf("frame error against %s", stop_name));
    errors_before = 0;
    errors_in = 0;
    errors_after = 0;
    for (int offset = 0; offset < 10; offset++) begin
      write_reg(REG_IRQ_STATUS, 32'h7);
      read_reg(REG_STATUS, status_before);
      taps_expected = 1'b0;
      aclk_step();
      accepted = tones_accepted;
      error_edge = 0;

      // Offer bins 0 to 8 at one beat in two cycles, with tone_tlast on bin 8
      fork
        begin
          clk_wait(offset);
          queue_frame(slot, 0, 9, 8);
          while (tones_accepted < accepted + 9 && !(power && pwr_ack)) begin
            clk_wait(1);
          end
          if (tones_accepted == accepted + 9) begin
            error_edge = last_tone_edge;
          end
        end
        begin
          aclk_wait(8);
          abort_expected = 1'b1;
          stop_edge = 0;
          if (power) begin
            // Driven after an aclk edge, so the second clk edge from here is P
            pwr_req = 1'b1;
            seen_edge = edge_count + 2 + 3;
            begin
              int steps;
              wait_ack(1'b1, 400, steps);
            end
          end else begin
            start_write(REG_CTRL, CTRL_ABORT, 4'hF, 1'b1);
            while (!axil_bvalid) begin
              aclk_step();
            end
            seen_edge = edge_count + 1;
            finish_write();
          end
        end
      join
      clk_wait(4);
      if (!power) begin
        wait_tone_queue();
      end
      aclk_wait(10);

      // Judge by the handshake cycle of bin 8, counted from the cycle in which the datapath sees the request
      error_cycle = error_edge - 1 - seen_edge;
      if (error_edge != 0 && error_cycle < 0) begin
        what = $sformatf("frame error accepted %0d %s before the cycle that sees %s", -error_cycle,
                         cycle_unit(-error_cycle), stop_name);
        note(what);
        errors_before = errors_before + 1;
        errors_in = errors_in + (error_cycle == -1);
        expect_irq_status(3'b100, what);
        expect_reg(REG_STATUS, {status_before[31:16], 8'h00, LANE_GROUPS, 4'b1000}, 32'hFFFF_FFFD, what);
      end else begin
        if (error_edge == 0) begin
          what = $sformatf("frame error not accepted before %s", stop_name);
        end else if (error_cycle == 0) begin
          what = $sformatf("frame error accepted in the cycle that sees %s", stop_name);
        end else begin
          what = $sformatf("frame error accepted %0d %s after the cycle that sees %s", error_cycle,
                           cycle_unit(error_cycle), stop_name);
        end
        note(what);
        errors_after = errors_after + 1;
        expect_irq_status(3'b010, what);
        expect_reg(REG_STATUS, {status_before[31:16], 8'h00, LANE_GROUPS, 4'b0100}, 32'hFFFF_FFFD, what);
      end
      if (power) begin
        // Disable so that beats still queued are dropped after power-up
        write_reg(REG_CTRL, 32'h0);
        power_up();
        wait_tone_queue(100);
        clk_wait(20);
        write_reg(REG_CTRL, CTRL_ENABLE);
      end
      abort_expected = 1'b0;
      stop_edge = 0;
    end
    if (errors_in == 0 || errors_after == 0 || errors_before == errors_in) begin
      error($sformatf("sweep has %0d steps with the frame error in the cycle before the one that sees %s, %0d earlier and %0d later",
                      errors_in, stop_name, errors_before - errors_in, errors_after));
    end
    write_reg(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic test_abort();
    int ltf1;
    longint latency;
    longint aborts;
    longint release_edge;
    longint completed_before;
    logic [31:0] status_before;
    ltf1 = load_case("ltf1_three_tone");
    bring_up();
    configure(ltf1);

    note("ABORT during smoothing");
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status_before);
    arm(ltf1);
    queue_frame(ltf1);
    wait_tones(tones_accepted + 256);
    clk_wait(200);
    request_abort();
    clk_wait(40);
    expect_irq_status(3'b010, "ABORT during smoothing");
    expect_reg(REG_STATUS, {status_before[31:16], 16'h0004}, 32'hFFFF_0007, "STATUS after ABORT");
    if (taps_compared != 0) begin
      error("taps sent after ABORT during smoothing");
    end
    taps_expected = 1'b0;

    note("ABORT at chain 0 tap 300 with tap_tready high");
    write_reg(REG_IRQ_STATUS, 32'h7);
    arm(ltf1);
    queue_frame(ltf1);
    wait_tap(0, 300);
    aborts = abort_beats;
    request_abort();
    clk_wait(40);
    if (abort_beats != aborts + 1) begin
      error("no abort beat closed the packet");
    end else begin
      latency = last_data_edge - stop_edge;
      note($sformatf("last data beat %0d cycles after the ABORT write, abort beat %0d cycles after it", latency,
                     abort_beat_edge - last_data_edge));
      if (latency != ABORT_LAST_BEAT) begin
        error($sformatf("last data beat %0d cycles after the ABORT write, expected %0d", latency, ABORT_LAST_BEAT));
      end
    end
    expect_irq_status(3'b010, "ABORT in a packet");
    expect_reg(REG_STATUS, {status_before[31:16], 16'h0004}, 32'hFFFF_0007, "STATUS after ABORT in a packet");

    // Eight lanes send chain 2 two cycles after chain 1, so there the abort, requested once chain 2 has begun, finds
    // it open and closes it
    note(LANES == 8 ? "ABORT after chain 1, with chain 2 following at once" : "ABORT between chain 1 and chain 2");
    write_reg(REG_IRQ_STATUS, 32'h7);
    arm(ltf1);
    queue_frame(ltf1);
    wait_tap(2, 0);
    aborts = abort_beats;
    request_abort();
    clk_wait(40);
    if (LANES == 8) begin
      if (abort_beats != aborts + 1 || expected_chain != 2 || expected_tap == 0) begin
        error($sformatf("ABORT after chain 1: %0d abort beats, now at chain %0d tap %0d", abort_beats - aborts,
                        expected_chain, expected_tap));
      end
    end else if (abort_beats != aborts || expected_chain != 2 || expected_tap != 0) begin
      error($sformatf("ABORT between packets: %0d abort beats, now at chain %0d tap %0d",
                      abort_beats - aborts, expected_chain, expected_tap));
    end
    expect_irq_status(3'b010, "ABORT between packets");
    taps_expected = 1'b0;

    // The last beat is accepted in the cycle the core sees ABORT, then one cycle later
    for (int delay = 0; delay < 2; delay++) begin
      note($sformatf("ABORT against the last tap, released %0d cycles after the abort is seen", delay));
      write_reg(REG_IRQ_STATUS, 32'h7);
      read_reg(REG_STATUS, status_before);
      completed_before = estimates_seen;
      aborts = abort_beats;
      arm(ltf1);
      stall_beat = 2047;
      queue_frame(ltf1);
      wait_stall();
      clk_wait(10);
      aclk_step();
      abort_expected = 1'b1;
      stop_edge = 0;
      start_write(REG_CTRL, CTRL_ABORT, 4'hF, 1'b1);
      fork
        finish_write();
        begin
          while (stop_edge == 0) begin
            clk_wait(1);
          end
          release_edge = stop_edge + ABORT_LAST_BEAT + longint'(delay);
          tap_release_edge = release_edge;
        end
      join
      clk_wait(40);
      if (estimates_seen != completed_before + 1 || last_tap_edge != release_edge) begin
        error($sformatf("last tap accepted at edge %0d, released for edge %0d", last_tap_edge, release_edge));
      end
      if (abort_beats != aborts) begin
        error("abort beat after the last tap");
      end
      if (delay == 0) begin
        expect_irq_status(3'b001, "last tap in the cycle ABORT is seen");
        expect_reg(REG_STATUS, {status_before[31:16] + 16'd1, 16'h0000}, 32'hFFFF_0007,
                   "STATUS when the last tap meets ABORT");
      end else begin
        expect_irq_status(3'b010, "last tap after ABORT is seen");
        expect_reg(REG_STATUS, {status_before[31:16], 16'h0004}, 32'hFFFF_0007,
                   "STATUS when ABORT comes before the last tap");
      end
      abort_expected = 1'b0;
      stop_edge = 0;
    end

    mark_against_abort(ltf1, 1'b1);
    mark_against_abort(ltf1, 1'b0);
    frame_error_against_stop(ltf1, 1'b0);
  endtask

  // Sweep a FRAME_TLAST write across the clk edge at which a mark is accepted
  task automatic frame_tlast_against_mark(input int slot);
    longint accepted;
    longint mark_edge;
    longint write_edge;
    int same_edge;
    int taken;
    int kept;

    note("FRAME_TLAST written against a frame mark");
    same_edge = 0;
    taken = 0;
    kept = 0;
    tlast_per_frame = 1'b1;
    write_reg(REG_CTRL, CTRL_ENABLE);
    for (int offset = 0; offset <= 6; offset++) begin
      write_reg(REG_CONFIG, case_config(slot));
      write_reg(REG_IRQ_STATUS, 32'h7);
      aclk_step();
      accepted = tones_accepted;

      // Send symbol 0 and bin 0 of symbol 1, so only the latched mode decides bin 255
      fork
        begin
          clk_wait(offset);
          queue_frame(slot, 0, 257);
          wait_tones(accepted + 1, 100);
          mark_edge = last_tone_edge;
        end
        begin
          start_write(REG_CONFIG, case_config(slot) | CONFIG_FRAME_TLAST, 4'hF, 1'b1);
          while (!axil_bvalid) begin
            aclk_step();
          end
          write_edge = edge_count;
          finish_write();
        end
      join
      wait_tone_queue(1000);
      aclk_wait(10);

      // Judge by the edge at which the write took effect, which is where axil_bvalid rises
      if (write_edge < mark_edge) begin
        note($sformatf("write %0d clk cycles before the mark, frame expected on FRAME_TLAST 1",
                       mark_edge - write_edge));
        taken = taken + 1;
        request_abort();
        clk_wait(40);
        expect_irq_status(3'b010, "frame marked after the FRAME_TLAST write, then aborted");
        abort_expected = 1'b0;
        stop_edge = 0;
      end else begin
        if (write_edge == mark_edge) begin
          note("write on the edge of the mark, frame expected on FRAME_TLAST 0");
          same_edge = same_edge + 1;
        end else begin
          note($sformatf("write %0d clk cycles after the mark, frame expected on FRAME_TLAST 0",
                         write_edge - mark_edge));
        end
        kept = kept + 1;
        expect_irq_status(3'b100, "frame marked on or before the FRAME_TLAST write");
      end
    end
    if (same_edge == 0 || taken == 0 || kept == 0) begin
      error($sformatf("sweep has %0d steps on the edge, %0d before it and %0d after it", same_edge, taken,
                      kept - same_edge));
    end
    write_reg(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic test_frame_tlast();
    int reset_slot;
    int ltf1;
    int ltf2;
    int ltf4;
    logic [31:0] status_before;
    longint completed_before;
    longint first_tone;
    reset_slot = load_case("workload");
    ltf1 = load_case("ltf1_three_tone");
    ltf2 = load_case("ltf2_bypass");
    ltf4 = load_case("ltf4_cyclic_shift");
    bring_up();

    note("ID revision and FRAME_TLAST after axil_aresetn alone");
    expect_reg(REG_ID, 32'h0000_0002, 32'h0000_00FF, "ID revision");
    write_reg(REG_CONFIG, CONFIG_RESET | CONFIG_FRAME_TLAST);
    expect_reg(REG_CONFIG, CONFIG_RESET | CONFIG_FRAME_TLAST, '1, "CONFIG with FRAME_TLAST set");
    aclk_step();
    controller_reset();
    expect_reg(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after axil_aresetn alone");
    if (case_config(reset_slot) != CONFIG_RESET) begin
      error($sformatf("%s does not run on the reset CONFIG", case_name[reset_slot]));
    end

    // Leave CONFIG as reset, so the datapath must judge on the per-symbol rule
    write_reg(REG_CTRL, CTRL_ENABLE);
    tlast_per_frame = 1'b1;
    frame_error_case(reset_slot, "FRAME_TLAST 0, tone_tlast on the last beat only", -1, -1);
    tlast_per_frame = 1'b0;
    run_estimate(reset_slot, 1'b0);

    note("N_LTF 1 in both modes");
    run_estimate(ltf1);
    config_frame_tlast = 1'b1;
    tlast_per_frame = 1'b1;
    run_estimate(ltf1);

    configure(ltf4);
    frame_error_case(ltf4, "FRAME_TLAST 1, tone_tlast also on bin 255 of LTF symbol 2", 767, -1);
    run_estimate(ltf4, 1'b0);

    configure(ltf2);
    tlast_per_frame = 1'b0;
    frame_error_case(ltf2, "FRAME_TLAST 1, tone_tlast on bin 255 of every LTF symbol", -1, -1);
    tlast_per_frame = 1'b1;
    run_estimate(ltf2, 1'b0);
    frame_error_case(ltf2, "FRAME_TLAST 1, no tone_tlast on bin 255 of LTF symbol 1", -1, 511);

    // Clear FRAME_TLAST during a frame, with a per-symbol frame queued behind it
    note("FRAME_TLAST cleared at bin 100 of LTF symbol 0, per-symbol frame queued behind");
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_STATUS, status_before);
    completed_before = estimates_seen;
    first_tone = tones_accepted;
    arm(ltf2);
    queue_frame(ltf2);
    tlast_per_frame = 1'b0;
    queue_frame(ltf2);
    wait_tones(first_tone + 100);
    write_reg(REG_CONFIG, case_config(ltf2));
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.BUSY during the estimate");
    wait_estimate(completed_before);
    if (tones_at_last_tap != first_tone + 512) begin
      error($sformatf("%0d beats of the next frame accepted before the last tap", tones_at_last_tap - first_tone - 512));
    end
    report_model(ltf2);
    arm(ltf2);
    wait_estimate(completed_before + 1);
    clk_wait(8);
    expect_reg(REG_STATUS, {status_before[31:16] + 16'd2, 16'h0000}, 32'hFFFF_000F, "STATUS after two estimates");
    expect_irq_status(3'b001, "after two estimates");
    report_model(ltf2);
    config_frame_tlast = 1'b0;

    frame_tlast_against_mark(ltf2);
    tlast_per_frame = 1'b0;
  endtask

  // Run selection
  bit started = 1'b0;

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    note($sformatf("test %s, clk period %0.4f ns", test_name, period_ns));
    if (!(test_name inside {"workload", "modes", "extremes", "stream", "registers", "power", "aon_reset", "resets", "min_resets", "frame_errors", "abort", "frame_tlast"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    started = 1'b1;
  end

  task automatic end_run();
    clk_wait(20);
    finish_bench();
  endtask

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "modes") begin
      test_modes();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "extremes") begin
      test_extremes();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stream") begin
      test_stream();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "power") begin
      test_power();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "aon_reset") begin
      test_aon_reset();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "min_resets") begin
      test_min_resets();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "frame_errors") begin
      test_frame_errors();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "abort") begin
      test_abort();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "frame_tlast") begin
      test_frame_tlast();
      end_run();
    end
  end

endmodule
