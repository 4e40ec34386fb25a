Run N: spare cells in the base layers (release 1.2)
===================================================

Run M had no spare cells, so any change after the base layers would have
needed a new mask set for each of the three instances on the switch. Run N
adds 140 groups of spare cells to run M's design, with no change to the RTL,
the constraints or the limits. The layout notes give the plan and derive its
figures. Run N is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of commit ``6c2f550``, in a checkout where the lock check applies, and the
release run on the same build at commit ``b1f3021``, which adds the
recorded figures. They printed, in 25 minutes 30 seconds and 13 minutes:

.. code-block:: text

   SIGNOFF PASS sarawak_tam: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

The same commit's layout, built first in the working checkout, gave the same
final DEF byte for byte and SIGNOFF PASS with run M's recorded figures in
place.

.. image:: pictures/placement.png
   :width: 600

The picture shows run N's placement with the spare cells drawn larger than
they are (orange). Logic groups stand on the 15 um grid, timing groups
between them in the west and south bands, and the groups whose centre fell
inside a macro sit at its edge or are left out.

The spare plan
--------------

.. list-table:: Spares in run N
   :header-rows: 1

   * - Figure
     - Value
   * - groups
     - 109 logic (19 cells, 1.73 um2 each), 31 timing (5 cells, 0.35 um2
       each); 22 grid points deep inside macros get none
   * - spare cells and area
     - 2,226 cells, 200.0 um2, 1.82% of the standard-cell area
   * - core utilization
     - 61.95% without the spares, 62.68% with them
   * - registers to the nearest logic group
     - median 7.2 um, 99% within 15.6 um, worst 19.7 um (limit 20)
   * - ports to the nearest logic group
     - median 18.1 um, worst 31.3 um (limit 32)

``make spare-report`` on run N printed:

.. code-block:: text

   spare_report: 2226 spare cells in 109 logic and 31 timing groups, 199.965 um2, 1.82% of the standard cells
   spare_report: core utilization 62.68% with the spares, 61.95% without
   spare_report: registers to the nearest logic group: median 7.2 um, worst 19.7 um (u_testport/tp_data[137]$_DFF_P_)
   spare_report: ports to the nearest logic group: median 18.1 um, worst 31.3 um (ig_data[77])
   spare_report: every check passed, report in .../build/spare_report/spare_report.rst

Cost against run M
------------------

.. list-table:: Run M against run N, sign-off figures unless named
   :header-rows: 1

   * - Figure
     - Run M
     - Run N
   * - placed cells
     - 66,383
     - 68,608
   * - cell area (um2)
     - 10,799.1
     - 10,994.7
   * - hold cells (``make hold-report``)
     - 889
     - 888
   * - leakage at TT (mW)
     - 3.1066
     - 3.1071, of which the spares 0.0002
   * - clock power at the bench workload (mW)
     - 10.926
     - 10.924
   * - total power at the bench workload (mW)
     - 296.96
     - 296.95
   * - setup at SS, mode func (ps)
     - +30.0
     - +22.3
   * - hold at FF, both modes (ps)
     - +3.2
     - +3.0
   * - hold at SS and TT, func / shift (ps)
     - +31.0 / +23.3, +16.9 / +16.1
     - +32.1 / +22.2, +17.2 / +16.6
   * - clk_fast insertion and skew at SS (``make clock-report``)
     - 292.3 to 333.3 ps, 41.0 ps
     - 291.8 to 334.3 ps, 42.5 ps
   * - port skew at SS (window 32.15 ps)
     - 28.1 ps
     - 28.0 ps
   * - static IR drop, VDD / VSS
     - 2.36% / 2.49%
     - 2.36% / 2.49%
   * - wire length (um)
     - 561,620
     - 562,583
   * - global-route overflow over adjusted capacity
     - 104
     - 94
   * - SLVT cells
     - 0%
     - 0%

The spares cost their own 200 um2 of cell area, 1.8%, and nothing
measurable in power: they never switch, their leakage at sign-off's power
corner (TT) is 0.18 uW, and they hang on no clock. The clock power falls by
2 uW with the routing. Run M's power figures come from sign-off's power
check run again on run M's build (``--only power``), which gave run M's
recorded 296.96 mW again.

Setup at SS fell from +30.0 to +22.3 ps. The worst path is a twelve-level OR
chain in the error counter of lane pair 0, from ``stored[38]`` to
``write_data[56]``, with the same clock arrivals in both runs. In run M the
repair had swapped four of its cells to LVT (``_085267_`` and three OR2),
and in run N it left them RVT, so the data arrive 43.5 ps later in the
flow's own timing. The repair works only on paths that its own timing reads
short at each of its steps. With the spares in, the steps after the tree saw
other wires and fewer free sites, and this path did not read short at any of
them. We did not trace its slack step by step. It still meets with 22.3 ps
to spare.

With ``--record`` the record check took the new figures. Cell area moved by
the spares' 200 um2, setup by the repair as above, wire length by the 140
tie nets and the rerouted neighbours, hold and power by less than 0.3 ps and
0.01 mW.

Tried and dropped
-----------------

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Why dropped
   * - spares placed right after detailed placement
     - the tree builder built another tree around the fixed cells (390
       buffers for 416), clk_fast skew 64.0 ps at SS in ``make
       clock-report`` against the 60 ps limit (41.0 in run M)
     - the clock report failed; placed at the end of the tree stage, the
       tree and its repair are run M's
   * - keep-out strips in front of every macro's pin edge
     - 92 logic groups, the north channels between facing macros left
       without spares, registers up to 33.7 um and ports up to 42.6 um from
       the nearest logic group
     - the strips stay only at the slot memories, where their channel is
       wide enough for a middle row of groups
   * - every grid centre moved up to 1.5 pitches out of a keep-out
     - 120 logic groups, 216 um2, many of them crowded at macro edges
     - centres move at most half a pitch, and deeper ones get no group

The first full run with spares also failed the clock report with 109
register clock pins without a clock. The spare report, then being written,
found the cause: the placement script tied only pins of type SIGNAL, and a
flop's clock pin is of type CLOCK, so all 109 spare flop clocks were open.
The script now ties both, and the clock report lists tied clock pins apart.

Function
--------

Sign-off's equiv proved the final netlist, spares included, equal to the
synthesized one (6 of 6 items), its rtl check the same against the RTL, and
its gatesim ran the locked bench on the final netlist (24 of 24 items).
``make equivalence`` proved the final netlist equal to the RTL in 17 s
(exit 0). The own checks all passed, the hand-off views now include TT for
both modes, and ``make handoff-check`` passed at SS, TT and FF.

Not checked or open
-------------------

- The spares have not yet served a change. The first use, a metal-only
  repair of the inputs that miss hold without the assumed drivers, is the
  next release. On run N that reading finds 12 inputs short at FF in mode
  func, by up to 10.2 ps (run M: 10, up to 12.4 ps).
- A metal-only change's route to a spare is costed from the platform's
  wire values, not measured on a routed change.
- The distance limits hold for the logic groups. Timing groups stand only
  in the west and south bands, so the nearest one is up to 109 um from a
  register in the north-east. Every logic group holds the same delay cells.
