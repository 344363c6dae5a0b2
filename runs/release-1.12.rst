.. ---------------------------------------------------------------------------
.. release-1.12.rst : release run of release 1.12
.. ---------------------------------------------------------------------------

Release 1.12
============

Release 1.12 mends the loss of the kernel in a context that meets noise or a
fade before it has locked onto its kernel, in the specification, model and
RTL that every level shares, and lays out ``veq-lp``, ``veq1`` and ``veqf``
anew with the power grid of release 1.11. Registers, IDs, pins and outlines
are those of release 1.11. The older levels are not rebuilt, and their
stages run at ``8d4f83e`` (tag ``v1.6``).

Cause and rule
--------------

Until release 1.11 only a locked context tested whether its decisions could
be trusted. The lock needs 16 successive updates with 8·E < F, and a
re-initialization, a kernel write or the core reset start it again from 0.
Until then nothing held w, so noise at about the signal's level, a slow fall
or loud noise moved the kernel towards random decisions, after a
re-initialization with the large gain of a fresh S = δ·I, and lost it for
good. A kernel write read the error word as 0, so its first updates passed
any bound.

From the second update after a re-initialization or a kernel write on, the
next update of a context that is not locked is now untrusted while
9·E >= 2·F. Such an update keeps w and forms S and c as usual, since P
depends on the regressor alone; L follows the level as before the lock. A
kernel write starts E at floor(F / 4) with count, untrusted and age 0. The
error word gains a 2-bit age (Specification, section RLS Engine, Update
start and Numerical limits). The bound lies between the error of a kept main
tap of 1.0 on the compressing channel of the model tests (median 0.191 of F)
and that of noise in place of the signal (0.337 at 0.3 a component, 0.261 at
0.4), from ``tests/probes/prelock_bound.py``. It starts in the second update
so that the first updates after a core reset, whose error average comes from
one symbol, adapt as before: with the test from the first update the locked
vector cases ``core_reset``, ``ahb_traffic`` and ``discard_followup``
changed. With the rule as built every committed vector file but the extended
``fade_hold`` regenerates byte-identical, ``rls_limits`` included.

Tests (Rangeley-VEQ Verification, section Mends of Release 1.12): model
tests of noise after the core reset, with a re-initialization or a kernel
write in it, and on slow streams, of which 20 of the 23 that pass now failed
on the model of release 1.11; rule tests; the RLS unit bench; and three new
segments of ``fade_hold``, which gave 5,174 output errors on the RTL of
release 1.11. Nine new cases and three earlier ones of seed 46 are listed
misses.

Layouts
-------

The first layouts of the mended RTL closed ``veq1`` and ``veq-lp``. ``veqf``
missed setup by 5.0 ps at SS in the flow after routing and by 0.17 ps in the
sign-off's slack check, and its SLVT cap stage returned only 500 cells
(40.6% SLVT against 35%), since every larger batch moved the worst path by
0.1 to 0.2 ps. Its worst paths ran from ``rd_sigma`` through the operand
select of the RLS MAC into the MAC's first stage, and from ``err`` to the
error level ``trust_a``; release 1.11 had +4.8 ps there. Taking the side
loads and clock-leaf loads of the worst paths out of the cap's batches did
not help, and was not kept.

The operand select now takes an issued operation's operands from ``iss_op``
alone and lets the sigma phase override them last. In the shared RTL this
closed ``veqf`` but took ``veq1`` to 63.10% starting utilization against the
bound of 63%; a two-cycle error level was tried too and not kept (-12.8 ps
alone, 63.03% with the select). The select is therefore
``veqf/rls_operands.patch``, applied to the ``veqf`` copy of the revision 2
sources alone; the function is the same for every input, and the ``veqf``
benches, unit benches and proofs run on that copy.

Layouts and record runs
-----------------------

The rows of the three macros in ``runs/signoff.csv`` were written by record
runs of the figure checks (design, bench, size, placement, routing,
parasitics, power, slack, constrained, exceptions) on the layouts of commit
``24832b9``; every bench run passed, ``fade_hold`` with its new segments
among them. The release run then built every layout from a clean clone of
``248b78b`` with an empty build folder beside the project's lock folder and
no home folder, and ran the whole sign-off of the three configurations in
release mode, each with its own checks.

.. code-block:: text

   make -j3 THREADS=8 all
   make THREADS=8 signoff SIGNOFF_FLAGS=--release

The layouts took 4 minutes (17:12 to 17:17 UTC on 27 December 2026), and
their routed DEFs equal those of the record runs. Every later release must
rebuild them unchanged.

.. code-block:: text

   veq1     eee0bc20421e995c…
   veqf     5e3ff7506abcdd3f…
   veq-lp   22830a70dc208ac9…

The flow's own timing before sign-off is listed below (``veq-lp`` before its
spare stage), with the starting utilization of the frozen cores (target 62%
within one point).

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - level
     - utilization
     - setup at SS (ps)
     - hold at FF (ps)
     - router violations
   * - ``veq1``
     - 62.77%
     - +19.8
     - +17.4
     - 0
   * - ``veqf``
     - 62.95%
     - +10.7
     - +17.7
     - 0
   * - ``veq-lp``
     - 62.53%
     - +15.0
     - +17.8
     - 0

make signoff
------------

``make signoff`` ran from 17:17 to 19:13 UTC (116 minutes) and ended with exit status 2, from the sign-off of ``veq-lp``.

.. code-block:: text

   SIGNOFF PASS veq1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL veq-lp (not signed off): 30 passed; failed: rtl; not applicable: antenna, rebuilt, levels

The rtl check of ``veq-lp`` reported 58 differences in 64 random runs of
20,000 cycles, first in ``level_a`` of the RLS datapath in cycle 0 and
``x_s15[0]`` of the lane 0 slicer in cycle 2 and 53 more, with 591 of 28,383
compare points resting on random cycles, at four times the tool time-outs
(``patience = 4``). Both registers have no reset and load in every cycle or
on every enabled beat, so a difference before they have loaded is one of
start values that neither the RTL nor the netlist defines; the check failed
the same way on ``veqf`` in release 1.9 and passed there in release 1.10.
Run alone afterwards on the same layout (``signoff run
signoff/veq_lp.toml --only rtl``, 19:04 to 19:33 UTC) it passed 7 of 7,
with 569 of 28,369 compare points on random cycles and no difference, so
the proofs it decides differ from run to run. A second whole sign-off of
``veq-lp`` in release mode on the same build (``make THREADS=8 signoff-lp
SIGNOFF_FLAGS=--release``, 19:34 to 20:13 UTC) ended in ``SIGNOFF PASS veq-lp:
31 passed`` with ``release = true`` (the own checks of the same build had
passed in the release run), and the pending row was removed, so ``veq-lp``
is signed off at release 1.12 by that run.
The own equivalence proof of the routed netlist with the RTL of the
low-power copy (``make equiv-lp``, run afterwards on the release build)
ended EQUIVALENT, and gate simulation (24 of 24 runs) and the bench passed
in the same sign-off. The item was listed in ``signoff/pending`` with a
``tool:`` reason until the second sign-off below. Every own check of
the three macros passed, and each planted case failed as it must.

The main figures are listed below (setup at SS and hold at FF as the least
over both modes, power at the workload at TT on typical-only SRAM views, so
an estimate).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``veq1``
     - ``veqf``
     - ``veq-lp``
   * - setup at SS
     - +23.6 ps
     - +16.4 ps
     - +19.3 ps
   * - hold at FF
     - +16.2 ps
     - +17.5 ps
     - +13.7 ps
   * - power, of it the SRAMs
     - 78.11 mW, 55.66 mW
     - 104.13 mW, 72.44 mW
     - 56.99 mW, 28.45 mW
   * - static IR drop
     - 1.29%
     - 1.39%
     - 0.69%
   * - cells, synthesized and placed
     - 49,123 and 57,863
     - 69,751 and 83,137
     - 64,397 and 77,776
   * - starting utilization
     - 62.77%
     - 62.95%
     - 62.53%
   * - SLVT share of the routed cells
     - 24.9%
     - 32.0%
     - 13.1%
   * - coverage, lines and branches
     - 99.8% and 99.2%
     - 99.5% and 98.8%
     - 99.8% and 99.2%
   * - mutants, all and control
     - 30 of 30 and 18 of 20
     - 29 of 30 and 18 of 20
     - 26 of 30 and 15 of 20
   * - rtl check, points on random cycles
     - 459 of 23,381
     - 540 of 28,255
     - 591 of 28,383, 58 differences
   * - clock skew ``clk`` at SS, TT, FF
     - 28.5, 28.7, 28.8 ps
     - 17.5, 17.5, 18.2 ps
     - 17.1, 15.9, 17.0 ps
   * - V7 cuts, via enclosure misses
     - 14,307, 0
     - 19,743, 0
     - 19,471, 0

The mutant survivors are those of release 1.11: 97 and 98 of ``veq1``, 19,
98 and 99 of ``veqf``, and 1, 16, 18, 26, 91, 92, 103 and 106 of ``veq-lp``
(91 and 92 were 92 and 93), and one new one of ``veq-lp``, 107, the age
counter's saturation at 2 instead of 3, which no port shows and the RLS unit
bench catches (Rangeley-VEQ Verification, section Mends of Release 1.12).
The register means of ``veq-lp`` lie +6.6, +4.0 and +2.4 ps (``clk``) and
+8.7, +6.7 and +5.3 ps (``hclk``) from those of release 1.5 at SS, TT and
FF (bound 10 ps). Its ``clk`` skew at SS fell from 29.1 to 17.1 ps; that of
``veq1`` rose from 15.0 to 28.5 ps, 1.5 ps inside the bound. The ``m_axis``
outputs of ``veqf`` meet their port delay with +91.4 ps at SS (release
1.11: +52.7 ps), with the point index registers of lane 1 26.8 to 30.2 um
from their pins.

Test command
------------

``.ci/run`` ran with no home folder on a clean clone of ``70e6d89``, whose
sources and scripts equal ``v1.12``, from 19:06 to 19:50 UTC (43 minutes,
beside the rtl check run alone and a second sign-off of ``veq-lp``) and
passed: ``ci veq-lp: 18 passed`` in 1,715 s, ``ci veqf: 13 passed`` in
1,741 s, ``ci veq1: 14 passed`` in 2,013 s and ``ci benches: 12 passed`` in
2,573 s. Its lanes had also been run one or two at a time on another clean
clone of the same commit beside the record and release runs (``ci veqf: 13
passed`` in 1,415 s, and the layout steps of the ``veq1`` and ``veq-lp``
lanes).

Noticed, not done
-----------------

* The speed patch of ``veqf`` is not proved against the shared module by a
  check of its own.
* The older levels stay as in release 1.11.
