Lane error flags in the reference model and the bench (diff -ru of edited copies of the released model/ and tb/)

--- a/model/tam_model.sv
+++ b/model/tam_model.sv
@@ -1,7 +1,12 @@
 // Transaction-level reference model of sarawak_tam
 package tam_model_pkg;
 
+    // The block's TAP_LANES, 6 unless a bench build sets BENCH_TAP_LANES
+`ifdef BENCH_TAP_LANES
+    localparam int LANES = `BENCH_TAP_LANES;
+`else
     localparam int LANES = 6;
+`endif
     localparam int GROUPS = 8;
     localparam int SLOTS = 64;
     localparam int TAP_WORDS = (LANES + 2) / 3;
@@ -45,6 +50,18 @@
         bit [30:0] state;
     } check_row_t;
 
+    // Status-word bit of a lane's error flag
+    function automatic int lane_flag_bit(int lane);
+        return (lane < 6) ? 26 + lane : 9 + lane - 6;
+    endfunction
+
+    function automatic bit [31:0] lane_flag_bits();
+        bit [31:0] bits;
+        bits = '0;
+        for (int l = 0; l < LANES; l++) bits[lane_flag_bit(l)] = 1'b1;
+        return bits;
+    endfunction
+
     // PRBS patterns
 
     function automatic int prbs_degree(bit [1:0] pattern);
@@ -445,11 +462,19 @@
         bit         chk_enable [LANES];
         bit [1:0]   chk_pattern [LANES];
         bit         checkers_frozen;
+        longint     freeze_time;
         longint     pass_time [LANES][SLOTS][4];
         bit [31:0]  pass_before [LANES][SLOTS][4];
         bit         pass_locked [LANES][SLOTS][4];
         int         pass_next [LANES][SLOTS];
 
+        // Passes that counted errors, for the lane error flags. The second list also holds passes
+        // that count errors in only one of a row's two choices, and those of the first
+        // CLEAR_SLACK cycles of a clk_div2 reset, since the specification does not place the first
+        // pass that the reset blocks.
+        longint     lane_error_time [LANES][$];
+        longint     lane_error_maybe [LANES][$];
+
         // The specification places the end of the checker-state clear only roughly, so a row's
         // first pass within CLEAR_SLACK cycles of the estimate may have been checked or dropped.
         // The other choice is kept as a second row and a count offset until a count read tells
@@ -487,6 +512,7 @@
             last_pair_time = 0;
             clear_end = -1000;
             clear_serial = 0;
+            freeze_time = -1000;
             fast_down = 1'b1;
             clear_fast_state(0);
         endfunction
@@ -502,6 +528,10 @@
             have_agree = 1'b0;
             last_agree = 0;
             conflict_time.delete();
+            for (int l = 0; l < LANES; l++) begin
+                lane_error_time[l].delete();
+                lane_error_maybe[l].delete();
+            end
             for (int g = 0; g < GROUPS; g++) begin
                 set_aligned(g, 1'b0, t);
                 misalign_time[g].delete();
@@ -820,6 +850,22 @@
             gen_state[g][rec.slot] = prbs_tail(word ^ prbs_inversion(entry.pattern), entry.pattern);
         endfunction
 
+        // Each list is copied, extended and written back, because the simulator drops earlier
+        // entries when a method pushes into a queue of an array indexed by its argument.
+        function void note_lane_error(int lane, longint t, bit sure);
+            longint times [$];
+            if (sure) begin
+                times = lane_error_time[lane];
+                times.push_back(t);
+                if (times.size() > 16) void'(times.pop_front());
+                lane_error_time[lane] = times;
+            end
+            times = lane_error_maybe[lane];
+            times.push_back(t);
+            if (times.size() > 16) void'(times.pop_front());
+            lane_error_maybe[lane] = times;
+        endfunction
+
         // Checker and error-count pass of one pair taken by clk_div2
         function void process_pair(tam_pair pair, bit page, longint t);
             check_row_t next;
@@ -829,6 +875,7 @@
             bit [32:0] total;
             bit first_pass;
             bit near_clear;
+            bit two_rows;
             int k;
             near_clear = t >= clear_end - CLEAR_SLACK && t < clear_end + CLEAR_SLACK;
             for (int l = 0; l < LANES; l++) begin
@@ -853,12 +900,21 @@
                     end
                     if (checkers_frozen) begin
                         alt_delta[l][slot] += alt_errors;
+                        if (t < freeze_time + CLEAR_SLACK) begin
+                            void'(check_step(chk_row[l][slot], chk_enable[l], chk_pattern[l], pair.cycle,
+                                             pair.valid[page][half][l], pair.word[page][half][l], errors));
+                            if (errors > 0) note_lane_error(l, t, 1'b0);
+                        end
                         continue;
                     end
 
                     next = check_step(chk_row[l][slot], chk_enable[l], chk_pattern[l], pair.cycle,
                                       pair.valid[page][half][l], pair.word[page][half][l], errors);
                     chk_row[l][slot] = next;
+                    two_rows = alt_live[l][slot];
+                    if (errors > 0 || (two_rows && alt_errors > 0)) begin
+                        note_lane_error(l, t, errors > 0 && (!two_rows || alt_errors > 0));
+                    end
                     k = pass_next[l][slot];
                     pass_time[l][slot][k] = t;
                     pass_before[l][slot][k] = err_count[l][slot];
--- a/tb/tam_bench.sv
+++ b/tb/tam_bench.sv
@@ -144,8 +144,8 @@
         int         replies_seen;
 
         check_t checks [$];
-        longint flag_clear_lo [9];
-        longint flag_clear_hi [9];
+        longint flag_clear_lo [9 + LANES];
+        longint flag_clear_hi [9 + LANES];
         int     count_checks_done;
         int     status_checks_done;
 
@@ -399,6 +399,7 @@
             div2_assert_at.push_back(a);
             div2_release_at.push_back(NEVER);
             model.checkers_frozen = 1'b1;
+            model.freeze_time = a;
             tp_skip_lo.push_back(a - 2);
             tp_skip_hi.push_back(a + 9);
             div2_tp_quiet = tp_quiet_lo.size();
@@ -1206,6 +1207,11 @@
                     if (!bit_value && flag_sure(model.conflict_time, f, lo)) why = {why, " conflict flag clear"};
                 end
             end
+            for (int l = 0; l < LANES; l++) begin
+                bit_value = w[lane_flag_bit(l)];
+                if (bit_value && !flag_maybe(model.lane_error_maybe[l], 9 + l, hi)) why = {why, $sformatf(" error flag of lane %0d set", l)};
+                if (!bit_value && flag_sure(model.lane_error_time[l], 9 + l, lo)) why = {why, $sformatf(" error flag of lane %0d clear", l)};
+            end
             for (int g = 0; g < GROUPS; g++) begin
                 if (!model.aligned_possible(g, w[16 + g], lo - 4, hi + 4)) why = {why, $sformatf(" alignment %0d is %0b", g, w[16 + g])};
             end
@@ -1213,7 +1219,7 @@
             div2_state = div2_readiness(lo, hi);
             if (div2_state == 0 && !w[25]) why = {why, " clk_div2 ready bit clear"};
             if (div2_state == 1 && w[25]) why = {why, " clk_div2 ready bit set"};
-            if (w[15:9] != 0 || w[31:26] != 0) why = {why, " reserved bits set"};
+            if ((w & ~lane_flag_bits() & 32'hFC00_FE00) != 0) why = {why, " reserved bits set"};
             return why == "";
         endfunction
 
@@ -1304,7 +1310,7 @@
                     if (fast_state != 0 && c.word0[24:0] == 0) begin
                         // Served in clk_div4 alone. The clk_div2 ready bit comes through clk_fast, so it reads 0 too
                         if (c.word0[31:25] != 0) begin
-                            fail($sformatf("STATUS_READ (request %0d, reply %0d) returned %08h while clk_fast is not ready: bits 31 to 25 must be zero",
+                            fail($sformatf("STATUS_READ (request %0d, reply %0d) returned %08h while clk_fast is not ready: bits 31 to 25 must be zero, lane flags too",
                                            c.lo, c.hi, c.word0));
                         end
                     end else if (fast_state == 1) begin
@@ -1312,7 +1318,7 @@
                     end else if (!status_full_ok(c.word0, c.lo, c.hi, why)) begin
                         fail($sformatf("STATUS_READ%s (request %0d, reply %0d) returned %08h:%s", c.clear ? " clear" : "", c.lo, c.hi, c.word0, why));
                     end else if (c.clear) begin
-                        for (int f = 0; f < 9; f++) begin
+                        for (int f = 0; f < 9 + LANES; f++) begin
                             flag_clear_lo[f] = c.lo;
                             flag_clear_hi[f] = c.hi;
                         end
@@ -3202,7 +3208,7 @@
             reply_status = '0;
             next_id = 0;
             replies_seen = 0;
-            for (int f = 0; f < 9; f++) begin
+            for (int f = 0; f < 9 + LANES; f++) begin
                 flag_clear_lo[f] = 0;
                 flag_clear_hi[f] = 0;
             end
--- a/tb/tb_sarawak_tam.sv
+++ b/tb/tb_sarawak_tam.sv
@@ -30,7 +30,14 @@
     wire          cfg_tx_valid;
     logic         cfg_tx_ready;
 
+    // A bench build at another TAP_LANES sets BENCH_TAP_LANES, which the model reads too
+`ifdef BENCH_TAP_LANES
+    sarawak_tam #(
+        .TAP_LANES (`BENCH_TAP_LANES)
+    ) dut (
+`else
     sarawak_tam dut (
+`endif
         .clk_fast     (clk_fast),
         .scan_clk     (scan_clk),
         .rst_fast_n   (rst_fast_n),
