diff -ru a/rtl/doa_control.sv b/rtl/doa_control.sv
--- a/rtl/doa_control.sv
+++ b/rtl/doa_control.sv
@@ -10,6 +10,7 @@
   input  logic [1:0][1:0]  bank_config,
   input  logic [1:0][3:0]  bank_dropped,
   input  logic [1:0][3:0]  bank_number,
+  input  logic [1:0][2:0]  bank_number_upper,
   input  logic             ingest_busy,
   input  logic             snap_read_enable,
   input  logic             lagmap_write,
@@ -23,7 +24,7 @@
   output logic             covariance_bank,
   output logic [1:0]       detection_config,
   output logic [3:0]       detection_dropped,
-  output logic [3:0]       detection_number,
+  output logic [6:0]       detection_number,
   input  logic             covariance_busy,
   input  logic             covariance_done,
   output logic             matrix_build_start,
@@ -148,7 +149,7 @@
       covariance_bank <= read_bank;
       detection_config <= bank_config[read_bank];
       detection_dropped <= bank_dropped[read_bank];
-      detection_number <= bank_number[read_bank];
+      detection_number <= {bank_number_upper[read_bank], bank_number[read_bank]};
     end
   end
 
diff -ru a/rtl/doa_ingest.sv b/rtl/doa_ingest.sv
--- a/rtl/doa_ingest.sv
+++ b/rtl/doa_ingest.sv
@@ -21,6 +21,7 @@
   output logic [1:0][1:0]  bank_config,
   output logic [1:0][3:0]  bank_dropped,
   output logic [1:0][3:0]  bank_number,
+  output logic [1:0][2:0]  bank_number_upper,
   input  logic             bank_release,
 
   input  logic             tables_free,
@@ -147,7 +148,7 @@
   logic final_write;
   logic [1:0] packet_array;
   logic [3:0] dropped_count;
-  logic [3:0] detection_number;
+  logic [6:0] detection_number;
   logic malformed_end;
 
   assign snapshot_beat = beat_valid && !beat_is_config;
@@ -184,7 +185,7 @@
       end
 
       if (accept) begin
-        detection_number <= detection_number + 4'd1;
+        detection_number <= detection_number + 7'd1;
       end
     end
   end
@@ -203,7 +204,8 @@
     if (accept) begin
       bank_config[write_bank] <= packet_array;
       bank_dropped[write_bank] <= dropped_count;
-      bank_number[write_bank] <= detection_number;
+      bank_number[write_bank] <= detection_number[3:0];
+      bank_number_upper[write_bank] <= detection_number[6:4];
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
@@ -46,6 +46,7 @@
   logic [1:0][1:0] header_config;
   logic [1:0][3:0] header_dropped;
   logic [1:0][3:0] header_number;
+  logic [1:0][2:0] header_number_upper;
   logic [1:0][5:0] header_exponent;
   logic [1:0][2:0] header_count;
   logic [1:0][3:0][15:0] header_eigen;
@@ -57,7 +58,8 @@
       if (start && search_bank == 1'(bank)) begin
         header_config[bank] <= array_config;
         header_dropped[bank] <= dropped;
-        header_number[bank] <= number;
+        header_number[bank] <= number[3:0];
+        header_number_upper[bank] <= number[6:4];
         header_exponent[bank] <= block_exponent;
         header_count[bank] <= source_count;
         header_eigen[bank] <= source_eigen;
@@ -278,12 +280,14 @@
   logic [KEPT-1:0][15:0] output_eigen;
   logic [2:0] output_count;
   logic [2:0] output_kept;
+  logic [2:0] output_number_upper;
 
   assign output_bin = output_bank ? kept_bin[1] : kept_bin[0];
   assign output_depth = output_bank ? kept_depth[1] : kept_depth[0];
   assign output_eigen = output_bank ? header_eigen[1] : header_eigen[0];
   assign output_count = output_bank ? header_count[1] : header_count[0];
   assign output_kept = output_bank ? kept[1] : kept[0];
+  assign output_number_upper = output_bank ? header_number_upper[1] : header_number_upper[0];
 
   assign reported = output_count < output_kept ? output_count : output_kept;
   assign last_index = reported == 3'd0 ? 2'd0 : 2'(reported - 3'd1);
@@ -293,7 +297,7 @@
                              : {header_number[0], header_dropped[0], header_config[0], header_exponent[0]},
                  beat_reports ? output_eigen[out_index] : 16'd0,
                  beat_reports ? output_depth[out_index] : 16'd0,
-                 3'd0, output_count, out_index, beat_reports,
+                 output_number_upper, output_count, out_index, beat_reports,
                  beat_reports ? output_bin[out_index] : 7'd0};
 
   always_ff @(posedge free_clk) begin
diff -ru a/rtl/eufaula_doa.sv b/rtl/eufaula_doa.sv
--- a/rtl/eufaula_doa.sv
+++ b/rtl/eufaula_doa.sv
@@ -86,6 +86,7 @@
   logic [1:0][1:0] bank_config;
   logic [1:0][3:0] bank_dropped;
   logic [1:0][3:0] bank_number;
+  logic [1:0][2:0] bank_number_upper;
   logic bank_release;
   logic tables_free;
   logic lagmap_write;
@@ -117,6 +118,7 @@
     .bank_config         (bank_config),
     .bank_dropped        (bank_dropped),
     .bank_number         (bank_number),
+    .bank_number_upper   (bank_number_upper),
     .bank_release        (bank_release),
     .tables_free         (tables_free),
     .lagmap_write        (lagmap_write),
@@ -136,7 +138,7 @@
   logic covariance_bank;
   logic [1:0] detection_config;
   logic [3:0] detection_dropped;
-  logic [3:0] detection_number;
+  logic [6:0] detection_number;
   logic covariance_busy;
   logic covariance_done;
   logic matrix_build_start;
@@ -165,6 +167,7 @@
     .bank_config           (bank_config),
     .bank_dropped          (bank_dropped),
     .bank_number           (bank_number),
+    .bank_number_upper     (bank_number_upper),
     .ingest_busy           (ingest_busy),
     .snap_read_enable      (snap_read_enable),
     .lagmap_write          (lagmap_write),
