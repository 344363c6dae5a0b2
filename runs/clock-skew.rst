.. ---------------------------------------------------------------------------
.. clock-skew.rst : SRAM clock pins against the 30 ps tree bound
.. ---------------------------------------------------------------------------

Clock Tree: SRAM Clock Pins Against the Skew Bound
==================================================

The specification bounds the ``clk`` tree at 30 ps of skew at the slow corner,
with the SRAM clock pins as ordinary sinks. The clock check of the routed
layout (``make check-clocks``) fails that bound at SS only:

.. code-block:: text

   FAIL  skew clk slow     35.9 ps (bound 30, registers alone 19.5)
         u_rls.u_datapath.u_mac.slice[0][3][15]$_DFF_P_/CLK to u_rls.u_matrix.g_bank[2].u_bank.u_macro/rclk
   PASS  skew clk typical  27.4 ps (bound 30, registers alone 14.6)
   PASS  skew clk fast     25.1 ps (bound 30, registers alone 14.1)

The tree builder would give the SRAMs a macro tree of their own, clocked well
ahead of the flops, so the flow takes their clock pins off before the tree and
hangs each on a buffer in parallel with the nearest leaf. The matrix banks'
``rclk`` then arrives 23 to 28 ps after the register mean, with a slew of 50 to
63 ps, because the nearest leaf stands across the bank's halo and channel. The
register tree alone spreads 19.5 ps. Sign-off's own clock check (port registers
within 5% of the period of the mean) passes, and the slack checks time the SRAM
clocks as they are, so this is a miss of the tree target and not of timing.

Four changes were tried on the same placed database, each through clock tree,
routing and the clock check. The table gives the SS figures.

==================================================== ======== ============ ===========
variant                                              skew     registers    port spread
==================================================== ======== ============ ===========
buffer at the leaf (committed)                       35.9 ps  19.5 ps      7.1 ps
SRAM pins on the leaf's own net, no buffer           43.2 ps  34.4 ps      7.5 ps
buffer at the pin, fed one level up the tree         39.4 ps  25.1 ps      14.7 ps
banks fed one level up, tables and kernel at leaf    32.4 ps  23.3 ps      12.9 ps
committed tree, then the layout tool's tree repair   35.9 ps  19.5 ps      7.1 ps
==================================================== ======== ============ ===========

Feeding the banks one level up moves them 15 ps ahead of the mean, while the
tables and kernel memory stay 10 to 15 ps behind, so the best variant still
misses by 2.4 ps and spreads the registers and the port registers more. The
tree repair undid its only round. The committed variant stays, and the miss is
listed as open with its figure. A tree that gives the matrix banks their own
balanced branch from the clock root, sized to the register latency, is the next
step; it was not tried.
