diff -ru a/rtl/doa_control.sv b/rtl/doa_control.sv
--- a/rtl/doa_control.sv
+++ b/rtl/doa_control.sv
@@ -9,7 +9,7 @@
   input  logic [1:0]       bank_full,
   input  logic [1:0][1:0]  bank_config,
   input  logic [1:0][3:0]  bank_dropped,
-  input  logic [1:0][3:0]  bank_number,
+  input  logic [1:0][6:0]  bank_number,
   input  logic             ingest_busy,
   input  logic             snap_read_enable,
   input  logic             lagmap_write,
@@ -23,7 +23,7 @@
   output logic             covariance_bank,
   output logic [1:0]       detection_config,
   output logic [3:0]       detection_dropped,
-  output logic [3:0]       detection_number,
+  output logic [6:0]       detection_number,
   input  logic             covariance_busy,
   input  logic             covariance_done,
   output logic             matrix_build_start,
diff -ru a/rtl/doa_ingest.sv b/rtl/doa_ingest.sv
--- a/rtl/doa_ingest.sv
+++ b/rtl/doa_ingest.sv
@@ -20,7 +20,7 @@
   output logic [1:0]       bank_full,
   output logic [1:0][1:0]  bank_config,
   output logic [1:0][3:0]  bank_dropped,
-  output logic [1:0][3:0]  bank_number,
+  output logic [1:0][6:0]  bank_number,
   input  logic             bank_release,
 
   input  logic             tables_free,
@@ -147,7 +147,7 @@
   logic final_write;
   logic [1:0] packet_array;
   logic [3:0] dropped_count;
-  logic [3:0] detection_number;
+  logic [6:0] detection_number;
   logic malformed_end;
 
   assign snapshot_beat = beat_valid && !beat_is_config;
@@ -184,7 +184,7 @@
       end
 
       if (accept) begin
-        detection_number <= detection_number + 4'd1;
+        detection_number <= detection_number + 7'd1;
       end
     end
   end
diff -ru a/rtl/doa_result.sv b/rtl/doa_result.sv
--- a/rtl/doa_result.sv
+++ b/rtl/doa_result.sv
@@ -11,7 +11,7 @@
 
   input  logic [1:0]          array_config,
   input  logic [3:0]          dropped,
-  input  logic [3:0]          number,
+  input  logic [6:0]          number,
   input  logic [5:0]          block_exponent,
   input  logic [2:0]          source_count,
   input  logic [3:0][15:0]    source_eigen,
@@ -45,7 +45,7 @@
   logic complete;
   logic [1:0][1:0] header_config;
   logic [1:0][3:0] header_dropped;
-  logic [1:0][3:0] header_number;
+  logic [1:0][6:0] header_number;
   logic [1:0][5:0] header_exponent;
   logic [1:0][2:0] header_count;
   logic [1:0][3:0][15:0] header_eigen;
@@ -278,22 +278,25 @@
   logic [KEPT-1:0][15:0] output_eigen;
   logic [2:0] output_count;
   logic [2:0] output_kept;
+  logic [6:0] output_number;
 
   assign output_bin = output_bank ? kept_bin[1] : kept_bin[0];
   assign output_depth = output_bank ? kept_depth[1] : kept_depth[0];
   assign output_eigen = output_bank ? header_eigen[1] : header_eigen[0];
   assign output_count = output_bank ? header_count[1] : header_count[0];
   assign output_kept = output_bank ? kept[1] : kept[0];
+  assign output_number = output_bank ? header_number[1] : header_number[0];
 
   assign reported = output_count < output_kept ? output_count : output_kept;
   assign last_index = reported == 3'd0 ? 2'd0 : 2'(reported - 3'd1);
   assign load_slot = !m_axis_tvalid || m_axis_tready;
   assign beat_reports = 3'(out_index) < reported;
-  assign beat = {output_bank ? {header_number[1], header_dropped[1], header_config[1], header_exponent[1]}
-                             : {header_number[0], header_dropped[0], header_config[0], header_exponent[0]},
+  assign beat = {output_number[3:0],
+                 output_bank ? {header_dropped[1], header_config[1], header_exponent[1]}
+                             : {header_dropped[0], header_config[0], header_exponent[0]},
                  beat_reports ? output_eigen[out_index] : 16'd0,
                  beat_reports ? output_depth[out_index] : 16'd0,
-                 3'd0, output_count, out_index, beat_reports,
+                 output_number[6:4], output_count, out_index, beat_reports,
                  beat_reports ? output_bin[out_index] : 7'd0};
 
   always_ff @(posedge free_clk) begin
diff -ru a/rtl/eufaula_doa.sv b/rtl/eufaula_doa.sv
--- a/rtl/eufaula_doa.sv
+++ b/rtl/eufaula_doa.sv
@@ -85,7 +85,7 @@
   logic [1:0] bank_full;
   logic [1:0][1:0] bank_config;
   logic [1:0][3:0] bank_dropped;
-  logic [1:0][3:0] bank_number;
+  logic [1:0][6:0] bank_number;
   logic bank_release;
   logic tables_free;
   logic lagmap_write;
@@ -136,7 +136,7 @@
   logic covariance_bank;
   logic [1:0] detection_config;
   logic [3:0] detection_dropped;
-  logic [3:0] detection_number;
+  logic [6:0] detection_number;
   logic covariance_busy;
   logic covariance_done;
   logic matrix_build_start;
