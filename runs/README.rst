Runs
====

One row a layout run, newest last. Slack is at SS for setup and the worst
corner for hold, in ps. Overflow is global-route overflow (gcell edges over
capacity). DRC is the router's own marker count on the final database. Area is
the standard-cell area. The `releases page <releases.rst>`__ names each
release by its commit, with its runs and verdicts.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 3dd5a44 (working tree)
     - placed, ideal clocks
     - -1.3
     - -1.3
     - -11.9 (before the tree)
     -
     -
     - 8,997 synthesized
     - ``001-first-placement.rst``
   * - A
     - 3dd5a44
     - routed, first sign-off
     - +38
     - 0
     - -43.8 (mode shift)
     - 310 to 447
     - 790, then 0
     -
     - ``002-macro-pin-tracks.rst``
   * - B
     - 3dd5a44
     - routed (after two stopped tries at CTS)
     -
     -
     - -10.7 (mode shift)
     -
     -
     -
     - ``002-macro-pin-tracks.rst`` (last paragraph)
   * - C
     - 3dd5a44
     - ECO, second sign-off
     - +27.3
     - 0
     - +12.7
     - 23 edges over adjusted capacity, none over real capacity
     - 4
     - 11,375
     - ``003-first-full-signoff.rst``
   * - D
     - 3dd5a44
     - ECO with the router-marker step, whole sign-off
     - +22.0
     - 0
     - +11.8
     - none over real capacity
     - 0
     - 11,398
     - ``004-signoff-run-d.rst``
   * - E
     - 3dd5a44
     - whole flow again from synthesis with the scan-output budget, whole sign-off
     - +18.6
     - 0
     - +13.8
     - none over real capacity
     - 0
     - 11,372
     - ``005-signoff-run-e.rst``
   * - F
     - 3dd5a44
     - ECO, new power grid, sign-off ``--only ir``
     - +15.2 (flow)
     - 0
     - +13.1 (flow)
     - 162 over adjusted capacity
     - 0
     -
     - ``006-power-grid.rst``
   * - G
     - 3dd5a44
     - ECO, write-port regions over the slot channel (three tries)
     - +15.7 to +25.0 (flow)
     - 0
     - +10.0 to +10.4 (flow)
     - 1,765 to 2,476 over adjusted capacity
     - 0
     -
     - ``006-power-grid.rst``
   * - H
     - 3dd5a44
     - ECO, macro clock branches and delay cells on run E's grid, sign-off
       slack, clocks and electrical
     - +35.4
     - 0
     - +13.7
     -
     - 0
     - 11,068
     - ``007-hold.rst``
   * - I
     - 3dd5a44
     - grid, strip regions and clock branches together, whole sign-off
     - +16.8
     - 0
     - +13.5
     - 68 over adjusted capacity
     - 0
     - 11,122
     - ``008-signoff-runs-i-k.rst``
   * - J
     - 3dd5a44
     - whole ``make signoff`` from a clean clone; hand-off constraints missed
       at two egress outputs
     - +16.8
     - 0
     - +13.5
     - 68 over adjusted capacity
     - 0
     - 11,122
     - ``008-signoff-runs-i-k.rst``
   * - K
     - 3dd5a44
     - ECO to the tighter egress budget, whole ``make signoff`` from a clean
       clone, the release run
     - +16.8
     - 0
     - +13.5
     - 68 over adjusted capacity
     - 0
     - 11,122
     - ``008-signoff-runs-i-k.rst``
   * - L
     - 3dd5a44
     - the restated die-area limit, whole ``make signoff`` from a clean
       clone and the release run, both SIGNOFF PASS
     - +16.8
     - 0
     - +13.5
     - 68 over adjusted capacity
     - 0
     - 11,122
     - ``009-release-1.0.rst``
   * - M trials
     - 3dd5a44
     - eight trials on run K's netlist: margins (two settings), delay cells
       at global route, power recovery (stopped at global route), scan
       order, ingress branches, and both together before the ECO read its
       constraints after its wires (sign-off hold -0.1 ps at scan_in[4]);
       sign-off timing ran on four of them
     - +15.6 to +32.1
     - 0
     - -0.1 to +14.2
     -
     - 0
     -
     - ``010-hold-recovery.rst``
   * - M
     - 3dd5a44
     - hold margin from sign-off without padding, scan order by clock leaf,
       ingress clock branches; whole ``make signoff`` from a clean clone and
       the release run (release 1.1)
     - +30.0
     - 0
     - +3.2
     - 104 over adjusted capacity
     - 0
     - 10,799
     - ``010-hold-recovery.rst``
   * - N trials
     - 3dd5a44
     - spare cells placed right after detailed placement (clk_fast skew
       64.0 ps at SS, another tree); spare flop clocks left open (clock
       report failed); keep-out strips at every macro and wider moves out of
       keep-outs, judged at placement by the distance to the nearest group
     - +18.5 (flow)
     - 0
     - +5.2 (flow)
     -
     - 0
     -
     - ``011-spare-cells.rst``
   * - N
     - 3dd5a44
     - 140 spare groups placed at the end of the tree stage; whole ``make
       signoff`` from a clean clone and the release run (release 1.2)
     - +22.3
     - 0
     - +3.0
     - 94 over adjusted capacity
     - 0
     - 10,995
     - ``011-spare-cells.rst``
   * - O trials
     - 3dd5a44
     - three trials of the hold patch on run N's layout, judged by the
       input hold check and the frozen check: delay cells planned from the
       kit's tables (22 inputs missed setup at SS, up to -73.2 ps), a fitted
       model with inverter pairs (14 inputs unserved), and spare inputs as
       loads (a spare flop failed the frozen check)
     - -73.2 (inputs, own reading)
     -
     - -1.2 (inputs without drivers)
     -
     - 0
     - 10,995
     - ``012-hold-patch.rst``
   * - O
     - 3dd5a44
     - metal-only hold patch of run N's layout (94 inputs, 115 spares, 197
       nets routed again); whole ``make signoff`` from a clean clone and the
       release run (release 1.3)
     - +22.3
     - 0
     - +3.0
     - 94 over adjusted capacity (run N's global route)
     - 0
     - 10,995
     - ``012-hold-patch.rst``
   * - P
     - 3dd5a44
     - release 1.3's layout rebuilt byte for byte, with the hand-off views
       committed and judged by sign-off's rebuilt check; whole ``make
       signoff`` from a clean clone and the release run (release 1.4)
     - +22.3
     - 0
     - +3.0
     - 94 over adjusted capacity (run N's global route)
     - 0
     - 10,995
     - ``013-handoff-views.rst``
   * - Q trials
     - d1698ef
     - a trial netlist with every register-file port gated (sign-off power
       246.87 mW, flow only); the gated RTL with the port gates behind each
       macro buffer (clk_fast skew 114.3 ps at SS, insertion 399.9 ps), then
       on branches of their own (69.1 ps), judged by the clock report; the
       first ``make signoff`` of run Q's layout at ``151bc4e``, which failed
       the rebuilt check (no supply feed points written)
     - +27.5 (flow)
     - 0
     - +5.1 (flow)
     -
     - 0
     -
     - ``014-clock-gating.rst``
   * - Q
     - d1698ef
     - 113 clock gates, gated register-file pins one stage higher, frozen
       outline, hold repaired without the port drivers; whole ``make
       signoff`` from a clean clone and the release run (release 1.5, not
       signed off: 1,731 hold cells)
     - +28.3
     - 0
     - +2.3
     - 92 over adjusted capacity
     - 0
     - 10,953
     - ``014-clock-gating.rst``
   * - R trials
     - d1698ef
     - 18 trials of the clock branches and the hold repairs on run Q's
       placement, each judged after the tree's repair and at global route
       by the hold cells by endpoint class, setup and the clock report;
       three taken through the ECO (1,140, 1,139 and 991 hold cells)
     - +35.0 (global route, trial 18)
     - 0
     - +5.1 (flow, trial 18)
     - 44 over adjusted capacity (trial 18)
     - 0
     -
     - ``015-hold-cells.rst``
   * - R
     - d1698ef
     - branch drivers that move up a stage beside the trunk's driver, gate
       drivers, trunk and divider sizing, undriven modes to 1 ps; whole
       ``make signoff`` from a clean clone and the release run (release
       1.5, 991 hold cells)
     - +41.5
     - 0
     - +3.9
     - 44 over adjusted capacity
     - 0
     - 10,916
     - ``015-hold-cells.rst``
   * - S trials
     - d1698ef (patched by ``eco/rtl.patch``)
     - 8 trials of the lane-flag ECO on run R's final database, each judged
       by the new paths' slack in its own extraction, and a hold test at a
       45 ps margin
     - +25.4 (new paths, trial 8)
     - 0
     - +40.0 (new paths, FF, trial 8)
     - not reported (incremental global route)
     - 0
     - 10,916
     - ``016-lane-flags.rst``
   * - S
     - d1698ef (patched by ``eco/rtl.patch``)
     - lane error flags wired from 94 spares on release 1.5's layout; whole
       ``make signoff`` of both configurations from a clean clone and the
       release runs (release 1.6)
     - +31.5
     - 0
     - +3.8
     - not reported (incremental global route)
     - 0
     - 10,916
     - ``016-lane-flags.rst``
