.. ---------------------------------------------------------------------------
.. clock-skew.rst : SRAM clock pins against the 30 ps tree bound
.. ---------------------------------------------------------------------------

Clock Tree: SRAM Clock Pins Against the Skew Bound
==================================================

The specification bounds the ``clk`` tree at 30 ps of skew at the slow corner,
with the SRAM clock pins as ordinary sinks. The tree builder would give the
SRAMs a macro tree of their own, clocked well ahead of the flops, so the flow
takes their clock pins off before the tree and hangs them on the register tree
after it. How they are hung decides the skew.

Buffer at the Nearest Leaf
--------------------------

The first flow hung each SRAM on a buffer in parallel with the nearest leaf,
placed beside that leaf. The clock check of the routed layout
(``make check-clocks``) failed the bound at SS only:

.. code-block:: text

   FAIL  skew clk slow     35.9 ps (bound 30, registers alone 19.5)
         u_rls.u_datapath.u_mac.slice[0][3][15]$_DFF_P_/CLK to u_rls.u_matrix.g_bank[2].u_bank.u_macro/rclk
   PASS  skew clk typical  27.4 ps (bound 30, registers alone 14.6)
   PASS  skew clk fast     25.1 ps (bound 30, registers alone 14.1)

The matrix banks' ``rclk`` arrived 23 to 28 ps after the register mean, with a
slew of 50 to 63 ps, because the nearest leaf stood across the bank's halo and
channel. Sign-off's own clock check (port registers within 5% of the period of
the mean) passed, and the slack checks time the SRAM clocks as they are, so
this was a miss of the tree target and not of timing.

Further changes were tried on the same placed database, each through clock
tree, routing and the clock check. The table gives the SS figures of the routed
layouts, with route 5 (below) in the last row.

==================================================== ======== ============ ===========
variant                                              skew     registers    port spread
==================================================== ======== ============ ===========
buffer at the leaf (first flow)                      35.9 ps  19.5 ps      7.1 ps
SRAM pins on the leaf's own net, no buffer           43.2 ps  34.4 ps      7.5 ps
buffer at the pin, fed one level up the tree         39.4 ps  25.1 ps      14.7 ps
banks fed one level up, tables and kernel at leaf    32.4 ps  23.3 ps      12.9 ps
first flow, then the layout tool's tree repair       35.9 ps  19.5 ps      7.1 ps
driver at the pins, tap and size by trial (route 5)  18.4 ps  18.2 ps      9.3 ps
==================================================== ======== ============ ===========

Feeding the banks one level up moved them 15 ps ahead of the mean, while the
tables and kernel memory stayed 10 to 15 ps behind, so the best of the fixed
rules still missed by 2.4 ps. The tree repair undid its only round. A later run
of the first flow on the placement of sign-off 2 gave 32.9 ps at SS (registers
alone 17.8 ps), with the banks 20 to 27 ps and the tables and kernel memory 7 to
12 ps behind the mean.

Route 5: Balanced Memory Drivers
--------------------------------

No single level of the tree suits every SRAM, because the delay from a tap to a
memory pin depends on the wire to the tap, the driver and the pin load of the
macro (two pins on a bank). Route 5 therefore chooses the tap and the driver for
each memory from timing. Each memory gets a driver of its own in its channel,
beside the clock pins, just outside the halo. After the tree, with placement
estimates, the flow takes the four tree nets nearest the driver whose arrival
at SS lies 15 to 80 ps ahead of the mean register latency. It connects the
driver to each of them in each of the twelve LVT buffer sizes, and keeps the
pair whose arrival at the memory pin is nearest the mean. A second pass repeats
the choice with every driver in place, because the tap wires load the register
tree and move the mean by about 1 ps. Instances are found by query, so a
changed netlist gets its own choice. The settings are those named ``memory_*``
in the clock tree settings.

On the placement of sign-off 2, every memory was fed from a net in the upper
half of the tree, 65 to 70 ps ahead of the mean. The tree stage's log gives the
second pass:

.. code-block:: text

   cts: pass 2 u_centroids.g_table\[0\].u_ram.u_macro  BUFx4f_ASAP7_75t_L  from clknet_3_5_0_clk    +1.8 ps from 208.8
   cts: pass 2 u_centroids.g_table\[3\].u_ram.u_macro  BUFx5_ASAP7_75t_L   from clknet_3_5_0_clk    -0.2 ps from 208.8
   cts: pass 2 u_kernel_store.u_ram.u_ram              BUFx4_ASAP7_75t_L   from clknet_3_3_0_clk    -0.0 ps from 208.8
   cts: pass 2 u_rls.u_matrix.g_bank\[0\].u_bank.u_macro  BUFx8_ASAP7_75t_L   from clknet_leaf_10_clk  +1.8 ps from 208.8
   cts: pass 2 u_rls.u_matrix.g_bank\[3\].u_bank.u_macro  BUFx10_ASAP7_75t_L  from clknet_3_6_0_clk    -4.0 ps from 208.8

The clock check now also runs on the tree stage's database, with placement
estimates in place of a parasitics file, and names the parasitics it judged.
The table below gives its skew after the tree at each corner. A narrower tap
window of 35 to 80 ps was tried as well; it left only deeper nets, whose tap
wires loaded more registers, and was not routed.

================================= ========== ========== ========== ==============
after the tree                    SS         TT         FF         check
================================= ========== ========== ========== ==============
buffer at the leaf (first flow)   37.8 ps    35.3 ps    34.8 ps    4 failures
route 5, tap window 15 to 80 ps   17.7 ps    16.6 ps    17.2 ps    passes
tap window 35 to 80 ps            23.6 ps    20.8 ps    21.5 ps    passes
================================= ========== ========== ========== ==============

Route 5 was routed and checked again. The table below compares the routed
layouts. The memory pins now lie inside the spread of the registers at every
corner, so the skew is that of the registers.

================================= ============= ============= =============
routed                            SS            TT            FF
================================= ============= ============= =============
first flow, skew                  32.9 ps       27.8 ps       26.2 ps
first flow, registers alone       17.8 ps       20.0 ps       21.7 ps
first flow, memories from mean    +6.8 / +26.8  +5.2 / +19.8  +4.1 / +17.0
route 5, skew                     18.4 ps       20.1 ps       22.0 ps
route 5, registers alone          18.2 ps       20.1 ps       22.0 ps
route 5, memories from mean       -8.1 / +4.5   -7.7 / +2.3   -8.0 / +0.9
route 5, memory pin slew          51 to 67 ps   34 to 46 ps   25 to 35 ps
================================= ============= ============= =============

Timing
------

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks passed on route 5.
The table below sets their figures beside those of sign-off 2, the whole run on
the first flow's layout. The shift-mode hold figures are not like for like,
because the hclk scan chain's ports are now timed against hclk.

================================= ============== ==============
figure                            sign-off 2     route 5
================================= ============== ==============
setup slack, func, SS             +24.8 ps       +26.4 ps
setup slack, func, TT             +217.3 ps      +218.9 ps
setup slack, func, FF             +264.5 ps      +278.7 ps
hold slack, func, SS              +34.9 ps       +38.3 ps
hold slack, func, TT              +24.8 ps       +25.8 ps
hold slack, func, FF              +15.4 ps       +16.3 ps
setup slack, shift, SS            +6653.5 ps     +6657.8 ps
hold slack, shift, SS, TT, FF     +34.9, +24.8,  +29.6, +22.0,
                                  +15.4 ps       +14.9 ps
clock skew (sign-off's figure)    22.4 ps        22.8 ps
port skew                         11.5 ps        10.1 ps
clock slew                        22.6 ps        22.1 ps
hold buffers in the layout        7,190          6,808
================================= ============== ==============

With the SRAM clocks on the mean rather than 20 to 27 ps behind it, the worst
hold into the memories at FF fell from +22.2 to +17.9 ps and the worst setup
into them at SS rose from +39.8 to +46.3 ps, on the flow's extracted
parasitics. The tree
stage inserted 6,376 hold buffers against 6,736 before, and routing added 432
against 454.

The slew at the memory clock pins rose, because the smaller drivers (BUFx4 to
BUFx5 at the tables and kernel memory) drive the macros' pin load directly. It
stays under the 60 ps limit at TT. The whole sign-off, with DRC, LVS, gate-level
simulation and the equivalence check, was not run on route 5.
