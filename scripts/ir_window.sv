// Workload dump over the IR window

`timescale 1ns / 1ps

module ir_window;

  umbrine_rce_tb bench ();

  // Copy the design inputs
  // The simulator's dump misses changes of variables that the testbench
  // assigns in its timed processes (the falling edge of clk, for one), and it
  // merges a combinational copy with its source. The clocks are therefore
  // dumped from copies that follow both their edges, and the other inputs,
  // which the testbench changes once a cycle at most, from copies registered
  // on the rising edge of clk. Their toggles are exact, and their time high is
  // shifted by half a cycle at each change.
  logic aclk;
  logic axil_aresetn;
  logic axil_arvalid;
  logic axil_awvalid;
  logic axil_bready;
  logic axil_rready;
  logic axil_wvalid;
  logic clk;
  logic pwr_req;
  logic rst_n;
  logic scan_en;
  logic tap_tready;
  logic test_mode;
  logic tone_tlast;
  logic tone_tuser;
  logic tone_tvalid;
  logic [7:0] axil_araddr;
  logic [7:0] axil_awaddr;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic [8:0] scan_in;
  logic [95:0] tone_tdata;

  always @(posedge bench.dut.clk or negedge bench.dut.clk) clk <= bench.dut.clk;
  always @(posedge bench.dut.aclk or negedge bench.dut.aclk) aclk <= bench.dut.aclk;

  always @(posedge bench.dut.clk) begin
    axil_aresetn <= bench.dut.axil_aresetn;
    axil_arvalid <= bench.dut.axil_arvalid;
    axil_awvalid <= bench.dut.axil_awvalid;
    axil_bready <= bench.dut.axil_bready;
    axil_rready <= bench.dut.axil_rready;
    axil_wvalid <= bench.dut.axil_wvalid;
    pwr_req <= bench.dut.pwr_req;
    rst_n <= bench.dut.rst_n;
    scan_en <= bench.dut.scan_en;
    tap_tready <= bench.dut.tap_tready;
    test_mode <= bench.dut.test_mode;
    tone_tlast <= bench.dut.tone_tlast;
    tone_tuser <= bench.dut.tone_tuser;
    tone_tvalid <= bench.dut.tone_tvalid;
    axil_araddr <= bench.dut.axil_araddr;
    axil_awaddr <= bench.dut.axil_awaddr;
    axil_wdata <= bench.dut.axil_wdata;
    axil_wstrb <= bench.dut.axil_wstrb;
    scan_in <= bench.dut.scan_in;
    tone_tdata <= bench.dut.tone_tdata;
  end

  // Dump the window and stop at its end
  string file;
  longint from_ns;
  longint to_ns;
  initial begin
    if ($value$plusargs("ir_vcd=%s", file) && $value$plusargs("ir_from_ns=%d", from_ns)
        && $value$plusargs("ir_to_ns=%d", to_ns)) begin
      $display("ir_window: dumping %0d to %0d ns into %s", from_ns, to_ns, file);
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, ir_window);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("ir_window: window closed");
      $finish;
    end
  end

endmodule
