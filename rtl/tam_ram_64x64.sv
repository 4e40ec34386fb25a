// Wrapper of one 64 x 64 two-port register-file macro, with an optional
// clock gate on each port
module tam_ram_64x64 #(
    parameter bit READ_GATED = 1'b0,
    parameter bit WRITE_GATED = 1'b0
) (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        read_enable,
    input  logic [5:0]  read_row,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_row,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    logic read_clk;
    logic write_clk;

    // A gated port sees an edge only in a cycle in which it reads or writes.
    // The enable is the same register that drives the macro's enable pin.
    if (READ_GATED) begin : g_read
        tam_clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_enable),
            .test_enable (test_mode),
            .gated_clk   (read_clk)
        );
    end else begin : g_read_ungated
        assign read_clk = clk;
    end

    if (WRITE_GATED) begin : g_write
        tam_clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (test_mode),
            .gated_clk   (write_clk)
        );
    end else begin : g_write_ungated
        assign write_clk = clk;
    end

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_row),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_row),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
