Run O: a metal-only hold patch of release 1.2 (release 1.3)
===========================================================

Release 1.2 met hold at every input only with the port drivers that the
sign-off constraints assume (``BUFx2_ASAP7_75t_R``), so its top had to drive
each input from such a buffer or a slower one. Run O removes that
requirement with a change of release 1.2's metal alone: the flow rebuilds
release 1.2's final layout, and the hold patch stage then connects spare
cells into the chains of 94 inputs and routes 197 nets again. The layout
notes (Hold patch) give the reading, the plan, its model and the stage. No
RTL, constraint, limit or test changed.

Run O is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``3f50e76``, in a checkout where the lock check applies, and the release run
on the same build at commit ``dc6578a``, which adds the recorded figures.
They printed, in 31 minutes 37 seconds and 15 minutes 21 seconds:

.. code-block:: text

   SIGNOFF PASS sarawak_tam: 30 passed; not applicable: antenna, levels, faults, record

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 172 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarawak_tam: 31 passed; not applicable: antenna, levels, faults

The rebuilt release 1.2 layout (the ECO variant's final DEF) is run N's byte
for byte, and the patched DEF is the working build's.

.. image:: pictures/hold_patch.png
   :width: 600

.. image:: pictures/hold_patch_zoom.png
   :width: 600

The pictures (``make picture-patch``) show the nets that the patch routed
again, by use, with the used spares ringed and the patched inputs' ports
marked. Most changes sit at the ingress data registers in the channel
between S0/S1 and S4/S5 (close-up, x 0 to 60 um, y 80 to 150 um).

Inputs before and after
-----------------------

``make input-hold`` reads every data input in each mode at SS, TT and FF,
with the hand-off parasitics and the sign-off constraints, with the assumed
drivers and without them. On release 1.2's layout it fails. On run O it
passes:

.. list-table:: Inputs short of hold and the worst slack (ps)
   :header-rows: 1

   * - Reading
     - Run N (release 1.2)
     - Run O
   * - func SS, no drivers
     - 5 short, -8.5 (``ig_start[5]``)
     - 0, +10.5 (``ig_start[6]``)
   * - func TT, no drivers
     - 7 short, -9.3 (``ig_valid[2]``)
     - 0, +9.0 (``ig_start[6]``)
   * - func FF, no drivers
     - 12 short, -10.2 (``ig_valid[2]``)
     - 0, +4.5 (``cfg_rx_data[9]``)
   * - shift SS, no drivers
     - 9 short, -11.8 (``ig_start[5]``)
     - 0, +6.2 (``ig_start[6]``)
   * - shift TT, no drivers
     - 11 short, -12.6 (``ig_valid[2]``)
     - 0, +5.8 (``ig_start[6]``)
   * - shift FF, no drivers
     - 59 short, -13.1 (``ig_valid[2]``)
     - 0, +1.5 (``ig_data[359]``)
   * - FF with drivers, func / shift
     - +8.0 / +5.1 (``ig_data[391]``)
     - +9.5 / +6.5 (``ig_data[359]``)
   * - setup at SS with drivers, func
     - +79.9 (``ig_start[6]``)
     - +11.6 (``ig_data[85]``)

In all, 61 inputs missed hold in some reading of run N, and none does in
run O. The worst inputs, with their worst reading without drivers:

.. list-table:: The worst inputs of run N (ps)
   :header-rows: 1

   * - Input
     - Use
     - Run N
     - Run O
     - Setup at SS, func, N / O
   * - ``ig_valid[2]``
     - INVx1 pair
     - -13.1 (shift FF)
     - +8.9
     - +106.0 / +46.6
   * - ``ig_start[5]``
     - BUFx2
     - -11.8 (shift TT)
     - +4.5
     - +114.2 / +83.4
   * - ``ig_valid[5]``
     - HB1
     - -10.4 (shift SS)
     - +9.6
     - +108.0 / +61.3
   * - ``scan_in[2]``
     - BUFx2
     - -8.4 (shift FF)
     - +9.4
     - no setup path in func
   * - ``scan_in[13]``
     - INVx1 pair
     - -7.8 (shift SS)
     - +13.8
     - no setup path in func
   * - ``ig_start[4]``
     - INVx1 pair
     - -7.7 (shift FF)
     - +7.9
     - +107.5 / +63.5
   * - ``div_sync``
     - INVx1 pair
     - -6.9 (shift FF)
     - +15.7
     - +96.9 / +46.1
   * - ``cfg_rx_data[23]``
     - INVx1 pair
     - -3.5 (func FF)
     - +10.2
     - +1,231.4 / +1,191.9

The patch bought 9.0 to 45.2 ps at FF at the 94 inputs and cost them 21.9 to
123.7 ps of setup at SS. The inputs that it did not touch moved by -0.3 to
+0.1 ps, from the coupling of the new wires. The 33 served inputs that did
not miss (slack from 0 to 1.5 ps) are there because the first trial moved
untouched inputs by up to 1.3 ps.

The patch
---------

``flow/hold_patch.tsv`` holds one row a change, written by ``make
hold-patch-plan`` from release 1.2's layout, and the own checks confirm that
the committed list is the plan of the build. Its first rows:

.. code-block:: text

   input            use     net          spare                  cell  need gain setup
   cfg_rx_data[22]  buffer  net1473      spare_l029_bufx2_0     BUFx2  7.4  8.9   44
   cfg_rx_data[23]  pair    net1474      spare_l029_invx1_0 +1  INVx1  8.5  9.4   45
   div_sync         pair    div_sync     spare_l000_invx1_0 +1  INVx1 11.9 15.5   58
   ig_data[70]      load    net7755      spare_l063_nor2xp33_0  NOR2   5.8  9.9   30
   ig_data[70]      load    net7755      spare_t018_hb4xp67_0   HB4    5.8  5.6   17
   ig_valid[2]      pair    ig_valid[2]  spare_l048_invx1_0 +1  INVx1 18.1 20.9   76

(need and gain in ps at FF, setup the planned cost in ps at SS; each row also
names the pin, the new net, the wire lengths and the reading that set the
need). It holds 100 changes on 94 inputs: 40 buffers (22 BUFx2, 12 HB1, 5
HB2, one XOR2 with B tied low), 15 INVx1 pairs and 45 spare inputs as loads
on 40 nets. ``make spare-report`` printed:

.. code-block:: text

   spare_report: 115 spares used by the patch (40 as buffers, 30 in pairs, 45 as loads, 8.150 um2), 1971 free (185.691 um2)
   spare_report: every check passed, 115 spares used by the patch and wired as its list says, report in .../build/spare_report/spare_report.rst

Sign-off's frozen check compared the final DEF with release 1.2's, keeping
the base layers, the logic, the ports, the pins, their order and the
outline: 6 of 6 items passed, with 0 cells added, removed, resized or moved
and 197 nets rerouted (the 40 nets of the loads, 55 nets that a buffer or
pair split, their 55 new nets and 15 inner nets of the pairs, and 32 tie
nets). The detailed route left 13 violations after its first round and none
after the next two, and the router's check of the whole design found
none. The stage took 40 s.

Against run N
-------------

.. list-table:: Run N against run O, sign-off figures unless named
   :header-rows: 1

   * - Figure
     - Run N
     - Run O
   * - placed cells, cell area (um2)
     - 68,608, 10,994.7
     - 68,608, 10,994.7
   * - setup at SS, mode func (ps)
     - +22.3
     - +22.3
   * - hold at FF, both modes (ps)
     - +3.0
     - +3.0
   * - hold at SS and TT, func / shift (ps)
     - +32.1 / +22.2, +17.2 / +16.6
     - +32.1 / +32.1, +17.2 / +17.2
   * - total power at the bench workload (mW)
     - 296.95
     - 297.03
   * - leakage at TT, clock power (mW)
     - 3.1071, 10.924
     - 3.1071, 10.926
   * - clk_fast insertion and skew at SS (``make clock-report``)
     - 291.8 to 334.3 ps, 42.5 ps
     - 291.8 to 334.4 ps, 42.6 ps
   * - port skew at SS (window 32.15 ps)
     - 28.0 ps
     - 28.0 ps
   * - static IR drop, VDD / VSS
     - 2.355% / 2.494%
     - 2.355% / 2.495%
   * - wire length (um)
     - 562,583
     - 564,341
   * - SLVT cells
     - 0%
     - 0%

With ``--record`` the record check took the figures that moved: power by
0.08 mW, because the 115 spares now switch with their inputs, and wire
length by 1,758 um, the nets routed again. The setup figure was written
again at its sixth digit. The inner paths keep their slacks: the worst setup
path is run N's (``stored[38]`` to ``write_data[56]`` in lane pair 0's
error counter, +22.3 ps) and so is the worst hold path (``read_row[3]`` into
lane 0's state memory, +3.0 ps at FF). Hold in mode shift at SS and TT rose
to func's figures, because its worst paths in run N came from scan inputs
that the patch delays.

Trials
------

The layout notes give the four trials in a table. In short: the first plan
took the cells' delays from the kit's tables and served only the 61
misses. Its delay cells drove the long port wires and cost two to three times
their gain in setup at SS, so 22 inputs missed setup by up to 73.2 ps, and
29 untouched inputs fell below zero by up to 1.2 ps. The second fitted its
model to the first and added inverter pairs and XOR2s, but 14 ingress data
inputs found no spare within reach. The third added spare inputs as loads,
and sign-off's frozen check failed on a spare flop used as one
(``spare_l063_dffhqnx1_0 (its cell or an input differs)``), since the check
holds every register's inputs. The fourth is run O. Each trial took 40 s of
stage and 70 s of ``make input-hold``, and the frozen check two minutes.

Function
--------

Sign-off's equiv proved the final netlist equal to the synthesized one (6 of
6 items), rtl the same against the RTL (7 of 7), and gatesim ran the locked
bench on it (24 of 24). ``make equivalence-release`` proved it equal to
release 1.2's final netlist gate for gate, with registers paired by name and
``scan_en`` free, in 2 s (exit 0). It was seen to fail on a pair cut to one
inverter (``ig_valid[2]``, and ``scan_in[13]``, which the proof saw only with
``scan_en`` free) and on a register input moved to a neighbouring net. The
scan shift simulation passed all 16 chains on the patched netlist. The
hand-off views come from the patched layout, and ``make handoff-check``
passed at SS, TT and FF in both modes. The model check's flat runs, which
time the hand-off constraints without drivers, now find no input short at
any corner.

Not checked or open
-------------------

- The DRT-1231 stop that sign-off's notes on ECOs describe did not occur, so
  the stage has no step for it. A later patch that meets it must destroy the
  named nets' wires too and route again.
- The plan's model is a fit to one trial on this layout, with a spread of
  5.4 ps in gain and 11.3 ps in cost. Each plan is judged by ``make
  input-hold`` on the patched layout, not by the model.
- 45 of the changes are loads: a spare's input on a net, its output open.
  Equivalence cannot see where such an input is connected, since it drives
  nothing, so the spare report checks their wiring against the list.
- The used spares keep dont_touch off after the patch, and their tie nets
  keep it. Three timing groups beside S0 and S1 (t016, t018, t020) have no
  free spare left, and their tie cells drive nets with no other pin.
- The ingress inputs keep as little as +11.6 ps of setup at SS with the
  hand-off parasitics (``ig_data[85]``), where they had +79.9 ps or more.
- The stage's routing of the touched nets (the destroy and detailed route
  after the edits) repeats six lines of the ECO script, which we did not
  share, because changing the ECO script would rebuild release 1.2's base.
- Earlier open items stay: mode shift is not in the bench, mutants 26 and
  104 are listed, and the hand-off views are built, not committed.
