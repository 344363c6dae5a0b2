.. ---------------------------------------------------------------------------
.. spares-r2s.rst : spare cell base on the revision 2 database
.. ---------------------------------------------------------------------------

Spare Cell Base veq-r2s
=======================

The spare base is the routed revision 2 ECO database of release 1.1 with 55
clusters of spare cells placed in its filler space (Rangeley-VEQ
Specification, section Spare Cell Base veq-r2s). ``make spares-r2s`` runs the
stage ``flow/spares_r2s.tcl`` on ``build/r2/eco/final.odb`` and writes
``build/r2s/spares``. The stage takes about 30 seconds at eight threads. Four
runs of the stage were made before the layout was kept, and the figures below
come from the last, sign-off r2s-1 (``--record``, DEF SHA-256 ``a20f78a7…``).

Stage runs
----------

Every run placed the same 770 cells, since the grid and the site search did
not change between them. The runs differed in how the 110 spare registers
joined the clock tree and the scan chains.

Run A put each spare register into the chain that was at most one register
longer than the shortest of its clock, after that chain's nearest register.
That dealt the registers out nearly round-robin, and links up to 105.6 um long
came into the chains. One of them started at a MAC slice register on the
block's worst path, whose output net grew from 5.5 fF to 18.4 fF. The flow's
extracted timing then read -20.7 ps of setup slack at SS:

.. code-block:: text

     2    5.5   90.1  334.5 v u_rls.u_datapath.u_mac.slice[1][1][11]$_DFF_P_/QN   (release 1.1)
     2   18.4  141.9  386.9 v u_rls.u_datapath.u_mac.slice[1][1][11]$_DFF_P_/QN   (run A)
                       -20.7   slack (VIOLATED)

Up to seven spare registers also hung on one leaf net. Run B kept every chain
link whose upstream register has less than 80 ps of setup slack at SS (1,420
registers), allowed at most two spare registers on one leaf net, and took the
cheapest detours first with a share for each chain. Setup came back to +27.5 ps,
but the last registers found only full chains nearby, and detours of up to
137.9 um and 148 hold buffers followed. Run C dealt the spare registers out
west to east over the chains, the way the chains were cut into strips, 7 or 8
a chain. The longest detour fell to 40.4 um, the chains to 602 or 603
registers, and the hold buffers to 138. The first whole sign-off of run C
failed its structure check, and was stopped there:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 94 s
           fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[3], scan_out[4], scan_out[5]

Three spare registers had been put into the last link of a chain, whose net
carries the name of the ``scan_out`` port, so that net and the port took two
drivers in the netlist. Run D leaves the link into ``scan_out`` alone, and its
layout was signed off.

============= =========== ========== ========= =========== ===============
run           setup SS    hold FF    hold      longest     chains (clk)
              (ps, flow)  (ps, flow) buffers   detour (um)
============= =========== ========== ========= =========== ===============
A             -20.7       +12.6      88        105.6       601-603
B             +27.5       +12.8      148       137.9       596-604
C             +27.6       +12.7      138       40.4        602-603
D             +27.6       +12.7      140       40.4        602-603
============= =========== ========== ========= =========== ===============

The flow's own timing of release 1.1 reads +27.7 ps and +14.3 ps.

Spare cells
-----------

The grid of 22 um by 17 um gave 56 points. Eleven fell in a macro's keep-out.
Ten of them moved 2 um past the nearer side edge, six beside the western
centroid table column and four beside matrix banks 2 and 3. The point in the
kernel memory had bank keep-outs on both sides and was dropped. The 55
clusters hold 770 cells:

============== ======= ==============
cell           cells   inputs tied to
============== ======= ==============
SDFHx1         110     D to TIELO
NAND2x1        110     TIELO
NOR2x1         110     TIEHI
INVx1          110     TIELO
AOI21x1        55      TIELO
OAI21x1        55      TIEHI
AOI22x1        55      TIELO
BUFx4          55      TIELO
TIEHIx1        55      
TIELOx1        55      
============== ======= ==============

Two clusters lie in the AHB region (x 94.45 to 128.63 um, y 102.60 to
117.72 um) and clock their four registers from ``hclk``. The other 106 spare
registers sit on 71 ungated leaf nets of ``clk``, at most two a net. The site
search looked at the filler runs within 9 um west to east and 6 um south to
north of each point. Runs shorter than the cell were passed over (50,810
times for the scan flop, 6,669 for a tie cell, summed over the clusters), and
no site was refused because a wire or via crossed it on M1 or V1, since the
router keeps signal wires on M2 and above and V1 vias on the cells' pins.
3,943 fill cells were taken out under the spares and hold buffers, and the rest
went back under their own names.

The clusters, their clocks, their grid points and the centroids of their
cells (um) are listed below, from ``build/r2s/spares/spares.txt``, which the
stage writes.

.. code-block:: text

   cluster   clock  point x  point y  centroid x  centroid y
   spare_00  clk      13.16    10.66       12.73       10.80
   spare_01  clk      35.16    10.66       35.27       10.76
   spare_02  clk      57.16    10.66       56.80       10.05
   spare_03  clk      79.16    10.66       79.57       11.19
   spare_04  clk     101.16    10.66      101.03       10.84
   spare_05  clk     123.16    10.66      122.78       10.41
   spare_06  clk     141.10    10.66      140.87       10.51
   spare_07  clk     167.16    10.66      166.83       10.74
   spare_08  clk      13.16    27.66       13.20       27.44
   spare_09  clk      35.16    27.66       34.91       27.52
   spare_10  clk      57.16    27.66       56.96       27.87
   spare_11  clk      79.16    27.66       78.88       27.44
   spare_12  clk     101.16    27.66      100.99       27.52
   spare_13  clk     123.16    27.66      123.02       27.52
   spare_14  clk     141.10    27.66      140.92       27.56
   spare_15  clk     167.16    27.66      166.76       27.73
   spare_16  clk      13.16    44.66       13.03       44.55
   spare_17  clk      35.16    44.66       34.86       44.78
   spare_18  clk      57.16    44.66       57.34       44.26
   spare_19  clk      79.16    44.66       78.75       44.63
   spare_20  clk     106.10    44.66      106.04       44.53
   spare_21  clk     116.15    44.66      115.90       44.40
   spare_22  clk     141.10    44.66      140.89       44.78
   spare_23  clk     167.16    44.66      166.61       44.67
   spare_24  clk      13.16    61.66       12.82       61.52
   spare_25  clk      35.16    61.66       34.60       61.14
   spare_26  clk      57.16    61.66       56.89       61.02
   spare_27  clk     106.10    61.66      108.10       61.93
   spare_28  clk     116.15    61.66      115.36       62.66
   spare_29  clk     145.16    61.66      145.05       61.25
   spare_30  clk     167.16    61.66      166.87       61.29
   spare_31  clk      13.16    78.66       12.76       78.61
   spare_32  clk      35.16    78.66       35.03       78.57
   spare_33  clk      57.16    78.66       57.16       78.59
   spare_34  clk      79.16    78.66       79.43       78.13
   spare_35  clk     101.16    78.66      100.60       78.67
   spare_36  clk     123.16    78.66      122.63       78.59
   spare_37  clk     141.10    78.66      140.99       78.36
   spare_38  clk     167.16    78.66      166.79       78.92
   spare_39  clk      13.16    95.66       12.92       95.60
   spare_40  clk      35.16    95.66       34.92       95.46
   spare_41  clk      57.16    95.66       56.95       95.85
   spare_42  clk      79.16    95.66       79.16       95.75
   spare_43  clk     101.16    95.66      100.32       95.25
   spare_44  clk     123.16    95.66      123.03       95.33
   spare_45  clk     141.10    95.66      140.70       95.33
   spare_46  clk     167.16    95.66      166.34       95.48
   spare_47  clk      13.16   112.66       12.87      112.59
   spare_48  clk      35.16   112.66       35.08      112.32
   spare_49  clk      57.16   112.66       56.95      112.51
   spare_50  clk      79.16   112.66       79.01      112.63
   spare_51  hclk    101.16   112.66      101.23      112.72
   spare_52  hclk    123.16   112.66      122.87      112.76
   spare_53  clk     141.10   112.66      140.84      112.28
   spare_54  clk     167.16   112.66      166.87      112.57

The distance from each of the 9,034 registers of the design to the centroid
of its nearest cluster is 9.5 um at the median, 19.2 um at the 99th
percentile and 23.3 um at most, against about 20 um. The registers beyond
20 um lie around the kernel memory and beside the western table column.

Chains
------

The 15 ``clk`` chains hold 602 or 603 registers (595 or 596 before) and the
``hclk`` chain 105 (101 before). The detour through a spare adds 6.5 um of
chain wire at the median and 40.4 um at most. 140 hold buffers (117 BUFx2 and
23 BUFx4) went onto the new links, from the flow's hold margin of 20 ps.

Sign-off r2s-1
--------------

The first whole sign-off of run D (r2s-0) passed 29 checks and failed only
``record``, because ``runs/signoff.csv`` had no row for ``veq-r2s`` yet. Sign-off
r2s-1 repeated it with ``--record`` on the same DEF, and its figures equal
those of r2s-0.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 266 s
   PASS  slack        42 of 42 items passed
   SIGNOFF PASS veq-r2s: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against the routed release 1.1 DEF holds ports, pins, pin
order, outline and placement with no change. The table compares the spare base
with release 1.1 (sign-off r2).

============================= ===================== =====================
figure                        release 1.1           spare base
============================= ===================== =====================
setup func SS / TT / FF (ps)  +33.7 / +207.4 /      +33.7 / +207.4 /
                              +262.9                +262.8
hold func SS / TT / FF (ps)   +20.2 / +16.1 / +12.2 +16.5 / +13.4 / +9.4
setup shift SS / TT / FF (ps) +6,701.0 / +6,783.3   +6,700.6 / +6,783.3
                              / +6,827.7            / +6,827.8
hold shift SS / TT / FF (ps)  +20.2 / +16.1 / +12.2 +16.5 / +13.4 / +9.4
cells added / moved           63 / 0 (ECO r2)       910 / 0
nets rerouted                 200 (ECO r2)          727
placed cells                  78,486                79,396
cell area (um2)               11,189                11,296
power at TT (mW)              95.75                 96.05
IR drop                       1.24%                 1.24%
``clk`` skew SS / TT / FF     18.0 / 19.8 / 21.5    24.0 / 22.8 / 24.0
(ps, clock check)
``clk`` insertion SS (ps)     226.3 mean, 235.9 max 226.7 mean, 242.5 max
SLVT share                    31.4%                 31.0%
============================= ===================== =====================

Hold fell by 2.8 ps in every corner on the same path, from
``s_axis_tuser[2]`` into ``u_input.s0_ctx[2]``. The leaf net that clocks that
register took two spare registers, its fanout rose from 24 to 26 and its load
from 16.7 fF to 27.3 fF, and its clock arrives about 2 ps later. The latest
``clk`` sink of the tree is now a spare register, which raises the skew by
up to 6 ps, still within the 30 ps bound with the SRAM pins counted.

The clock figures come from ``make check-clocks-r2s``, the release 1.1
insertion from the ECO stage's clock report. The routed netlist is proved equal
to the revision 2 RTL (``make equiv-r2s``, EQUIVALENT with ``scan_en`` held
at 0).

Not checked
-----------

The site rule was checked on the finished layout by ``make check-spares-r2s``
and its planted faults, and not on every run of the stage. The register to
cluster distance is measured in a straight line along the axes to the cluster's
centroid, not along routed wire. No metal ECO has been made from the spares
yet.

Rehearsal on a clean checkout
-----------------------------

A clean clone of commit ``46f2cfa`` with an empty build folder built every
layout (``make -j3 THREADS=8 gds eco-r2 gds-veq1 gds-veqf spares-r2s``) and
ran ``make THREADS=8 signoff-r2s`` and then the release bars of the spare
base alone. The routed DEF of the spare base came out with the SHA-256
``a20f78a7c9a88f36…`` of the working tree, and those of releases 1.0 to 1.3
with their released values.

.. code-block:: text

   SIGNOFF PASS veq-r2s: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq-r2s: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release, release = true)

Every own check of ``signoff-r2s`` passed on that build. This is not the
release run of release 1.4, which must run ``make signoff`` over all five
configurations from a clean checkout first, and no tag was set.
