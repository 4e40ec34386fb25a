Releases
========

A release is signed off only if both of its runs printed SIGNOFF PASS: ``make
signoff`` from a clean clone of its commit, and ``signoff run
signoff/sarawak_tam.toml --release`` on that build, in a checkout where the
lock check applies. Release 1.6 is a metal-only ECO with a sign-off
configuration of its own, ``signoff/sarawak_tam_eco.toml``, and both
configurations pass both runs. ``make signoff`` on a release's commit rebuilds it. A
clone carries no tags, so each release is named by its commit. The tags
``release-1.0`` to ``release-1.6`` name the same commits in the repository
where the releases were made.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Design commit
     - Run
     - ``make signoff``
     - Release run
     - Record
   * - 1.6
     - ``a52edd1``
     - ``ab70f7e``, ``63a74d6``
     - S
     - 29 passed (release 1.5's configuration), 30 passed (the ECO's)
     - 30 passed (release 1.5's configuration), 31 passed (the ECO's)
     - `Run S <016-lane-flags.rst>`__
   * - 1.5
     - ``e182816``
     - ``d5e5191``
     - R
     - 29 passed
     - 30 passed
     - `Run R <015-hold-cells.rst>`__
   * - 1.4
     - ``d42fced``
     - ``d42fced``
     - P
     - 31 passed
     - 31 passed
     - `Run P <013-handoff-views.rst>`__
   * - 1.3
     - ``dc6578a``
     - ``3f50e76``
     - O
     - 30 passed
     - 31 passed
     - `Run O <012-hold-patch.rst>`__
   * - 1.2
     - ``b1f3021``
     - ``6c2f550``
     - N
     - 29 passed
     - 30 passed
     - `Run N <011-spare-cells.rst>`__
   * - 1.1
     - ``2bde84c``
     - ``1382c45``
     - M
     - 29 passed
     - 30 passed
     - `Run M <010-hold-recovery.rst>`__
   * - 1.0
     - ``f7a3dda``
     - ``f7a3dda``
     - L
     - 30 passed
     - 30 passed
     - `Run L <009-release-1.0.rst>`__

Every verdict in the table is SIGNOFF PASS. The design commit is the one that
``make signoff`` ran on. Where it differs from the release commit, the latter
adds the figures that the run recorded in ``runs/signoff.csv``.

Release 1.6
-----------

Release 1.6 is commit ``a52edd1``: release 1.5 with one sticky error flag per
tap lane, made in metal from 94 spares of release 1.5's base layers, with
the figures that run S recorded, its clock table and its pictures. Run S,
``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``ab70f7e``, signed off release 1.5's configuration and stopped in the
ECO's, which then ran again on the same build at commit ``63a74d6`` (the
run's record gives why). They printed::

    SIGNOFF PASS sarawak_tam: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS sarawak_tam_eco: 30 passed; not applicable: antenna, levels, faults, record

and the release runs on run S's build, at commit ``a52edd1``, printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      15 of 15 items passed, 14 s
    PASS  frozen       8 of 8 items passed, 257 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarawak_tam_eco: 31 passed; not applicable: antenna, levels, faults

The two release runs ran side by side on 7 threads each, in 23 minutes 34
seconds and 31 minutes 23 seconds.

The final DEFs of both layouts (md5 ``ad72f355...`` for release 1.5's and
``a269af89...`` for the ECO's) equal those of the working build from which
the committed hand-off views were written.

Release 1.5
-----------

Release 1.5 is commit ``e182816``: the design of commit ``d5e5191`` with the
figures that run R recorded in ``runs/signoff.csv`` and the clock table of its
layout. Run R, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``d5e5191``, printed::

    SIGNOFF PASS sarawak_tam: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the release run on run R's build, at commit ``e182816``, printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      15 of 15 items passed, 11 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

Run R took 30 minutes 46 seconds and the release run 16 minutes 59 seconds.
Its final DEF (md5 ``ad72f355...``) equals that of the working build from
which the committed hand-off views were written. The commits after the
release add the record of run R and its figures in the documents.

Release 1.5 adds 113 clock gates to the RTL, 17 on register-file ports and 96
on register groups, which ``test_mode`` holds open in mode shift (Sarawak-TAM
unit boundaries, Register clock gates), so its layout is new. Sign-off's power
at the bench workload is 240.94 mW, against 297.03 mW in release 1.4, and the
layout carries 991 hold cells, within the bound of 1,100. Hold at the inputs
without the port drivers comes from the flow's own hold repair. The record of
run Q gives the gates, and that of run R the hold cells, their causes and the
trials against them (`Run Q <014-clock-gating.rst>`__, `Run R
<015-hold-cells.rst>`__).

The RTL was frozen from commit ``3dd5a44`` up to release 1.4. Two later
changes moved the command opcodes into the package and shared the macro
models' core, with an equivalence run showing the synthesized netlist
unchanged. Release 1.5 changes the RTL for the clock gates alone, and the
bench, coverage, the four-state check and the proof of the synthesized netlist
against the RTL pass on it. Release 1.5 keeps the outline of releases 1.0 to
1.4, 151.794 by 189.810 um. Its synthesized netlist alone would have given
150.984 by 188.730 um, below the die-area goal's minimum, so the floorplan
keeps the frozen outline.

Closed in release 1.5: the specification and its review, the whole RTL, the
reference model and a twelve-run bench that passes on RTL and on both netlists
(mutants 29 of 30 and 18 of 20 in run R), scan with sixteen chains, clock trees
within their insertion and skew limits, routing, the ECO stage, equivalence,
crossings, DRC, LVS, static IR drop, spare cells for metal-only changes with
their report, the hand-off views at SS, TT and FF with their checks, committed
in ``handoff/`` and judged by sign-off's rebuilt check, hold at every input
without the assumed port drivers, and the hold-cell bound. Open: the known
weaknesses that the verification and integration notes list.

Static IR drop passes with the bump array of the specification: 1.71% on VDD
and 2.39% on VSS in release 1.5, and 2.36% and 2.50% in release 1.4 (the
records of runs F and G, I to K, M, N, O, Q and R).

Run Q, the first layout of release 1.5's RTL, printed SIGNOFF PASS in both
runs (``make signoff`` from a clean clone of commit ``7304a83``, and the
release run at commit ``c54c475``), with 240.72 mW, but carried 1,731 hold
cells against a target of about 978 at the time, so it was not released
(record of run Q). An earlier ``make signoff`` of commit ``151bc4e`` failed the
rebuilt check, since the feed points of the supply were no longer written,
which commit ``7304a83`` mends.

Release 1.4
-----------

Release 1.4 is commit ``d42fced``, tagged ``release-1.4``: release 1.3's
design with the hand-off views in ``handoff/`` and the GDS merged without
time stamps. Run P, ``make signoff`` from a clean clone of that commit,
printed SIGNOFF PASS with 31 checks passed, sign-off's rebuilt check among
them with the 14 committed hand-off files and the manifest, and the release
run on run P's build printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      15 of 15 items passed, 10 s
    PASS  frozen       6 of 6 items passed, 214 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarawak_tam: 31 passed; not applicable: antenna, levels, faults

The record of run P lists what is committed and what is in the manifest, with
sizes, and the causes of the two differences between builds that were removed
(the GDS time stamps) or left out (the writer's name line). Run P rebuilt
release 1.3's patched DEF byte for byte, so every figure of release 1.3
stands. Run P took 27 minutes 49 seconds and the release run 16 minutes 20
seconds. The commits after the release add the record of run P and the
README's release section.

Release 1.3
-----------

Release 1.3 is commit ``dc6578a``, tagged ``release-1.3``: the design of
commit ``3f50e76`` with the figures that run O recorded in
``runs/signoff.csv``. Run O printed SIGNOFF PASS with 30 checks passed, the
frozen check among them (the record check writes the figures in such a run
and compares none), and the release run on run O's build, with the recorded
figures in place, printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 172 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarawak_tam: 31 passed; not applicable: antenna, levels, faults

The record of run O compares its figures with release 1.2's and gives the
inputs before and after, the patch list and the frozen figures. The recorded
figures that moved are the power, by 0.08 mW, since the 115 used spares now
switch, and the wire length, by the 1,758 um of the 197 nets routed again.
``make signoff`` on this commit rebuilds release 1.2's layout byte for byte
and then applies the patch from the committed list. Run O took 31 minutes 37
seconds and the release run 15 minutes 21 seconds. Between the design commit
and the release commit only the plan script's opening comment changed, and the
plan writes the same list byte for byte. The commits after the release change
documents and pictures, and share the hold patch stage's tie release between
its buffer and load changes, which gives the same patched DEF byte for byte.

Release 1.2
-----------

Release 1.2 is commit ``b1f3021``, tagged ``release-1.2``: the design of
commit ``6c2f550`` with the figures that run N recorded in
``runs/signoff.csv``. Run N printed SIGNOFF PASS with 29 checks passed (the
record check writes the figures in such a run and compares none), and the
release run on run N's build, with the recorded figures in place, printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

The record of run N compares its figures with release 1.1's and gives the
spares' cost. The recorded figures moved with the spares: the cell area by
their 200 um2, setup at SS from +30.0 to +22.3 ps because the repair left four
cells of the worst path in RVT, and the wire length by their tie nets. Run N
took 25 minutes 30 seconds and the release run 13 minutes. The commits after
the release change documents, share the spare keep-outs between the placement
script and the spare report, and map cells and keep-outs to rows in one
procedure. They rebuild run N's final DEF byte for byte.

Release 1.1
-----------

Release 1.1 is commit ``2bde84c``, tagged ``release-1.1``: the design of
commit ``1382c45`` with the figures that run M recorded in
``runs/signoff.csv``. Run M printed SIGNOFF PASS with 29 checks passed (the
record check writes the figures in such a run and compares none), and the
release run on run M's build, with the recorded figures in place, printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

The record of run M compares its figures with release 1.0's: setup +30.0 ps,
hold +3.2 ps, 889 hold cells, 10,799 um2 of cells and 296.96 mW. The commits
after it and before release 1.2's work change documents and share repeated
script code, and rebuild run M's final DEF byte for byte.

Release 1.0
-----------

Release 1.0 is commit ``f7a3dda``, tagged ``release-1.0``. Run L, ``make
signoff`` from a clean clone of that commit, and the release run on its build
both printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sarawak_tam: 30 passed; not applicable: frozen, antenna, levels, faults

Run L's figures are run K's (record of run L): setup +16.8 ps, hold
+13.5 ps, 5,565 hold cells, 11,122 um2 of cells and 297.9 mW.
