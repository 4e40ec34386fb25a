Run P: the hand-off views in the repository (release 1.4)
=========================================================

Until release 1.3 the hand-off views existed only in a build, so a chip
team that held a set of views could not tell whether they were the signed-off
ones without running the whole flow. Release 1.4 keeps them in ``handoff/``
and has every sign-off run compare them with the views that ``make handoff``
builds from the final layout. The layout, the RTL, the constraints, the
limits and the tests are release 1.3's.

Run P is ``make signoff`` from a clean clone of commit ``d42fced``, in a
checkout where the lock check applies, followed by the release run on the
same build at the same commit. They printed, in 27 minutes 49 seconds and
16 minutes 20 seconds:

.. code-block:: text

   SIGNOFF PASS sarawak_tam: 31 passed; not applicable: antenna, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 10 s
   PASS  frozen       6 of 6 items passed, 214 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sarawak_tam: 31 passed; not applicable: antenna, levels, faults

What is committed
-----------------

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Place
   * - ``sarawak_tam.lef``
     - 221,722
     - ``handoff/``
   * - six timing models ``sarawak_tam_{func,shift}_{ss,tt,ff}.lib``
     - 3,962,807 to 4,141,098 each, 24.3 MB together
     - ``handoff/``
   * - six constraint files ``sarawak_tam_{func,shift}_{ss,tt,ff}.sdc``
     - 3,716 to 6,901 each
     - ``handoff/``
   * - ``sarawak_tam_manifest.tsv``
     - 597
     - ``handoff/``
   * - ``sarawak_tam.gds``
     - 99,194,712
     - manifest
   * - ``sarawak_tam.v`` (physical netlist)
     - 16,528,832
     - manifest
   * - ``sarawak_tam_sim.v`` (simulation netlist)
     - 9,111,173
     - manifest
   * - ``sarawak_tam.spef``
     - 87,325,174
     - manifest

The GDS, the two netlists and the SPEF stay out of the repository, as the
project keeps no layout, netlist or parasitics files. The manifest gives
their size and SHA-256, so the files that a build or a release archive
holds can be checked against it. ``make handoff-update`` wrote the committed
copies from the build.

The rebuilt check
-----------------

Sign-off's rebuilt check in run P listed, besides the supply feed points
that it already compared:

.. code-block:: text

   pass handoff/sarawak_tam.lef: equals build/handoff/sarawak_tam.lef
   pass handoff/sarawak_tam_func_ff.lib: 0 entries differ from build/handoff/sarawak_tam_func_ff.lib
   pass handoff/sarawak_tam_func_ss.lib: 0 entries differ from build/handoff/sarawak_tam_func_ss.lib
   pass handoff/sarawak_tam_func_tt.lib: 0 entries differ from build/handoff/sarawak_tam_func_tt.lib
   pass handoff/sarawak_tam_shift_ff.lib: 0 entries differ from build/handoff/sarawak_tam_shift_ff.lib
   pass handoff/sarawak_tam_shift_ss.lib: 0 entries differ from build/handoff/sarawak_tam_shift_ss.lib
   pass handoff/sarawak_tam_shift_tt.lib: 0 entries differ from build/handoff/sarawak_tam_shift_tt.lib
   pass handoff/sarawak_tam_func_ff.sdc: equals build/handoff/sarawak_tam_func_ff.sdc
   pass handoff/sarawak_tam_func_ss.sdc: equals build/handoff/sarawak_tam_func_ss.sdc
   pass handoff/sarawak_tam_func_tt.sdc: equals build/handoff/sarawak_tam_func_tt.sdc
   pass handoff/sarawak_tam_shift_ff.sdc: equals build/handoff/sarawak_tam_shift_ff.sdc
   pass handoff/sarawak_tam_shift_ss.sdc: equals build/handoff/sarawak_tam_shift_ss.sdc
   pass handoff/sarawak_tam_shift_tt.sdc: equals build/handoff/sarawak_tam_shift_tt.sdc
   pass handoff/sarawak_tam_manifest.tsv: equals build/handoff/sarawak_tam_manifest.tsv

Run P's committed views were written from a build in another folder, so the
check compares two builds of one commit. CI runs the same check after its
own checks.

Repeatability
-------------

The views of release 1.3's build and of a build of this work in another
clone were compared byte for byte. The LEF, the timing models, the
constraints, both netlists and the SPEF were equal. The GDS differed in
1,278 bytes, all of them in the dates of the library and of its
structures, which KLayout's writer sets to the time of writing by default.
The flow's own merge step writes it so, and the project cannot give it
options, so the project's ``flow/scripts/merge_gds.py`` now merges the DEF
with the cells' layouts and writes the stamps as zero. Its output has the
same 11,126,731 records as the flow's merge of release 1.3, apart from the
dates, and two merges of one DEF gave the same file.

The LEF and Liberty writer also put a first line with its own name and
version into each file. That line was the same in every build and caused no
difference, but the project names its tools only in ``tools/``, so the
hand-off sessions run the writer without it (``tools/README.rst``). The
SPEF's version entry became empty for the same reason, which made the file
47 bytes shorter. Two whole ``make handoff`` runs on one layout then gave
the same 18 files, and run P's clean build gave the committed ones.

Every committed view now opens with a comment that names ``make handoff``,
the routed database and the flow variant, written by
``flow/scripts/handoff_view.py`` in front of the writer's output, or by the
constraint generator itself. No view holds a date, host, user or absolute
path.

Release 1.3 unchanged
---------------------

Run P rebuilt release 1.2's layout (``9bb72d51...``) and release 1.3's
patched DEF (``1c8c1c56...``) byte for byte. Its record check found the 18
recorded figures within their bounds, and the frozen check passed with 6 of 6
items, so every figure of release 1.3 stands.

Not done
--------

- The hand-off GDS has no time stamps. A reader that needs a date in the
  library header gets zero.
- The committed Liberty files are large for a repository (24 MB). They
  compress to about a quarter (0.93 MB of 4.02 MB for the func SS model
  with gzip).
