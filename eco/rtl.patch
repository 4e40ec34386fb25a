--- a/rtl/sarawak_tam.sv
+++ b/rtl/sarawak_tam.sv
@@ -268,6 +268,15 @@
 
     assign div2_ready = &lane_div2_ready;
 
+    // Lane error flags
+    // A pair's error count issues both lanes' passes on the first lane's
+    // strobe, so each lane's flag takes that strobe too.
+    logic [TAP_LANES-1:0] lane_pass;
+
+    for (genvar lane = 0; lane < TAP_LANES; lane++) begin : g_lane_pass
+        assign lane_pass[lane] = pass[2*(lane/2)];
+    end
+
     // Error counts, one macro a lane pair
     logic [PAIRS-1:0]    pair_count_done;
     logic [32*PAIRS-1:0] pair_count_value;
@@ -382,6 +391,7 @@
         .div4_reset_fast  (div4_reset_fast),
         .fast_ready       (fast_ready),
         .div2_ready       (div2_ready),
+        .test_mode        (test_mode),
         .cmd_req          (cmd_req),
         .cmd_opcode       (cmd_opcode),
         .cmd_lane         (cmd_lane),
@@ -411,6 +421,8 @@
         .conflict_flag    (conflict_flag),
         .flag_clear       (flag_clear),
         .flag_clear_mask  (flag_clear_mask),
+        .lane_pass        (lane_pass),
+        .lane_errors      (pass_errors),
         .count_req        (count_req),
         .count_lane       (count_lane),
         .count_slot       (count_slot),
--- a/rtl/tam_cmd_fast.sv
+++ b/rtl/tam_cmd_fast.sv
@@ -3,7 +3,8 @@
 // cmd_ack answers. cmd_ack then stays high until cmd_req falls, and the
 // result stays until the next command starts. During the sweep a command is
 // refused at once (STATUS_READ returns zeros), and in reset u_cfg answers
-// from its own view of the reset.
+// from its own view of the reset. The status word also carries one sticky
+// error flag a tap lane, set by an error-count pass that found errors.
 module tam_cmd_fast #(
     parameter int TAP_LANES = 6
 ) (
@@ -12,6 +13,7 @@
     input  logic                    div4_reset_fast,
     input  logic                    fast_ready,
     input  logic                    div2_ready,
+    input  logic                    test_mode,
 
     // Handshake with u_cfg
     input  logic                    cmd_req,
@@ -50,6 +52,10 @@
     output logic                    flag_clear,
     output logic [8:0]              flag_clear_mask,
 
+    // Error-count passes of the lanes
+    input  logic [TAP_LANES-1:0]    lane_pass,
+    input  logic [7*TAP_LANES-1:0]  lane_errors,
+
     // Error counts
     output logic                    count_req,
     output logic [2:0]              count_lane,
@@ -81,6 +87,10 @@
     logic        requests_left;
     logic [31:0] status_word;
 
+    logic [TAP_LANES-1:0] lane_hit;
+    logic [TAP_LANES-1:0] lane_flags;
+    logic [7:0]           status_flags;
+
     logic [5:0]              slot;
     logic [2:0]              lane;
     logic [10*TAP_LANES-1:0] tap_data;
@@ -115,7 +125,35 @@
     // that is set again in the same cycle.
     assign flag_clear_mask = '1;
 
-    assign status_word = {6'd0, div2_ready, fast_ready, aligned, 7'd0, conflict_flag, misalign_flags};
+    // Lane error flags
+    // The flags are cleared, and cannot be set, until the sweep has ended,
+    // because pass_errors has no reset and a pass can be made during the
+    // sweep.
+    for (genvar index = 0; index < TAP_LANES; index++) begin : g_lane_hit
+        assign lane_hit[index] = lane_pass[index] && (lane_errors[7*index +: 7] != 7'd0);
+    end
+
+    always_ff @(posedge clk) begin
+        if (!fast_ready) begin
+            lane_flags <= '0;
+        end else begin
+            lane_flags <= lane_hit | (lane_flags & ~{TAP_LANES{flag_clear}});
+        end
+    end
+
+    // The flag registers are on no scan chain, so test_mode keeps them out
+    // of the result register in scan capture.
+    always_comb begin
+        status_flags = '0;
+        if (!test_mode) begin
+            status_flags[TAP_LANES-1:0] = lane_flags;
+        end
+    end
+
+    // A STATUS_READ reply carries bits 29 to 0 alone, so lanes 4 and 5 take
+    // bits 11 and 12.
+    assign status_word = {2'd0, status_flags[3:0], div2_ready, fast_ready, aligned, 3'd0, status_flags[5:4],
+                          status_flags[7:6], conflict_flag, misalign_flags};
 
     assign requests_left = (sub_write_req & ~sub_write_done)
                          | (tap_commit_req & ~tap_commit_done)
