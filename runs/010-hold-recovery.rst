Run M: hold-cell, area and power recovery (release 1.1)
=======================================================

Run K carried 5,565 hold cells in 71,026 placed cells, with +13.5 ps of hold
at FF. Run M takes them out at their causes: a hold margin derived from
sign-off's own slack with no padding past it, scan chains ordered again by
clock leaf, and clock branches that land the ingress registers earlier. It
ends with 889 hold cells in 66,383 placed cells. Run M is ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit ``1382c45``, in a
checkout where the lock check applies (22 minutes 30 seconds), and the
release run on the same build. Each step below was judged first with the flow's own timing, then with
sign-off's timing group on the routed layout, on the same synthesized
netlist as run K.

Hold cells by cause
-------------------

``make hold-report`` counts each hold cell once, at the class of the first
endpoint that its chain of hold cells reaches. (Record 007's table counted
run H, so its figures differ from run K's here.)

.. list-table:: Hold cells by the endpoint they serve and by step
   :header-rows: 1

   * - Endpoint or step
     - Run K
     - Margin, no padding
     - Scan order
     - Ingress branches
     - Run M
   * - ingress registers, data input
     - 1,535
     - 1,012
     - 1,012
     - 452
     - 470
   * - register file inputs
     - 1,175
     - 87
     - 95
     - 168
     - 168
   * - scan inputs of flops
     - 1,469
     - 85
     - 13
     - 23
     - 28
   * - lane registers, data input
     - 1,005
     - 109
     - 110
     - 126
     - 126
   * - other registers
     - 116
     - 1
     - 1
     - 6
     - 6
   * - ports and logic
     - 265
     - 19
     - 14
     - 91
     - 91
   * - total
     - 5,565
     - 1,313
     - 1,245
     - 866
     - 889
   * - after the clock tree
     - 2,746
     - 1,143
     - 1,130
     - 728
     - 728
   * - global route
     - 1,426
     - 163
     - 110
     - 126
     - 126
   * - ECO
     - 1,393
     - 7
     - 5
     - 12
     - 35

Each column adds one change to the one before. Run M differs from the
ingress column only in the ECO, which now reads the constraints after its
extraction (below).

Repair margin. The repair kept slack in hand past its 10 ps margin at
endpoints that met it narrowly, a setting of the repair that ``tools/`` now
turns off. ``make hold-margin`` compared each repair step's hold slack with
sign-off's at the same endpoints of run K. At FF the step after the tree read
up to 8.2 ps above sign-off (99% within 3.4 ps), global route up to 10.5 ps
(6.2 ps) and the ECO up to 5.0 ps (2.0 ps), with a median of +0.5 ps in each.
No endpoint came within 30 ps at SS. The margin is therefore 5 ps in all
three repairs, and the ECO repairs what the earlier steps leave short. The
layout notes give the derivation. This alone took the cells from 5,565 to
1,313, and the register files' inputs from 1,175 to 87.

Scan inputs. On run K, 1,401 of the 1,486 hold cells on scan links sat on the
3,258 hops between two clock leaves. The skew between the two ends was about
0 ps at the median. The loss comes from the derates on the clock path below
the point where the two flops' paths part: about 5.7 ps between sibling
leaves and 10 to 16 ps between leaves that part two to five levels up. The
chains are now ordered again after the tree within each leaf group, with
every run's flops, ends and lockup latches kept. ``make scan-hops`` on run M:

.. code-block:: text

   hold cells in the layout: 889, on scan hops: 29
   hop kind        hops  with hold  hold cells   mean um
   same leaf      15492          0           0       1.3
   cross leaf       542         11          12       5.6
   lockup             4          0           0      27.1
   scan_in           16         10          17         -
   scan_out          16          0           0         -

The chains keep 1,003 to 1,004 flops and their two lockup latches, and the
flop-to-flop scan wire fell from 31.6 mm to 22.9 mm in the trial on run K's
settings. ``make scan-sim`` passes through all 16 chains.

Ingress. The ingress ports' minimum input delay counts from the early arrival
at the budget's reference register, and each capture register counts its own
late arrival, about 60 ps apart at SS. The 512 ingress registers now hang on
13 branches along the west edge that land them up to 27 ps ahead of the mean
at SS, inside sign-off's window of 32.15 ps for registers on port paths.
Measured with the trial's own extraction, before the margin change (median,
then least and most offset from the mean):

.. list-table:: Ingress register clock arrival against the mean (ps)
   :header-rows: 1

   * - Corner
     - Before
     - After
   * - SS
     - +5.5 (-3.0 to +8.3)
     - -25.5 (-28.6 to -21.4)
   * - FF
     - +3.4 (-0.7 to +7.0)
     - -13.6 (-16.2 to -11.3)

Each ingress input now gets about one delay cell where it got two to four.
The earlier launch costs cells downstream (the register files' inputs rose
from 95 to 168, and the cells whose first load is logic, not a register,
from 14 to 91), but
the total fell from 1,245 to 866. Sign-off's port skew is 28.1 ps (run K:
11.0 ps) against its window of 32.15 ps.

Register-file inputs. With the macro branches of record 007 and no padding,
87 cells remained on macro inputs, and 168 in run M once the ingress
registers launch earlier. The repair adds cells only where an endpoint
misses its margin. Still, sign-off's FF hold at the endpoints that they serve
is 22.5 to 40.8 ps in the trial without the ingress branches, well above what
the margin asks. We did not trace why each ends so far above it, so some of
these cells may not be needed.

ECO constraints. The first integrated layout missed hold at sign-off by
0.1 ps at ``scan_in[4]`` in mode shift at FF, where the ECO had read
+6.0 ps. The ECO read its constraints before its extracted wires, and the
input drivers that they set were timed against loads without wires. It now
reads both modes' constraints again after each extraction, as sign-off does,
and read -0.5 ps there. The ECO then repaired 99 nets.

Results
-------

.. list-table:: Run K against run M, sign-off's figures
   :header-rows: 1

   * - Figure
     - Run K
     - Run M
   * - hold cells
     - 5,565
     - 889
   * - placed cells
     - 71,026
     - 66,383
   * - cell area (um2)
     - 11,122
     - 10,799
   * - utilization
     - 63.1%
     - 62.0%
   * - wire length (mm), vias
     - 569.4, 727,442
     - 561.6, 708,176
   * - power at TT, bench workload (mW)
     - 297.89
     - 296.96
   * - of which register files
     - 237.89
     - 237.89
   * - of which cells
     - 60.00
     - 59.07
   * - cells: clock, sequential, combinational
     - 10.70, 33.59, 15.71
     - 10.93, 33.56, 14.59
   * - leakage, all (mW)
     - 3.107
     - 3.107
   * - setup, func, SS / TT / FF (ps)
     - +16.8 / +121.5 / +169.8
     - +30.0 / +164.3 / +196.1
   * - hold, func, SS / TT / FF (ps)
     - +45.4 / +26.4 / +13.5
     - +31.0 / +16.9 / +3.2
   * - hold, shift, SS / TT / FF (ps)
     - +44.7 / +26.4 / +13.5
     - +23.3 / +16.1 / +3.2
   * - register clock skew, port skew (ps)
     - 22.8, 11.0
     - 40.6, 28.1
   * - clock-pin slew at TT (ps)
     - 42.0
     - 41.2
   * - static IR drop
     - 2.50%
     - 2.49%
   * - global-route overflow, router markers
     - 68 over adjusted capacity, 0
     - 104 over adjusted capacity, 0

The cells' power is sign-off's total less its register files' part. The
cells' power fell by 0.93 mW (1.6%) and their area by 2.9%. Leakage is the
same to the microwatt in sign-off's count. The clock tree's power rose by
0.22 mW with the 13 ingress and 24 macro branches. Hold is now +3.2 ps at FF
in both modes, against a target of at least 0, and setup rose by 13.2 ps.

``make clock-report`` (``doc/clock_table.rst``, run M): clk_fast 292.3 to
333.3 ps at SS with 41.0 ps of skew, macro pins counted (run K: 38.1),
clk_div2 19.3 ps and clk_div4 12.3 ps, the worst crossing 24.1 ps. Every
own check, the hand-off views and their check pass.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 182 s
   PASS  clocks       16 of 16 items passed, 854 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=10799 wire_length_um=5.6162e+05 power_mw=296.96 ... setup_slack_ns=0.030033 hold_slack_ns=0.003182 ...
   SIGNOFF PASS sarawak_tam: 29 passed; not applicable: frozen, antenna, levels, faults, record

The recorded figures moved (cell area, wire length, power and both slacks),
so run M recorded them again. The release run then compared against them:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 340 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

The release run took 16 minutes 27 seconds.

Tried and not kept
------------------

- Each step's own worst figure as its margin (9 ps after the tree, 11 ps at
  global route, 5 ps in the ECO): 1,894 hold cells against 1,313 for the
  same final margin.
- The kit's delay cells in the repair after global route too: 1,303 cells
  against 1,313, not worth a change.
- Area recovery by the repair's power recovery. The flow's own recovery step
  stops in a session with two corners (it reports power without naming a
  scene). Run by hand on the tree stage's database, it resized 2,082 cells
  (1,173 of them to another threshold), left the area unchanged to 0.1% and
  took the worst setup slack from +15.1 to +9.6 ps, so it was dropped. The
  3,371 buffers that placement's design repair adds stay; they serve slew
  and fanout.
- ``cfg_rx_data[22]`` without the assumed input drivers. Its cause is the
  driver's delay, not a chain of buffers, and the ingress branches made it no
  better. Read the way sign-off reads (wires first, then the constraints
  without their driver line), run M misses hold at FF at 10 inputs by up to
  12.4 ps (``ig_valid[2]``), where run K missed at two by up to 5.5 ps. The
  integration notes list it: the top must give the driver delay that the
  constraints assume.

Noticed on the way
------------------

The hand-off check's constraint comparison failed on the first layouts with
the new margin: one flop's library setup time behind a delay cell at
``scan_in`` read 0.12 ps apart between the reference-register and the
numeric form of the same budget (mode shift, FF), with equal slews. Its
tolerance is now 0.2 ps, and its reason is in the Makefile.

Not checked: TT hold is not timed by the flow, so the margin has no TT
figure (sign-off's TT hold is +16.1 ps). The scan order was measured on the
trial with run K's old margin, except for the hop table above. The ingress
arrivals come from the trial before the margin change.
