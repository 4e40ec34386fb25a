Run Q: clock gating at the register files and the registers (release 1.5 candidate)
===================================================================================

Sign-off's power at the bench workload was 297.03 mW at TT in release 1.4
(run P), and 237.9 mW of it was the register files. Their Liberty charges
1.345 pJ on every edge of each clock pin whatever the enables, which is
4.184 mW a pin at clk_fast, and the block had no clock gate beyond the two
of the dividers. The switch carries three instances of the block, so the
power report gave the reason for an RTL change after the freeze. Run Q adds
113 clock gates: 17 at register-file ports and 96 at register groups.

Run Q is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``7304a83``, in a checkout where the lock check applies, and the
release run on the same build at commit ``c54c475``, which adds the
recorded figures. They printed, in 28 minutes 50 seconds and 16 minutes 51
seconds:

.. code-block:: text

   SIGNOFF PASS sarawak_tam: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 20 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

Run Q's final DEF (md5 ``b98886787e070d9c...``) equals that of the working
build from which the committed hand-off views were written. Power is 240.72
mW, so the target of 255 mW is met. The hold-cell target is
missed (1,731 hold cells against about 978, 10% above run M's 889), so
release 1.4 stays the signed-off release and run Q is not tagged. The rest
of this record gives the analysis, the gates, the figures and that miss.

.. image:: pictures/placement_q.png
   :width: 500

The picture (``make picture-place``, run Q) shows the placed cells with the
macros labelled by unit. The floorplan is release 1.4's, and the gates sit
among the cells that they clock.

Analysis
--------

``make gating-analysis`` binds a counting probe into the locked bench's top,
runs the workload test with both seeds on the RTL, and counts for every
register-file port the cycles with its enable high and for every register
group the cycles in which it loads and in which its value changes. It adds
the clock tree, the setup timing at SS of every macro enable and of the tap
pipeline from the routed layout, the gate's energy from the kit's Liberty,
and each instance's power from sign-off. The figures below come from its run
on release 1.4's layout and RTL. A rate is over all clk_fast edges of the
run; steady is from the first tap commit to the end, which leaves out reset,
the sweep and configuration. A port's saving is (1 - rate) x 4.184 mW.

.. list-table:: Register-file ports (seed 1, seed 2 within 0.08)
   :header-rows: 1

   * - Port
     - Count
     - Rate, run
     - Rate, steady
     - Saving, run (mW)
     - Enable and its slack at the pin (SS)
     - Gated
   * - slot memory read
     - 8
     - 0.45 to 0.50
     - 0.70 to 0.80
     - 17.38
     - ``ren_q``, +282 to +367 ps
     - yes
   * - slot memory write
     - 8
     - 1.00
     - 1.00
     - 0
     - tied high
     - no
   * - tap map read (two pages)
     - 2
     - 0.35, 0.64
     - 0, 1
     - 4.24
     - ``ren0_q``, ``ren1_q``, +319 and +349 ps
     - yes
   * - tap map write
     - 2
     - 0.008, 0.016
     - 0
     - 8.27
     - ``wen0_q``, ``wen1_q``, +327 and +365 ps
     - yes
   * - substitution map write
     - 1
     - 0.009
     - 0
     - 4.14
     - ``wmap_en_q``, +270 ps
     - yes
   * - generator state write
     - 4
     - 0.055 to 0.128
     - 0.060 to 0.187
     - 15.40
     - ``wst_en_q[m]``, +372 to +382 ps
     - yes
   * - substitution map and generator state read
     - 5
     - 0.986
     - 1.00
     - 0.30
     - ``rd_q``
     - no
   * - checker state read and write
     - 12
     - 0.99
     - 1.00
     - 0.42
     - the lane's row access
     - no
   * - error count read and write
     - 6
     - 0.99
     - 1.00
     - 0.27
     - the pass's access
     - no

Every enable of a gated port is already a register one cycle ahead of the
macro edge, so each gate takes the very register that drives the macro pin
and no path gets longer. The tap critical path runs through the decoder
(``map_q`` to ``dec_slot_q``, +55.0 ps at SS) and the 8:1 lane select
(``bsel4_q`` to ``lane_data_q``, +61.0 ps). The slot memories' read enable
is registered twice after the decoder (``dec_en_q``, then ``ren_q``) and
reaches the macro pin with +282 ps, so its gate takes ``ren_q`` and times
its enable from that register, one whole cycle, and loses no saving. An
earlier superset, such as any enabled entry of the map row, would have been
true in nearly every cycle with traffic.

The busy ports are busy because the pipeline asks for them every cycle. An
error-count pass reads and writes its row whether or not it has bit errors,
and the generator state is read for every row. Narrower enables there would
save up to 23.8 and 15.1 mW more, but they change what every pass does or
need the substitution map one cycle earlier, so they were left for a later
change.

.. list-table:: Register groups (seed 1)
   :header-rows: 1

   * - Group
     - Flops
     - Enable rate, run
     - Net saving (mW)
     - Gated
   * - valid flags, 16-row blocks
     - 64 x 16
     - 0.130
     - 2.14
     - yes
   * - lane pair register
     - 6 x 218
     - 0.497
     - 1.68
     - yes
   * - generator word queue
     - 8 x 66
     - 0.050
     - 1.26
     - yes
   * - lane even register
     - 6 x 106
     - 0.502
     - 0.80
     - yes
   * - bank read data
     - 8 x 64
     - 0.480
     - 0.67
     - yes
   * - generator state write-back data
     - 4 x 62
     - 0.080
     - 0.57
     - yes
   * - count reply, command inputs from clk_div4, lane pair records, map
       write rows, command result
     - 3 to 168
     - 0.001 to 0.50
     - 0.09 to 0.25 each
     - no, under 0.5 mW a kind
   * - egress, ingress, lane stages, bank write registers, decoder,
       checkers, test port
     - 12,000 together
     - 1.00
     - none
     - no, they load every edge

A gate costs 2.2 uW closed and 3.3 uW open with its clock pin on the tree,
and a clk_fast flop 2.5 uW at its clock pin with its share of the driving
buffer, so a gate pays for itself above about two flops at an enable rate of
0.5. Each gate is also a node of the tree and a place for hold cells, so
the minimum width is 16 flops, and a kind is gated only where it saves about
0.5 mW or more. The analysis expected 49.45 mW from the port gates and 7.12
mW from the register gates, which is about 240.5 mW.

Gates
-----

Every gate is the kit's ICGx1 behind ``tam_clock_gate``, with ``test_mode``
on its test enable, so that every gate is open in mode shift and every chain
shifts, and the register files are clocked by the scan clock there as
before. The unit page (Sarawak-TAM unit boundaries, Memory wrappers and
Register clock gates) lists them. Synthesis keeps the 113 instantiated gates
and the two of the dividers (115 ICGx1 in the netlist), and the load
multiplexers of the gated groups go, so the synthesized netlist has 1,532
fewer cells.

The layout needed four changes:

- A gated register-file pin keeps its gate when the tree is built, and gets
  a branch of its own: a driver on the register tree one buffer stage above
  the ungated branches, the gate beside the pin, and a BUFx6f between the
  gate and the pin, because the ICGx1 alone gives the pin an edge of about
  320 ps at SS.
- Branches start only on the register tree itself, never behind a register
  gate, and macros may lead the latest flop by 40 ps instead of 45.
- The outline stays the frozen one. The gated netlist's own area gave a die
  of 150.984 x 188.730 um, 28,495 um2, below the die-area goal.
- Every hold repair after the tree runs in modes func and shift both with
  and without the port drivers that the constraints assume, in place of
  release 1.3's hold patch, which was a list for release 1.2's layout.

Tried and dropped. Before the RTL was written, a trial netlist with every
one of the 48 register-file port clocks gated (the test enables tied low)
went through the flow to check the gated branches, and sign-off's power
check gave it 246.87 mW. The layouts of the RTL then went as follows.

.. list-table::
   :header-rows: 1

   * - Layout
     - clk_fast skew at SS (ps)
     - Insertion at SS, max (ps)
     - Result
   * - gate behind the macro buffer (driver, BUFx12f, gate, BUFx6f)
     - 114.3
     - 399.9
     - the gated slot-memory read clocks came up to 67 ps after the latest
       flop
   * - own branch from the ungated branches' trunk, lead 45 ps
     - 69.1
     - 344.8
     - one gated read clock 8 ps after the latest flop
   * - own branch one stage higher, lead 40 ps (run Q)
     - 54.8
     - 336.8
     - met

Figures
-------

.. list-table:: Run Q against release 1.4 (run O's layout)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Run Q
     - Target
   * - power at the bench workload, TT
     - 297.03 mW
     - 240.72 mW
     - at most 255 mW, met
   * - setup at SS (sign-off)
     - +22.3 ps
     - +28.3 ps
     - at least 0, met
   * - hold, worst corner (sign-off, FF)
     - +3.0 ps
     - +2.3 ps
     - at least 0, met
   * - clk_fast insertion at SS, min to max
     - 291.8 to 334.4 ps
     - 281.9 to 336.8 ps
     - at most 380 ps, met
   * - clk_fast skew, SS / FF
     - 42.6 / 29.3 ps
     - 54.8 / 51.8 ps
     - at most 60 ps, met
   * - worst clk_fast to divided crossing, SS
     - 20.9 ps
     - 19.4 ps
     - at most 60 ps, met
   * - static IR drop, VDD / VSS
     - 2.36 / 2.50%
     - 1.71 / 2.40%
     - at most 3%, met
   * - SLVT share
     - 0%
     - 0%
     - at most 25%, met
   * - cell area
     - 10,994.7 um2
     - 10,953 um2
     - at most 2% above release 1.3's, met
   * - cells synthesized / placed
     - 59,010 / 68,608
     - 57,478 / 68,417
     -
   * - hold cells
     - 888 (889 in run M)
     - 1,731
     - about 978 at most, missed
   * - input hold without the drivers, worst
     - +1.5 ps (by the hold patch)
     - +5.1 ps (``ig_data[439]``, shift FF)
     - at least 0, met
   * - input setup at SS with the drivers, worst
     - +11.6 ps
     - +23.9 ps (``ig_data[33]``)
     - input budgets met
   * - outline and die-area goal
     - 151.794 x 189.810 um
     - the same
     - met
   * - spare cells
     - 2,245, 115 used by the patch
     - 2,245, all free
     - all free, met
   * - wire length
     - 564,341 um
     - 575,820 um
     -

The release 1.4 column is run O's layout as run P rebuilt it. The clock
figures come from ``make clock-report``, input hold from ``make
input-hold`` with the hand-off parasitics, hold cells from ``make
hold-report``, and the rest from sign-off.

The gated register-file pins land 21 to 40 ps later than the ungated ones
and the flops behind register gates up to 30 ps after the flops' mean, so
clk_fast's skew grew by 12 ps at SS and 22 ps at FF, and at FF the register files' write clocks
lead the flops less than before.

Power by kind and by unit
-------------------------

Sign-off's power at the bench workload (TT, seed 1), from its instance
report of each run. The combinational column by unit shares the flat
netlist's logic among the units that its outputs reach, so it is an
estimate. The other columns are sums.

.. list-table:: By kind (mW)
   :header-rows: 1

   * - Kind
     - Release 1.4
     - Run Q
     - Change
   * - register files
     - 237.89
     - 188.39
     - -49.50
   * - cells' clock
     - 10.93
     - 10.31
     - -0.61
   * - sequential
     - 33.55
     - 28.45
     - -5.11
   * - combinational
     - 14.67
     - 13.58
     - -1.09
   * - total
     - 297.03
     - 240.72
     - -56.31
   * - leakage, inside the kinds above
     - 3.11
     - 3.11
     - 0

.. list-table:: By unit (mW)
   :header-rows: 1

   * - Unit
     - Release 1.4
     - Run Q
     - Change
   * - ``u_tap`` (slot memories, tap maps)
     - 115.03
     - 83.31
     - -31.72
   * - ``u_generator``
     - 50.33
     - 29.39
     - -20.94
   * - ``g_lane[0..5]``
     - 77.67
     - 74.67
     - -3.00
   * - ``g_pair[0..2]``
     - 30.50
     - 30.50
     - 0
   * - ``u_egress``
     - 8.84
     - 8.98
     - +0.13
   * - ``u_ingress``
     - 2.50
     - 2.51
     - +0.01
   * - clock tree
     - 10.92
     - 10.17
     - -0.75
   * - the rest (``u_cfg``, ``u_cmd_fast``, ``u_clocks``, ``u_testport``,
       ``u_sweep``)
     - 1.24
     - 1.19
     - -0.05

The register files gave 49.50 mW, as the analysis expected (49.45 mW): the
slot memories 17.44, the tap maps 12.51, the generator state 15.40 and the
substitution map 4.14. The register gates gave 5.11 mW of sequential power
and 1.09 mW of combinational power, where their load multiplexers went,
against 7.12 mW expected. The clock tree lost 0.75 mW with the gated
branches. The 240.72 mW are 14.28 mW below the target, so no further
attempt was needed. Where the rest of the power is, by the analysis: 57.1
mW in the checker-state macros and 28.5 mW in the error-count macros, busy
in every cycle, and 33.6 mW of fixed macro power that no gate changes.

Hold cells
----------

Run Q carries 1,731 hold cells against 888 in run N's layout, which release
1.4 kept, and the target was about 978. The target is missed.

.. list-table:: Hold cells by the endpoint they serve
   :header-rows: 1

   * - Endpoint
     - Run N (releases 1.2 to 1.4)
     - Run Q
   * - ingress registers, data input
     - 473
     - 710
   * - register-file inputs
     - 173
     - 513
   * - ports and logic
     - 94
     - 305
   * - lane registers, data input
     - 112
     - 158
   * - scan inputs of flops
     - 26
     - 29
   * - other registers
     - 10
     - 16
   * - total
     - 888
     - 1,731

Two causes account for most of the difference. The hold repair now also
meets hold at every input without the port drivers, with the flow's 5 ps
margin, which release 1.3 did with a patch of 115 spares on 94 inputs. That
adds about 450 cells at the ingress registers and behind the other inputs.
The register files' inputs need 50 ps of hold, and with the gated branches
in the tree the write clocks lead their launching flops by less: the write
clock of slot memory 3 leads its write-data registers by 9.3 ps at FF, where
run N gave 12.7 ps, and each lost picosecond costs a cell on many of its 64
data bits. The macros' lead could only grow with more skew, and clk_fast's
skew is already 54.8 ps of its 60 ps. No layout was tried that cuts the
count; a smaller hold margin for the modes without drivers, or ingress
clock branches that lead further, would be the next ideas, and both trade
margin for cells.

Function
--------

- Bench: sign-off's bench check passed 16 of 16 items on the RTL (99.53
  Gb/s a tap lane, 4 cycles of egress latency, as before), and gatesim 24
  of 24 on the synthesized and final netlists.
- Equivalence: sign-off's equiv (6 of 6) and rtl (7 of 7) checks, and ``make
  equivalence`` of the final netlist against the RTL (exit 0 in 14 s).
- Mutants: 29 of 30 over all modules and 18 of 20 in control logic.
  Survivor 96 sets the enable of one valid-flag block gate
  (``g_bank[4]``, block 2) to 0, a real fault that the locked bench catches
  in four-state simulation but not from the all-ones start of the mutant
  runs, so it stays listed. Survivor 23 (a valid flag's reset value) and 102 (in the
  error count, as in release 1.4's draw) are in the verification notes.
  An enable held open would change only the power, which sign-off's power
  figure shows.
- Divider simulation on the RTL and on the routed netlist with its delays,
  the four-state reset check, the scan shift simulation of all 16 chains on
  the final netlist, and the hand-off checks at SS, TT and FF in both modes
  passed within the own checks.

Not done, or open
-----------------

- The hold-cell target (about 978) is missed with 1,731, so release 1.4
  stays the signed-off release.
- The first ``make signoff`` of this work (commit ``151bc4e``) ended
  SIGNOFF FAIL with 28 passed and the rebuilt check failed: removing the
  hold patch stage had removed the only rule that wrote the supply feed
  points. The ECO stage writes them now, and the file is unchanged.
- The analysis's narrower enables (error counts, generator state reads,
  slot-memory writes) were not built.
- The gated pins' own branches and the frozen outline were judged by the
  clock report and sign-off only, at SS and FF. TT is not timed by the
  flow.
- Hold in mode shift was not measured by itself beyond sign-off's slack
  check, which passed at every corner.
