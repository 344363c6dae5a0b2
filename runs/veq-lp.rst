.. ---------------------------------------------------------------------------
.. veq-lp.rst : low-power build of revision 3
.. ---------------------------------------------------------------------------

Low-Power Build veq-lp
======================

``veq-lp`` is revision 3 with a clock gate on each of the 13 SRAM clock pins
(Rangeley-VEQ Specification, section 18). ``make gds-lp`` applies
``eco/lp/rtl.patch`` to a copy of the revision 3 sources, synthesizes it and
lays it out with the release 1.0 floorplan, then runs the recovery stage and
the spare stage of release 1.4 and streams the GDS from
``build/lp/spares/final.def``. The layout takes about 8 minutes at the eight
threads of its settings. Sign-off lp-2 is a whole run of ``make signoff-lp
SIGNOFF_FLAGS=--record`` on the files of commit ``c374e86``, and the figures
below come from it unless a row names another run. Sign-off lp-1 ran the
same way on the layout before the spare stage's balanced deal (below).

Layout runs
-----------

The first layout hung the gated pins on the register tree after it was
built, as release 1.0 clocks its SRAM pins, with a driver for each memory
chosen by trial. With the RTL's ``ICGx1_ASAP7_75t_R`` the gate took 190 ps at
SS into the 25 fF of a macro clock pin, with an edge of 290 ps, so the pins
landed about 100 ps after the register mean. The gates were then sized to
``ICGx8DC_ASAP7_75t_R`` beside their pins (45 ps and 40 ps). The drivers
reached the mean, but only from the tree's upper nets, whose added load
doubled the register skew after the tree from 12 to 27 ps at SS, and 35 ps
after the spare stage. Left on ``clk``, the gates are balanced by the tree
builder like any gated branch: skew after the tree was 11.9 ps at SS, and the
13 pins lay within 4.6 ps of the register mean.

The spare stage then stopped: its AHB region, the bounding box of the
registers on ``hclk``, had grown to 105 to 161 um by 60 to 118 um, since the
placement had drawn the AHB command path and with it the slave towards the
middle of the die. More clusters fell in it than the ``hclk`` leaf nets take
at two spare registers each. The placement now holds the 101 registers on
``hclk`` in a region beside the AHB port, where release 1.0 put them, and the
spare stage found the region at 92.0 to 125.8 um by 100.2 to 114.8 um.

Sign-off lp-1 passed, but the floorplan check of its layout failed on the
scan chains, 602 to 604 flops on ``clk``, because the spare stage deals each
chain an even share of the spares whatever its length. For ``veq-lp`` the
stage now deals them so that the chains stay within one flop (602 to 603),
and release 1.4 keeps its deal. Its DEF and those of releases 1.0 to 1.5
were built again after each change to a shared stage script and kept their
SHA-256.

Recovery
--------

The recovery stage raised 9,974 cells from SLVT to LVT, in 2,000-cell
batches, most slack first, keeping each cell only while every path through it
and through the cells that drive it keeps 15 ps of setup slack at SS in the
flow's timing. Setup in the flow's timing fell from +23.8 to +15.1 ps, and
hold at FF stayed at +17.1 ps. No net changed. The cells changed are listed
below by type (``build/lp/flow/reports/recover_changes.txt``).

============ ====== ============ ====== ============ ======
type         cells  type         cells  type         cells
============ ====== ============ ====== ============ ======
INV          2,602  AO32         450    NAND2        230
AO22         1,621  OR2          319    OA22         167
XOR2         1,349  AND2         312    NOR2         134
XNOR2        779    BUF          245    other        1,523
FA           467    AO21         243    total        9,974
============ ====== ============ ====== ============ ======

Before and after
----------------

The table gives release 1.5 (sign-off r3-2, its clock check and ``make
leakage-lp``) against ``veq-lp`` (sign-off lp-2, ``make check-clocks-lp``,
``make gate-report-lp`` and ``make leakage-lp``). Power is at TT at the
workload. Every power figure that rests on the SRAM views is an estimate,
because the views are typical only and their clock-pin energy does not depend
on the enable, while a compiled SRAM spends less on an idle edge, so in
silicon the saving would be smaller.

============================================ ================= =================
figure                                       release 1.5       ``veq-lp``
============================================ ================= =================
power at the workload, TT                    96.05 mW          57.15 mW
centroid tables, views (estimate)            15.05 mW          7.82 mW
matrix banks, views (estimate)               29.58 mW          1.58 mW
kernel memory, view (estimate)               3.76 mW           0.24 mW
SRAM powers added for the drop analysis      18.80 mW          18.80 mW
standard cells, clock network                7.52 mW           7.54 mW
standard cells, sequential                   13.23 mW          13.24 mW
standard cells, combinational                8.12 mW           7.93 mW
SRAM views expected from the duties          not applicable    9.64 mW
leakage at SS, standard cells                1.754 mW          1.412 mW
leakage at SS, SRAM views                    1.160 mW          1.160 mW
setup at SS, TT, FF, func (ps)               +27.4, +178.5,    +20.9, +198.1,
                                             +242.1            +250.8
setup at SS, TT, FF, shift (ns)              +6.70, +6.78,     +6.71, +6.79,
                                             +6.83             +6.84
hold at SS, TT, FF, both modes (ps)          +16.5, +13.4,     +26.5, +18.4,
                                             +9.4              +13.4
gate-enable setup at SS, least (flow)        no gates          +108.4 ps, kernel
                                                               memory
``clk`` skew at SS, TT, FF, SRAM pins        24.0, 22.8,       21.6, 22.1,
                                             24.0 ps           23.2 ps
``clk`` register mean at SS, TT, FF          226.7, 170.0,     224.4, 167.3,
                                             138.5 ps          135.6 ps
``hclk`` register mean at SS, TT, FF         60.6, 45.2,       65.7, 49.0,
                                             36.4 ps           39.5 ps
SLVT share of the cells                      31.0%             19.9%
static drop, worst rail                      1.24%             0.75%
placed cells, with spares                    79,396            79,532
cell area                                    11,295.5 um2      11,333.4 um2
============================================ ================= =================

The SRAM views fall from 48.38 to 9.64 mW, which is what the duties measured
on the RTL gave in advance (9.64 mW, Specification, section 18.5). The
expected total of 57.31 mW missed the measured one by 0.16 mW, because the
standard cells drew 0.16 mW less than in release 1.5. The duties follow the
plan for the matrix banks and the kernel memory. The tables chosen by
``ctx[2] = 0`` open their gates in 77.1% of the cycles rather than in the
cycles with beats alone, because the read stage holds the last beat's
context between beats and reads ``ctx[2] = 0`` after reset. These two tables
draw 2.80 mW each, where their own enables (20.7% of the cycles) would draw
0.75 mW: the 4.1 mW between the two is the price of leaving the beat enable
out of the gates (review row L1).

Pins and gates
--------------

The table below gives each of the 13 gated pins with the duty of its gate
measured on the RTL at the workload (``make duty-lp``, Specification,
section 18.4), the views' power expected behind the gate, the enable slack
at SS derived from release 1.5 before the change for the placed gate
(Specification, section 18.6) and the slack of the same enable at SS in the
flow's timing on the routed ``veq-lp`` database (``make gate-report-lp``, run
on the build of the release 1.6 run, whose routed DEF equals that of sign-off
lp-2). The power figures are estimates, for the reason given above.

====================== ========= ============ ============= ==============
clock pin              gate duty expected     derived slack routed slack
                                 (mW)         (ps)          (ps)
====================== ========= ============ ============= ==============
table 0 ``clk``        77.1%     2.80         +208.6        +243.0
table 1 ``clk``        23.3%     0.85         +176.8        +174.6
table 2 ``clk``        77.1%     2.80         +148.5        +211.1
table 3 ``clk``        23.3%     0.85         +127.4        +132.6
kernel memory ``clk``  3.0%      0.11         +108.2        +108.4
bank 0 ``rclk``        2.8%      0.10         +305.0        +224.9
bank 0 ``wclk``        2.9%      0.11         +314.5        +234.9
bank 1 ``rclk``        5.0%      0.18         +271.0        +245.1
bank 1 ``wclk``        2.9%      0.11         +296.6        +229.1
bank 2 ``rclk``        3.3%      0.12         +260.6        +328.7
bank 2 ``wclk``        3.3%      0.12         +271.1        +314.9
bank 3 ``rclk``        5.8%      0.21         +345.3        +301.5
bank 3 ``wclk``        3.3%      0.12         +345.2        +304.3
====================== ========= ============ ============= ==============

The derived slack takes the clock slew of release 1.5 at each macro pin and
the gate's delay and setup from the SS Liberty, while the routed slack comes
from the gate placed as a sink of the register tree in the new placement, so
the two differ by up to 81 ps at a bank pin. The least of both is the kernel
memory's, whose enable passes the publication decision. Every centroid
table's routed path starts at the context register ``u_beat_ctrl.ctx[56]``,
and every bank's at its own enable register.

The plan expected about 7.5 mW in the centroid tables, about 2.5 mW in the
matrix banks and under 0.5 mW in the kernel memory, and 58 to 60 mW in all.
The duties measured on the RTL give 7.82, 1.58 and 0.24 mW, and 57.31 mW in
all. The tables draw more than planned because tables 0 and 2 stay open
between beats (above). The banks draw less because the plan took its edges
in every interval of 192 cycles, about 17% at each pin of the chosen pair,
whereas the workload run carries beats in 2,782 of its 7,735 cycles, and its
1,300 read and 960 write edges give 2.8 to 5.8% at each bank pin.

Setup at SS falls from +27.4 to +20.9 ps, which the recovery stage spends by
design: the flow's timing keeps +15.1 ps after it and +14.6 ps after the
spare stage, and the sign-off reads +20.9 ps. Each gated SRAM pin
has one clock buffer behind its gate, placed by the tree builder, and the
13 gate enables keep +108.4 to +328.7 ps of setup at SS in the flow's timing
(``make gate-report-lp``), against the +108.2 ps least derived from release
1.5 for the kernel memory.

The sign-off lines of lp-2 and its own checks are below.

.. code-block:: text

   SIGNOFF PASS veq-lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  scan chains      16 chains of 9144 flops (clk 602-603 x 15, hclk 105-105 x 1), one clock each
   PASS  register mean clk slow        224.4 ps, reference  226.7 ps,  -2.3 ps (bound 10)
   PASS  register mean hclk slow        65.7 ps, reference   60.6 ps,  +5.0 ps (bound 10)
   gate enables: 13 macro clock pins, expected 13: 13 pass, 0 fail, 0 undecided
   check-lef-lp: abstract equal to release 1.0's
   0 failed, 16 chains, 9144 flops, 2 s simulated
   sram_duty: PASS, every pin enable covered by its gate enable, table in build/lp/checks/duty/duty.txt

The goal of 72.0 mW holds with 57.15 mW, 40.5% below release 1.5, and the
spare rule check, the four-state runs on RTL and netlist, the floorplan
checks of the placed and the final layout, and the abstract check passed.
The timing models differ from flat timing by +4.0 ps at most (FF, ``clk``
minimum period, ``make model-timing-lp``), and the planted clock, gate-enable
and duty cases fail as they must.
``runs/signoff.csv`` holds the rows of sign-off lp-2. The routed DEF of
``veq-lp`` (``build/lp/spares/final.def``) has the SHA-256
``1d894740919e37f38c23fd31f703b4ba7711de44423b45a75c0328830fec3b99``.

Open and not checked
--------------------

Hold at the gate enables was not derived before the change, and the figure
above is the flow's. Mutant 26 of the ``veq-lp`` draw (``wen_in`` of bank 0
stuck at 1, which the bank's write gate hides while ``scan_en`` is 0)
survives the locked bench. The bench of the gated SRAM wrappers, added after
this record's runs, catches it on the RTL with the gates open by
``test_enable`` (``make unit-fault-lp``, Verification, section 9.7); no test
shifts the netlist's chains and compares the memories. The release run of
``veq-lp`` and ``make signoff`` over all seven configurations from a clean
checkout are recorded in the run record "Release 1.6".
