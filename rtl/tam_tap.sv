// Tap read: tap maps, decoder, conflict flag, the eight slot banks and the
// 8:1 lane select into the lane registers
//
// Timing, with x the cycle in which the bank read address registers hold the
// read of output slot o and the bank write registers hold ingress slot o
// (cur_slot == o in cycle x):
//   x - 4  map read registers, row o predicted as cur_slot + 5
//   x - 3  map macro access
//   x - 2  map data register (page select), decoder logic
//   x - 1  decoder registers: per-bank read slot and enable, per-lane bank and win
//   x      bank read address registers (in the banks, page = not the write page)
//   x + 1  bank macro access, valid flop read
//   x + 2  bank read-data and valid registers (in the banks), 8:1 lane select
//   x + 3  lane registers: lane_data, lane_valid, lane_slot = o, lane_cycle
// A read whose predicted row was passed by a counter reload (cur_jump in cycles
// x - 4 to x) gives invalid lane words.
module tam_tap #(
    parameter int TAP_LANES = 6
) (
    input  logic                      clk,
    input  logic                      rst_fast,
    input  logic                      test_mode,
    input  logic                      sweep_active,
    input  logic [5:0]                sweep_row,
    // From u_ingress: judged words for the bank write registers
    input  logic [511:0]              west_data,
    input  logic [5:0]                wr_slot,
    input  logic                      wr_page,
    input  logic [7:0]                wr_valid,
    // From u_ingress: slot of the bank write registers, reload mark
    input  logic [5:0]                cur_slot,
    input  logic                      cur_jump,
    // From u_cmd_fast
    input  logic                      tap_write,
    input  logic [5:0]                tap_write_row,
    input  logic [10*TAP_LANES-1:0]   tap_write_data,
    input  logic                      tap_commit_req,
    output logic                      tap_commit_done,
    input  logic                      flag_clear,
    input  logic [8:0]                flag_clear_mask,
    output logic                      conflict_flag,
    // To the lanes
    output logic [64*TAP_LANES-1:0]   lane_data,
    output logic [TAP_LANES-1:0]      lane_valid,
    output logic [5:0]                lane_slot,
    output logic [1:0]                lane_cycle
);

    import tam_pkg::*;

    localparam int L = TAP_LANES;
    localparam int MW = ENTRY_BITS * L;
    // Lanes 0 to 5 in the first macro of a page, lanes 6 and 7 in a second one
    localparam int LO_W = (MW > 60) ? 60 : MW;
    localparam int HI_W = MW - LO_W;

    // ---- Map write registers (shadow page, or the sweep to both pages) ----
    logic          wen0_q;
    logic          wen1_q;
    logic [5:0]    wrow_q;
    logic [MW-1:0] wdata_q;

    // ---- Map read registers ----
    logic          active_q;
    logic          commit_done_q;
    logic          ren0_q;
    logic          ren1_q;
    logic [5:0]    mrow_q;
    logic          mrd_next;
    logic [5:0]    mrow_next;
    logic          swap;
    logic          active_next;

    // ---- Map data ----
    logic [63:0]   lo0_rdata;
    logic [63:0]   lo1_rdata;
    logic [MW-1:0] page0_word;
    logic [MW-1:0] page1_word;
    logic          dpage_q;
    logic [MW-1:0] map_q;

    // ---- Prediction valid along the pipeline (cycles x - 3 to x + 2) ----
    logic          pv_b_q;
    logic          pv_c_q;
    logic          pv_d_q;
    logic          pv_e_q;
    logic          pv_f_q;
    logic          pv_g_q;

    // ---- Decoder ----
    logic [L-1:0]  ent_en;
    logic [2:0]    ent_bank [L];
    logic [5:0]    ent_slot [L];
    logic [L-1:0]  lost;
    logic [L-1:0]  won;
    logic [7:0]    dec_en;
    logic [5:0]    dec_slot [8];
    logic          conflict_now;
    logic [7:0]    dec_en_q;
    logic [5:0]    dec_slot_q [8];
    logic          conflict_q;

    // ---- Lane selection carried to the lane registers (x - 1 to x + 2) ----
    logic [L-1:0]  ok1_q;
    logic [L-1:0]  ok2_q;
    logic [L-1:0]  ok3_q;
    logic [L-1:0]  ok4_q;
    logic [2:0]    bsel1_q [L];
    logic [2:0]    bsel2_q [L];
    logic [2:0]    bsel3_q [L];
    logic [2:0]    bsel4_q [L];

    // ---- Output slot carried from the bank read (x to x + 2) ----
    logic [5:0]    oslot1_q;
    logic [5:0]    oslot2_q;

    // ---- Banks ----
    logic [63:0]   bank_data [8];
    logic [7:0]    bank_valid;

    // ---- Lane registers ----
    logic [63:0]   lane_data_q [L];
    logic [L-1:0]  lane_valid_q;
    logic [5:0]    lane_slot_q;
    logic [1:0]    lane_cycle_q;

    // ================================================================
    // Map writes: tap_write goes to the page that is the shadow in the write
    // cycle; during the sweep both pages are cleared at the sweep row
    // ================================================================
    always_ff @(posedge clk) begin
        if (rst_fast) begin
            wen0_q <= 1'b0;
            wen1_q <= 1'b0;
        end else begin
            wen0_q <= sweep_active | (tap_write & active_next);
            wen1_q <= sweep_active | (tap_write & ~active_next);
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_active) begin
            wrow_q <= sweep_row;
            wdata_q <= '0;
        end else begin
            wrow_q <= tap_write_row;
            wdata_q <= tap_write_data;
        end
    end

    // ================================================================
    // Map reads: row of the output slot whose bank read comes four cycles
    // after the map read; the page swaps at the read of row 0
    // ================================================================
    always_comb begin
        mrd_next = ~rst_fast & ~sweep_active;
        mrow_next = cur_slot + 6'd5;
        // Row 0 is read next when cur_slot is 59
        swap = tap_commit_req & ~commit_done_q & mrd_next & (cur_slot == 6'd59);
        active_next = active_q ^ swap;
    end

    always_ff @(posedge clk) begin
        if (rst_fast) begin
            active_q <= 1'b0;
            commit_done_q <= 1'b0;
            ren0_q <= 1'b0;
            ren1_q <= 1'b0;
        end else begin
            active_q <= active_next;
            commit_done_q <= swap;
            ren0_q <= mrd_next & ~active_next;
            ren1_q <= mrd_next & active_next;
        end
    end

    always_ff @(posedge clk) begin
        mrow_q <= mrow_next;
    end

    tam_ram_64x64 #(
        .READ_GATED  (1'b1),
        .WRITE_GATED (1'b1)
    ) u_map_page0 (
        .clk          (clk),
        .test_mode    (test_mode),
        .read_enable  (ren0_q),
        .read_row     (mrow_q),
        .read_data    (lo0_rdata),
        .write_enable (wen0_q),
        .write_row    (wrow_q),
        .write_data   (64'(wdata_q[LO_W-1:0])),
        .write_mask   ({64{1'b1}})
    );

    tam_ram_64x64 #(
        .READ_GATED  (1'b1),
        .WRITE_GATED (1'b1)
    ) u_map_page1 (
        .clk          (clk),
        .test_mode    (test_mode),
        .read_enable  (ren1_q),
        .read_row     (mrow_q),
        .read_data    (lo1_rdata),
        .write_enable (wen1_q),
        .write_row    (wrow_q),
        .write_data   (64'(wdata_q[LO_W-1:0])),
        .write_mask   ({64{1'b1}})
    );

    generate
        if (HI_W > 0) begin : g_hi
            logic [63:0] hi0_rdata;
            logic [63:0] hi1_rdata;

            tam_ram_64x64 #(
                .READ_GATED  (1'b1),
                .WRITE_GATED (1'b1)
            ) u_map_page0_hi (
                .clk          (clk),
                .test_mode    (test_mode),
                .read_enable  (ren0_q),
                .read_row     (mrow_q),
                .read_data    (hi0_rdata),
                .write_enable (wen0_q),
                .write_row    (wrow_q),
                .write_data   (64'(wdata_q[MW-1:LO_W])),
                .write_mask   ({64{1'b1}})
            );

            tam_ram_64x64 #(
                .READ_GATED  (1'b1),
                .WRITE_GATED (1'b1)
            ) u_map_page1_hi (
                .clk          (clk),
                .test_mode    (test_mode),
                .read_enable  (ren1_q),
                .read_row     (mrow_q),
                .read_data    (hi1_rdata),
                .write_enable (wen1_q),
                .write_row    (wrow_q),
                .write_data   (64'(wdata_q[MW-1:LO_W])),
                .write_mask   ({64{1'b1}})
            );

            assign page0_word = {hi0_rdata[HI_W-1:0], lo0_rdata[LO_W-1:0]};
            assign page1_word = {hi1_rdata[HI_W-1:0], lo1_rdata[LO_W-1:0]};
        end else begin : g_lo
            assign page0_word = lo0_rdata[MW-1:0];
            assign page1_word = lo1_rdata[MW-1:0];
        end
    endgenerate

    // Map data register beside the two pages
    always_ff @(posedge clk) begin
        dpage_q <= ren1_q;
        map_q <= dpage_q ? page1_word : page0_word;
    end

    // Prediction valid: the read was issued and no reload came since
    always_ff @(posedge clk) begin
        pv_b_q <= (ren0_q | ren1_q) & ~cur_jump;
        pv_c_q <= pv_b_q & ~cur_jump;
        pv_d_q <= pv_c_q & ~cur_jump;
        pv_e_q <= pv_d_q & ~cur_jump;
        pv_f_q <= pv_e_q & ~cur_jump;
        pv_g_q <= pv_f_q;
    end

    // ================================================================
    // Decoder: for each bank the lowest-numbered enabled lane naming it
    // ================================================================
    always_comb begin
        for (int l = 0; l < L; l++) begin
            ent_en[l] = map_q[ENTRY_BITS * l + 9] & pv_c_q;
            ent_bank[l] = map_q[ENTRY_BITS * l + 6 +: 3];
            ent_slot[l] = map_q[ENTRY_BITS * l +: 6];
        end
        for (int l = 0; l < L; l++) begin
            lost[l] = 1'b0;
            for (int k = 0; k < l; k++) begin
                lost[l] = lost[l] | (ent_en[k] & (ent_bank[k] == ent_bank[l]));
            end
            won[l] = ent_en[l] & ~lost[l];
        end
        for (int b = 0; b < 8; b++) begin
            dec_en[b] = 1'b0;
            dec_slot[b] = 6'd0;
            for (int l = 0; l < L; l++) begin
                if (won[l] && ent_bank[l] == 3'(b)) begin
                    dec_en[b] = 1'b1;
                    dec_slot[b] = dec_slot[b] | ent_slot[l];
                end
            end
        end
        conflict_now = |(ent_en & lost);
    end

    always_ff @(posedge clk) begin
        dec_en_q <= dec_en;
        for (int b = 0; b < 8; b++) begin
            dec_slot_q[b] <= dec_slot[b];
        end
        ok1_q <= won;
        ok2_q <= ok1_q;
        ok3_q <= ok2_q;
        ok4_q <= ok3_q;
        for (int l = 0; l < L; l++) begin
            bsel1_q[l] <= ent_bank[l];
            bsel2_q[l] <= bsel1_q[l];
            bsel3_q[l] <= bsel2_q[l];
            bsel4_q[l] <= bsel3_q[l];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_fast) begin
            conflict_q <= 1'b0;
        end else begin
            conflict_q <= conflict_now | (conflict_q & ~(flag_clear & flag_clear_mask[8]));
        end
    end

    // ================================================================
    // Slot banks
    // ================================================================
    generate
        for (genvar g = 0; g < 8; g++) begin : g_bank
            tam_slot_bank u_bank (
                .clk        (clk),
                .rst_fast   (rst_fast),
                .test_mode  (test_mode),
                .wr_data    (west_data[64 * g +: 64]),
                .wr_slot    (wr_slot),
                .wr_page    (wr_page),
                .wr_valid   (wr_valid[g]),
                .rd_enable  (dec_en_q[g]),
                .rd_slot    (dec_slot_q[g]),
                .bank_data  (bank_data[g]),
                .bank_valid (bank_valid[g])
            );
        end
    endgenerate

    // ================================================================
    // Lane select and lane registers
    // ================================================================
    always_ff @(posedge clk) begin
        oslot1_q <= cur_slot;
        oslot2_q <= oslot1_q;
        lane_slot_q <= oslot2_q;
        for (int l = 0; l < L; l++) begin
            lane_data_q[l] <= bank_data[bsel4_q[l]];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_fast) begin
            lane_valid_q <= '0;
            lane_cycle_q <= 2'd0;
        end else begin
            for (int l = 0; l < L; l++) begin
                lane_valid_q[l] <= ok4_q[l] & pv_g_q & bank_valid[bsel4_q[l]];
            end
            if (oslot2_q == 6'd0) begin
                lane_cycle_q <= lane_cycle_q + 2'd1;
            end
        end
    end

    generate
        for (genvar l = 0; l < L; l++) begin : g_lane_out
            assign lane_data[64 * l +: 64] = lane_data_q[l];
        end
    endgenerate

    assign lane_valid = lane_valid_q;
    assign lane_slot = lane_slot_q;
    assign lane_cycle = lane_cycle_q;
    assign tap_commit_done = commit_done_q;
    assign conflict_flag = conflict_q;

endmodule
