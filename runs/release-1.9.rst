.. ---------------------------------------------------------------------------
.. release-1.9.rst : release run of release 1.9
.. ---------------------------------------------------------------------------

Release 1.9
===========

Release 1.9 lays out the three macros that the SoC takes, ``veq-lp``, ``veq1``
and ``veqf``, anew from sources whose RLS engine holds an update whose
symbol comes in a fade (run record "Mends of Release 1.9"). Their functions,
registers, IDs and pins are those of release 1.8 but for that hold. Laying
the mended netlists out brought four faults to light, two in the RTL and two
in the flow, which are mended and described below. The older levels are not
rebuilt, and their stages run at ``8d4f83e`` (tag ``v1.6``).

The rows of the three macros in ``runs/signoff.csv`` were written by record
runs of the figure checks on the layouts of commit ``3002871``. The
release run then built every layout from a clean clone of ``be654ae``,
tagged ``v1.9``, with an empty build folder beside the project's lock folder
and no home folder, and ran the whole sign-off of the three configurations
in release mode, each with its own checks.

.. code-block:: text

   make -j3 THREADS=8 all
   make THREADS=8 signoff SIGNOFF_FLAGS=--release

The layouts took 6 minutes (03:39 to 03:45 UTC on 26 December 2026), and
their routed DEFs equal those of the record runs. ``make signoff`` then ran
from 03:45 to 06:00 UTC. Its run of ``veqf`` failed the rtl check alone
(below), so ``signoff/veqf.toml`` took four times the tool time-outs in
commit ``70c220b``, and ``signoff run signoff/veqf.toml --release`` ran again
from a clean clone of that commit on the same build folder, from 05:01 to
06:17 UTC, beside the run of ``veq-lp``. The own checks of ``veqf`` had
passed in the first run, and they read no file of the configuration.

Level word written by a masked part-select
------------------------------------------

With ``fade_hold`` in the bench lists, the mutant check's run without a
mutant failed at every level, on the RTL as the synthesis front end reads
it, with the error count of the datapath before the level averages.

.. code-block:: text

   error run: with no mutant on, run test=contexts_adapt,seed=3,then=fade_hold,cases=cases
         of veq_tb does not pass on the RTL as Yosys reads it: BENCH FAIL  3255 errors

The front end read ``level_word[8*rd_col[1:0] +: 8] <= rd_word[63:56]`` as
a masked write whose mask was 8 bits wide before its shift by 0 to 24, so
only byte 0 of the level word was ever loaded and no update came out faded.
The simulator reads the same line correctly, which is why the bench passed.
Synthesis shares the front end, so the first layouts of this release held
the same fault. The four bytes are now loaded by a case on the column, and
the front end's netlist of the datapath has no masked write left. The
mutant checks then passed at every level, and the mutant of the symbol
level that had survived ``veq-lp``'s draw (25 of 30, at least 26) was
caught.

Level path of veqf and the frozen core of veq-lp
------------------------------------------------

The first layout of ``veqf`` with that fix closed at -2.0 ps of setup at SS
(flow figure), from ``phi_re[2][3]`` through the symbol level, the update of
L and its comparison with 32·F to ``level_word[13]``. A register for the
level cut the path, but moved synthesis of ``veq-lp`` to 63.26% starting
utilization of its frozen core (bound 62 ± 1), and the floorplan stage
stopped. The three steps of the averages now take three cycles instead (F,
then faded, then L), which adds one flop and leaves the comparison out of
the path. Synthesis then gave the utilizations below.

Hold repair in the spare stage
------------------------------

The spare stage of ``veq-lp`` stopped at its final placement check.

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    FILLER_414_1642 (FILLER_ASAP7_75t_L) overlaps hold15072 (BUFx2_ASAP7_75t_L)

The hold repair of the new chain links had shifted ``hold15072``, a hold
buffer of the main flow beside a new one, one site west (90.936 to 90.882
um), although every old cell was dont_touch, and the fill saved before the
repair went back to its old sites. Every placed cell is now locked while
the repair runs, and the stage stops if any of them moved. Without the lock
the new check stops the stage with ``the hold repair moved 1 placed
cells``.

SLVT share of veqf
------------------

The floorplan check of the routed ``veqf`` then failed on its SLVT share.

.. code-block:: text

   FAIL  SLVT share       32369 of 81950 cells (39.5 %, at most 35)

The routed layout started the SLVT cap stage at +1.4 ps of setup at SS, and
the stage took back every batch of LVT swaps, down to 125 cells with 20 ps
of slack or more, because setup stayed below the repair margin of 10 ps
even where the batch did not move it. A batch is now taken back when setup
falls below the margin or below its value at the start of the stage,
whichever is lower. On the same routed database 6,145 cells went back to
LVT, the share fell to 32.0%, and setup stayed at +1.4 ps.

veq-lp clock tree
-----------------

Two netlists of this release failed the ``veq-lp`` clock check before the
last, on the register mean (+22.6 ps at SS from release 1.5, bound 10) and
then on skew and slew at the spare registers of cluster 47 (30.2 and 31.2 ps
at TT and FF, 61.1 ps of slew at TT), whose nearest leaf net of the ungated
tree with room lay 83 um away. Pulling the root buffer of ``clk`` towards its
pin brought the mean to +1.6 ps but the skew to 40.8 ps, and tighter or
wider sink clusters (25, 35 um, 20 sinks) did not meet all three, so no
flow change was kept. The tree of the final netlist passes with the
settings of release 1.8 (below).

veqf rtl check
--------------

The run of ``veqf`` in ``make signoff`` failed the rtl check on its random
runs alone, and passed every other check and its own checks.

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 2310 s
         fail random: 48 differences from the RTL in 64 random runs of 20000 cycles:
         u_veq.g_lane[0].u_slicer.x_s15[0] in cycle 2, u_veq.g_lane[0].u_slicer.x_s15[1] in cycle 2, ...

The check had left slicer registers of lane 0 undecided on the routed
netlist, and its random runs started them at values that the RTL never
holds. This is the case for which ``veq1`` and ``veq-lp`` already run with
``patience = 4``, and ``veqf`` now does too. The second run failed the same
way, with 566 of 28,128 points on random cycles and the same 48 differences
in cycle 2. Equivalence, gate simulation and the bench pass on the same
netlist, so the item is taken as a fault of the check and stands in
``signoff/pending`` with a reason that starts with ``tool:``. No own check
stands in for it yet.

veq-lp port buffer of rst_n
---------------------------

The run of ``veq-lp`` failed the electrical check on one port.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1464 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

In the routed DEF ``rst_n`` drives the two flops of the reset synchronizer
directly. The place stage buffers every input port, but the timing repairs
after it may take a port buffer out again, and the place stage keeps the
port buffers from the repairs only where the settings ask for it
(``keep_port_buffers``), which those of ``veq1`` do and those of ``veq-lp``
do not. In release 1.8 a buffer of the repairs stood on the port by chance.
A new layout with the port buffers kept was not built in this release, so
the item stands in ``signoff/pending`` and ``veq-lp`` is not signed off.

Layouts
-------

The clean build gave the routed DEFs below, equal to those of the record
runs. Every later release must rebuild them unchanged.

.. code-block:: text

   veq1     3d14dc0fee071cc0d2ea26f6d98fe259b5f54d1dfb96df414f496d1ea74a8775
   veqf     ef39a7a48338d3f5f564ee2609f398892c7d5b5d3d855bd95563620795690e07
   veq-lp   f2284add2ad10872b9d173793398c9166e6f99329beb56da906525d8a7f45018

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
     - 62.67%
     - +20.6
     - +16.4
     - 0
   * - ``veqf``
     - 61.26%
     - +1.4
     - +17.3
     - 0
   * - ``veq-lp``
     - 62.51%
     - +11.9
     - +15.4
     - 0

make signoff
------------

.. code-block:: text

   SIGNOFF PASS veq1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL veqf (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL veq-lp (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL veqf (not signed off): 28 passed; failed: rtl   (70c220b, patience 4)

Every report gives ``"release": true``. Every own check of the three
passed, its planted cases failing as they must. The main figures are listed
below (setup at SS and hold at FF as the least over both modes, power at
the workload at TT on typical-only SRAM views, so an estimate).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``veq1``
     - ``veqf``
     - ``veq-lp``
   * - setup at SS
     - +28.3 ps
     - +6.7 ps
     - +18.6 ps
   * - hold at FF
     - +15.6 ps
     - +17.3 ps
     - +16.3 ps
   * - power
     - 78.11 mW
     - 103.62 mW
     - 56.74 mW
   * - static IR drop
     - 1.45%
     - 1.39%
     - 0.94%
   * - cells, synthesized and placed
     - 49,163 and 58,400
     - 67,179 and 81,950
     - 65,499 and 78,993
   * - mutants, all and control
     - 30 of 30 and 18 of 20
     - 29 of 30 and 18 of 20
     - 26 of 30 and 16 of 20
   * - rtl check, points on random cycles
     - 459 of 23,240
     - 867 of 28,128 (first run)
     - 867 of 28,230
   * - clock skew ``clk`` at SS, TT, FF
     - 23.4, 21.2, 21.6 ps
     - 18.0, 17.2, 17.9 ps
     - 27.1, 26.4, 27.6 ps

The register means of ``veq-lp`` lie +2.3 to +6.2 ps (``clk``) and +2.0 to
+3.3 ps (``hclk``) from those of release 1.5 (bound 10 ps). The timing
models of ``veq-lp`` differ from flat timing by at most 9.1 ps, on the
minimum ``clk`` period at FF, and 13 of its 13 gate enables are proved.

Not run
-------

The test command was not rehearsed on a clean clone in this release. The
model tests of the base and the two revision copies, the RLS unit bench and
the bench, coverage and mutant checks of the three macros were run on the
working tree before the release run. The timing models of ``veq1`` and
``veqf`` are not in their own check lists, and were not run.

