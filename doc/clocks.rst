Sarawak-TAM clocks
==================

Sarawak-TAM has one clock pin for normal operation, ``clk_fast`` at
1,555.2 MHz. The block makes clk_div2 and clk_div4 itself, with two
integrated clock gates (ICG) fed from the clk_fast tree, and a phase counter
on clk_fast decides which clk_fast pulses each gate lets through. Another 113
gates stop clk_fast at register-file ports and register groups in the cycles
in which they have nothing to load. In mode ``shift`` the root mux selects
``scan_clk`` and ``test_mode`` holds every gate open, so the same trees carry
scan_clk to every flop and register-file clock pin. This page shows how the
trees, the dividers and the gates were built, the insertion and skew that the
routed layout reaches, and the simulation that shows the dividers keep their
phase.

Trees
-----

The specification caps the insertion from the pin, the divider included, and
the skew within a domain and between the ends of every crossing. The table
below gives each cap. The crossings between clk_fast and the divided clocks
are timed in one clk_fast cycle, so the divided trees have to land on
clk_fast's, not merely stay under their own cap.

clk_fast passes a port buffer and the root mux, which the kit builds as one
complex gate, and then a tree of large LVT buffers (BUFx8 to BUFx24). The
tree builder estimates clock wires on M5 (``clock_tree.tcl``), because the
tree is routed on M4 and above and the platform's default resistance would
make it add buffers that it does not need. Its skew bound of 40 ps and its
slew limit are in the tool settings. A clk_fast flop sits about five
buffers below the root mux.

The two divider gates are sinks of the clk_fast tree, and each divided tree is
built below its gate. In run O the builder put the gate of the large clk_div2
tree (4,363 flops) two buffers below the root mux and the gate of the small
clk_div4 tree (178 flops) one buffer deeper. With about three and two buffers
below the gates, both divided trees land within a few picoseconds of
clk_fast's mean, as the table below shows. The branch drivers described below
load clk_fast's trunks, which the divided clocks do not pass, and make
clk_fast's registers a few picoseconds later (4 to 7 ps at SS in the trials
of run record 015), so
``cts.tcl`` then sizes the first buffer behind each gate (BUFx8 to BUFx24,
RVT or LVT) to move each divided clock by as much. Without that, the 577
paths from the clk_div2 checkers into clk_fast's write-back registers each
needed a hold cell for the difference. Seen from the pin at SS, the
clk_div2 gate output switches about 160 ps after the pin and the clk_div4 gate
output about 230 ps after it.

The 96 register-group gates are cells of the netlist, placed like any other
cell, and the builder treats them as it treats the divider gates: each gate
is a sink of the clk_fast tree, and the flops behind it get a tree of their
own below it. A register behind a gate is thus one gate deeper than its
neighbours, and the clock table counts it with the rest of its domain. The
builder does not always make up for that depth: in run Q the 64 read-data
registers of slot memory 0 landed 30 ps after the mean at SS and were the
latest of the domain. After the macro branches are built, ``cts.tcl`` gives
every register gate whose registers land more than 5 ps after the mean a
driver of its own on the trunk above its leaf (RVT or LVT, BUFx2 to BUFx6f),
the one that lands them nearest the mean, and leaves a gate on its leaf
where none does better.

The 24 register files have 48 clock pins, and their inputs need 50 ps of hold
at every corner. 17 of the pins sit behind a port gate, which the wrapper puts
in front of the pin. ``clock_tree.tcl`` takes the clock pins off the clock
nets before the tree is built, so that the builder does not give them a tree
of their own. For a gated pin it takes the gate's clock input off instead, so
the gate stays with its pin. Once the register tree stands, ``cts.tcl`` gives
each macro's ungated pins a branch that starts one level above its nearest
leaf: a small driver on the trunk beside the driver of that leaf's feed, and
a BUFx12f beside the clock pins. A branch starts only above a leaf whose two
stages above it are buffers, on the register tree itself and never behind a
register gate. Each gated pin gets a branch of its own that starts one
buffer stage higher, to make up for the gate's delay: a driver, the gate,
moved beside the pin, and a BUFx6f between the gate and
the pin, because the ICGx1 alone would give the macro pin an edge of about
320 ps at SS. Our first layout hung the gate on the macro's BUFx12f
instead, and that extra stage put the slot memories' read clocks up to 67 ps
after the latest flop at SS (114 ps of clk_fast skew). The gates and the
buffers are dont_touch, so that later repair leaves the branches as they are.

The branch skips a leaf stage, so the macro is clocked ahead of the flops
that launch into it. Each driver's cell (RVT or LVT, BUFx2 to BUFx6f) is
chosen at that point so that the branch's earliest pin lands as early as
possible but no more than 40 ps before the latest flop at SS, which keeps
the domain's skew, macros included, under 60 ps. A gated pin lands later
than an ungated pin by about the delay of its gate. Where even the fastest
driver lands the branch more than 5 ps after that bound, the driver moves up
the tree one buffer stage, twice at most, as long as some cell still keeps to
the bound there. A driver that moves up stands beside the driver of the
trunk it joins, so that its input loads that trunk at its source, and no
driver joins the two stages below the root mux, which feed every register.
In a trial with the drivers beside the trunk's far loads, 35 of them on one
trunk put its 1,401 registers 14.5 ps after the mean. The driver of an upper
trunk that carries branch drivers is then sized again (BUFx12f to BUFx24) so
that its registers stand against the mean as the builder put them. The table
shows the macro pins apart: on release 1.5's layout they arrive 19.5 ps
before the registers' mean at SS and 16.9 ps before it at FF (run Q: 11.3
and 8.8 ps, run O, without port gates: 19 and 12 ps). Run record 015 gives
each write clock's lead on its launching registers at FF (``make
macro-leads``), and run record 007 the hold cells that the branches saved.

The 512 ingress capture registers, which the ``ig_*`` ports reach through
buffers alone, get branches of the same kind. Their ports' minimum input
delay counts from the early arrival at the budget's reference register, while
each capture register counts its own late arrival, and the derates put about
60 ps between the two at SS. On the register tree that cost two to four hold
cells on every input. ``ingress_clock.tcl`` cuts the registers into 13 groups
of about 40 along the west edge and gives each group a driver on the trunk
above the leaf that clocked most of it and a BUFx12f at the group's centre.
The driver (RVT or LVT, BUFx2 to BUFx6f) is chosen so that the group's
earliest register lands as close to 27 ps ahead of the registers' mean at SS
as it can, never earlier, and moves up the tree as a macro's does where even
the fastest lands the group late. In run Q, where they could not move up,
groups 7 to 12 led by 3.4 to 17.9 ps, and their inputs took two or three
delay cells each. Sign-off holds every register on a port path within 5% of
the period (32.15 ps) of the mean, so 27 ps leaves room for what routing
adds. At FF the lead is about half as large, and one delay cell an input
remains.

Scan chains are stitched after the first placement, before there is a tree,
so a chain passed from leaf to leaf about one hop in five. The derates then
cost such a hop the early-to-late spread of the clock path below the point
where the two flops' paths part, about 6 ps between sibling leaves and 10 to
16 ps between leaves that part higher up, and most of those hops needed hold
cells. Once the tree stands, ``scan_order.tcl`` orders each chain again. Each
run of flops between ports and lockup latches keeps its flops and its first
and last flop, the flops are grouped by leaf, and the groups are ordered by
wire length plus 10 um for every ps of estimated loss above 4 ps. The chain
lists are written again for the scan shift simulation.

Insertion and skew
------------------

``make clock-report`` reads the final database (the ECO variant) in four
sessions, one for each mode and corner, since a generated clock's latency
mixes the corners when both are loaded. Each session extracts the wires and
reads every flop, latch and macro clock pin that a clock reaches, through
the gates as well. Insertion is the mean of the early and late arrival of
the rising clock edge with the derates taken off. A crossing's figure is the
insertion at the capturing clock pin less that at the launching one, over
every timed path between the two clocks, and the table gives the pair with
the largest difference. Paths that start or end at a port have only one clock
pin, so they are counted apart. The target fails when a figure is over its
cap, and ``make signoff`` runs it. ``make clock-table CLOCK_RUN="run X"``
writes the same table into this folder.

.. include:: clock_table.rst

On release 1.5's layout the worst crossing is 22.1 ps at FF (18.6 ps at SS),
from the clk_div2 register
``g_lane[0].u_lane/u_checker/g_slot[1].result_row[10]`` into the clk_fast
register ``g_lane[0].u_lane/write_data[10]`` (run Q: 33.4 ps at FF, on the
same pair). scan_clk has no insertion cap, and its skew over all its sinks is
57.4 ps at SS, the same as that of clk_fast. In run O, before the gates, the
worst crossing was 24.2 ps, from the clk_div2 lockup latch at the end of
scan chain 15 into the clk_div4 reset synchronizer, and both skews were 42.6
ps, set by the early ingress and macro branches (run K, before the ingress
branches: 28 ps).

Dividers
--------

The phase counter runs 0 to 3 on clk_fast. Each gate enable is registered
from the counter's next state, so it changes just after a clk_fast rising edge
and is steady through the following high level. The ICG latches the enable
while the clock is low, so every pulse that it passes is a whole clk_fast
high level and a gate can never cut one short. clk_div2 passes the pulses at
which the counter enters 0 or 2, and clk_div4 the one at which it enters 0.

A ``div_sync`` rising edge first sampled at clk_fast edge t reaches the
counter through a fixed pipeline, and both divided clocks rise at edge t + 8.
Outside reset the counter does not jump. It pauses for as many cycles as it
is ahead (0 to 3), with both enables low, so a realignment only drops pulses
and stretches a low level. While all three resets are asserted, the same
pulse loads the counter directly.

Clock gates
-----------

Every gate, the divider's two included, is the kit's ICGx1 behind
``tam_clock_gate``, so each passes whole clk_fast pulses or none, as the
dividers do. The 17 port gates take the register that already drives the
port's enable pin, a full cycle ahead of the edge, and the 96 register-group
gates take the group's load condition or a narrower one, from registers
through at most three gates. The unit page (Sarawak-TAM unit boundaries,
Memory wrappers and Register clock gates) lists every gate with its enable.
The timing checks each enable at its gate as it checks a register's data
input.

``test_mode`` drives the test enable of every gate. In mode ``shift`` it is
high, so every gate is open whatever its enable. The enables come from scan
flops and change with every shift, and a gate that followed them would drop
scan_clk pulses and break its chain. With every gate open, each chain shifts,
and the register files are clocked in every scan_clk cycle, as before the
gates. ``scan_en`` could open them instead, so that capture cycles would
exercise the enables, but no capture cycle is timed, and ``test_mode`` keeps
the gates off the ``scan_en`` tree. In mode func the constraints hold
``test_mode`` low by case analysis, so the timing sees every gate follow its
enable.

A gate held open changes power alone, because every enable is its group's load
condition, or a narrower one for registers that are read only under it, and a
register file does nothing on an edge where its port enable is low. A gate
that stays closed where it should open loses loads, which the verification
page (Mutants) shows with a stuck enable.

Divider simulation
------------------

One checker (``tests/divider/divider_check.sv``) serves the RTL and the
netlist. It numbers the rising edges of a clk_fast reference and gives every
divided edge the number of the nearest one. After each sync pulse it checks
the phase, the pause rules and that both clocks rise at edge t + 8, and it
records the shortest high and low level of each divided clock and how far its
rising edges stand from clk_fast's. A high level must be half a clk_fast
period (321.5 ps), and outside a load under reset a low level must be at least
964.5 ps for clk_div2 and 2,250.5 ps for clk_div4. The RTL allows 0.05 ps on
each figure. The netlist allows 20 ps on a level, for the trees' unequal rise
and fall delays, and 60 ps between a divided rising edge and clk_fast's, the
cap between the ends of a crossing.

``make divider-sim`` runs the RTL of the clock unit with 17 sync pulses: at
power-on, at each of the four phase offsets outside reset, with a single
domain in reset, and as direct loads under all three resets. It then checks
mode shift and the ticks for the clk_fast logic.

``make divider-netlist-sim`` runs the routed netlist, the whole block driven
from its pins, for 410 clk_fast cycles at SS and again at FF. The
delays come from SDF written from the routed database with the same
extraction as the clock table, using the mean of early and late delays. The
kit's cell models carry the timing checks, and a violation would make the
flop's output unknown. The bench watches one flop of each domain, the one
nearest its domain's mean arrival, and the two gate outputs. It gives eight
sync pulses: a load at power-on, a pause from each of the four offsets, and
loads from the three other offsets. Inputs change a quarter period after the
watched clk_fast edge. Both benches pass on run O's netlist, whose figures
the table and the log below give.

.. list-table:: Divider simulations of run O, shortest levels and worst rising-edge offset (ps)
   :header-rows: 1

   * - Run
     - Watched at
     - clk_div2 high / low
     - clk_div4 high / low
     - clk_div2 / clk_div4 offset from clk_fast
   * - RTL
     - gate outputs
     - 321.5 / 964.5
     - 321.5 / 2,250.5
     - 0.0 / 0.0
   * - netlist, SS
     - flops
     - 316.5 / 969.5
     - 324.7 / 2,247.3
     - 8.4 / 6.2
   * - netlist, SS
     - gate outputs
     - 316.3 / 969.7
     - 323.9 / 2,248.1
     - not judged
   * - netlist, FF
     - flops
     - 319.6 / 966.4
     - 319.0 / 2,253.0
     - 6.4 / 9.3
   * - netlist, FF
     - gate outputs
     - 316.2 / 969.8
     - 317.8 / 2,254.2
     - not judged

At the gate outputs only the levels and the phase are judged, because the two
gates sit at different depths of the clk_fast tree. The netlist run at SS
prints, in part:

.. code-block:: text

   sink: sync first sampled at edge 11 (load, offset 0), both clocks rose at edge 19
   sink: sync first sampled at edge 92 (pause, offset 1), both clocks rose at edge 100
   sink: sync first sampled at edge 114 (pause, offset 2), both clocks rose at edge 122
   sink: sync first sampled at edge 137 (pause, offset 3), both clocks rose at edge 145
   sink: sync first sampled at edge 161 (pause, offset 0), both clocks rose at edge 169
   sink: sync first sampled at edge 194 (load, offset 1), both clocks rose at edge 202
   sink: sync first sampled at edge 264 (load, offset 2), both clocks rose at edge 272
   sink: sync first sampled at edge 335 (load, offset 3), both clocks rose at edge 343
   FIGURE delay_from_port_ps clk_fast_sink 319.7 clk_div2_gate 162.7 clk_div2_sink 311.3 clk_div4_gate 227.5 clk_div4_sink 313.5
   FIGURE clk_div2 sink rising_edges 183 high_min_ps 316.5 high_max_ps 316.5 low_min_ps 969.5 align_worst_ps 8.4
   FIGURE clk_div4 sink rising_edges 90 high_min_ps 324.7 high_max_ps 324.7 low_min_ps 2247.3 align_worst_ps 6.2
   DIVIDER PASS

.. figure:: ../runs/pictures/divider_netlist.png
   :width: 640

   Run O's routed netlist at SS around the fourth sync pulse, which finds the
   counter three cycles ahead. Both divided clocks pause and rise again with
   clk_fast at its flop (dotted lines) at edge 145. Drawn by ``make
   divider-picture`` from the simulation's VCD.

Both benches were seen to fail on a bad input. The RTL bench failed on a
clock gate without its latch, which gave 0 ps high pulses. The netlist bench
failed on a copy of the netlist in which the clk_div2 gate took clk_div4's
enable.

The netlist is not run in mode shift or with a single domain in reset, which
only the RTL run covers. Only one flop of each domain is watched, so the
spread over all sinks is left to the clock table. The simulator loosens some
timing checks with negative limits, and the register files' checks only
report, so setup and hold stay with the timing sign-off.
