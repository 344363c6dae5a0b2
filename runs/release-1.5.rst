.. ---------------------------------------------------------------------------
.. release-1.5.rst : release run of release 1.5
.. ---------------------------------------------------------------------------

Release 1.5
===========

Release 1.5 is revision 3 of ``veq`` (``veq-r3``), wired in metal from spare
cells on the routed database of release 1.4 (run record "Revision 3 Metal ECO
veq-r3"). Its function adds GCLAMP as STATUS bit 3 and reads ID 0x56455103.
The release was run in two parts, because the first whole sign-off showed
that the rtl check of ``veq-r3`` and ``veq1`` needs longer time-outs, and the
release commit then changed those two configurations alone.

Whole sign-off on 6ba5433
-------------------------

A clean clone of commit ``6ba5433``, with an empty build folder beside the
project's lock folder, built every layout and ran the whole sign-off of the
six configurations with their own checks.

.. code-block:: text

   make -j3 THREADS=8 gds eco-r2 gds-veq1 gds-veqf spares-r2s metal-r3
   make THREADS=8 signoff

The layouts took 4 minutes and ``make signoff`` 184 minutes, and ``make``
ended with exit 0.

.. code-block:: text

   SIGNOFF PASS veq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-r2s: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN veq-r3 (not signed off): 29 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN veq1 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``veq-r3`` and ``veq1`` ended OPEN on their rows ``veq-r3:rtl:random`` and
``veq1:rtl:random`` of ``signoff/pending`` alone, as in sign-off r3-2 and
release 1.4. Every own check of the six levels passed:

.. code-block:: text

   veq      PASS  skew clk slow                  18.0 ps (bound 30, registers alone 18.0)
   veq-r2   PASS  skew clk slow                  18.0 ps (bound 30, registers alone 18.0)
   veq-r2s  PASS  skew clk slow                  24.0 ps (bound 30, registers alone 24.0)
   veq-r3   PASS  skew clk slow                  24.0 ps (bound 30, registers alone 24.0)
   veq1     PASS  skew clk slow                  23.3 ps (bound 30, registers alone 14.4)
   veqf     PASS  skew clk slow                  16.4 ps (bound 30, registers alone 16.4)
   veq-r3   PASS  cell placements: 280936 instances with base shapes, 171 cells, equal
   veq-r3   check-lef-r3: abstract equal to release 1.0's

The other own checks gave ``0 failed`` in every floorplan check and in the
spare rule check of ``veq-r2s``, ``check_lef: PASS, 8 of 8 rules held`` on
each level's abstract, scan shift through 16 chains of 9,023 (release 1.0),
9,032 (ECO and ``veqf``), 9,142 (``veq-r2s`` and ``veq-r3``) and 7,446
(``veq1``) flops, and ``BENCH PASS`` in the 12 four-state runs on RTL and
routed netlist, those of ``veq-r3`` with the ``gamma_clamp`` case. The
timing models of ``veq-r3`` against flat timing (``make model-timing-r3``,
not part of ``make signoff``) were run on the same build afterwards:

.. code-block:: text

   model_timing: largest difference +11.2 ps (TT, clk, minimum period); 5 figures depend on an SRAM
   model_timing: largest difference from the router's timer 0.7 ps

The step of the script that would then have made the release run of
``veq-r3`` was stopped, since an open row fails a release run.

Time-outs of the rtl check
--------------------------

The rtl check of ``veq-r3`` left the slicer registers ``x_s14[0]`` and
``yv_s14[0]`` undecided. Run alone with four times the time-outs
(``patience = 4``), it proved them on both levels and passed (run records
"Revision 3 Metal ECO veq-r3" and "veq1: Slicer Differences in the RTL
Comparison"). Commits ``61c4ed5`` and ``fb16d0c`` set ``patience = 4`` in
``signoff/veq_r3.toml`` and ``signoff/veq1.toml`` and empty
``signoff/pending``. The other commits between ``6ba5433`` and ``fb16d0c``
change documents and one Makefile comment, so the other four configurations
and every script, constraint and source are the same.

Release run on fb16d0c
----------------------

A clean clone of ``fb16d0c``, tagged ``v1.5``, with an empty build folder
beside the lock folder, built the layouts and the revision 3 sources and
synthesis, made the release run of ``veq-r3`` and the whole sign-off of
``veq1`` with its own checks.

.. code-block:: text

   make -j3 THREADS=8 gds eco-r2 gds-veq1 gds-veqf spares-r2s metal-r3 r3-sources r3-synth
   signoff run signoff/veq_r3.toml --release -j 4 --out build/signoff/veq-r3-release
   make THREADS=8 signoff-veq1

The build took 20 seconds after the layouts (a first build step, without the
revision 3 sources and synthesis, took 5 minutes), and the release run 42
minutes, its rtl check 2,506 seconds of that.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2506 s
           note: not a full proof: 568 of 28115 compare points rest on 20000 random cycles (...)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq-r3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report gives ``"release": true`` and nothing not run
(``build/signoff/veq-r3-release/report.json``). Its figures equal those of
sign-off r3-1: setup in the func mode +27.4, +178.5 and +242.1 ps at SS, TT
and FF, hold +16.5, +13.4 and +9.4 ps, 96.05 mW, 1.24% static drop, mutants
27 of 30 and 15 of 20 in control, 35 nets rerouted and no cell added,
removed, moved or resized.

The sign-off of ``veq1`` with its own checks took 35 minutes and ended with
exit 0:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2021 s
           note: not a full proof: 450 of 23147 compare points rest on 20000 random cycles (...)
   SIGNOFF PASS veq1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of sign-off veq1-2 in ``runs/signoff.csv`` (setup
+26.2 ps at SS, hold +16.9 ps at FF, 78.03 mW), and its own checks gave the
lines of the run on ``6ba5433``: ``0 failed`` in both floorplan checks and
the clock check, skew 23.3 ps at SS, ``check_lef: PASS, 8 of 8 rules
held``, scan shift through 16 chains of 7,446 flops and ``BENCH PASS`` in
both four-state runs.
``veq1`` is signed off again, without the exception of release 1.2.

Databases
---------

Both clean builds gave the routed DEFs below. The DEFs of releases 1.0 to
1.4 have the SHA-256 of their releases, and that of ``veq-r3`` equals the DEF
of sign-off r3-1 and of the metal stage rebuilt at four and eight threads.
Every later release must rebuild the ``veq-r3`` DEF unchanged.

=========================== ==================================================================
routed DEF                  SHA-256
=========================== ==================================================================
release 1.0                 49b7cfb2187aab5a…
ECO (release 1.1)           4a184f2d2fd408ce…
``veq1`` (release 1.2)      9dd304e7e6445d3f…
``veqf`` (release 1.3)      75e59cebeb502e55…
``veq-r2s`` (release 1.4)   a20f78a7c9a88f36…
``veq-r3`` (release 1.5)    75b055a98716474aa5dffab4b5ea1350d5f2abc25f56a2e788ab067b94fde895
=========================== ==================================================================

Not run
-------

The whole ``make signoff`` was not repeated on ``fb16d0c``. Its four other
configurations, ``veq``, ``veq-r2``, ``veq-r2s`` and ``veqf``, and every own
check read the same files on both commits, and the run on ``6ba5433``
stands for them.

The test command was not rehearsed on the tagged commit itself. Its
rehearsal on ``83adc40``, which adds only documents to it, passed and is
listed in the datasheet, section Continuous Integration.
