.. ---------------------------------------------------------------------------
.. release-1.10.rst : release run of release 1.10
.. ---------------------------------------------------------------------------

Release 1.10
============

Release 1.10 lays out the three macros that the SoC takes, ``veq-lp``,
``veq1`` and ``veqf``, anew from sources whose RLS engine also holds the
updates of a locked context while its error average is large against its
level or while its input swells (run record "Mends of Release 1.10").
Their functions, registers, IDs and pins are those of release 1.9 but for
that hold. Laying the mended netlists out brought five faults of the flow to
light, which are mended and described in that run record: the starting
utilization of ``veq-lp`` and ``veq1``, the register means of the ``veq-lp``
tree, two memory drivers of ``veqf``, two spare registers of ``veq-lp``, and
the SLVT cap on kept port buffers. ``veq-lp`` now keeps its port buffers,
which mends the electrical failure of release 1.9. The older levels are not
rebuilt, and their stages run at ``8d4f83e`` (tag ``v1.6``).

The rows of the three macros in ``runs/signoff.csv`` were written by record
runs of the figure checks on the layouts of commit ``470fb54``. The release
run then built every layout from a clean clone of ``27876f2``, tagged
``v1.10``, with an empty build folder beside the project's lock folder and no
home folder, and ran the whole sign-off of the three configurations in
release mode, each with its own checks.

.. code-block:: text

   make -j3 THREADS=8 all
   make THREADS=8 signoff SIGNOFF_FLAGS=--release

A first release run on ``6ac4051`` passed ``veq1`` and was stopped in
``veqf``, because the reset path check (a CI step, not in ``make signoff``)
failed on all three macros: the RTL formed the error pulse from two
registers above their declarations, which the check's SystemVerilog front
end refuses. Commit ``27876f2`` moves that assignment; the synthesized
netlists of the three macros are byte-identical to those before it. The
second run built the layouts in 6 minutes (16:27 to 16:33 UTC on 26
December 2026), and their routed DEFs equal those of the record runs.
``make signoff`` then ran from 16:33 to 17:59 UTC (86 minutes).

Layouts
-------

The clean build gave the routed DEFs below, equal to those of the record
runs. Every later release must rebuild them unchanged.

.. code-block:: text

   veq1     42065084643a1b9698b497313dffa14058e2d85261b163392a1a4bd7172b1f7c
   veqf     46d89050d013aaa6ed3b183ebffec4a8175cb894f941d8b326c429dc4471a946
   veq-lp   4bc4677a6062bb951aa5e8c50887eda38977caec1a3d2ecf60a5020d959d4e16

The flow's own timing before sign-off is listed below, with the starting
utilization of the frozen cores (target 62% within one point).

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - level
     - utilization
     - setup at SS (ps)
     - hold at FF (ps)
     - router violations
   * - ``veq1``
     - 62.41%
     - +21.8
     - +15.9
     - 0
   * - ``veqf``
     - 62.34%
     - +1.7
     - +17.8
     - 0
   * - ``veq-lp``
     - 62.96%
     - +15.2
     - +13.9
     - 0

make signoff
------------

.. code-block:: text

   SIGNOFF PASS veq1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-lp: 31 passed; not applicable: antenna, rebuilt, levels

Every report gives ``"release": true``, and ``make signoff`` ended with exit status 0. Every own check of the three passed, its planted cases failing as they must. The main figures are listed below (setup at SS and hold at FF as
the least over both modes, power at the workload at TT on typical-only SRAM
views, so an estimate).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``veq1``
     - ``veqf``
     - ``veq-lp``
   * - setup at SS
     - +26.0 ps
     - +12.4 ps
     - +21.8 ps
   * - hold at FF
     - +16.1 ps
     - +16.7 ps
     - +14.5 ps
   * - power, of it the SRAMs
     - 78.11 mW, 55.67 mW
     - 103.64 mW, 72.43 mW
     - 56.24 mW, 28.45 mW
   * - static IR drop
     - 1.29%
     - 1.39%
     - 0.68%
   * - cells, synthesized and placed
     - 48,101 and 56,626
     - 69,485 and 83,896
     - 66,154 and 79,221
   * - coverage, lines and branches
     - 99.8% and 99.4%
     - 99.8% and 99.2%
     - 99.8% and 99.2%
   * - mutants, all and control
     - 30 of 30 and 18 of 20
     - 29 of 30 and 18 of 20
     - 26 of 30 and 16 of 20
   * - rtl check, points on random cycles
     - 461 of 23,372
     - 538 of 28,246
     - 564 of 28,364
   * - clock skew ``clk`` at SS, TT, FF
     - 15.0, 16.1, 18.0 ps
     - 26.2, 21.7, 22.4 ps
     - 25.9, 23.9, 23.4 ps

The mutant survivors are those of release 1.9: 97 and 98 of ``veq1``, 19,
98 and 99 of ``veqf``, and 1, 16, 18, 26, 92, 93, 103 and 106 of ``veq-lp``. The register means of
``veq-lp`` lie +1.3, -1.1 and -2.3 ps (``clk``) and -0.3, +0.1 and +0.4 ps
(``hclk``) from those of release 1.5 at SS, TT and FF (bound 10 ps).
The timing models of ``veq-lp`` differ from flat timing by at most 4.7 ps (hold of ``hsel`` at SS), its 13 gate enables are proved, and the SRAM clock-gate duty probe covers every pin enable.

Checks outside make signoff
---------------------------

The steps of the test command were run on the working tree before and
during the release run, not on a clean clone: the model tests of the base
and the two revision copies (156, 174 and 182 passed, 2 expected failures
each), the unit benches of every level and their planted faults, the
kernel-order benches, the function runs of revisions 1 to 3 (bench,
coverage and mutants), the early checks and equivalence proofs of the three
routed macros, the planted floorplan cases, and the reset path check, which
passed on ``27876f2`` after the fix above. The test command as a whole then
ran with no home folder on a clean clone of ``026cfbb`` (the documents'
commit after the tag, with the sources of ``v1.10``) and passed in 29
minutes: ``ci veq-lp: 16 passed`` in 1,156 s, ``ci veqf: 11 passed`` in
1,267 s, ``ci veq1: 12 passed`` in 1,395 s and ``ci benches: 12 passed`` in
1,740 s.
