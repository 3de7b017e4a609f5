diff -ruN a/rtl/top/ceu_au_ptr.sv b/rtl/top/ceu_au_ptr.sv
--- a/rtl/top/ceu_au_ptr.sv
+++ b/rtl/top/ceu_au_ptr.sv
@@ -12,6 +12,7 @@
   input  logic            frame_h2,
   input  logic            lof,
   input  logic            frame_found,
+  input  logic [2:0]      phase_confirmed,
   output logic [2:0]      path_down,
   output logic [2:0]      path_lop,
   output logic [2:0]      path_ais,
@@ -182,7 +183,7 @@
         end
 
         // Tributaries of the path recentre after their next V2
-        if ((interpret && path == 2'(k) && (rule_leave || rule_jump)) || frame_found) begin
+        if ((interpret && path == 2'(k) && (rule_leave || rule_jump)) || frame_found || phase_confirmed[k]) begin
           path_generation[k] <= path_generation[k] + 3'd1;
         end
       end
diff -ruN a/rtl/top/ceu_payload_map.sv b/rtl/top/ceu_payload_map.sv
--- a/rtl/top/ceu_payload_map.sv
+++ b/rtl/top/ceu_payload_map.sv
@@ -7,6 +7,7 @@
   input  logic            raw_rst_n,
   input  logic            sonet,
   input  logic            restart,
+  input  logic            lof,
   input  logic            frame_valid,
   input  logic [7:0]      frame_data,
   input  logic [1:0]      frame_path,
@@ -20,6 +21,8 @@
   input  logic [2:0]      pointer_seen,
   input  logic [2:0][9:0] path_pointer,
   input  logic [2:0][2:0] path_generation,
+  output logic [2:0]      phase_unknown,
+  output logic [2:0]      phase_confirmed,
   output logic            byte_valid,
   output logic [6:0]      byte_trib,
   output logic [5:0]      byte_index,
@@ -50,6 +53,7 @@
   logic [2:0][1:0]      phase;
   logic [2:0][1:0]      h4_phase;
   logic [2:0]           h4_seen;
+  logic [2:0]           h4_set;
 
   logic [2:0]           seek_start;
   logic [2:0]           seek_busy;
@@ -111,6 +115,7 @@
   logic [BITS-1:0] current;
   logic [1:0]      current_phase;
   logic            current_down;
+  logic            current_unknown;
   logic [2:0]      current_generation;
 
   always_comb begin
@@ -119,18 +124,21 @@
         current            = position[1];
         current_phase      = phase[1];
         current_down       = path_down[1];
+        current_unknown    = phase_unknown[1];
         current_generation = path_generation[1];
       end
       2'd2: begin
         current            = position[2];
         current_phase      = phase[2];
         current_down       = path_down[2];
+        current_unknown    = phase_unknown[2];
         current_generation = path_generation[2];
       end
       default: begin
         current            = position[0];
         current_phase      = phase[0];
         current_down       = path_down[0];
+        current_unknown    = phase_unknown[0];
         current_generation = path_generation[0];
       end
     endcase
@@ -222,6 +230,29 @@
   end
 
   // ------------------------------------------------------------
+  // Phase after LOF
+  // ------------------------------------------------------------
+  // A bus reset or a stopped clock brings no container start, so after LOF
+  // the counted phase is trusted again only at a container start where the
+  // H4 taken since agrees with the H4 before it. One errored H4 then cannot
+  // set it. The path's bytes count as in AIS until then, and that start
+  // steps the path's generation.
+  for (genvar k = 0; k < 3; k++) begin : g_confirm
+    assign phase_confirmed[k] = payload[k] & container_start & h4_seen[k] & h4_set[k] &
+                                (h4_phase[k] == phase[k] + 2'd1) & phase_unknown[k] & ~lof;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase_unknown <= '1;
+    end else if (restart || lof) begin
+      phase_unknown <= '1;
+    end else begin
+      phase_unknown <= phase_unknown & ~phase_confirmed;
+    end
+  end
+
+  // ------------------------------------------------------------
   // Path registers
   // ------------------------------------------------------------
   always_ff @(posedge clk or negedge rst_n) begin
@@ -230,11 +261,13 @@
       phase    <= '0;
       h4_phase <= '0;
       h4_seen  <= '0;
+      h4_set   <= '0;
     end else if (restart) begin
       position <= START;
       phase    <= '0;
       h4_phase <= '0;
       h4_seen  <= '0;
+      h4_set   <= '0;
     end else begin
       for (int k = 0; k < 3; k++) begin
         // A seek lands only between the origin and column 9, or between H2
@@ -249,11 +282,18 @@
         if (payload[k] && container_start) begin
           phase[k]   <= h4_seen[k] ? h4_phase[k] : phase[k] + 2'd1;
           h4_seen[k] <= 1'b0;
+          h4_set[k]  <= h4_seen[k];
         end
         if (payload[k] && h4_byte && !current_down) begin
           h4_phase[k] <= frame_data[1:0];
           h4_seen[k]  <= 1'b1;
         end
+
+        // An H4 from before LOF does not count towards the check
+        if (lof) begin
+          h4_seen[k] <= 1'b0;
+          h4_set[k]  <= 1'b0;
+        end
       end
     end
   end
@@ -274,7 +314,7 @@
     byte_index      <= index;
     byte_phase      <= current_phase;
     byte_data       <= frame_data;
-    byte_path_down  <= current_down;
+    byte_path_down  <= current_down | current_unknown;
     byte_generation <= current_generation;
   end
 
diff -ruN a/rtl/top/ceu_reg_if.sv b/rtl/top/ceu_reg_if.sv
--- a/rtl/top/ceu_reg_if.sv
+++ b/rtl/top/ceu_reg_if.sv
@@ -22,6 +22,7 @@
   input  logic [2:0]       path_lop,
   input  logic [2:0]       path_ais,
   input  logic [2:0]       path_down,
+  input  logic [2:0]       phase_unknown,
   input  logic [2:0][9:0]  path_pointer,
   input  logic             parity_error,
   input  logic             lop_entered,
@@ -30,6 +31,7 @@
   input  logic             status_valid,
   input  logic [7:0]       status_pointer,
   input  logic [1:0]       status_state,
+  output logic [3:0]       mode_written,
   output logic [3:0]       cfg_request,
   output logic             cfg_write,
   output logic [8:0]       cfg_address,
@@ -230,7 +232,8 @@
 
         ACCESS_STATUS: begin
           if (status_valid) begin
-            core_read_data <= {21'd0, (status_state != 2'd0) | path_down[trib_path], status_state, status_pointer};
+            core_read_data <= {21'd0, (status_state != 2'd0) | path_down[trib_path] | phase_unknown[trib_path],
+                               status_state, status_pointer};
             status_request <= 1'b0;
             access_state   <= finish_ack ? ACCESS_DONE : ACCESS_IDLE;
             core_ack       <= finish_ack;
@@ -270,6 +273,18 @@
 
   assign status_trib = access_trib;
 
+  // P_MODE write through the port, at the acknowledge that ends its pass.
+  // A write of the other mode than CTRL.MODE recentres nothing, so that the
+  // partition stays silent rather than decode the tributaries by the wrong
+  // mapping.
+  always_comb begin
+    mode_written = 4'd0;
+    if (access_state == ACCESS_PART_REQUEST && cfg_acknowledge[partition] && access_write &&
+        access_address[8:0] == 9'd0 && access_data[0] == sonet) begin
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
@@ -138,6 +138,8 @@
   logic [2:0]      pointer_seen;
   logic [2:0][9:0] path_pointer;
   logic [2:0][2:0] path_generation;
+  logic [2:0]      phase_unknown;
+  logic [2:0]      phase_confirmed;
 
   ceu_au_ptr u_au_ptr (
     .clk             (core_clk),
@@ -150,6 +152,7 @@
     .frame_h2        (frame_h2),
     .lof             (lof),
     .frame_found     (frame_found),
+    .phase_confirmed (phase_confirmed),
     .path_down       (path_down),
     .path_lop        (path_lop),
     .path_ais        (path_ais),
@@ -174,6 +177,7 @@
     .raw_rst_n       (core_rst_n),
     .sonet           (sonet),
     .restart         (restart),
+    .lof             (lof),
     .frame_valid     (frame_valid),
     .frame_data      (frame_data),
     .frame_path      (frame_path),
@@ -187,6 +191,8 @@
     .pointer_seen    (pointer_seen),
     .path_pointer    (path_pointer),
     .path_generation (path_generation),
+    .phase_unknown   (phase_unknown),
+    .phase_confirmed (phase_confirmed),
     .byte_valid      (trib_valid),
     .byte_trib       (trib_number),
     .byte_index      (trib_index),
@@ -208,6 +214,7 @@
   logic [6:0] deal_trib;
   logic       deal_all;
   logic       lop_entered;
+  logic [3:0] mode_written;
 
   ceu_tu_ptr u_tu_ptr (
     .clk             (core_clk),
@@ -225,6 +232,7 @@
     .byte_data       (trib_byte),
     .byte_path_down  (trib_path_down),
     .byte_generation (trib_generation),
+    .mode_written    (mode_written),
     .status_request  (status_request),
     .status_trib     (status_trib),
     .status_valid    (status_valid),
@@ -267,6 +275,7 @@
     .path_lop        (path_lop),
     .path_ais        (path_ais),
     .path_down       (path_down),
+    .phase_unknown   (phase_unknown),
     .path_pointer    (path_pointer),
     .parity_error    (fifo_valid & fifo_parity_error),
     .lop_entered     (lop_entered),
@@ -275,6 +284,7 @@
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
 
@@ -250,7 +282,9 @@
     end
   end
 
-  // A V byte takes offset B, which is where V3 lands after a decrement
+  // A V byte takes offset B, which is where V3 lands after a decrement. A
+  // recentre at V3 takes the fill offset of b = 1, not b = B, because the
+  // data bytes after V3 then arrive as after a V5 at b = 1.
   always_ff @(posedge clk) begin
     s4_trib        <= byte_trib;
     s4_data        <= byte_data;
@@ -258,9 +292,9 @@
     s4_v_byte      <= byte_index == 6'd0;
     s4_after_v3    <= (byte_phase == 2'd2) & (byte_index == 6'd1);
     s4_offset      <= (byte_index == 6'd0) ? tu_bytes : phase_base + {2'd0, byte_index};
-    s4_fill_offset <= fill_offset(sonet, byte_index);
+    s4_fill_offset <= fill_offset(sonet, (byte_index == 6'd0) ? 6'd1 : byte_index);
     s4_path_down   <= byte_path_down;
-    s4_generation  <= byte_generation;
+    s4_generation  <= byte_generation + partition_generation[byte_partition];
   end
 
   // ------------------------------------------------------------
@@ -328,9 +362,12 @@
   logic       is_v1;
   logic       is_v2;
   logic       is_v3;
+  logic       is_v4;
   logic       interpret;
   logic       stale;
   logic       pending;
+  logic       held_adjust;
+  logic       held_decrement;
   logic       stuff_byte;
   logic       v3_data;
   logic       in_ais;
@@ -340,14 +377,21 @@
   assign is_v1        = s5_v_byte & (s5_phase == 2'd0);
   assign is_v2        = s5_v_byte & (s5_phase == 2'd1);
   assign is_v3        = s5_v_byte & (s5_phase == 2'd2);
+  assign is_v4        = s5_v_byte & (s5_phase == 2'd3);
   assign interpret    = is_v2 & ~s5_path_down;
   assign stale        = generation != s5_generation;
   assign pending      = adjust == ADJUST_RECENTRE;
-  assign stuff_byte   = s5_after_v3 & (adjust == ADJUST_INCREMENT);
-  assign v3_data      = is_v3 & (adjust == ADJUST_DECREMENT);
+  assign stuff_byte   = s5_after_v3 & ((adjust == ADJUST_INCREMENT) | (pending & held_adjust & ~held_decrement));
+  assign v3_data      = is_v3 & ((adjust == ADJUST_DECREMENT) | (pending & held_adjust & held_decrement));
   assign in_ais       = s5_path_down | (state != STATE_NORM);
   assign last_pointer = container_bytes - 8'd1;
 
+  // An adjustment that meets a recentre is held in the saved V1 fields,
+  // which no byte reads between V2 and the next V1. Class all-ones with
+  // value bit 9 clear is never a saved V1, since only 0xFF has that class.
+  assign held_adjust    = (v1_class == CLASS_ONES) & ~v1_value[1];
+  assign held_decrement = v1_value[0];
+
   always_comb begin
     if (s5_data == 8'hFF) begin
       data_class = CLASS_ONES;
@@ -447,13 +491,15 @@
   logic        ais_after_v2;
   logic        hold_event;
   logic        recentre_event;
+  logic        pass_event;
   logic        hold_byte;
 
   // A recentre is decided at V2 and sent at container byte 0 of the active
   // pointer, and the channel is held from the V2 until then. A V2 that finds
   // one still pending decides it again, because an H4 that corrects the
   // phase can bring a V2 ahead of that byte. AIS needs no term here: no
-  // recentre is sent in AIS, and every end of AIS decides a new one.
+  // recentre is sent in AIS, and every end of AIS decides a new one. A
+  // decrement can bring container byte 0 into V3.
   assign recentre       = is_v2 & (stale | pending | (interpret & (rule_jump | rule_leave)));
   assign adjust_event   = interpret & (rule_increment | rule_decrement) & ~recentre;
   assign byte_dealt     = (~s5_v_byte & ~stuff_byte) | v3_data;
@@ -462,6 +508,10 @@
   assign recentre_event = byte_dealt & (container_byte == 8'd0) & pending & ~in_ais & ~stale;
   assign hold_byte      = (stale | pending) & ~in_ais;
 
+  // A recentre sent before its V2's adjustment takes effect passes the
+  // adjustment at V4, so that the leak takes out the byte
+  assign pass_event     = is_v4 & held_adjust & ~pending & ~in_ais & ~stale;
+
   always_comb begin
     next_entry    = s5_entry;
     entry_changed = 1'b0;
@@ -482,37 +532,54 @@
         next_entry[CANDIDATE +: 8] = rule_run_valid ? rule_candidate : NO_CANDIDATE;
         next_entry[RUN +: 3]       = rule_run_count;
         next_entry[AIS_RUN +: 2]   = rule_ais_count;
-        // With a recentre the channel is held to its next container, so
-        // an adjustment moves the pointer at once
         if (adjust_event && rule_increment) begin
           next_entry[ADJUST +: 2] = ADJUST_INCREMENT;
         end else if (adjust_event && rule_decrement) begin
           next_entry[ADJUST +: 2] = ADJUST_DECREMENT;
-        end else if (rule_increment) begin
-          next_entry[POINTER +: 8] = (pointer == last_pointer) ? 8'd0 : pointer + 8'd1;
-        end else if (rule_decrement) begin
-          next_entry[POINTER +: 8] = (pointer == 8'd0) ? last_pointer : pointer - 8'd1;
         end
       end
+
+      // Adjustment held beside the recentre, else a held one dropped
+      if (interpret && recentre && (rule_increment || rule_decrement)) begin
+        next_entry[V1_CLASS +: 2] = CLASS_ONES;
+        next_entry[V1_VALUE +: 2] = {1'b0, rule_decrement};
+      end else if (held_adjust) begin
+        next_entry[V1_VALUE + 1]  = 1'b1;
+      end
     end
 
     // Increment: byte at offset B is stuff and p+1 holds from there
     if (stuff_byte) begin
       next_entry[POINTER +: 8] = (pointer == last_pointer) ? 8'd0 : pointer + 8'd1;
-      next_entry[ADJUST +: 2]  = ADJUST_NONE;
+      next_entry[ADJUST +: 2]  = pending ? ADJUST_RECENTRE : ADJUST_NONE;
       entry_changed            = 1'b1;
     end
 
     // Decrement: V3 carries offset B-1 and p-1 holds from there
     if (v3_data) begin
       next_entry[POINTER +: 8] = (pointer == 8'd0) ? last_pointer : pointer - 8'd1;
-      next_entry[ADJUST +: 2]  = ADJUST_NONE;
+      next_entry[ADJUST +: 2]  = pending ? ADJUST_RECENTRE : ADJUST_NONE;
       entry_changed            = 1'b1;
     end
 
+    // Applied while the recentre still waits, so nothing is passed
+    if ((stuff_byte || v3_data) && pending) begin
+      next_entry[V1_VALUE + 1] = 1'b1;
+    end
+
+    // Sent ahead of a held adjustment, which then takes effect as usual
     if (recentre_event) begin
-      next_entry[ADJUST +: 2] = ADJUST_NONE;
-      entry_changed           = 1'b1;
+      if (held_adjust && !v3_data) begin
+        next_entry[ADJUST +: 2] = held_decrement ? ADJUST_DECREMENT : ADJUST_INCREMENT;
+      end else begin
+        next_entry[ADJUST +: 2] = ADJUST_NONE;
+      end
+      entry_changed = 1'b1;
+    end
+
+    if (is_v4 && held_adjust) begin
+      next_entry[V1_VALUE + 1] = 1'b1;
+      entry_changed            = 1'b1;
     end
   end
 
@@ -523,7 +590,8 @@
       lop_entered <= 1'b0;
     end else begin
       s6_write    <= s5_valid & ~pass_active & entry_changed;
-      deal_valid  <= s5_valid & ~pass_active & (hold_event | (is_v2 & adjust_event) | recentre_event | (byte_dealt & role_dealt));
+      deal_valid  <= s5_valid & ~pass_active & (hold_event | (is_v2 & adjust_event) | recentre_event | pass_event |
+                                                (byte_dealt & role_dealt));
       lop_entered <= s5_valid & ~pass_active & interpret & rule_enter_lop;
     end
   end
@@ -538,6 +606,9 @@
     end else if (recentre_event) begin
       deal_kind <= KIND_RECENTRE;
       deal_data <= {{4{s5_fill_offset[3]}}, s5_fill_offset};
+    end else if (pass_event) begin
+      deal_kind <= held_decrement ? KIND_DEC : KIND_INC;
+      deal_data <= s5_data;
     end else begin
       deal_kind <= hold_byte ? KIND_HOLD : role_kind;
       if (!in_ais) begin
@@ -562,7 +633,7 @@
   logic       byte_deal_next;
 
   assign slot_tick      = byte_slot == SLOT_BEFORE_DEAL;
-  assign byte_deal_next = s5_valid & (is_v2 | byte_dealt);
+  assign byte_deal_next = s5_valid & (is_v2 | byte_dealt | pass_event);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
