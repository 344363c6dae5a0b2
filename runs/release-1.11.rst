.. ---------------------------------------------------------------------------
.. release-1.11.rst : release run of release 1.11
.. ---------------------------------------------------------------------------

Release 1.11
============

Release 1.11 lays out the three macros that the SoC takes, ``veq-lp``,
``veq1`` and ``veqf``, anew with a power grid that gives every V7 cut the
M7 enclosure of rule V7.M7.EN.1 (11 nm on two opposite sides). Their RTL,
netlists, functions, registers, IDs, pins and outlines are those of release
1.10; synthesis gives the same cell counts from the same sources. The older
levels are not rebuilt, and their stages run at ``8d4f83e`` (tag ``v1.6``).

Via enclosure
-------------

The M5 to M8 via stacks of the grid take their V7 cuts from the kit's
M8_M7 via rule, which gives V7 no M7 enclosure. On a stack where an M8 strap
crosses a whole M5 strap, the twelve V7 cuts stand on the twelve V6 cuts,
whose M7 pads enclose them by 11 nm. Where the two straps overlap only in
part, at the end of a strap or beside a macro, the stack has a different
number of V6 and V7 cuts half a pitch apart, and the M7 under the end V7
cuts must be drawn past them. ``flow/pdn.tcl`` (section V7 enclosure) gives
every M8_M7 via of the grid 11 nm of M7 beyond its end cuts along M7: 8 via
definitions in ``veq1`` and ``veqf`` and 10 in ``veq-lp``.

The own via enclosure check (Rangeley-VEQ Verification, section Via
Enclosure) measures every via cut of the whole die against the two-sided
enclosure rules. On the GDS of release 1.10, rebuilt from ``e911cfb`` in the
working tree, it failed on V7.M7.EN.1 alone; on the layouts of release 1.11
every rule holds.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - V7 cuts
     - misses, release 1.10
     - misses, release 1.11
   * - ``veq1``
     - 14,307
     - 50, first at (37.136, 43.948) um
     - 0
   * - ``veqf``
     - 19,743
     - 62, first at (42.512, 77.471) um
     - 0
   * - ``veq-lp``
     - 19,471
     - 26, first at (74.192, 62.831) um
     - 0

The sign-off's DRC runs the kit's deck on a share of the die's windows. On
the layouts of release 1.11 its drc check alone (``--only drc``) passed with
``--seed 3`` on ``veqf`` (50 of 247 windows, 550 s) and with ``--seed 4`` on
``veq-lp`` (44 of 216 windows, 472 s) and ``veq1`` (36 of 176 windows,
362 s). These draws take in the V7 stacks at (80.144, 54.748), (74.192,
62.831) and (37.136, 43.948) um, places of misses in release 1.10 (windows
23, 34 and 17, each holding two V7 cuts within 0.2 um of the place). The
release run draws its own windows.

Layouts and record runs
-----------------------

The rows of the three macros in ``runs/signoff.csv`` were written by record
runs of the figure checks (design, bench, size, placement, routing,
parasitics, power, slack, constrained, exceptions) on the layouts of commit
``8a7d552``. The release run then built every layout from a clean clone of
``01e51a9``, tagged ``v1.11``, with an empty build folder beside the
project's lock folder and no home folder, and ran the whole sign-off of the
three configurations in release mode, each with its own checks.

.. code-block:: text

   make -j3 THREADS=8 all
   make THREADS=8 signoff SIGNOFF_FLAGS=--release

The layouts took 6 minutes (10:15 to 10:21 UTC on 27 December 2026), and
their routed DEFs equal those of the record runs. Every later release must
rebuild them unchanged.

.. code-block:: text

   veq1     a76c97ee14db3dab5fab0bc2385e4842f6ae2794d86b389f4ffaa0b41f7caa33
   veqf     8c9a66861f8e2e5f6241e39d62680a79288a162b7d105ccb76f628932854b27a
   veq-lp   b27015c909f1cf6563cba6198be1d9516b150fa1cb91f9b99b70317e5926c159

The flow's own timing before sign-off is listed below (``veq-lp`` before its
spare stage), with the starting utilization of the frozen cores (target 62%
within one point), which synthesis and placement leave as in release 1.10.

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
     - +4.8
     - +18.7
     - 0
   * - ``veq-lp``
     - 62.96%
     - +15.0
     - +14.5
     - 0

make signoff
------------

``make signoff`` ran from 10:21 to 12:15 UTC (114 minutes).

.. code-block:: text

   SIGNOFF PASS veq1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-lp: 31 passed; not applicable: antenna, rebuilt, levels

Every report gives ``"release": true``, and ``make signoff`` ended with exit
status 0. Every own check of the three passed, the via enclosure check among
them, and each planted case failed as it must. The main figures are listed
below (setup at SS and hold at FF as the least over both modes, power at the
workload at TT on typical-only SRAM views, so an estimate).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``veq1``
     - ``veqf``
     - ``veq-lp``
   * - setup at SS
     - +26.0 ps
     - +11.4 ps
     - +16.8 ps
   * - hold at FF
     - +16.1 ps
     - +17.3 ps
     - +12.3 ps
   * - power, of it the SRAMs
     - 78.11 mW, 55.67 mW
     - 103.65 mW, 72.43 mW
     - 56.07 mW, 28.45 mW
   * - static IR drop
     - 1.29%
     - 1.39%
     - 0.67%
   * - cells, synthesized and placed
     - 48,101 and 56,626
     - 69,485 and 83,853
     - 66,154 and 79,084
   * - SLVT share of the routed cells
     - 26.8%
     - 32.0%
     - 11.4%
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
     - 539 of 28,246
     - 570 of 28,364
   * - clock skew ``clk`` at SS, TT, FF
     - 15.0, 16.1, 18.0 ps
     - 27.9, 20.9, 20.4 ps
     - 29.1, 25.9, 24.3 ps
   * - V7 cuts, via enclosure misses
     - 14,307, 0
     - 19,743, 0
     - 19,471, 0

The mutant survivors are those of release 1.10: 97 and 98 of ``veq1``, 19,
98 and 99 of ``veqf``, and 1, 16, 18, 26, 92, 93, 103 and 106 of ``veq-lp``.
The register means of ``veq-lp`` lie +0.9, -1.4 and -2.5 ps (``clk``) and
-0.2, +0.2 and +0.5 ps (``hclk``) from those of release 1.5 at SS, TT and FF
(bound 10 ps). Its ``clk`` skew at SS, 29.1 ps, is 0.9 ps inside the
specification's 30 ps (release 1.10: 25.9 ps); the latest pin is again the
spare register ``spare_24_sdfhx1_1``, and the registers alone give 28.8 ps.
The timing models of ``veq-lp`` differ from flat timing by at most 5.1 ps
(minimum ``clk`` period at TT), its 13 gate enables are proved, and the SRAM
clock-gate duty probe covers every pin enable. The setup, hold, power,
drop, skew and cell counts of ``veq1`` equal those of release 1.10, and its
wire is 1 um shorter.

Checks outside make signoff
---------------------------

The test command ran with no home folder on a clean clone of ``060c3bf``,
whose sources and scripts are those of ``v1.11`` but for the text of the via
check's usage. It ran from 12:20 to 12:56 UTC, beside no other job, and
passed in 36 minutes: ``ci veq-lp: 18 passed`` in 1,580 s, ``ci veqf: 13
passed`` in 1,710 s, ``ci veq1: 14 passed`` in 1,812 s and ``ci benches: 12
passed`` in 2,145 s. The lanes of the three macros now run the via
enclosure check and its planted case, which failed on the planted cut as it
must in each. The model tests gave 156, 174 and 182 passed with two expected
failures each, for the base and the revision 2 and 3 copies.
