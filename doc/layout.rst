Sarawak-TAM layout
==================

Sarawak-TAM is laid out flat with OpenROAD-flow-scripts on ASAP7. The
synthesized netlist goes through the flow's floorplan and placement stages,
with the block's own scripts for the die size, the pins, the macros, the taps
and the power grid. This page explains how the floorplan of the Sarawak-TAM
specification is built and checked. The tools that run each step are listed
with the build tools.

Build
-----

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - flat netlist at the slow corner, with its cell and timing reports
   * - ``make floorplan``
     - die, pins, macros, taps and power grid
   * - ``make place``
     - scan flops stitched into chains, placed design, its timing report and
       the floorplan check
   * - ``make check-floorplan``
     - the floorplan check alone, on ``CHECK_DEF`` or the placed DEF
   * - ``make cts``
     - clock trees, then setup and hold repair at both corners, hold also in
       the modes without the port drivers
   * - ``make global-route``
     - global route alone on the tree stage's database, with its repair, to
       judge a layout before its detailed route
   * - ``make route``
     - global route, detailed route and filler cells
   * - ``make final``
     - final database, DEF, netlist, merged GDS and a picture
   * - ``make eco``
     - timing repair on extracted wires and a second route of the nets that
       the router left markers on, as the flow variant ``eco``: release
       1.5's final layout, whose DEF and GDS its sign-off reads
   * - ``make eco-source``, ``make eco-synth``
     - the ECO's patched copy of the RTL, model and bench in
       ``build/eco/source``, with its own design description, and its
       synthesis
   * - ``make lane-flags``
     - release 1.6's lane error flags wired from spares on the ECO stage's
       final database (``eco/lane_flags.tcl``), as the flow variant
       ``flags``: the final layout, which the own checks, the hand-off views
       and the ECO's sign-off read, with its patch list, its map of flag
       flops and the new paths' slacks
   * - ``make input-hold``
     - hold and setup of every data input in each mode and corner, with and
       without the port drivers
   * - ``make hold-report``
     - hold cells of the final layout by the endpoints they serve and by the
       step that added them
   * - ``make macro-leads``
     - each register-file clock pin's arrival at FF against the registers
       that launch into its inputs, with the worst hold slack there
   * - ``make hold-margin``
     - each hold repair's endpoint slack against sign-off's at the same
       endpoints (``SIGNOFF_TIMING`` names the sign-off run)
   * - ``make scan-hops``
     - hold cells on every scan link, with the clock leaves at its ends
   * - ``make spare-report``
     - spare cells of the final layout, their reach from registers and ports,
       their places, and their wiring against a patch list, if one is given
   * - ``make clock-report``
     - clock insertion and skew of the routed design at each corner
   * - ``make vt-report``
     - share of SLVT cells in the routed design
   * - ``make pictures``
     - pictures of the floorplan and of the placed design
   * - ``make handoff``
     - the hand-off views of the final layout and the manifest of those that
       stay out of the repository, in ``build/handoff/``
   * - ``make handoff-update``
     - copies the built LEF, timing models, constraints and manifest into
       ``handoff/``
   * - ``make clean``
     - removes the results

Results go under ``build/``, a database and a DEF for each stage. A stage is
redone only when the content of its inputs or its settings changes, and the
hash of its inputs is kept beside its result. Synthesis and the flow each run
on 8 threads.

The merged GDS of each flow variant is written by ``flow/scripts/merge_gds.py``
in KLayout, with the time stamps of the library and of every structure at
zero. The flow's own merge step writes the time of writing there, so two
builds of one layout gave two GDS files that differed only in those stamps.

The committed hand-off views in ``handoff/`` must be those of the layout that
a release signs off, since sign-off compares them with the ones that ``make
handoff`` builds. After any change that moves the final layout, its
constraints or the hand-off scripts, run ``make handoff`` and then ``make
handoff-update``, and commit ``handoff/`` with the change, before the release
run. CI builds the views and runs sign-off's comparison on them, but never
copies them.

Die size
--------

The die is derived from the synthesized netlist when the floorplan starts.
The core holds, at 62% utilization:

- the standard cells of the netlist,
- 6% of their area for buffering and repair up to placement,
- one port buffer for each port,
- the growth of every plain flop into its scan flop (SDFH against DFFHQN,
  0.073 um2 each),
- taps and endcaps,
- the 24 macros.

The outline is 1.25 times as tall as wide, with a margin of 2.16 um between
die and core. That margin puts the core's corner on the 2.16 um grid where the
0.27 um rows meet the 0.048 um M4 tracks, so that macros placed on that grid
have every pin on a track. The core is then rounded up to whole sites and
rows. The floorplan log prints the derivation, for example:

.. code-block:: text

   Floorplan derivation
     standard cells              8996.9 um2  (58929 instances)
     repair growth  6.0%          539.8 um2
     port buffers                 124.6 um2  (1424 ports)
     scan flops                  1171.4 um2  (16069 flops)
     taps and endcaps             113.8 um2
     macros                      5992.4 um2  (24)
     placed total               16939.0 um2
     core at 62.0%              27320.9 um2
     core snapped               147.420 x 185.220 um  (2730 sites x 686 rows)
     die                        151.740 x 189.540 um  (height / width 1.2491)
     utilization after snap       62.04%

On the first full netlist, placement grew the cells by 4.5% (1.4% of port
buffers and 3.1% of repair), and the placed design came to 56.8% as placed and
61.1% with its flops counted as scan flops.

Macros
------

Every macro has all its pins on its west edge (M4), so each one stands in R0
(pins west) or MY (pins east), turned towards its logic. Macros are placed by
instance name on the 2.16 um grid in y, and are fixed before the flow's macro
placer runs. In x the pin edge lies 4 nm beyond an M5 track, so that the
router can drop its via to each 24 nm pin outside the macro. With a track
over the pins, the via's M4 enclosure reached the macro's supply pins 48 nm
inside the edge, and the west-facing slot memories were left with over 700
router faults.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - S0 to S3
     - column at the west edge of the core, S0 at the top
     - MY
   * - S4 to S7
     - column 20 um east of the first, across the slot channel
     - R0
   * - C0 to C5, E0 to E2
     - north edge, one cluster a lane pair: C(2m), a channel for the lanes,
       then C(2m+1) and E(m) back to back, then a channel for the counts
     - C(2m) MY, C(2m+1) R0, E(m) MY
   * - M0, M1
     - stacked, 30 um east of S4 to S7, at the middle of the columns
     - R0
   * - U, G0 to G3
     - column at the east edge under the north row, U at the top
     - R0

Stacked macros stand at least 2.16 um apart. Rows are cut 1.08 um to each
side of a macro and 2.16 um above and below it. These halos keep cells off
the pin edges, clear the gaps between stacked macros, and leave no short row
beside a macro, where a row would get no tap.

Pins
----

Pins are fixed at the floorplan, spread evenly along their edge in the order
below, each group's pins together and in bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order
   * - west
     - M4
     - div_sync, then the ingress groups 7, 3, 6, 2, 5, 1, 4, 0 from the
       south (data, start, valid)
   * - east
     - M4
     - the egress groups in the same order, so that each group's pipeline
       runs straight across
   * - north
     - M5
     - test port lane 0, then lane 1
   * - south
     - M5
     - configuration to the west, clocks and resets in the middle with
       clk_fast at the middle of the edge, scan ports to the east

Power grid
----------

The specification (Power and IR drop) gives the reasons for each level.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch a net (um)
   * - M1, M2
     - rails and followpins
     - 0.018
     - 0.54
   * - M5
     - straps over the cells
     - 0.12
     - 2.7
   * - M6
     - straps over the cells
     - 0.16
     - 2.7
   * - M5 over each register file
     - four straps a net across the M4 supply bars, up to the core's M6
     - 0.216
     - 2.0
   * - M7
     - straps up to the mesh
     - 0.288
     - 3.24
   * - M8, M9
     - mesh, and the block's supply pins on M9
     - 2.0
     - 6.0

Via arrays between M6 and M7 and between M7 and M8 have a cut pitch of
0.078 um, and between M8 and M9 of 0.114 um, which keeps their cuts at the
spacing of the rule deck. Signals use M2 to M7.

The feed points of the bump array are written from the routed DEF by
``flow/scripts/power_sources.py`` into ``signoff/power_sources.toml``, which
sign-off checks against a copy rebuilt from the final layout. ``make
ir-split`` runs a static drop analysis of each rail on a routed DEF with
sign-off's instance power, once as it is and once with each metal or via
level made ideal, and draws a drop map of each rail. It served to design
the grid and does not judge it. Sign-off's ir check does that.

Placement
---------

Placement is timing and routability driven, at a density 0.2 of the way from
the least that the cells need to full. The placer judges congestion with the
global router's own layers and capacity adjustments.

The write registers (data, row and valid, 72 flops) of each slot memory in
the east column, and the inverters behind their outputs, are placed in a
region of their own: a strip beside the macro's pin edge, level with the
macro, sized for those cells at half density (1.8 um wide). An earlier layout
had some of S4's write drivers east of the east column, and their wires to
the pins crossed the macro beside its neighbours' pins, where the router left
markers. The placer keeps every other cell out of a region, so a region
across the whole channel drove the channel's other logic east of the column
and overflowed M6 over it. The west column stands at the core's edge, so its
write ports need no region. The ECO's marker step is kept as a guard and
reports how many nets it routed again.

Spare cells
-----------

The block carries spare cells in its base layers, so that a change found
after the masks are made (a logic fix, or a hold or setup repair that the
top's timing asks for) costs only metal and via layers, not a new mask set
for each of the three instances on the switch. The spares serve no function
until a change connects them. The integration notes say how a metal-only
change uses them.

Kinds
~~~~~

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Kind
     - Kit cell
     - Logic group
     - Timing group
   * - inverter
     - INVx1_ASAP7_75t_R
     - 2
     -
   * - buffer
     - BUFx2_ASAP7_75t_R, BUFx6f_ASAP7_75t_R
     - 1, 1
     - 1, 0
   * - NAND2, NOR2
     - NAND2xp5_ASAP7_75t_R, NOR2xp33_ASAP7_75t_R
     - 2, 2
     -
   * - AOI and OAI
     - AOI21xp5_ASAP7_75t_R, OAI21xp5_ASAP7_75t_R
     - 1, 1
     -
   * - XOR, XNOR
     - XOR2xp5_ASAP7_75t_R, XNOR2xp5_ASAP7_75t_R
     - 1, 1
     -
   * - 2:1 mux (AND-OR)
     - AO22x1_ASAP7_75t_R
     - 1
     -
   * - flop
     - DFFHQNx1_ASAP7_75t_R
     - 1
     -
   * - delay
     - HB1xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_R
     - 1 each
     - HB1, HB2 and HB4
   * - tie
     - TIELOx1_ASAP7_75t_R
     - 1
     - 1
   * - area
     -
     - 1.73 um2
     - 0.35 um2

Every spare is RVT, the flavour of 93% of the block's cells, so the spares
add nothing to the SLVT share (0%) and leak as little as the kit allows. The
kit has no mux cell, so a 2:1 mux is the AO22 with one of the group's
inverters on its select. The flop is the plain twin of the registers'
SDFHx1, not a scan flop. A register added after the masks cannot join a
chain without new test patterns, so a scan mux would never serve, and the
plain flop is 20% narrower. A hold repair after the masks can only take its
delay from spares, so every group holds delay cells. HB1 to HB4 give 15, 22,
29 and 38 ps at FF (rising, 10 ps slew, 0.72 fF) and about twice that at SS,
where they cost setup. Release 1.3's hold patch (run record 012) found that
a delay cell driving a port's long wire costs two to three times its gain at
FF in setup at SS, and used BUFx2s and inverter pairs more than delay cells.

Count and grouping
~~~~~~~~~~~~~~~~~~

A logic group stands at the middle of each square of a 15 um grid over the
core. In the west band (50 um from the core's west edge, which holds both
slot-memory columns and their channel) and the south band (20 um), a timing
group stands at each corner between four logic groups, which doubles the
density there. The bands hold the ingress write registers in the slot
channel, the configuration, reset and sync capture registers along the south
edge, and the first stretch of the wires from the west inputs to their
capture registers beside the crossbar, where a hold repair of the inputs
after the masks would add delay. A centre that falls into a keep-out moves up to half a
pitch to the nearest free site. Deeper inside a macro it gets no group (22
centres in run N). Run N has 109 logic and 31 timing groups, 2,226 cells and
200.0 um2 of spares.

.. list-table:: Spares in run N (``make spare-report``)
   :header-rows: 1

   * - Figure
     - Value
   * - spare cells, logic and timing groups
     - 2,226 (109 logic, 31 timing)
   * - spare area, share of the standard-cell area
     - 200.0 um2, 1.82%
   * - core utilization without and with the spares
     - 61.95%, 62.68%
   * - registers to the nearest logic group (median, worst)
     - 7.2 um, 19.7 um
   * - ports to the nearest logic group (median, worst)
     - 18.1 um, 31.3 um

Blocks of this kind commonly carry 1 to 3% of their cell area as spares. The
pitch, not a share, sets the count here, because what a change costs is the
route to the nearest spare. At 1.8% each region of the core holds a few
groups' worth of every kind, enough for the hold repair of many inputs
(release 1.3's patch took 115 spares for 94 inputs) or a logic fix of some
tens of gates.

Placement
~~~~~~~~~

The spares go in at the end of the clock-tree stage
(``flow/scripts/spares.tcl``), once the tree and its first repair are
placed, into the sites that the legal placement leaves free. Every cell
placed before them thus stays where it would be without them. Each spare
takes the free site nearest its group's centre, the widest first, and the
spares are fixed, so that no later stage moves them. A first try placed
them right after detailed placement. The tree builder then built another
tree around the fixed cells (390 buffers where run M had 416), and
clk_fast's skew at SS came to 64.0 ps, over its 60 ps limit (41.0 ps in run
M).

The spares keep out of the macro halos and out of a strip of the slot
channel 5 um deep in front of each slot memory's pin edge, beyond its halo. The pin wires run there, and
so do most of the drivers of the macro inputs (in run M the median driver
stood 1.7 um from the pin edge, and 90% within 9.7 um). The middle of the
channel, about 8 um wide, takes spares, because the ingress write registers
sit there. The write-port regions of the east column stay free too.

The pitch follows from what a metal-only route costs. On M2 to M4 a route
costs about 0.18 fF and 34 ohm a micron (the platform's wire values). Going
20 um out to a spare and 20 um back adds 7 fF, which slows a BUFx2 driver by
about 23 ps at SS (3.3 ps/fF), with 1 ps of wire delay on top. That is under
4% of the clk_fast period, so every register must have a logic group within
20 um (Manhattan, centre to centre). A grid of 15 um puts the middle of any
square 15 um from the nearest centre, which leaves room for the centres that
move out of keep-outs. The ports along the west and north edges stand beside
the slot-memory column and the north macro row, up to 31 um from the nearest
free site outside their keep-outs, so ports are held to 32 um.

Connection
~~~~~~~~~~

Each group's TIELOx1 drives one net, ``spare_<group>_tie_lo``, which ties
every input of the group's spares, the flop's clock and data included. The
outputs are left open. Cells and tie nets are dont_touch, so repair, buffer
removal and sizing leave them alone and no tie net gets a buffer. The spares
stay out of the scan chains, which are stitched before they exist, and out
of the hold and setup repair, which skips dont_touch cells and finds no path
through a tied input or an open output.

The spare flops are not on the clock tree, and their clock pin is tied low
like their other inputs. A change that uses one connects its clock to a leaf
net of the domain it needs (clk_fast, clk_div2 or clk_div4) near the flop,
in metal. On the tree the flops would have been sinks of one domain, chosen
before any change is known, and a dont_touch flop on the tree stops the tree
builder. Clock power is the smaller reason: on the tree the 109 flops would
have taken about 0.2 mW at the bench workload, at sign-off's mean of 2.1 uW
for each of the block's registers in run N. The clock report lists tied
clock pins apart, so they are neither sinks nor misses.

Spare names carry their group and their kind, and the group its type (``l``
for logic, ``t`` for timing):

.. list-table::
   :header-rows: 1

   * - Instance or net
     - Example
   * - spare cell, ``spare_<group>_<cell>_<index>``
     - ``spare_l012_nand2xp5_0``
   * - tie cell, ``spare_<group>_tie``
     - ``spare_l012_tie``
   * - tie net, ``spare_<group>_tie_lo``
     - ``spare_l012_tie_lo``

Spare report
~~~~~~~~~~~~

``make spare-report`` reads the placed and the final database
(``SPARE_PLACED_ODB`` and ``SPARE_FINAL_ODB``, by default the placement's and
the ECO's) and writes ``build/spare_report/spare_report.rst`` in about two
seconds. A metal-only change gives it the patch list that made its layout
(``SPARE_PATCH``). A spare that the list names is used, as a buffer, in an
inverter pair or as a load, and every other spare but the tie cells is free.
The report counts the spares by kind (the kit cell without its drive and
flavour, so that BUFx2 and BUFx6f are both BUF) and by ninth of the core (SW
to NE), used and free, with their area against the standard-cell area (without
fillers, taps and macros) and the core's utilization with and without them.
The used spares are also counted by use. For every register (every sequential
cell but the spares) and every port (the centre of its pin shapes) it gives
the Manhattan distance to the nearest spare of each kind, used or free, and to
the nearest group of each type (the mean of its cells' centres), with the
median, the 90th and 99th percentiles and the worst, named. A last line gives,
for each kind, how many groups still hold one free.

The list holds one row for each change, and a row of a pair names both
spares. Each listed spare must be wired as its row says:

.. list-table::
   :header-rows: 1

   * - Use
     - Listed input
     - Output
   * - buffer
     - ``pin`` on ``net``
     - on ``new_net``, with the loads that ``net`` had
   * - pair, first inverter
     - ``pin`` on ``net``
     - on ``<new_net>_inv``, which reaches only the second inverter's A
   * - pair, second inverter
     - A on ``<new_net>_inv``
     - on ``new_net``, with the loads
   * - load
     - ``pin`` on ``net``
     - open

Every other input of a used spare stays on its tie net, and nothing but the
spare drives its output net. The report runs within the own checks, and
fails on any of the following:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - tied inputs
     - an input of a free spare, or an input of a used spare other than the
       listed one, has no net, or its net has any driver but one tie cell
       output (a port counts as a driver)
   * - open outputs
     - the net of a free spare's output, or of a load's, reaches another pin
       or a port
   * - used spares
     - a listed input is on another net or missing from the cell, or a
       listed output is on another net, its net has another driver or no
       load, or a pair's inner net reaches more than the second inverter
   * - patch list
     - the list cannot be read, has no header or lacks a column, a row has
       the wrong number of fields, an unknown use, a missing name or a name
       that its use does not take, a spare is listed twice, or a row names a
       spare, cell or net that the final layout does not hold
   * - places
     - a spare of the placed database is missing from the final one, or has
       another cell, location or orientation there, or a spare of the final
       database is not in the placed one
   * - status
     - a spare is not FIXED in the final database
   * - keep-outs
     - a spare lies in a macro halo or in a slot memory's pin strip
   * - reach
     - a register lies further than ``SPARE_REGISTER_DISTANCE`` (20 um) from
       the nearest logic group, or a port further than
       ``SPARE_PORT_DISTANCE`` (32 um)
   * - inputs
     - a database cannot be read or holds no spare, the final one holds no
       register or a port without a pin shape, or a spare has no group in its
       name or is no kit cell

A list of logic cells, as the lane-flag ECO writes it
(``lane_flags_patch.tsv``), has the columns ``cell``, ``spare``, ``master``,
``inputs`` and ``output``. Each row names one spare with every input pin on
its net (``A=net,B=net``) and its output pin on its net, and every listed
input must be on its net, the output on its net with a load and no other
driver. ``SPARE_PATCH`` is the final layout's list, the lane-flag ECO's, by
default. An empty ``SPARE_PATCH`` names no spare, so every spare of the final
layout must then be free and tied, and a list with its header alone does the
same. The logic form was seen to fail once on release 1.6's layout with two
inputs of one NOR2 swapped in the list (two failures, one for each pin).

Each failure was seen once on a bad input: an input left untied, an output
given a load, a spare moved by one site, resized, deleted or set to PLACED, an
input driven by a flop, a spare moved into S4's pin strip, a limit set below
the worst register, and a layout without spares. The first run on a layout
with spares found all 109 flop clock pins open, since the placement script had
tied only pins of type SIGNAL, and that script was mended. With release 1.3's
patch list, the report was seen to fail on that release's patched layout with
an empty list (185 failures, one for each of the 115 inputs and 70 outputs
that the patch connected), on a row whose net was changed to another net, on a
load spare whose input was moved back onto its tie net, on a load NOR2 whose
second input joined the listed net, on a free NAND2 joined to both nets of an
inverter pair, on rows naming a missing spare and a missing net, on a spare
listed twice, on an unknown use, on release 1.2's layout with the full list,
on a list without its columns and on a list that does not exist.

Hold repair
-----------

Hold is repaired three times: after the clock tree on wires estimated from
the placement, after global route on its routes, and in the ECO on the
extracted wires. Each may use the kit's delay cells (HB1 to HB4) for hold,
and the setup repair of each step runs first, with them barred, so that no
setup repair adds or resizes one. Each repair brings the endpoints under its
margin up to the margin and leaves every other endpoint as it is. After the
tree the repair runs in mode func first and then in every mode, since one
repair over every mode at once put in 1,466 cells where the two put in 1,243
in a trial of run record 015. With buffers alone, the repair after global
route put 186 cells on 146 endpoints in another trial, and 153 with the
delay cells.

The margin follows from how far each step's timing reads hold above
sign-off's. ``make hold-margin`` reads every endpoint whose hold slack the
step's own session puts under 30 ps, and compares it with sign-off's slack
there on the final layout. An endpoint that a later step gave a hold cell is
left out of the earlier steps' figures. On run K the differences at FF were:

.. list-table:: Flow hold slack less sign-off's at the same endpoints, run K, FF (ps)
   :header-rows: 1

   * - Step
     - Endpoints
     - Worst
     - 99%
     - Median
   * - after the clock tree
     - 12,861
     - +8.2
     - +3.4
     - +0.5
   * - global route
     - 12,784
     - +10.5
     - +6.2
     - +0.5
   * - ECO
     - 13,344
     - +5.0
     - +2.0
     - +0.6

Both modes give the same figures within 0.1 ps. At SS no endpoint came
within 30 ps in any step (sign-off's least SS hold was +45.4 ps), and the flow
does not time TT, where sign-off's least hold (+26.4 ps) stands well above
FF's. The ECO is the last repair and its figure is unbiased, so its worst
lead of 5.0 ps is the margin: an endpoint that the ECO leaves at 5 ps or more
meets hold at sign-off. The earlier steps read up to 10.5 ps high, and their
figures even miss the endpoints that a later step had to repair. They work to
the same 5 ps, and the ECO repairs the few endpoints that they leave short
(99 nets in run M). On run M the ECO read hold at most 5.5 ps above sign-off
(99% within 2.6 ps), and sign-off's least hold was +3.2 ps at FF. The
margin is thus at the edge of what the two layouts support: an endpoint that
the ECO left at exactly 5 ps with run M's worst lead would read -0.5 ps at
sign-off, and a new layout needs ``make hold-margin`` again. On release
1.5's layout (run R) the ECO read hold at most 6.6 ps above sign-off at FF,
in both modes (99% within 4.1 ps), after the tree up to 12.6 ps in mode func
and 21.6 ps in mode shift, and after global route up to 14.4 and 21.8 ps.
Sign-off's least hold is +3.9 ps at FF. The 5 ps margin is thus 1.6 ps short
of the ECO's worst lead on this layout: an endpoint that the ECO left at
exactly 5 ps with that lead would read -1.6 ps at sign-off. None did, and the
integration notes list the margin as a weakness. The script read only
sign-off's register hold lines at first and stopped at ``tp_data[72]``, an
output whose hold sign-off lists apart, and now reads both kinds.

A margin of 9 ps after the tree and 11 ps after global route, each step's
own worst figure, gave 581 more hold cells in a trial on the same netlist
for the same final slack.

The ingress registers hang on clock branches of their own that land them up
to 27 ps ahead of the mean at SS, and the scan chains are ordered again by
clock leaf after the tree, so that few scan hops run between leaves whose
clock paths part high in the tree. The clocks page describes both.

Hold at the inputs
------------------

The constraints assume a BUFx2 in front of every input. A top that drives an
input from a stronger cell gives it a sharper edge, which arrives earlier, so
an input can meet hold with the assumed driver and miss it without one. The
ingress branches are built to clock their registers up to 27 ps ahead of the
mean at SS (single registers up to 33.4 ps once routed, in run R), and each
input reaches its register through a port buffer and at most one delay cell,
so these inputs have little to spare. In release 1.2, 61 inputs missed hold
without the drivers, by up to 13.1 ps.

Releases 1.3 and 1.4 met hold at every input without the drivers by a
metal-only patch of release 1.2's layout, which connected 115 spare cells
into the chains of 94 inputs (run record 012, and the layout notes at the
two releases' commits ``dc6578a`` and ``d42fced``, which give the plan and
its trials). From
release 1.5 the flow's own hold repair does it. ``flow/scripts/modes.tcl``
loads modes func and shift a second time, as ``func_undriven`` and
``shift_undriven``, from copies of the constraints without their
``set_driving_cell`` lines. The second hold repair after the clock tree and
the ECO's repair work in all four modes at both corners. Setup only gets
easier without the drivers, so those modes add nothing there.

The modes without drivers are a bound for the top, which the project's own
check below judges on the flow's extraction, and the ECO reads that
extraction exactly. They are therefore repaired to 1 ps
(``UNDRIVEN_HOLD_MARGIN``) where the modes with drivers keep the 5 ps that
sign-off's extraction needs. The repair takes one margin for every mode, so
the flow's copies of the constraints without drivers carry a hold
uncertainty 4 ps below the specification's 8 ps, and the check reads the
full 8 ps. Without a driver an ``ig_data`` input read 1.9 to 8.5 ps less
hold at FF than with one in run Q. At the 5 ps margin, run Q's second repair after the
tree put 258 cells on 252 endpoints, and at 1 ps it put 12 to 25 in the
trials of run record 015.

``make input-hold`` checks the result as the integration notes read it: the
hand-off parasitics, the sign-off constraints once as they are and once
without their ``set_driving_cell`` line, each mode at SS, TT and FF. It lists
each input's setup and hold slack and the register that captures its worst
hold path, and fails on any miss, and on a table that is missing or holds an
unreadable slack (seen with one slack replaced by a letter). On release 1.5's
layout (run R) the least hold slack is +1.9 ps without the drivers and
+6.1 ps with them, and the least setup slack at SS is +41.6 ps.

Floorplan check
---------------

``make check-floorplan`` reads a placed DEF with the flow's settings and fails
when a target is missed.

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - outline
     - height over width within 0.5% of 1.25
   * - utilization
     - cells, taps and macros over the core, with plain flops counted as scan
       flops, within 2 points of 62%
   * - macros
     - inside the core, R0 or MY only, no cell inside a halo
   * - pins
     - every port on its side, no signal pin above M7
   * - layers
     - signal routing within M1 to M7 and ending at M7, supply grid up to M9

The utilization tolerance of 2 points is about what buffering and repair move
the placed area from one netlist to the next, so a larger miss means that the
growth allowance needs a new figure.
