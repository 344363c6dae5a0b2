.. ---------------------------------------------------------------------------
.. placement-first.rst : first placement of the full design
.. ---------------------------------------------------------------------------

Placement: First Run on the Designed Floorplan
==============================================

The first placement took the full netlist (66,899 cells, 8,963 flops) through
the floorplan, the power grid, scan insertion and placement at 740.7 ps. The
core is 175.1 x 117.7 um for 61.5% starting utilization with every flop at its
scan twin's area. Macro origins sit on a 2.16 um step, which is why neither the
utilization nor the 3:2 ratio (1.488) lands exactly.

Timing at SS with 5% derates and ideal clocks went as follows.

============================== ========== =============
point                          WNS (ps)   TNS (ps)
============================== ========== =============
global placement, no repair    -34.9      -1,541
after placement repair         +9.0       0
global route estimate          -4.0       -4.0
============================== ========== =============

Global routing showed no overflow, with 11% to 29% use per layer and M7 at
two thirds of its capacity because of the reservation. SLVT cells came to 28.9%
of all cells. Scan gave 15 chains of 591 or 592 flops on ``clk`` and one of 90
on ``hclk``, none ending on a synchronizer's first stage. The floorplan check
passed all 15 of its items.

The placer treats regions as fences, so no soft guide kept each lane's tap
array in its band: lane 0's S11 registers ended in the south half and lane 1's
in the north. Timing closed all the same, so no fence was added. No IR-drop
analysis was made at this stage.
