Verification
============

The testbench (``tb/``) and the reference model (``model/tam_model.sv``) were
written from the specification separately from the RTL. The bench predicts
every output from the model. It runs in twelve runs of a few seconds each,
chosen with ``+test=NAME``. Every run checks every egress word at exactly four
cycles, every test-port beat, that the north and south ports change only on
their divided edges, and every reply.

After a div_sync rising edge first sampled at clk_fast edge t, the bench does
not hold the divided edges inside the sync window (edges t + 1 to t + 7) to the
place that the specification gives them (Divider and sync). There a change of
the south port marks a clk_div4 edge, which must lie on the old phase before
the pause or on the new phase after it, at least four clk_fast cycles after the
edge before it, so an edge on the old phase after edge t + 4 would pass if no
edge on the new phase came before it.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload, workload +seed=2
     - six full lanes with multicast, substitution in several groups, PRBS on
       every monitored slot, bit errors, count reads, and the two bench
       figures. It gives the activity for power
   * - config
     - every command and reply status, framing recovery, back-pressure,
       error insertion counted by a checker
   * - commits
     - tap and substitution commits in traffic, writes after a commit
   * - reset_fast
     - a clk_fast reset in traffic at its minimum length and an access in the
       first cycle after it. Then 21 more resets, each with a TAP_WRITE that
       ends 52 to 72 cycles after the release, across the end of the sweep.
       Whatever the reply says, lanes 0 and 1 show the row on the test port
       once its page is committed
   * - reset_div2
     - a clk_div2 reset in traffic at its minimum length and an access in the
       first cycle after it. Then the restart of every pair near the end of
       the checker-state clear, shown by three bit errors on every monitored
       word of the fifth slot cycle after the clear
   * - reset_div4
     - a clk_div4 reset in traffic at its minimum length and an access in the
       first cycle after it
   * - reset_all
     - all three resets at the minimum length with the sync inside, started in
       each cycle of a command transfer between clk_div4 and clk_fast
   * - alignment
     - idle group 0, a moved start, the reference group slipping one slot,
       reloads at odd counter values, starts 127 and 128 cycles apart, per-row
       valid bits of a bank
   * - sync
     - realignment with pauses of 0, 1, 2 and 3 cycles, each with a count
       reply held back so that its words leave across the sync window, every
       lane and slot read after each, and reloads with errors around them
   * - corners
     - single-slot beats, constant sources that never lock, exact error counts
   * - random
     - 110 random commands in traffic

The specification places the end of the checker-state clear after a clk_div2
reset only to within a few cycles. The model takes it 80 cycles after the
release at the pin. For a row whose first pass falls within 8 cycles of that
point, it keeps both outcomes (the pass checked, or dropped) until a count read
tells them apart. Both rows of a pair are checked together, so they must settle
on the same outcome, and the bench fails a pair whose rows do not.

Sign-off runs the same bench on the RTL, on the synthesized netlist and on the
final netlist (from three random starts and from all ones), measures coverage
and draws mutants. In sign-off run ``bench_2`` (commit ``f16ebd4``) the twelve
runs took 10.7 s of simulation, against 9.7 s in run E, and covered 97.3% of
lines and 92.4% of branches, as at the RTL freeze. Repeated runs of one bench
differ by about a second (9.7 s in ``bench_1`` on commit ``9baab70``).

The runs also pass in the team's four-state simulator. There a bank register
that no lane has loaded yet stays unknown, and the checker's update of an
invalid word does not cancel it, so the config run reads every bank once
before its checks.

Saturation simulation
---------------------

The error count saturates at 2^32 - 1, which no run can reach by counting. The
saturation simulation (``make saturation-sim``, in ``tests/saturation``) runs
the bench's ``saturation`` run on its own top, which writes preloaded counts
into the count macro model when the bench asks. The bench itself never reaches
inside the block, so this run is not among the twelve.

It preloads lanes 2 and 3, which share one count macro, at output slot 20.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane 2
     - Lane 3
   * - preloaded
     - FFFF_FFFB
     - FFFF_FFFA
   * - after four bit errors each
     - FFFF_FFFF
     - FFFF_FFFE
   * - after nine more, twice
     - FFFF_FFFF
     - FFFF_FFFF
   * - read with clear, then a plain read
     - FFFF_FFFF, then 0
     - FFFF_FFFF
   * - after three bit errors
     - 3
     - FFFF_FFFF

The second row also shows that the low half does not carry into the high half.
The simulation passes in the four-state simulator and in Verilator, and it
failed as it should when the count adder was built without saturation. Sign-off
counts only the twelve runs for coverage, so the saturating branch of the adder
(``tam_error_count.sv``, line 172) still shows as not covered there.

Mutants
-------

Run E's draw left six survivors. Each now has a better test or a reason why no
test can see it, and each new check was seen to fail on the mutant that it was
written for. With the new runs, sign-off run ``mutants_3`` (commit
``f16ebd4``) catches 29 of 30 mutants over all modules and 19 of 20 in control
logic, against 28 of 30 and 16 of 20 in run E. The draw is the same, and
sign-off proved mutants 0 and 96 of that draw equivalent in both. The whole
sign-off of the final layout (runs K and M) gave the same figures, with 97.3%
of lines and 92.4% of branches covered.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Status
   * - 15, ``tam_divider``
     - ``pause_next[0]`` stuck at 0 in the clk_div4 enable, so a pause of three
       cycles passes a clk_div4 pulse one cycle early
     - caught by sync, where a reply word leaves 7 cycles after the sync, on
       neither clk_div4 phase
   * - 93 and 110, ``tam_lane`` lanes 2 and 0
     - ``record_clean`` moves on the cycles between the divider ticks
     - caught by reset_div2, where slots 32 and 33 of one pair restart on
       different passes after the clear
   * - 103, ``tam_cmd_fast``
     - a command that meets the last cycle of the sweep is refused but still
       writes its tap-map row
     - caught by reset_fast, where the TAP_WRITE that ends 61 cycles after the
       release is refused, yet lanes 0 and 1 show its row
   * - 26, ``tam_lane`` lane 3
     - ``pair_clean`` loaded in every cycle, not only with the odd row
     - survives. It changes outputs only for a clk_div2 reset shorter than
       the specification's minimum (see below)
   * - 104, ``tam_error_count`` pair 2
     - ``last_valid`` set by a clk_fast reset instead of cleared
     - survives. It changes no output (proof and argument below)

Mutant 26 reloads the pair's clean flag in the second cycle of a pair, from
the next even row and the pair's own even row. The flags of successive rows
only change where ``checking`` changes, so the two values differ only where
``checking`` fell between the odd row and the next even row. The mutant then
records a clean pair as not clean. ``checking`` falls only when a clk_div2
reset reaches clk_fast, after which the pending cycle and the 64-cycle clear
hold it low, or with a clk_fast reset and its sweep, and that reset also
empties the record pipeline. The record comes back four divider ticks after
its pair was taken, and each tick is a clk_div2 edge. With the reset held for
at least 8 clk_div2 cycles, the record therefore comes back while the reset is
still asserted, where the write-back is refused whatever the record says. Only a reset pulse
shorter than the minimum, together with sync pulses that stall the divider
through the clear, brings the record back after the clear. Then the mutant
drops a write-back that the RTL makes. Since the specification does not give
the behaviour for such a reset, no bench that keeps to it can see the mutant.

Mutant 104 matters only between a clk_fast reset and the second pass after
it. At that second pass it compares the row with the row of the last pass
before the reset, and where they match it takes the count from ``write_data``
(a pass in the next cycle) or ``history`` (a later pass) instead of reading
the macro. Every clk_fast reset starts the sweep, which writes zero into every
row and into ``write_data`` and holds passes off until it ends. The first pass
after the sweep copies that zero into ``history`` before the second pass
reaches its fetch stage. The second pass never has the row of the first,
because a lane sends the even and odd rows of a pair in consecutive cycles and
the next pair at least two cycles later. So the row that the RTL reads has not
been written since the sweep, and both take a count of zero. After that pass
the flags agree again. The macro's read register still differs, but every
later pass either reloads it or takes ``write_data`` or ``history`` before its
count is used.

The repeat-record proof (``make repeat-proof``, in ``tests/repeat_proof``)
checks the central step formally. It runs on the RTL's error-count unit of pair
2 with the sweep, with the count macro reduced to one tracked row of any
number. It assumes what the lanes guarantee (a reset clears the pass register,
and two passes in a row never share a row) and shows by induction that wherever
the mutant would take ``write_data`` or ``history``, that value is zero and the
RTL reads zero from the macro. Two covers reach that path, once with the second
pass right after the first and once later. The proof failed, as it should, on
a copy of the unit whose ``history`` register never loads. Sign-off's
equivalence analysis of the whole block left the mutant undecided, so it stays
listed as a survivor.

Mutants on the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gates of release 1.5 changed the netlist that the mutants are drawn
from, so the draw is new. Sign-off's mutant check in runs Q and R catches 29
of 30 mutants over all modules and 18 of 20 in control logic, and proves
mutant 0 (a bit of the configuration unit's opcode compare) equivalent. Three mutants of the draw change a gate's enable:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Status
   * - 15, ``tam_clock_gate`` in bank 0
     - the enable of valid-flag block 6 inverted at the gate
     - caught by random
   * - 109, ``tam_slot_bank`` bank 1
     - the row compare in the enable of valid-flag block 7 inverted
     - caught by reset_div4
   * - 96, ``tam_slot_bank`` bank 4
     - the enable of valid-flag block 2 stuck at 0
     - survives. A real fault, which the bench catches in four-state
       simulation (below)

Mutant 96 never opens the gate of rows 32 to 47 of bank 4, not even for the
reset, so those 16 valid flags keep whatever they held at power-on. The mutant
runs start every register at one, and a flag at one reads as the RTL's flag
does for every word that the bench reads from those rows, so no output
differs. In the team's four-state simulator the flags start unknown and stay
so, and the bench fails. The fault is real: on the chip those flags would keep
their power-on values and mark words of their rows valid or not at random, and
only a start from all ones hides it. The bench is locked and the mutant runs
keep their all-ones start, so mutant 96 stays listed as a survivor.

The opposite fault, an enable stuck at 1, holds a gate open. Every enable is
its group's load condition, or a narrower one for registers that are read
only under it, and a register file does nothing on an edge where its port
enable is low, so such a gate changes power alone, and no bench can see it.

The other two survivors are not on the gating. Mutant 102 is mutant 104 of
the earlier draw (``last_valid`` of pair 2 set by a clk_fast reset), whose
argument and proof stand above. Mutant 23 sets the valid flag of a row of
bank 7 on a clk_fast reset instead of clearing it. It survives, and why no
run sees it has not been worked out yet.

Lane error flags (release 1.6)
------------------------------

Release 1.6's change to the model and the bench is a patch
(``eco/bench.patch``) that ``make eco-source`` applies with the RTL's patch to
a copy of the released files, which the ECO's sign-off configuration reads.
It was written from the specification by someone other than the RTL patch's
author. The model keeps, for each lane, the passes that counted errors, and
every STATUS_READ reply in every run is judged on the lane flags as well, so a
flag set without an error pass, or missing after one, fails wherever it
happens. The twelve released runs stay, which is the most that sign-off
takes, and the new cases go into them:

.. list-table::
   :header-rows: 1

   * - Run
     - Lane-flag cases
   * - config
     - each lane reads its own group: each lane's first error sets its flag
       alone, every lane in one pass once for each bit of the 7-bit error
       count, reads without clear keep and with clear clear, COUNT_READ with
       clear and CHK_MODE changes leave the flags, and one error a lane swept
       across the clear cycle reads as before and then stays set
   * - reset_fast
     - clk_fast resets at the minimum length with errors pending, each at a
       random point of the slot cycle, and a STATUS_READ in the first ready
       cycle shows every flag clear (design review E1). STATUS_READ while
       clk_fast is not ready returns the flags as zero
   * - reset_div2, reset_div4
     - the flags stay through a reset of the divided clock alone
   * - saturation run
     - a saturated count still sets its lane's flag

``+test=lane_flags`` runs config's flag cases from power-on alone. The bench
and the model take another lane count from the define ``BENCH_TAP_LANES``.

The flags are on no scan chain, and release 1.6's chains are release 1.5's,
which ``make scan-sim`` shifts on the ECO's netlist. ``make capture-sim``
is the four-state run of design review E3: on the ECO's netlist it fills
every chain with test_mode high, holds the command unit where the status word
is taken, makes the six flag flops unknown and takes one scan_clk capture.
The result register's flag bits must then read known zeros. With the ECO's
gated take net forced high (``CAPTURE_ARGS=+take_flags``) the six bits read X
and the run fails, as it was seen to do once. The shift alone does not leave
the flag flops unknown, since scan_clk clocks them from known chain data, so
the run forces them unknown for the capture.

Sign-off's mutants on the patched RTL (run S) are caught as in release 1.5:
29 of 30 over all modules (one more proved equivalent) and 18 of 20 in the
control logic, against the same thresholds. The draw puts none in the new
logic, and the survivors are release 1.5's 23, 96 and 102. So the flag logic
was mutated by hand in scratch copies of the patched command unit, none
committed. They ran before lanes 4 and 5 moved to bits 11 and 12, on a copy
of the bench that left bits 30 and 31 unjudged:

.. list-table::
   :header-rows: 1

   * - Wrong copy
     - Result
   * - lanes 1 and 2 swapped (lane 1's flag on lane 2's bit)
     - caught in five runs
   * - flags not cleared while clk_fast is not ready
     - caught by reset_fast, and by its read in the first ready cycle
   * - a clear that wins over a set in the same cycle
     - caught by config's sweep across the clear cycle
   * - bit 0, or bit 6, of the error count left out of the flag's term
     - caught (each bit of the count is set alone once)
   * - a set allowed while clk_fast is not ready
     - not caught, see below

The last copy cannot be caught at the pins. A lane passes a zero error
count whenever clk_fast is not ready, which the bench saw on all of 12,798
passes made during sweeps, so the flag's "no set while not ready" term never
decides a value in this RTL. It stays, since the specification and design
review E1 ask for it, and only its "held clear while not ready" half is
tested.


Known weaknesses
----------------

The bench does not exercise mode shift (the scan shift simulation does) or a
conflicting tap-map row at the decoder, which no port can create. Inside a
sync window it does not hold the divided edges to the place that the
specification gives (see the start of this page). The lane flags' "no set
while not ready" term is untested, because no pass that reaches it carries
errors then (see Lane error flags). The ECO's 94 spare cells are on no scan
chain and are not tested by scan.

Timing that touches the register files rests on their typical-only Liberty,
which the constraints derate twice as much as the cells, and on their empty
layout, so it is an estimate. Every input meets hold without the input
drivers that the constraints assume, since the flow repairs hold in the modes
without them as well, to 1 ps. In run R the least of them reads +1.9 ps
(``ig_data[375]``, mode shift at FF, ``make input-hold``), so the top has
little hold to lose ahead of a port. Releases 1.3 and 1.4 got there by a
metal-only patch.

The mutant runs start from all ones, so a register group whose gate never
opens, and which the bench only ever needs at one, shows only in four-state
simulation (mutant 96).
