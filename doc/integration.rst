Integration notes
=================

These notes are for the chip team that places three Sarawak-TAM instances, one
per switching section. Ports and packets are in the interface specification,
behaviour in the Sarawak-TAM specification. Figures come from run R of the run
table, the clean-clone sign-off of release 1.5's final layout, unless a line
names another run. Releases 1.3 and 1.4 share one layout, whose figures are in
run records 012 and 013. Release 1.6's figures come from run S.

Release 1.6 is release 1.5 with one sticky error flag per tap lane in the
status word (interface specification, Status word), made after the masks as
a metal-only change from the spare cells of release 1.5's base layers (see
Spare cells and metal-only changes). Its layout keeps every cell, place, pin
and the outline of release 1.5, so a top that has placed release 1.5 takes
release 1.6's GDS, netlist, parasitics and timing views in its place and
changes nothing else. The main branch holds release 1.6 with its hand-off
views in ``handoff/``. A clone of the repository carries no tags, so every
release is named here by its commit: release 1.5 is commit ``e182816``, and
the earlier ones are 1.4 (``d42fced``), 1.3 (``dc6578a``), 1.2
(``b1f3021``), 1.1 (``2bde84c``) and 1.0 (``f7a3dda``). A top that checks
out one of those commits gets that release's views and notes. The outline
and the pins are the same in releases 1.0 to 1.6.

Outline and pins
----------------

The block is 151.794 by 189.810 um, with its signals on M2 to M7 and its
supply grid up to M9, where the VDD and VSS pins are. Release 1.5 keeps the
outline of releases 1.0 to 1.4, although its own netlist would have given a
smaller one, and every pin stands where release 1.4 had it. The macros are the
flow's fakeregfile register files, whose Liberty view is typical only, so
every timing figure that touches them is an estimate, and whose GDS is empty
(see the hand-off views below).

.. list-table:: Ports by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Clock
     - Budget from the clock's mean arrival
   * - west
     - ``ig_data``, ``ig_start``, ``ig_valid`` (8 groups of 66 bits),
       ``div_sync``
     - M4
     - clk_fast
     - input delay 290 ps (``div_sync`` 320 ps)
   * - east
     - ``eg_data``, ``eg_start``, ``eg_valid`` (8 groups of 66 bits)
     - M4
     - clk_fast
     - output delay 260 ps
   * - north
     - ``tp_data``, ``tp_start``, ``tp_valid`` (2 lanes of 130 bits)
     - M5
     - clk_div2
     - output delay 700 ps
   * - south
     - ``cfg_rx_data``, ``cfg_rx_valid``, ``cfg_tx_ready``; ``cfg_rx_ready``,
       ``cfg_tx_data``, ``cfg_tx_valid``
     - M5
     - clk_div4
     - input delay 1,030 ps, output delay 1,160 ps
   * - south
     - ``clk_fast``, ``rst_fast_n``, ``rst_div2_n``, ``rst_div4_n``
     - M5
     - none
     - resets within one clk_fast period of each other (643 ps)
   * - south
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - M5
     - scan_clk in mode shift
     - 2 ns in and out

The fabric and the test-port receiver run on their own divided clocks, which
must keep the phase that the sync pulse sets (both divided clocks rise 8
clk_fast edges after a div_sync rising edge is first sampled).

Clocks
------

Only ``clk_fast`` (and ``scan_clk`` in mode ``shift``) enters the block.
clk_div2 and clk_div4 are made inside and leave only as the timing of the
north and south ports. The clock page gives the whole table per domain and
crossing. The insertion that the neighbours must match is that of clk_fast.

.. list-table:: Clock insertion from the pin, run R (ps)
   :header-rows: 1

   * - Clock
     - SS min / mean / max
     - FF min / mean / max
   * - clk_fast
     - 276.3 / 309.6 / 333.7
     - 160.9 / 187.2 / 202.2
   * - clk_div2
     - 300.4 / 306.2 / 315.2
     - 174.6 / 180.3 / 188.2
   * - clk_div4
     - 313.0 / 315.6 / 320.3
     - 185.2 / 187.7 / 190.2
   * - scan_clk (mode shift)
     - 274.4 / 306.9 / 331.8
     - 159.5 / 183.9 / 200.7

In run R the register files are clocked up to 28.6 ps ahead of the registers'
mean at SS and 26.4 ps at FF, which their 50 ps of hold asks for. The 512
ingress capture registers are clocked up to 33.4 ps ahead of that mean at SS
(23.8 ps at FF) by the clock report. Sign-off holds registers on port paths
within 5% of the period (32.2 ps) of the mean clock arrival, and with its own
extraction it finds the earliest of them (``u_ingress/data_q[3]``) 30.2 ps
ahead at SS and 24.2 ps at FF, so they are 2.0 ps inside that window at SS.
The ingress budgets count from the mean, so the hand-off constraints and
models already hold this lead, and the ingress neighbour's outputs must meet
them. The ingress and egress neighbours build their trees to the same
insertion, so the top should balance its clk_fast branch to each instance to
within the skew that those interfaces allow.

Inside the block, 115 clock gates cut clk_fast: the divider's two, one on
each of 17 register-file ports and one on each of 96 register groups. Each
gate's enable comes from the block's own registers, and the clock pins behind
the gates are counted in the table above like any other, so the gates change
nothing that the top sees at the pins but the power (see below).

Reset and sync sequence
-----------------------

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ready again
   * - ``rst_fast_n``
     - 8 clk_fast cycles
     - commands that need clk_fast get NOT_READY until 68 clk_fast cycles
       after the release, while the 64 x 64 macros are cleared. A command is
       judged as its request reaches clk_fast, 6 clk_fast cycles after the
       edge that takes its last word (10 for a header without payload)
   * - ``rst_div2_n``
     - 8 clk_div2 cycles
     - the checker-state macros are cleared in the 64 clk_fast cycles after
       the release, and every slot restarts unlocked
   * - ``rst_div4_n``
     - 8 clk_div4 cycles
     - the receiver discards words up to the next header. Every lane's
       CHK_MODE enable and pattern are cleared, so every checker stays
       disabled until CHK_MODE is sent again

At power-on, assert all three resets, apply one ``div_sync`` rising edge while
they are asserted, and hold them for at least 8 clk_div4 cycles (32 clk_fast
cycles) after that edge. The resets may then be released in any order. The
same sequence is the minimum for a reset of all three domains together at any
later time. The same ``div_sync`` pulse should reach all three instances
through pipelines of equal length, so that their dividers agree.

Power
-----

Sign-off counts 2.2 mW for each slot memory and 1.0 mW for each 64 x 64
macro, as the requirements state, on top of the fakeregfile Liberty's own
clock-pin power, 4.18 mW for a pin that is clocked in every clk_fast cycle,
whether its port reads, writes or does nothing. Up to release 1.4 the
register files took 238 mW of the block's 297.03 mW at the bench workload
(TT), 201 mW of it on their clock pins.

Release 1.5 therefore gates the clocks of 17 register-file ports (the slot
memories' reads, both ports of both tap-map pages, and the writes of the
substitution map and the generator state) and of 96 register groups, each on
the enable that the port or group already has. A gate passes the clock pulse
of a cycle only when its enable is high in that cycle, and in mode shift
``test_mode`` holds every gate open. The gating analysis put the saving at the
bench workload at about 49 mW for the ports and 7 mW for the register groups.
Sign-off gives release 1.5 240.94 mW at the bench workload (TT), 56.09 mW
less than release 1.4, with 188.38 mW in the register files (run Q, the
gates' first layout: 240.72 mW).

The saving depends on the traffic. The bench workload includes the resets,
the sweep and the configuration, in which no lane reads. In steady traffic
with six lanes each slot memory is read in about three quarters of the
cycles, and the analysis found the port gates saving about 40 mW there. The
top should therefore budget the block's power for its own traffic, not for
the bench's.

The block assumes a bump array with each rail's bumps 50 um apart both ways
and 16 um pads, in rows that alternate VDD and VSS bumps 25 um apart, centred
on the block (VDD at x = 13.4, 63.4 and 113.4 um, VSS 25 um east of each, rows
at y = 19.9, 69.9, 119.9 and 169.9 um). Each pad feeds every M9 strap of its
rail under it. Sign-off's static drop at the bench workload is 1.71% on VDD
and 2.39% on VSS, against 2.36% and 2.50% without the gates (release 1.4). The
chip's grid and bumps must stay within the rest of the 3% per rail. The feed
points are in ``signoff/power_sources.toml``.

Test
----

In mode ``shift``, ``test_mode`` and ``scan_en`` are high and scan_clk clocks
every flop. ``test_mode`` is also the test enable of every clock gate, so each
gate is open while the chains shift, whatever its enable, which scan flops
drive and which toggles during the shift. The register files are then clocked
in every scan_clk cycle. Sixteen chains of 1,003 to 1,005 flops run from
``scan_in[i]`` to ``scan_out[i]``, with lockup latches where a chain passes
from one clock domain to the next, and every flop's output inverts (ASAP7's
SDFH has only QN), so a chain of odd length inverts its data. The scan inputs
and outputs have a 2 ns budget against scan_clk. In mode func ``test_mode``,
``scan_en``, ``scan_clk`` and ``scan_in`` must be held low.

Release 1.6 changes the netlist, so the top must generate its test patterns
again from release 1.6's netlist. The chains are release 1.5's, flop for flop.
The 94 spare cells that the lane flags use are on no chain and are not tested
by scan, and neither are the six inverters of the status bits' count term
that the change leaves without a load (run S's record lists them). In scan
capture the flags are blocked from the result register, so the capture sees
release 1.5's logic there (``make capture-sim``).

Changing test_mode
~~~~~~~~~~~~~~~~~~

``test_mode`` may change only while ``clk_fast`` and ``scan_clk`` are both
held low. It selects the clock of every register at the root mux, it is the
test enable of every clock gate, and it masks the outputs of the five reset
synchronizers (``reset = timed_stage[1] & ~test_mode``). A change therefore
moves the clock of every register and, at the same time, the data of many of
them. With a clock running, the mux can pass a short pulse or an extra edge
just as the resets let go and the gates open, and what a register takes then
is a race, in the cells as in a simulator. With both clocks low the mux
switches between two low inputs, and each gate's latch is transparent and
follows its new test enable with no pulse at its output.

Neither mode times the change, because both hold ``test_mode`` constant, so
the clocks should stay low for a generous time after it, for example one
scan_clk period (10 ns). In mode func the paths from the reset masks to the
registers are timed within one period of their own clock, which that wait
covers several times over. On the way back to mode func every register holds
what the chains left, and the divider's phase is undefined, so the power-on
sequence (Reset and sync sequence, above) must follow before any traffic.

Synthesis reports this race at 178 places of release 1.5's RTL (commit
``d1698ef``). We traced ``test_mode`` to each of them in the flattened RTL,
and every one is reached in one of the ways below, on top of the root mux,
which clocks every register.

.. list-table:: Places where synthesis reports a test_mode race
   :header-rows: 1

   * - Places
     - Count
     - Further path of ``test_mode``
   * - registers with a synchronous reset on clk_fast: the sweep, the fast
       command unit, ingress, the tap, the generator, the lanes, the error
       counts, the divider and the views of the divided domains' resets
     - 77
     - a reset mask into the data
   * - registers with a synchronous reset behind a gate: the configuration
       unit and its reply on clk_div4, the test port on clk_div2, the bank
       valid flags, the generator's write-back data and the view of
       rst_fast on clk_div4
     - 23
     - a reset mask into the data, and a gate's test enable into the clock
   * - registers without a reset behind a gate: the checkers and the lanes'
       pair registers on clk_div2, the bank read data, the generator's word
       and pattern queues, the configuration unit's handshake samples and the
       synchronizers of rst_div2 and rst_div4; and 4 register-file clock pins
     - 77
     - a gate's test enable into the clock
   * - the clock gate (``tam_clock_gate``)
     - 1
     - the test enable is the data of the gate's own latch

Registers that the list leaves out, such as the ingress data and the egress
pipeline, have no reset and an ungated clock, so only their clock moves with
``test_mode``.

Spare cells and metal-only changes
----------------------------------

The base layers hold 2,245 spare cells in 110 logic groups and 31 timing
groups (201.7 um2, 1.85% of the cell area), so that a change after the masks
can be made in metal. The layout notes give the kinds, their placement, the
ties and the reasons. Each logic group holds two inverters, a BUFx2 and a
BUFx6f, two NAND2 and two NOR2, an AOI21, an OAI21, an XOR2, an XNOR2, an AO22
(a 2:1 mux with one of the inverters), a plain flop and one of each delay cell
HB1 to HB4. A timing group holds a BUFx2, an HB1, an HB2 and an HB4. Every
spare is RVT, and every input is tied low by the group's own TIELOx1.

Release 1.5's groups are placed by the same rules as those of releases 1.2
to 1.4, which stood as follows in run N, and ``make spare-report`` counts
them by region.

.. list-table:: Spare groups by region of the core, run N
   :header-rows: 1

   * - Region
     - Logic groups
     - Timing groups
     - Spare cells
   * - NW, N, NE
     - 12, 14, 11
     - 9, 0, 0
     - 282, 251, 215
   * - W, C, E
     - 8, 16, 12
     - 8, 0, 0
     - 192, 295, 237
   * - SW, S, SE
     - 8, 16, 12
     - 8, 3, 3
     - 192, 313, 249

Every register has a logic group within 19.1 um and every port within
31.5 um (``make spare-report``, which also names the nearest spare of each
kind).

A metal-only change keeps every cell, filler and tap where it is and changes
only signal wiring on M2 to M7 and the vias V1 to V6. The base layers, M1
(the cells' own pins and rails) and the power grid on M1, M2 and M5 to M9
stay as they are. A change runs as a scripted stage on the release's final
database, in a flow variant of its own, so that the release's database
stays:

1. Choose the spares for each new gate or delay from the groups nearest the
   change, within 20 um where the timing is tight.
2. Take dont_touch off the spares and tie nets that the change edits.
   Disconnect each input that it uses from the group's tie net, and connect
   the inputs and the output to the change's nets. A spare flop's clock goes
   to a leaf net of its domain near the flop. No cell is added, removed,
   moved or resized.
3. Route only the touched nets: global route in incremental mode around the
   edits, the touched nets' wires destroyed, then detailed route.
4. Sign off with the release's limits, with a frozen check in sign-off's
   configuration whose start is the release's final database, keeping the
   base layers, ports, pins, their order and the outline (and the logic, for
   a timing change), and prove the changed netlist equal to the release's,
   or for a functional change to the patched RTL. Release 1.5's
   configuration has no frozen check, since its layout was new, and release
   1.6's (``signoff/sarawak_tam_eco.toml``) keeps the clock tree too, with the
   flags' six flops as its only new sinks.

Release 1.3 was such a change: its hold patch used 115 spares to delay 94
inputs (run record 012). Release 1.5's inputs met hold without it, so every
spare of its layout was free. Release 1.6 is the second such change: the lane
flags take 94 spares (37 NAND2, 22 NOR2, 12 inverters, 11 BUFx6f, 6 AO22 and
the 6 plain flops) from 22 logic groups, and the other 2,010 spares and every
tie cell stay as they were, which ``make spare-report`` checks against the
ECO's patch list. No delay cell was needed. The ECO's script
(``eco/lane_flags.tcl``) finds the nets by their logic function, the spares
by distance and each flop's clock leaf by query, so it follows these steps on
release 1.5's database as ``make`` rebuilds it.

Known weaknesses
----------------

- Timing that touches the register files rests on their typical-only
  Liberty and on their empty layout, so it is an estimate.
- The bench does not exercise mode shift (the scan shift simulation does), and
  the verification page lists the mutants that survive, with the reasons.
- Release 1.5's power figure is that of the bench workload, and the gates
  save less in steady traffic (see Power).
- clk_fast's skew, macro pins counted, is 57.4 ps at SS against the 60 ps
  limit, set by the macro branches, which are clocked up to 40 ps before the
  latest register, and by the latest registers below one trunk. The earliest
  ingress register stands 2.0 ps inside sign-off's window for port registers
  at SS (see Clocks). A change that moves the tree needs the clock report
  again.
- The flow's last hold repair works to 5 ps, and on release 1.5's layout
  its extraction read hold up to 6.6 ps above sign-off's at the same
  endpoints (layout notes, Hold repair). Sign-off's least hold is +3.9 ps at
  FF, but a change that moves the layout could leave an endpoint short.
- Without the port drivers the inputs are repaired to 1 ps in the flow, so
  the least of them reads +1.9 ps (``ig_data[375]``, mode shift at FF) with
  the hand-off parasitics, and any hold that the top loses ahead of the
  port comes out of that.

Hand-off views
--------------

The views of the block come from the final layout, which is the lane-flag
ECO's from release 1.6 (the flow variant ``flags``, whose DEF and GDS the
ECO's sign-off configuration reads), and was the flow's ECO variant in
release 1.5. A release holds them in
``handoff/``, except the four that are too large for a repository, which
``handoff/sarawak_tam_manifest.tsv`` lists with their size and SHA-256.
``make handoff`` builds every view and the manifest into ``build/handoff/``
in about 80 s, and every sign-off run compares the committed files with
those (its ``rebuilt`` check), so a clean checkout of a release tells
whether the views at hand are the ones that were signed off. ``make
handoff-check`` compares the built views with the layout in about a minute.
There are timing views for SS, TT and FF. Each is written in a session of
its own corner, because with several corners loaded the fast view takes the
slow corner's clock arrivals and hides hold misses at the top.

Every committed view opens with a comment that names the make target, the
database and the flow variant it was made from. None holds a date, host,
user or absolute path, so a rebuild of the same commit gives the same files.
``make handoff`` made every file in the table. The committed views and the
sizes are from run S, release 1.6's layout. Release 1.5's views are those of
commit ``e182816``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - In the repository
     - Contents
     - Made from
   * - ``sarawak_tam.lef``
     - ``handoff/`` (222 KB)
     - abstract with the size, the pins and their layers, the supply pins on
       M9 and the obstructions
     - the routed database
   * - ``sarawak_tam_func_ss.lib``, ``sarawak_tam_func_tt.lib``,
       ``sarawak_tam_func_ff.lib``
     - ``handoff/`` (3.9 to 4.1 MB each)
     - timing model in mode func
     - the routed database and its parasitics, with the hand-off constraints
       of the same corner
   * - ``sarawak_tam_shift_ss.lib``, ``sarawak_tam_shift_tt.lib``,
       ``sarawak_tam_shift_ff.lib``
     - ``handoff/`` (4.0 to 4.1 MB each)
     - timing model in mode shift
     - as above
   * - ``sarawak_tam_func_ss.sdc``, ``sarawak_tam_func_tt.sdc``,
       ``sarawak_tam_func_ff.sdc``, ``sarawak_tam_shift_ss.sdc``,
       ``sarawak_tam_shift_tt.sdc``, ``sarawak_tam_shift_ff.sdc``
     - ``handoff/`` (4 to 7 KB each)
     - constraints that stand alone, one file for each mode and corner
     - the sign-off constraints and the clock arrivals of the routed
       database, by ``flow/scripts/handoff_sdc.py``
   * - ``sarawak_tam_manifest.tsv``
     - ``handoff/``
     - file name, size in bytes and SHA-256 of the four views below
     - the built views, by ``flow/scripts/handoff_manifest.py``, which fails
       on a missing or empty view
   * - ``sarawak_tam.gds``
     - manifest only (98.1 MB)
     - merged layout
     - a copy of the GDS that sign-off reads
   * - ``sarawak_tam.v``
     - manifest only (16.3 MB)
     - physical netlist, with every cell and the supply connections
     - the routed database
   * - ``sarawak_tam_sim.v``
     - manifest only (8.9 MB)
     - simulation netlist, without fillers, decaps and taps
     - the routed database
   * - ``sarawak_tam.spef``
     - manifest only (86.2 MB)
     - parasitics of every net
     - extraction of the routed database with the kit's rules

The manifest's generator stops with exit 1 on a view that is missing or
empty, as it was seen to do in a folder without the GDS and with an empty
SPEF. The header's writer stops the same way on an empty LEF.

To simulate the block the top also needs the models of the register files,
which are committed in ``macros/`` (``fakeregfile_128x64.sv``,
``fakeregfile_64x64.sv`` and ``regfile_core.sv``), and the kit's cell models.
The feed points of the supply that the block was analysed with are in
``signoff/power_sources.toml``, which sign-off also compares with the layout.

The register files have no layout in the kit, so their cells in the GDS are
empty and the chip must merge its own view of ``fakeregfile_128x64`` and
``fakeregfile_64x64``.

Timing models
~~~~~~~~~~~~~

Each model is one cell, ``sarawak_tam``, with setup and hold arcs on every
timed input, clock-to-output arcs on every output, the insertion of the clock
tree (``min_clock_tree_path`` and ``max_clock_tree_path``), the clock's
minimum period and pulse width, and the capacitance of every port. Inputs held
by case analysis in a mode have no arc in that mode's model. Every arc of mode
func is related to ``clk_fast``. A port on clk_div2 or clk_div4 gets the arc
from the clk_fast edge on which the divided clock rises, through the divider's
clock gate. The model cannot tell which clk_fast edges those are, so the top
must time the test port against clk_div2 and the configuration ports against
clk_div4, for example with clocks of the divided waveform on the block's
``clk_fast`` pin and the paths between different clocks cut, as the model
check does. In mode shift every arc is related to ``scan_clk``.

.. list-table:: Clock pins in the models of run R, at an ideal clock edge (ps)
   :header-rows: 1

   * - Model
     - Insertion, earliest to latest register
     - Minimum period
   * - func SS
     - 259.5 to 343.8
     - 607.4
   * - func TT
     - 194.0 to 254.9
     - 425.1
   * - func FF
     - 154.9 to 207.4
     - 368.2
   * - shift SS
     - 256.5 to 343.0
     - 1,175.5
   * - shift TT
     - 191.5 to 254.1
     - 791.4
   * - shift FF
     - 152.6 to 206.6
     - 580.2

Each clock-to-output arc comes twice. The plain group holds the late delays
and the group with ``sdf_cond : "1'b1"`` the early ones, so a timer that takes
the larger arc for setup and the smaller for hold reads both. The models hold
the block's own derates (5% on cells and wires, 10% on the register files),
so the top must not derate the ``sarawak_tam`` cell again. The layout tool
writes the clock-to-output arcs without those derates, so ``make handoff``
scales them in (``tools/README.rst``). The models are written without the
ports' driving cell, because a driver on the clock port would be counted into
every arc. The top's own drivers and loads then apply.

A model of mode shift is handed off as well. The chip stitches the sixteen
chains of each instance to its tester ports, so it must time ``scan_in``,
``scan_en`` and ``scan_out`` against scan_clk, hold above all, and balance its
scan_clk tree against the block's insertion. The func models time
``scan_out`` against clk_fast and have no arc on ``scan_in``, ``scan_en`` or
``scan_clk``, which are held at 0 in that mode.

Constraints
~~~~~~~~~~~

The sign-off constraints count each port budget from the clock arrival at the
register nearest the clock's mean arrival, which a helper of the sign-off
installation finds during timing. The hand-off constraints write that arrival
in as a number, so they source nothing. An input's ``-max`` delay is the
budget plus the late arrival at that register and its ``-min`` delay the
budget plus the early arrival. Outputs take the early arrival for ``-max`` and
the late one for ``-min``, with the sign reversed. The arrival differs from
corner to corner, hence one file for each mode and corner. For example,
ingress at SS in run O got ``-max 637.683``, which is the 290 ps budget plus
the late arrival of 347.683 ps at the reference register.

clk_div2 and clk_div4 are made inside the block, and a port delay against a
generated clock would count the clock's latency up to its gate a second
time. Their budgets therefore refer to the virtual clocks ``clk_div2_io`` and
``clk_div4_io``, which have the same waveform and uncertainty, with their
edges at the clk_fast edge at the block's pin.

Every case analysis, false path, maximum delay and generated clock keeps the
reason that the sign-off constraints give it. Where the sign-off file states
one reason for two generated clocks, the hand-off file repeats it above each.
The generator stops on an exception without a reason, and on a line that
could not stand alone.

The hand-off constraints are stricter than sign-off's at the outputs. With a
reference register, sign-off credits an output path with the clock buffers
that its launching register shares with the reference register. The top gets
no such credit, because the register that captures the output there shares no
buffer inside the block. In run O the credit was 23 to 29 ps at the egress
outputs and up to 44 ps at the others (func SS). Run J missed the hand-off
constraints at ``eg_valid[7]`` (-9.6 ps) and ``eg_start`` at SS, so the ECO's
repair now works to an egress budget 30 ps tighter than the specification's,
which leaves room for the credit.

.. list-table:: Worst slack on release 1.5's layout, sign-off constraints
   against hand-off constraints (ps, ``make handoff-check``)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - 35.6 / 35.6
     - 25.5 / 25.5
   * - func TT
     - 142.3 / 135.5
     - 14.7 / 14.7
   * - func FF
     - 192.3 / 184.3
     - 5.1 / 5.1
   * - shift SS
     - 610.7 / 610.7
     - 24.1 / 24.1
   * - shift TT
     - 621.9 / 621.9
     - 14.2 / 14.2
   * - shift FF
     - 625.0 / 625.0
     - 5.1 / 5.1

Each entry gives the slack with the sign-off constraints and then with the
hand-off constraints. The tightest egress output with the hand-off constraints
is ``eg_start[2]`` at +48.0 ps (func SS), which sign-off credits with 39.4 ps
of shared clock path. In run Q it was ``eg_start[6]`` at +13.0 ps, with
24.5 ps of credit.

These slacks come from the project's own extraction, so they differ from
sign-off's figures. The worst inner path at func SS has +35.6 ps here
and +41.5 ps in sign-off.

Parasitics
~~~~~~~~~~

The kit's extraction rules hold one model, with no separate minimum or
maximum corner, so there is one extraction corner and one SPEF. The same
SPEF serves the SS, TT and FF views, and the timing models and the
constraints' arrivals are computed from it.

Checks
~~~~~~

``make handoff-check`` runs these checks, and lists every comparison that
fails before it fails itself.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - LEF against DEF
     - every DEF pin is in the LEF with the same direction, use, layers and
       shapes to the nanometre, there is no other pin, the size is the die's,
       the supply pins are on M9 alone, and every layer with a signal pin is
       obstructed
   * - GDS, netlists and SPEF
     - the GDS is the one sign-off reads, the simulation netlist is the
       physical one without its supply-only cells and equals the flow's final
       netlist (which ``make equivalence`` proves against the RTL), and
       every net of it with two or more pins has parasitics
   * - constraints against sign-off's
     - with the credit for shared clock buffers turned off, every port's
       setup and hold slack and the worst slacks agree within 0.2 ps in
       each mode and corner. With the credit, inputs and inner paths agree
       within 0.2 ps, and an output may only lose slack
   * - models against the routed block
     - in each mode and corner, the setup and hold slack of every data port,
       with the model in a wrapper, is within 2 ps of the routed block's
       under the same constraints without drivers

The largest difference between a model and the routed block was 0.71 ps
(``cfg_rx_ready`` setup, func SS) on run E and 1.1 ps (``cfg_tx_valid``
setup, func SS) on run I, where the model reads a delay between the points of
its load table. Inputs agreed within 0.02 ps.

Each check was seen to fail on a bad input. A LEF with one pin moved by
0.1 um and one direction changed, a simulation netlist without one output
buffer, and a func SS constraint file with the ingress budget 10 ps short
each failed their check, and the other checks passed. Models written without
the derate scaling failed at every output in all four model checks, too
optimistic by 12 to 34 ps. At TT they failed the same way, by 16 to 23 ps in
both modes. With the SS model in place of the func TT model and the shift SS
constraints in place of the shift TT ones, only those two TT checks failed
(at 2,802 and 4,833 comparisons).

Not built or not checked
~~~~~~~~~~~~~~~~~~~~~~~~

- The reset inputs are left out of the model check. Their bound in the
  constraints ignores the clock latency, which a model cannot express, so the
  model gives them a recovery arc against ``clk_fast`` instead.
- The top needs no input driver of its own for hold. The sign-off
  constraints assume a ``BUFx2_ASAP7_75t_R`` in front of every input, and
  the flow repairs hold both with and without it (layout notes, Hold at the
  inputs). ``make input-hold`` finds every input at +1.9 ps or more without
  drivers and +6.1 ps or more with them, in both modes at SS, TT and FF, and
  the least setup at SS is +41.6 ps (``ig_start[5]``), with the driver and
  the hand-off parasitics. Release 1.2's top had to drive every input from
  such a buffer or a slower one, and releases 1.3 and 1.4 met hold without
  it by a metal-only patch.
