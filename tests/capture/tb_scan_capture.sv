// Scan capture of the status word with unknown lane-flag flops
`timescale 1ns / 1ps

module tb_scan_capture;

    localparam int CHAINS = 16;
    localparam int LANES = 6;
    localparam realtime SCAN_PERIOD = 10.0;
    localparam realtime FAST_PERIOD = 3.3;

    logic         clk_fast = 1'b0;
    logic         scan_clk = 1'b0;
    logic         rst_fast_n = 1'b1;
    logic         rst_div2_n = 1'b1;
    logic         rst_div4_n = 1'b1;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;
    logic         div_sync = 1'b0;
    logic [511:0] ig_data = '0;
    logic [7:0]   ig_start = '0;
    logic [7:0]   ig_valid = '0;
    wire  [511:0] eg_data;
    wire  [7:0]   eg_start;
    wire  [7:0]   eg_valid;
    wire  [255:0] tp_data;
    wire  [1:0]   tp_start;
    wire  [1:0]   tp_valid;
    logic [31:0]  cfg_rx_data = '0;
    logic         cfg_rx_valid = 1'b0;
    wire          cfg_rx_ready;
    wire  [31:0]  cfg_tx_data;
    wire          cfg_tx_valid;
    logic         cfg_tx_ready = 1'b0;

    sarawak_tam dut (.*);

    // The macros see shift data on their inputs, so their own access checks are off
    initial $assertoff(0, dut);

    // clk_fast keeps running, and the root mux keeps it off the flops in test_mode
    always #(FAST_PERIOD / 2) clk_fast = ~clk_fast;

    // Lane-flag flops of the netlist, written by run.sh
    `include "flag_flops.svh"

    // Status bits of the lane flags, lane 0 first
    localparam int FLAG_BIT [LANES] = '{26, 27, 28, 29, 11, 12};

    // Result register at the flag bits
    wire result_n [LANES];
    assign result_n[0] = dut.\u_cmd_fast/cmd_value[26]$_DFFE_PP_ .QN;
    assign result_n[1] = dut.\u_cmd_fast/cmd_value[27]$_DFFE_PP_ .QN;
    assign result_n[2] = dut.\u_cmd_fast/cmd_value[28]$_DFFE_PP_ .QN;
    assign result_n[3] = dut.\u_cmd_fast/cmd_value[29]$_DFFE_PP_ .QN;
    assign result_n[4] = dut.\u_cmd_fast/cmd_value[11]$_DFFE_PP_ .QN;
    assign result_n[5] = dut.\u_cmd_fast/cmd_value[12]$_DFFE_PP_ .QN;

    initial begin
        int shifts;
        int known_flops;
        int checks;
        int failed;
        bit take_flags;
        bit [15:0] lfsr [CHAINS];

        if (!$value$plusargs("shifts=%d", shifts)) $fatal(1, "give the longest chain's length as +shifts=N");
        take_flags = $test$plusargs("take_flags");
        checks = 0;
        failed = 0;

        // Shift
        foreach (lfsr[chain]) lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
        for (int n = 0; n < shifts; n++) begin
            foreach (lfsr[chain]) begin
                lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
                scan_in[chain] = lfsr[chain][0];
            end
            #(SCAN_PERIOD / 2) scan_clk = 1'b1;
            #(SCAN_PERIOD / 2) scan_clk = 1'b0;
        end
        $display("shift: %0d scan_clk cycles, scan_out %b", shifts, scan_out);
        checks++;
        if ($isunknown(scan_out)) begin
            $display("FAIL: scan_out is unknown after the shift, so the chains are not filled");
            failed++;
        end

        // State ANSWER, not refused (QN holds each bit inverted)
        force dut.\u_cmd_fast/state[1]$_DFFE_PP_ .QN = 1'b0;
        force dut.\u_cmd_fast/state[0]$_DFFE_PP_ .QN = 1'b1;
        force dut.\u_cmd_fast/refused$_DFFE_PP_ .QN = 1'b1;

        // The bad input (+take_flags) lets the flags into the result register whatever test_mode is
        if (take_flags) begin
`ifdef LANE_FLAGS_TAKE
            force `LANE_FLAGS_TAKE = 1'b1;
            $display("take_flags: lane_flags_take forced high for the capture");
`else
            $display("FAIL: +take_flags needs the lane_flags_take net, which the netlist does not have");
            $fatal(1, "no lane_flags_take net");
`endif
        end

        scan_en = 1'b0;
        #(SCAN_PERIOD / 2);

        // Flag flops before the capture edge
        // Each shift edge loads the flag flops from logic on known scan flops, so
        // they settle here. A test program has no model of them and must take
        // them as unknown, so they are forced to X for the capture.
`ifdef LANE_FLAG_FLOPS
        foreach (flag_flop[flop])
            $display("lane %0d flag flop %s: QN %b after the shift", flag_lane[flop], flag_name[flop], flag_flop[flop]);
        hide_flags();
        #0;
        known_flops = 0;
        foreach (flag_flop[flop]) begin
            $display("lane %0d flag flop %s: QN %b at the capture", flag_lane[flop], flag_name[flop], flag_flop[flop]);
            if (!$isunknown(flag_flop[flop])) known_flops++;
        end
        checks++;
        if (known_flops > 0) begin
            $display("FAIL: %0d of %0d lane-flag flops are known at the capture, so the run cannot show the block",
                     known_flops, `LANE_FLAG_FLOPS);
            failed++;
        end
`ifdef LANE_FLAGS_TAKE
        $display("lane_flags_take %b with test_mode %b", `LANE_FLAGS_TAKE, test_mode);
`endif
`else
        $display("no lane-flag flops in the netlist, so no unknown flag can reach the result register");
`endif

        // Capture
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2) scan_clk = 1'b0;
        #(SCAN_PERIOD / 2);

        // The released status word has zeros at the flag bits
        foreach (result_n[lane]) begin
            checks++;
            if ($isunknown(result_n[lane])) begin
                $display("FAIL: cmd_value[%0d] (lane %0d) is %b after the capture", FLAG_BIT[lane], lane, result_n[lane]);
                failed++;
            end else if (result_n[lane] !== 1'b1) begin
                $display("FAIL: cmd_value[%0d] (lane %0d) is 1 after the capture, where the released logic gives 0",
                         FLAG_BIT[lane], lane);
                failed++;
            end else begin
                $display("cmd_value[%0d] (lane %0d) is 0 after the capture", FLAG_BIT[lane], lane);
            end
        end

        release dut.\u_cmd_fast/state[1]$_DFFE_PP_ .QN;
        release dut.\u_cmd_fast/state[0]$_DFFE_PP_ .QN;
        release dut.\u_cmd_fast/refused$_DFFE_PP_ .QN;
`ifdef LANE_FLAG_FLOPS
        release_flags();
`endif

        $display("capture: %0d passed, %0d failed", checks - failed, failed);
        if (failed > 0) $fatal(1, "scan capture leaves %0d faults", failed);
        $finish;
    end

endmodule
