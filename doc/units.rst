Sarawak-TAM unit boundaries
===========================

The RTL is one module a file under ``rtl/``. This page gives the hierarchy,
the instance names that the floorplan scripts look for, and the signals that
pass between units, so that each unit can be written and tested on its own.
Behaviour is specified in the Sarawak-TAM specification and ports in the
interface specification.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_clocks``
     - ``tam_clocks``
     - all
     - root mux ``u_root_mux`` (``tam_clock_mux``), gates ``u_gate_div2`` and
       ``u_gate_div4`` (``tam_clock_gate``), divider ``u_divider``
       (``tam_divider``), reset synchronizers (``tam_reset_sync``), reset views
       between domains
   * - ``u_sweep``
     - ``tam_sweep``
     - clk_fast
     - 64-cycle clear of the 64 x 64 macros after a clk_fast reset
   * - ``u_ingress``
     - ``tam_ingress``
     - clk_fast
     - west registers, slot counter, alignment and flags, write page
   * - ``u_tap/g_bank[g].u_bank``
     - ``tam_slot_bank``
     - clk_fast
     - one slot memory ``u_ram`` (``tam_ram_128x64``), its valid bits, read
       address and read-data registers
   * - ``u_tap``
     - ``tam_tap``
     - clk_fast
     - tap maps ``u_map_page0`` and ``u_map_page1`` (``tam_ram_64x64``),
       decoder, conflict flag, lane select and lane registers
   * - ``u_generator``
     - ``tam_generator``
     - clk_fast
     - substitution map ``u_submap``, generator state ``g_state[m].u_genstate``,
       LFSR step, word queue
   * - ``u_egress``
     - ``tam_egress``
     - clk_fast
     - four-stage pipeline and substitution mux
   * - ``g_lane[l].u_lane``
     - ``tam_lane``
     - clk_fast, clk_div2
     - checker state ``u_chkstate`` (``tam_ram_64x64``), gearbox pair register,
       write-back, checker-state sweep after a clk_div2 reset, and the
       clk_div2 checker ``u_checker`` (``tam_checker``)
   * - ``g_pair[m].u_errcount``
     - ``tam_error_count``
     - clk_fast
     - error counts ``u_errram`` (``tam_ram_64x64``) of lanes 2m and 2m+1, and
       the read-modify-write with count reads
   * - ``u_testport``
     - ``tam_testport``
     - clk_div2
     - test-port mapper and north registers
   * - ``u_cfg``
     - ``tam_cfg``
     - clk_div4
     - receiver, command sequencer, reply sender, mode registers
   * - ``u_cmd_fast``
     - ``tam_cmd_fast``
     - clk_fast
     - clk_fast end of the command handshake, status read and clear. With
       the ECO's patch also the lane error flags ``lane_flags``

Every macro instance inside a wrapper is named ``u_macro``. The slot banks
are instantiated inside ``u_tap``, beside the decoder that drives their read
addresses. Shared functions (PRBS word step, popcount) are in the package
``tam_pkg`` (``rtl/tam_pkg.sv``). ``TAP_LANES`` is a parameter of the top,
passed down to every unit that depends on it.

Memory wrappers
---------------

``tam_ram_64x64`` and ``tam_ram_128x64`` have the same ports and parameters.
``ROW`` is 6 or 7 bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - clk_fast, to both macro clock pins, through the port's clock gate
       where the port is gated
   * - ``test_mode``
     - in
     - the top's ``test_mode``, which holds every port gate open in mode
       ``shift``. Unused by a wrapper without gates
   * - ``read_enable``, ``read_row``
     - in
     - read request
   * - ``read_data[63:0]``
     - out
     - data of the row requested in the previous cycle. Held when no read
       was requested
   * - ``write_enable``, ``write_row``, ``write_data[63:0]``, ``write_mask[63:0]``
     - in
     - write of the bits whose mask bit is 1

A port is gated when its parameter is 1 (``READ_GATED`` for ``rclk``,
``WRITE_GATED`` for ``wclk``, both 0 by default). The wrapper then puts a
``tam_clock_gate`` in front of that clock pin, enabled by the port's own
``read_enable`` or ``write_enable``, so the macro sees a clock edge only in a
cycle in which the port reads or writes. The enable is the register that
already drives the macro's enable pin, a full cycle ahead of the edge. The
gate is ``g_read.u_read_gate`` or ``g_write.u_write_gate`` inside the wrapper,
and its output drives the macro pin alone.

.. list-table:: Gated macro ports
   :header-rows: 1

   * - Wrapper instance
     - Gated port
     - Enable
   * - ``u_tap/g_bank[g].u_bank/u_ram``
     - read
     - ``ren_q``
   * - ``u_tap/u_map_page0``, ``u_tap/u_map_page1``
     - read and write
     - ``ren0_q``, ``wen0_q`` and ``ren1_q``, ``wen1_q``
   * - ``u_generator/u_submap``
     - write
     - ``wmap_en_q``
   * - ``u_generator/g_state[m].u_genstate``
     - write
     - ``wst_en_q[m]``

The other ports run every cycle in steady traffic (checker state, error
counts, substitution-map and generator-state reads) or have their enable tied
high (slot-memory write), so they stay on the plain clock.

Register clock gates
--------------------

Register groups of at least 16 flops that load in few cycles have their own
``tam_clock_gate``, instantiated in the RTL beside the registers. Each
``always_ff`` of such a group is clocked by the gate's ``gated_clk``, and the
gate's test enable is ``test_mode``. An enable is the group's load condition,
or a narrower one where the registers are read only under it. A gate held open
changes power alone.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Registers
     - Enable
   * - ``u_tap/g_bank[g].u_bank/g_vblock[b].u_vblock_gate``
     - 64
     - valid flags of rows 16b to 16b + 15
     - ``rst_fast`` or a write into the block (``wrow_q[6:4] == b``)
   * - ``u_tap/g_bank[g].u_bank/u_data_gate``
     - 8
     - read data ``bank_data_q``
     - ``read_done_q``, which is ``ren_q`` one cycle later. The macro holds
       its output between reads
   * - ``u_generator/g_queue[g].u_queue_gate``
     - 8
     - word queue ``word_q[g]``, ``pat_q[g]``
     - the row's entry enable of group g and ``pv_c_q``, a superset of
       ``sel_q[g]``, under which alone the queue is read
   * - ``u_generator/g_writeback[m].u_writeback_gate``
     - 4
     - write-back data ``wst_data_q[2m]``, ``wst_data_q[2m+1]``
     - the D input of ``wst_en_q[m]`` (sweep or a substitution of either
       group)
   * - ``g_lane[l].u_lane/u_even_gate``
     - 6
     - even register (``even_word``, ``even_valid``, ``even_state``,
       ``even_clean``)
     - even ``row_slot``
   * - ``g_lane[l].u_lane/u_pair_gate``
     - 6
     - pair register (``pair_word``, ``pair_valid``, ``pair_state``,
       ``pair_cycle``, ``pair_slot``, ``pair_clean``)
     - odd ``row_slot`` (``pair_load``)

With the 17 macro port gates and the divider's two, the design holds 115 clock
gates.

Signals between units
---------------------

All are active high. A pulse lasts one cycle of its clock. A request (req)
stays high, with its fields unchanged, until the matching done pulse, or until
the requester drops it because of a reset.

.. list-table:: From the top
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - ``test_mode``
     -
     - high in mode ``shift``. It selects scan_clk at the root mux and is the
       test enable of every clock gate, so each gate is open while the chains
       shift. It goes to ``u_clocks``, ``u_tap`` (and its slot banks),
       ``u_generator`` and every ``g_lane[l].u_lane``, and with the ECO's
       patch to ``u_cmd_fast``, where it blocks the lane error flags

.. list-table:: From ``u_clocks``
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - ``clk_fast_root``, ``clk_div2``, ``clk_div4``
     -
     - the three tree roots
   * - ``rst_fast``, ``rst_div2``, ``rst_div4``
     - own
     - synchronous reset of each domain (after synchronizer and the two plain
       flops), inactive in mode ``shift``
   * - ``div2_tick``, ``div4_tick``
     - clk_fast
     - high in the clk_fast cycle that ends with a rising edge of clk_div2 or
       clk_div4
   * - ``div2_reset_fast``, ``div4_reset_fast``
     - clk_fast
     - rst_div2 and rst_div4 as registered in clk_fast
   * - ``fast_reset_div4``
     - clk_div4
     - rst_fast as registered in clk_div4

.. list-table:: From ``u_sweep``
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - ``sweep_active``, ``sweep_row[5:0]``
     - clk_fast
     - for 64 cycles after rst_fast falls, row r of every 64 x 64 macro is
       written with zeros in the cycle where sweep_row is r. No macro read is
       issued while sweep_active is high
   * - ``fast_ready``
     - clk_fast
     - not in reset and not sweeping

.. list-table:: From ``u_tap`` to the lanes
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - ``lane_data[64*TAP_LANES-1:0]``, ``lane_valid[TAP_LANES-1:0]``
     - clk_fast
     - the lane registers: word and valid of output slot ``lane_slot``
   * - ``lane_slot[5:0]``, ``lane_cycle[1:0]``
     - clk_fast
     - output slot of the lane registers, and the output slot cycle number mod
       4, which increments in each cycle whose lane_slot is 0. The slot
       follows the slot counter with a fixed delay, so it jumps when that
       reloads

.. list-table:: Between ``u_cmd_fast`` and the clk_fast units
   :header-rows: 1

   * - Signal
     - Dir (from u_cmd_fast)
     - Meaning
   * - ``tap_write``, ``tap_write_row[5:0]``, ``tap_write_data[10*TAP_LANES-1:0]``
     - out
     - pulse: write the row to the shadow tap page
   * - ``sub_write_req``, ``sub_write_row[5:0]``, ``sub_write_data[31:0]``, ``sub_write_done``
     - out, out, out, in
     - write the row's shadow half of the substitution map. Done when written
   * - ``tap_commit_req``, ``tap_commit_done``
     - out, in
     - swap tap pages at the next output slot cycle boundary. Done in the
       cycle after the swap
   * - ``sub_commit_req``, ``sub_commit_done``
     - out, in
     - swap substitution pages at the generator's next slot cycle boundary
   * - ``gen_insert``, ``gen_insert_group[2:0]``
     - out
     - pulse: insert an error in the group's next substituted word
   * - ``misalign_flags[7:0]``, ``aligned[7:0]``, ``conflict_flag``
     - in
     - from u_ingress and u_tap
   * - ``flag_clear``, ``flag_clear_mask[8:0]``
     - out
     - pulse: clear the sticky flags whose mask bit is 1 (bit 8 the conflict
       flag). A flag set in the same cycle stays set
   * - ``count_req``, ``count_lane[2:0]``, ``count_slot[5:0]``, ``count_clear``
     - out
     - to the lane pair's error-count unit
   * - ``count_done``, ``count_value[31:0]``, ``count_locked``
     - in
     - pulse from the error-count unit when the pass reaches the row
   * - ``div2_ready``
     - in
     - from the lanes: clk_div2 out of reset and every checker-state sweep
       done
   * - ``lane_pass[TAP_LANES-1:0]`` (ECO patch)
     - in
     - error-count pass strobe of each lane, wired in the top as
       ``pass[2*(l/2)]``, the strobe of the pair's first lane, on which the
       error-count unit passes both lanes
   * - ``lane_errors[7*TAP_LANES-1:0]`` (ECO patch)
     - in
     - the lanes' ``pass_errors``, 7 bits a lane, registered in the lane on
       clk_fast with no reset

The entries marked as the ECO's patch exist only in the patched copy of the
design that ``eco/rtl.patch`` makes (``make eco-source``), not in the released
RTL under ``rtl/``. In that copy ``u_cmd_fast`` holds one flag a lane in
``lane_flags[TAP_LANES-1:0]``, a register without reset that is cleared while
``fast_ready`` is low and set by ``lane_pass`` with nonzero ``lane_errors``.
Each flag reaches the status word through a term that ``test_mode`` blocks.
The Sarawak-TAM interface specification (Status word) gives the bits and
rules.

.. list-table:: From ``u_cfg``
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - ``checker_enable[TAP_LANES-1:0]``, ``checker_pattern[2*TAP_LANES-1:0]``
     - clk_div4
     - CHK_MODE registers, cleared by rst_div4. Read in clk_div2 as
       quasi-static signals

Hazards that every unit keeps
-----------------------------

- No macro is read and written at one row in one cycle. Where a counter
  reload could make a write-back meet a read of its row, the unit drops or
  delays the write-back and keeps the stated outcome.
- Every macro input is driven from a register in its own unit.
- Every register on a path between clocks is a plain register, launched and
  captured in one clk_fast cycle, and the clk_fast side uses the ticks to know
  when a divided clock takes or gives data.
