diff -ruN a/rtl/top/ceu_reg_if.sv b/rtl/top/ceu_reg_if.sv
--- a/rtl/top/ceu_reg_if.sv
+++ b/rtl/top/ceu_reg_if.sv
@@ -30,6 +30,7 @@
   input  logic             status_valid,
   input  logic [7:0]       status_pointer,
   input  logic [1:0]       status_state,
+  output logic [3:0]       mode_written,
   output logic [3:0]       cfg_request,
   output logic             cfg_write,
   output logic [8:0]       cfg_address,
@@ -270,6 +271,15 @@
 
   assign status_trib = access_trib;
 
+  // P_MODE write through the port, at the acknowledge that ends its pass
+  always_comb begin
+    mode_written = 4'd0;
+    if (access_state == ACCESS_PART_REQUEST && cfg_acknowledge[partition] && access_write &&
+        access_address[8:0] == 9'd0) begin
+      mode_written[partition] = 1'b1;
+    end
+  end
+
   // ------------------------------------------------------------
   // Top registers
   // ------------------------------------------------------------
diff -ruN a/rtl/top/ceu_top.sv b/rtl/top/ceu_top.sv
--- a/rtl/top/ceu_top.sv
+++ b/rtl/top/ceu_top.sv
@@ -208,6 +208,7 @@
   logic [6:0] deal_trib;
   logic       deal_all;
   logic       lop_entered;
+  logic [3:0] mode_written;
 
   ceu_tu_ptr u_tu_ptr (
     .clk             (core_clk),
@@ -225,6 +226,7 @@
     .byte_data       (trib_byte),
     .byte_path_down  (trib_path_down),
     .byte_generation (trib_generation),
+    .mode_written    (mode_written),
     .status_request  (status_request),
     .status_trib     (status_trib),
     .status_valid    (status_valid),
@@ -275,6 +277,7 @@
     .status_valid    (status_valid),
     .status_pointer  (status_pointer),
     .status_state    (status_state),
+    .mode_written    (mode_written),
     .cfg_request     (cfg_request),
     .cfg_write       (cfg_write),
     .cfg_address     (cfg_address),
diff -ruN a/rtl/top/ceu_tu_ptr.sv b/rtl/top/ceu_tu_ptr.sv
--- a/rtl/top/ceu_tu_ptr.sv
+++ b/rtl/top/ceu_tu_ptr.sv
@@ -19,6 +19,7 @@
   input  logic [7:0] byte_data,
   input  logic       byte_path_down,
   input  logic [2:0] byte_generation,
+  input  logic [3:0] mode_written,
   input  logic       status_request,
   input  logic [6:0] status_trib,
   output logic       status_valid,
@@ -225,6 +226,37 @@
   logic [7:0] container_bytes;
   logic [7:0] tu_bytes;
 
+  // A P_MODE write clears the partition's channels, so it steps a count
+  // of that partition which each byte adds to its path's generation
+  logic [3:0][2:0] partition_generation;
+  logic [1:0]      byte_partition;
+
+  always_comb begin
+    if (!sonet) begin
+      byte_partition = byte_trib[5:4];
+    end else if (byte_trib >= 7'd63) begin
+      byte_partition = 2'd3;
+    end else if (byte_trib >= 7'd42) begin
+      byte_partition = 2'd2;
+    end else if (byte_trib >= 7'd21) begin
+      byte_partition = 2'd1;
+    end else begin
+      byte_partition = 2'd0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      partition_generation <= '0;
+    end else begin
+      for (int p = 0; p < 4; p++) begin
+        if (mode_written[p]) begin
+          partition_generation[p] <= partition_generation[p] + 3'd1;
+        end
+      end
+    end
+  end
+
   assign tu_bytes        = sonet ? 8'd26 : 8'd35;
   assign container_bytes = sonet ? 8'd104 : 8'd140;
 
@@ -260,7 +292,7 @@
     s4_offset      <= (byte_index == 6'd0) ? tu_bytes : phase_base + {2'd0, byte_index};
     s4_fill_offset <= fill_offset(sonet, byte_index);
     s4_path_down   <= byte_path_down;
-    s4_generation  <= byte_generation;
+    s4_generation  <= byte_generation + partition_generation[byte_partition];
   end
 
   // ------------------------------------------------------------
