# Team tools, their options and thread counts

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr

SYNTH_THREADS := 8
SYNTH_EFFORT := medium
FLOW_CORES := 8

# Synthesis: gatesyn runs tools/synth.tcl, which takes its settings from the
# environment that the Makefile gives it.
SYNTH_CMD = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# Layout: the ORFS flow runs laypnr in place of openroad.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)

# Clock trees: laypnr's builder spends skew on data paths unless -max_skew
# bounds it. The bound holds the tree's own skew and a reserve for routing,
# under the 60 ps of every domain and crossing. -max_slew keeps the clock
# pins' slew at the typical corner under sign-off's 60 ps.
export CTS_TOOL_ARGS = -max_skew 40 -max_slew 60

# Hold repair: laypnr's repair keeps slack in hand past the margin at
# endpoints that meet it narrowly. The flow's margins come from sign-off's
# own slack, so it keeps none (after the tree, after global route and in the
# ECO).
export HOLD_REPAIR_TOOL_ARGS = -hold_missed_only

# Routing: a few markers can outlast the router's rounds, at the slot
# memories' pins, and laypnr's finish_route clears them after each detailed
# route, in the flow and in its ECO step.
export POST_DETAIL_ROUTE_TCL = $(TOOLS_DIR)/finish_route.tcl

# Pictures: laypnr draws none, so openroad does, without a display.
PICTURE_TOOL_ARGS = OPENROAD_EXE=openroad QT_QPA_PLATFORM=offscreen

# Simulation: the project's own simulations run on the four-state simulator,
# with cell models written from Liberty for netlists.
SIMULATOR := poppy sim
CELL_MODELS := gatesyn models
