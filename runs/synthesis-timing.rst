.. ---------------------------------------------------------------------------
.. synthesis-timing.rst : first synthesis runs and the slicer and MAC paths
.. ---------------------------------------------------------------------------

Synthesis: First Full-Size Runs
===============================

The first synthesis of the complete block at ``LANES = 2`` gave 67,164 cells
and 8,659 registers, 11,951 um2 of standard cells. One lane fewer removes
the second basis unit, tap array and slicer, about 16,000 cells, so
``LANES = 1`` would give about 50,000 and ``LANES = 2`` is the setting nearest
the planned 85,000. The block is smaller than the plan's estimate because the
tap array keeps its partial products in radix-4 Booth form (9,300 cells a lane
against 18,000 planned).

The slow-corner estimate missed the 740.7 ps clock by 116 ps, and synthesis
then relaxes the whole clock to the period in reach, so every path was built
slower. The latest path of the estimate ran inside the slicer, from
``g_lane[1].u_slicer.entry_select_s18[19]`` to
``g_lane[1].u_slicer.index_out[5]``.

S19 held the ring-table mux, the offset subtract, the 16 x 7 sector multiply,
the wrap and the base add, about 820 ps in LVT, and the three-iteration CORDIC
stages needed about 700 ps. The ring table is now read at the edge that loads
S18, where the mux and the offset subtract sit, and the iterations are spread
two or four to a stage. The specification, the model and the cases follow the
new read edge. The next worst path was the RLS operand select, decoded from the
matrix read registers and fanned out to the whole MAC operand mux:

.. code-block:: text

   Endpoint u_rls.u_datapath.u_mac.sum[2][1]$_DFF_P_/D, slack -97.0020
   Startpoint u_rls.u_matrix.rd_valid$_SDFF_PP0_/CLK
     103.3239   272.0161 v     66    55.1641  _110123_/A -> Y (OR2x4_ASAP7_75t_L)
     173.5215   445.5376 ^     58    72.5735  _110124_/A -> Y (INVx3_ASAP7_75t_L)

The matrix store now registers the decoded select. The table gives
synthesis's estimate of each run, at SS with 5% derates. Its cell counts
include the nine SRAM macros, which the sign-off command leaves out of its own
count (65,323 standard cells for the netlist of sign-off 2).

===================================== ======== ========= =================
run                                   cells    registers clock miss (est.)
===================================== ======== ========= =================
first full synthesis                  67,164   8,659     116 ps
ring table read at S18                65,805   9,008     29 ps
RLS operand select registered         66,750   9,009     32 ps
===================================== ======== ========= =================

The remaining miss of the last run sits in the tap array's first stage, which
met 600 ps alone; it is the relaxed build, not a structural limit, and the
placement's timing repair closes it (see the placement record). Nothing else
was tried at synthesis. The equivalence proof of the synthesized netlist
against the RTL passed in 16 s once registers kept their polarity; without
that, it ran 9 minutes and found complemented registers.
