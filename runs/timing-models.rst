.. ---------------------------------------------------------------------------
.. timing-models.rst : Liberty models of the block against flat timing
.. ---------------------------------------------------------------------------

Timing Models Against Flat Timing
=================================

The hand-off set carries one Liberty model of ``veq`` for each corner (SS, TT
and FF). ``flow/views.tcl`` writes each model in a session that holds only its
own corner, from the functional constraints without their
``set_driving_cell`` lines, with propagated clocks and the corner's extracted
parasitics. ``make model-timing`` (``scripts/model_timing.py``, which runs
``scripts/port_timing.tcl``) then compares every model with flat timing of the
routed netlist at the block's ports. This record covers the routed layout of
sign-off 3 (commit ``67621e7``), and the comparison took 3 minutes on four
threads. An earlier comparison on the layout of sign-off 2 gave the same
largest difference.

Method
------

Both sides are timed in OpenSTA. The model is linked as one cell under a
wrapper with the block's ports, and the flat netlist is read with the corner's
cells, the SRAMs' typical view and the corner's SPEF. Both runs use the same
clocks, propagated, the same uncertainty (22 ps setup, 8 ps hold) and derates
(0.95 and 1.05), a 20 ps slew at every input and 5 fF on every output. Every
port gets a zero delay against its own clock at the clock port. Setup at an
input is then the period less the worst setup slack, hold the negated worst
hold slack, and clock-to-output the arrival at the output port. The flat run
keeps the rest of the block's functional constraints (case analysis, false
paths and the crossing bounds). A third run times the flat netlist in the
router's own timer, which also wrote the models.

A figure is marked as an estimate where its worst flat path touches an SRAM
pin, because the SRAM views are typical-only.

Results
-------

The table below gives, for each corner and port group, the worst figure of the
model and of the flat netlist, the largest difference at a single port (model
less flat), and the largest difference of the model from the router's timer.

====== =========== ========================== ============ ============ ======================= ===================
corner ports       figure                     model (ps)   flat (ps)    largest difference (ps) router's timer (ps)
====== =========== ========================== ============ ============ ======================= ===================
SS     s_axis_*    setup                      28.4         28.5         -0.1 (s_axis_tuser[1])  0.0
SS     s_axis_*    hold                       164.1        164.1        +0.2 (s_axis_tuser[3])  0.0
SS     AHB inputs  setup                      244.6        244.3        +0.3 (hready)           0.0
SS     AHB inputs  hold                       -2.6         -2.8         +5.2 (hsel)             0.0
SS     m_axis_*    clock-to-output, late      442.8        442.7        +0.3 (m_axis_tdata[25]) 0.2
SS     m_axis_*    clock-to-output, early     289.2        289.2        -0.1 (m_axis_tuser[7])  0.0
SS     AHB outputs clock-to-output, late      246.4        246.3        +0.2 (hrdata[29])       0.2
SS     AHB outputs clock-to-output, early     150.4        150.4        -0.1 (hrdata[31])       0.0
SS     clk         minimum period             713.0        712.9        +0.1                    0.0
SS     clk         minimum period, SRAM paths n/a          701.3 (est.) n/a                     n/a
SS     hclk        minimum period             472.1        471.6        +0.5                    0.1
TT     s_axis_*    setup                      15.8         15.9         -0.2 (s_axis_tuser[1])  0.0
TT     s_axis_*    hold                       124.8        124.7        +0.2 (s_axis_tuser[1])  0.0
TT     AHB inputs  setup                      175.8        175.5        +0.3 (htrans[1])        0.0
TT     AHB inputs  hold                       3.9          3.8          +3.3 (htrans[1])        0.0
TT     m_axis_*    clock-to-output, late      321.7        321.4        +0.4 (m_axis_tuser[13]) 0.4
TT     m_axis_*    clock-to-output, early     218.0        218.0        -0.1 (m_axis_tuser[13]) 0.1
TT     AHB outputs clock-to-output, late      172.9        172.7        +0.3 (hrdata[23])       0.3
TT     AHB outputs clock-to-output, early     110.1        110.1        -0.0 (hrdata[31])       0.0
TT     clk         minimum period             525.8 (est.) 526.4 (est.) -0.5                    0.0
TT     clk         minimum period, SRAM paths n/a          526.4 (est.) n/a                     n/a
TT     hclk        minimum period             337.3        335.0        +2.3                    0.0
FF     s_axis_*    setup                      9.9          10.0         -0.1 (s_axis_tuser[2])  0.0
FF     s_axis_*    hold                       105.0        104.9        +0.1 (s_axis_tdata[18]) 0.0
FF     AHB inputs  setup                      138.7        138.5        +0.2 (hsel)             0.0
FF     AHB inputs  hold                       9.4          9.4          +2.5 (hsel)             0.0
FF     m_axis_*    clock-to-output, late      256.2        255.9        +0.4 (m_axis_tuser[11]) 0.3
FF     m_axis_*    clock-to-output, early     176.3        176.4        -0.1 (m_axis_tuser[14]) 0.2
FF     AHB outputs clock-to-output, late      130.5        130.3        +0.2 (hrdata[23])       0.2
FF     AHB outputs clock-to-output, early     85.4         85.5         -0.0 (hrdata[29])       0.0
FF     clk         minimum period             467.7 (est.) 467.2 (est.) +0.5                    0.5
FF     clk         minimum period, SRAM paths n/a          467.2 (est.) n/a                     n/a
FF     hclk        minimum period             262.8        260.0        +2.8                    0.1
====== =========== ========================== ============ ============ ======================= ===================

Every port figure agrees within 0.4 ps, except hold at ``hsel``, ``hready``
and ``htrans[1]``, where the model asks 2.5 to 5.2 ps more hold than flat
OpenSTA. The three ports reach ``u_ahb_slave.word_ok`` through one AND3 gate,
a buffer and an ``OAI22x1`` whose Liberty has state-dependent arcs (``when``
conditions) beside a default arc, and the two timers choose differently among
them. The lines below were traced on the layout of sign-off 2 at SS, where the
same input slew (81.7 ps) and load (0.5 fF) give the B2 to Y arc 12.7 ps and a
22.3 ps output slew in OpenSTA, and 8.8 ps and 16.6 ps in the router's timer:

.. code-block:: text

   OpenSTA          81.6   10.0  131.3 ^ _093993_/B2 (OAI22x1_ASAP7_75t_L)
                    22.3   12.7  144.0 v _093993_/Y (OAI22x1_ASAP7_75t_L)
   router's timer   81.7   10.0  131.3 ^ _093993_/B2 (OAI22x1_ASAP7_75t_L)
                    16.6    8.8  140.1 v _093993_/Y (OAI22x1_ASAP7_75t_L)

The model reproduces the router's timer, from which it was written, to 0.5 ps
at every port and corner, so the difference lies between the timers and not in
the model. It is on the safe side for the SoC, since the model asks for more
hold. The model's minimum period of ``hclk`` is 2.3 ps (TT) and 2.8 ps (FF)
longer than flat OpenSTA's and within 0.1 ps of the router's timer, so it lies
between the timers as well. Its path was not traced gate by gate.

No port figure depends on an SRAM. The script traces every worst port path
point by point, and none touches an SRAM pin. The minimum period of ``clk`` at TT and FF is
set by a path into or out of an SRAM and is an estimate. At SS the SRAM paths
need 701.3 ps, 12 ps less than the logic path that sets the period.

Reading the models
------------------

The models carry the clock insertion delay in their arcs and state it again as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins. The SoC
must time them with propagated clocks, and with its own uncertainty and
derates. The setup and hold arcs already hold the block's 5% derates, while the
clock-to-output arcs are nominal and take the SoC's derates. The minimum
period on each clock pin is the period less the worst setup slack inside the
block, so it holds the block's uncertainty and derates too. The table below
gives the largest SS differences from flat timing at the ``s_axis_*`` and
``m_axis_*`` ports when the model is read otherwise, measured with the same
script and the named settings changed in the model run.

=================================================== ========== ========== ====================== =======================
model run                                           setup      hold       clock-to-output, late  clock-to-output, early
=================================================== ========== ========== ====================== =======================
ideal clocks, no uncertainty, no derates            +168.3 ps  -245.9 ps  -259.9 ps              -175.7 ps
propagated clocks, no uncertainty, no derates       -22.0 ps   -8.0 ps    -22.3 ps               +20.3 ps
propagated clocks, block's uncertainty and derates  +0.2 ps    +0.1 ps    +0.2 ps                -0.0 ps
=================================================== ========== ========== ====================== =======================

With ideal clocks, OpenSTA takes the insertion delay back out of every arc, and
the hold requirement at the inputs comes out 246 ps too small.

Limits
------

The three SPEF files of the hand-off set are one extraction, because the kit
has one set of extraction rules, so the corner models differ by their cell
libraries alone. The models cover functional mode only. Shift mode is handed
over as its constraint file for flat timing. The SoC's real driving cells and
loads were not applied; both runs used an ideal 20 ps input slew and 5 fF.

ECO Database of Release 1.1
---------------------------

``make model-timing-r2`` ran the same comparison on the views of the ECO
database (run record "ECO r2"), in the build of the release run of release 1.1
(commit ``f006d73``), in 4 minutes on eight threads. The table gives the rows
that differ from those of release 1.0 above by more than 0.1 ps in either
column; every other row is as above within 0.1 ps.

====== =========== ========================== ============ ============ ======================= ===================
corner ports       figure                     model (ps)   flat (ps)    largest difference (ps) router's timer (ps)
====== =========== ========================== ============ ============ ======================= ===================
SS     m_axis_*    clock-to-output, late      443.1        443.0        +0.3 (m_axis_tdata[25]) 0.2
TT     m_axis_*    clock-to-output, late      322.0        321.7        +0.4 (m_axis_tuser[13]) 0.4
TT     clk         minimum period             546.2 (est.) 535.2 (est.) +11.0                   0.8
TT     clk         minimum period, SRAM paths n/a          535.2 (est.) n/a                     n/a
FF     m_axis_*    clock-to-output, late      256.4        256.1        +0.4 (m_axis_tuser[11]) 0.3
FF     clk         minimum period             487.8 (est.) 479.3 (est.) +8.5                    0.7
FF     clk         minimum period, SRAM paths n/a          479.3 (est.) n/a                     n/a
====== =========== ========================== ============ ============ ======================= ===================

Every port figure of the ECO models lies within 0.3 ps of release 1.0's, and
differs from flat timing as release 1.0's does. The model's minimum period of
``clk`` grew by about 20 ps at TT and at FF (flat OpenSTA's by 8.8 and 12.1
ps), and the model now asks 11.0 ps (TT) and 8.5 ps (FF) more than flat
OpenSTA, on the safe side. Both figures are estimates. At both corners one
path sets them in both timers: from the kernel memory's read port through the
STATUS read multiplexer, whose bit 0 the ECO rebuilt, to
``u_ahb_cdc.reply_rdata[0]``. That path was traced in both timers on the same
netlist, parasitics and constraints. Flat OpenSTA gives 205.5 ps of slack at
TT and 261.4 at FF, the router's timer 195.2 and 253.6. The difference lies
in the complex gates of the path, ``OA332x1`` twice and ``AO32x1`` (3.1, 4.5
and 2.8 ps at TT; 2.4, 3.5 and 2.2 ps at FF), which have state-dependent arcs,
as has the ``OAI22x1`` of the hold difference above. At SS the logic path that
sets the period is unchanged (713.0 ps), and the SRAM paths need 701.4 ps. The
sign-off's own setup slack at TT is +207.4 ps.

One-Lane Derivative veq1
------------------------

``make model-timing-veq1`` ran the same comparison on the views of ``veq1``,
written from the layout of its first whole sign-off (run record "veq1:
Synthesis, Floorplan and First Layouts"), with the same scripts taking the top
``veq1``. The table gives every row.

====== =========== ========================== ============ ============ ======================= ===================
corner ports       figure                     model (ps)   flat (ps)    largest difference (ps) router's timer (ps)
====== =========== ========================== ============ ============ ======================= ===================
SS     s_axis_*    setup                      12.3         12.1         +0.2 (s_axis_tuser[1])  0.0
SS     s_axis_*    hold                       135.2        135.3        -0.2 (s_axis_tvalid)    0.0
SS     AHB inputs  setup                      252.6        252.3        +0.3 (htrans[1])        0.0
SS     AHB inputs  hold                       -2.3         -2.4         +13.4 (htrans[1])       0.0
SS     m_axis_*    clock-to-output, late      414.8        414.5        +0.3 (m_axis_tdata[2])  0.4
SS     m_axis_*    clock-to-output, early     263.4        263.5        -0.3 (m_axis_tuser[5])  0.2
SS     AHB outputs clock-to-output, late      204.8        204.7        +0.2 (hrdata[22])       0.2
SS     AHB outputs clock-to-output, early     148.0        148.0        -0.0 (hreadyout)        0.0
SS     clk         minimum period             719.5        719.3        +0.3                    0.1
SS     clk         minimum period, SRAM paths n/a          704.8 (est.) n/a                     n/a
SS     hclk        minimum period             450.1        449.8        +0.4                    0.0
TT     s_axis_*    setup                      14.5         14.5         +0.1 (s_axis_tvalid)    0.0
TT     s_axis_*    hold                       98.8         98.8         -0.1 (s_axis_tdata[14]) 0.0
TT     AHB inputs  setup                      180.4        180.1        +0.3 (hsel)             0.0
TT     AHB inputs  hold                       4.1          4.0          +9.4 (hsel)             0.0
TT     m_axis_*    clock-to-output, late      298.7        298.2        +0.5 (m_axis_tuser[8])  0.5
TT     m_axis_*    clock-to-output, early     196.2        196.4        -0.2 (m_axis_tdata[7])  0.2
TT     AHB outputs clock-to-output, late      145.1        145.0        +0.0 (hrdata[26])       0.0
TT     AHB outputs clock-to-output, early     108.5        108.5        -0.1 (hrdata[6])        0.1
TT     clk         minimum period             533.8 (est.) 533.3 (est.) +0.5                    0.4
TT     clk         minimum period, SRAM paths n/a          533.3 (est.) n/a                     n/a
TT     hclk        minimum period             322.4        322.1        +0.3                    0.1
FF     s_axis_*    setup                      14.7         14.7         +0.0 (s_axis_tdata[18]) 0.0
FF     s_axis_*    hold                       81.0         81.0         +0.0 (s_axis_tuser[2])  0.0
FF     AHB inputs  setup                      142.1        141.8        +0.2 (hsel)             0.0
FF     AHB inputs  hold                       9.0          9.0          +6.8 (hsel)             0.0
FF     m_axis_*    clock-to-output, late      233.9        233.5        +0.4 (m_axis_tuser[6])  0.3
FF     m_axis_*    clock-to-output, early     156.3        156.3        -0.2 (m_axis_tuser[7])  0.2
FF     AHB outputs clock-to-output, late      111.8        111.7        +0.2 (hrdata[20])       0.2
FF     AHB outputs clock-to-output, early     84.1         84.2         -0.1 (hrdata[10])       0.1
FF     clk         minimum period             482.7 (est.) 482.2 (est.) +0.5                    0.3
FF     clk         minimum period, SRAM paths n/a          482.2 (est.) n/a                     n/a
FF     hclk        minimum period             253.4        253.1        +0.2                    0.1
====== =========== ========================== ============ ============ ======================= ===================

Every figure of the models lies within 0.5 ps of flat timing but the hold of
the AHB inputs, whose largest port difference is +13.4 ps at SS
(``htrans[1]``), +9.4 ps at TT and +6.8 ps at FF (``hsel``). It has the sign
of release 1.0's +5.2 ps at ``hsel``, and the group's worst figure differs by
0.1 ps only. That port was not traced gate by gate. The router's timer agrees
with flat OpenSTA within 0.5 ps everywhere. The minimum period of ``clk`` at
SS is 719.5 ps in the model, within the 740.7 ps clock.
