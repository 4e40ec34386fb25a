// One slot memory bank: 128 x 64 macro at row {page, slot}, its valid flops,
// write registers, read address register and read-data registers
//
// Cycle x: the write registers hold ingress slot s of page P and the read
// address register a slot of the other page. The read row's page bit is the
// inverse of the write row's page register, so no row is read and written in
// one cycle, whatever the register state (also before reset has acted). Read
// data and valid stand in bank_data and bank_valid in cycle x + 2. The macro's
// read clock, each 16-row block of valid flops and the read-data registers
// have their own clock gates.
module tam_slot_bank (
    input  logic        clk,
    input  logic        rst_fast,
    input  logic        test_mode,
    // Judged ingress word, registered here (cycle x - 1)
    input  logic [63:0] wr_data,
    input  logic [5:0]  wr_slot,
    input  logic        wr_page,
    input  logic        wr_valid,
    // Decoded read of this bank (cycle x - 1); the page is the one not written
    input  logic        rd_enable,
    input  logic [5:0]  rd_slot,
    // Read result (cycle x + 2)
    output logic [63:0] bank_data,
    output logic        bank_valid
);

    logic [63:0]  wdata_q;
    logic [6:0]   wrow_q;
    logic         wvalid_q;
    logic         ren_q;
    logic [5:0]   rslot_q;
    logic [6:0]   rrow;
    logic [127:0] vflag_q;
    logic         vread_q;
    logic         bank_valid_q;
    logic [63:0]  rdata;
    logic         read_done_q;
    logic         data_clk;
    logic [63:0]  bank_data_q;

    always_ff @(posedge clk) begin
        wdata_q <= wr_data;
        wrow_q <= {wr_page, wr_slot};
        wvalid_q <= wr_valid;
        ren_q <= rd_enable;
        rslot_q <= rd_slot;
    end

    assign rrow = {~wrow_q[6], rslot_q};

    // Every cycle writes its slot; ingress valid and alignment go to the valid flop
    tam_ram_128x64 #(
        .READ_GATED (1'b1)
    ) u_ram (
        .clk          (clk),
        .test_mode    (test_mode),
        .read_enable  (ren_q),
        .read_row     (rrow),
        .read_data    (rdata),
        .write_enable (1'b1),
        .write_row    (wrow_q),
        .write_data   (wdata_q),
        .write_mask   ({64{1'b1}})
    );

    // Valid flags, gated in blocks of 16 rows
    generate
        for (genvar b = 0; b < 8; b++) begin : g_vblock
            logic vblock_clk;

            tam_clock_gate u_vblock_gate (
                .clk         (clk),
                .enable      (rst_fast | (wrow_q[6:4] == 3'(b))),
                .test_enable (test_mode),
                .gated_clk   (vblock_clk)
            );

            for (genvar i = 0; i < 16; i++) begin : g_vflag
                localparam int R = 16 * b + i;

                always_ff @(posedge vblock_clk) begin
                    if (rst_fast) begin
                        vflag_q[R] <= 1'b0;
                    end else if (wrow_q == 7'(R)) begin
                        vflag_q[R] <= wvalid_q;
                    end
                end
            end
        end
    endgenerate

    always_ff @(posedge clk) begin
        vread_q <= vflag_q[rrow];
        bank_valid_q <= vread_q;
        read_done_q <= ren_q;
    end

    // Read data, clocked only in the cycle after a macro read. The macro
    // holds its output between reads, so the register keeps the same value.
    tam_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_done_q),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        bank_data_q <= rdata;
    end

    assign bank_data = bank_data_q;
    assign bank_valid = bank_valid_q;

endmodule
