diff -ru a/rtl/achinsk_oq.sv b/rtl/achinsk_oq.sv
--- a/rtl/achinsk_oq.sv
+++ b/rtl/achinsk_oq.sv
@@ -136,6 +136,7 @@
   logic [95:0]   queue_length;
   logic [11:0]   free_count;
   logic          double_error_seen;
+  logic          double_seen_clear;
 
   // Clock each domain through its controller
   oq_clock_controller u_fabric_occ (
@@ -384,6 +385,7 @@
     .ecc_single_pulse  (ecc_single_pulse),
     .ecc_double_pulse  (ecc_double_pulse),
     .double_error_seen (double_error_seen),
+    .double_seen_clear (double_seen_clear),
     .queue_length      (queue_length)
   );
 
@@ -462,6 +464,7 @@
     .free_count            (free_count),
     .double_error_seen     (double_error_seen),
     .stopped_classes       (stopped_classes),
+    .double_seen_clear     (double_seen_clear),
     .fabric_clock          (fabric_clock),
     .fabric_rst            (fabric_reset),
     .lane_beat             (lane_beat)
diff -ru a/rtl/oq_buffer_registers.sv b/rtl/oq_buffer_registers.sv
--- a/rtl/oq_buffer_registers.sv
+++ b/rtl/oq_buffer_registers.sv
@@ -36,7 +36,8 @@
   input  logic [95:0]  queue_length,
   input  logic [11:0]  free_count,
   input  logic         double_error_seen,
-  input  logic [7:0]   stopped_classes
+  input  logic [7:0]   stopped_classes,
+  output logic         double_seen_clear
 );
 
   localparam logic [15:0] QUANTUM_RESET = 16'd256;
@@ -58,6 +59,8 @@
   logic [31:0] dropped_cells_step;
   logic [11:0] free_min;
   logic        free_min_restart;
+  logic        status_write;
+  logic        single_seen;
   logic [31:0] register_value;
 
   // Synchronize the request toggle
@@ -200,6 +203,20 @@
     end
   end
 
+  // Clear the error flags of STATUS on a write of ones
+  // A corrected error in the cycle of the write sets the flag again, so none goes
+  // unreported.
+  assign status_write = write_access && request_offset == 8'h28;
+  assign double_seen_clear = status_write && request_data[0];
+
+  always_ff @(posedge clock) begin
+    if (rst) begin
+      single_seen <= 1'b0;
+    end else begin
+      single_seen <= (single_seen && !(status_write && request_data[1])) || ecc_single_pulse;
+    end
+  end
+
   // Select the register to read
   always_comb begin
     register_value = '0;
@@ -213,7 +230,7 @@
       8'h25:         register_value = ecc_double;
       8'h26:         register_value = dropped_cells;
       8'h27:         register_value = dropped_releases;
-      8'h28:         register_value = {16'b0, stopped_classes, 7'b0, double_error_seen};
+      8'h28:         register_value = {16'b0, stopped_classes, 6'b0, single_seen, double_error_seen};
       [8'h30:8'h37]: register_value = 32'(queue_length[12*request_offset[2:0] +: 12]);
       8'h38:         register_value = 32'(free_count);
       8'h39:         register_value = 32'(free_min);
diff -ru a/rtl/oq_queue_manager.sv b/rtl/oq_queue_manager.sv
--- a/rtl/oq_queue_manager.sv
+++ b/rtl/oq_queue_manager.sv
@@ -39,6 +39,7 @@
   output logic         ecc_single_pulse,
   output logic         ecc_double_pulse,
   output logic         double_error_seen,
+  input  logic         double_seen_clear,
   output logic [95:0]  queue_length
 );
 
@@ -297,7 +298,7 @@
     end else begin
       link_single_q <= refill_used && link_single;
       link_double_q <= refill_used && link_double;
-      double_seen_q <= double_seen_q || ecc_double_pulse;
+      double_seen_q <= (double_seen_q && !double_seen_clear) || ecc_double_pulse;
     end
   end
 
diff -ru a/rtl/oq_ring_node.sv b/rtl/oq_ring_node.sv
--- a/rtl/oq_ring_node.sv
+++ b/rtl/oq_ring_node.sv
@@ -38,6 +38,7 @@
   input  logic [11:0]  free_count,
   input  logic         double_error_seen,
   input  logic [7:0]   stopped_classes,
+  output logic         double_seen_clear,
 
   // Fabric domain
   input  logic         fabric_clock,
@@ -226,7 +227,8 @@
     .queue_length          (queue_length),
     .free_count            (free_count),
     .double_error_seen     (double_error_seen),
-    .stopped_classes       (stopped_classes)
+    .stopped_classes       (stopped_classes),
+    .double_seen_clear     (double_seen_clear)
   );
 
   // Serve the fabric-domain registers
