.. ---------------------------------------------------------------------------
.. layout-fixes.rst : port buffers, grid via stacks and memory pin access
.. ---------------------------------------------------------------------------

Layout: Fixes After the First Sign-Off Runs
===========================================

The first routed layout of the block met setup at SS and hold at FF in both
modes, and its clocks, routing and LVS passed sign-off. Two checks failed:
``electrical`` found ports without a buffer, and ``drc`` found markers in the
power grid's M5 to M8 via stacks. The router's own report held six markers on
M3 beside the kernel memory, and detailed routing reached the memories' pins
only with M5 guards over their pin edges.

1. Port Buffers
---------------

Sign-off wants a buffer or pad at each port that switches, and the first
layout had ports wired straight to logic:

.. code-block:: text

   fail port_buffers: 60 ports meet logic with no buffer or pad between:
        haddr[0], haddr[10], haddr[11], haddr[12], haddr[13] and 55 more

The placement stage buffered ports only where timing repair happened to. It
now runs ``buffer_ports`` after global placement and scan stitching, which
put 114 input and 115 output buffers in. The command passes over ``scan_en``,
since the functional constraints hold it at 0, so that port gets a buffer of
its own at the pin, kept from the repairs, and the enable tree is built below
it. The five inputs left without a buffer (``htrans[0]``, ``hwdata[31:28]``)
drive nothing. Setup at placement closed with 7 ps to spare.

2. Grid Via Stacks from M5 to M8
--------------------------------

The M5 straps join the M8 mesh through one column of cuts across M6 and M7.
pdngen drew the column's M6 as one shape over the whole M8 strap, 54 nm by
1.54 um, and the kit's M8_M7 via rule gives V7 no M7 enclosure, so the end
cuts of the 21-cut V7 column stood outside the 20-cut V6 column's M7:

.. code-block:: text

   fail rule/M6.W.2: 78 of 'Max. vertical width of M6 : 640nm' at (141.97, 49.36) ...
   fail rule/V7.M7.EN.1: 18 of 'Min. enclosure of V7 by M7 on at least two
        opposite sides : 11nm' at (115.09, 28.54) ...

The deck ran on 47 of 234 windows, but every stack was drawn alike. The
connection now splits M6 into one pad a cut (``-split_cuts``). Each pad is
filled out to 54 x 54 nm for the M6 minimum area of the technology LEF, and
pads that wide need 72 nm between them, so the cuts stand 128 nm apart (two M6
tracks). The V7 column is held to the same twelve cuts (``-max_rows``), whose
M7 pads then reach 11 nm past each end cut. M7 stays one bar 32 nm wide on a
track that is not reserved, and there is still no strap on M7. All 308 stacks
of the new grid were seen to have their V7 cuts on the V6 cuts.

The six router markers were ``Rect Only`` on VDD, M3, at x = 93.1 um, from
y = 59.65 to 60.77 um. pdngen had put a strap of its own beside the kernel
memory, off the strap pattern, and the via stack on it was removed because its
M7 landed on a reserved track. The clean-up also removed every fill patch
that touched the removed via's outline, which took the M3 patches of three M2
to M5 stacks on the same strap and left their via shapes as crosses. Only
shapes wholly within the outline are removed now. Run on the first floorplan,
the grid stage removed 13 vias with the 24 shapes of their stack and kept the
M3 patches at those three rows. On the new floorplan that strap lies at
x = 92.796 um, its stack lands on a free track, and nothing is removed.

3. Memory Pin Access
--------------------

The matrix banks and the kernel memory in N now have their origins on a
0.432 um step from the core edge, so an M5 track runs through every pin, as an
M4 track already did. The eastern tables stay flush with the core edge, as the
floorplan check requires, and a macro in FN cannot be on both grids. Detailed
routing without the M5 guards, on a layout with every macro in N aligned, still
failed:

.. code-block:: text

   route: 1337 router violations
   Short  net:_009166_ net:VSS  bbox = (64.4160, 41.0880) - (64.4410, 41.1120) on Layer M4

With every pin of a column under one M5 track, the router dropped its vias
from that track, so the vias' M4 enclosures met the supply bars and the M5
segments of neighbouring pins met each other (78 M4 shorts at each bank in N).
The guards stay, and with them the router ends with no violation.

4. Results
----------

The table compares the first layout with the new one on the failing items.
Both rows of slack are sign-off's own figures, setup at SS and hold at FF,
the worst of both modes.

=================================== ====================== ======================
item                                first layout           new layout
=================================== ====================== ======================
electrical, port_buffers            60 ports               0 ports
drc, M6.W.2                         78 markers             0
drc, V7.M7.EN.1                     18 markers             0
drc, windows checked                47 of 234              44 of 216
drc, markers of stock rules         25,759                 25,800
router violations (flow report)     6 (Rect Only, M3)      0
router violations without guards    not run                1,337
setup slack, SS                     22.5 ps                28.8 ps
hold slack, FF                      15.5 ps                17.7 ps
=================================== ====================== ======================

Placement, macros, grid, routing, LVS, slack and clocks passed on both
layouts, and antenna has no rules in the kit. Two further draws of 44 windows
each (``--seed 2`` and ``3``), on a later build of the new layout, found no
marker outside the stock rules either, and that build's slack was 28.1 ps for
setup and 17.7 ps for hold. ``make check-floorplan`` passed all 15 checks, the
tables still flush with the east edge. The flow ran from floorplan to GDS in
about two minutes on six threads, and the selected sign-off checks in 17
minutes on four cores, most of it in ``drc``.

5. Not Checked
--------------

The deck ran on three samples of 44 windows, at most 132 of the 216, and a
markerless sample does not clear the whole die. The stacks now have 12 V7 cuts
where there were 21, and the static drop (``ir``) was not run, nor were power,
parasitics and the remaining checks of a whole sign-off. The removal of
off-pattern stacks near reserved tracks was seen only on the first floorplan,
since no stack of the new one lands near a reserved track.
