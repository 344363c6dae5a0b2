.. ---------------------------------------------------------------------------
.. release-1.1.rst : record and release runs of veq 1.1
.. ---------------------------------------------------------------------------

Release 1.1
===========

Release 1.1 is revision 2 of the block, made as an ECO on the routed database
of release 1.0 (run record "ECO r2"). Three runs from clean clones, each with
an empty build folder, decided it. The record run, sign-off r2, built both
layouts from commit ``740eb68`` and wrote the figures of both sign-off
configurations to ``runs/signoff.csv``. A first release run built them again
from commit ``9a0d400``, which holds those figures, and passed. The test
command, run on a clone of the next commit (``5637580``, which changes only
documents and the layout picture), then failed one step, ``model-test-r2``:
the model's replay of the vector files knew only the commands of release 1.0
and stopped at the write in traffic of the case ``output_saturation`` with
"unknown command". Commit ``49e4b4b`` taught the replay the new commands, and commit
``f006d73`` added the comparison of the ECO database's timing models with flat
timing (``make model-timing-r2``). Neither changes the RTL, the layout scripts
or either database. The second release run built both layouts again from commit
``f006d73``, which is tagged ``v1.1``, and ran the release bars of the ECO
database.

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--record          (sign-off r2, 740eb68)
   make THREADS=8 signoff                                  (first release run, 9a0d400)
   signoff run signoff/veq_r2.toml --release -j 4 --out build/signoff/release-r2
   make THREADS=8 signoff                                  (release 1.1, f006d73)
   signoff run signoff/veq_r2.toml --release -j 4 --out build/signoff/release-r2

Sign-off r2 took 61 minutes, of which the sign-off command took about 28 for
each configuration. In the first release run the make call took 60 minutes and
the release run of the ECO database 27; in the second, 54 and 26.
The test command (``.ci/run``) passed on a clone of commit ``49e4b4b`` with
HOME unset: ``ci: 21 passed, 0 failed`` in 28 minutes.

Sign-off r2
-----------

Both configurations passed, and the own checks passed on both layouts:

.. code-block:: text

   SIGNOFF PASS veq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 228 s
   PASS  slack        42 of 42 items passed, 578 s
   PASS  equiv        6 of 6 items passed, 683 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  rtl          7 of 7 items passed, 1174 s
   PASS  gatesim      24 of 24 items passed, 1413 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 1667 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS veq-r2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   check-floorplan-r2  0 failed (16 rules), scan chains clk 595-596 x 15, hclk 101
   check-clocks-r2     clk skew 18.0 / 19.8 / 21.5 ps at SS / TT / FF (bound 30), 0 failed
   check-lef-r2        release 1.0 abstract on the ECO GDS: check_lef: PASS, 8 of 8 rules held
   scan-shift-r2       0 failed, 16 chains, 9032 flops
   four-state-r2       BENCH PASS (patched RTL); four-state-netlist-r2 BENCH PASS (ECO netlist)

The frozen check held ports, pins, pin order, outline, placement and the clock
tree against the release 1.0 DEF, with the three removed gates and the nine new
registers excepted, and counted 63 cells added, 3 removed, 0 resized, 0 moved
and 200 nets rerouted. The goals of the configuration bound them at 0 moved,
82 added and 212 nets, from the ECO plan (Rangeley-VEQ Specification, section
Revision 2 ECO plan). The DRC deck ran on 44 of the die's 216 windows, as in
every run.

The slack of both modes at each corner is listed below, in ps, for the ECO
database and for release 1.0 in the same run.

============= ============ ============ ============ ============
mode, corner  setup r2     hold r2      setup r1     hold r1
============= ============ ============ ============ ============
func, SS      +33.7        +20.2        +33.8        +20.4
func, TT      +207.4       +16.1        +220.0       +16.9
func, FF      +262.9       +12.2        +274.0       +12.5
shift, SS     +6,701.0     +20.2        +6,701.0     +20.4
shift, TT     +6,783.3     +16.1        +6,783.3     +16.9
shift, FF     +6,827.7     +12.2        +6,827.7     +12.5
============= ============ ============ ============ ============

Other figures of the ECO database against release 1.0:

================================= ============= =============
figure                            release 1.0   release 1.1
================================= ============= =============
synthesized cells                 66,214        66,460
placed cells                      78,426        78,486
cell area                         11,182 um2    11,189 um2
wire length                       464,080 um    465,243 um
power at the workload, TT         95.73 mW      95.75 mW
IR drop, worst rail               1.24%         1.24%
clock skew (sign-off)             21.9 ps       22.0 ps
port skew (sign-off)              9.0 ps        9.0 ps
coverage, lines / branches        99.8 / 99.5%  99.8 / 99.5%
mutants, all / control            27/30, 16/20  27/30, 15/20
rtl check, random compare points  828/27,994    833/28,021
================================= ============= =============

The release 1.0 DEF built by the record run has the same SHA-256
(``49b7cfb2...``) as the one built in the working tree, and the ECO DEF
(``4a184f2d...``) also equals the working tree's, so both stages repeat
exactly at eight threads.

Release run
-----------

Both release runs passed, and neither found an open item. The lines below are
those of the second, from commit ``f006d73``; the first gave the same lines.

.. code-block:: text

   make signoff
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 160 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq-r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks on both layouts: 0 failed; check_lef: PASS, 8 of 8 rules held (twice);
   scan-shift 16 chains of 9023 and of 9032 flops; four-state BENCH PASS (four runs)

.. code-block:: text

   signoff run signoff/veq_r2.toml --release
   PASS  frozen       7 of 7 items passed, 191 s
   PASS  mutants      2 of 2 items passed, 1545 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq-r2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record checks compared both configurations' figures with those of sign-off
r2 in ``runs/signoff.csv`` and found all within tolerance, and ``report.json``
of each release run gives ``release = true``. The figures of both release runs
equal those of sign-off r2 above, and both routed DEFs of each run are
byte-identical to those of sign-off r2 and of the working tree. The manifest
of ``build/r2/views`` names commit ``f006d73`` and the veq-r2 run.
``make model-timing-r2`` then compared the timing models of the ECO database
with flat timing in the same build (run record "Timing Models Against Flat
Timing", section ECO Database of Release 1.1): every port figure lies within
0.3 ps of release 1.0's models, and the minimum period of ``clk`` at TT and FF
is up to 11.0 ps longer in the model than in flat OpenSTA, on the safe side.

Not run or not judged
---------------------

The checks that were not applicable are those of release 1.0, and frozen now
applies to the ECO database. The power and IR figures rest on the SRAMs'
typical-only views and count the SRAM power twice (README, Power). The
DRC deck judged 44 of 216 windows in each run. The mutation check's draw for
revision 2 differs from that of sign-off 3 in one mutant, 105, which survives
and is explained in the Rangeley-VEQ Verification document.
