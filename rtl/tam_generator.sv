// Generator: substitution map, generator state, LFSR step, error insertion and
// the word queue for the egress mux
//
// Timing, with J the cycle in which the west registers hold the word of slot s
// (the word is in egress stage 2, the mux input, in cycle J + 1):
//   J - 2  read registers of the substitution map and the four state macros,
//          row s predicted as cur_slot + 4
//   J - 1  macro access
//   J      data registers (active half of the map row, the eight states)
//   J + 1  word queue: generator word and select of each group; gen_sub is the
//          select and-ed with the ingress valid/alignment of the word itself
//   J + 2  state write-back of the substituted groups, row s
// A read whose predicted row was passed by a counter reload (cur_jump in cycles
// J - 2 to J + 1) does not substitute and writes nothing back. The read row is
// always the write-back row + 4, so no state row is read and written in one
// cycle. The macros' write clocks, the word queue and the write-back data are
// clock-gated.
module tam_generator (
    input  logic         clk,
    input  logic         rst_fast,
    input  logic         test_mode,
    input  logic         sweep_active,
    input  logic [5:0]   sweep_row,
    // From u_ingress, registered: slot of egress stage 2, reload mark, valid and aligned
    input  logic [5:0]   cur_slot,
    input  logic         cur_jump,
    input  logic [7:0]   cur_valid,
    // From u_cmd_fast
    input  logic         sub_write_req,
    input  logic [5:0]   sub_write_row,
    input  logic [31:0]  sub_write_data,
    output logic         sub_write_done,
    input  logic         sub_commit_req,
    output logic         sub_commit_done,
    input  logic         gen_insert,
    input  logic [2:0]   gen_insert_group,
    // To u_egress, for the words of egress stage 2
    output logic [7:0]   gen_sub,
    output logic [511:0] gen_word
);

    import tam_pkg::*;

    // ---- Read registers ----
    logic          rd_next;
    logic [5:0]    row_next;
    logic          swap;
    logic          active_next;
    logic          active_q;
    logic          commit_done_q;
    logic          rd_q;
    logic [5:0]    rd_row_q;
    logic          rd_half_q;

    // ---- Substitution map write registers ----
    logic          wmap_conflict;
    logic          wmap_load;
    logic          wmap_en_q;
    logic          wmap_cmd_q;
    logic          wmap_lo_q;
    logic          wmap_hi_q;
    logic [5:0]    wmap_row_q;
    logic [31:0]   wmap_data_q;

    // ---- Macro data ----
    logic [63:0]   submap_rdata;
    logic [63:0]   state_rdata [4];
    logic          half_b_q;
    logic [31:0]   sub_q;
    logic [30:0]   state_q [8];

    // ---- Prediction valid ----
    logic          pv_b_q;
    logic          pv_c_q;

    // ---- Word queue ----
    // The queue and the write-back data are packed arrays because each group
    // or macro is written on its own gated clock. An unpacked array with
    // writes on several clocks is left as a memory by some open tools.
    logic [1:0]    pat_now [8];
    logic [30:0]   smask_now [8];
    logic [7:0]    zero_now;
    logic [63:0]   word_next [8];
    logic [7:0][63:0] word_q;
    logic [7:0][1:0]  pat_q;
    logic [7:0]    sel_q;
    logic [7:0]    pending_q;
    logic [7:0]    insert_hit;

    // ---- State write-back registers ----
    logic [30:0]   tail [8];
    logic [5:0]    wst_row_q;
    logic [3:0]    wst_en_q;
    logic [3:0]    wst_lo_q;
    logic [3:0]    wst_hi_q;
    logic [7:0][30:0] wst_data_q;

    // ================================================================
    // Reads: one row a cycle, the page swaps at the read of row 0
    // ================================================================
    always_comb begin
        rd_next = ~rst_fast & ~sweep_active;
        row_next = cur_slot + 6'd4;
        // Row 0 is read next when cur_slot is 60
        swap = sub_commit_req & ~commit_done_q & rd_next & (cur_slot == 6'd60);
        active_next = active_q ^ swap;
    end

    always_ff @(posedge clk) begin
        if (rst_fast) begin
            active_q <= 1'b0;
            commit_done_q <= 1'b0;
            rd_q <= 1'b0;
        end else begin
            active_q <= active_next;
            commit_done_q <= swap;
            rd_q <= rd_next;
        end
    end

    always_ff @(posedge clk) begin
        rd_row_q <= row_next;
        rd_half_q <= active_next;
    end

    // ================================================================
    // Substitution map writes: shadow half of the command row, held while the
    // row equals the read row of the write cycle; zeros during the sweep
    // ================================================================
    always_comb begin
        wmap_conflict = rd_next & (row_next == sub_write_row);
        wmap_load = sub_write_req & ~wmap_cmd_q & ~wmap_conflict & ~sweep_active & ~rst_fast;
    end

    always_ff @(posedge clk) begin
        wmap_en_q <= sweep_active | wmap_load;
        wmap_cmd_q <= wmap_load;
        wmap_lo_q <= sweep_active | (wmap_load & active_next);
        wmap_hi_q <= sweep_active | (wmap_load & ~active_next);
        if (sweep_active) begin
            wmap_row_q <= sweep_row;
            wmap_data_q <= '0;
        end else begin
            wmap_row_q <= sub_write_row;
            wmap_data_q <= sub_write_data;
        end
    end

    tam_ram_64x64 #(
        .WRITE_GATED (1'b1)
    ) u_submap (
        .clk          (clk),
        .test_mode    (test_mode),
        .read_enable  (rd_q),
        .read_row     (rd_row_q),
        .read_data    (submap_rdata),
        .write_enable (wmap_en_q),
        .write_row    (wmap_row_q),
        .write_data   ({wmap_data_q, wmap_data_q}),
        .write_mask   ({{32{wmap_hi_q}}, {32{wmap_lo_q}}})
    );

    // ================================================================
    // Generator state: macro m holds group 2m in bits 30:0, 2m+1 in 62:32.
    // Bits 31 and 63 are never written nor read
    // ================================================================
    generate
        for (genvar m = 0; m < 4; m++) begin : g_state
            tam_ram_64x64 #(
                .WRITE_GATED (1'b1)
            ) u_genstate (
                .clk          (clk),
                .test_mode    (test_mode),
                .read_enable  (rd_q),
                .read_row     (rd_row_q),
                .read_data    (state_rdata[m]),
                .write_enable (wst_en_q[m]),
                .write_row    (wst_row_q),
                .write_data   ({1'b0, wst_data_q[2 * m + 1], 1'b0, wst_data_q[2 * m]}),
                .write_mask   ({1'b0, {31{wst_hi_q[m]}}, 1'b0, {31{wst_lo_q[m]}}})
            );
        end
    endgenerate

    // Data registers beside the macros
    always_ff @(posedge clk) begin
        half_b_q <= rd_half_q;
        sub_q <= half_b_q ? submap_rdata[63:32] : submap_rdata[31:0];
        for (int m = 0; m < 4; m++) begin
            state_q[2 * m] <= state_rdata[m][30:0];
            state_q[2 * m + 1] <= state_rdata[m][62:32];
        end
    end

    // Prediction valid: the read was issued and no reload came since
    always_ff @(posedge clk) begin
        pv_b_q <= rd_q & ~cur_jump;
        pv_c_q <= pv_b_q & ~cur_jump;
    end

    // ================================================================
    // LFSR step: W(S) with a zero state replaced by all ones, inverted by pattern
    // ================================================================
    always_comb begin
        for (int g = 0; g < 8; g++) begin
            pat_now[g] = sub_q[4 * g +: 2];
            smask_now[g] = prbs_state_mask(pat_now[g]);
            zero_now[g] = ((state_q[g] & smask_now[g]) == 31'd0);
            // W is linear in S, so W(ones) is added where S is zero
            word_next[g] = prbs_word(state_q[g], pat_now[g]) ^ (zero_now[g] ? prbs_word(smask_now[g], pat_now[g]) : 64'd0) ^ prbs_inversion(pat_now[g]);
        end
    end

    // Word queue, gated per group on the entry enable, a superset of sel_q.
    // The word and pattern are read only under the select, by the egress mux
    // and by the state write-back.
    generate
        for (genvar g = 0; g < 8; g++) begin : g_queue
            logic queue_clk;

            tam_clock_gate u_queue_gate (
                .clk         (clk),
                .enable      (sub_q[4 * g + 3] & pv_c_q),
                .test_enable (test_mode),
                .gated_clk   (queue_clk)
            );

            always_ff @(posedge queue_clk) begin
                word_q[g] <= word_next[g];
                pat_q[g] <= sub_q[4 * g +: 2];
            end
        end
    endgenerate

    always_ff @(posedge clk) begin
        for (int g = 0; g < 8; g++) begin
            sel_q[g] <= sub_q[4 * g + 3] & pv_c_q & ~cur_jump;
        end
    end

    // Substituted in egress stage 2 this cycle
    assign gen_sub = sel_q & cur_valid & {8{~cur_jump}};

    // ================================================================
    // Error insertion: bit 0 of the group's next substituted word
    // ================================================================
    always_comb begin
        for (int g = 0; g < 8; g++) begin
            insert_hit[g] = gen_insert & (gen_insert_group == 3'(g));
        end
    end

    always_ff @(posedge clk) begin
        if (rst_fast) begin
            pending_q <= '0;
        end else begin
            pending_q <= insert_hit | (pending_q & ~gen_sub);
        end
    end

    generate
        for (genvar g = 0; g < 8; g++) begin : g_word
            assign gen_word[64 * g +: 64] = {word_q[g][63:1], word_q[g][0] ^ pending_q[g]};
        end
    endgenerate

    // ================================================================
    // State write-back: W(S)[N-1:0] of each substituted group, row s
    // ================================================================
    always_comb begin
        for (int g = 0; g < 8; g++) begin
            tail[g] = prbs_tail(word_q[g] ^ prbs_inversion(pat_q[g]), pat_q[g]);
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 4; m++) begin
            wst_en_q[m] <= sweep_active | gen_sub[2 * m] | gen_sub[2 * m + 1];
            wst_lo_q[m] <= sweep_active | gen_sub[2 * m];
            wst_hi_q[m] <= sweep_active | gen_sub[2 * m + 1];
        end
        if (sweep_active) begin
            wst_row_q <= sweep_row;
        end else begin
            wst_row_q <= cur_slot;
        end
    end

    // Write-back data, gated per macro. It loads only for a write of its
    // macro, the one cycle in which the data is used.
    generate
        for (genvar m = 0; m < 4; m++) begin : g_writeback
            logic writeback_clk;

            tam_clock_gate u_writeback_gate (
                .clk         (clk),
                .enable      (sweep_active | gen_sub[2 * m] | gen_sub[2 * m + 1]),
                .test_enable (test_mode),
                .gated_clk   (writeback_clk)
            );

            always_ff @(posedge writeback_clk) begin
                if (sweep_active) begin
                    wst_data_q[2 * m] <= 31'd0;
                    wst_data_q[2 * m + 1] <= 31'd0;
                end else begin
                    wst_data_q[2 * m] <= tail[2 * m];
                    wst_data_q[2 * m + 1] <= tail[2 * m + 1];
                end
            end
        end
    endgenerate

    assign sub_write_done = wmap_cmd_q;
    assign sub_commit_done = commit_done_q;

endmodule
