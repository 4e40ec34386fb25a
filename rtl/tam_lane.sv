// Tap-lane back end: checker-state read, gearbox and write-back
//
// Each lane word meets its slot's checker-state row, read from the lane's own
// macro at lane_slot, and slots 2k and 2k+1 are joined in a pair register that
// holds for two clk_fast cycles, so at most one clk_div2 edge takes it. A
// record of every taken pair moves along with the checker pipeline on the
// divider ticks, so we know which rows a returning result belongs to. Every
// taken pair also makes one error-count pass, even while clk_div2 is in reset,
// and only pairs read after the last checker-state clear are written back.
module tam_lane (
    input  logic         clk_fast,
    input  logic         clk_div2,
    input  logic         rst_fast,
    input  logic         test_mode,
    input  logic         div2_tick,
    input  logic         div2_reset_fast,
    input  logic         sweep_active,
    input  logic [5:0]   sweep_row,
    input  logic [63:0]  lane_data,
    input  logic         lane_valid,
    input  logic [5:0]   lane_slot,
    input  logic [1:0]   lane_cycle,
    input  logic         checker_enable,
    input  logic [1:0]   checker_pattern,
    output logic [127:0] pair_word,
    output logic [1:0]   pair_valid,
    output logic [4:0]   pair_slot,
    output logic         pair_present,
    output logic         pass,
    output logic [5:0]   pass_row,
    output logic [6:0]   pass_errors,
    output logic         pass_locked,
    output logic         div2_ready
);

    // Clear after a clk_div2 reset
    logic       pending;
    logic       clearing;
    logic [5:0] clear_row;
    logic       blocked;
    logic       ready;
    logic       checking;

    assign blocked = div2_reset_fast || pending || clearing || sweep_active;
    assign checking = ready && !blocked;
    assign div2_ready = ready;

    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            pending <= 1'b0;
            clearing <= 1'b0;
            ready <= 1'b0;
        end else begin
            ready <= !blocked;
            if (div2_reset_fast) begin
                pending <= 1'b1;
                clearing <= 1'b0;
            end else if (pending) begin
                pending <= 1'b0;
                clearing <= 1'b1;
            end else if (clear_row == 6'd63) begin
                clearing <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_fast) begin
        if (clearing) begin
            clear_row <= clear_row + 6'd1;
        end else begin
            clear_row <= 6'd0;
        end
    end

    // Lane word and row read
    logic        read_enable;
    logic [5:0]  read_row;
    logic [63:0] read_data;
    logic [63:0] input_word;
    logic        input_valid;
    logic [1:0]  input_cycle;
    logic        input_clean;

    always_ff @(posedge clk_fast) begin
        read_enable <= !(sweep_active || clearing);
        read_row <= lane_slot;
        input_word <= lane_data;
        input_valid <= lane_valid;
        input_cycle <= lane_cycle;
        input_clean <= checking;
    end

    // Macro access
    logic [63:0] wait_word;
    logic        wait_valid;
    logic [5:0]  wait_slot;
    logic [1:0]  wait_cycle;
    logic        wait_clean;

    always_ff @(posedge clk_fast) begin
        wait_word <= input_word;
        wait_valid <= input_valid;
        wait_slot <= read_row;
        wait_cycle <= input_cycle;
        wait_clean <= input_clean;
    end

    // Row beside the macro
    logic [39:0] row_state;
    logic [63:0] row_word;
    logic        row_valid;
    logic [5:0]  row_slot;
    logic [1:0]  row_cycle;
    logic        row_clean;

    always_ff @(posedge clk_fast) begin
        row_state <= read_data[39:0];
        row_word <= wait_word;
        row_valid <= wait_valid;
        row_slot <= wait_slot;
        row_cycle <= wait_cycle;
        row_clean <= wait_clean;
    end

    // Even slot waits for its partner, clocked on even slots only
    logic [63:0] even_word;
    logic        even_valid;
    logic [39:0] even_state;
    logic        even_clean;
    logic        even_clk;

    tam_clock_gate u_even_gate (
        .clk         (clk_fast),
        .enable      (!row_slot[0]),
        .test_enable (test_mode),
        .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
        even_word <= row_word;
        even_valid <= row_valid;
        even_state <= row_state;
        even_clean <= row_clean;
    end

    // Pair register, clocked on odd slots only
    logic        pair_load;
    logic        pair_fresh;
    logic [79:0] pair_state;
    logic [1:0]  pair_cycle;
    logic        pair_clean;
    logic        pair_clk;

    // The slot counter only steps by one or reloads to 0, so an odd slot
    // always comes right after its partner. An even slot cut off by a reload
    // is overwritten in the even register and never compared.
    assign pair_load = row_slot[0];

    tam_clock_gate u_pair_gate (
        .clk         (clk_fast),
        .enable      (pair_load),
        .test_enable (test_mode),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_word <= {row_word, even_word};
        pair_valid <= {row_valid, even_valid};
        pair_state <= {row_state, even_state};
        pair_cycle <= row_cycle;
        pair_slot <= row_slot[5:1];
        pair_clean <= row_clean && even_clean;
    end

    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            pair_present <= 1'b0;
            pair_fresh <= 1'b0;
        end else begin
            pair_present <= pair_load || pair_fresh;
            pair_fresh <= pair_load;
        end
    end

    // Records of taken pairs, one for each checker stage
    localparam int CHECKER_STAGES = 4;

    logic [CHECKER_STAGES-1:0] record_taken;
    logic [CHECKER_STAGES-1:0] record_clean;
    logic [4:0]                record_slot [CHECKER_STAGES];

    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            record_taken <= '0;
        end else if (div2_tick) begin
            record_taken <= {record_taken[CHECKER_STAGES-2:0], pair_present};
        end
    end

    always_ff @(posedge clk_fast) begin
        if (div2_tick) begin
            record_clean <= {record_clean[CHECKER_STAGES-2:0], pair_clean};
            record_slot[0] <= pair_slot;
            for (int i = 1; i < CHECKER_STAGES; i++) begin
                record_slot[i] <= record_slot[i-1];
            end
        end
    end

    // Checker
    logic [79:0] result_state;
    logic [13:0] result_errors;

    tam_checker u_checker (
        .clk_div2        (clk_div2),
        .checker_enable  (checker_enable),
        .checker_pattern (checker_pattern),
        .pair_word       (pair_word),
        .pair_valid      (pair_valid),
        .pair_state      (pair_state),
        .pair_cycle      (pair_cycle),
        .result_state    (result_state),
        .result_errors   (result_errors)
    );

    // Result return, even row then odd row
    logic        result_even;
    logic        result_odd;
    logic        returning;
    logic [5:0]  back_row;
    logic [39:0] back_state;
    logic [6:0]  back_errors;
    logic        back_allowed;
    logic        back_write;

    always_ff @(posedge clk_fast) begin
        result_even <= div2_tick;
        result_odd <= result_even;
    end

    assign returning = (result_even || result_odd) && record_taken[CHECKER_STAGES-1];
    assign back_row = {record_slot[CHECKER_STAGES-1], result_odd};
    assign back_state = result_odd ? result_state[79:40] : result_state[39:0];
    assign back_errors = result_odd ? result_errors[13:7] : result_errors[6:0];
    assign back_allowed = record_clean[CHECKER_STAGES-1] && checking;

    // A write-back that meets a read of its row (only after a slot-counter
    // reload) is dropped. The newer pass has read the older row and predicts
    // across the missed update from its cycle number.
    assign back_write = returning && back_allowed && lane_slot != back_row;

    // Macro write
    logic        write_enable;
    logic [5:0]  write_row;
    logic [39:0] write_data;

    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= sweep_active || clearing || back_write;
        end
    end

    always_ff @(posedge clk_fast) begin
        if (sweep_active) begin
            write_row <= sweep_row;
        end else if (clearing) begin
            write_row <= clear_row;
        end else begin
            write_row <= back_row;
        end
        write_data <= (sweep_active || clearing) ? '0 : back_state;
    end

    tam_ram_64x64 u_chkstate (
        .clk          (clk_fast),
        .test_mode    (test_mode),
        .read_enable  (read_enable),
        .read_row     (read_row),
        .read_data    (read_data),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   ({24'd0, write_data}),
        .write_mask   ({64{1'b1}})
    );

    // Error-count pass
    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            pass <= 1'b0;
        end else begin
            pass <= returning;
        end
    end

    always_ff @(posedge clk_fast) begin
        pass_row <= back_row;
        pass_errors <= back_allowed ? back_errors : '0;
        pass_locked <= back_allowed && back_state[31];
    end

endmodule
