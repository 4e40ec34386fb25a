# Netlist simulation with the routed delays: the SDF's typical values, the
# mean of early and late as the clock report takes them, annotate the design
# under test. A timing-check violation turns the flop's output unknown, so
# that it shows in the divided clocks, and every one is listed in a report.
# $(1) instance, $(2) SDF file, $(3) report
SIM_THREADS := 3
SIM_DELAY_ARGS = --threads $(SIM_THREADS) -sdf_mtm typ -sdf $(1)=$(2) -tchk_xgen -tchk_report $(3)

# The bench's own runs outside sign-off (the gating counts), held to the
# same thread count as the netlist simulation
BENCH_SIM_ARGS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
