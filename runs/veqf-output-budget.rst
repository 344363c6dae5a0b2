.. ---------------------------------------------------------------------------
.. veqf-output-budget.rst : output register budget of veqf withdrawn
.. ---------------------------------------------------------------------------

veqf: Output Register Budget Withdrawn
======================================

The first plan of the fast grade counted the clock insertion delay against
the 330 ps output delay of ``m_axis_*``. It left about 260 ps from the clock
pin for the insertion, the port buffer and the wire, and budgeted about
200 ps of insertion at the output registers at SS (design review row F2).
The clock check of ``veqf`` held the latest arrival at those registers to
200 ps and failed in sign-off veqf-1 and in the release 1.3 run with
245.4 ps.

The premise was wrong. The port delays of every level count from the mean
clock arrival at the registers, which is the sign-off's convention for block
ports, and the Integration Guide has told the SoC since release 1.0 to
deliver ``clk`` early by the block's insertion delay, which the Liberty views
carry. An output path therefore has 666.6 - 330 - 22 ps, less the derates,
counted from the register mean, and only an output register that sees the
clock after that mean loses the difference. The insertion delay is a figure
for the SoC, not a budget of the block. The budget was withdrawn for that
reason and not because the layout missed it.

The 245.4 ps is also the late arrival, with the 5% late derate, while the
register mean of 224.0 ps lies midway between early and late arrival.
Measured the same way, the 65 output registers lie 3.1 ps ahead of the mean
to 3.3 ps behind it.

Runs
----

Every run is on the routed layouts built for release 1.3 from commit
``155720d``, whose routed DEFs have the SHA-256 of the release 1.3 record
(``veqf`` ``75e59cebeb502e55…``). The clock reports of ``veqf`` come from
``make clock-reports-veqf``. The script before the change was run from
``git show HEAD:scripts/check_clocks.py`` on the same reports.

The output registers of the other levels were traced with
``scripts/clock_report.tcl`` at SS, with ``CLOCK_OUTPUT_PORTS='m_axis_*'``
and each level's settings and constraints, in a folder of its own. The port
timing comes from the sign-off command's slack check alone
(``signoff run signoff/LEVEL.toml --only slack -j 4`` with an ``--out`` of its
own) on each level. Its worst setup slack at SS equals that of the level's
last whole sign-off (+33.8, +33.7, +26.2 and +18.5 ps), so it times the same
layouts. The clock check alone (``--only clocks``) was also run on ``veqf``.

Clock Check
-----------

Before the change the check ended on the budget line. After it the same
figures are reported, and the arrivals of the output registers are given
against the mean.

.. code-block:: text

   before
   PASS  output registers slow        65 ports, each behind a clk register and at most 4 buffers or inverters
   INFO  output distance slow         median  4.34 um, farthest 54.31 um (m_axis_tuser[6])
   FAIL  output insertion clk slow     245.4 ps latest (budget 200), mean 242.7 over 65 registers, latest
         u_veq.g_lane[0].u_slicer.y_out[17]$_SDFFE_PP0P_/CLK (m_axis_tdata[17])
   1 failed

   after
   PASS  port spread clk slow            5.6 ps from the mean (bar 33.3), 140 port registers, farthest
         u_veq.u_regs.ring[1][67]$_SDFFE_PP0P_/CLK
   PASS  output registers slow        65 ports, each behind a clk register and at most 4 buffers or inverters
   INFO  output distance slow         median  4.34 um, farthest 54.31 um (m_axis_tuser[6])
   INFO  output insertion clk slow    mean  224.9 ps, -3.1 to +3.3 from the mean over 65 registers, latest
         227.3 (245.4 late) at u_veq.g_lane[0].u_slicer.y_out[17]$_SDFFE_PP0P_/CLK (m_axis_tdata[17])
   0 failed

The clock reports of ``veqf`` were also read with the constraints of ``veq``,
so the period in the report was 740.7 ps and the port spread bar 37.0 ps. The
reports now read ``constraints/func_veqf.sdc``, and the bar is 5% of 666.6 ps.
The sign-off's own clock check holds the registers at ports to the same
33.3 ps.

.. code-block:: text

   pass port_skew/func/SS/clk: 0.0047622 ns (at most 0.03333), u_veq.u_input.s0_symbol[37]$_DFF_P_/CLK at 0.2154,
        mean 0.2201; 0 of 110 port registers over

The check is compared below on the same reports.

============================== ============================ ============================
line                           before                       after
============================== ============================ ============================
output insertion clk slow      FAIL, 245.4 ps, budget 200   INFO, -3.1 to +3.3 ps
port spread bar, clk           37.0 ps (period 740.7)       33.3 ps (period 666.6)
skew, slew, port spread        PASS                         PASS
output registers slow          PASS                         PASS
exit status                    1                            0
============================== ============================ ============================

``make check-clocks-veqf-budget-bad`` planted a budget of 100 ps and is gone
with the budget. ``make check-clocks-veqf-bad`` takes the first SRAM clock pin
(``u_veq.u_centroids.g_table[0].u_ram.u_macro/clk``) out of a copy of the SS
report. The check must then fail on the SS skew line of ``clk`` alone, with
every other PASS and FAIL line as in the check of the real reports, and it
does.

.. code-block:: text

   FAIL  skew clk slow                  16.4 ps (bound 30, registers alone 16.4)  u_veq.u_regs.ring[7][66]...
         to u_veq.u_coeff.g_staged[2].value[22]$_SDFF_PP0_/CLK; 8 memory pins, 9 expected
   1 failed
   check-clocks-veqf-bad: the check fails on the SRAM clock pins at SS, as it must

Output Registers of m_axis_tuser
--------------------------------

The output registers of ``m_axis_tdata`` and ``m_axis_tvalid`` stand at the
east edge beside their pins. Those of ``m_axis_tuser`` do not. The point
index comes from the slicer of each lane, and the context and frame start
from the beat control (``u_beat_ctrl.ctx[56:54]`` and
``u_beat_ctrl.frame_start[19]``), and the placer keeps these registers beside
the rest of their units. The table gives the distance from register to pin,
centre to centre along both axes, and the worst output setup slack at SS.

========== ============ ============= ============ ====================== ==============
level      point index  context and   tdata (um)   worst tuser slack (ps) worst other
           (um)         frame start                                       m_axis (ps)
                        (um)
========== ============ ============= ============ ====================== ==============
veq        60.6 to 73.8 69.1 to 72.8  2.9 to 21.6  +171.8, [14]           +238.0
veq-r2     60.6 to 73.8 69.1 to 72.8  2.9 to 21.6  +171.6, [14]           +238.1
veq1       4.6 to 7.1   55.1 to 58.6  5.1 to 17.4  +174.8, [7]            +243.3
veqf       27.5 to 54.3 25.4 to 28.2  3.0 to 6.4   +79.9, [12]            +187.1
========== ============ ============= ============ ====================== ==============

In every level the worst output path starts at a context register and passes
four buffers or inverters on its way to the pin. It has 66 to 69 ps less slack
than the worst ``m_axis_tdata`` path in ``veq``, ``veq-r2`` and ``veq1``, and
107 ps less in ``veqf``. In ``veqf`` the point index of lane 0 and the beat
control registers lie 25 to 28 um from the pins, about 20 um in from the east
edge, and the point index of lane 1 lies 51 to 54 um away, about 30 um south
of the pins. Every ``m_axis`` port meets the 330 ps output delay, and no
layout was changed.

Not Checked
-----------

The port timing of the earlier sign-off runs was not kept, so the slack
figures come from the slack check alone on the rebuilt layouts. The whole
sign-off was not run again, and the SoC's own clock tree was not modelled.
