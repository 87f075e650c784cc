diff --git a/design.json b/design.json
index b120436..c264da3 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=resets",
       "+test=min_resets",
       "+test=frame_errors",
-      "+test=abort"
+      "+test=abort",
+      "+test=frame_tlast"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/rce_aon.sv b/rtl/rce_aon.sv
index ed62243..e64cd62 100644
--- a/rtl/rce_aon.sv
+++ b/rtl/rce_aon.sv
@@ -33,6 +33,7 @@ module rce_aon #(
   output logic        cfg_enable,
   output logic [1:0]  cfg_streams,
   output logic [1:0]  cfg_window,
+  output logic        cfg_frame_tlast,
   output logic        abort_req,
   output logic        stop_req,
 
@@ -56,7 +57,7 @@ module rce_aon #(
   localparam logic [5:0] REG_IRQ_ENABLE = 6'h04;
   localparam logic [5:0] REG_IRQ_STATUS = 6'h05;
 
-  localparam logic [31:0] ID_VALUE = 32'h5243_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5243_4502;
   localparam logic [3:0] LANE_GROUPS = 4'(LANES / 2);
 
   // Power sequencer states
@@ -104,7 +105,7 @@ module rce_aon #(
   logic [5:0] aw_index_q;
   logic       w_ready_q;
   logic       w_held_q;
-  logic [3:0] w_data_q;
+  logic [4:0] w_data_q;
   logic       w_strobe_q;
   logic       b_valid_q;
 
@@ -144,7 +145,7 @@ module rce_aon #(
         aw_index_q <= axil_awaddr[7:2];
       end
       if (w_handshake) begin
-        w_data_q <= axil_wdata[3:0];
+        w_data_q <= axil_wdata[4:0];
         w_strobe_q <= axil_wstrb[0];
       end
     end
@@ -169,6 +170,7 @@ module rce_aon #(
   logic        abort_req_q;
   logic [1:0]  config_streams_q;
   logic [1:0]  config_window_q;
+  logic        config_frame_tlast_q;
   logic [2:0]  irq_enable_q;
   logic [2:0]  irq_status_q;
   logic        aborted_q;
@@ -193,6 +195,7 @@ module rce_aon #(
       abort_req_q <= 1'b0;
       config_streams_q <= 2'd3;
       config_window_q <= 2'd2;
+      config_frame_tlast_q <= 1'b0;
       irq_enable_q <= 3'b000;
       irq_status_q <= 3'b000;
       irq_q <= 1'b0;
@@ -204,6 +207,7 @@ module rce_aon #(
       if (write_config) begin
         config_streams_q <= w_data_q[1:0];
         config_window_q <= w_data_q[3:2];
+        config_frame_tlast_q <= w_data_q[4];
       end
       irq_enable_q <= irq_enable_next;
       irq_status_q <= irq_status_next;
@@ -249,7 +253,7 @@ module rce_aon #(
     case (ar_index_q)
       REG_ID: read_value = ID_VALUE;
       REG_CTRL: read_value = {31'd0, ctrl_enable_q};
-      REG_CONFIG: read_value = {28'd0, config_window_q, config_streams_q};
+      REG_CONFIG: read_value = {27'd0, config_frame_tlast_q, config_window_q, config_streams_q};
       REG_STATUS: read_value = {estimates_q, 8'd0, LANE_GROUPS, irq_status_q[2], aborted_q, pwr_ack_q, busy_q};
       REG_IRQ_ENABLE: read_value = {29'd0, irq_enable_q};
       REG_IRQ_STATUS: read_value = {29'd0, irq_status_q};
@@ -444,6 +448,7 @@ module rce_aon #(
   assign cfg_enable = ctrl_enable_q;
   assign cfg_streams = config_streams_q;
   assign cfg_window = config_window_q;
+  assign cfg_frame_tlast = config_frame_tlast_q;
   assign abort_req = abort_req_q;
   assign stop_req = stop_req_q;
 
diff --git a/rtl/rce_core.sv b/rtl/rce_core.sv
index e20548c..02ff249 100644
--- a/rtl/rce_core.sv
+++ b/rtl/rce_core.sv
@@ -28,6 +28,7 @@ module rce_core
   input  logic         cfg_enable,
   input  logic [1:0]   cfg_streams,
   input  logic [1:0]   cfg_window,
+  input  logic         cfg_frame_tlast,
   input  logic         abort_req,
   input  logic         stop_req,
   output logic         busy,
@@ -112,6 +113,8 @@ module rce_core
   logic [2:0]   streams_q;
   logic [1:0]   window_q;
   logic [1:0]   ltf_log2_q;
+  logic         frame_tlast_q;
+  logic         last_frame;
   logic [1:0]   ltf_log2_config;
   logic [1:0]   last_symbol;
   logic         ingress_beat;
@@ -146,11 +149,18 @@ module rce_core
 
   assign last_symbol = (ltf_log2_q == 2'd0) ? 2'd0 : (ltf_log2_q == 2'd1) ? 2'd1 : 2'd3;
 
+  // Frame TLAST mode (CONFIG.FRAME_TLAST): bin 255 of an earlier symbol must
+  // come without TLAST. Flipping the registered TLAST there lets the per-symbol
+  // rule below judge both modes: a TLAST on that beat reads as a missing one,
+  // and none reads as the expected one. bin_q is 0 outside FRAME_COLLECT, so
+  // the flip acts only while a frame is collected.
+  assign last_frame = last_q ^ (frame_tlast_q && bin_q == 8'd255 && symbol_q != last_symbol);
+
   // Classify the registered beat
-  assign mark_start = (frame_state_q == FRAME_WAIT) && beat_q && mark_q && enable_q && !stop_q && !last_q;
+  assign mark_start = (frame_state_q == FRAME_WAIT) && beat_q && mark_q && enable_q && !stop_q && !last_frame;
   assign frame_error = beat_q
-                    && ((frame_state_q == FRAME_COLLECT && last_q != (bin_q == 8'd255))
-                     || (frame_state_q == FRAME_WAIT && mark_q && enable_q && !stop_q && last_q));
+                    && ((frame_state_q == FRAME_COLLECT && last_frame != (bin_q == 8'd255))
+                     || (frame_state_q == FRAME_WAIT && mark_q && enable_q && !stop_q && last_frame));
   assign abort_event = (abort_seen || stop_q) && (frame_state_q != FRAME_WAIT);
   assign ingress_beat = mark_start || (frame_state_q == FRAME_COLLECT && beat_q && !frame_error && !abort_event);
 
@@ -207,6 +217,15 @@ module rce_core
     end
   end
 
+  // Latch the frame TLAST mode with them, from a known value after reset
+  always_ff @(posedge clk) begin
+    if (!reset_n_q) begin
+      frame_tlast_q <= 1'b0;
+    end else if (frame_state_q == FRAME_WAIT && !mark_start) begin
+      frame_tlast_q <= cfg_frame_tlast;
+    end
+  end
+
   // Offer one beat in two cycles, and none after the last tone of the frame
   always_ff @(posedge clk) begin
     if (!reset_n_q) begin
diff --git a/rtl/umbrine_rce.sv b/rtl/umbrine_rce.sv
index a634f63..e93bc3d 100644
--- a/rtl/umbrine_rce.sv
+++ b/rtl/umbrine_rce.sv
@@ -58,6 +58,7 @@ module umbrine_rce #(
   logic       cfg_enable;
   logic [1:0] cfg_streams;
   logic [1:0] cfg_window;
+  logic       cfg_frame_tlast;
   logic       abort_req;
   logic       stop_req;
 
@@ -114,6 +115,7 @@ module umbrine_rce #(
     .cfg_enable      (cfg_enable),
     .cfg_streams     (cfg_streams),
     .cfg_window      (cfg_window),
+    .cfg_frame_tlast (cfg_frame_tlast),
     .abort_req       (abort_req),
     .stop_req        (stop_req),
     .busy            (busy),
@@ -159,6 +161,7 @@ module umbrine_rce #(
     .cfg_enable      (cfg_enable),
     .cfg_streams     (cfg_streams),
     .cfg_window      (cfg_window),
+    .cfg_frame_tlast (cfg_frame_tlast),
     .abort_req       (abort_req),
     .stop_req        (stop_req),
     .busy            (core_busy),
diff --git a/tb/gate/rce_gate_tb.sv b/tb/gate/rce_gate_tb.sv
index 995347d..5bab5bf 100644
--- a/tb/gate/rce_gate_tb.sv
+++ b/tb/gate/rce_gate_tb.sv
@@ -110,7 +110,7 @@ module rce_gate_tb;
   localparam logic [7:0] REG_STATUS = 8'h0C;
   localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
   localparam logic [7:0] REG_IRQ_STATUS = 8'h14;
-  localparam logic [31:0] ID_VALUE = 32'h5243_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5243_4502;
   localparam int STATUS_BUSY = 0;
   localparam int STATUS_POWERED_DOWN = 1;
   localparam int STATUS_ABORTED = 2;
diff --git a/tb/umbrine_rce_tb.sv b/tb/umbrine_rce_tb.sv
index 08610f1..7343233 100644
--- a/tb/umbrine_rce_tb.sv
+++ b/tb/umbrine_rce_tb.sv
@@ -11,8 +11,9 @@ module umbrine_rce_tb;
   localparam logic [7:0] REG_STATUS = 8'h0C;
   localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
   localparam logic [7:0] REG_IRQ_STATUS = 8'h14;
-  localparam logic [31:0] ID_VALUE = 32'h5243_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5243_4502;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_000B;
+  localparam logic [31:0] CONFIG_FRAME_TLAST = 32'h0000_0010;
   localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
   localparam logic [31:0] CTRL_ABORT = 32'h0000_0003;
   localparam logic [3:0] LANE_GROUPS = 4'd2;
@@ -236,6 +237,7 @@ module umbrine_rce_tb;
   tone_beat_t tone_queue[$];
   bit tone_fire = 1'b0;
   int tone_gap_percent = 0;
+  bit tlast_per_frame = 1'b0;
   bit tone_flush_in_reset = 1'b1;
   longint tones_accepted = 0;
   longint last_tone_edge = 0;
@@ -276,7 +278,8 @@ module umbrine_rce_tb;
     stop = count < 0 ? case_beats(slot) : first + count;
     for (int beat = first; beat < stop; beat++) begin
       queue_beat(case_mem[slot][TONE_BASE + beat][95:0],
-                 (beat % 256 == 255 && beat != missing_last) || beat == extra_last, beat == 0);
+                 ((tlast_per_frame ? beat == case_beats(slot) - 1 : beat % 256 == 255) && beat != missing_last)
+                 || beat == extra_last, beat == 0);
     end
   endfunction
 
@@ -1048,8 +1051,10 @@ module umbrine_rce_tb;
   endtask
 
   // Estimate steps
+  bit config_frame_tlast = 1'b0;
+
   task automatic configure(input int slot);
-    write_reg(REG_CONFIG, case_config(slot));
+    write_reg(REG_CONFIG, case_config(slot) | (config_frame_tlast ? CONFIG_FRAME_TLAST : 32'h0));
     write_reg(REG_CTRL, CTRL_ENABLE);
   endtask
 
@@ -1289,8 +1294,8 @@ module umbrine_rce_tb;
     expect_reg(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after reset");
 
     note("register fields");
-    for (int value = 0; value < 16; value++) begin
-      write_reg(REG_CONFIG, 32'hFFFF_FFF0 | value);
+    for (int value = 0; value < 32; value++) begin
+      write_reg(REG_CONFIG, 32'hFFFF_FFE0 | value);
       expect_reg(REG_CONFIG, value, '1, "CONFIG field readback");
     end
     for (int value = 0; value < 8; value++) begin
@@ -2217,6 +2222,155 @@ module umbrine_rce_tb;
     end
   endtask
 
+  // Sweep a FRAME_TLAST write across the clk edge at which a mark is accepted
+  task automatic frame_tlast_against_mark(input int slot);
+    longint accepted;
+    longint mark_edge;
+    longint write_edge;
+    int same_edge;
+    int taken;
+    int kept;
+
+    note("FRAME_TLAST written against a frame mark");
+    same_edge = 0;
+    taken = 0;
+    kept = 0;
+    tlast_per_frame = 1'b1;
+    write_reg(REG_CTRL, CTRL_ENABLE);
+    for (int offset = 0; offset <= 6; offset++) begin
+      write_reg(REG_CONFIG, case_config(slot));
+      write_reg(REG_IRQ_STATUS, 32'h7);
+      aclk_step();
+      accepted = tones_accepted;
+
+      // Send symbol 0 and bin 0 of symbol 1, so only the latched mode decides bin 255
+      fork
+        begin
+          clk_wait(offset);
+          queue_frame(slot, 0, 257);
+          wait_tones(accepted + 1, 100);
+          mark_edge = last_tone_edge;
+        end
+        begin
+          start_write(REG_CONFIG, case_config(slot) | CONFIG_FRAME_TLAST, 4'hF, 1'b1);
+          while (!axil_bvalid) begin
+            aclk_step();
+          end
+          write_edge = edge_count;
+          finish_write();
+        end
+      join
+      wait_tone_queue(1000);
+      aclk_wait(10);
+
+      // Judge by the edge at which the write took effect, which is where axil_bvalid rises
+      if (write_edge < mark_edge) begin
+        note($sformatf("write %0d clk cycles before the mark, frame expected on FRAME_TLAST 1",
+                       mark_edge - write_edge));
+        taken = taken + 1;
+        request_abort();
+        clk_wait(40);
+        expect_irq_status(3'b010, "frame marked after the FRAME_TLAST write, then aborted");
+        abort_expected = 1'b0;
+        stop_edge = 0;
+      end else begin
+        if (write_edge == mark_edge) begin
+          note("write on the edge of the mark, frame expected on FRAME_TLAST 0");
+          same_edge = same_edge + 1;
+        end else begin
+          note($sformatf("write %0d clk cycles after the mark, frame expected on FRAME_TLAST 0",
+                         write_edge - mark_edge));
+        end
+        kept = kept + 1;
+        expect_irq_status(3'b100, "frame marked on or before the FRAME_TLAST write");
+      end
+    end
+    if (same_edge == 0 || taken == 0 || kept == 0) begin
+      error($sformatf("sweep has %0d steps on the edge, %0d before it and %0d after it", same_edge, taken,
+                      kept - same_edge));
+    end
+    write_reg(REG_IRQ_STATUS, 32'h7);
+  endtask
+
+  task automatic test_frame_tlast();
+    int reset_slot;
+    int ltf1;
+    int ltf2;
+    int ltf4;
+    logic [31:0] status_before;
+    longint completed_before;
+    longint first_tone;
+    reset_slot = load_case("workload");
+    ltf1 = load_case("ltf1_three_tone");
+    ltf2 = load_case("ltf2_bypass");
+    ltf4 = load_case("ltf4_cyclic_shift");
+    bring_up();
+
+    note("ID revision and FRAME_TLAST after axil_aresetn alone");
+    expect_reg(REG_ID, 32'h0000_0002, 32'h0000_00FF, "ID revision");
+    write_reg(REG_CONFIG, CONFIG_RESET | CONFIG_FRAME_TLAST);
+    expect_reg(REG_CONFIG, CONFIG_RESET | CONFIG_FRAME_TLAST, '1, "CONFIG with FRAME_TLAST set");
+    aclk_step();
+    controller_reset();
+    expect_reg(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after axil_aresetn alone");
+    if (case_config(reset_slot) != CONFIG_RESET) begin
+      error($sformatf("%s does not run on the reset CONFIG", case_name[reset_slot]));
+    end
+
+    // Leave CONFIG as reset, so the datapath must judge on the per-symbol rule
+    write_reg(REG_CTRL, CTRL_ENABLE);
+    tlast_per_frame = 1'b1;
+    frame_error_case(reset_slot, "FRAME_TLAST 0, tone_tlast on the last beat only", -1, -1);
+    tlast_per_frame = 1'b0;
+    run_estimate(reset_slot, 1'b0);
+
+    note("N_LTF 1 in both modes");
+    run_estimate(ltf1);
+    config_frame_tlast = 1'b1;
+    tlast_per_frame = 1'b1;
+    run_estimate(ltf1);
+
+    configure(ltf4);
+    frame_error_case(ltf4, "FRAME_TLAST 1, tone_tlast also on bin 255 of LTF symbol 2", 767, -1);
+    run_estimate(ltf4, 1'b0);
+
+    configure(ltf2);
+    tlast_per_frame = 1'b0;
+    frame_error_case(ltf2, "FRAME_TLAST 1, tone_tlast on bin 255 of every LTF symbol", -1, -1);
+    tlast_per_frame = 1'b1;
+    run_estimate(ltf2, 1'b0);
+    frame_error_case(ltf2, "FRAME_TLAST 1, no tone_tlast on bin 255 of LTF symbol 1", -1, 511);
+
+    // Clear FRAME_TLAST during a frame, with a per-symbol frame queued behind it
+    note("FRAME_TLAST cleared at bin 100 of LTF symbol 0, per-symbol frame queued behind");
+    write_reg(REG_IRQ_STATUS, 32'h7);
+    read_reg(REG_STATUS, status_before);
+    completed_before = estimates_seen;
+    first_tone = tones_accepted;
+    arm(ltf2);
+    queue_frame(ltf2);
+    tlast_per_frame = 1'b0;
+    queue_frame(ltf2);
+    wait_tones(first_tone + 100);
+    write_reg(REG_CONFIG, case_config(ltf2));
+    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.BUSY during the estimate");
+    wait_estimate(completed_before);
+    if (tones_at_last_tap != first_tone + 512) begin
+      error($sformatf("%0d beats of the next frame accepted before the last tap", tones_at_last_tap - first_tone - 512));
+    end
+    report_model(ltf2);
+    arm(ltf2);
+    wait_estimate(completed_before + 1);
+    clk_wait(8);
+    expect_reg(REG_STATUS, {status_before[31:16] + 16'd2, 16'h0000}, 32'hFFFF_000F, "STATUS after two estimates");
+    expect_irq_status(3'b001, "after two estimates");
+    report_model(ltf2);
+    config_frame_tlast = 1'b0;
+
+    frame_tlast_against_mark(ltf2);
+    tlast_per_frame = 1'b0;
+  endtask
+
   // Run selection
   bit started = 1'b0;
 
@@ -2226,7 +2380,7 @@ module umbrine_rce_tb;
       void'($urandom(seed));
     end
     note($sformatf("test %s, clk period %0.4f ns", test_name, period_ns));
-    if (!(test_name inside {"workload", "modes", "extremes", "stream", "registers", "power", "aon_reset", "resets", "min_resets", "frame_errors", "abort"})) begin
+    if (!(test_name inside {"workload", "modes", "extremes", "stream", "registers", "power", "aon_reset", "resets", "min_resets", "frame_errors", "abort", "frame_tlast"})) begin
       error($sformatf("unknown test %s", test_name));
       finish_bench();
     end
@@ -2326,4 +2480,12 @@ module umbrine_rce_tb;
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "frame_tlast") begin
+      test_frame_tlast();
+      end_run();
+    end
+  end
+
 endmodule
