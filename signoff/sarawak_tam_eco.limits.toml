# Sarawak-TAM sign-off limits of the metal-only ECO on the released layout, from the block's specification, equal to the base layout's.
# One flat level. Modes: func (functional), shift (scan shift).
kind = "block"
kit = "asap7"

# planned size about 80,000 cells at TAP_LANES = 6; this is a ceiling of twice that
cells = 160000

[limits]
ir_drop_pct = 3

# clocks, each bound to its own mode
[[timing.clock]]
name = "clk_fast"
modes = ["func"]
period_ns = 0.643
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.286
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 2.572
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# drivers and loads of every port, clocks too
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# port budgets by interface, against the mean clock arrival of the port's clock
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "eg_*"
modes = ["func"]
output_ns = [0.0, 0.260]

[[timing.port]]
name = "tp_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.160]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static IR drop
[power.macro_mw]
fakeregfile_128x64 = 2.2
fakeregfile_64x64 = 1.0

# monitoring rate per tap lane, from the workload's FIGURE tap_lane_gbps
[[goal]]
figure = "bench_tap_lane_gbps"
min = 99.5

# port-to-port egress latency in clk_fast cycles, from FIGURE egress_latency_cycles
[[goal]]
figure = "bench_egress_latency_cycles"
max = 6

# outline of the frozen RTL: 151.794 x 189.810 um (28,812.02 um2), 1.25 times
# as tall as wide, sized from its synthesized cells and macros at 62%
# utilization; the bounds hold it within about 1% below and 0.3% above
[[goal]]
figure = "die_area_um2"
min = 28500
max = 28900
