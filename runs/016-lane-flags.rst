Run S: lane error flags as a metal-only ECO on release 1.5 (release 1.6)
========================================================================

Release 1.6 gives the status word one sticky error flag per tap lane, so one
STATUS_READ names the lanes that saw bit errors since the last clear
(interface specification, Status word). The masks of release 1.5 (commit
``e182816``) are taken as made, so the change is wired in metal from the
spare cells of its base layers. The released RTL, bench and scripts stay as
they are and ``make`` rebuilds release 1.5's database byte for byte (final
DEF md5 ``ad72f355...``). The RTL, model and bench change is a set of
patches in ``eco/``, the ECO is a script on that database
(``eco/lane_flags.tcl``, the flow variant ``flags``), and the ECO has a
sign-off configuration of its own (``signoff/sarawak_tam_eco.toml``) with
release 1.5's limits and a frozen table.

Run S is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``ab70f7e``, in a checkout where the lock check applies. It rebuilt
release 1.5's final DEF byte for byte (md5 ``ad72f355...``) and the ECO's
(md5 ``a269af89...``, the same as every earlier build of it), ran the own
checks and signed off release 1.5's configuration in 41 minutes. Its run of
the ECO's configuration was stopped, since CI on that commit had failed the
ECO's mutants on the bench at TAP_LANES 8 (see Not done, or open). At commit
``63a74d6``, which made that bench an own check, the own checks (7 minutes)
and the ECO's configuration (28 minutes) ran again on the same build. The
release runs on that build at commit ``a52edd1``, which adds the recorded
figures, the clock table and the pictures, printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      15 of 15 items passed, 14 s
   PASS  frozen       8 of 8 items passed, 257 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarawak_tam_eco: 31 passed; not applicable: antenna, levels, faults

make signoff had printed, for the same two configurations:

.. code-block:: text

   SIGNOFF PASS sarawak_tam: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS sarawak_tam_eco: 30 passed; not applicable: antenna, levels, faults, record

The two release runs ran side by side on 7 threads each, in 23 minutes 34
seconds and 31 minutes 23 seconds.

So release 1.6 is signed off at commit ``a52edd1``, and release 1.5's
configuration passes on the same build.

The change
----------

Per lane, seven NAND and NOR cells make "any error in this pass" from the
inverted outputs of the lane's seven ``pass_errors`` registers, an AO22 makes
the flag's next value from the pair's pass strobe while clk_fast is ready and
from the flag held while no clear comes, and a plain spare flop holds it.
Both terms carry ``fast_ready``, so the flag is held clear while clk_fast is
not ready (E1). A buffered inverter takes the flag to the command unit. There
the status bit's data term (the count reply, selected while a result is
taken) is inverted by a cell of its own, and the flag term joins it ahead of
that inverter by two NAND2 cells, which then drive the data term in the
inverter's place. The flag term carries the command unit's own "status word
taken" net, gated with ``test_mode`` (E3). Shared cells make the keep term
(``fast_ready`` and no clear) and the pairs' ready strobes, each with a
BUFx6f to reach the lanes.

A STATUS_READ reply carries status bits 29 to 0 alone, so the bits that the
plan gave lanes 4 and 5 (30 and 31) would never have reached the fabric.
Lanes 4 and 5 take bits 11 and 12 of the zero field instead, and lanes 0 to
3 bits 26 to 29 as planned.

The script finds every net that it needs by its logic function, from the
cells' Liberty functions back to named registers and ports: ``fast_ready``
and its complement from the sweep and reset registers and ``test_mode``, the
command unit's "status word taken" (state ANSWER of a command not refused)
from its state and refused registers, and a buffered copy of ``test_mode``.
Each patch cell takes the nearest free spare of its kind to the cell it
drives, each flop's clock is the ungated clk_fast leaf with a register
nearest to it, and only the changed nets are routed again (global route in
incremental mode, their wires destroyed, detailed route, the router's last
markers mended). The new paths are then timed in both modes at both corners,
and an endpoint under the hold margin would get a spare delay cell in front
of it.

.. image:: pictures/placement_s.png
   :width: 500

The picture (``make picture-place``, run S) shows the placed cells with the
macros labelled by unit, the free spares in orange and the 22 logic groups
whose spares the flags use in green.

Spares used
-----------

The patch list (``lane_flags_patch.tsv`` in the flow variant's results,
which ``make spare-report`` reads) names 94 spares from 22 of the 110 logic
groups, 8.1 um2 in all. Each spare stands a median 2.1 um and at most 19.5 um
from the cell that it drives, or for the merges from the status bit's AND-OR
cell. The other 2,010 spares and the 141 tie cells are as release 1.5 left
them, each spare input tied and each output open, which the report checks.

.. list-table:: Spares used
   :header-rows: 1

   * - Kind
     - Cells
     - Use
   * - NAND2
     - 37
     - 24 in the lanes' error OR, 12 in the merges, 1 in the keep term
   * - NOR2
     - 22
     - 12 in the lanes' error OR, 6 hold terms, 3 pair strobes, 1 "taken"
       term
   * - INV
     - 12
     - 6 "any error", 6 flag inverters
   * - BUFx6f
     - 11
     - 6 flag drivers, 3 pair strobes, the keep term and the "taken" term
   * - AO22
     - 6
     - the flags' next values
   * - DFFHQNx1
     - 6
     - the flags

No delay cell was used. The six inverters of the status bits' count terms
(``_060448_``, ``_060451_``, ``_060496_``, ``_060499_``, ``_060502_`` and
``_060505_``) stay in place with no load, and they and the 94 spares are not
tested by scan.

Trials
------

Each trial ran the ECO stage on release 1.5's final database (about 2
minutes), and was judged by the new paths' slack from the ECO's own
extraction before any sign-off run.

.. list-table:: Trials of the ECO script
   :header-rows: 1

   * - Trial
     - Change
     - Worst new-path setup, SS (ECO's extraction)
     - Cause found, and the next change
   * - 1
     - first script
     - stopped: no net carries ``fast_ready``
     - the function search stopped six cells back, and ``fast_ready`` lies
       ten cells behind the reset stage (its test-mode buffers): twelve
   * - 2
     - first wiring, nearest spare of each kind to the lane's registers
     - -572.8 ps (lane 2's flop)
     - the shared keep term, a NAND2xp5, drove six lanes across the die
       (38 fF, 867 ps slew), and the flop took ``clknet_leaf_9``, an upper
       trunk net that clocked it at 185 ps at SS, where the leaves land 276
       to 334 ps: a BUFx6f after each shared term, and the leaf with the
       nearest register that it clocks directly
   * - 3
     - shared terms buffered, flops on true leaves
     - -203.5 ps (status bit 12)
     - the "taken" term, a NOR2xp33, drove the six merges (616 ps slew), and
       a lane's cells were spread over three groups: a buffer there too, and
       each cell beside the cell that it drives
   * - 4
     - cells beside their loads
     - -10.4 ps (status bit 11)
     - the AO22 merge behind the status bit's AND-OR cell sat after the
       register enable's select, the late input: the flag joins the count
       term ahead of that cell
   * - 5
     - AO22 on the count term
     - -17.4 ps (status bit 28)
     - the count term is late too when taken, and an AO22 adds 85 ps: a NAND2
       of the count term's inverter input and the flag term's complement in
       the inverter's place
   * - 6
     - NAND2 merge
     - -128.4 ps (status bit 11)
     - each flag term's NAND2 had taken a spare far from its merge: terms
       placed beside their merges
   * - 7
     - terms beside merges
     - +3.1 ps (status bit 29)
     - the "taken" net was read behind an 80 ps buffer: the earliest net that
       carries the function
   * - 8
     - earliest "taken" net (run S's layout)
     - +25.4 ps (status bit 12), hold +40.0 ps
     - none
   * - hold test
     - trial 8 with a hold margin of 45 ps
     - -69.4 ps
     - the hold step put an HB1 in front of the eight endpoints under 45 ps
       and routed them, after which every new path held 46.3 ps or more; not
       kept, it only shows the step at work

Release 1.5's ECO stage read hold up to 6.6 ps above sign-off's at FF
(``make hold-margin``, run R), so the new paths are repaired to a margin of
6.6 ps, not the flow's 5 ps. Every new path held at least 40.0 ps at FF in
the ECO's extraction (41.8 ps at sign-off), so no delay cell was used.

Equivalence
-----------

Sign-off's rtl and equiv checks prove the netlist written from the ECO
database against the patched RTL and its synthesis (E2). The project's own
proof does the same on the ECO's netlist. It found no relation between the
registers in its 600 s budget until the spare flops were paired with the
RTL's flag registers: the ECO script writes which spare flop holds which
lane's flag (``lane_flags_registers.tsv``), and the proof renames them so
(12 s, equivalent). With lanes 0 and 1 swapped in that map, the proof found
no relation and failed (exit 2), which is what a flag on the wrong bit
gives.

Sign-off of run S
-----------------

The ECO's configuration judges the final netlist, DEF and GDS of the flow
variant ``flags`` against the patched copy's design description and
synthesis, with release 1.5's limits. Some lines of its report (make
signoff's second run, at commit ``63a74d6``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      15 of 15 items passed, 15 s
   PASS  slack        42 of 42 items passed, 239 s
   PASS  frozen       8 of 8 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 1035 s
   PASS  bench        16 of 16 items passed, 1424 s
   PASS  rtl          7 of 7 items passed, 1424 s
   PASS  gatesim      24 of 24 items passed, 1581 s
   PASS  power        3 of 3 items passed, 1584 s
   PASS  mutants      2 of 2 items passed, 1691 s
   PASS  ir           2 of 2 items passed, 1694 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sarawak_tam_eco: 30 passed; not applicable: antenna, levels, faults, record

The goals hold the bench figures, the die area and the power of 240.96 mW
within 240.44 to 241.44 mW.

New paths
---------

Sign-off's slack at the new paths' endpoints (the six flag flops and the six
status bits' result registers), from its own extraction of run S:

.. list-table:: Worst slack of the new paths (ps)
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - func
     - +31.5 (status bit 12)
     - +99.0
     - +327.3
     - +41.8 (status bit 29)
   * - shift
     - +9,388.5
     - +99.0
     - +9,689.4
     - +41.8 (status bit 29)

The ECO's own extraction read them at +25.4 ps setup (status bit 12) and
+40.0 ps hold at FF (lane 4's flop), so sign-off read setup 6.1 ps better
and hold 1.8 ps better. The worst setup of the whole block moved from
+41.5 ps (run R) to the new paths' +31.5 ps. In mode shift the flags' terms
into the result register are blocked, and the flops take scan_clk.

Frozen
------

The frozen check starts from release 1.5's final DEF and keeps the ports,
base layers, placement, pins, pin order, outline and clock tree, with the
six spare flops listed as the clock tree's only new sinks:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           pass ports: 0 changes
           pass base_layers: 0 changes
           pass placement: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: clock_tree: frozen.except allows 6 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=195

Figures
-------

.. list-table:: Run S against run R
   :header-rows: 1

   * - Figure
     - Run R (release 1.5)
     - Run S (release 1.6)
     - Limit
   * - setup, SS (sign-off)
     - +41.5 ps
     - +31.5 ps (the new paths)
     - at least 0, met
   * - hold, worst corner (sign-off, FF, both modes)
     - +3.9 ps
     - +3.8 ps
     - at least 0, met
   * - clk_fast insertion at SS (sinks)
     - 276.3 to 333.7 ps, mean 309.6 (11,579)
     - 276.3 to 333.7 ps, mean 310.0 (11,585)
     - at most 380 ps, met
   * - clk_div2, clk_div4 insertion at SS
     - 300.4 to 315.2, 313.0 to 320.3 ps
     - 301.1 to 316.0, 313.0 to 320.3 ps
     - at most 450 ps, met
   * - skew SS / FF: clk_fast, clk_div2, clk_div4
     - 57.4 / 41.2, 14.7 / 13.6, 7.3 / 5.0 ps
     - 57.4 / 41.2, 14.9 / 13.9, 7.3 / 5.0 ps
     - at most 60 ps, met
   * - worst crossing
     - 22.1 ps (FF)
     - 21.6 ps (FF)
     - at most 60 ps, met
   * - power at the bench workload
     - 240.94 mW
     - 240.96 mW
     - at most 255 mW, and release 1.6 within 0.5 mW of release 1.5, met
   * - static IR drop VDD / VSS
     - 1.71 / 2.39%
     - 1.71 / 2.39%
     - at most 3%, met
   * - cell area, cells placed
     - 10,915.6 um2, 67,856
     - 10,915.6 um2, 67,856
     - unchanged, met
   * - spares used, free
     - 0, 2,245
     - 94, 2,010 (141 tie cells in both)
     -
   * - input hold without / with the port drivers (``make input-hold``)
     - +1.9 / +6.1 ps
     - +1.3 / +5.6 ps
     - at least 0, met
   * - mutants caught, all / control logic
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20 (patched RTL)
     - at least 85% / 70%, met
   * - bench figures
     - 4 cycles, 99.53 Gb/s
     - 4 cycles, 99.53 Gb/s
     - at most 6 cycles, at least 99.5 Gb/s, met

The power moved by +0.02 mW (clock power 10.75 to 10.76 mW): the six flops
and their 88 gates switch with the lanes' error counts and with the clock of
the six new sinks. The clk_fast mean moved by 0.4 ps with its six new
sinks. The clk_div2 tree arrives 0.6 to 0.8 ps later throughout, and the
least input hold without drivers fell by 0.6 ps, though the script touched
no net of either: the router rerouted 11 nets beyond the script's 184, which
were not traced.

Not done, or open
-----------------

- The plan put lanes 4 and 5 on status bits 30 and 31, which the one-word
  STATUS_READ reply does not carry. They take bits 11 and 12, so the bit map
  is not the plan's.
- The flags' "no set while not ready" term decides nothing that a pin can
  show, since a lane passes a zero error count while clk_fast is not ready, so
  no test covers it (verification page, Lane error flags).
- Sign-off's mutant draw put no mutant in the flag logic. The hand-made wrong
  copies of it ran before lanes 4 and 5 moved, on a bench copy that left
  bits 30 and 31 unjudged, and none was run again after the move.
- The 94 spares and the six unloaded inverters are not tested by scan, and
  the top must generate its test patterns again.
- The least input hold without the port drivers fell from +1.9 to +1.3 ps
  (``ig_data[375]``, mode shift at FF, ``make input-hold``), though no net
  of its path was touched by the script. The router rerouted 11 nets beyond
  the 184 that the script destroyed (195 in the frozen check), and which of
  them moves this input was not traced.
- The hold step was seen to work only with a raised margin (the hold test
  above), since no new path needed it.
- CI on commit ``ab70f7e`` failed the ECO configuration's mutants, because
  the bench at TAP_LANES 8 was an extra bench, which sign-off also builds on
  each mutated design, and a mutated design keeps no parameter. That bench
  became an own check (``make lanes8-sim``). The whole ``make signoff`` of
  that commit had passed release 1.5's configuration, and its ECO run was
  stopped before the mutants and run again at the next commit on the same
  build.
