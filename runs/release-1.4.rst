.. ---------------------------------------------------------------------------
.. release-1.4.rst : release run of release 1.4
.. ---------------------------------------------------------------------------

Release 1.4
===========

Release 1.4 is the spare cell base ``veq-r2s``: the routed revision 2 database
of release 1.1 with 55 clusters of spare cells in its filler space (run record
"Spare Cell Base veq-r2s"). Its function is revision 2. The release run built
every layout from a clean clone of commit ``1bfd14e``, tagged ``v1.4``, with
an empty build folder beside the project's lock folder, ran the whole sign-off
of the five configurations with their own checks, and then the release run of
``veq-r2s``.

.. code-block:: text

   make -j3 THREADS=8 gds eco-r2 gds-veq1 gds-veqf spares-r2s
   make THREADS=8 signoff
   signoff run signoff/veq_r2s.toml --release -j 4 --out build/signoff/veq-r2s-release

The layouts took 4.5 minutes and ``make signoff`` 159 minutes, beside two
rehearsals of the test command on later commits and the revision 3 work.

A first attempt of the run, from a clone outside the project's folder, was
stopped during the sign-off of ``veq-r2``: with no lock folder beside the
clone the sign-off's lock check had nothing to compare and was marked not
applicable (``SIGNOFF PASS veq: 28 passed``). The run was started again from
a clone beside it.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS veq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-r2s: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN veq1 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make exit 0

``veq1`` ends OPEN on the row ``veq1:rtl:random`` of ``signoff/pending``
alone, whose reason starts with ``tool:`` (run record "veq1: Slicer
Differences in the RTL Comparison"). Every own check of the five levels
passed. The clock checks at SS and the spare rule check of ``veq-r2s`` gave
the lines below.

.. code-block:: text

   veq      PASS  skew clk slow                  18.0 ps (bound 30, registers alone 18.0)
   veq-r2   PASS  skew clk slow                  18.0 ps (bound 30, registers alone 18.0)
   veq-r2s  PASS  skew clk slow                  24.0 ps (bound 30, registers alone 24.0)
   veq1     PASS  skew clk slow                  23.3 ps (bound 30, registers alone 14.4)
   veqf     PASS  skew clk slow                  16.4 ps (bound 30, registers alone 16.4)
   veq-r2s  PASS  sites            770 spare cells on row sites in the row's orientation, over 3564 fill cells of the start DEF ...
   veq-r2s  PASS  clearance        no M1 wire or V1 via of a foreign net in a spare footprint ...
   veq-r2s  PASS  connections      1155 gate inputs on their own cluster's tie nets, no gate output connected, 110 registers with D low ...
   veq-r2s  INFO  reach            register to nearest cluster centroid over 9034 registers: median 9.5 um, 99th percentile 19.1 um, largest 23.2 um

The other own checks gave ``check_lef: PASS, 8 of 8 rules held`` on each
level's abstract, ``check-lef-r2s: abstract equal to release 1.0's``, scan
shift through 16 chains of 9,023 (release 1.0), 9,032 (ECO), 9,142
(``veq-r2s``) and 7,446 (``veq1``) flops, ``0 failed`` in every floorplan
check and ``BENCH PASS`` in all 20 four-state runs on RTL and routed netlist.
The sign-off figures of every level equal those of its recorded sign-off
(``runs/signoff.csv``).

Release run
-----------

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq-r2s: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report gives ``"release": true`` (``build/signoff/veq-r2s-release/report.json``).
The release run took 31 minutes.

Databases
---------

The routed DEFs of releases 1.0 to 1.3 have the SHA-256 of their releases,
and that of ``veq-r2s`` equals the DEF of sign-off r2s-1 and of the
rehearsal on ``46f2cfa``. Every later release must rebuild the ``veq-r2s``
DEF unchanged, since revision 3 is wired in metal on it.

=========================== ==================================================================
routed DEF                  SHA-256
=========================== ==================================================================
release 1.0                 49b7cfb2187aab5a…
ECO (release 1.1)           4a184f2d2fd408ce…
``veq1`` (release 1.2)      9dd304e7e6445d3f…
``veqf`` (release 1.3)      75e59cebeb502e55…
``veq-r2s`` (release 1.4)   a20f78a7c9a88f36d4364c5dd09a3c0bc41416c0c691524d5ac8bcd2203f63e2
=========================== ==================================================================

Not run
-------

The test command was rehearsed on later commits (``623fd8b`` and
``67d1adf``), which add revision 3; those rehearsals are listed in the
datasheet, section Continuous Integration.
