Free-pointer low watermark FREE_MIN at ring offset 0x39, release 1.2

--- a/rtl/oq_buffer_registers.sv
+++ b/rtl/oq_buffer_registers.sv
@@ -56,6 +56,8 @@
   logic [31:0] dropped_cells;
   logic [31:0] dropped_releases;
   logic [31:0] dropped_cells_step;
+  logic [11:0] free_min;
+  logic        free_min_restart;
   logic [31:0] register_value;
 
   // Synchronize the request toggle
@@ -187,6 +189,17 @@
     end
   end
 
+  // Track the lowest free count since the reset or the last restart
+  assign free_min_restart = write_access && request_offset == 8'h39;
+
+  always_ff @(posedge clock) begin
+    if (rst) begin
+      free_min <= 12'd2048;
+    end else if (free_min_restart || free_count < free_min) begin
+      free_min <= free_count;
+    end
+  end
+
   // Select the register to read
   always_comb begin
     register_value = '0;
@@ -203,6 +216,7 @@
       8'h28:         register_value = {16'b0, stopped_classes, 7'b0, double_error_seen};
       [8'h30:8'h37]: register_value = 32'(queue_length[12*request_offset[2:0] +: 12]);
       8'h38:         register_value = 32'(free_count);
+      8'h39:         register_value = 32'(free_min);
       default:       register_value = '0;
     endcase
   end
