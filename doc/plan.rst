Sarawak-TAM specification
=========================

Sarawak-TAM is the test-access and monitor bridge of one 800 Gb/s switching
section of the OTN switch. Eight ingress groups of 64 time slots pass straight
through to eight egress groups, where any slot can be replaced by a PRBS
generator word. Every ingress group is also written into its own slot memory,
and six tap lanes read any slot of any group from those memories. Each tap
lane feeds a per-slot PRBS checker, and lanes 0 and 1 also leave the block on
the test port. A management fabric configures the block with packets and reads
its error counts. The switch carries three instances, one per switching
section.

The block is one flat sign-off level, ``sarawak_tam``, on ASAP7 with the flow's
fakeregfile memories. Ports, packets and registers are specified in the
Sarawak-TAM interface specification. This document gives the behaviour behind
them, the clocking, the memories, the floorplan and the budgets.

Data flow
---------

A slot cycle is 64 clk_fast cycles. In every clk_fast cycle each ingress group
delivers one 66-bit word (64 data bits, a slot-cycle start mark and a valid
bit) for the slot that the block's slot counter names. Each tap lane produces
one word per clk_fast cycle, for its own output slot, so a lane carries 64
slots of 1.5552 Gb/s, which is 99.5 Gb/s of monitoring per lane.

.. code-block:: text

   ``ig_``  --> ingress registers --+--> egress pipeline (substitution) --> ``eg_``
                                |
                                +--> slot memory, bank g = group g (two pages)
                                          |
   tap map (active page) --> decoder --> bank reads --> 8:1 lane select
                                                          |
                      checker-state RMW <-- lane pairs --+--> test port (lanes 0, 1)
                      error-count RMW   <-- half-rate PRBS checkers

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Logic
   * - clk_fast
     - port ``clk_fast``
     - 0.643 ns (1,555.2 MHz)
     - 20 / 8 ps
     - ingress, slot memories, tap read and crossbar, egress, generators,
       every macro, checker-state and error-count read-modify-write, divider
   * - clk_div2
     - clock gate ``u_clocks/u_gate_div2``
     - 1.286 ns
     - 40 / 8 ps
     - PRBS checkers, test-port mapper
   * - clk_div4
     - clock gate ``u_clocks/u_gate_div4``
     - 2.572 ns
     - 75 / 8 ps
     - configuration receiver, command unit, replies, mode registers
   * - scan_clk
     - port ``scan_clk``
     - 10 ns
     - 20 / 8 ps
     - every scan flop, in mode ``shift`` only

One clock mux at the root selects clk_fast when ``test_mode`` is low and
scan_clk when it is high. The clk_fast tree and two integrated clock gates
(ICG) branch from the mux output. Each gate's enable comes from the divider's
phase counter on clk_fast, so clk_div2 passes one clk_fast pulse in two and
clk_div4 one in four. Their rising edges are clk_fast rising edges one gate
delay later, and their high time is half a clk_fast period (25% and 12.5%
duty). In mode ``shift`` the gates' test enable is high, so every tree carries
scan_clk. The three clocks are synchronous and every crossing between them is
timed as one clk_fast cycle, with no synchronizer. Further clock gates on
clk_fast stop register-file ports and register groups in their idle cycles
(Clock gating, below).

Divider and sync
~~~~~~~~~~~~~~~~

The phase counter counts 0 to 3 on clk_fast. clk_div4 rises at the clk_fast
edge where the counter enters 0, and clk_div2 at the edges where it enters 0
or 2. The divider also gives the clk_fast logic one-cycle ticks that mark the
clk_fast edges where each divided clock rises, so that clk_fast logic knows
the phase of every crossing.

``div_sync`` aligns the dividers of all instances on the chip. It is sampled
on the west edge and its rising edge is carried to the divider through a fixed
pipeline. If the rising edge is first seen high at clk_fast edge t, both
divided clocks rise at edge t + 8 and every two or four edges after it. This
holds in every instance, so all instances that see one pulse end in phase.
Rising edges of div_sync come at least 8 clk_fast cycles apart.

Outside reset, a sync pulse never shortens a clock level. Where the counter is
ahead of the wanted phase by n cycles (n = 1, 2 or 3), it pauses for n clk_fast
cycles with both gate enables low. A pause only skips divided pulses and
stretches a low level, so there is never a runt pulse. Divided edges up to
edge t + 4 keep the old phase, and from edge t + 5 they follow the new one,
less the edges that a pause of 0 to 3 cycles drops. Divided pulses skipped
in a pause are seen on the clk_fast side through the ticks (there is one fewer
tick), and the lane gearbox follows them.

While all three resets are asserted together, the counter keeps running and a
sync pulse loads it directly (no pause). This gives four-state simulation and
the chip a known phase before any domain leaves reset. No reset of a single
domain touches the counter.

Clock gating
~~~~~~~~~~~~

Most of the block's power goes into the register files' clock pins, which
take their energy on every clock edge, whether the port reads, writes or
does nothing. A port whose enable is low in many cycles therefore gets an
ICG on its own registered enable, the register that already drives the
macro's enable pin. Those are the read clocks of the eight slot memories,
both clocks of both tap-map pages, the write clock of the substitution map
and the write clocks of the four generator-state macros, 17 ports in all. The
other ports run in nearly every cycle of steady traffic or have their enable
tied high, so a gate would save nothing there.

Register groups of at least 16 flops that load in few cycles get an ICG of
their own, 96 in all. Each gate's enable is the group's load condition, or a
narrower one where the registers are read only under it. The gates are
instantiated in the RTL beside their registers, and the unit page lists each.

Every gate takes ``test_mode`` as its test enable, as the divider's gates do,
so in mode ``shift`` every gate is open and every chain shifts. An enable
must never drop a load that the function needs. A gate held open changes
power alone.

Resets
------

Each clock has its own active-low reset input, ``rst_fast_n``, ``rst_div2_n``
and ``rst_div4_n``. Each one is asserted asynchronously into a two-flop
synchronizer in its own domain, which releases it synchronously. Two further
plain flops follow the synchronizer, so that both edges of the reset reach the
domain's logic as timed signals. Every other flop takes a synchronous reset
from that last flop, and pure datapath registers take none. The other domains
see each domain's reset state through a registered copy.

Counted in rising edges of the domain's clock, a reset holds its domain's
logic at every edge from the third after the pin falls up to the fourth after
it rises. Where the pin changes close to an edge, that end of the window comes
one edge later. In the window of a clk_fast reset, an ingress word or start
mark taken at those edges is dropped (one taken at the third edge after the
fall or at the fifth after the rise may or may not be), and eg_valid and
eg_start are low as sampled at those edges. In that of a clk_div4 reset,
cfg_rx_ready and cfg_tx_valid are low as sampled at those edges. In that of a
clk_div2 reset, tp_valid, tp_start and tp_data take their reset values at
those edges and show them from the edge after each.

.. list-table:: Reset behaviour and minimum length
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
     - Minimum length
   * - rst_fast_n
     - ingress words are dropped, eg_valid and eg_start are low, no tap lane
       word is valid, commands that need clk_fast get the reply NOT_READY, a
       pending GEN_MODE insertion is dropped
     - the 16 macros of 64 x 64 are cleared in a 64-cycle sweep. clk_fast
       counts as in reset until the sweep ends (68 clk_fast cycles after the
       release at the pin). Ingress words pass to egress during the sweep,
       unsubstituted
     - 8 clk_fast cycles
   * - rst_div2_n
     - tp_valid and tp_start are low and tp_data is zero. clk_fast ignores
       the checkers' write-backs
     - clk_fast clears the six checker-state macros in a 64-cycle sweep, so
       every slot restarts unlocked. Error counts are kept
     - 8 clk_div2 cycles
   * - rst_div4_n
     - cfg_rx_ready and cfg_tx_valid are low, a partial packet or reply is
       dropped, a command that clk_fast has not completed is abandoned, and
       every lane's CHK_MODE enable and pattern are cleared, so every checker
       stays disabled until CHK_MODE is sent again
     - the receiver discards words up to the next header
     - 8 clk_div4 cycles

At power-on all three resets are asserted together, a div_sync rising edge is
applied while they are asserted, and the resets stay asserted for at least
8 clk_div4 cycles (32 clk_fast cycles) after that edge. They may then be
released in any order. The same sequence is the minimum for a reset of all
three domains together at any later time.

Commands cross between clk_div4 and clk_fast as a request and acknowledge
pair. Each side sees the other side's reset. A command whose target domain is
in reset or sweeping, or enters reset while the command is outstanding, is
answered with NOT_READY, so no handshake waits on a domain in reset and no
write lands in a sweep. A command served in clk_div4 alone (CHK_MODE, and
STATUS_READ while clk_fast is not ready) still runs. A command is judged as
its request reaches clk_fast, at the clk_fast edge 6 cycles after the edge that
takes its last word (10 cycles for a header without payload), and is served if
clk_fast was ready in the cycle before that edge. After a clk_fast reset, a
command whose last word is taken at the 63rd clk_fast edge after the release
at the pin or later (the 59th for a header without payload, each one edge
later where the pin rises close to an edge) is served.

Modes
-----

Mode ``func`` is normal operation with ``test_mode`` and ``scan_en`` low. In
mode ``shift`` ``test_mode`` and ``scan_en`` are high, scan_clk clocks every
flop through the root mux and the open clock gates, the reset synchronizers'
outputs are held inactive, and sixteen scan chains run from ``scan_in[i]`` to
``scan_out[i]``. Every flop except the reset synchronizers, and from release
1.6 the lane error flags (Lane error flags, below), becomes an ASAP7 scan flop
(SDFH). Its only output is QN, so each chain inverts at every flop.
The chains are stitched by location, each inside one clock domain where it can
be, with a lockup latch where a chain changes domain.

Units and pipeline
------------------

Ingress and slot counter
~~~~~~~~~~~~~~~~~~~~~~~~

The ingress registers on the west edge take the eight words every clk_fast
cycle. One slot counter names the slot of the words in the ingress registers.
It advances by one each cycle and wraps from 63 to 0. A group's start mark
agrees when the counter is 0 in that cycle. A start mark counts whether or not
ig_valid is high. The start that sets or reloads the counter agrees.

The counter keeps its phase while starts confirm it. If no group has marked an
agreeing start for 128 cycles (two slot cycles), the next start of any group
reloads the counter, so that the word carrying that start is slot 0. After a
clk_fast reset the counter is unconfirmed, so the first start sets it.

Each group has a current alignment and a sticky misalignment flag. The
alignment is set by an agreeing start and cleared by a disagreeing start or by
128 cycles without a start from that group (the word 128 cycles after the
group's last start is already excluded). The sticky flag is set by a
disagreeing start and cleared only by STATUS_READ with clear. A word is written
to the slot memory as valid only if ig_valid is high and its group is aligned
in that cycle (after that cycle's start has been judged), and a slot is
substituted only under the same condition. Excluding a group by its current
alignment means that one slipped group never disables the others (for example,
with group 0 slipped by one slot while groups 1 to 7 agree, only group 0 is
excluded and flagged).

Slot memory
~~~~~~~~~~~

Each group writes its own 128 x 64 bank at row {page, slot}. The write page
flips every time the counter wraps or reloads. The tap reads of an output slot
cycle use the other page, the one completed in the previous slot cycle, and
start on the same clk_fast edge as the writes of the new page, so no bank is
ever read and written at one row in one cycle. Valid bits are kept in an 8 x 128
flop array beside the banks, reset to zero.

Output slot cycle k therefore carries the words of ingress slot cycle k - 1.
When the slot counter reloads, the output slot cycles around the reload carry
words from a shortened slot cycle.

The tap decoder reads its map row four cycles, and the generator its rows two
cycles, before the slot reaches the ingress registers, so both predict the
slot. A reload that moves the counter breaks that prediction for a few slots.
After such a reload, the words of slots 0 to 3 pass to egress unsubstituted
(their generator states do not advance), and the lane words of output slots 0
to 4 that follow the reload are invalid. A reload that lands where the counter
already was (slot 0 on a wrap) changes nothing.

Tap read and crossbar
~~~~~~~~~~~~~~~~~~~~~

Each output slot has a tap-map row with one entry per lane (enable, bank,
slot). The decoder reads the active page's row a few cycles ahead of the
output slot, finds for each bank the lane that names it, registers a read
address next to each bank, reads the banks, registers the read data and valid
bit next to each bank, and selects each lane's bank (8:1) into the lane
register. A lane word is valid if its entry is enabled, it won its bank, and
the slot memory holds the word as valid.

A slot may go to several lanes (multicast) in different output slots. Two
enabled lanes of one row never name the same bank, because TAP_WRITE refuses
such a row (reply CONFLICT). If such a row reaches the decoder anyway, the
lowest-numbered lane gets the bank, the others emit an invalid word and the
sticky conflict flag is set. Until the first tap commit after a clk_fast reset
every lane is disabled, because the sweep clears both pages.

Checker and gearbox
~~~~~~~~~~~~~~~~~~~

Each lane has a PRBS checker at half rate. The gearbox on clk_fast pairs the
lane words of output slots 2k and 2k+1 in one pair register, which is stable
for two clk_fast cycles and is taken by the next clk_div2 edge. The pairing
follows the slot number carried with each word, so an even slot whose odd
partner never comes (after a counter reload) is dropped, and a pair that no
clk_div2 edge takes (in a divider pause) is dropped. A dropped word is not
compared.

The checker state of every slot is kept in the lane's checker-state macro,
which clk_fast reads as the lane word is formed and writes back when the
checker's result for the pair returns, two rows per clk_div2 cycle. Each row
keeps the number of the output slot cycle (mod 4) in which it was last
written, so that the checker knows when a row missed an update.

PRBS patterns
^^^^^^^^^^^^^

The patterns are those of ITU-T O.150 (General requirements for
instrumentation for performance measurements on digital transmission
equipment), clause 5. With b the uninverted sequence:

.. list-table::
   :header-rows: 1

   * - Code
     - Pattern
     - Recurrence
     - Output
   * - 0
     - PRBS9
     - b[n] = b[n-9] xor b[n-5]
     - b
   * - 1
     - PRBS15
     - b[n] = b[n-15] xor b[n-14]
     - not b
   * - 2
     - PRBS23
     - b[n] = b[n-23] xor b[n-18]
     - not b
   * - 3
     - PRBS31
     - b[n] = b[n-31] xor b[n-28]
     - not b

A word holds 64 consecutive bits, the earliest in bit 63 and the latest in
bit 0. A state S of length N (the pattern's degree) holds the last N
uninverted bits, S[0] being the latest. The next word W(S) follows from the
recurrence, and the state after it is bits N-1 to 0 of W(S). For example, a
PRBS9 state of 9'h1FF gives a word whose bits 63 to 55 are 0 0 0 0 0 1 1 1 1.

Checker rules
^^^^^^^^^^^^^

Each lane has an enable and a pattern p (CHK_MODE). For each processed slot the
checker takes the received word w, removes the pattern's inversion (u = w or
not w), and uses the slot's row: state S, locked, good count, bad count, stored
pattern and stored cycle number e. With j the current output slot cycle
number, d = (j - e) mod 4.

#. Lane disabled: the row is cleared. Nothing is counted.
#. Stored pattern differs from p, or d is 0 or 3 (no usable history): the row
   restarts unlocked with good = bad = 0 and S = u[N-1:0] if the word is valid,
   else 0.
#. Otherwise the expected word is E = W(S) for d = 1, and E = W(W(S)[N-1:0])
   for d = 2 (one update missed).

   a. Word not valid (ingress valid low, entry disabled, bank lost, or dropped
      before the checker): S = E[N-1:0], the rest is kept. Nothing is compared.
   b. Valid and locked: the bit errors, popcount(u xor E), are added to the
      slot's error count. S = E[N-1:0]. A word with 16 or more errors counts as
      bad. After three bad words in a row the slot loses lock (locked = 0,
      good = bad = 0, S = u[N-1:0]). A word with fewer errors sets bad = 0.
   c. Valid and unlocked: if S is not zero and u = E, good = good + 1, else
      good = 0. S = u[N-1:0] (self-synchronization). When good reaches 3 the
      slot locks (locked = 1, good = bad = 0).

In every case the row's pattern becomes p and its cycle number j. Because a
prediction from a zero state never counts as good, a slot that carries a
constant word which is zero after the inversion is removed (for example a dead
source sending zeros on PRBS9, or ones on PRBS31) never gains lock. A locked
slot whose source stops loses lock after three words.

Error counts
^^^^^^^^^^^^

Each error-count macro holds a lane pair, row = output slot, 32 bits a lane.
When a pair's result returns, clk_fast reads the two rows, adds the bit errors
with saturation at 2^32 - 1, and writes them back, so every row is passed once
in each slot cycle in which its pair was taken. A count read is served as the
pass reaches its row: the reply gives the stored count before this pass's
errors are added, and with clear the row is written with this pass's errors
alone, so no error is lost. The reply's lock bit is the slot's lock state after
the same pass, and 0 while clk_div2 is in reset or its rows are being swept.

Test-port mapper
~~~~~~~~~~~~~~~~

On clk_div2, lanes 0 and 1 leave the block two words a beat, the even slot in
the low word. tp_start marks the beat of slots 0 and 1. tp_start is low while
clk_fast is in reset, and follows the slot counter before a start has set it.
tp_valid marks a beat that carries lane data (either word valid), and a word
without a valid source is sent as zeros.

Egress
~~~~~~

Egress is a fixed pipeline of four clk_fast stages from the west registers to
the east registers, so a word seen on ``ig_`` in cycle t leaves on ``eg_`` in cycle
t + 4, substituted or not. The substitution mux is in the third stage, and its
select and generator word are ready before it. A substituted word carries the
generator word with eg_valid high, and eg_start as received.

Generator
~~~~~~~~~

The generator reads the active substitution row and the generator state of
the slot a few slots ahead of the egress mux. Each enabled entry gives a
pattern. For an enabled entry of an aligned group, the generator takes the
slot's state (replacing a zero state with all ones), emits W(S) with the
pattern's inversion, writes back W(S)[N-1:0], and queues the word for the
mux. A state advances only when its slot is substituted, so each slot's
stream is continuous over its substituted words. An error insertion
(GEN_MODE) inverts bit 0 of the group's next substituted word, and does not
change the state.

Configuration
~~~~~~~~~~~~~

The configuration unit on clk_div4 receives packets on ``cfg_rx_``, executes
one command at a time against the clk_fast units by request and acknowledge,
and returns one reply for each header, in order, on ``cfg_tx_``. Writes go to
the shadow page. A commit swaps the requested pages at their next slot-cycle
boundary and is replied after the swap. After a commit the new shadow page
holds the previous map. A substitution-map write whose row equals the
generator's read row in that cycle waits one cycle, since both pages share the
macro.

Memories
--------

All 24 macros are clocked by clk_fast on both ports, 17 of the ports through a
clock gate (Clock gating). Each sits behind a wrapper of its type, which
carries the project's own two-port model of the kit cell, built from its
Liberty pin list, with a write mask whose set bits are written (replaced).
Read data is registered in the macro and appears one clk_fast cycle after the
read address (218 ps after the edge in the typical view).

.. list-table::
   :header-rows: 1

   * - Role
     - Kit cell
     - Count
     - Row
     - Row layout
   * - slot memory
     - fakeregfile_128x64
     - 8
     - {page, slot}
     - the 64-bit word
   * - tap map
     - fakeregfile_64x64
     - 2 (one a page)
     - output slot
     - lane l in bits 10l+9 to 10l: enable (bit 9), bank (8 to 6), slot (5 to 0)
   * - substitution map
     - fakeregfile_64x64
     - 1
     - slot
     - page q in bits 32q+31 to 32q, group g in 4g+3 to 4g of it: enable
       (bit 3), reserved (2), pattern (1 to 0)
   * - generator state
     - fakeregfile_64x64
     - 4
     - slot
     - macro m holds group 2m in bits 30 to 0 and group 2m+1 in 62 to 32
   * - checker state
     - fakeregfile_64x64
     - 6 (one a lane)
     - output slot
     - S (30 to 0), locked (31), good (33 to 32), bad (35 to 34), pattern
       (37 to 36), cycle number (39 to 38)
   * - error counts
     - fakeregfile_64x64
     - 3 (one a lane pair)
     - output slot
     - lane 2m in bits 31 to 0, lane 2m+1 in 63 to 32

A cleared row (all zero) is a valid start state for every macro. The macros'
read-during-write at one row is undefined, so the testbench asserts that no
macro is read and written at the same row in one cycle. The macros' Liberty
view is typical only, so every figure that depends on macro timing is an
estimate.

``TAP_LANES`` (6, valid 2 to 8) sets the lanes, checkers and checker-state
macros, the error-count macros (one for two lanes) and the tap-map width (a
second macro a page above six lanes). At 6 the block has 24 macros.

Floorplan
---------

The outline is a rectangle 1.25 times as tall as wide at 62% utilization,
sized from the synthesized cell area plus the macros. Macro pins are all on
the west edge of each macro (M4), so macros stand in columns with their pin
edges facing a logic channel, in R0 (pins west) or MY (pins east).

.. code-block:: text

                    north: ``tp_`` (260 pins)
     +--------------------------------------------------+
     | C0 C1 E0   C2 C3 E1   C4 C5 E2   (checkers)     |
     |                                                  |
   w | S0 | ch | S4    crossbar, lane registers  G0 U  | e
   e | S1 | ch | S5                              G1    | a
   s | S2 | ch | S6    M0 M1 decoder  generators G2    | s
   t | S3 | ch | S7                              G3    | t
     |         egress pipeline (west to east)           |
     |   configuration      clock root, dividers        |
     +--------------------------------------------------+
          south: cfg_, clk_fast, scan_clk, rst_, scan_

S0 to S7 are the slot memories, in two columns of four facing a shared channel
(ch) about 20 um wide that holds the ingress write registers, read-data
registers and read addresses of each bank. The valid-bit array stands east of
S4 to S7, beside the crossbar. M0 and M1 are the tap maps next to the decoder.
C0 to C5 (checker state) and E0 to E2 (error counts) stand along the north
edge in three clusters of one lane pair each, pins facing the cluster's logic.
U (substitution map) and G0 to G3 (generator state) form a column near the east
edge, pins facing west toward the generator and egress registers.
Configuration sits in the south near its pins, and the clock root with the
dividers in the south middle.

Clock trees
-----------

clk_fast enters in the south middle. Its tree aims at 300 to 330 ps
insertion at SS (limit 380 ps). The 48 macro clock pins hang on the register
tree on branches of their own, which start a level above the leaves and land
the macros up to 45 ps before the latest register, for their 50 ps of hold.
A gated pin keeps its gate beside the pin, with a buffer of its own after it,
on its macro's branch.
The divided trees start at their gates beside the root mux, one gate behind
clk_fast, and are balanced to land within 30 ps of clk_fast's mean arrival at
the crossing registers (limit 60 ps of skew, and 450 ps of insertion with the
divider). The root mux, the gates and the phase counter may use SLVT cells.

Timing budget at SS
-------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - macro read
     - 218 ps access plus the 10% derate of a typical-only view (240 ps),
       into a register within a few microns of the macro pins
   * - tap select
     - bank register to lane register through an 8:1 select and up to about
       120 um of wire, in one clk_fast cycle
   * - macro inputs
     - registered and launched close to the pins. The macros need 50 ps of
       hold at every corner, so their clock pins may be clocked a little early
       within the 60 ps domain skew, and delay cells are allowed for the rest
   * - crossings
     - clk_fast to and from the divided clocks in one clk_fast cycle, launch
       and capture registers kept close
   * - div_sync
     - captured on the west edge (320 ps input delay leaves 303 ps less
       uncertainty and setup), then pipelined to the divider
   * - egress
     - four stages across the die, no stage with more than one mux
   * - ingress
     - 290 ps input delay, captured in the west registers
   * - test port and configuration
     - registered at the port, against the mean arrival of clk_div2 and
       clk_div4

Long paths found at placement are mended in the RTL by moving or adding
registers, never by exceptions.

Power and IR drop
-----------------

Static IR drop is at most 3% per rail at the workload's power, with 2.2 mW for
each slot memory and 1.0 mW for each 64 x 64 macro (33.6 mW of macros in all).
Sign-off counts more than that. It adds these figures to the fakeregfile
Liberty's own clock-pin power, 1.345 pJ on each edge of each of the two clock
pins, which is 8.4 mW a macro at 1,555.2 MHz. Without clock gating, run D's
sign-off therefore counted 237.9 mW of macros in 299.28 mW, about 10 W/mm2
over the die. We size the grid for that ungated count, so the stated power is
covered as well. With the gates, the sign-off of release 1.5 (run R) counts
240.94 mW at the bench workload, and the grid keeps the ungated sizing.

The current is far from even. At 9.4 mW a 64 x 64 macro and 10.6 mW a slot
memory by sign-off's count, the north row of ten macros draws about 94 mW in a
strip 28 um high, and the two slot-memory columns draw about 85 mW. The grid
is therefore sized level by level so that the current never runs far on a
thin layer:

- M8 and M9 form the mesh. They carry no signals, so their straps take the
  rule deck's widest width of 2 um at the wide-metal spacing of 1 um, every
  6 um for each net (a third of each layer a net).
- M7 straps every 3.24 um bring the current down under the mesh, so that it
  runs at most about 3 um on M6.
- M5 and M6 straps every 2.7 um reach the cell rows. The core's M5 pitch also
  keeps the rows between the slot memories short, where the rails end at a
  macro's halo.
- Over each register file, four M5 straps a net cross all of its M4 supply
  bars and meet the core's M6 straps. Over the slot memories M6 is the only
  layer on which wires cross a column, so the M6 straps there stay thin.

The block assumes that the chip feeds it from a bump array with each rail's
bumps 50 um apart both ways and 16 um pads. Each bump row holds both rails,
VDD and VSS alternating 25 um apart, and rows and columns are centred on the
die, which gives four rows of three bumps of each rail (VDD at x = 13.4,
63.4 and 113.4 um, VSS 25 um east of each, rows at y = 19.9, 69.9, 119.9 and
169.9 um). A pad feeds every M9 strap of its rail that runs under it, along
the pad's whole height, which is how a bump lands on the mesh. The block's
own drop then adds to the chip's, within the 3% that the requirements give
each rail.

Size
----

At TAP_LANES = 6 the first synthesis (run 1) gave 58,953 cells, 16,079 of
them registers, and the sign-off of run D counted 59,010 synthesized and
73,688 placed cells, against the requirements' estimate of about 80,000 as
placed. Each lane costs about 5,000 synthesized cells, so seven or eight lanes
would come nearer 80,000, but they would also add a checker-state macro a lane, a
fourth error-count macro and a second tap-map macro a page (28 or 29 macros
against the 24 that the requirements state). TAP_LANES therefore stays at 6,
and the planned size is corrected to about 60,000 synthesized and 74,000
placed cells.

The outline is sized from run 1's synthesized cell area (8,997 um2 of standard
cells) with allowances for repair (6%), port buffers, the scan flops (1,171
um2) and taps, plus 5,992 um2 of macros, at 62%. That gives a core of 147.4 by
185.2 um and a die of 151.7 by 189.5 um (Sarawak-TAM layout, Die size).
Releases 1.0 to 1.5 keep the outline frozen at 151.794 by 189.810 um, and
release 1.6 keeps it as well.

Lane error flags (release 1.6)
------------------------------

Software finds a failing tap lane today by reading up to 384 error counts
over the clk_div4 fabric. Release 1.6 gives the status word one sticky error
flag per lane, set by an error-count pass that finds bit errors on that lane
and cleared by a STATUS_READ with clear, so one STATUS_READ names the lanes
that saw errors since the last clear. The flags are held clear while
clk_fast is not ready, and no other reset touches them. Their bits and rules
are in the Sarawak-TAM interface specification (Status word, Requests that
meet), and the Design review gives the three findings on this plan (E1 to
E3).

The change comes after the masks, so it is made as a metal-only ECO on
release 1.5's routed layout (commit ``e182816``), by the method that the
Integration notes give (Spare cells and metal-only changes). It adds no cell and
moves none. It connects spares in the base layers and routes them on M2 to
M7. It takes 94 of the 2,245 spares (run S).

Logic of one flag
~~~~~~~~~~~~~~~~~

Each flag is made of three parts, all from spares and all on clk_fast:

- a 7-input OR of the lane's ``pass_errors`` (the bit errors of its pass,
  registered in the lane on clk_fast, with no reset), gated by the pass strobe
  and by ``fast_ready``. The two lanes of a pair take the strobe of the pair's
  first lane, on which the error-count unit passes both
- a set, hold and clear term into one spare flop
- the flag's term into the result register for STATUS_READ, blocked while
  ``test_mode`` is high. It joins the status bit's data term, the count
  reply, which is zero while the status word is taken, ahead of that term's
  inverter, since the register's enable select arrives too late for one more
  cell after it

The spare flop is a DFFHQNx1 with no reset and no scan input, and its only
output is QN. Either the stored value or the merge term therefore carries one
inversion, and only the proof of the final netlist shows that each one was
wired the right way (E2).

Clear and clock
~~~~~~~~~~~~~~~

The spare flop has no reset pin, so the clear is synchronous. The flag's D
input is low in every cycle in which ``fast_ready`` is low, whatever the set
term says. The clear is taken from ``fast_ready`` and not from the clk_fast
reset, because the reset is released 64 cycles before the sweep ends. Passes
can be made in those cycles, and ``pass_errors`` can still hold a count from
before the reset (E1). The same clear gives the flags a known value at
power-on, once clk_fast has run during the reset.

Each spare flop's clock pin, tied low in release 1.5, goes to the nearest
clk_fast leaf net that has no clock gate above it. A leaf behind a register
clock gate stops in that group's idle cycles, and the flag would then miss a
set or a clear. The new sinks load their leaf nets, and clk_fast's skew was
57.4 ps at SS in run R against the 60 ps limit, so the clock report is run
again on the ECO's layout.

Scan
~~~~

The flag flops are on no scan chain, and the chains stay as released. Their
clock leaves carry scan_clk in mode ``shift`` and their D inputs come from
logic that the shift fills with chain data, so in shift and in scan capture
they hold unknown values. Each flag's term into the result register is
therefore blocked while ``test_mode`` is high, and capture sees the constants
of release 1.5 in the flag bits (E3). Scan tests none of the ECO's cells. The
ECO's run record lists them with their count as a loss of coverage.

Hold margin
~~~~~~~~~~~

Hold on the new paths is repaired with the spare groups' delay cells (HB1 to
HB4). The flow's ECO stage works to a 5 ps margin, but on run R's layout its
extraction read hold up to 6.6 ps above sign-off's at FF (Sarawak-TAM layout,
Hold repair). An endpoint that the flow leaves at a margin m thus reads at
least m - 6.6 ps at sign-off, so the new paths are repaired to at least 6.6 ps
in the flow's timing. At 5 ps an endpoint could read -1.6 ps at sign-off.

Sources and sign-off
~~~~~~~~~~~~~~~~~~~~

The released RTL, model, bench and layout scripts stay as they are, so
``make`` still rebuilds release 1.5's database byte for byte. The ECO's
change to the RTL, model and bench is a set of patches in ``eco/``. ``make
eco-source`` applies them to a copy in ``build/eco/source`` and writes its
own design description there, which the ECO's sign-off reads.

The netlist written from the ECO's database is the final netlist. Sign-off's
rtl and equiv checks and CI's equivalence run prove that netlist against the
patched RTL, with each spare flop matched to its flag register. A proof on a
separate synthesis of the patched RTL would never see the layout. A lane's
flag on the wrong bit, or a QN wired without its inversion, would pass it,
and LVS would pass as well, since it compares the layout with the ECO
database's own netlist (E2).

The ECO has its own sign-off configuration and make targets, and release
1.5's configuration stays as it is.

.. list-table:: ECO sign-off configuration
   :header-rows: 1

   * - Item
     - Setting
   * - configuration
     - ``signoff/sarawak_tam_eco.toml``
   * - limits
     - ``signoff/sarawak_tam_eco.limits.toml``, equal to release 1.5's
   * - design description
     - the patched copy's, written by ``make eco-source``
   * - ``[frozen]`` start
     - release 1.5's final database, which ``make`` rebuilds
   * - ``[frozen]`` keeps
     - base layers, ports, pins, pin order and outline. The logic changes, so
       it is not kept
