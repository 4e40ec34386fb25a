Design review
=============

The plan was reviewed before design work, separately from its writing and
from the requirements and the plan alone. The review worked concrete cases
through the plan and kept only faults that it could show. Findings R1 to R12
come from that round. A second reading of the plan against the requirements
gave cases D1 to D6. The fix of each is in the specification, and the last
column names the bench run (``+test=NAME``), own check or layout run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The divider's phase counter had no reset and a sync only paused it, so
       in four-state simulation clk_div2 and clk_div4 stayed unknown for ever.
     - serious
     - While all three resets are asserted the counter runs and a sync edge
       loads it directly. The power-on sequence contains that sync edge
       (see D1).
     - four-state reset simulation; divider simulation; ``reset_all``
   * - R2
     - Group 0 idle while groups 1 to 7 are aligned 17 cycles off the
       free-running counter: every tap and substitution lands on the wrong
       slot.
     - serious
     - Without an agreeing start for two slot cycles, the next start of any
       group sets the counter. A disagreeing group is excluded and flagged.
     - ``alignment``
   * - R3
     - Divided clocks built from a flop, a buffer and a second scan mux land
       105 to 147 ps after clk_fast. Padding clk_fast to meet the 60 ps skew
       breaks its 380 ps cap.
     - serious
     - Dividers are ICG cells beside the single root mux, one gate behind
       clk_fast. Root mux, gates and counter may use SLVT.
     - insertion and skew table from the routed database (``make
       clock-report``, ``doc/clock_table.rst``), run M
   * - R4
     - At the full workload with one feed point per bump 50 um apart, the
       static drop reads 3.3 to 4.5% against 3%.
     - serious
     - The specification states the assumed bump array and its feed points
       over each whole pad. The grid is sized level by level from the current
       it carries, with 2 um M8/M9 straps every 6 um.
     - sign-off drop analysis with those sources (``signoff/power_sources.toml``),
       runs F and K
   * - R5
     - A tap-map write accepted in the first ready cycle after a clk_fast
       reset lands during the 64-cycle sweep and is lost, yet replied as done.
     - moderate
     - clk_fast counts as in reset until the sweep ends. Such a command gets
       NOT_READY.
     - ``reset_fast``, ``reset_all``
   * - R6
     - A clk_div2 reset of four cycles leaves 56 of 64 slots locked in the
       checker-state macros and 8 rows with stale write-backs.
     - moderate
     - clk_fast ignores write-backs during a clk_div2 reset and sweeps the
       checker-state macros after it. Counts are kept.
     - ``reset_div2``
   * - R7
     - A realigning sync with the counter off by 1: the gearbox pairs the
       wrong slots, and each shifted word costs about 32 bit errors.
     - moderate
     - The gearbox pairs by slot number and follows the divider's ticks. A
       pair that no clk_div2 edge takes is dropped and not compared, and the
       row's cycle number lets the next word be checked two steps on.
     - ``sync``
   * - R8
     - The kit's fakeregfile models have one address and OR their writes, so
       the sweep and read-with-clear do nothing and netlists do not connect.
     - moderate
     - Each wrapper's macro has the project's own two-port model from the
       Liberty pin list, with masked writes that replace bits.
     - every bench run, and gate-level runs on the same models
   * - R9
     - A substitution-map write to the row that the generator reads in that
       cycle is an undefined read-during-write. A page flip one cycle off
       reads a row as it is written.
     - moderate
     - Such a write waits one cycle. The read page is the complement of the
       write page at the write edge.
     - assertion in the macro models, in every run
   * - R10
     - Lane 0 enabled only at output slot 5: the beat of slots 4 and 5 has one
       valid and one invalid word, and one tp_valid bit cannot tell which.
     - moderate
     - tp_valid marks a beat that carries lane data, and a word without a
       valid source is sent as zeros.
     - ``corners``
   * - R11
     - A 12 um slot-memory channel fills to 70 to 79% with flops, decode and
       hold buffers before scan and repair.
     - moderate
     - The channel is about 20 um, and the valid bits stand east of S4 to S7.
       The write registers of S4 to S7 are held in strips beside their pin
       edges.
     - run 1 (one 121% spot at S5's pin edge, no region over 100%), the
       router markers at S4 in run C, and runs G to K (overflow 68, no
       router marker)
   * - R12
     - Trial synthesis was estimated at about 45,000 cells at six lanes, far
       from the planned 80,000.
     - moderate
     - The outline is sized from the first synthesis and placement, and the
       planned size is corrected to that count.
     - run 1 (58,953 cells), size in the specification
   * - D1
     - With all three resets asserted the counter was held at 0, so the gate
       enables stood still: a divided clock stopped (its synchronous resets
       never acted) or ran at the full clk_fast rate, and a sync during the
       reset was lost.
     - serious
     - The counter keeps running in reset and a sync while all three are
       asserted loads it. The power-on sequence needs that sync and 8 clk_div4
       cycles after it.
     - ``reset_all``; divider simulation
   * - D2
     - An asynchronously asserted synchronizer output changes the D inputs of
       the domain's synchronously reset flops inside their setup window, on a
       path that timing analysis skips.
     - serious
     - Two plain flops follow each synchronizer, so both reset edges reach the
       logic as timed signals. The minimum reset lengths include them.
     - constrained and crossings checks at sign-off; ``reset_div2``
   * - D3
     - A clk_div4 reset after a header is taken leaves the fabric sending
       payload, which the block then reads as a header.
     - serious
     - Bit 31 of every word marks a header. After a reset, and while it waits
       for a header, the receiver discards payload words.
     - ``reset_div4``, ``config``
   * - D4
     - The reference group slips by one slot while the others stay aligned:
       the counter follows it, and the seven good groups are flagged and lose
       substitution.
     - serious
     - The counter keeps its phase while any agreeing start confirms it. Each
       group is excluded by its current alignment, apart from the sticky flag.
     - ``alignment``
   * - D5
     - A slot with valid high and constant zeros loads a zero state, which
       predicts zeros, so it gains lock with no errors.
     - serious
     - A prediction from a zero state never counts as good.
     - ``corners``
   * - D6
     - The first start reloads the counter by an odd amount without a pause
       strobe, so the gearbox keeps the wrong parity and slot 0 leaves in the
       high word.
     - moderate
     - The gearbox pairs by the slot number carried with each word, and drops
       an even word whose partner does not follow.
     - ``alignment``

Lane error flags
----------------

The review of the plan for the lane error flags, the metal-only ECO of
release 1.6, gave E1 to E3. The fixes are in the Sarawak-TAM specification
(Lane error flags) and the interface specification (Status word). Each was
covered in run S (see its run record), and each check passed there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clk_fast reset in mid-traffic or from a random start. A clear taken
       from the reset synchronizer releases before the 64-cycle sweep, and a
       set gated by the pass strobe alone can set a flag during the sweep,
       since ``pass_errors`` has no reset. The first STATUS_READ after
       fast_ready then reports a lane that saw no error since the reset.
     - serious
     - The flags are held clear, and cannot be set, while clk_fast is not
       ready (the net behind fast_ready), and the clear wins over a set.
     - ``reset_fast`` on the patched copy: clk_fast resets alone in
       mid-traffic with errors pending, at the minimum length and each at a
       random point of the slot cycle, and a STATUS_READ in the first ready
       cycle that shows every flag clear
   * - E2
     - Equivalence proved on a separate synthesis of the patched RTL. A
       swapped lane (lane 1's flag on bit 28) or a QN wired without its
       inversion in the ECO database passes that proof and LVS.
     - serious
     - The netlist written from the ECO database is the final netlist.
       Sign-off's rtl and equiv checks and CI's equivalence run prove it
       against the patched RTL, with each spare flop matched to its flag
       register.
     - sign-off rtl and equiv on the ECO's configuration; CI's equivalence
       run on the ECO's netlist (``make equivalence-eco``), which pairs each
       spare flop with its flag register by the ECO's own map and fails when
       two lanes are swapped in it
   * - E3
     - The flag flops are no scan flops but sit on clk_fast leaves, so in
       mode shift and in scan capture they hold unknown values. The merge
       term would pass them into the result register's flag bits during
       capture, where the released logic had constants.
     - moderate
     - Each flag's term into the result register is blocked while test_mode
       is high. The chains stay as released, and the ECO's cells that scan
       does not test are listed with their count as a loss of coverage.
     - scan shift simulation through every chain on the ECO's netlist
       (``make scan-sim``); four-state run with test_mode high in which the
       result's flag bits are known (``make capture-sim``)
