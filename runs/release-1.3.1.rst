.. ---------------------------------------------------------------------------
.. release-1.3.1.rst : release run of release 1.3.1
.. ---------------------------------------------------------------------------

Release 1.3.1
=============

Release 1.3.1 changes no layout, no RTL and no sign-off configuration. The
clock check of ``veqf`` no longer holds the output registers to an insertion
budget, whose premise was wrong (run record "veqf: Output Register Budget
Withdrawn"), the specification states where the RLS engine and the
``m_axis_tuser`` registers lie, the verification notes list the registers with
a constant next state, and the README was shortened, its per-level figures
moving to the Rangeley-VEQ Datasheet. The release run built every layout from
a clean clone of commit ``affe04d``, tagged ``v1.3.1``, with an empty build
folder, and ran the whole sign-off of the four configurations with their own
checks.

.. code-block:: text

   make -j3 THREADS=8 gds eco-r2 gds-veq1 gds-veqf
   make THREADS=8 signoff

The layouts took about 10 minutes and ``make signoff`` 114 minutes, beside two
rehearsals of the test command on later commits.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS veq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN veq1 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make exit 0

``veq1`` ends OPEN on the row ``veq1:rtl:random`` of ``signoff/pending``
alone, whose reason starts with ``tool:`` (run record "veq1: Slicer
Differences in the RTL Comparison"). Every own check of the four levels
passed. The lines of the clock checks at SS are listed below.

.. code-block:: text

   veq      PASS  skew clk slow                  18.0 ps (bound 30, registers alone 18.0)
   veq-r2   PASS  skew clk slow                  18.0 ps (bound 30, registers alone 18.0)
   veq1     PASS  skew clk slow                  23.3 ps (bound 30, registers alone 14.4)
   veqf     PASS  skew clk slow                  16.4 ps (bound 30, registers alone 16.4)
   veqf     PASS  port spread clk slow            5.6 ps from the mean (bar 33.3), 140 port registers
   veqf     PASS  output registers slow        65 ports, each behind a clk register and at most 4 buffers or inverters
   veqf     INFO  output insertion clk slow    mean  224.9 ps, -3.1 to +3.3 from the mean over 65 registers, latest 227.3 (245.4 late)

The other own checks gave the lines of release 1.3: the floorplan checks with
0 failed, ``check_lef: PASS, 8 of 8 rules held`` on each level's abstract,
scan shift through 16 chains of 9,023 (release 1.0), 9,032 (ECO and ``veqf``)
and 7,446 (``veq1``) flops, and ``BENCH PASS`` in every four-state run on RTL
and routed netlist. The sign-off figures of every level equal those of its
recorded sign-off (``runs/signoff.csv``).

Databases
---------

The routed DEFs of the four levels have the SHA-256 of the release 1.3 run,
so the released databases rebuild byte-identical.

=========================== ==================================================================
routed DEF                  SHA-256
=========================== ==================================================================
release 1.0                 49b7cfb2187aab5a…
ECO (release 1.1)           4a184f2d2fd408ce…
``veq1`` (release 1.2)      9dd304e7e6445d3f…
``veqf`` (release 1.3)      75e59cebeb502e55…
=========================== ==================================================================

Not run
-------

No release run of a single configuration with ``--release`` was made, since
no configuration changed. The test command was rehearsed on later commits
(``38a2234``), whose changes after the tag add the spare cell base and
rebalance the lanes; that rehearsal is listed in the datasheet, section
Continuous Integration.
