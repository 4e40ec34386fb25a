Run L: release 1.0
==================

Run K passed every check but the die-area goal, whose locked maximum of
28,812 um2 lay below the frozen outline's own 28,812.02 um2 (151.794 by
189.810 um). The locked limits now bound the goal to 28,500 to 28,900 um2.
Commit ``f7a3dda`` takes them in, leaves ``signoff/pending`` empty, and
changes nothing in the design, the flow or the tests.

Run L is ``make signoff`` from a clean clone of ``f7a3dda`` with an empty
build folder, in a checkout where the lock check applies. It rebuilt synthesis, the flow, the own checks and the whole
sign-off in 19 minutes 47 seconds. Its final DEF is byte for byte run K's.
The release run, ``signoff run signoff/sarawak_tam.toml --release`` on run
L's build, took 16 minutes 30 seconds. Both ended the same way:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 184 s
   PASS  ir           2 of 2 items passed, 775 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=28812 ... setup_slack_ns=0.016753 hold_slack_ns=0.013537 ...
   SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

(The timing lines are run L's; the release run printed the same verdict and
lock, goals and record lines.) No recorded figure moved, so the figures were
not recorded again.

.. list-table:: Run K against run L
   :header-rows: 1

   * - Item
     - Run K
     - Run L
   * - verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF PASS, 30 passed
   * - release run
     - SIGNOFF FAIL, failed: goals
     - SIGNOFF PASS
   * - lock
     - not applicable (clone outside the workspace)
     - 3 of 3
   * - goals
     - 3 of 4 (die_area_um2 over 28,812)
     - 4 of 4
   * - pending rows
     - 1 (die area)
     - 0
   * - setup, func, SS (ps)
     - +16.8
     - +16.8
   * - hold, FF, both modes (ps)
     - +13.5
     - +13.5
   * - static IR drop, VDD / VSS
     - 2.36% / 2.50%
     - 2.36% / 2.50%
   * - placed cells, cell area (um2)
     - 71,026, 11,122
     - 71,026, 11,122

Not checked here: the frozen and levels checks have nothing to judge (no
frozen file, no hardened block), the kit has no antenna rules, and no fault
list is given. These are the same four that run K left out.
