.. ---------------------------------------------------------------------------
.. release-1.2.rst : release run of veq1, release 1.2
.. ---------------------------------------------------------------------------

Release 1.2
===========

Release 1.2 is the one-lane derivative ``veq1`` (run record "veq1: Synthesis,
Floorplan and First Layouts"). Its figures were written to
``runs/signoff.csv`` by sign-off 2 of ``veq1`` in the working tree. The release
run built every layout from a clean clone of commit ``e454c1d``, tagged
``v1.2``, with an empty build folder, and ran the whole sign-off of the three
configurations with their own checks, then the release bars of ``veq1``.

.. code-block:: text

   make THREADS=8 signoff
   signoff run signoff/veq1.toml --release -j 4 --out build/signoff/release-veq1

The make call took 78 minutes and the release run 17. The test command
(``.ci/run``, with HOME unset) passed on a clean clone of commit ``59c2fe4``,
whose later commits change only documents: ``ci veq: 21 passed, 0 failed`` and
``ci veq1: 8 passed, 0 failed``, in 28.5 minutes.

make signoff
------------

All three configurations passed, and every own check passed on each layout.

.. code-block:: text

   SIGNOFF PASS veq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  rtl          7 of 7 items passed, 951 s
   PASS  mutants      2 of 2 items passed, 1021 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   check-floorplan-veq1        0 failed (placed DEF)
   check-floorplan-final-veq1  0 failed (routed DEF)
   check-clocks-veq1           clk skew 23.3 / 20.3 / 18.6 ps at SS / TT / FF with 7 SRAM pins, 0 failed
   check-lef-veq1              check_lef: PASS, 8 of 8 rules held (build/veq1/views/veq1.lef)
   scan-shift-veq1             0 failed, 16 chains, 7446 flops
   four-state-veq1             BENCH PASS (RTL); four-state-netlist-veq1 BENCH PASS (routed netlist)

The own checks of release 1.0 and of the ECO database gave the lines of
release 1.1 (``release-1.1`` record).

Release run of veq1
-------------------

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the run gives ``release = true`` and no check left out.
The figures equal those of sign-off 2 of ``veq1`` exactly.

============================ ============= ============= =============
figure                       SS            TT            FF
============================ ============= ============= =============
setup slack, func (ps)       +26.2         +212.5        +263.8
hold slack, func (ps)        +27.5         +23.9         +16.9
setup slack, shift (ps)      +6,694.3      +6,779.3      +6,824.8
hold slack, shift (ps)       +27.5         +23.9         +16.9
============================ ============= ============= =============

Cells came to 48,049 synthesized and 57,007 placed, cell area 8,253 um2 and
wire length 326,991 um, on a die of 16,196 um2. Power at the workload was
78.0 mW at TT and the IR drop 1.29%. The DRC deck ran on 36 of the die's
176 windows.

Databases
---------

The routed DEFs of the three levels have the SHA-256 below. Those of release
1.0 and of the ECO equal the values of the release 1.1 runs, so both released
databases rebuild byte-identical after the layout scripts took the level as a
variable. That of ``veq1`` equals the one built in the working tree for
sign-off 2.

============= ====================================================================
level         routed DEF, SHA-256
============= ====================================================================
veq (1.0)     ``49b7cfb2187aab5a1bed68f18d3f6d51f22cd638ac18fb3ab60c9fbb0bb7aedc``
veq-r2 (1.1)  ``4a184f2d2fd408ce32dad8ca31cd9300ece7a5847bd7f31e091ddcac29bb27d8``
veq1 (1.2)    ``9dd304e7e6445d3f480eb2f4429a3efa09482cf11059bd66ecbdaa47e5e85c8c``
============= ====================================================================

Not run in the release: ``make model-timing-veq1``, which the build does not
call from ``make signoff``. Its table in ``runs/timing-models.rst`` comes from
the same layout in the working tree.
