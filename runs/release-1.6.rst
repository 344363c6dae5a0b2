.. ---------------------------------------------------------------------------
.. release-1.6.rst : release run of release 1.6
.. ---------------------------------------------------------------------------

Release 1.6
===========

Release 1.6 is the low-power build ``veq-lp``: revision 3 with a clock gate
on each of the 13 SRAM clock pins, laid out anew with the floorplan and
abstract of release 1.0 (run record "Low-Power Build veq-lp"). Its function,
register map and ID (0x56455103) are those of revision 3. The release run
built every layout from a clean clone of commit ``8d4f83e``, tagged
``v1.6``, with an empty build folder beside the project's lock folder, ran
the whole sign-off of the seven configurations with their own checks, and
then the release run of ``veq-lp``.

.. code-block:: text

   make -j3 THREADS=8 gds eco-r2 gds-veq1 gds-veqf spares-r2s metal-r3 gds-lp
   make THREADS=8 signoff
   signoff run signoff/veq_lp.toml --release -j 4 --out build/signoff/veq-lp-release

The layouts took 6 minutes (21:30 to 21:35 UTC on 24 December 2026),
``make signoff`` 260 minutes (21:35 to 01:55 UTC) and the release run 43
minutes (to 02:38 UTC on 25 December 2026).

make signoff
------------

.. code-block:: text

   SIGNOFF PASS veq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-r2s: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-r3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS veq1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-lp: 31 passed; not applicable: antenna, rebuilt, levels
   make exit 0

All seven levels passed, ``signoff/pending`` is empty, and every own check
passed. The clock checks at SS gave the lines below (the ``veq-lp`` line
counts its 13 gated SRAM pins), and the register means of ``veq-lp`` lie
within 2.9 ps (``clk``) and 5.0 ps (``hclk``) of release 1.5 at SS, TT and
FF.

.. code-block:: text

   veq      PASS  skew clk slow                  18.0 ps (bound 30, registers alone 18.0)
   veq-r2   PASS  skew clk slow                  18.0 ps (bound 30, registers alone 18.0)
   veq-r2s  PASS  skew clk slow                  24.0 ps (bound 30, registers alone 24.0)
   veq-r3   PASS  skew clk slow                  24.0 ps (bound 30, registers alone 24.0)
   veq1     PASS  skew clk slow                  23.3 ps (bound 30, registers alone 14.4)
   veqf     PASS  skew clk slow                  16.4 ps (bound 30, registers alone 16.4)
   veq-lp   PASS  skew clk slow                  21.6 ps (bound 30, registers alone 21.0)
   veq-lp   PASS  register mean clk slow        224.4 ps, reference  226.7 ps,  -2.3 ps (bound 10)
   veq-lp   PASS  register mean hclk slow        65.7 ps, reference   60.6 ps,  +5.0 ps (bound 10)
   veq-lp   gate enables: 13 macro clock pins, expected 13: 13 pass, 0 fail, 0 undecided
   veq-lp   model_timing: largest difference +4.0 ps (FF, clk, minimum period); 5 figures depend on an SRAM
   veq-lp   sram_duty: PASS, every pin enable covered by its gate enable, table in build/lp/checks/duty/duty.txt

The other own checks gave ``0 failed`` in every floorplan check and in the
spare rule checks of ``veq-r2s`` and ``veq-lp``, ``check_lef: PASS, 8 of 8
rules held`` on each abstract and the ``veq-lp`` abstract equal to release
1.0's, the base-layer check of ``veq-r3`` (``cell placements: 280936
instances with base shapes, 171 cells, equal``), scan shift through 16
chains of 9,023 (release 1.0), 9,032 (ECO and ``veqf``), 9,142
(``veq-r2s`` and ``veq-r3``), 7,446 (``veq1``) and 9,144 (``veq-lp``) flops,
and ``BENCH PASS`` in the 14 four-state runs on RTL and routed netlist. The
planted cases of ``veq-lp`` failed as they must: the clock check on a
``clk`` register mean 12.0 ps off at each corner, the gate-enable check at
the kernel memory's pin, and the duty probe at table 1's pin.

The figures of ``veq-lp`` equal those of sign-off lp-2: 57.15 mW at the
workload (an estimate on the typical-only SRAM views), setup in the func
mode +20.9, +198.1 and +250.8 ps at SS, TT and FF, hold +26.5, +18.4 and
+13.4 ps, 0.75% static drop, SLVT 19.9% of 79,532 cells, mutants 26 of 30
and 15 of 20 in control. Its ``record`` check, not applicable in sign-off
lp-2, now ran and passed, since ``runs/signoff.csv`` holds the rows of
``veq-lp``.

Release run of veq-lp
---------------------

The release run gave these lines, its rtl check 2,438 seconds of the run:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 260 s
   PASS  bench        16 of 16 items passed, 1248 s
   PASS  mutants      2 of 2 items passed, 1951 s
   PASS  rtl          7 of 7 items passed, 2438 s
           note: not a full proof: 574 of 28134 compare points rest on 20000 random cycles (...)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 106 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq-lp: 31 passed; not applicable: antenna, rebuilt, levels

The report gives ``"release": true`` and nothing not run
(``build/signoff/veq-lp-release/report.json``). Its figures equal those of
sign-off lp-2 and of the run above: 57.15 mW at the workload, setup +20.9 ps
at SS, hold +13.4 ps at FF, 0.75% static drop, mutants 26 of 30 and 15 of 20
in control, with the survivors of sign-off lp-2 (1, 16, 18, 26, 92, 93,
102, 105 and 109).

Databases
---------

The clean build gave the routed DEFs below. Those of releases 1.0 to 1.5
have the SHA-256 of their releases, and that of ``veq-lp`` equals the DEF of
sign-off lp-2 (run record "Low-Power Build veq-lp"). Every later release
must rebuild the ``veq-lp`` DEF unchanged.

=========================== ==================================================================
routed DEF                  SHA-256
=========================== ==================================================================
release 1.0                 49b7cfb2187aab5a…
ECO (release 1.1)           4a184f2d2fd408ce…
``veq1`` (release 1.2)      9dd304e7e6445d3f…
``veqf`` (release 1.3)      75e59cebeb502e55…
``veq-r2s`` (release 1.4)   a20f78a7c9a88f36…
``veq-r3`` (release 1.5)    75b055a98716474a…
``veq-lp`` (release 1.6)    1d894740919e37f38c23fd31f703b4ba7711de44423b45a75c0328830fec3b99
=========================== ==================================================================

Not run
-------

The timing models of the earlier levels against flat timing (``make
model-timing``, ``make model-timing-r3`` and those of the derivatives) are
not part of their ``make signoff`` steps and were not run on this build;
that of ``veq-lp`` is one of its own checks and ran (above).

The test command was not rehearsed on the tagged commit itself. Its
rehearsal on ``87284ea`` passed (datasheet, section Continuous
Integration); the commits after it add the timing models and planted cases
to the own checks of ``veq-lp``, the gate report target and documents. The
bench of the gated SRAM wrappers (Verification, section 9.7), added to the
test command after the tagged commit, ran alone, not in a rehearsal of the
whole command.
