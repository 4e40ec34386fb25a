// Error counts of one lane pair
//
// Every pass from the lanes reads its row, adds each lane's bit errors with
// saturation and writes the row back three cycles later. A count read is
// answered by the pass that reaches its row, from the count before the pass.
// A pair repeated soon after a slot-counter reload can reach its rows before
// the previous pass has written them, so we skip the macro read for it and
// take the count from the write registers instead.
module tam_error_count #(
    parameter int TAP_LANES = 6,
    parameter int PAIR = 0
) (
    input  logic        clk_fast,
    input  logic        rst_fast,
    input  logic        sweep_active,
    input  logic [5:0]  sweep_row,
    input  logic        pass,
    input  logic [5:0]  pass_row,
    input  logic [13:0] pass_errors,
    input  logic [1:0]  pass_locked,
    input  logic        count_req,
    input  logic [2:0]  count_lane,
    input  logic [5:0]  count_slot,
    input  logic        count_clear,
    output logic        count_done,
    output logic [31:0] count_value,
    output logic        count_locked
);

    // The last pair of an odd lane count has one lane
    localparam int LANES = (2 * PAIR + 1 < TAP_LANES) ? 2 : 1;
    localparam int WIDTH = 32 * LANES;

    // Pass issue
    logic       issue;
    logic       repeat_hit;
    logic [5:0] last_row;
    logic [5:0] older_row;
    logic       last_valid;
    logic       older_valid;

    assign issue = pass && !sweep_active;
    assign repeat_hit = older_valid && pass_row == older_row;

    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            last_valid <= 1'b0;
            older_valid <= 1'b0;
        end else if (issue) begin
            last_valid <= 1'b1;
            older_valid <= last_valid;
        end
    end

    always_ff @(posedge clk_fast) begin
        if (issue) begin
            last_row <= pass_row;
            older_row <= last_row;
        end
    end

    // Macro read
    logic        read_enable;
    logic [5:0]  read_row;
    logic [63:0] read_data;
    logic               issue_valid;
    logic [7*LANES-1:0] issue_errors;
    logic [LANES-1:0]   issue_locked;
    logic               issue_near;
    logic               issue_far;

    always_ff @(posedge clk_fast) begin
        read_enable <= issue && !repeat_hit;
        read_row <= pass_row;
        issue_errors <= pass_errors[7*LANES-1:0];
        issue_locked <= pass_locked[LANES-1:0];
        issue_near <= repeat_hit && issue_valid;
        issue_far <= repeat_hit && !issue_valid;
    end

    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
        end
    end

    // Macro access and count-read match
    logic               fetch_valid;
    logic [5:0]         fetch_row;
    logic [7*LANES-1:0] fetch_errors;
    logic [LANES-1:0]   fetch_locked;
    logic               fetch_near;
    logic               fetch_far;
    logic               fetch_serve;

    assign fetch_serve = count_req && count_lane[2:1] == 2'(PAIR) && fetch_valid && fetch_row == count_slot;

    always_ff @(posedge clk_fast) begin
        fetch_row <= read_row;
        fetch_errors <= issue_errors;
        fetch_locked <= issue_locked;
        fetch_near <= issue_near;
        fetch_far <= issue_far;
    end

    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= issue_valid;
        end
    end

    // Count beside the macro
    logic [WIDTH-1:0]   stored;
    logic [WIDTH-1:0]   history;
    logic [WIDTH-1:0]   write_data;
    logic               add_valid;
    logic [5:0]         add_row;
    logic [7*LANES-1:0] add_errors;
    logic [LANES-1:0]   add_locked;
    logic               add_serve;
    logic [LANES-1:0]   add_clear;
    logic               add_half;

    // A repeat two cycles behind finds its count still in write_data, a later
    // one finds it in history, because the partner row was written in between.
    always_ff @(posedge clk_fast) begin
        if (fetch_near) begin
            stored <= write_data;
        end else if (fetch_far) begin
            stored <= history;
        end else begin
            stored <= read_data[WIDTH-1:0];
        end
        add_row <= fetch_row;
        add_errors <= fetch_errors;
        add_locked <= fetch_locked;
        add_half <= count_lane[0];
        for (int h = 0; h < LANES; h++) begin
            add_clear[h] <= count_clear && count_lane[0] == 1'(h);
        end
    end

    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            add_valid <= 1'b0;
            add_serve <= 1'b0;
        end else begin
            add_valid <= fetch_valid;
            add_serve <= fetch_serve;
        end
    end

    // Saturating add, or this pass's errors alone after a read with clear
    logic [WIDTH-1:0] updated;
    logic             serve;

    assign serve = add_serve && count_req;

    generate
        for (genvar h = 0; h < LANES; h++) begin : g_lane
            logic [31:0] errors;
            logic [32:0] total;
            logic        cleared;

            assign errors = 32'(add_errors[7*h +: 7]);
            assign total = {1'b0, stored[32*h +: 32]} + {1'b0, errors};
            assign cleared = serve && add_clear[h];
            assign updated[32*h +: 32] = cleared ? errors : (total[32] ? '1 : total[31:0]);
        end
    endgenerate

    // Macro write and history
    logic       write_enable;
    logic [5:0] write_row;

    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= sweep_active || add_valid;
        end
    end

    always_ff @(posedge clk_fast) begin
        write_row <= sweep_active ? sweep_row : add_row;
        if (sweep_active) begin
            write_data <= '0;
        end else if (add_valid) begin
            write_data <= updated;
        end
        if (add_valid) begin
            history <= write_data;
        end
    end

    tam_ram_64x64 u_errram (
        .clk          (clk_fast),
        .test_mode    (1'b0),
        .read_enable  (read_enable),
        .read_row     (read_row),
        .read_data    (read_data),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (64'(write_data)),
        .write_mask   ({64{1'b1}})
    );

    // Count reply
    logic [63:0] stored_pair;
    logic [1:0]  locked_pair;

    assign stored_pair = 64'(stored);
    assign locked_pair = 2'(add_locked);

    always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
            count_done <= 1'b0;
        end else begin
            count_done <= serve;
        end
    end

    always_ff @(posedge clk_fast) begin
        if (serve) begin
            count_value <= add_half ? stored_pair[63:32] : stored_pair[31:0];
            count_locked <= locked_pair[add_half];
        end
    end

endmodule
