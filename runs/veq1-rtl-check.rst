.. ---------------------------------------------------------------------------
.. veq1-rtl-check.rst : slicer differences in the RTL comparison of veq1
.. ---------------------------------------------------------------------------

veq1: Slicer Differences in the RTL Comparison
==============================================

Release 1.2 listed every register of the lane 0 slicer of ``veq1`` under
``[[retimed]]`` in ``signoff/veq1.toml``, because the register comparison
with the RTL (the ``rtl`` check) found differences in ``x_s15`` two cycles
after random starts and the cause was not known. Nothing in the slicer is
retimed, so the exception was not true of the design. This record gives the
cause, the change and the figures before and after. All runs are on the
routed layout of release 1.2 (routed DEF SHA-256 ``9dd304e7…``) and its stage
databases, rebuilt from commit ``4afd70e``.

Runs
----

The ``rtl`` check was run alone (``signoff run … --only rtl`` with an
``--out`` of its own, 4 threads) on copies of ``signoff/veq1.toml`` without
the exception, one for each stage database of the same build, and once on
the routed ``veq-r2``.

.. list-table:: Register comparison with the RTL by stage
   :header-rows: 1

   * - netlist compared
     - registers proved
     - points on random runs
     - random runs
     - second reading of the RTL
   * - routed, slicer under ``[[retimed]]`` (release 1.2)
     - 6,775 of 7,476
     - 701 of 23,184
     - 0 differences
     - not used
   * - synthesized, with scan flops (``1_floorplan.def``)
     - 6,761 of 7,458
     - 697 of 23,150
     - 0 differences
     - not used
   * - placed (``3_place.def``)
     - 6,784 of 7,481
     - 697 of 23,161
     - 14 differences
     - used
   * - clock tree (``4_cts.def``)
     - 6,782 of 7,481
     - 699 of 23,161
     - 8 differences
     - used
   * - routed (``5_route.def``, ``final.def``)
     - 6,784 of 7,481
     - 697 of 23,161
     - 12 differences
     - used
   * - ``veq-r2`` routed, two lanes
     - 8,210 of 9,043
     - 833 of 28,021
     - 0 differences
     - not used

Every difference is in ``u_veq.g_lane[0].u_slicer.x_s15`` bits 0 to 11, in
cycle 2 of a run.

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 724 s
           fail random: 12 differences from the RTL in 64 random runs of 20000 cycles:
           u_veq.g_lane[0].u_slicer.x_s15[0] in cycle 2, u_veq.g_lane[0].u_slicer.x_s15[1] in cycle 2, ...

Cause
-----

``x_1`` of the slicer is a sum of multiples of two, and so is ``y_1``, so
``x_s14[0]`` and ``yv_s14[0]`` only ever load 0. They have no reset and load
only on a beat, so in the RTL they are unknown from power-up until the first
beat. Synthesis keeps both registers, as its register policy asks, and the
netlist reads them into ``x_s15``: the synthesized and the routed netlist
compute ``x_s15`` from the power-up value until the first beat clears it,
which the RTL's unknown value covers.

The check reads the RTL twice. Its first reading keeps both registers. Where
points stay unproved it also uses a second, optimised reading, and in that
one both registers are the constant 0: the JSON netlist of that reading,
written again from the same commands, gives ``x_s14`` and ``yv_s14`` a
constant bit 0, while the first reading gives each a register bit. The
random runs then start the netlist's two registers at random values that the
second reading cannot take, and a start at 1 shows in ``x_s15`` one load
later, in cycle 2. The folder ``read_slang-optimised`` of the check appears in
exactly the failing runs.

The synthesized netlist passes because the check proves both registers there
and never turns to the second reading. Placement repairs the beat enable of
these registers, as of every slicer register, through new buffers and
inverter pairs (``rebuffer3994``, ``rebuffer2922``, ``rebuffer2930``,
``rebuffer2038`` in front of the AND gate of ``x_s14[0]``). After that stage
the check leaves both registers unproved, and the second reading is used. In
the routed ``veq-r2`` both registers of both lanes are proved and the second
reading is not used, which is why the two-lane blocks pass. No register was
moved or removed by synthesis or a layout stage, and the netlist is not
wrong, so nothing is listed under ``[[retimed]]``.

Change
------

The exception is removed from ``signoff/veq1.toml``, and ``signoff/pending``
holds the row ``veq1:rtl:random`` with a reason that begins with ``tool:``.
The smallest check that stands in is the proof of the routed netlist against
the RTL (``make equiv-veq1``), which lets the RTL's power-up state take
whatever value serves and passed on this layout. It is seen to fail on a
planted fault: ``make equiv-veq1-slicer-bad`` makes ``x_s15[3]`` of a copy of
the routed netlist load the next state of ``x_s15[4]``, and the proof then
ended without an equivalent verdict (the checker's line is in
``tools/log-excerpts.rst``). Only an equivalent verdict passes that proof, so
an undecided one fails it.
The layout of ``veq1`` is unchanged, and so are the routed DEFs of releases
1.0 and 1.1. With the row on the pending list the whole sign-off of ``veq1``
ends OPEN, not PASS, until the check can serve the design. The whole
sign-off run with the changed configuration is recorded in the run table of
``runs/README.rst``.

Not Done
--------

The check's second reading was not traced further than the two registers
and the folder that it leaves. Whether the check would pass with
``x_s14[0]`` and ``yv_s14[0]`` listed alone was not tried, since no stage
moved them.

Second Try
----------

The rtl check was run again alone on the routed ``veq1`` layout, rebuilt
byte-identical on a new machine (DEF SHA-256 ``9dd304e7…``), with the same
``signoff`` version 1.6d and its own output folder. It gave the same result:

.. code-block:: text

   OPEN  rtl          6 of 7 items passed, 756 s
           fail random: 12 differences from the RTL in 64 random runs of 20000 cycles: u_veq.g_lane[0].u_slicer.x_s15[0] in cycle 2, ...

The ``tool:`` row stays on the pending list.

Third Try
---------

The rtl check was run alone once more on the same routed layout (DEF SHA-256
``9dd304e7…``), again with ``signoff`` 1.6d and its own output folder
(``build/signoff/veq1-rtl-retry``, 13 minutes beside the release 1.4 run). The
result was the same, and the check applied the pending row:

.. code-block:: text

   OPEN  rtl          6 of 7 items passed, 771 s
           fail random: 12 differences from the RTL in 64 random runs of 20000 cycles: u_veq.g_lane[0].u_slicer.x_s15[0] in cycle 2, ...
           note: not a full proof: 697 of 23161 compare points rest on 20000 random cycles

The ``tool:`` row stays on the pending list.

Longer Time-outs
----------------

The same fault showed on the revision 3 metal ECO (run record "Revision 3
Metal ECO veq-r3"), where four times the check's time-outs (``patience = 4``)
let it prove both slicer registers. The check was run alone on the routed
``veq1`` (DEF SHA-256 ``9dd304e7…``) with that setting in a copy of
``signoff/veq1.toml``, with two threads and its own output folder, beside the
release 1.5 sign-off:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1402 s
           pass registers: 7007 of 7457 registers' next states proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 450 of 23147 compare points rest on 20000 random cycles (...)

The two registers are proved, 450 compare points rest on random runs
instead of 697, and no run differs. So the cause was the proof's time-out on
the placed netlist and not a fault of the check, as the row said.
``signoff/veq1.toml`` sets ``patience = 4``, the row ``veq1:rtl:random`` is
removed and the pending list is empty. The whole sign-off of ``veq1`` with
this setting is in the record "Release 1.5".
