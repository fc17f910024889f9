diff --git a/rtl/cep_host.sv b/rtl/cep_host.sv
index 814f857..c9a4d5d 100644
--- a/rtl/cep_host.sv
+++ b/rtl/cep_host.sv
@@ -23,7 +23,10 @@ module cep_host (
   output logic        readout_request,
   output logic        clear_request,
   input  logic        command_done,
-  output logic        packet_error
+  output logic        packet_error,
+
+  output logic        map_error,
+  input  logic        map_error_clear
 );
 
   typedef enum logic [1:0] {
@@ -50,6 +53,7 @@ module cep_host (
   logic        known_opcode;
   logic        last_entry;
   logic        error_next;
+  logic        map_error_set;
   logic        window_load;
   logic        window_clk;
   logic        map_clk;
@@ -185,6 +189,22 @@ module cep_host (
     end
   end
 
+  // map error flag
+  // A packet error in the entries state or on a MAP header is a MAP error.
+  // Set wins over clear, although the two never meet: the host stream takes
+  // nothing while a READOUT runs.
+  assign map_error_set = error_next && ((state == ENTRIES) || (opcode == OP_MAP));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      map_error <= 1'b0;
+    end else if (map_error_set) begin
+      map_error <= 1'b1;
+    end else if (map_error_clear) begin
+      map_error <= 1'b0;
+    end
+  end
+
   // configuration
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/cep_readout.sv b/rtl/cep_readout.sv
index 2a64315..0ec023f 100644
--- a/rtl/cep_readout.sv
+++ b/rtl/cep_readout.sv
@@ -28,6 +28,8 @@ module cep_readout #(
   input  logic [31:0]                    counted,
   input  logic [31:0]                    dropped,
   input  logic [15:0]                    errors,
+  input  logic                           map_error,
+  output logic                           map_error_clear,
 
   output logic                           fifo_wr_en,
   output logic [32:0]                    fifo_wr_data,
@@ -229,10 +231,13 @@ module cep_readout #(
     end else if (trailer_word == 2'd1) begin
       stage_next = {1'b0, dropped};
     end else begin
-      stage_next = {1'b1, 16'd0, errors};
+      stage_next = {1'b1, 1'b0, map_error, 14'd0, errors};
     end
   end
 
+  // the flag goes out with T2, the only word whose last flag is set
+  assign map_error_clear = stage_load && stage_next[32];
+
   cep_clock_gate u_stage_gate (
     .clk       (clk),
     .enable    (stage_load),
diff --git a/rtl/cep_top.sv b/rtl/cep_top.sv
index 78aecd2..b0b6fd3 100644
--- a/rtl/cep_top.sv
+++ b/rtl/cep_top.sv
@@ -78,6 +78,8 @@ module cep_top #(
   logic                clear_request;
   logic                command_done;
   logic                packet_error;
+  logic                map_error;
+  logic                map_error_clear;
 
   logic [3:0]          pos_valid;
   logic [3:0]          pos_ready;
@@ -284,7 +286,9 @@ module cep_top #(
     .readout_request (readout_request),
     .clear_request   (clear_request),
     .command_done    (command_done),
-    .packet_error    (packet_error)
+    .packet_error    (packet_error),
+    .map_error       (map_error),
+    .map_error_clear (map_error_clear)
   );
 
   cep_counters u_counters (
@@ -324,6 +328,8 @@ module cep_top #(
     .counted         (counted),
     .dropped         (dropped),
     .errors          (errors),
+    .map_error       (map_error),
+    .map_error_clear (map_error_clear),
     .fifo_wr_en      (fifo_wr_en),
     .fifo_wr_data    (fifo_wr_data),
     .fifo_read_ptr   (fifo_read_ptr)
