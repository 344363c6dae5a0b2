.. ---------------------------------------------------------------------------
.. release-1.7.rst : release run of release 1.7
.. ---------------------------------------------------------------------------

Release 1.7
===========

Release 1.7 lays out the three macros that the SoC takes, ``veq-lp``, ``veq1``
and ``veqf``, anew from sources with three faults mended (run record "Mends
of Release 1.7"). Their functions, registers, IDs and pins are those of
releases 1.6, 1.2 and 1.3. The older levels are not rebuilt from the mended
sources, and their stages run at ``8d4f83e`` (tag ``v1.6``).

Because a release run compares its main figures with ``runs/signoff.csv``
and cannot record them itself, the rows of the three macros were first
written by record runs of the figure checks on the layouts of a clean clone
of ``e690507`` (commit ``a3a8001``). The release run then built every layout
from a clean clone of ``a3a8001``, tagged ``v1.7``, with an empty build
folder beside the project's lock folder, and ran the whole sign-off of the
three configurations in release mode, each with its own checks.

.. code-block:: text

   make -j3 THREADS=8 all
   make THREADS=8 signoff SIGNOFF_FLAGS=--release

The layouts took 5 minutes (15:50 to 15:55 UTC on 25 December 2026) and
``make signoff`` 150 minutes (15:55 to 18:25 UTC), each configuration
followed by its own checks.

Layouts
-------

The clean build gave the routed DEFs below, equal to those of the record
runs. Every later release must rebuild them unchanged.

.. code-block:: text

   veq1     a8843e8402fc8d1537bb8ee548cee22789fbd9a85d4d45c433e83c31d6c74bea
   veqf     5d360c09ab617946ca1756dc4628d7e0f1b9cda7e19519a3c21be228018a9fe4
   veq-lp   dbcb790cba80526ba19580cab6bc6a1c56218d2ed429929618e6df179bcb10f8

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
     - 62.21%
     - +24.2
     - +17.7
     - 0
   * - ``veqf``
     - 62.07%
     - +12.5
     - +16.2
     - 0
   * - ``veq-lp``
     - 62.84%
     - +14.2 (after the spare stage)
     - +15.2
     - 0

make signoff
------------

.. code-block:: text

   SIGNOFF PASS veq1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-lp: 31 passed; not applicable: antenna, rebuilt, levels
   make exit 0

Each report gives ``"release": true`` and nothing not run, ``signoff/pending``
is empty, and every own check passed, its planted cases failing as they must.
The main figures are listed below (setup at SS and hold at FF in functional
mode, power at the workload at TT on typical-only SRAM views, so an estimate).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``veq1``
     - ``veqf``
     - ``veq-lp``
   * - setup at SS
     - +27.6 ps
     - +16.6 ps
     - +20.9 ps
   * - hold at FF
     - +17.2 ps
     - +15.0 ps
     - +14.1 ps
   * - power
     - 78.11 mW
     - 103.91 mW
     - 56.82 mW
   * - static IR drop
     - 1.35%
     - 1.60%
     - 0.87%
   * - cells, synthesized and placed
     - 48,874 and 57,539
     - 68,729 and 82,376
     - 66,010 and 78,361
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 26 of 30, 15 of 20
   * - rtl check, points on random cycles
     - 691 of 23,135
     - 817 of 28,009
     - 818 of 28,125
   * - clock skew ``clk`` at SS, TT, FF
     - 16.3, 16.3, 16.6 ps
     - 27.7, 24.3, 25.3 ps
     - 29.4, 25.7, 24.4 ps

The register means of ``veq-lp`` lie +0.6 to +4.6 ps (``clk``) and +4.0 to
+6.8 ps (``hclk``) from those of release 1.5 (bound 10 ps), against -2.9 to
-2.3 ps and +3.1 to +5.0 ps in release 1.6. Its skew at SS, 29.4 ps against
the specification's 30 ps, is set by a spare flop's clock pin against a
matrix bank's read clock; without the SRAM pins it is 23.6 ps. Each own
check's lines are in the run's log (not kept).

Not run
-------

The test command was rehearsed on ``ae6ac93`` (37 minutes, four lanes
passed), whose build, flow and checks equal those of ``a3a8001``, which adds
only documents and ``runs/signoff.csv``. The timing models of ``veq1`` and
``veqf`` are not in their own check lists, and were not run.
