// Ranging channel estimator top

module umbrine_rce #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         axil_aresetn,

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

  input  logic [7:0]   axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [7:0]   axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         pwr_req,
  output logic         pwr_ack,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Domain control
  logic dom_clamp_n;
  logic dom_rst_n;
  logic dom_clk_en;
  logic dom_clk;

  // Controller to core
  logic       cfg_enable;
  logic [1:0] cfg_streams;
  logic [1:0] cfg_window;
  logic       cfg_frame_tlast;
  logic       abort_req;
  logic       stop_req;

  // Core outputs before the clamps
  logic         core_tone_tready;
  logic         core_tap_tvalid;
  logic [127:0] core_tap_tdata;
  logic         core_tap_tlast;
  logic [18:0]  core_tap_tuser;
  logic [7:0]   core_scan_out;
  logic         core_busy;
  logic         core_quiet;
  logic         core_evt_start;
  logic         core_evt_done;
  logic         core_evt_abort;
  logic         core_evt_frame_error;
  logic         core_abort_last;

  // Clamped core status
  logic busy;
  logic quiet;
  logic evt_start;
  logic evt_done;
  logic evt_abort;
  logic evt_frame_error;
  logic abort_last;

  // Always-on controller
  rce_aon #(
    .LANES (LANES)
  ) u_aon (
    .aclk            (aclk),
    .axil_aresetn    (axil_aresetn),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .pwr_req         (pwr_req),
    .pwr_ack         (pwr_ack),
    .irq             (irq),
    .cfg_enable      (cfg_enable),
    .cfg_streams     (cfg_streams),
    .cfg_window      (cfg_window),
    .cfg_frame_tlast (cfg_frame_tlast),
    .abort_req       (abort_req),
    .stop_req        (stop_req),
    .busy            (busy),
    .quiet           (quiet),
    .evt_start       (evt_start),
    .evt_done        (evt_done),
    .evt_abort       (evt_abort),
    .evt_frame_error (evt_frame_error),
    .abort_last      (abort_last),
    .dom_clamp_n     (dom_clamp_n),
    .dom_rst_n       (dom_rst_n),
    .dom_clk_en      (dom_clk_en)
  );

  // Domain clock gate
  rce_clock_gate u_domain_clock_gate (
    .clk         (clk),
    .enable      (dom_clk_en),
    .test_enable (1'b0),
    .gated_clk   (dom_clk)
  );

  // Switched domain
  rce_core #(
    .LANES (LANES)
  ) u_core (
    .clk             (dom_clk),
    .rst_n           (rst_n),
    .dom_rst_n       (dom_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (core_scan_out),
    .tone_tvalid     (tone_tvalid),
    .tone_tready     (core_tone_tready),
    .tone_tdata      (tone_tdata),
    .tone_tlast      (tone_tlast),
    .tone_tuser      (tone_tuser),
    .tap_tvalid      (core_tap_tvalid),
    .tap_tready      (tap_tready),
    .tap_tdata       (core_tap_tdata),
    .tap_tlast       (core_tap_tlast),
    .tap_tuser       (core_tap_tuser),
    .cfg_enable      (cfg_enable),
    .cfg_streams     (cfg_streams),
    .cfg_window      (cfg_window),
    .cfg_frame_tlast (cfg_frame_tlast),
    .abort_req       (abort_req),
    .stop_req        (stop_req),
    .busy            (core_busy),
    .quiet           (core_quiet),
    .evt_start       (core_evt_start),
    .evt_done        (core_evt_done),
    .evt_abort       (core_evt_abort),
    .evt_frame_error (core_evt_frame_error),
    .abort_last      (core_abort_last)
  );

  // Clamp tone ready
  rce_clamp #(
    .WIDTH (1)
  ) u_clamp_tone (
    .data    (core_tone_tready),
    .clamp_n (dom_clamp_n),
    .clamped (tone_tready)
  );

  // Clamp tap stream
  rce_clamp #(
    .WIDTH (149)
  ) u_clamp_tap (
    .data    ({core_tap_tvalid, core_tap_tlast, core_tap_tuser, core_tap_tdata}),
    .clamp_n (dom_clamp_n),
    .clamped ({tap_tvalid, tap_tlast, tap_tuser, tap_tdata})
  );

  // Clamp switched scan chains
  // The chains end on registers without reset, so the clamps also hold the
  // outputs low outside test mode, where no chain data is wanted.
  logic scan_clamp_n;

  AND2x2_ASAP7_75t_R u_scan_clamp_gate (
    .A (dom_clamp_n),
    .B (test_mode),
    .Y (scan_clamp_n)
  );

  rce_clamp #(
    .WIDTH (8)
  ) u_clamp_scan (
    .data    (core_scan_out),
    .clamp_n (scan_clamp_n),
    .clamped (scan_out[7:0])
  );

  // Clamp core status to the controller
  rce_clamp #(
    .WIDTH (7)
  ) u_clamp_status (
    .data    ({core_abort_last, core_busy, core_quiet, core_evt_start, core_evt_done, core_evt_abort, core_evt_frame_error}),
    .clamp_n (dom_clamp_n),
    .clamped ({abort_last, busy, quiet, evt_start, evt_done, evt_abort, evt_frame_error})
  );

  // Tie the always-on chain output until scan insertion stitches it
  assign scan_out[8] = 1'b0;

endmodule
