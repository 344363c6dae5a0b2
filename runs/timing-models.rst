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
sign-off 2.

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
SS     s_axis_*    setup                      15.9         15.7         +0.2 (s_axis_tuser[1])  0.0
SS     s_axis_*    hold                       126.9        126.8        +0.1 (s_axis_tuser[2])  0.0
SS     AHB inputs  setup                      286.7        286.3        +0.4 (hsel)             0.0
SS     AHB inputs  hold                       5.7          5.3          +5.2 (htrans[1])        0.0
SS     m_axis_*    clock-to-output, late      473.0        472.8        +0.2 (m_axis_tuser[11]) 0.2
SS     m_axis_*    clock-to-output, early     278.1        278.2        -0.0 (m_axis_tdata[33]) 0.0
SS     AHB outputs clock-to-output, late      316.8        316.4        +0.4 (hrdata[2])        0.4
SS     AHB outputs clock-to-output, early     204.5        204.4        +0.1 (hrdata[1])        0.0
SS     clk         minimum period             721.8        719.7        +2.1                    0.0
SS     clk         minimum period, SRAM paths n/a          694.8 (est.) n/a                     n/a
SS     hclk        minimum period             496.3        495.6        +0.6                    0.1
TT     s_axis_*    setup                      8.8          8.9          +0.2 (s_axis_tuser[1])  0.0
TT     s_axis_*    hold                       101.4        101.4        -0.1 (s_axis_tvalid)    0.0
TT     AHB inputs  setup                      204.3        203.9        +0.3 (hsel)             0.0
TT     AHB inputs  hold                       11.1         10.9         +4.2 (htrans[1])        0.0
TT     m_axis_*    clock-to-output, late      336.5        336.1        +0.4 (m_axis_tuser[13]) 0.3
TT     m_axis_*    clock-to-output, early     206.2        206.2        -0.1 (m_axis_tdata[32]) 0.1
TT     AHB outputs clock-to-output, late      223.0        222.7        +0.3 (hrdata[1])        0.3
TT     AHB outputs clock-to-output, early     150.9        150.9        +0.1 (hrdata[12])       0.0
TT     clk         minimum period             527.7 (est.) 527.5 (est.) +0.2                    0.1
TT     clk         minimum period, SRAM paths n/a          527.5 (est.) n/a                     n/a
TT     hclk        minimum period             354.8        354.4        +0.4                    0.1
FF     s_axis_*    setup                      2.9          2.9          +0.1 (s_axis_tvalid)    0.0
FF     s_axis_*    hold                       90.8         90.7         +0.1 (s_axis_tuser[2])  0.0
FF     AHB inputs  setup                      161.2        161.0        +0.2 (htrans[1])        0.1
FF     AHB inputs  hold                       15.5         15.4         +2.8 (hsel)             0.0
FF     m_axis_*    clock-to-output, late      259.4        259.3        +0.3 (m_axis_tuser[1])  0.2
FF     m_axis_*    clock-to-output, early     164.4        164.5        -0.2 (m_axis_tuser[3])  0.2
FF     AHB outputs clock-to-output, late      168.8        168.6        +0.3 (hrdata[5])        0.2
FF     AHB outputs clock-to-output, early     117.5        117.5        -0.1 (hrdata[5])        0.0
FF     clk         minimum period             469.5 (est.) 469.0 (est.) +0.6                    0.0
FF     clk         minimum period, SRAM paths n/a          469.0 (est.) n/a                     n/a
FF     hclk        minimum period             276.7        276.4        +0.3                    0.1
====== =========== ========================== ============ ============ ======================= ===================

Every port figure agrees within 0.4 ps, except hold at ``hready``, ``hsel``
and ``htrans[1]``, where the model asks 2.8 to 5.2 ps more hold than flat
OpenSTA. All three ports reach ``u_ahb_slave.word_ok`` through one AND3 gate, a
buffer with 19 loads and the B2 input of an ``OAI22x1``. That gate's
Liberty has state-dependent arcs (``when`` conditions) beside a default arc,
and the two timers choose differently among them. At SS, with the same input
slew (81.7 ps) and load (0.5 fF), OpenSTA gives the B2 to Y arc 12.7 ps and a
22.3 ps output slew, and the router's timer 8.8 ps and 16.6 ps:

.. code-block:: text

   OpenSTA          81.6   10.0  131.3 ^ _093993_/B2 (OAI22x1_ASAP7_75t_L)
                    22.3   12.7  144.0 v _093993_/Y (OAI22x1_ASAP7_75t_L)
   router's timer   81.7   10.0  131.3 ^ _093993_/B2 (OAI22x1_ASAP7_75t_L)
                    16.6    8.8  140.1 v _093993_/Y (OAI22x1_ASAP7_75t_L)

The model reproduces the router's timer, from which it was written, to 0.4 ps
at every port and corner, so the difference lies between the timers and not in
the model. It is on the safe side for the SoC, since the model asks for more
hold. The 2.1 ps in the SS minimum period of ``clk`` has the same origin.

No port figure depends on an SRAM: every worst port path was traced point by
point and touches no SRAM pin. The minimum period of ``clk`` at TT and FF is
set by a path into or out of an SRAM and is an estimate. At SS the SRAM paths
need 694.8 ps, 25 ps less than the logic path that sets the period.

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
