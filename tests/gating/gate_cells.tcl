# The kit's clock gate and scan flop on their own: GATING_CORNER (typical or slow), GATING_OUT

set out $::env(GATING_OUT)
file mkdir $out
set period 643
# Clock pin slew and the wire to one macro clock pin, from the routed block
set clock_slew 50
set pin_wire 5

set netlist [open $out/gate_cells.v w]
puts $netlist {module gate_cells (input clk, input enable, input test, input d, input [6:0] row,
                   output [63:0] data1, output [63:0] data2, output [63:0] data3, output q);
    wire gated1, gated2, gated3, buffered;
    ICGx1_ASAP7_75t_R u_gate1 (.CLK(clk), .ENA(enable), .SE(test), .GCLK(gated1));
    fakeregfile_128x64 u_macro1 (.rclk(gated1), .ren_in(enable), .raddr_in(row), .rdata_out(data1),
        .wclk(clk), .wen_in(1'b0), .waddr_in(row), .wdata_in(64'd0), .wmask_in(64'd0));
    ICGx1_ASAP7_75t_R u_gate2 (.CLK(clk), .ENA(enable), .SE(test), .GCLK(buffered));
    BUFx6f_ASAP7_75t_L u_buffer2 (.A(buffered), .Y(gated2));
    fakeregfile_128x64 u_macro2 (.rclk(gated2), .ren_in(enable), .raddr_in(row), .rdata_out(data2),
        .wclk(clk), .wen_in(1'b0), .waddr_in(row), .wdata_in(64'd0), .wmask_in(64'd0));
    ICGx4_ASAP7_75t_R u_gate3 (.CLK(clk), .ENA(enable), .SE(test), .GCLK(gated3));
    fakeregfile_128x64 u_macro3 (.rclk(gated3), .ren_in(enable), .raddr_in(row), .rdata_out(data3),
        .wclk(clk), .wen_in(1'b0), .waddr_in(row), .wdata_in(64'd0), .wmask_in(64'd0));
    SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(test), .SI(d), .QN(q));
endmodule}
close $netlist

proc load {libraries} {
    global out
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $out/gate_cells.v
    link_design gate_cells
}

set figures [open $out/gate_cells.tsv w]
puts $figures "figure\tvalue\tunit"

if {$::env(GATING_CORNER) eq "typical"} {
    load $::env(TYPICAL_LIB_FILES)
    create_clock -name clk -period $period [get_ports clk]
    set_input_transition $clock_slew [get_ports clk]
    set_load $pin_wire [get_nets {gated1 gated2 gated3}]
    set_power_activity -input_ports clk -activity 2 -duty 0.5
    set_power_activity -input_ports {test d row*} -activity 0 -duty 0
    foreach {state duty} {closed 0 open 1} {
        set_power_activity -input_ports enable -activity 0 -duty $duty
        foreach cell {u_gate1 u_buffer2 u_flop} {
            set power [sta::instance_power [get_cells $cell] [sta::cmd_scene]]
            puts $figures "$cell $state internal\t[expr {[lindex $power 0] * 1e6}]\tuW"
            puts $figures "$cell $state switching\t[expr {[lindex $power 1] * 1e6}]\tuW"
        }
    }
    foreach {cell pin} {ICGx1_ASAP7_75t_R CLK ICGx1_ASAP7_75t_R ENA SDFHx1_ASAP7_75t_R CLK fakeregfile_128x64 rclk} {
        set lib_pin [lindex [get_lib_pins */$cell/$pin] 0]
        puts $figures "$cell $pin capacitance\t[get_property $lib_pin capacitance]\tfF"
    }
} else {
    load $::env(SLOW_LIB_FILES)
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_input_transition $clock_slew [get_ports clk]
    set_input_delay 0 -clock clk [get_ports {enable test d row*}]
    set_load $pin_wire [get_nets {gated1 gated2 gated3}]
    set path [lindex [find_timing_paths -path_delay max -to [get_pins u_gate1/ENA]] 0]
    puts $figures "ICGx1 enable setup\t[format %.1f [expr {$period - [get_property $path required]}]]\tps"
    foreach {macro via} {u_macro1 ICGx1 u_macro2 "ICGx1 and BUFx6f" u_macro3 ICGx4} {
        set pin [get_pins $macro/rclk]
        puts $figures "$via to a macro clock pin, delay\t[format %.1f [get_property $pin arrival_max_rise]]\tps"
        puts $figures "$via to a macro clock pin, slew\t[format %.1f [get_property $pin slew_max]]\tps"
    }
}
close $figures
