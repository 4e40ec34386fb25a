include = ["signoff/sarawak_tam_eco.limits.toml", "signoff/power_sources.toml"]
# The patched copy of the released design, which make eco-source writes
design = "$build/eco/source/design.json"

# The build folder can be given on the command line (-D build=PATH) to judge
# another layout.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/sarawak_tam.v"
def = "$build/flow/results/asap7/sarawak_tam/flags/6_final.def"
gds = "$build/flow/results/asap7/sarawak_tam/flags/6_final.gds"

# The ECO changes the released layout's metal and via layers alone. Its
# start is release 1.5's final layout as make rebuilds it, read from its DEF,
# since sign-off's reader takes no database of a newer schema.
[frozen]
start = "$build/flow/results/asap7/sarawak_tam/eco/6_final.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
# The six spare flops of the flags are the clock tree's only new sinks,
# each on the ungated clk_fast leaf nearest to it (eco/lane_flags.tcl).
except = ["spare_l031_dffhqnx1_0", "spare_l051_dffhqnx1_0", "spare_l067_dffhqnx1_0", "spare_l069_dffhqnx1_0",
    "spare_l085_dffhqnx1_0", "spare_l094_dffhqnx1_0"]
reason = "the lane flags are wired from spare cells of the released base layers, so no cell, place, pin or outline may change, and the clock tree changes only by the flags' six spare flops, which leave their tie cells for clk_fast leaves"

[[mode]]
name = "func"
sdc = ["constraints/sarawak_tam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sarawak_tam_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv", "macros/regfile_core.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv", "macros/regfile_core.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_fast_n", "rst_div2_n", "rst_div4_n"]
reason = "asynchronous reset pins, asserted asynchronously and released through a synchronizer in each domain"
modes = ["func"]

# Mode func: the scan outputs are timed against clk_fast with most of the cycle
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# Mode shift: scan ports and the functional ports, timed on scan_clk
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ig_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "div_sync"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "tp_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "reset"
from = ["rst_fast_n", "rst_div2_n", "rst_div4_n"]
modes = ["shift"]
reason = "in mode shift the resets still reach only their synchronizers, whose outputs test_mode holds inactive"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout scripts after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# Feed points of the assumed bump array, written from the routed DEF
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$build/flow/power_sources.toml"

# Hand-off views kept in the repository, and the manifest of those kept out
# of it, against the ones that make handoff builds from the ECO's layout
[[rebuilt]]
committed = "handoff/sarawak_tam.lef"
built = "$build/handoff/sarawak_tam.lef"

[[rebuilt]]
committed = "handoff/sarawak_tam_*.lib"
built = "$build/handoff/sarawak_tam_*.lib"

[[rebuilt]]
committed = "handoff/sarawak_tam_*.sdc"
built = "$build/handoff/sarawak_tam_*.sdc"

[[rebuilt]]
committed = "handoff/sarawak_tam_manifest.tsv"
built = "$build/handoff/sarawak_tam_manifest.tsv"

# The ECO's own targets
# Power within 0.5 mW of release 1.5's signed-off 240.94 mW (run R)
[[goal]]
figure = "power_mw"
min = 240.44
max = 241.44
