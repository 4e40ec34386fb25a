Run R: hold cells at their causes on the gated layout (release 1.5)
=====================================================================

Run Q met every sign-off limit with the 113 clock gates of release 1.5, but
carried 1,731 hold cells. The bound on hold cells is at most 1,100 (``make
hold-report``): the earlier bound of about 978 left out what hold at the
inputs without the port drivers costs, which release 1.3 bought with 115
spares on top of 888 hold cells. This record reads the cells of run Q by the
endpoints they serve, gives the trials made against each cause, and the
layout that came of them, run R.

Run R is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``d5e5191``, in a checkout where the lock check applies, and the
release run on the same build at commit ``e182816``, which adds the
recorded figures and the clock table of the layout. They printed, in 30 minutes 46 seconds and 16 minutes 59
seconds:

.. code-block:: text

   SIGNOFF PASS sarawak_tam: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 11 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

Run R's layout carries 991 hold cells, within the bound of 1,100, and meets
every other figure of run Q (table below). Its final DEF (md5
``ad72f355...``) equals that of the working build from which the committed
hand-off views were written, so release 1.5 is signed off.

.. image:: pictures/placement_r.png
   :width: 500

The picture (``make picture-place``, run R) shows the placed cells with the
macros labelled by unit. The floorplan and the placement are run Q's, and
only the clock branches and the hold cells differ.

Causes in run Q
---------------

We traced every hold cell of run Q's final DEF to the port or register
that launches its path and the pin that captures it. The table gives the
counts by ``make hold-report``'s endpoint classes. A cell in front of an
input's port buffer counts under ports and logic, and 197 of run Q's 305
there sat on ``ig_data`` inputs, so run Q carried 907 cells on the ingress
inputs, against 553 in run N.

.. list-table:: Hold cells by endpoint class
   :header-rows: 1

   * - Endpoint
     - Run N (releases 1.2 to 1.4)
     - Run Q
     - Run R
   * - ingress registers, data input
     - 473
     - 710
     - 474
   * - register-file inputs
     - 173
     - 513
     - 171
   * - lane registers, data input
     - 112
     - 158
     - 151
   * - other registers
     - 10
     - 16
     - 65
   * - ports and logic
     - 94
     - 305
     - 89
   * - scan inputs of flops
     - 26
     - 29
     - 41
   * - total
     - 888
     - 1,731
     - 991

Three causes account for most of run Q's excess.

- Ingress. Each group of 40 ingress registers hangs on a branch whose
  driver sits on the trunk above its leaf and is chosen to land the group
  27 ps ahead of the mean at SS. In run Q even the fastest driver landed
  groups 7 to 12 only 3.4 to 17.9 ps ahead (run N: 23 to 27 ps), because
  the trunks above their leaves came late in the gated tree. Their inputs
  then took two or three delay cells each. On top of that, the repair in
  the modes without the port drivers worked to the flow's 5 ps margin, and
  after the repair in mode func alone it put 258 more cells on 252
  endpoints. Without the drivers an ``ig_data``
  input reads 1.9 to 8.5 ps less hold at FF (5.0 ps on average), so the
  margin alone asked for about one more cell on every input that the
  driven modes had left within 5 ps. The modes without drivers change only
  the edges at the inputs, so beyond the input paths they reach only what
  the inputs feed: 11 cells on ``cfg_rx_data`` paths and 13 on ``scan_in``
  paths in run Q, against 18 on ``scan_in`` paths in run N. Release 1.3's
  patch, by contrast, brought 94 inputs to +1.5 ps or more with no margin,
  on ingress branches that all led by 23 ps or more.
- Register-file inputs. A macro is clocked no earlier than 40 ps before the
  latest register at SS. In run Q the latest registers were a gated group
  (bank 0's read data, 19 ps after the mean at SS when the drivers were
  chosen and 30 ps once routed, against 14 and 13.5 ps for run N's latest),
  so the bound, and the macros with it, moved about 5 ps later against the
  mean, and several macros could not reach even that bound with their
  fastest driver (the checker-state memories of lanes 0 and 1 landed after
  the mean). The
  macro leads at FF are in the table below. Each lost picosecond costs a
  cell on many of a write port's 64 data inputs.
- Ports and logic. These were the ingress cells in front of the port
  buffers above, the new undriven-mode cells on ``cfg_rx_data`` and
  ``scan_in``, and 84 cells behind registers.

Trials
------

Each trial was judged after the tree's hold repair and at global route by
the hold cells by endpoint class, the setup slack at global route and the
clock report (placement estimate), before any detailed route. The numbers
are cells after the tree and after global route, with the biggest classes.

.. list-table:: Trials, after the tree's repair and at global route
   :header-rows: 1

   * - Trial
     - Change
     - After the tree
     - At global route
     - What it showed
   * - 1
     - macro and ingress drivers move up a stage where the fastest lands
       more than 5 ps late, each left where it stood; register
       gates on drivers no earlier than the mean
     - 1,772
     -
     - the ingress groups regained their lead, but every register landed
       9 ps later and the second repair put in 507 cells
   * - 2
     - a driver that moves up stands beside the cell whose input it shares;
       RVT and LVT macro drivers; gate drivers nearest the mean
     - 1,265 (ingress 735, register files 110, lanes 230)
     -
     - the macros regained their lead; clk_fast still 8 ps later, which
       the clk_div2 paths into the write-back registers paid for
   * - 3
     - trial 2 with one hold repair over every mode after the tree
     - 1,488 (ingress 983)
     -
     - dropped: the two repairs put in fewer cells
   * - 4
     - no driver on the top three stages, modes without drivers to 1 ps
     - 1,898 (ingress 1,107 by trace, register files 493)
     -
     - dropped: that rule stopped every move-up, which is what gave the
       leads
   * - 5
     - top two stages closed, modes without drivers to 1 ps
     - 1,085
     - 1,237 (ingress 501, register files 208, lanes 291, other 111);
       setup +8.7 ps
     - the 1 ps margin cut the second repair from 341 to 25 cells
   * - 6
     - trial 5 with the gate drivers kept below the upper trunks
     - 1,085
     - 1,237
     - no gate driver had moved up, so nothing changed
   * - 7
     - a buffer in front of the clk_div2 gate (22 ps later)
     - 1,707
     - 1,847 (lanes 899)
     - dropped: the clk_fast paths into clk_div2 lost what the others gained
   * - 8
     - the drivers of the loaded upper trunks sized for the mean of every
       register
     -
     - 1,470 (ingress 658)
     - dropped: the mean hardly moved, the loaded trunk's registers did not
       come back
   * - 9
     - the divided clocks' first buffers sized to follow clk_fast's mean
     - 972
     - 1,158 (lanes 210, other 120); setup +9.2 ps
     - kept
   * - 10
     - trial 9 without the register-gate drivers
     -
     - 1,190 (register files 270)
     - the gate drivers are worth 32 cells, kept
   * - 11
     - delay cells in the hold repair after global route
     - 972
     - 1,125 (global route's share 186 to 153)
     - kept
   * - 12
     - the tree builder's skew bound 25 ps in place of 40
     - over 3,100 in the first repair
     -
     - stopped: a different tree, clk_div2 27 ps later
   * - 13
     - the drivers of the loaded upper trunks sized for their own
       registers; from here on the ECO's hold repair may use delay cells
     - 1,000
     - 1,081 (register files 204, lanes 214); setup +21.2 ps; routed and
       through the ECO: 1,140
     - the ECO added 59, on shift-mode and undriven-input misses
   * - 14
     - macro buffer chosen with its driver; repair after global route in
       every mode
     - 990
     - 1,257 (global route's share 267, ingress 598)
     - dropped the repair in every mode after global route
   * - 15
     - trial 14 without that repair
     -
     - 1,106; through the ECO 1,139 (ECO 33)
     - the buffer choice lost 35 register-file cells, dropped
   * - 16
     - every trunk down to five stages with 200 registers or more sized
       toward the mean
     - 1,286 (second repair 349)
     -
     - stopped: no size moved the late trunks (14.5 and 18.2 ps after the
       mean whatever the size), so the lateness is in their wires
   * - 17
     - trial 13 again, from the same scripts
     - 1,000
     - 1,081; through the ECO 1,140
     - reproduced trial 13 cell for cell
   * - 18
     - a driver that moves up stands beside the driver of the trunk it
       joins, not beside the far load it shadows
     - 848
     - 963 (register files 169, lanes 151, other 61); setup +35.0 ps;
       clk_fast skew 49.8 / 39.3 ps (SS / FF, estimate)
     - run R's layout

Layout of run R
---------------

Run R's layout is trial 18: the netlist, floorplan and placement of run Q,
with these changes after the tree (``cts.tcl``, ``ingress_clock.tcl``,
``global_route.tcl``, ``eco.tcl``, ``modes.tcl``).

- A macro or ingress branch whose fastest driver lands it more than 5 ps
  after its bound moves up the tree one buffer stage, twice at most, as long
  as some driver still keeps to the bound there. The drivers come in RVT and
  LVT of each size for finer steps. No driver joins the two stages below
  the root mux, and a driver that moves up stands beside the driver of the
  trunk it joins, so that its input loads that trunk at its source. 15
  macro branches and 11 ingress groups moved up one stage.
- A register gate whose registers land more than 5 ps after the mean gets a
  driver of its own on the trunk above its leaf, the one that lands them
  nearest the mean. 19 gates took one, and 19 others stayed on their leaf,
  where no driver did better.
- The driver of each upper trunk that carries branch drivers is sized again
  so that its registers stand against the mean as the builder put them, and
  the first buffer behind each divider gate so that clk_div2 and clk_div4
  follow clk_fast's mean.
- The modes without the port drivers are repaired to 1 ps, and the hold
  repairs after global route and in the ECO may use the delay cells.

The ingress groups lead the mean by 15.4 to 26.9 ps at SS before routing
(run Q: 3.4 to 26.9 ps). The macro pins arrive
19.5 ps before the registers' mean at SS and 16.9 ps at FF (run Q: 11.3 and
8.8 ps). The write clocks' leads on their launching registers at FF,
from ``make macro-leads`` on each final layout:

.. list-table:: Lead of each register-file write clock on its launching registers at FF (ps, mean over its inputs)
   :header-rows: 1

   * - Register file
     - Inputs
     - Run N
     - Run Q
     - Run R
     - Run R, worst hold
   * - ``g_lane[0].u_lane/u_chkstate/u_macro``
     - 47
     - 10.4
     - 6.8
     - 16.6
     - +27.4
   * - ``g_lane[1].u_lane/u_chkstate/u_macro``
     - 47
     - 6.2
     - -14.7
     - -0.1
     - +29.6
   * - ``g_lane[2].u_lane/u_chkstate/u_macro``
     - 47
     - 11.3
     - 5.9
     - 19.6
     - +26.2
   * - ``g_lane[3].u_lane/u_chkstate/u_macro``
     - 47
     - 10.8
     - 8.9
     - 12.4
     - +20.8
   * - ``g_lane[4].u_lane/u_chkstate/u_macro``
     - 47
     - 5.9
     - 2.1
     - 24.2
     - +24.0
   * - ``g_lane[5].u_lane/u_chkstate/u_macro``
     - 47
     - 9.7
     - 4.0
     - 24.3
     - +25.1
   * - ``g_pair[0].u_errcount/u_errram/u_macro``
     - 71
     - 10.9
     - 6.5
     - 22.7
     - +29.1
   * - ``g_pair[1].u_errcount/u_errram/u_macro``
     - 71
     - 13.3
     - 11.2
     - 21.0
     - +22.0
   * - ``g_pair[2].u_errcount/u_errram/u_macro``
     - 71
     - 11.6
     - 7.0
     - 20.4
     - +24.5
   * - ``u_generator/g_state[0].u_genstate/u_macro``
     - 131
     - 12.3
     - 24.0
     - 15.1
     - +16.6
   * - ``u_generator/g_state[1].u_genstate/u_macro``
     - 131
     - 11.0
     - 24.5
     - 28.9
     - +30.2
   * - ``u_generator/g_state[2].u_genstate/u_macro``
     - 131
     - 15.1
     - 24.3
     - 15.2
     - +30.6
   * - ``u_generator/g_state[3].u_genstate/u_macro``
     - 131
     - 13.3
     - 2.4
     - 27.1
     - +25.6
   * - ``u_generator/u_submap/u_macro``
     - 135
     - 15.8
     - 20.8
     - 22.7
     - +43.2
   * - ``u_tap/g_bank[0].u_bank/u_ram/u_macro``
     - 71
     - 11.8
     - 15.5
     - 21.2
     - +18.5
   * - ``u_tap/g_bank[1].u_bank/u_ram/u_macro``
     - 71
     - 14.7
     - 2.3
     - 22.1
     - +18.9
   * - ``u_tap/g_bank[2].u_bank/u_ram/u_macro``
     - 71
     - 12.8
     - 6.3
     - 17.9
     - +17.8
   * - ``u_tap/g_bank[3].u_bank/u_ram/u_macro``
     - 71
     - 12.7
     - 9.8
     - 8.4
     - +13.9
   * - ``u_tap/g_bank[4].u_bank/u_ram/u_macro``
     - 71
     - 13.0
     - 17.6
     - 27.0
     - +22.1
   * - ``u_tap/g_bank[5].u_bank/u_ram/u_macro``
     - 71
     - 20.0
     - 16.3
     - 26.7
     - +21.6
   * - ``u_tap/g_bank[6].u_bank/u_ram/u_macro``
     - 71
     - 15.6
     - 7.7
     - 24.7
     - +19.8
   * - ``u_tap/g_bank[7].u_bank/u_ram/u_macro``
     - 71
     - 16.4
     - 10.4
     - 13.8
     - +13.0
   * - ``u_tap/u_map_page0/u_macro``
     - 67
     - 17.1
     - 25.7
     - 28.6
     - +33.0
   * - ``u_tap/u_map_page1/u_macro``
     - 67
     - 14.0
     - 22.4
     - 23.9
     - +39.1

Figures
-------

.. list-table:: Run R against run Q
   :header-rows: 1

   * - Figure
     - Run Q
     - Run R
     - Limit
   * - hold cells (``make hold-report``)
     - 1,731
     - 991 (848 after the tree, 115 at global route, 28 in the ECO)
     - at most 1,100, met
   * - setup, SS (sign-off)
     - +28.3 ps
     - +41.5 ps
     - at least 0, met
   * - hold, worst corner (sign-off, FF, both modes)
     - +2.3 ps
     - +3.9 ps
     - at least 0, met
   * - clk_fast insertion at SS
     - 281.9 to 336.8 ps
     - 276.3 to 333.7 ps
     - at most 380 ps, met
   * - clk_div2, clk_div4 insertion at SS
     - 292.7 to 308.7, 305.2 to 314.8 ps
     - 300.4 to 315.2, 313.0 to 320.3 ps
     - at most 450 ps, met
   * - skew SS / FF: clk_fast, clk_div2, clk_div4
     - 54.8 / 51.8, 16.0 / 14.4, 9.6 / 6.4 ps
     - 57.4 / 41.2, 14.7 / 13.6, 7.3 / 5.0 ps
     - at most 60 ps, met
   * - worst crossing
     - 33.4 ps (FF)
     - 22.1 ps (FF)
     - at most 60 ps, met
   * - macro pins against the registers' mean, SS / FF
     - 11.3 / 8.8 ps ahead
     - 19.5 / 16.9 ps ahead
     -
   * - input hold without the drivers / with them (``make input-hold``)
     - +5.1 / +7.7 ps
     - +1.9 / +6.1 ps
     - at least 0, met
   * - input setup at SS with the drivers
     - +23.9 ps
     - +41.6 ps
     - at least 0, met
   * - power at the bench workload, TT
     - 240.72 mW
     - 240.94 mW
     - at most 255 mW, met
   * - cell area
     - 10,953.2 um2
     - 10,915.6 um2
     - at most 11,214.6 um2, met
   * - static IR drop VDD / VSS
     - 1.71 / 2.40%
     - 1.71 / 2.39%
     - at most 3%, met
   * - SLVT cells
     - 0%
     - 0% of 66,315
     - at most 25%, met
   * - spare cells
     - 2,245, all free
     - 2,245, all free
     - every spare free, met
   * - placed cells, wire length
     - 68,417, 575,818 um
     - 67,856, 567,604 um
     -
   * - bench latency, lane rate, mutants
     - 4 cycles, 99.53 Gb/s, 29 of 30 and 18 of 20
     - the same
     - 6 cycles, 99.5 Gb/s, 85% and 70%, met

The clock, input and spare figures come from the own checks of run R, and the
rest from its sign-off. The outline is the frozen one, and the die-area goal
and the hand-off constraints check (``make handoff-check``) passed.

Recorded figures. ``--record`` moved five figures, for these reasons.

- ``power_mw`` 240.723 to 240.939: the new branch drivers and the sized
  trunk buffers raised the cells' clock power from 10.31 to 10.75 mW, and 740
  fewer hold cells lowered the combinational power from 13.58 to 13.33 mW.
  The register files went from 188.39 to 188.38 mW.
- ``setup_slack_ns`` 0.028317 to 0.041487 and ``hold_slack_ns`` 0.002286 to
  0.003865: a new tree and fewer hold cells, so a new worst path for each
  (``g_pair[1].u_errcount/write_data[21]`` for setup at SS, a generator-state
  write input for hold at FF).
- ``cell_area_um2`` 10,953.2 to 10,915.6 and ``wire_length_um`` 575,818 to
  567,604: 740 fewer hold cells, against 19 gate drivers and the drivers
  that moved up.

Not done, or open
-----------------

- ``make hold-margin`` on run R's layout: the ECO reads hold at most 6.6 ps
  above sign-off at FF (99% within 4.1 ps), more than its 5 ps margin, so an
  endpoint left at exactly 5 ps could read -1.6 ps at sign-off. Sign-off's
  least hold is +3.9 ps. The margin was not raised, since that moves the
  layout. The script first stopped on ``tp_data[72]``, an output whose hold
  sign-off lists apart from the registers', and now reads both.
- clk_fast's skew at SS is 57.4 ps, 2.6 ps under the limit. It is set by
  the macro branches, which stand up to 40 ps before the latest register,
  and by the registers below one trunk (``clknet_leaf_4``), which land about
  15 ps after the mean whatever size its driver takes (trial 16). Their
  wiring was not studied further.
- Without the drivers the inputs are repaired to 1 ps, and the least reads
  +1.9 ps (``ig_data[375]``, shift FF).
- The repair after global route times mode func alone, so the ECO still
  repairs what routing costs the modes shift and undriven (28 cells in run
  R). Repairing them at global route made that step add 267 cells in
  trial 14, against 81 in trial 13.
- 19 register gates land 5 to 12 ps after the mean and stay on their leaf,
  since no driver on the trunk above lands them nearer.
- The trials' clock reports read the placement estimate on the global-route
  database, not extracted wires. Trials 1 to 4, 12 and 16 were judged
  after the tree alone, since their cell counts there ruled them out, and
  trials 1 and 4 were counted by tracing each cell's path rather than by
  ``make hold-report``'s classes.
