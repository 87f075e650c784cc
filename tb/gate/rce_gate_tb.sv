// Netlist testbench: power-down, reset and scan

`timescale 1ns / 1ps

module rce_gate_tb;

  // Ports
  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         axil_aresetn;
  logic         tone_tvalid;
  wire          tone_tready;
  logic [95:0]  tone_tdata;
  logic         tone_tlast;
  logic         tone_tuser;
  wire          tap_tvalid;
  logic         tap_tready;
  wire  [127:0] tap_tdata;
  wire          tap_tlast;
  wire  [18:0]  tap_tuser;
  logic [7:0]   axil_awaddr;
  logic         axil_awvalid;
  wire          axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  logic         axil_bready;
  logic [7:0]   axil_araddr;
  logic         axil_arvalid;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  logic         axil_rready;
  logic         pwr_req;
  wire          pwr_ack;
  wire          irq;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  umbrine_rce dut (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .axil_aresetn (axil_aresetn),
    .tone_tvalid  (tone_tvalid),
    .tone_tready  (tone_tready),
    .tone_tdata   (tone_tdata),
    .tone_tlast   (tone_tlast),
    .tone_tuser   (tone_tuser),
    .tap_tvalid   (tap_tvalid),
    .tap_tready   (tap_tready),
    .tap_tdata    (tap_tdata),
    .tap_tlast    (tap_tlast),
    .tap_tuser    (tap_tuser),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack),
    .irq          (irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Lists taken from the netlist and the database
  // The force list of the switched domain takes minutes to compile, so only the
  // power-down build reads it.
`ifdef POWER_DOWN
  `include "switched_domain.svh"
`else
  task automatic switched_nets_unknown;
  endtask
  task automatic switched_nets_release;
  endtask
  task automatic switched_state_unknown;
  endtask
  localparam int SWITCHED_NETS = 0;
  localparam int SWITCHED_STATE = 0;
`endif
  `include "always_on.svh"
  `include "chains.svh"

  // Register offsets and fields
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_CONFIG = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h5243_4502;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_POWERED_DOWN = 1;
  localparam int STATUS_ABORTED = 2;

  // Reset lengths and time-outs, in clk cycles
  localparam int RESET_CYCLES = 8;
  localparam int HANDSHAKE_LIMIT = 400;
  localparam int ACCESS_LIMIT = 64;

  // Clocks
  // aclk rises on every second rising edge of clk. In scan shift both run
  // at 100 MHz and rise together.
  real half_period = 0.4445;
  bit  shift_clocks = 0;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(half_period);
      clk = 1'b1;
      aclk = shift_clocks ? 1'b1 : ~aclk;
      #(half_period);
      clk = 1'b0;
      if (shift_clocks) begin
        aclk = 1'b0;
      end
    end
  end

  // Output ports by name
  localparam int PORTS = 17;
  localparam logic [PORTS-1:0] CONTROL_PORTS = 17'b0_0111_1011_1110_1011;

  function automatic string port_name(input int index);
    case (index)
      0: port_name = "tone_tready";
      1: port_name = "tap_tvalid";
      2: port_name = "tap_tdata";
      3: port_name = "tap_tlast";
      4: port_name = "tap_tuser";
      5: port_name = "axil_awready";
      6: port_name = "axil_wready";
      7: port_name = "axil_bresp";
      8: port_name = "axil_bvalid";
      9: port_name = "axil_arready";
      10: port_name = "axil_rdata";
      11: port_name = "axil_rresp";
      12: port_name = "axil_rvalid";
      13: port_name = "pwr_ack";
      14: port_name = "irq";
      15: port_name = "scan_out[7:0]";
      default: port_name = "scan_out[8]";
    endcase
  endfunction

  function automatic logic [PORTS-1:0] unknown_ports;
    unknown_ports = {scan_out[8] === 1'bx, ^scan_out[7:0] === 1'bx, irq === 1'bx, pwr_ack === 1'bx, axil_rvalid === 1'bx,
                     ^axil_rresp === 1'bx, ^axil_rdata === 1'bx, axil_arready === 1'bx, axil_bvalid === 1'bx,
                     ^axil_bresp === 1'bx, axil_wready === 1'bx, axil_awready === 1'bx, ^tap_tuser === 1'bx,
                     tap_tlast === 1'bx, ^tap_tdata === 1'bx, tap_tvalid === 1'bx, tone_tready === 1'bx};
  endfunction

  function automatic string port_list(input logic [PORTS-1:0] ports);
    port_list = "";
    for (int index = 0; index < PORTS; index++) begin
      if (ports[index]) begin
        port_list = {port_list, port_list == "" ? "" : " ", port_name(index)};
      end
    end
  endfunction

  int failures = 0;
  reg [8*32-1:0] test_name;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("gate: FAIL at %0t: %s", $realtime, message);
    end
  endtask

  // Watch for unknown values in the stable middle of each clk phase
  // Each phase of the test keeps the ports and always-on flip-flops that were
  // unknown in it, so that the summary tells where an unknown came from.
  localparam int PHASES = 5;
  int phase = 0;
  logic [PORTS-1:0] watched_ports = '0;
  bit watch_aon = 0;
  logic [PORTS-1:0] unknown_in_phase [PHASES];
  int unknown_aon_in_phase [PHASES];

  function automatic string phase_name(input int index);
    case (index)
      0: phase_name = "after reset";
      1: phase_name = "during power-down";
      2: phase_name = "while off";
      3: phase_name = "during power-up";
      default: phase_name = "after power-up";
    endcase
  endfunction

  initial begin
    for (int index = 0; index < PHASES; index++) begin
      unknown_in_phase[index] = '0;
      unknown_aon_in_phase[index] = 0;
    end
  end

  task automatic sample_unknowns;
    logic [PORTS-1:0] unknown;
    int aon_count;
    unknown = unknown_ports() & watched_ports;
    aon_count = 0;
    if (watch_aon) begin
      for (int index = 0; index < AON_FLOPS; index++) begin
        if (aon_flops[index] === 1'bx) begin
          aon_count++;
        end
      end
    end
    if (unknown & ~unknown_in_phase[phase]) begin
      fail($sformatf("%s: unknown ports {%s}", phase_name(phase), port_list(unknown & ~unknown_in_phase[phase])));
    end
    if (aon_count > unknown_aon_in_phase[phase]) begin
      fail($sformatf("%s: %0d always-on flip-flops unknown", phase_name(phase), aon_count));
      list_unknown_aon;
    end
    unknown_in_phase[phase] |= unknown;
    if (aon_count > unknown_aon_in_phase[phase]) begin
      unknown_aon_in_phase[phase] = aon_count;
    end
  endtask

  task automatic report_unknowns;
    for (int index = 0; index < PHASES; index++) begin
      if (unknown_in_phase[index] || unknown_aon_in_phase[index]) begin
        $display("gate: unknown %s: ports {%s}, up to %0d always-on flip-flops", phase_name(index),
                 port_list(unknown_in_phase[index]), unknown_aon_in_phase[index]);
      end
    end
  endtask

  always @(posedge clk) begin
    #(half_period / 2.0);
    sample_unknowns;
    #(half_period);
    sample_unknowns;
  end

  // Drive points: the falling clk edge before a rising aclk edge
  task automatic aclk_tick;
    @(negedge aclk);
    @(negedge clk);
  endtask

  task automatic aclk_ticks(input int count);
    repeat (count) aclk_tick;
  endtask

  // Idle inputs, with data either zero or unknown
  task automatic drive_idle(input bit unknown_data);
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    tone_tvalid = 1'b0;
    tone_tlast = 1'b0;
    tone_tuser = 1'b0;
    tap_tready = 1'b1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    pwr_req = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    tone_tdata = unknown_data ? 'x : '0;
    axil_awaddr = unknown_data ? 'x : '0;
    axil_wdata = unknown_data ? 'x : '0;
    axil_wstrb = unknown_data ? 'x : '0;
    axil_araddr = unknown_data ? 'x : '0;
    scan_in = unknown_data ? 'x : '0;
  endtask

  // Both resets together at their minimum length
  // Both are held low over exactly 8 rising clk edges, which include 4 rising
  // aclk edges, the minimum of each reset alone.
  event reset_sampled;

  task automatic reset_both;
    aclk_tick;
    @(negedge clk);
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    @(posedge aclk);
    -> reset_sampled;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    $display("gate: both resets held for %0d clk cycles, released at %0t", RESET_CYCLES, $realtime);
  endtask

  // Register access
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    aclk_tick;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    waited = 0;
    while (axil_awvalid || axil_wvalid) begin
      address_taken = axil_awvalid && axil_awready === 1'b1;
      data_taken = axil_wvalid && axil_wready === 1'b1;
      aclk_tick;
      if (address_taken) begin
        axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        axil_wvalid = 1'b0;
      end
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("write to 0x%02h not accepted", address));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
      end
    end
    waited = 0;
    while (axil_bvalid !== 1'b1 && waited++ < ACCESS_LIMIT) begin
      aclk_tick;
    end
    if (axil_bvalid !== 1'b1) begin
      fail($sformatf("write to 0x%02h got no response", address));
    end
    aclk_tick;
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    aclk_tick;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    waited = 0;
    while (axil_arready !== 1'b1 && waited++ < ACCESS_LIMIT) begin
      aclk_tick;
    end
    if (axil_arready !== 1'b1) begin
      fail($sformatf("read of 0x%02h not accepted", address));
    end
    aclk_tick;
    axil_arvalid = 1'b0;
    waited = 0;
    while (axil_rvalid !== 1'b1 && waited++ < ACCESS_LIMIT) begin
      aclk_tick;
    end
    if (axil_rvalid !== 1'b1) begin
      fail($sformatf("read of 0x%02h got no data", address));
    end
    data = axil_rdata;
    aclk_tick;
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end else begin
      $display("gate: %s: register 0x%02h reads %h", what, address, data);
    end
  endtask

  // Wait for the power acknowledge
  task automatic wait_ack(input logic level, input string what);
    int waited = 0;
    while (pwr_ack !== level && waited < HANDSHAKE_LIMIT) begin
      aclk_tick;
      waited++;
    end
    if (pwr_ack !== level) begin
      fail($sformatf("pwr_ack did not go to %b for %s", level, what));
    end else begin
      $display("gate: pwr_ack %b after %0d aclk cycles (%s)", level, waited, what);
    end
  endtask

  // Tone stream: one beat per accepted transfer, with a frame mark first
  // A frame of tone_left beats stops by itself, and a negative count never
  // stops. A frame with tone_chain0 set carries random tones on chain 0 and
  // zeros elsewhere, which keeps the transform quiet enough to simulate to the
  // taps.
  bit tone_run = 0;
  bit tone_new_frame = 0;
  bit tone_chain0 = 0;
  bit tone_taken = 0;
  int tone_left = -1;
  int tone_bin = 0;
  int tone_beats = 0;
  realtime tone_edge = 0.0;

  bit tone_fresh;

  always @(negedge clk) begin
    tone_fresh = !tone_tvalid;
    if (tone_taken) begin
      tone_taken = 0;
      tone_beats++;
      tone_bin = (tone_bin + 1) % 256;
      tone_new_frame = 0;
      tone_fresh = 1;
      if (tone_left > 0) begin
        tone_left--;
        if (tone_left == 0) begin
          tone_run = 0;
        end
      end
    end
    if (tone_run) begin
      if (tone_new_frame) begin
        tone_bin = 0;
      end
      tone_tvalid = 1'b1;
      tone_tuser = tone_new_frame;
      tone_tlast = tone_bin == 255;
      if (tone_fresh) begin
        tone_tdata = tone_chain0 ? {72'd0, 24'($urandom)} : {$urandom, $urandom, $urandom};
      end
    end else if (tone_tvalid) begin
      tone_tvalid = 1'b0;
      tone_tuser = 1'b0;
      tone_tlast = 1'b0;
    end
  end

  // Start a frame and wait for its last beat
  task automatic offer_frame(input int beats);
    tone_chain0 = 1;
    tone_left = beats;
    tone_new_frame = 1;
    tone_run = 1;
  endtask

  task automatic wait_frame(input int limit, input string what);
    int waited = 0;
    while (tone_run && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (tone_run) begin
      fail($sformatf("%s: %0d beats still not accepted after %0d clk cycles", what, tone_left, limit));
    end else begin
      $display("gate: %s: last beat accepted at %t", what, tone_edge);
    end
  endtask

  // Tap stream monitor
  // Stalled beats must hold, a packet keeps its chain and exponents, tap_tlast
  // comes on beat 511 or on the abort beat, and the abort beat carries only
  // tap_tlast, the abort flag and the chain.
  bit tap_watch = 0;
  bit tap_closed = 0;
  bit tap_close_on_abort = 0;
  bit tap_waiting = 0;
  bit tap_closed_failed = 0;
  logic [147:0] tap_held;
  logic [18:0] packet_user;
  int tap_beats = 0;
  int tap_nonzero = 0;
  int packet_beats = 0;
  int abort_beats = 0;
  realtime tap_edge = 0.0;

  task automatic check_tap;
    logic [147:0] beat;
    beat = {tap_tlast, tap_tuser, tap_tdata};
    if (tap_waiting && (tap_tvalid !== 1'b1 || beat !== tap_held)) begin
      fail($sformatf("tap beat %0d withdrawn or changed before it was accepted", packet_beats));
    end
    tap_waiting = 0;
    if (tap_tvalid === 1'b1 && tap_closed && !tap_closed_failed) begin
      tap_closed_failed = 1;
      fail($sformatf("tap beat offered where none may come (tap_tlast %b, tap_tuser %h)", tap_tlast, tap_tuser));
    end
    if (tap_tvalid === 1'b1 && tap_tready !== 1'b1) begin
      tap_waiting = 1;
      tap_held = beat;
    end else if (tap_tvalid === 1'b1) begin
      tap_beats++;
      tap_edge = $realtime + half_period / 2.0;
      if (packet_beats > 0 && tap_tuser[1:0] !== packet_user[1:0]) begin
        fail($sformatf("tap_tuser chain %0d inside a packet of chain %0d", tap_tuser[1:0], packet_user[1:0]));
      end
      if (tap_tuser[18] === 1'b1) begin
        abort_beats++;
        if (packet_beats == 0) begin
          fail("abort beat with no packet open");
        end
        if (tap_tlast !== 1'b1 || tap_tuser[17:2] !== '0 || tap_tdata !== '0) begin
          fail($sformatf("abort beat with tap_tlast %b, tap_tuser %h, tap_tdata %h", tap_tlast, tap_tuser, tap_tdata));
        end
        packet_beats = 0;
        tap_closed = tap_close_on_abort;
      end else begin
        if (packet_beats > 0 && tap_tuser !== packet_user) begin
          fail($sformatf("tap_tuser %h changed to %h inside a packet", packet_user, tap_tuser));
        end
        if (tap_tlast !== (packet_beats == 511)) begin
          fail($sformatf("tap_tlast %b on beat %0d of a packet without the abort flag", tap_tlast, packet_beats));
        end
        if (tap_tdata !== '0) begin
          tap_nonzero++;
        end
        packet_user = tap_tuser;
        packet_beats = tap_tlast === 1'b1 ? 0 : packet_beats + 1;
      end
    end
  endtask

  // Clamped ports while pwr_ack is high
  bit clamp_watch = 0;
  bit clamp_failed = 0;
  int clamp_samples = 0;

  task automatic check_clamps;
    if (pwr_ack === 1'b1) begin
      clamp_samples++;
      if ({tone_tready, tap_tvalid, tap_tlast, tap_tuser, tap_tdata, scan_out[7:0]} !== '0 && !clamp_failed) begin
        clamp_failed = 1;
        fail($sformatf("clamped port not 0 while pwr_ack is high: tone_tready %b, tap_tvalid %b, tap_tlast %b, tap_tuser %h",
                       tone_tready, tap_tvalid, tap_tlast, tap_tuser));
      end
    end
  endtask

  // Accesses to the two banks of chain 0 in the last 64 cycles
  wire [1:0] chain0_bank_enable = {dut.\u_core/g_bank[1].u_sram/u_ram .ce_in , dut.\u_core/g_bank[0].u_sram/u_ram .ce_in };
  logic [63:0] bank_use [2];

  initial begin
    bank_use[0] = '0;
    bank_use[1] = '0;
  end

  // Judge the coming clk edge a quarter period ahead, when inputs and outputs
  // are settled
  always @(negedge clk) begin
    #(half_period / 2.0);
    tone_taken = tone_tvalid === 1'b1 && tone_tready === 1'b1;
    if (tone_taken) begin
      tone_edge = $realtime + half_period / 2.0;
    end
    for (int bank = 0; bank < 2; bank++) begin
      bank_use[bank] = {bank_use[bank][62:0], chain0_bank_enable[bank] === 1'b1};
    end
    if (tap_watch) begin
      check_tap;
    end
    if (clamp_watch) begin
      check_clamps;
    end
  end

  // Edges of the acknowledge
  realtime ack_rise = 0.0;
  realtime ack_fall = 0.0;

  always @(posedge pwr_ack) begin
    ack_rise = $realtime;
  end

  always @(negedge pwr_ack) begin
    ack_fall = $realtime;
  end

  // Power-down and power-up with the switched domain unknown
  task automatic run_power_x;
    int accepted;

    drive_idle(1'b0);
    reset_both;
    wait_ack(1'b0, "power-up after reset");
    watched_ports = '1;
    watch_aon = 1;
    $display("gate: watching every output port and %0d always-on flip-flops", AON_FLOPS);

    // Start an estimate
    axil_write(REG_CONFIG, 32'h0000_0004);
    axil_write(REG_IRQ_ENABLE, 32'h0000_0007);
    axil_write(REG_CTRL, 32'h0000_0001);
    tone_new_frame = 1;
    tone_run = 1;
    aclk_ticks(40);
    if (tone_beats == 0) begin
      fail("no tone beat accepted before the power-down");
    end
    $display("gate: %0d tone beats accepted, bin %0d, requesting power-down", tone_beats, tone_bin);
    expect_read(REG_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, "busy before power-down");

    // Power down in the middle of the symbol
    @(negedge clk);
    pwr_req = 1'b1;
    phase = 1;
    wait_ack(1'b1, "power-down");
    @(negedge clk);
    phase = 2;
    switched_nets_unknown;
    #(half_period / 4.0);
    switched_state_unknown;
    $display("gate: VDD_SW off: %0d nets forced unknown, %0d registers, latches and SRAMs lost", SWITCHED_NETS, SWITCHED_STATE);

    // Use the controller and the streams while the domain is off
    expect_read(REG_STATUS, 32'h7, 32'h1 << STATUS_POWERED_DOWN | 32'h1 << STATUS_ABORTED, "status while off");
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "identification while off");
    axil_write(REG_IRQ_STATUS, 32'h0000_0007);
    tap_tready = 1'b0;
    aclk_ticks(8);
    tap_tready = 1'b1;

    // Test mode, both resets and a shift while off must leave the clamps closed
    @(negedge clk);
    test_mode = 1'b1;
    aclk_ticks(4);
    $display("gate: test_mode high while off, both resets, then a shift of 32 cycles");
    reset_both;
    aclk_ticks(4);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (32) begin
      @(negedge clk);
      scan_in = $urandom;
    end
    scan_en = 1'b0;
    scan_in = '0;
    aclk_ticks(4);
    @(negedge clk);
    test_mode = 1'b0;

    // Recover the controller from the shifted state
    aclk_ticks(4);
    reset_both;
    wait_ack(1'b1, "both resets while off");
    expect_read(REG_STATUS, 32'h3, 32'h1 << STATUS_POWERED_DOWN, "status after test mode while off");

    // Restore the supply and let it settle before the request falls
    @(negedge clk);
    phase = 3;
    switched_nets_release;
    $display("gate: VDD_SW restored at %0t, switched registers unknown", $realtime);
    aclk_ticks(8);
    tone_run = 0;
    @(negedge clk);
    pwr_req = 1'b0;
    wait_ack(1'b0, "power-up");
    phase = 4;
    expect_read(REG_STATUS, 32'h3, 32'h0, "status after power-up");

    // Start a new frame on the powered-up datapath
    axil_write(REG_CTRL, 32'h0000_0001);
    accepted = tone_beats;
    tone_new_frame = 1;
    tone_run = 1;
    aclk_ticks(40);
    tone_run = 0;
    if (tone_beats == accepted) begin
      fail("no tone beat accepted after power-up");
    end else begin
      $display("gate: %0d tone beats accepted after power-up", tone_beats - accepted);
    end
    expect_read(REG_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, "busy after power-up");
    aclk_ticks(8);
  endtask

  // Steps shared by the power tests below
  localparam int ACK_LIMIT = 12;
  localparam int POWER_UP_EDGES = 11;
  localparam int OFF_CYCLES = 48;
  localparam logic [31:0] STATUS_FIELDS = 32'hFFFF_00FF;
  localparam logic [31:0] GROUPS_FIELD = 32'h0000_0020;
  localparam logic [31:0] EVENT_ABORT = 32'h0000_0002;
  realtime off_start = 0.0;
  realtime off_length = 0.0;

  // Power up after both resets and enable one-stream estimates
  task automatic enable_estimates;
    drive_idle(1'b0);
    reset_both;
    wait_ack(1'b0, "power-up after reset");
    watched_ports = '1;
    watch_aon = 1;
    $display("gate: watching every output port and %0d always-on flip-flops in every phase", AON_FLOPS);
    axil_write(REG_CONFIG, 32'h0000_0000);
    axil_write(REG_IRQ_ENABLE, 32'h0000_0007);
    axil_write(REG_CTRL, 32'h0000_0001);
    $display("gate: one stream, one LTF symbol, smoothing bypassed, estimates enabled");
  endtask

  // Wait for pwr_ack from a drive point just before the request edge
  // The count is of aclk edges after the one that first samples the request.
  task automatic ack_after_request(input logic level, input int limit, input string what);
    int edges = -1;
    while (pwr_ack !== level && edges < HANDSHAKE_LIMIT) begin
      aclk_tick;
      edges++;
    end
    if (pwr_ack !== level) begin
      fail($sformatf("pwr_ack did not go to %b for %s", level, what));
    end else if (edges > limit) begin
      fail($sformatf("pwr_ack went to %b %0d aclk edges after the request for %s, limit %0d", level, edges, what, limit));
    end else begin
      $display("gate: pwr_ack %b at %t, %0d aclk edges after the request (%s, limit %0d)", level,
               level ? ack_rise : ack_fall, edges, what, limit);
    end
  endtask

  // Ask for power-down on the next aclk edge
  task automatic request_power_down(input string what);
    aclk_tick;
    pwr_req = 1'b1;
    phase = 1;
    $display("gate: pwr_req high at %t, %s", $realtime, what);
  endtask

  // Remove and restore VDD_SW
  task automatic supply_off;
    @(negedge clk);
    phase = 2;
    off_start = $realtime;
    switched_nets_unknown;
    #(half_period / 4.0);
    switched_state_unknown;
    $display("gate: VDD_SW removed at %t: %0d switched nets forced unknown, %0d registers, latches and SRAMs set unknown",
             off_start, SWITCHED_NETS, SWITCHED_STATE);
  endtask

  task automatic supply_on_and_power_up;
    @(negedge clk);
    phase = 3;
    switched_nets_release;
    off_length = $realtime - off_start;
    $display("gate: VDD_SW restored at %t, after %.1f ns with the switched nets forced unknown", $realtime, off_length);
    aclk_ticks(8);
    pwr_req = 1'b0;
    $display("gate: pwr_req low at %t", $realtime);
    ack_after_request(1'b0, POWER_UP_EDGES, "power-up");
    phase = 4;
  endtask

  // Event register and interrupt while off, then clear them
  task automatic expect_events(input logic [31:0] events, input string what);
    expect_read(REG_IRQ_STATUS, 32'h7, events, what);
    if (irq !== |events) begin
      fail($sformatf("%s: irq %b with IRQ_STATUS %h", what, irq, events));
    end
    axil_write(REG_IRQ_STATUS, 32'h0000_0007);
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq %b after IRQ_STATUS was cleared", what, irq));
    end
  endtask

  // After power-up the datapath waits for a mark with no packet left over
  task automatic expect_idle_after_power_up(input string what);
    int waited = 0;
    while (tone_tready !== 1'b1 && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    if (tone_tready !== 1'b1) begin
      fail($sformatf("%s: tone_tready still low %0d clk cycles after pwr_ack fell", what, waited));
    end else begin
      $display("gate: %s: tone_tready high %0d clk cycles after pwr_ack fell, waiting for a frame mark", what, waited);
    end
    repeat (64) begin
      @(negedge clk);
      if (tap_tvalid !== 1'b0) begin
        fail($sformatf("%s: tap_tvalid %b after power-up", what, tap_tvalid));
        break;
      end
    end
  endtask

  task automatic report_clamps;
    if (clamp_samples == 0) begin
      fail("no sample taken while pwr_ack was high");
    end else if (!clamp_failed) begin
      $display("gate: clamped ports 0 in all %0d samples while pwr_ack was high", clamp_samples);
    end
  endtask

  // Power-down inside a tap packet, with stalls
  task automatic run_power_x_packet;
    int waited;
    int taken;
    int position;
    realtime ack_cycles;

    enable_estimates;
    tap_watch = 1;
    tap_close_on_abort = 1;
    offer_frame(256);
    wait_frame(1024, "frame of 256 beats");

    // Wait for the first tap of chain 0
    waited = 0;
    while (tap_tvalid !== 1'b1 && waited < 7000) begin
      @(negedge clk);
      waited++;
      if (waited % 1000 == 0) begin
        $display("gate: %0d clk cycles after the last tone, no tap yet", waited);
      end
    end
    if (tap_tvalid !== 1'b1) begin
      fail($sformatf("no tap beat %0d clk cycles after the last tone", waited));
      return;
    end
    $display("gate: first tap offered at %t, %0d clk cycles after the last tone", $realtime, waited);

    // Take some taps with random stalls, then hold the next one
    repeat (48) begin
      @(negedge clk);
      tap_tready = $urandom_range(0, 1);
    end
    @(negedge clk);
    tap_tready = 1'b0;
    waited = 0;
    while (tap_tvalid !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (tap_tvalid !== 1'b1 || packet_beats == 0) begin
      fail($sformatf("no tap beat waiting inside the packet (%0d beats taken)", packet_beats));
      return;
    end
    position = packet_beats;
    taken = tap_beats;
    $display("gate: %0d taps of chain %0d taken with random stalls, tap %0d waiting with tap_tready low", position,
             packet_user[1:0], position);

    // Request power-down while the beat waits
    clamp_watch = 1;
    request_power_down($sformatf("tap %0d waiting", position));
    repeat (16) begin
      aclk_tick;
      if (pwr_ack !== 1'b0) begin
        fail("pwr_ack rose while a tap beat was waiting");
        break;
      end
    end

    // Complete the waiting beat, then expect the abort beat
    tap_tready = 1'b1;
    @(negedge clk);
    tap_tready = 1'b0;
    if (tap_beats != taken + 1) begin
      fail($sformatf("%0d beats taken in the cycle that released the waiting tap", tap_beats - taken));
    end
    waited = 0;
    while (tap_tvalid !== 1'b1 && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (tap_tvalid !== 1'b1) begin
      fail("no beat offered after the waiting tap was taken");
    end else if (tap_tlast !== 1'b1 || tap_tuser !== {1'b1, 16'd0, packet_user[1:0]} || tap_tdata !== '0) begin
      fail($sformatf("beat after tap %0d is not the abort beat: tap_tlast %b, tap_tuser %h, tap_tdata %h", position,
                     tap_tlast, tap_tuser, tap_tdata));
    end else begin
      $display("gate: tap %0d completed, then the abort beat offered: tap_tlast 1, tap_tuser %h, tap_tdata 0", position,
               tap_tuser);
    end

    // Stall the abort beat and hold pwr_ack low with it
    repeat (16) begin
      aclk_tick;
      if (pwr_ack !== 1'b0) begin
        fail("pwr_ack rose before the abort beat was accepted");
        break;
      end
    end
    $display("gate: abort beat held for 16 aclk cycles with tap_tready low, pwr_ack stayed low");
    tap_tready = 1'b1;
    wait_ack(1'b1, "power-down after the abort beat");
    ack_cycles = (ack_rise - tap_edge) / (4.0 * half_period);
    if (abort_beats != 1) begin
      fail($sformatf("%0d abort beats taken", abort_beats));
    end else if (ack_cycles > ACK_LIMIT) begin
      fail($sformatf("pwr_ack rose %.1f aclk cycles after the abort beat was accepted, limit %0d", ack_cycles, ACK_LIMIT));
    end else begin
      $display("gate: abort beat accepted at %t, pwr_ack rose %.1f aclk cycles later (limit %0d)", tap_edge, ack_cycles,
               ACK_LIMIT);
    end
    if (tap_nonzero == 0 || packet_user[17:2] == '0) begin
      fail($sformatf("data taps all zero or with zero exponents (tap_tuser %h), so the abort beat's zeros prove nothing",
                     packet_user));
    end else begin
      $display("gate: %0d of %0d data taps nonzero, tap_tuser %h on the data taps", tap_nonzero, position + 1, packet_user);
    end

    // Off with the switched domain unknown
    supply_off;
    expect_read(REG_STATUS, STATUS_FIELDS, GROUPS_FIELD | 32'h1 << STATUS_POWERED_DOWN | 32'h1 << STATUS_ABORTED,
                "status while off");
    expect_events(EVENT_ABORT, "events while off");
    tap_tready = 1'b0;
    aclk_ticks(OFF_CYCLES / 2);
    tap_tready = 1'b1;
    aclk_ticks(OFF_CYCLES / 2);

    // Power up and check that nothing of the packet returns
    supply_on_and_power_up;
    expect_idle_after_power_up("after power-up");
    expect_read(REG_STATUS, STATUS_FIELDS, GROUPS_FIELD | 32'h1 << STATUS_ABORTED, "status after power-up");
    report_clamps;
    $display("gate: checks: stalled taps held, tap %0d completed after the request, then one abort beat with tap_tlast,",
             position);
    $display("gate: the abort flag, chain 0, zero exponents and zero data, pwr_ack held low while it stalls, no tap after it,");
    $display("gate: clamped ports 0, ABORT event and status, no unknown port or always-on flip-flop in any phase");
  endtask

  // Power-down while the transform is running
  task automatic run_power_x_transform;
    int waited;

    enable_estimates;
    tap_watch = 1;
    tap_closed = 1;
    offer_frame(256);
    wait_frame(1024, "frame of 256 beats");

    // Find the transform by the traffic on both banks of chain 0
    // The transform uses each bank in nearly every cycle. Smoothing makes one
    // read and one write in two cycles, so it stays below 48 of 64.
    waited = 0;
    while (($countones(bank_use[0]) < 48 || $countones(bank_use[1]) < 48) && waited < 2500) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2500) begin
      fail("no transform traffic on the banks of chain 0 within 2500 clk cycles of the last tone");
      return;
    end
    $display("gate: transform traffic %0d clk cycles after the last tone", waited);
    aclk_ticks(256);
    $display("gate: banks 0 and 1 accessed in %0d and %0d of the last 64 clk cycles", $countones(bank_use[0]),
             $countones(bank_use[1]));
    if ($countones(bank_use[0]) < 48 || $countones(bank_use[1]) < 48) begin
      fail("the transform stopped before the power-down request");
    end

    // Power down with no packet open
    clamp_watch = 1;
    request_power_down("transform running");
    ack_after_request(1'b1, ACK_LIMIT, "power-down in the transform");
    supply_off;
    expect_read(REG_STATUS, STATUS_FIELDS, GROUPS_FIELD | 32'h1 << STATUS_POWERED_DOWN | 32'h1 << STATUS_ABORTED,
                "status while off");
    expect_events(EVENT_ABORT, "events while off");
    aclk_ticks(OFF_CYCLES);

    // Power up: the transform must not resume
    supply_on_and_power_up;
    expect_idle_after_power_up("after power-up");
    expect_read(REG_STATUS, STATUS_FIELDS, GROUPS_FIELD | 32'h1 << STATUS_ABORTED, "status after power-up");

    // A new frame mark starts an estimate
    offer_frame(16);
    wait_frame(64, "16 beats of a new frame");
    expect_read(REG_STATUS, STATUS_FIELDS, GROUPS_FIELD | 32'h1 << STATUS_BUSY, "status in the new frame");
    report_clamps;
    $display("gate: checks: no tap beat at any time, pwr_ack within %0d aclk edges of the request, clamped ports 0,",
             ACK_LIMIT);
    $display("gate: ABORT event, idle datapath after power-up, new frame taken, no unknown port or always-on flip-flop");
  endtask

  // Power-up with a frame mark waiting on the tone port
  task automatic run_power_x_waiting;
    int waited;
    realtime first_delay;

    enable_estimates;
    clamp_watch = 1;
    tap_watch = 1;
    tap_closed = 1;
    request_power_down("datapath idle");
    ack_after_request(1'b1, ACK_LIMIT, "power-down while idle");
    supply_off;

    // Hold the frame mark on the port through the rest of the sequence
    offer_frame(256);
    $display("gate: frame mark held on tone_tvalid from %t", $realtime);
    aclk_ticks(OFF_CYCLES);
    expect_read(REG_STATUS, STATUS_FIELDS, GROUPS_FIELD | 32'h1 << STATUS_POWERED_DOWN, "status while off");
    if (tone_beats != 0) begin
      fail($sformatf("%0d tone beats taken while off", tone_beats));
    end
    supply_on_and_power_up;

    // The mark is taken only after pwr_ack falls, and then the whole frame
    waited = 0;
    while (tone_beats == 0 && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    first_delay = (tone_edge - ack_fall) / (2.0 * half_period);
    if (tone_beats == 0) begin
      fail("the waiting frame mark was not taken after power-up");
    end else if (tone_edge <= ack_fall) begin
      fail($sformatf("frame mark taken at %t, before pwr_ack fell at %t", tone_edge, ack_fall));
    end else begin
      $display("gate: frame mark taken at %t, %.1f clk cycles after pwr_ack fell", tone_edge, first_delay);
    end
    wait_frame(640, "waiting frame of 256 beats");
    repeat (64) begin
      @(negedge clk);
      if (tone_tready !== 1'b0) begin
        fail("tone_tready high after the last beat of the frame, so the frame was not taken whole");
        break;
      end
    end
    expect_read(REG_STATUS, STATUS_FIELDS, GROUPS_FIELD | 32'h1 << STATUS_BUSY, "status after the frame");
    expect_read(REG_IRQ_STATUS, 32'h7, 32'h0, "events after the frame");
    report_clamps;
    $display("gate: checks: tone_tready and the other clamped ports 0 while pwr_ack is high, mark taken after pwr_ack falls,");
    $display("gate: 256 beats taken as one frame with no frame error, no tap beat, no unknown port or always-on flip-flop");
  endtask

  // Control outputs after both resets from an unknown start
  task automatic run_reset_x;
    drive_idle(1'b1);
    aclk_ticks(4);
    $display("gate: start from unknown state, unknown ports {%s}", port_list(unknown_ports()));
    fork
      reset_both;
      begin
        @(reset_sampled);
        @(negedge clk);
        watched_ports = CONTROL_PORTS;
        $display("gate: watching the control ports {%s} from the first aclk edge in reset", port_list(CONTROL_PORTS));
      end
    join
    wait_ack(1'b0, "power-up after reset");
    aclk_ticks(16);
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "identification after reset");
    expect_read(REG_STATUS, 32'hFFFF_00FF, 32'h0000_0020, "status after reset");
    aclk_ticks(4);
    if (unknown_ports() & ~CONTROL_PORTS) begin
      $display("gate: note: data ports unknown after reset, not judged: {%s}", port_list(unknown_ports() & ~CONTROL_PORTS));
    end
  endtask

  // Scan shift through every chain
  localparam int EXTRA_BITS = 200;
  bit pattern [CHAINS][SCAN_FLOPS + EXTRA_BITS];

  task automatic run_scan;
    int longest;
    int misplaced;
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_miss [CHAINS];
    logic [NON_SCAN_FLOPS-1:0] held;
    bit expected;

    // Check the chain structure from the netlist
    report_non_scan(misplaced);
    if (NON_SCAN_FLOPS != 3 || misplaced) begin
      fail($sformatf("%0d non-scan flip-flops, %0d of them not power-control registers, expected exactly the 3 power-control registers",
                     NON_SCAN_FLOPS, misplaced));
    end
    if (CHAINED_FLOPS != SCAN_FLOPS) begin
      fail($sformatf("%0d of %0d scan flip-flops are on the chains", CHAINED_FLOPS, SCAN_FLOPS));
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_inverts[chain]) begin
        $display("gate: chain %0d: %0s, inverting", chain, chain_end[chain]);
      end else begin
        $display("gate: chain %0d: %0s, not inverting", chain, chain_end[chain]);
      end
      if (chain_length[chain] < 0) begin
        fail($sformatf("chain %0d is broken: %s", chain, chain_end[chain]));
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end

    // Power up by the handshake before test mode
    drive_idle(1'b0);
    reset_both;
    wait_ack(1'b0, "power-up after reset");
    held = non_scan_flops;
    $display("gate: power-control flip-flop outputs (QN) %b before test mode", held);

    // Shift at 100 MHz with test mode and scan enable high
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    half_period = 5.0;
    shift_clocks = 1;
    @(negedge clk);
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + EXTRA_BITS; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(0, 1);
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_miss[chain] = -1;
    end
    $display("gate: shifting %0d cycles through %0d chains", longest + EXTRA_BITS, CHAINS);
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length[chain] >= 0 && cycle >= chain_length[chain] && cycle < chain_length[chain] + EXTRA_BITS) begin
          expected = pattern[chain][cycle - chain_length[chain]] ^ chain_inverts[chain];
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] === 1'bx) begin
              unknowns[chain]++;
            end
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (non_scan_flops !== held) begin
        fail($sformatf("power-control flip-flop outputs (QN) changed to %b in shift cycle %0d", non_scan_flops, cycle));
        held = non_scan_flops;
      end
      if (cycle % 500 == 0) begin
        $display("gate: shift cycle %0d", cycle);
      end
      @(negedge clk);
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] < 0) begin
        continue;
      end
      if (mismatches[chain]) begin
        fail($sformatf("chain %0d: %0d of %0d bits wrong at scan_out (%0d unknown), first in shift cycle %0d",
                       chain, mismatches[chain], EXTRA_BITS, unknowns[chain], first_miss[chain]));
      end else begin
        $display("gate: chain %0d: %0d bits through %0d flip-flops arrive at scan_out[%0d]%0s", chain, EXTRA_BITS,
                 chain_length[chain], chain, chain_inverts[chain] ? " inverted" : "");
      end
    end
  endtask

  // Run the test named on the command line
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    $display("gate: test %0s", test_name);
    if (test_name == "power_x") begin
      if (SWITCHED_NETS == 0) begin
        fail("this build has no force list of the switched domain (define POWER_DOWN)");
      end
      run_power_x;
    end else if (test_name == "power_x_packet" || test_name == "power_x_transform" || test_name == "power_x_waiting") begin
      if (SWITCHED_NETS == 0) begin
        fail("this build has no force list of the switched domain (define POWER_DOWN)");
      end else if (test_name == "power_x_packet") begin
        run_power_x_packet;
      end else if (test_name == "power_x_transform") begin
        run_power_x_transform;
      end else begin
        run_power_x_waiting;
      end
    end else if (test_name == "reset_x") begin
      run_reset_x;
    end else if (test_name == "scan") begin
      run_scan;
    end else begin
      fail($sformatf("unknown test %0s", test_name));
    end
    report_unknowns;
    if (failures) begin
      $display("gate: FAIL %0s with %0d failures", test_name, failures);
      $fatal(1);
    end
    $display("gate: PASS %0s at %0t", test_name, $realtime);
    $finish;
  end

endmodule
