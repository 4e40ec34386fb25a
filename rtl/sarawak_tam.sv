// Sarawak-TAM test-access and monitor bridge of one switching section.
// Eight ingress groups pass to egress with PRBS substitution, are written to
// slot memories, and are read by the tap lanes into half-rate PRBS checkers
// and the test port. A packet interface on clk_div4 configures it.
module sarawak_tam #(
    parameter int TAP_LANES = 6
) (
    // Clocks, resets and test
    input  logic         clk_fast,
    input  logic         scan_clk,
    input  logic         rst_fast_n,
    input  logic         rst_div2_n,
    input  logic         rst_div4_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // West
    input  logic         div_sync,
    input  logic [511:0] ig_data,
    input  logic [7:0]   ig_start,
    input  logic [7:0]   ig_valid,

    // East
    output logic [511:0] eg_data,
    output logic [7:0]   eg_start,
    output logic [7:0]   eg_valid,

    // North
    output logic [255:0] tp_data,
    output logic [1:0]   tp_start,
    output logic [1:0]   tp_valid,

    // South
    input  logic [31:0]  cfg_rx_data,
    input  logic         cfg_rx_valid,
    output logic         cfg_rx_ready,
    output logic [31:0]  cfg_tx_data,
    output logic         cfg_tx_valid,
    input  logic         cfg_tx_ready
);

    localparam int PAIRS = (TAP_LANES + 1) / 2;

    // Chains are stitched after placement; until then the outputs are tied low
    assign scan_out = '0;

    // Clocks and resets
    logic clk_fast_root;
    logic clk_div2;
    logic clk_div4;
    logic rst_fast;
    logic rst_div2;
    logic rst_div4;
    logic div2_tick;
    logic div4_tick;
    logic div2_reset_fast;
    logic div4_reset_fast;
    logic fast_reset_div4;

    tam_clocks u_clocks (
        .clk_fast        (clk_fast),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .rst_fast_n      (rst_fast_n),
        .rst_div2_n      (rst_div2_n),
        .rst_div4_n      (rst_div4_n),
        .div_sync        (div_sync),
        .clk_fast_root   (clk_fast_root),
        .clk_div2        (clk_div2),
        .clk_div4        (clk_div4),
        .rst_fast        (rst_fast),
        .rst_div2        (rst_div2),
        .rst_div4        (rst_div4),
        .div2_tick       (div2_tick),
        .div4_tick       (div4_tick),
        .div2_reset_fast (div2_reset_fast),
        .div4_reset_fast (div4_reset_fast),
        .fast_reset_div4 (fast_reset_div4)
    );

    // Macro clear after a clk_fast reset
    logic       sweep_active;
    logic [5:0] sweep_row;
    logic       fast_ready;

    tam_sweep u_sweep (
        .clk          (clk_fast_root),
        .rst_fast     (rst_fast),
        .sweep_active (sweep_active),
        .sweep_row    (sweep_row),
        .fast_ready   (fast_ready)
    );

    // Command signals on clk_fast
    logic                    tap_write;
    logic [5:0]              tap_write_row;
    logic [10*TAP_LANES-1:0] tap_write_data;
    logic                    sub_write_req;
    logic [5:0]              sub_write_row;
    logic [31:0]             sub_write_data;
    logic                    sub_write_done;
    logic                    tap_commit_req;
    logic                    tap_commit_done;
    logic                    sub_commit_req;
    logic                    sub_commit_done;
    logic                    gen_insert;
    logic [2:0]              gen_insert_group;
    logic [7:0]              misalign_flags;
    logic [7:0]              aligned;
    logic                    conflict_flag;
    logic                    flag_clear;
    logic [8:0]              flag_clear_mask;
    logic                    count_req;
    logic [2:0]              count_lane;
    logic [5:0]              count_slot;
    logic                    count_clear;
    logic                    count_done;
    logic [31:0]             count_value;
    logic                    count_locked;
    logic                    div2_ready;

    // Ingress
    logic [511:0] west_data;
    logic [7:0]   west_start;
    logic [7:0]   west_valid;
    logic [5:0]   wr_slot;
    logic         wr_page;
    logic [7:0]   wr_valid;
    logic [5:0]   cur_slot;
    logic         cur_jump;
    logic [7:0]   cur_valid;

    tam_ingress u_ingress (
        .clk             (clk_fast_root),
        .rst_fast        (rst_fast),
        .ig_data         (ig_data),
        .ig_start        (ig_start),
        .ig_valid        (ig_valid),
        .flag_clear      (flag_clear),
        .flag_clear_mask (flag_clear_mask),
        .misalign_flags  (misalign_flags),
        .aligned         (aligned),
        .west_data       (west_data),
        .west_start      (west_start),
        .west_valid      (west_valid),
        .wr_slot         (wr_slot),
        .wr_page         (wr_page),
        .wr_valid        (wr_valid),
        .cur_slot        (cur_slot),
        .cur_jump        (cur_jump),
        .cur_valid       (cur_valid)
    );

    // Slot memories, tap maps and lane registers
    logic [64*TAP_LANES-1:0] lane_data;
    logic [TAP_LANES-1:0]    lane_valid;
    logic [5:0]              lane_slot;
    logic [1:0]              lane_cycle;

    tam_tap #(
        .TAP_LANES (TAP_LANES)
    ) u_tap (
        .clk             (clk_fast_root),
        .rst_fast        (rst_fast),
        .test_mode       (test_mode),
        .sweep_active    (sweep_active),
        .sweep_row       (sweep_row),
        .west_data       (west_data),
        .wr_slot         (wr_slot),
        .wr_page         (wr_page),
        .wr_valid        (wr_valid),
        .cur_slot        (cur_slot),
        .cur_jump        (cur_jump),
        .tap_write       (tap_write),
        .tap_write_row   (tap_write_row),
        .tap_write_data  (tap_write_data),
        .tap_commit_req  (tap_commit_req),
        .tap_commit_done (tap_commit_done),
        .flag_clear      (flag_clear),
        .flag_clear_mask (flag_clear_mask),
        .conflict_flag   (conflict_flag),
        .lane_data       (lane_data),
        .lane_valid      (lane_valid),
        .lane_slot       (lane_slot),
        .lane_cycle      (lane_cycle)
    );

    // Generators and egress
    logic [7:0]   gen_sub;
    logic [511:0] gen_word;

    tam_generator u_generator (
        .clk              (clk_fast_root),
        .rst_fast         (rst_fast),
        .test_mode        (test_mode),
        .sweep_active     (sweep_active),
        .sweep_row        (sweep_row),
        .cur_slot         (cur_slot),
        .cur_jump         (cur_jump),
        .cur_valid        (cur_valid),
        .sub_write_req    (sub_write_req),
        .sub_write_row    (sub_write_row),
        .sub_write_data   (sub_write_data),
        .sub_write_done   (sub_write_done),
        .sub_commit_req   (sub_commit_req),
        .sub_commit_done  (sub_commit_done),
        .gen_insert       (gen_insert),
        .gen_insert_group (gen_insert_group),
        .gen_sub          (gen_sub),
        .gen_word         (gen_word)
    );

    tam_egress u_egress (
        .clk        (clk_fast_root),
        .rst_fast   (rst_fast),
        .west_data  (west_data),
        .west_start (west_start),
        .west_valid (west_valid),
        .gen_sub    (gen_sub),
        .gen_word   (gen_word),
        .eg_data    (eg_data),
        .eg_start   (eg_start),
        .eg_valid   (eg_valid)
    );

    // Lanes and checkers
    logic [TAP_LANES-1:0]     checker_enable;
    logic [2*TAP_LANES-1:0]   checker_pattern;
    logic [128*TAP_LANES-1:0] pair_word;
    logic [2*TAP_LANES-1:0]   pair_valid;
    logic [5*TAP_LANES-1:0]   pair_slot;
    logic [TAP_LANES-1:0]     pair_present;
    logic [TAP_LANES-1:0]     pass;
    logic [6*TAP_LANES-1:0]   pass_row;
    logic [7*TAP_LANES-1:0]   pass_errors;
    logic [TAP_LANES-1:0]     pass_locked;
    logic [TAP_LANES-1:0]     lane_div2_ready;

    for (genvar lane = 0; lane < TAP_LANES; lane++) begin : g_lane
        tam_lane u_lane (
            .clk_fast        (clk_fast_root),
            .clk_div2        (clk_div2),
            .rst_fast        (rst_fast),
            .test_mode       (test_mode),
            .div2_tick       (div2_tick),
            .div2_reset_fast (div2_reset_fast),
            .sweep_active    (sweep_active),
            .sweep_row       (sweep_row),
            .lane_data       (lane_data[64*lane +: 64]),
            .lane_valid      (lane_valid[lane]),
            .lane_slot       (lane_slot),
            .lane_cycle      (lane_cycle),
            .checker_enable  (checker_enable[lane]),
            .checker_pattern (checker_pattern[2*lane +: 2]),
            .pair_word       (pair_word[128*lane +: 128]),
            .pair_valid      (pair_valid[2*lane +: 2]),
            .pair_slot       (pair_slot[5*lane +: 5]),
            .pair_present    (pair_present[lane]),
            .pass            (pass[lane]),
            .pass_row        (pass_row[6*lane +: 6]),
            .pass_errors     (pass_errors[7*lane +: 7]),
            .pass_locked     (pass_locked[lane]),
            .div2_ready      (lane_div2_ready[lane])
        );
    end

    assign div2_ready = &lane_div2_ready;

    // Error counts, one macro a lane pair
    logic [PAIRS-1:0]    pair_count_done;
    logic [32*PAIRS-1:0] pair_count_value;
    logic [PAIRS-1:0]    pair_count_locked;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        localparam int SECOND = (2 * pair + 1 < TAP_LANES) ? 2 * pair + 1 : 2 * pair;

        logic [13:0] errors;
        logic [1:0]  locked;

        // A last pair with one lane counts nothing in its upper half
        assign errors[6:0] = pass_errors[7*(2*pair) +: 7];
        assign errors[13:7] = (SECOND != 2 * pair) ? pass_errors[7*SECOND +: 7] : 7'd0;
        assign locked[0] = pass_locked[2*pair];
        assign locked[1] = (SECOND != 2 * pair) ? pass_locked[SECOND] : 1'b0;

        tam_error_count #(
            .TAP_LANES (TAP_LANES),
            .PAIR      (pair)
        ) u_errcount (
            .clk_fast     (clk_fast_root),
            .rst_fast     (rst_fast),
            .sweep_active (sweep_active),
            .sweep_row    (sweep_row),
            .pass         (pass[2*pair]),
            .pass_row     (pass_row[6*(2*pair) +: 6]),
            .pass_errors  (errors),
            .pass_locked  (locked),
            .count_req    (count_req),
            .count_lane   (count_lane),
            .count_slot   (count_slot),
            .count_clear  (count_clear),
            .count_done   (pair_count_done[pair]),
            .count_value  (pair_count_value[32*pair +: 32]),
            .count_locked (pair_count_locked[pair])
        );
    end

    // Count reply of the addressed pair
    always_comb begin
        count_done = 1'b0;
        count_value = '0;
        count_locked = 1'b0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            if (pair_count_done[pair]) begin
                count_done = 1'b1;
                count_value = pair_count_value[32*pair +: 32];
                count_locked = pair_count_locked[pair];
            end
        end
    end

    // Test port from lanes 0 and 1
    tam_testport u_testport (
        .clk_div2     (clk_div2),
        .rst_div2     (rst_div2),
        .pair_word    (pair_word[255:0]),
        .pair_valid   (pair_valid[3:0]),
        .pair_slot    (pair_slot[9:0]),
        .pair_present (pair_present[1:0]),
        .tp_data      (tp_data),
        .tp_start     (tp_start),
        .tp_valid     (tp_valid)
    );

    // Configuration on clk_div4 and its clk_fast end
    logic                    cmd_req;
    logic [2:0]              cmd_opcode;
    logic [2:0]              cmd_lane;
    logic [5:0]              cmd_slot;
    logic [1:0]              cmd_argument;
    logic [10*TAP_LANES-1:0] cmd_tap_data;
    logic [31:0]             cmd_sub_data;
    logic                    cmd_ack;
    logic                    cmd_not_ready;
    logic [31:0]             cmd_value;
    logic                    cmd_locked;

    tam_cfg #(
        .TAP_LANES (TAP_LANES)
    ) u_cfg (
        .clk             (clk_div4),
        .rst_div4        (rst_div4),
        .fast_reset_div4 (fast_reset_div4),
        .cfg_rx_data     (cfg_rx_data),
        .cfg_rx_valid    (cfg_rx_valid),
        .cfg_rx_ready    (cfg_rx_ready),
        .cfg_tx_data     (cfg_tx_data),
        .cfg_tx_valid    (cfg_tx_valid),
        .cfg_tx_ready    (cfg_tx_ready),
        .checker_enable  (checker_enable),
        .checker_pattern (checker_pattern),
        .cmd_req         (cmd_req),
        .cmd_opcode      (cmd_opcode),
        .cmd_lane        (cmd_lane),
        .cmd_slot        (cmd_slot),
        .cmd_argument    (cmd_argument),
        .cmd_tap_data    (cmd_tap_data),
        .cmd_sub_data    (cmd_sub_data),
        .cmd_ack         (cmd_ack),
        .cmd_not_ready   (cmd_not_ready),
        .cmd_value       (cmd_value),
        .cmd_locked      (cmd_locked)
    );

    tam_cmd_fast #(
        .TAP_LANES (TAP_LANES)
    ) u_cmd_fast (
        .clk              (clk_fast_root),
        .rst_fast         (rst_fast),
        .div4_reset_fast  (div4_reset_fast),
        .fast_ready       (fast_ready),
        .div2_ready       (div2_ready),
        .cmd_req          (cmd_req),
        .cmd_opcode       (cmd_opcode),
        .cmd_lane         (cmd_lane),
        .cmd_slot         (cmd_slot),
        .cmd_argument     (cmd_argument),
        .cmd_tap_data     (cmd_tap_data),
        .cmd_sub_data     (cmd_sub_data),
        .cmd_ack          (cmd_ack),
        .cmd_not_ready    (cmd_not_ready),
        .cmd_value        (cmd_value),
        .cmd_locked       (cmd_locked),
        .tap_write        (tap_write),
        .tap_write_row    (tap_write_row),
        .tap_write_data   (tap_write_data),
        .sub_write_req    (sub_write_req),
        .sub_write_row    (sub_write_row),
        .sub_write_data   (sub_write_data),
        .sub_write_done   (sub_write_done),
        .tap_commit_req   (tap_commit_req),
        .tap_commit_done  (tap_commit_done),
        .sub_commit_req   (sub_commit_req),
        .sub_commit_done  (sub_commit_done),
        .gen_insert       (gen_insert),
        .gen_insert_group (gen_insert_group),
        .misalign_flags   (misalign_flags),
        .aligned          (aligned),
        .conflict_flag    (conflict_flag),
        .flag_clear       (flag_clear),
        .flag_clear_mask  (flag_clear_mask),
        .count_req        (count_req),
        .count_lane       (count_lane),
        .count_slot       (count_slot),
        .count_clear      (count_clear),
        .count_done       (count_done),
        .count_value      (count_value),
        .count_locked     (count_locked)
    );

endmodule
