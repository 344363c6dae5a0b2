.. ---------------------------------------------------------------------------
.. ir-drop.rst : static IR drop and the M8 and M9 mesh
.. ---------------------------------------------------------------------------

Power Grid: Static IR Drop in the Middle Band
=============================================

The whole sign-off of the routed block failed ``ir`` alone among the layout
checks. Both rails were far over the 3% of the specification (section
Floorplan, Power grid), and the worst point of each was the kernel memory:

.. code-block:: text

   FAIL  ir  drop/VDD: 11.554 % (at most 3), 80.9 mV at u_kernel_store.u_ram.u_ram (83.779, 59.28)
             drop/VSS: 8.1727 % (at most 3), 57.2 mV at u_kernel_store.u_ram.u_ram (83.779, 58.896)

In the voltage maps the whole middle band (y = 40 to 75 um), which holds the
four matrix banks, the kernel memory and the RLS engine, lost 50 to 74 per
mille of VDD, the kernel memory 116, and the lane bands 5 to 15.

1. Cause
--------

The drop is computed at 95.9 mW, and 67.2 mW of it is drawn by the nine
SRAMs, since each carries its Liberty power plus the share added by the
sign-off limits. The following table lists the powers that the analysis
used.

====================== ======== =========== ============
load                   count    each (mW)   total (mW)
====================== ======== =========== ============
matrix bank            4        9.89        39.6
centroid table         4        5.76        23.0
kernel memory          1        4.56        4.6
standard cells         n/a      n/a         28.7
====================== ======== =========== ============

The middle band therefore carries 44 mW in five macros, more than all the
standard cells together, and each macro's current enters at its M4 supply
bars. The grid did not serve that load:

* The M5 straps over each memory had no via to M8. They joined the core grid
  only where a core M6 strap crossed the macro, and the current then ran along
  M6 to the core M5 straps in the channels and up those to the next M8 strap.
  The kernel memory, 6 um tall, was crossed by one M6 strap of each net.
* M8 had one strap of each net every 21.6 um, so the 34 um of the middle band
  held one VDD strap (y = 60.2 um) and two VSS straps. Only 24 VDD and 52 VSS
  stacks from M5 to M8 fed the band, none of them over a memory.
* The M9 pins stood 21.6 um apart for each net, so M8 carried the current up
  to 10.8 um to the next pin.

The grid analysis of the layout tool (``analyze_power_grid``) served to
compare variants. It ran on the routed database with the kit's sheet
resistances, the power check's power for each instance and sources along the
M9 pins. It gave 11.8% and 8.8% for the old grid, close to sign-off, and the
variants were drawn on the same routed database. The table gives the worst
drop of each rail.

=============================================== =========== ===========
grid                                            VDD (%)     VSS (%)
=============================================== =========== ===========
old grid                                        11.8        8.8
M8 at 5.4 um and M9 at 10.8 um, memories on M6  7.2         3.9
as above, memories joined to M8 (committed)     1.4         1.1
committed grid after placement and routing      1.3         1.1
=============================================== =========== ===========

Stacks from M5 to M8 over the memories with the old M8 left the kernel
memory's VSS cut off from the grid, because pdngen then drops the macro
grid's M5 to M6 vias and no VSS strap on M8 crossed that memory.

2. Fix
------

The grid changed in three places, in ``flow/pdn.tcl`` and
``flow/settings.tcl``:

* M8 straps of 1.6 um now run every 5.4 um for each net, VDD and VSS 2.7 um
  apart. Each pair is centred in the gap between two M6 pairs, so that the
  split M6 pads of the stacks below stay 0.214 um clear of the M6 straps. Every
  core M5 strap meets an M8 strap of its net every 5.4 um.
* M9 straps of 1.6 um run every 10.8 um for each net, which gives 16 pins of
  each net in place of 8.
* Each macro grid has the core grid's M5 to M8 stack, with twelve cuts, one M6
  pad a cut and its M7 landing on a free track. The kernel memory now lies
  under one M8 strap of each net, and every memory reaches M8 directly.

The specification gave 0.544 um straps at 10.8 um for M8 and M9, and M8 over
the M6 straps, which the layout never had. Its power grid section now gives
the grid as built. No strap runs on M7, and ``make check-floorplan`` passed
all 15 checks, with every M7 landing off the reserved tracks.

3. Results
----------

The following table compares the two layouts. The old grid's sign-off figures
are those of sign-off 1 (route 2), and its figures from the flow's report
those of route 3, which differs from route 2 only in the scan-output fix. The
new layout is route 3 with the new grid. Slack is setup at SS and hold at FF,
the worst of both modes.

======================================== ====================== ======================
item                                     old grid               new grid
======================================== ====================== ======================
ir, VDD                                  11.554 %, 80.9 mV      1.2141 %, 8.5 mV
ir, VSS                                  8.1727 %, 57.2 mV      1.2449 %, 8.71 mV
worst point, both rails                  kernel memory          kernel memory
M8 straps, VDD and VSS                   5 and 6                21 and 22
M9 pins, each net                        8                      16
stacks M5 to M8, VDD and VSS             140 and 168            770 and 859
stacks in the middle band, VDD and VSS   24 and 52              280 and 304
stacks on matrix bank 0, VDD and VSS     0 and 0                18 and 28
supply landings on M7                    4,004                  21,089
setup slack, SS                          28.1 ps                24.8 ps
hold slack, FF                           17.7 ps                15.4 ps
setup SS and hold FF, flow's report      23.8 and 18.2 ps       18.9 and 15.9 ps
signal wire length                       485,475 um             493,809 um
signal vias                              783,630                805,395
router violations                        0                      0
drc, markers of judged rules             0                      0
drc, markers of stock rules              25,537 in 14 rules     34,294 in 15 rules
======================================== ====================== ======================

Signal wire length grew by 1.7%, with the stacks taking more of M6 and M7,
and both slacks stayed met. The stock markers grew mostly in V5.M6.AUX.2
(8,398 to 13,448) and V7.M8.AUX.2 (894 to 3,926), which follow the number of
stacks. The fifteenth
rule is one GATE.ACTIVE.S.4 marker at (68.51, 35.67), in the cells. The
grid, routing, drc and slack checks passed on the new layout, and ``ir``
passed with both rails under 1.25%. The flow ran from floorplan to GDS in
about two minutes on six threads, and the five sign-off checks in 18 minutes
on four cores, of which ``ir`` took about 17 with its power run.

4. Not Checked
--------------

Only ``ir``, ``grid``, ``drc``, ``routing`` and ``slack`` ran on the new
layout. The remaining checks of a whole sign-off, LVS, clocks and electrical
among them, were not run. The deck ran on 44 of the 216 windows. The memories'
power is Liberty's plus the added share, with no model of where it is drawn
inside the macro, so the drop at the memories is an estimate. Current density
is not judged by sign-off and was not checked.
