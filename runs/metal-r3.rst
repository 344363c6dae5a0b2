.. ---------------------------------------------------------------------------
.. metal-r3.rst : revision 3 wired in metal on the spare base
.. ---------------------------------------------------------------------------

Revision 3 Metal ECO veq-r3
===========================

Revision 3 adds GCLAMP as STATUS bit 3 and reads ID 0x56455103 (Rangeley-VEQ
Specification, section Revision 3 Metal ECO veq-r3). ``make metal-r3`` runs
the plan ``scripts/metal_eco_r3.py`` on the routed netlist and DEF of release
1.4 and then the router stage ``flow/metal_r3.tcl`` on
``build/r2s/spares/final.odb``, and writes ``build/r3/eco``. The plan takes
about 10 seconds and the stage about 40 at eight threads. The stage rebuilt
the same DEF at four and at eight threads (SHA-256 ``75b055a9…``).

Stage runs
----------

Run A took, for each signal, the nets that equalled it in the 4,096 random
register states of the plan. The stage passed its own gates (no router
violation, no cell changed, +13.7 ps of setup at SS in the flow's timing), but
the proof of the routed netlist against the revision 3 RTL ended undecided
(exit 2), also on a copy with the spare registers named as in the RTL, with
one compare point left open, ``_13954_``, which is ``st_gclamp`` in the
reference (the checker's lines are in the log excerpts of ``tools/``). The clamp input of its AOI21 was
``_057984_``, whose cone also reads the 16 bits of GAMMA_CLAMPS and the core
reset: it is the clamp gated by the counter not being saturated, which no
random state reaches. A flag built from it would miss every clamp once the
counter stops at 0xFFFF. Run B keeps a net only if it reads no register outside
the signal's own and equals the signal in every state of those registers. Of
the three clamp candidates one remained (``_009614_``), and of the 37 core
reset candidates 20. The plan now also checks the next states of the two new
registers over every state of the registers they read, and ``make
metal-plan-r3-bad`` requires that check to refuse the gated net:

.. code-block:: text

   signal clamp          1 of 3 nets proved over 1 registers, planted: an unproved net taken, e.g. _026619_
   check failed: flag_d reads 16 other registers or ports, such as _000609_

Run B was proved equivalent once the proof's copy of the netlist gave the two
spare registers in use their RTL names (``scripts/name_registers.py``).
Without the names the proof of the same netlist ended undecided again, since
it pairs registers by name before it pairs them by behaviour. The layout keeps
the spare names, because a metal change renames no cell.

.. code-block:: text

   name_registers.py: spare_43_sdfhx1_0 named u_regs.st_gclamp
   name_registers.py: spare_35_sdfhx1_0 named u_regs.gclamp_clear

Spare cells and nets
--------------------

The plan took the 15 cells below, from clusters 35, 43, 44 and 52, each the
free cell of its type nearest to the cells that it connects (plan report of
run B). Cluster 52 lies in the AHB slave's region and only its gates are used.

====================== ====================== ==================== =============
use                    spare cell             place (um)           output
====================== ====================== ==================== =============
clear decode           ``spare_43_nand2x1_0``  100.224,  95.310    decode_n
clear data             ``spare_35_nand2x1_1``  100.980,  79.650    data_n
clear next state       ``spare_35_nor2x1_1``   100.440,  79.380    D of the clear
``gclamp_clear``       ``spare_35_sdfhx1_0``   100.440,  80.190    clear_n
flag true              ``spare_44_invx1_0``    123.498,  95.310    flag
flag hold              ``spare_43_aoi21x1_0``  100.278,  95.580    flag_next_n
flag next state        ``spare_43_nor2x1_0``   102.060,  95.310    D of the flag
``st_gclamp``          ``spare_43_sdfhx1_0``    97.308,  96.120    flag_n
STATUS select          ``spare_43_nand2x1_1``   99.954,  95.580    status_n
STATUS bit             ``spare_44_nand2x1_0``  122.310,  95.310    status_bit_n
reply bit 3 old D      ``spare_52_invx1_0``    122.958, 112.590    reply3_d_n
reply bit 3 new D      ``spare_52_oai21x1_0``  121.932, 112.320    D of bit 3
ID select              ``spare_44_nand2x1_1``  123.228,  94.770    id_n
reply bit 0 old D      ``spare_44_invx1_1``    123.822,  95.850    reply0_d_n
reply bit 0 new D      ``spare_44_oai21x1_0``  122.904,  96.390    D of bit 0
====================== ====================== ==================== =============

The stage touched and rerouted 35 nets: the 13 new ``eco_r3_*`` nets, the 8
tie nets of the four clusters, which each lost loads, the two spare
registers' QN nets, which stay chain links and gained loads, the old D nets
of the two reply bits, and 10 existing nets that gained a load. Their routed
lengths, from the stage record ``build/r3/eco/metal.txt``, are listed below.

================================== ================ ====== ========================================
net                                length           pins   signal
================================== ================ ====== ========================================
``eco_r3_status_n``                39.44 um         2      STATUS read select
``eco_r3_flag``                    25.60 um         3      GCLAMP, true
``eco_r3_status_bit_n``            17.55 um         2
``eco_r3_decode_n``                16.27 um         2
``eco_r3_reply3_next``             10.02 um         2      new D of reply bit 3
``eco_r3_reply0_next``             7.06 um          2      new D of reply bit 0
``eco_r3_flag_d``                  5.48 um          2
other six ``eco_r3_*``             0.8 to 1.9 um
``spare_43_sdfhx1_0_qn``           31.21 um         3      GCLAMP, inverted, and its chain link
``spare_35_sdfhx1_0_qn``           20.24 um         3      clear, inverted, and its chain link
``net3252``                        77.21 um         18     core reset, one load added
``net476``                         70.37 um         5      ``cmd_wdata[3]``
``net2815``                        49.04 um         20     reply capture
``net2816``                        43.11 um         23     reply capture, inverted
``net2345``                        35.43 um         7      register read
================================== ================ ====== ========================================

The longest new net, ``eco_r3_status_n``, runs 39.4 um from the STATUS select
beside the register block to the reply bit 3 gates beside the crossing. No
net needed a spare buffer.

Sign-off r3-1
-------------

Sign-off r3-1 (``make signoff-r3 SIGNOFF_FLAGS=--record``, 32 minutes at
eight threads) on the working tree of commit ``e3831a1`` judged the layout of
run B and wrote the ``veq-r3`` rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 676 s
   PASS  gatesim      24 of 24 items passed, 1498 s
   FAIL  rtl          6 of 7 items passed, 1697 s
           fail random: 48 differences from the RTL in 64 random runs of 20000 cycles: g_lane[0].u_slicer.x_s15[0] in cycle 2, ...
   SIGNOFF FAIL veq-r3 (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

Every difference lies in lane 0's ``x_s15`` in cycle 2, as on ``veq1``
(run record "veq1: Slicer Differences in the RTL Comparison"). The check left
``x_s14[0]`` and ``yv_s14[0]`` of both lanes unproved (894 of 28,129 compare
points on random runs, 832 on ``veq-r2s``, where both are proved), so it
used its second, optimised reading of the RTL (its folder
``read_slang-optimised`` appears only in this run), in which these two
registers, which have no reset and only ever load 0, are the constant 0. The
metal ECO touched no slicer cell or net. The same check, run alone with two
threads beside another sign-off, gave the same 48 differences. The row
``veq-r3:rtl:random`` of ``signoff/pending`` carries a ``tool:`` reason, and
the proof of the routed netlist against the revision 3 RTL stands in
(``make equiv-r3``), whose planted clamp fault does not pass
(``make equiv-r3-bad``, undecided, exit 2).

Sign-off r3-2 (29 minutes, working tree of ``175e2f9``) ran the same
configuration with that row on the pending list and gave the same checks and
figures, with 1.24% static drop on the worst rail:

.. code-block:: text

   OPEN  rtl          6 of 7 items passed, 1523 s
   SIGNOFF OPEN veq-r3 (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

The check's folder showed that the slicer registers were left undecided by
its proof, not disproved. The check was then run alone (``--only rtl``, two
threads, its own output folder) on the same layout with ``patience = 4`` in a
copy of the configuration, which gives every tool of the sign-off four times
its time-outs. It proved ``x_s14[0]`` and ``yv_s14[0]`` of both lanes, never
turned to its second reading and passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1251 s
           pass registers: 8565 of 9133 registers' next states proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 568 of 28115 compare points rest on 20000 random cycles (...)
           note: nothing fails under the pending row veq-r3:rtl:random in signoff 1.6d: remove the row if its fault is mended

``signoff/veq_r3.toml`` now sets ``patience = 4`` and the row is removed
from the pending list. The differences came from registers that the check
could not decide within its default time-outs, so the row's ``tool:`` reason
no longer stands.
The whole sign-off with the new setting is the release run of release 1.5
(record "Release 1.5").

Every own check on the layout passed: ``check-floorplan-r3`` (0 failed),
``check-base-r3``, ``check-clocks-r3`` (skew 24.0, 22.8 and 24.0 ps at SS,
TT and FF), ``check-lef-r3`` (8 of 8 rules and the abstract equal to release
1.0's), ``scan-shift-r3`` (16 chains, 9,142 flops) and the four-state runs of
``core_reset`` with ``gamma_clamp`` on the RTL and the routed netlist.

Before and after
----------------

The table gives release 1.4 (sign-off r2s-1) against ``veq-r3`` (sign-off
r3-1, and the slack check of the same layout for the corners).

=================================== ======================== ========================
figure                              release 1.4              ``veq-r3``
=================================== ======================== ========================
setup, func, SS / TT / FF (ps)      +33.7 / +207.4 / +262.8  +27.4 / +178.5 / +242.1
setup, shift, SS (ps)               +6,700.6                 +6,700.6
hold, SS / TT / FF (ps)             +16.5 / +13.4 / +9.4     +16.5 / +13.4 / +9.4
cells added, removed, moved         910, 0, 0 (to 1.1)       0, 0, 0, none resized
nets rerouted                       727 (to 1.1)             35
placed cells                        79,396                   79,396
cell area (um2)                     11,296                   11,296
wire length (um)                    468,044                  468,306
power at the workload, TT (mW)      96.05                    96.05
``clk`` skew, SS / TT / FF (ps)     24.0 / 22.8 / 24.0       24.0 / 22.8 / 24.0
=================================== ======================== ========================

The worst setup path at SS runs from ``u_ahb_cdc.cmd_addr[0]`` into
``u_ahb_cdc.reply_rdata[0]``, and the two spare gates of ID bit 0 add 34.7 ps
to it:

.. code-block:: text

     1    1.8757    0.0206    0.0159    0.8655 v _087801_/Y (INVx1_ASAP7_75t_L)
     1    1.4097    0.0223    0.0174    0.8829 ^ spare_44_invx1_1/Y (INVx1_ASAP7_75t_L)
     1    1.6493    0.0322    0.0173    0.9002 v spare_44_oai21x1_0/Y (OAI21x1_ASAP7_75t_L)
                                        0.0274   slack (MET)

Not run
-------

The release run of release 1.5 from a clean checkout has not been made. The
new paths were not timed one by one by the sign-off; the stage record gives
the flow's slack through each changed pin at SS and FF.
