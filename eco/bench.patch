diff -ruN a/tb/eufaula_doa_tb.sv b/tb/eufaula_doa_tb.sv
--- a/tb/eufaula_doa_tb.sv
+++ b/tb/eufaula_doa_tb.sv
@@ -11,6 +11,9 @@
   localparam int DRAIN_EDGES = 1000;
   localparam int KEEP = -100;
   localparam int MAX_ERRORS = 5;
+  localparam int IDLE_SETTLE = 16;
+  localparam int IDLE_NEEDED = 500;
+  localparam string CASES = "tests/cases/eco1/";
 
   localparam int SINK_READY = 0;
   localparam int SINK_HOLD = 1;
@@ -118,6 +121,13 @@
   int checked_beats = 0;
   int last_beat_edge [MAX_DETECTIONS];
 
+  int packet_beats = 0;
+  bit packet_snapshot = 1'b0;
+  int detections_open = 0;
+  int quiet_edges = 0;
+  bit engine_idle = 1'b0;
+  int idle_edges = 0;
+
   bit previous_valid = 1'b0;
   bit previous_ready = 1'b0;
   bit previous_rst_n = 1'b0;
@@ -149,7 +159,7 @@
     bit previous_snapshot;
 
     case_name = name;
-    path = {"tests/cases/", name, ".in.hex"};
+    path = {CASES, name, ".in.hex"};
     file = $fopen(path, "r");
     if (file == 0) abort({"cannot open ", path});
     $fclose(file);
@@ -162,7 +172,7 @@
     end
     if (input_count < 0) abort({path, " has no end marker"});
 
-    path = {"tests/cases/", name, ".out.hex"};
+    path = {CASES, name, ".out.hex"};
     file = $fopen(path, "r");
     if (file == 0) abort({"cannot open ", path});
     $fclose(file);
@@ -431,6 +441,29 @@
     previous_rst_n = rst_n;
     previous_beat = {m_axis_tlast, m_axis_tdata};
 
+    // idle engine as seen at the ports, for the clock gate models
+    if (!rst_n) begin
+      packet_beats = 0;
+      detections_open = 0;
+    end else begin
+      if (source_fire) begin
+        if (packet_beats == 0) packet_snapshot = !s_axis_tuser[0];
+        packet_beats++;
+        if (s_axis_tlast) begin
+          if (packet_snapshot && packet_beats == 32) detections_open++;
+          packet_beats = 0;
+        end
+      end
+      if (sink_fire && m_axis_tlast === 1'b1 && detections_open > 0) detections_open--;
+    end
+    if (source_fire || sink_fire || !rst_n) quiet_edges = 0;
+    else quiet_edges++;
+    engine_idle = released && scan_en === 1'b0 && packet_beats == 0 && detections_open == 0
+                  && quiet_edges > IDLE_SETTLE;
+    clock_gate_check::idle = engine_idle;
+    if (engine_idle) idle_edges++;
+    if (clock_gate_check::violations > 0) abort("a clock gate is enabled while the engine is idle");
+
     // watchdogs
     if (awaiting_accept && offering && rst_n && edge_count - release_edge > ACCEPT_AFTER_RESET_LIMIT)
       abort("the beat offered after reset was not accepted");
@@ -516,6 +549,11 @@
   endtask
 
   task automatic finish_run();
+    $display("%0d clock gates checked over %0d idle cycles", clock_gate_check::gates, idle_edges);
+    if (idle_edges < IDLE_NEEDED)
+      fail($sformatf("the engine was idle for only %0d cycles, so the clock gates were hardly checked", idle_edges));
+    if (clock_gate_check::gates == 0)
+      fail("no clock gate model is in the design, so the clock gates were not checked");
     $display("%0d result beats checked, %0d input beats accepted, %0d lost to reset, %0d resets, %0d cycles",
              checked_beats, accepted_beats, lost_beats, reset_count, edge_count);
     if (errors > 0) $display("BENCH FAIL");
diff -ruN a/tb/models/ICGx1_ASAP7_75t_L.sv b/tb/models/ICGx1_ASAP7_75t_L.sv
--- a/tb/models/ICGx1_ASAP7_75t_L.sv
+++ b/tb/models/ICGx1_ASAP7_75t_L.sv
@@ -0,0 +1,34 @@
+package clock_gate_check;
+  bit idle = 1'b0;
+  int gates = 0;
+  int violations = 0;
+endpackage
+
+module ICGx1_ASAP7_75t_L (
+  input  logic CLK,
+  input  logic ENA,
+  input  logic SE,
+  output logic GCLK
+);
+
+  logic enable_latch;
+
+  always_latch begin
+    if (!CLK) begin
+      enable_latch = ENA | SE;
+    end
+  end
+
+  assign GCLK = CLK & enable_latch;
+
+  // enable against the testbench's idle window
+  initial clock_gate_check::gates++;
+
+  always @(posedge CLK) begin
+    if (clock_gate_check::idle && ENA !== 1'b0) begin
+      clock_gate_check::violations++;
+      $display("ERROR: clock gate %m is enabled while the engine is idle");
+    end
+  end
+
+endmodule
diff -ruN a/tb/models/ICGx4_ASAP7_75t_SL.sv b/tb/models/ICGx4_ASAP7_75t_SL.sv
--- a/tb/models/ICGx4_ASAP7_75t_SL.sv
+++ b/tb/models/ICGx4_ASAP7_75t_SL.sv
@@ -0,0 +1,28 @@
+module ICGx4_ASAP7_75t_SL (
+  input  logic CLK,
+  input  logic ENA,
+  input  logic SE,
+  output logic GCLK
+);
+
+  logic enable_latch;
+
+  always_latch begin
+    if (!CLK) begin
+      enable_latch = ENA | SE;
+    end
+  end
+
+  assign GCLK = CLK & enable_latch;
+
+  // enable against the testbench's idle window
+  initial clock_gate_check::gates++;
+
+  always @(posedge CLK) begin
+    if (clock_gate_check::idle && ENA !== 1'b0) begin
+      clock_gate_check::violations++;
+      $display("ERROR: clock gate %m is enabled while the engine is idle");
+    end
+  end
+
+endmodule
