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
 
+    // Status-word bit of a lane's error flag: 26 to 29, then 11, 12, 9, 10
+    function automatic int lane_flag_bit(int lane);
+        return (lane < 4) ? 26 + lane : (lane < 6) ? 7 + lane : 3 + lane;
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
@@ -2259,9 +2265,105 @@
                 commit(1'b1, 1'b0);
                 cycles(64 * 2 + 16);
             end
+            fast_reset_flags();
+        endtask
+
+        // clk_fast resets in traffic with errors on every lane. Each minimum-length reset falls at
+        // a random point of the slot cycle with passes that found errors still on their way, and
+        // the STATUS_READ taken in the first ready cycle after the sweep shows every lane flag clear.
+        task fast_reset_flags();
+            bit [31:0] word;
+            bit [14:0] served;
+            int first;
+            longint t;
+            longint r;
+            rx_gap_percent = 0;
+            tx_ready_percent = 100;
+
+            // Distance from the release to the first STATUS_READ that clk_fast serves. The replies
+            // go through an array, since the simulator can lose a scalar's stores across the calls.
+            for (int d = 56; d <= 70; d++) begin
+                t = cycle + d + 24;
+                while (!div4_edge(t)) t++;
+                r = t - d;
+                until_cycle(r - 8);
+                want_rst_fast_n = 1'b0;
+                until_cycle(r);
+                want_rst_fast_n = 1'b1;
+                status_read_at(t, 1'b0, word);
+                if (!word[24] && word != 0) fail($sformatf("STATUS_READ %0d cycles after a clk_fast release returned %08h, neither served nor zero", d, word));
+                served[d - 56] = word[24];
+                wait_fast_ready();
+            end
+            first = -1;
+            for (int d = 57; d <= 70; d++) begin
+                if (served[d - 56] && !served[d - 57]) begin
+                    if (first >= 0) fail($sformatf("STATUS_READs after a clk_fast release served from %0d cycles on and again from %0d", first, d));
+                    first = d;
+                end
+            end
+            if (first < 0 || served[0] || !served[14]) begin
+                fail($sformatf("bench: STATUS_READs 56 to 70 cycles after a clk_fast release served %b (70 to 56), not one turn", served));
+                first = 68;
+            end
+            $display("reset_fast: first STATUS_READ served %0d cycles after the release", first);
+
+            // Map rows 0, 4 and so on with every lane on a monitored source
+            for (int n = 0; n < 6; n++) begin
+                for (int o = 0; o < SLOTS; o += 4) write_tap_row(o, ST_OK);
+                commit(1'b1, 1'b0);
+                cycles(64 * 6);
+                for (int k = 0; k < 2; k++) begin
+                    until_cycle(next_ref_slot(cycle + 1, 0));
+                    inject_everywhere();
+                end
+                cycles(64 * 2);
+                flags_expect(1'b0, '1, "errors on every lane before a clk_fast reset");
+
+                // The first reset is held while STATUS_READs are served in clk_div4 alone and
+                // refused in the sweep
+                if (n == 0) begin
+                    want_rst_fast_n = 1'b0;
+                    cycles(8);
+                    status_read(1'b0, word);
+                    if (word != 0) fail($sformatf("STATUS_READ %08h while clk_fast is in reset", word));
+                    want_rst_fast_n = 1'b1;
+                    cycles(1);
+                    status_read(1'b0, word);
+                    if (cycle >= fast_release_at[$] + 60) fail("bench: the STATUS_READ meant for the sweep ended after it");
+                    else if (word != 0) fail($sformatf("STATUS_READ %08h in the sweep", word));
+                    wait_fast_ready();
+                    flags_expect(1'b0, '0, "after a clk_fast reset held through STATUS_READs");
+                    continue;
+                end
+
+                // Errors on every monitored word of the two slot cycles before the reset, whose
+                // passes run up to it
+                t = cycle + 240 + plan_rng.below(64);
+                while (!div4_edge(t)) t++;
+                r = t - first;
+                until_cycle(r - 8 - 174);
+                inject_everywhere();
+                until_cycle(r - 8 - 110);
+                inject_everywhere();
+                until_cycle(r - 8);
+                want_rst_fast_n = 1'b0;
+                until_cycle(r);
+                want_rst_fast_n = 1'b1;
+                status_read_at(t, 1'b0, word);
+                if (!word[24]) begin
+                    fail($sformatf("STATUS_READ %0d cycles after a clk_fast release returned %08h, not served", first, word));
+                end else if (lane_flags(word) != 0) begin
+                    fail($sformatf("STATUS_READ in the first ready cycle after a clk_fast reset with errors pending: lane flags %b, expected clear (status %08h)",
+                                   lane_flags(word), word));
+                end
+                wait_fast_ready();
+                flags_expect(1'b0, '0, "after a clk_fast reset with errors pending");
+            end
         endtask
 
         task test_reset_div2();
+            bit [LANES-1:0] lanes;
             bit [31:0] value [LANES];
             bit [31:0] v;
             bit [31:0] status_word;
@@ -2334,6 +2436,18 @@
                 end
             end
             clear_boundary();
+
+            // Lane error flags stay through a clk_div2 reset at the minimum length
+            cycles(64 * 4);
+            flag_some_lanes(lanes);
+            want_rst_div2_n = 1'b0;
+            cycles(16);
+            want_rst_div2_n = 1'b1;
+            cycles(1);
+            flags_expect(1'b0, lanes, "right after a clk_div2 reset");
+            cycles(64 * 6);
+            flags_expect(1'b1, lanes, "after a clk_div2 reset, read with clear");
+            flags_expect(1'b0, '0, "cleared after a clk_div2 reset");
         endtask
 
         // Every monitored word of one slot cycle carries three bit errors on the fifth pass after
@@ -2390,6 +2504,7 @@
         endfunction
 
         task test_reset_div4();
+            bit [LANES-1:0] lanes;
             bit [31:0] value;
             bit [31:0] status_word;
             bit [31:0] payload [$];
@@ -2458,6 +2573,19 @@
                 count_read(l, 10 + l, 1'b0, value, locked);
                 if (!locked) fail($sformatf("lane %0d not locked after its mode was set again", l));
             end
+
+            // Lane error flags stay through a clk_div4 reset at the minimum length
+            flag_some_lanes(lanes);
+            to_div4_phase();
+            want_rst_div4_n = 1'b0;
+            cycles(32);
+            want_rst_div4_n = 1'b1;
+            cycles(1);
+            flags_expect(1'b0, lanes, "right after a clk_div4 reset");
+            enable_checkers();
+            cycles(64 * 6);
+            flags_expect(1'b1, lanes, "after a clk_div4 reset, read with clear");
+            flags_expect(1'b0, '0, "cleared after a clk_div4 reset");
         endtask
 
         // All three resets together at the minimum, started at every cycle of a command transfer
@@ -3013,6 +3141,233 @@
             cycles(64 * 4);
         endtask
 
+        // ------------------------------------------------------------------
+        // Lane error flags
+
+        function bit [LANES-1:0] lane_flags(bit [31:0] w);
+            bit [LANES-1:0] flags;
+            for (int l = 0; l < LANES; l++) flags[l] = w[lane_flag_bit(l)];
+            return flags;
+        endfunction
+
+        task flags_expect(bit clear, bit [LANES-1:0] want, string what);
+            bit [31:0] word;
+            status_read(clear, word);
+            if (!word[24]) begin
+                fail($sformatf("%s: status %08h with clk_fast not ready", what, word));
+            end else if (lane_flags(word) != want) begin
+                fail($sformatf("%s: lane flags %b, expected %b (lanes %0d to 0, status %08h)", what, lane_flags(word), want,
+                               LANES - 1, word));
+            end
+        endtask
+
+        // STATUS_READ whose header is taken on clk_div4 edge e
+        task status_read_at(longint e, bit clear, output bit [31:0] word);
+            int id;
+            if (rx_words.size() != 0 || owed.size() != 0 || rx_gap_percent != 0 || tx_ready_percent != 100) begin
+                fail("bench: timed STATUS_READ with the fabric busy or throttled");
+            end
+            if (e - 4 <= cycle + 1) fail("bench: timed STATUS_READ in the past");
+            until_cycle(e - 4);
+            id = next_id++;
+            queue_packet(one_word(make_header(OP_STATUS_READ, 0, 0, {15'd0, clear})), id);
+            wait_reply(id, 400);
+            word = '0;
+            if (result_done.exists(id)) begin
+                word = result_word0[id];
+                if (result_time[id] != e) fail($sformatf("bench: STATUS_READ taken at %0d, wanted %0d", result_time[id], e));
+                if (result_status[id] != ST_OK) fail($sformatf("STATUS_READ: status %0d", result_status[id]));
+            end
+        endtask
+
+        // Output row whose source no other lane reads in the bench's map, or -1
+        function int own_source_row(int lane);
+            tap_entry_t e;
+            bit shared;
+            int o;
+            int from;
+            from = plan_rng.below(SLOTS);
+            for (int n = 0; n < SLOTS; n++) begin
+                o = (from + n) % SLOTS;
+                e = plan_tap[o][lane];
+                if (!e.enable || monitored_pattern[e.bank][e.slot] < 0) continue;
+                shared = 1'b0;
+                for (int p = 0; p < SLOTS; p++) begin
+                    for (int k = 0; k < LANES; k++) begin
+                        if (k != lane && plan_tap[p][k].enable && plan_tap[p][k].bank == e.bank && plan_tap[p][k].slot == e.slot) shared = 1'b1;
+                    end
+                end
+                if (!shared) return o;
+            end
+            return -1;
+        endfunction
+
+        // Two slot cycles without an error pass in the model. After a map change the checkers
+        // count errors until they have unlocked and locked again.
+        task settle_errors();
+            longint last;
+            for (int n = 0; n < 16; n++) begin
+                last = -1000;
+                for (int l = 0; l < LANES; l++) begin
+                    if (model.lane_error_maybe[l].size() > 0 && model.lane_error_maybe[l][$] > last) last = model.lane_error_maybe[l][$];
+                end
+                if (cycle - last > 128) return;
+                cycles(64);
+            end
+            fail("bench: error passes still coming 16 slot cycles on");
+        endtask
+
+        // Errors on a random set of lanes, neither none nor all, for a reset that must keep them
+        task flag_some_lanes(output bit [LANES-1:0] lanes);
+            bit [31:0] word;
+            int o;
+            settle_errors();
+            status_read(1'b1, word);
+            do lanes = LANES'(plan_rng.next()); while (lanes == 0 || &lanes);
+            for (int l = 0; l < LANES; l++) begin
+                if (!lanes[l]) continue;
+                o = own_source_row(l);
+                if (o < 0) begin
+                    fail($sformatf("bench: no source of lane %0d that the other lanes do not read", l));
+                    lanes[l] = 1'b0;
+                end else begin
+                    errors_into(l, o, 1 + plan_rng.below(6));
+                end
+            end
+            cycles(64 * 3);
+            flags_expect(1'b0, lanes, "errors on some lanes");
+        endtask
+
+        // A pass in the clear cycle of a STATUS_READ with clear reads as it was before and then
+        // stays set. Each trial gives every lane one error, and from trial to trial its pass moves
+        // by one cycle across the clear. The specification places neither the clear cycle nor the
+        // pass, so the sweep is centred where simulation found them (the clear 11 cycles after the
+        // header is taken, the pass 9 cycles plus the test-port latency after its output slot's
+        // ingress) and reaches four cycles either side. A lane must read set then clear, or clear
+        // then set, in every trial, and turn from the first to the second once.
+        task clear_cycle_sweep();
+            localparam int SPAN = 9;
+            bit [31:0] first_word;
+            bit [31:0] second_word;
+            bit [SPAN-1:0] later [LANES];
+            int shift;
+            int row [LANES];
+            longint e;
+            longint ingress;
+            longint inject_at;
+            for (int trial = 0; trial < SPAN; trial++) begin
+                e = cycle + 160;
+                while (!div4_edge(e)) e++;
+                inject_at = NEVER;
+                for (int l = 0; l < LANES; l++) begin
+                    shift = (trial + l) % SPAN - SPAN / 2;
+                    ingress = e + 11 + shift - tp_latency - 9;
+                    row[l] = int'(((ingress - ref_origin) % 64 + 64) % 64);
+                    if (ingress - 64 - 16 < inject_at) inject_at = ingress - 64 - 16;
+                end
+                until_cycle(inject_at);
+                for (int l = 0; l < LANES; l++) src_inject[l][row[l]] = error_mask(2);
+                status_read_at(e, 1'b1, first_word);
+                status_read(1'b1, second_word);
+                for (int l = 0; l < LANES; l++) begin
+                    shift = (trial + l) % SPAN - SPAN / 2;
+                    if (first_word[lane_flag_bit(l)] == second_word[lane_flag_bit(l)]) begin
+                        fail($sformatf("lane %0d, error %0d cycles from the estimated clear cycle: flag %0b in the STATUS_READ with clear, %0b in the next",
+                                       l, shift, first_word[lane_flag_bit(l)], second_word[lane_flag_bit(l)]));
+                    end
+                    later[l][shift + SPAN / 2] = second_word[lane_flag_bit(l)];
+                end
+            end
+            for (int l = 0; l < LANES; l++) begin
+                if (later[l][0] || !later[l][SPAN - 1] || $countones(later[l] ^ (later[l] << 1)) != 1) begin
+                    fail($sformatf("lane %0d: flags after the clear %b for errors from +4 to -4 cycles around the clear cycle, not one turn",
+                                   l, later[l]));
+                end
+            end
+        endtask
+
+        // Lane l reads group l, slot o in output slot o, so that a source error reaches one lane.
+        // After config the block is already out of reset, and its map is replaced.
+        task test_lane_flags(bit fresh);
+            bit [LANES-1:0] all;
+            bit [LANES-1:0] want;
+            bit [LANES-1:0] some;
+            bit [31:0] value;
+            bit [31:0] word;
+            bit locked;
+            int x;
+            all = '1;
+            traffic_defaults();
+            for (int l = 0; l < LANES; l++) begin
+                for (int o = 0; o < SLOTS; o++) begin
+                    set_prbs_source(l, o, lane_pattern[l]);
+                    monitored_pattern[l][o] = lane_pattern[l];
+                    plan_tap[o][l] = '{enable: 1'b1, bank: 3'(l), slot: 6'(o)};
+                end
+            end
+            if (fresh) begin
+                power_on(0);
+                wait_fast_ready();
+            end
+            rx_gap_percent = 0;
+            tx_ready_percent = 100;
+            enable_checkers();
+            write_all_taps();
+            commit(1'b1, 1'b0);
+            cycles(64 * 6);
+            settle_errors();
+            status_read(1'b1, word);
+            cycles(64 * 2);
+            flags_expect(1'b0, '0, "steady traffic without errors");
+
+            // One lane at a time
+            for (int l = 0; l < LANES; l++) begin
+                x = plan_rng.below(SLOTS);
+                src_inject[l][x] = error_mask(1 + plan_rng.below(6));
+                cycles(64 * 3);
+                want = '0;
+                want[l] = 1'b1;
+                flags_expect(1'b0, want, $sformatf("first error of lane %0d", l));
+                flags_expect(1'b1, want, $sformatf("lane %0d, read with clear", l));
+                flags_expect(1'b0, '0, $sformatf("after lane %0d was cleared", l));
+            end
+
+            // Every lane in the same pass, once for each bit of the pass's error count
+            for (int k = 0; k < 7; k++) begin
+                x = plan_rng.below(SLOTS);
+                for (int l = 0; l < LANES; l++) src_inject[l][x] = error_mask(1 << k);
+                cycles(64 * 3);
+                flags_expect(1'b0, all, $sformatf("%0d errors on every lane", 1 << k));
+                if (k == 0) flags_expect(1'b0, all, "read again without clear");
+                flags_expect(1'b1, all, $sformatf("%0d errors on every lane, read with clear", 1 << k));
+                flags_expect(1'b0, '0, "after every lane was cleared");
+            end
+
+            // COUNT_READ with clear and CHK_MODE changes leave the flags
+            do some = LANES'(plan_rng.next()); while (some == 0 || &some);
+            x = plan_rng.below(SLOTS);
+            for (int l = 0; l < LANES; l++) begin
+                if (some[l]) src_inject[l][x] = error_mask(1 + plan_rng.below(6));
+            end
+            cycles(64 * 3);
+            flags_expect(1'b0, some, "errors on some lanes");
+            for (int l = 0; l < LANES; l++) count_read(l, x, 1'b1, value, locked);
+            flags_expect(1'b0, some, "after COUNT_READ with clear on every lane");
+            for (int l = 0; l < LANES; l++) begin
+                if (l % 2 == 0) chk_mode(l, 1'b0, lane_pattern[l]);
+                else chk_mode(l, 1'b1, lane_pattern[l] ^ 2'd1);
+            end
+            flags_expect(1'b0, some, "after CHK_MODE disabled the even lanes and moved the odd ones");
+            enable_checkers();
+            cycles(64 * 6);
+            flags_expect(1'b0, some, "after the checkers locked again");
+            flags_expect(1'b1, some, "some lanes, read with clear");
+            flags_expect(1'b0, '0, "after some lanes were cleared");
+
+            clear_cycle_sweep();
+            flags_expect(1'b0, '0, "after the clear-cycle trials");
+        endtask
+
         // Counts near 2^32 - 1. The bench cannot reach the error-count macros, so this run is made
         // by the saturation simulation (tests/saturation), whose top writes a count when asked.
         bit        preload_wanted;
@@ -3050,6 +3405,7 @@
 
         // Lanes 2 and 3 share one count macro, lane 2 in the low half of each row
         task test_saturation();
+            bit [31:0] word;
             int slot;
             full_traffic_setup();
             slot = 20;
@@ -3066,13 +3422,18 @@
             count_expect(2, slot, 1'b0, 32'hFFFF_FFFF, "four errors on 2^32 - 5");
             count_expect(3, slot, 1'b0, 32'hFFFF_FFFE, "four errors on 2^32 - 6");
 
-            // Beyond the top the count stays there
+            // Beyond the top the count stays there, and the pass still sets the lane's error flag
             for (int k = 0; k < 2; k++) begin
+                status_read(1'b1, word);
                 errors_into(2, slot, 9);
                 errors_into(3, slot, 9);
                 cycles(64 * 2);
                 count_expect(2, slot, 1'b0, 32'hFFFF_FFFF, "nine more errors");
                 count_expect(3, slot, 1'b0, 32'hFFFF_FFFF, "nine more errors");
+                status_read(1'b0, word);
+                if (!word[lane_flag_bit(2)] || !word[lane_flag_bit(3)]) begin
+                    fail($sformatf("nine more errors on saturated counts: status %08h, error flags of lanes 2 and 3 not both set", word));
+                end
             end
 
             // A read with clear returns the top, and the row starts again from the clearing pass
@@ -3202,7 +3563,7 @@
             reply_status = '0;
             next_id = 0;
             replies_seen = 0;
-            for (int f = 0; f < 9; f++) begin
+            for (int f = 0; f < 9 + LANES; f++) begin
                 flag_clear_lo[f] = 0;
                 flag_clear_hi[f] = 0;
             end
@@ -3232,7 +3593,10 @@
             prbs_self_check();
             case (test_name)
                 "workload": test_workload();
-                "config": test_config();
+                "config": begin
+                    test_config();
+                    test_lane_flags(1'b0);
+                end
                 "commits": test_commits();
                 "reset_fast": test_reset_fast();
                 "reset_div2": test_reset_div2();
@@ -3243,6 +3607,7 @@
                 "corners": test_corners();
                 "random": test_random();
                 "saturation": test_saturation();
+                "lane_flags": test_lane_flags(1'b1);
                 default: fail($sformatf("unknown test %s", test_name));
             endcase
             cycles(40);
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
