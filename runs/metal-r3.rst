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
the proof of the routed netlist against the revision 3 RTL ended undecided,
also on a copy with the spare registers named as in the RTL:

.. code-block:: text

   hints: ladder: budget-exhausted: 1 compare points are not decided: _13954_[0]@1
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

``_13954_`` is ``st_gclamp`` in the reference. The clamp input of its AOI21 was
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
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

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

=============================== ========== ======= =================================
net                             length     pins    signal
=============================== ========== ======= =================================
``eco_r3_status_n``             39.44 um   2       STATUS read select
``eco_r3_flag``                 25.60 um   3       GCLAMP, true
``eco_r3_status_bit_n``         17.55 um   2
``eco_r3_decode_n``             16.27 um   2
``eco_r3_reply3_next``          10.02 um   2       new D of reply bit 3
``eco_r3_reply0_next``           7.06 um   2       new D of reply bit 0
``eco_r3_flag_d``                5.48 um   2
other seven ``eco_r3_*``         0.8 to 1.9 um
``spare_43_sdfhx1_0_qn``        31.21 um   3       GCLAMP, inverted, and its chain link
``spare_35_sdfhx1_0_qn``        20.24 um   3       clear, inverted, and its chain link
``net3252``                     77.21 um   18      core reset, one load added
``net476``                      70.37 um   5       ``cmd_wdata[3]``
``net2815``                     49.04 um   20      reply capture
``net2816``                     43.11 um   23      reply capture, inverted
``net2345``                     35.43 um   7       register read
=============================== ========== ======= =================================

The longest new net, ``eco_r3_status_n``, runs 39.4 um from the STATUS select
beside the register block to the reply bit 3 gates beside the crossing. No
net needed a spare buffer.
