.. ---------------------------------------------------------------------------
.. signoff-3.rst : closing sign-off run from a clean checkout
.. ---------------------------------------------------------------------------

Sign-off 3: Closing Run from a Clean Checkout
=============================================

Sign-off 3 is the closing run of the block. A clean clone of commit
``67621e7``, with an empty build folder, ran
``make THREADS=8 signoff SIGNOFF_FLAGS=--record``, which builds synthesis,
the layout, the GDS and the views from committed files, runs the sign-off
command and then the project's own checks. The make call took 31 minutes, of
which the sign-off command took 27. The routed layout is route 6, whose DEF
is identical to the one built in the working tree from the same commit.

Changes since sign-off 2
------------------------

The RTL changed after the freeze, because a review of the reset cases called
for tests that then failed. A core reset inside the eight-cycle RLS
publication burst left a context's kernel memory words partly written, a
second core reset within a few ``clk`` cycles of a reset handshake was not
answered with ERROR, and the crossing's behaviour under an AHB reset relied
on an unstated clock ratio. The burst now completes through a core reset,
each core reset gets its own handshake, and the specification states the
ratio (sections 2.4 and 7.7). The bench cases ``burst_reset`` and the close
double resets of ``core_reset`` stay in CI. The layout changed in its clock
tree, where each SRAM clock pin now has a driver in its channel balanced to
the register latency (run record "Clock Tree: SRAM Clock Pins Against the
Skew Bound"), and ``scan_en`` moved to the middle of the south edge.

Result
------

Every check of the sign-off command passed, and the six not applicable had
nothing to judge:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 242 s
   PASS  slack        42 of 42 items passed, 496 s
   PASS  ir           2 of 2 items passed, 1090 s
   PASS  gatesim      24 of 24 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 1352 s
   PASS  rtl          7 of 7 items passed, 1429 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=66214 die_area_um2=21492 core_area_um2=20218 cell_area_um2=11182
            power_mw=95.731 period_ns=0.7407 setup_slack_ns=0.033774 hold_slack_ns=0.012523
   SIGNOFF PASS veq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran after it on the same build and all passed:

.. code-block:: text

   check-floorplan     0 failed (15 rules)
   check-clocks        skew clk slow 18.0 ps, typical 19.7 ps, fast 21.5 ps (bound 30), 0 failed
   check-lef           check_lef: PASS, 8 of 8 rules held
   scan-shift          16 chains shifted, scan flops on no chain: 0
   four-state          BENCH PASS (core_reset, seed 5)
   four-state-netlist  BENCH PASS (core_reset, seed 5, routed netlist)

Setup and hold slack of the sign-off command's timing, per mode and corner,
are given below. Shift mode has the same hold paths and far more setup slack.

====== ================ =============== ================ ===============
corner func setup (ps)  func hold (ps)  shift setup (ps) shift hold (ps)
====== ================ =============== ================ ===============
SS     +33.8            +20.4           +6,701.0         +20.4
TT     +220.0           +16.9           +6,783.3         +16.9
FF     +274.0           +12.5           +6,827.7         +12.5
====== ================ =============== ================ ===============

The table compares the run with sign-off 2.

=================================== =============== =====================
figure                              sign-off 2      sign-off 3
=================================== =============== =====================
failed checks                       1 (stale row)   0
setup slack, SS, both modes         +24.8 ps        +33.8 ps
hold slack, FF, both modes          +15.4 ps        +12.5 ps
IR drop, worst rail                 1.24%           1.24%
power at the workload, TT           95.8 mW         95.7 mW
clock skew (sign-off's figure)      22.4 ps         21.9 ps
port skew                           11.5 ps         9.0 ps
``clk`` skew, own check, SS         32.9 ps         18.0 ps
synthesized cells                   65,323          66,214
placed cells                        78,208          78,426
standard-cell area                  11,165 um2      11,182 um2
wire length                         493,809 um      464,080 um
excepted endpoints                  400             396
router violations, DRC markers      0, 0            0, 0
mutants, all and control            28/30, 16/20    27/30, 16/20
coverage, lines and branches        99.8%, 99.5%    99.8%, 99.5%
=================================== =============== =====================

The 891 added cells come from the RTL fixes of the reset handshake and the
publication burst. The wire length fell by 6%, which was not traced to a
cause. One mutant of the new draw
was proved equivalent, so 27 of 30 is 90%. The survivors of this draw are
discussed in the Verification document, section Mutant Survivors.

What was not run or not judged
------------------------------

- ``antenna``: the kit has no antenna rules.
- ``frozen``, ``rebuilt``, ``levels`` and ``faults``: the configuration lists
  nothing for them.
- ``record``: the run wrote ``runs/signoff.csv`` and did not compare it.
- The drc check ran the kit's deck on 44 of the die's 216 windows and counted
  32,918 markers in 14 rules that stock blocks break too, which it does not
  judge.
- The kit has no LVS deck. The lvs check traced the GDS's metal and vias to
  the cells' pins and extracted no device.
- The rtl check compared with ``scan_en`` at 0, and 828 of 27,994 compare
  points rest on 20,000 random cycles rather than a proof.
- Power and IR drop rest on the SRAMs' Liberty and the specification's macro
  powers, and paths through the SRAMs on their typical-only timing views, so
  both are estimates. The three SPEF files come from one set of RC rules.
