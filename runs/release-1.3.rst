.. ---------------------------------------------------------------------------
.. release-1.3.rst : release run of veqf, release 1.3
.. ---------------------------------------------------------------------------

Release 1.3
===========

Release 1.3 is the fast grade ``veqf``, revision 2 at two lanes with ``clk``
at 666.6 ps (run record "Layout of the Fast Grade veqf"). Its figures were
written to ``runs/signoff.csv`` by sign-off 1 of ``veqf`` in the working tree.
The release run built every layout from a clean clone of commit ``d47f489``,
tagged ``v1.3``, with an empty build folder, and ran the whole sign-off of the
four configurations with their own checks, then the release bars of ``veqf``.
The layouts were built first in one make call of three jobs, so that the
levels were laid out side by side, and the make call of the sign-off then
found them built.

.. code-block:: text

   make -j3 THREADS=8 gds eco-r2 gds-veq1 gds-veqf
   make THREADS=8 signoff
   signoff run signoff/veqf.toml --release -j 4 --out build/signoff/veqf-release

The layouts took 3 minutes, ``make signoff`` 119 minutes and the release run
29. The test command (``.ci/run``, with HOME unset) passed on a
clean clone of commit ``d2d8705``, whose changes after the tag are documents
only, in 36 minutes beside this run.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS veq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN veq1 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   check-floorplan-veqf        0 failed (placed DEF)
   check-floorplan-final-veqf  0 failed (routed DEF, SLVT 32.0%)
   check-clocks-veqf           clk skew 16.4 / 12.2 / 13.6 ps at SS / TT / FF with 9 SRAM pins;
                               FAIL  output insertion clk slow 245.4 ps latest (budget 200); 1 failed
   check-lef-veqf              check_lef: PASS, 8 of 8 rules held (build/veqf/views/veqf.lef)
   scan-shift-veqf             0 failed, 16 chains, 9032 flops
   four-state-veqf             BENCH PASS (RTL); four-state-netlist-veqf BENCH PASS (routed netlist)

The make call therefore ended with an error, on the clock check of ``veqf``
alone. The output registers of ``m_axis_*`` see ``clk`` 245.4 ps after the
pin at SS against the specification's budget of about 200 ps, an open item
of the README. ``veq1`` ends OPEN on the row ``veq1:rtl:random`` of
``signoff/pending``, whose reason starts with ``tool:`` (run record "veq1:
Slicer Differences in the RTL Comparison"). Every own check of release 1.0,
of the ECO database and of ``veq1`` passed, with the lines of earlier runs.

Release run of veqf
-------------------

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the run gives ``release = true`` and no check left out. The figures equal those of
sign-off 1 of ``veqf``.

============================ ============= ============= =============
figure                       SS            TT            FF
============================ ============= ============= =============
setup slack, func (ps)       +18.5         +151.2        +202.2
hold slack, func (ps)        +23.0         +24.0         +16.9
setup slack, shift (ps)      +6,652.7      +6,751.8      +6,804.5
hold slack, shift (ps)       +23.0         +24.0         +16.9
============================ ============= ============= =============

Cells came to 68,834 synthesized and 82,985 placed, cell area 11,660 um2 and
wire length 472,622 um, on a die of 22,077 um2. Power at the workload was
103.8 mW at TT and the IR drop 1.39%.

Databases
---------

The routed DEFs of the four levels have the SHA-256 below. Those of release
1.0, of the ECO and of ``veq1`` equal the values of the release 1.2 run, so
the released databases rebuild byte-identical. That of ``veqf`` equals the
one built in the working tree for sign-off 1 of ``veqf``.

=========================== ==================================================================
routed DEF                  SHA-256
=========================== ==================================================================
release 1.0                 49b7cfb2187aab5a…
ECO (release 1.1)           4a184f2d2fd408ce…
``veq1`` (release 1.2)      9dd304e7e6445d3f…
``veqf`` (release 1.3)      75e59cebeb502e55…
=========================== ==================================================================
