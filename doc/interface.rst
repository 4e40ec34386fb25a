Sarawak-TAM interface specification
===================================

This is what an integrator and a testbench see of ``sarawak_tam``: its ports,
the configuration packets and replies, the status word, and the outcome
wherever two requests meet on one address or resource. The behaviour behind
the ports is in the Sarawak-TAM specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk_fast``
     - in
     - 1
     -
     - south
     - 1,555.2 MHz main clock
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - scan shift clock, mode ``shift`` only
   * - ``rst_fast_n``, ``rst_div2_n``, ``rst_div4_n``
     - in
     - 1 each
     - asynchronous
     - south
     - resets of clk_fast, clk_div2 and clk_div4, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - south
     - mode ``shift`` when high, both low in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan_clk
     - south
     - scan chain i runs from scan_in[i] to scan_out[i]
   * - ``div_sync``
     - in
     - 1
     - clk_fast
     - west
     - divider alignment, rising edge
   * - ``ig_data``
     - in
     - 512
     - clk_fast
     - west
     - group g in bits 64g+63 to 64g
   * - ``ig_start``, ``ig_valid``
     - in
     - 8 each
     - clk_fast
     - west
     - bit g: slot 0 of group g, word g valid
   * - ``eg_data``
     - out
     - 512
     - clk_fast
     - east
     - group g in bits 64g+63 to 64g
   * - ``eg_start``, ``eg_valid``
     - out
     - 8 each
     - clk_fast
     - east
     - bit g: start and valid of egress word g
   * - ``tp_data``
     - out
     - 256
     - clk_div2
     - north
     - lane l in bits 128l+127 to 128l: even slot in the low 64 bits
   * - ``tp_start``, ``tp_valid``
     - out
     - 2 each
     - clk_div2
     - north
     - bit l: beat of slots 0 and 1, beat carries lane data
   * - ``cfg_rx_data``, ``cfg_rx_valid``
     - in
     - 32, 1
     - clk_div4
     - south
     - request words
   * - ``cfg_rx_ready``
     - out
     - 1
     - clk_div4
     - south
     - the block takes the word
   * - ``cfg_tx_data``, ``cfg_tx_valid``
     - out
     - 32, 1
     - clk_div4
     - south
     - reply words
   * - ``cfg_tx_ready``
     - in
     - 1
     - clk_div4
     - south
     - the fabric takes the word

A word moves on a stream in a clock cycle where valid and ready are both high
at the rising edge of the stream's clock. Valid does not wait for ready, and a
word offered stays unchanged until it is taken. The north and south ports are
timed against clk_div2 and clk_div4, whose edges are clk_fast edges, so the
fabric and the test-port receiver can sample them with clk_fast as long as
they keep to the divided phase.

Timing seen at the ports
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - egress latency
     - a word on ``ig_`` in clk_fast cycle t is on ``eg_`` in cycle t + 4, whether or
       not it is substituted
   * - sync
     - a div_sync rising edge first sampled high at clk_fast edge t gives a
       clk_div2 and clk_div4 rising edge at edge t + 8. Divided edges up to
       edge t + 4 keep the old phase, and from edge t + 5 they follow the new
       one, less the edges that a pause of 0 to 3 cycles drops
   * - test port
     - ``tp_`` outputs change only at clk_div2 rising edges, cfg_rx_ready and
       ``cfg_tx_`` only at clk_div4 rising edges
   * - tap lanes
     - output slot cycle k carries the words of ingress slot cycle k - 1. Each
       lane carries one word an output slot, 99.5 Gb/s of monitoring a lane
   * - eg_data, tp_data in reset
     - eg_data is unspecified while clk_fast is in reset. tp_data is zero while
       clk_div2 is in reset

Configuration packets
---------------------

Every word carries a header mark in bit 31: 1 for the first word of a packet
(the header), 0 for a payload word. A payload word has bit 30 zero and its
data in bits 29 to 0. Fields not named below are zero when sent and ignored
when received.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 (header mark)
   * - 30 to 27
     - opcode
   * - 26 to 24
     - lane, or group for GEN_MODE
   * - 21 to 16
     - slot (the map row, or the output slot of a count)
   * - 15 to 0
     - argument

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Name
     - Argument
     - Payload words
     - Action
     - Reply payload
   * - 1
     - TAP_WRITE
     -
     - ceil(TAP_LANES / 3) (2): lane l in word l / 3, bits 10(l mod 3)+9 to
       10(l mod 3), as a tap-map entry
     - writes tap-map row ``slot`` of the shadow page
     -
   * - 2
     - SUB_WRITE
     -
     - 2: groups 4w to 4w+3 in bits 15 to 0 of word w, 4 bits a group as a
       substitution entry
     - writes substitution row ``slot`` of the shadow page
     -
   * - 3
     - COMMIT
     - bit 0 tap page, bit 1 substitution page
     -
     - swaps the pages named at their next slot-cycle boundary, replied after
       the swap
     -
   * - 4
     - GEN_MODE
     - bit 0 insert an error
     -
     - with bit 0 set, bit 0 of the next substituted word of group ``lane`` is
       inverted. With bit 0 clear nothing changes, and a pending insertion
       stays
     -
   * - 5
     - CHK_MODE
     - bit 0 enable, bits 2 to 1 pattern
     -
     - sets checker ``lane``'s enable and pattern, which a clk_div4 reset
       clears
     -
   * - 6
     - COUNT_READ
     - bit 0 clear
     -
     - reads, and with clear clears, the error count of ``lane`` at output
       slot ``slot``
     - word 0: count bits 29 to 0. Word 1: bits 1 to 0 count bits 31 to 30,
       bit 2 locked
   * - 7
     - STATUS_READ
     - bit 0 clear
     -
     - reads the status word, and with clear clears the sticky flags that it
       returns
     - word 0: status word bits 29 to 0

.. list-table:: Reply header
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 (header mark)
   * - 30 to 27, 26 to 24, 21 to 16
     - opcode, lane and slot of the request
   * - 3 to 0
     - status

.. list-table:: Reply status
   :header-rows: 1

   * - Code
     - Name
     - When
   * - 0
     - OK
     - the command was carried out; only OK replies carry payload
   * - 1
     - BAD_OPCODE
     - opcode 0 or 8 to 15. Its payload words are discarded
   * - 2
     - TRUNCATED
     - a header arrived before the packet's payload was complete. The partial
       packet is dropped and the new header starts the next packet
   * - 3
     - BAD_LANE
     - CHK_MODE or COUNT_READ with lane at or above TAP_LANES
   * - 4
     - CONFLICT
     - TAP_WRITE with two enabled lanes naming one bank. Nothing is written
   * - 5
     - NOT_READY
     - the command needs clk_fast, which is in reset or sweeping, or entered
       reset while the command was outstanding

BAD_OPCODE, BAD_LANE and CONFLICT are decided in clk_div4 and win over
NOT_READY.

The receiver works on one packet at a time. After a packet's last word (or the
header that truncated it) cfg_rx_ready stays low until the whole reply has
been sent. While it waits for a header, the receiver takes and discards
payload words, which is how it regains framing after a clk_div4 reset or after
a packet that it refused. A fabric that receives a header while it expects
reply payload drops the partial reply, since the block begins again with a
header after a clk_div4 reset.

Commands that need clk_fast are TAP_WRITE, SUB_WRITE, COMMIT, GEN_MODE,
COUNT_READ and STATUS_READ. CHK_MODE is served in clk_div4 alone. STATUS_READ
is also served in clk_div4 alone while clk_fast is not ready, with every bit
of the status word zero, and its reply is then OK. A command that clk_fast has
not completed when clk_div4 enters reset is abandoned, and a write that had
already landed stays.

Status word
-----------

From release 1.6 the status word carries one sticky error flag per tap lane,
so that one STATUS_READ names the lanes that saw bit errors since the last
clear, where software had to read up to 384 error counts before. Release 1.6
is a metal-only ECO on the layout of release 1.5 (commit ``e182816``), and
release 1.5 reads the bits of the lane error flags as zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Kind
   * - 7 to 0
     - misalignment flag of each group
     - sticky, cleared by STATUS_READ with clear
   * - 8
     - tap conflict flag (a conflicting row reached the decoder)
     - sticky, cleared by STATUS_READ with clear
   * - 9, 10
     - error flags of lanes 6 and 7 (release 1.6, TAP_LANES 7 or 8)
     - sticky, cleared by STATUS_READ with clear
   * - 11, 12
     - error flags of lanes 4 and 5 (release 1.6)
     - sticky, cleared by STATUS_READ with clear
   * - 15 to 13
     - zero
     -
   * - 23 to 16
     - current alignment of each group
     - live
   * - 24
     - clk_fast ready (out of reset and sweep)
     - live
   * - 25
     - clk_div2 ready (out of reset, checker-state sweep done)
     - live
   * - 29 to 26
     - error flags of lanes 0 to 3, lane l in bit 26 + l (release 1.6)
     - sticky, cleared by STATUS_READ with clear
   * - 31, 30
     - zero
     -

The flag of a lane that the build does not have reads 0, so at TAP_LANES = 6
bits 9 and 10 are zero.

A lane's error flag is set in the clk_fast cycle after an error-count pass
whose bit errors for that lane are not zero, whether or not the stored count
then saturates. Both lanes of a pair are passed on the strobe of the
pair's first lane (lane 2m of lanes 2m and 2m+1), and both flags take that
strobe.

A STATUS_READ with clear reads and clears the sticky flags in one clk_fast
cycle. A flag that is set again in that cycle stays set, so the reply shows
it as it was before the cycle and it reads 1 afterwards. A STATUS_READ
without clear leaves every flag as it is.

The lane error flags are on no scan chain. While ``test_mode`` is high each
flag is blocked from the result register that holds the reply, so scan
capture sees the constants of release 1.5 in those bits. In mode ``func``
``test_mode`` is low.

A payload word carries 30 bits of data, so the STATUS_READ reply returns
status bits 29 to 0 alone. Lanes 4 and 5 therefore take bits 11 and 12 of the
zero field, where lanes 0 to 3 follow on from bit 26, so that every lane's
flag reaches the fabric in the one reply word.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two enabled lanes on one bank in one TAP_WRITE
     - reply CONFLICT, the row is unchanged
   * - conflicting row at the decoder
     - lowest-numbered lane reads the bank, the others give invalid words,
       conflict flag set
   * - map write against a commit
     - commands run one at a time in packet order. A write before the commit
       lands in the page that becomes active, a write after it in the new
       shadow page
   * - tap commit against traffic
     - every output slot cycle uses one page throughout. Every output slot
       cycle whose tp_start beat comes after the commit reply uses the new
       page
   * - substitution commit against traffic
     - every egress slot cycle uses one page. Every egress slot cycle that
       starts on ``eg_`` after the commit reply uses the new page
   * - substitution-map write against the generator's read of the same row
     - the write waits one clk_fast cycle, the read is undisturbed
   * - count read against its update
     - the reply gives the count before the pass's errors. With clear, the row
       keeps the pass's errors alone
   * - count read while clk_div2 is in reset
     - served as at other times (with clear the count is cleared), lock bit 0.
       The reset keeps the counts
   * - any clk_fast command while clk_fast is in reset or sweeping
     - reply NOT_READY, nothing written
   * - clk_fast reset while a command is outstanding
     - reply NOT_READY. A write that had landed is cleared by the sweep
   * - clk_div4 reset while a command is outstanding
     - no reply. The command is abandoned, or stays if its write had landed
   * - lane error flags and a clk_fast reset
     - the flags are held clear, and cannot be set, until clk_fast is ready
       (reset and sweep), and the clear wins over a set. A STATUS_READ in the
       first ready cycle shows every lane flag clear, even if errors were
       pending at the reset or passes were made during the sweep
   * - lane error flags and a clk_div2 reset, a clk_div4 reset, CHK_MODE or
       COUNT_READ with clear
     - the flags are kept
   * - word in the first cycle after a reset ends
     - cfg_rx_ready is low until clk_div4 has left reset. Commands that need
       clk_fast are refused with NOT_READY until its sweep ends. A command is
       judged as its request reaches clk_fast, 6 clk_fast cycles after the
       edge that takes its last word (10 for a header without payload)
   * - ingress start marks that disagree
     - the slot counter keeps the phase that any agreeing start confirms. Each
       disagreeing group is excluded and flagged. With no agreeing start for
       128 cycles, the next start (lowest-numbered group when several start at
       once) sets the counter. Slots 0 to 3 after a reload that moves the counter are not
       substituted, and lane words of output slots 0 to 4 after it are invalid
   * - two GEN_MODE error insertions before a substituted word
     - one error is inserted
   * - CHK_MODE while the lane's slots are locked
     - a changed pattern restarts every slot unlocked as it is next processed.
       Disabling a lane clears its slots' state. Error counts are kept
