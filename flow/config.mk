# Sarawak-TAM layout settings for the ORFS flow

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = sarawak_tam
export DESIGN_NICKNAME = sarawak_tam

# Synthesis
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/flow/synth/sarawak_tam.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/sarawak_tam_func.sdc
export FUNC_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/sarawak_tam_shift.sdc
export CORNER = WC
# The first threshold gives the taps, tie cells, fillers and the flow's
# default buffers.
export ASAP7_USE_VT = LVT RVT

# Libraries and corners
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# TT is read only by the hand-off views. CORNERS leaves it out, so the flow
# still repairs timing at SS and FF alone.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The kit ships no layout for the register files.
export GDS_ALLOW_EMPTY = fakeregfile.*

# Cells
# The platform sets this list after the design's settings, hence override.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
export override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export MAX_SUPPLY_LAYER = M9

# Floorplan
# PRE_FLOORPLAN_TCL derives the die from the netlist's area and prints it.
export FLOORPLAN_UTILIZATION = 0.62
export FLOORPLAN_ASPECT = 1.25
export FLOORPLAN_MARGIN = 2.16
# Growth from synthesis to the placed design, before scan: port buffers and
# repair. Scan's own growth is counted flop by flop.
export FLOORPLAN_GROWTH = 0.06
# The outline frozen with the RTL (151.794 x 189.810 um), which a later
# netlist keeps
export FLOORPLAN_CORE_SITES = 2731
export FLOORPLAN_CORE_ROWS = 687
export FLOORPLAN_PORT_BUFFER = BUFx3_ASAP7_75t_L
export SLOT_CHANNEL = 20
export MACRO_HALO_X = 1.08
export MACRO_HALO_Y = 2.16
export TAP_DISTANCE = 20
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place.tcl
# Every pin is fixed, so the flow skips its placement without ports, and the
# chains are stitched after the timing-driven placement, with port buffers
# and a repair of the mode nets. The detailed placement then legalizes the
# new cells.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

# Spare cells
# Groups of spare cells go into the sites that the placement, the clock tree
# and its repair leave free, at the end of the tree stage (POST_CTS_TCL), and
# are fixed there, so that a change after the base layers costs metal only.
# A logic group stands at the middle of each square of the grid, and a
# timing group at the corners between them in the west and south bands,
# which double the density there. The layout notes derive the pitch and the
# mix.
export SPARE_PITCH = 15
export SPARE_WEST_BAND = 50
export SPARE_SOUTH_BAND = 20
# Depth of the strip kept free in front of each slot memory's pin edge,
# beyond its halo (um)
export SPARE_PIN_CLEARANCE = 5
export SPARE_PIN_CHANNEL_MACRO = fakeregfile_128x64
export SPARE_LOGIC_CELLS = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                           NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R NOR2xp33_ASAP7_75t_R \
                           AOI21xp5_ASAP7_75t_R OAI21xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R \
                           AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R \
                           HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SPARE_TIMING_CELLS = BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R

# Clock tree
# Port budgets follow the built tree, so timing repair runs in POST_CTS_TCL
# after the constraints are read again.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
# Large LVT buffers keep clk_fast's insertion under its limit. The builder's
# own options come from the tool settings (CTS_TOOL_ARGS).
export CTS_ARGS = -buf_list "BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" \
                  $(CTS_TOOL_ARGS)
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# Behind a port gate, whose ICGx1 alone gives a register-file clock pin an
# edge of about 320 ps at SS
export MACRO_GATED_BUFFER = BUFx6f_ASAP7_75t_L
# Each macro branch has a driver on a trunk net of the register tree. These
# cells have small inputs, so that the trunks keep the timing that the tree
# was balanced for. RVT and LVT drivers of each size give steps of a few ps.
export MACRO_CLOCK_DRIVERS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L \
                             BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
export MACRO_CLOCK_SKEW = 40
# A branch whose fastest driver still lands it this much after its bound
# (ps) starts a buffer stage higher, and a register gate whose registers land
# this much after the mean gets a driver of its own. No driver joins the top
# CLOCK_BRANCH_TOP_STAGES stages below the root.
export CLOCK_BRANCH_TOLERANCE = 5
export CLOCK_BRANCH_TOP_STAGES = 2
# Sizes for the driver of an upper trunk that carries branch drivers
export TRUNK_DRIVERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Sizes for the first buffer behind each divider gate
export DIVIDED_CLOCK_BUFFERS = BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L \
                               BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# The ingress registers hang on branches of the same kind, in groups along
# the west edge. Their lead on the mean at SS (ps) is set so that the 2 ps
# more that routing gives them still leaves them inside sign-off's port
# window of 32 ps. RVT and LVT drivers of each size give steps of a few ps.
export INGRESS_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export INGRESS_CLOCK_DRIVERS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L \
                                BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
export INGRESS_CLOCK_GROUP = 40
export INGRESS_CLOCK_LEAD = 27
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
# Hold margin of the three repairs (ps): after the tree, after global route
# and in the ECO. The ECO's extraction read hold at most 5 ps above
# sign-off's at the same endpoints, so the margin is 5 ps. The earlier steps
# read up to 11 ps high, and the ECO repairs what they leave short. No
# endpoint that meets the margin is padded (the layout notes give the
# figures).
export HOLD_SLACK_MARGIN = 5
# Hold margin of the modes without the port drivers (ps), which the flow's
# extraction judges
export UNDRIVEN_HOLD_MARGIN = 1
# Delay cells for the hold repairs, which no setup repair may use
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl

# ECO
# Extra egress output delay that the ECO's repair works to: the clock-path
# credit that sign-off gives an egress path and the top cannot (ps).
export ECO_EGRESS_MARGIN = 30

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl

# Targets of the clock report (ps at each corner) and the threshold report (%)
export CLOCK_FAST_INSERTION_LIMIT ?= 380
export CLOCK_DIVIDED_INSERTION_LIMIT ?= 450
export CLOCK_SKEW_LIMIT ?= 60
export SLVT_SHARE_LIMIT ?= 25
