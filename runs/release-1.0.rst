.. ---------------------------------------------------------------------------
.. release-1.0.rst : release run of veq 1.0
.. ---------------------------------------------------------------------------

Release 1.0
===========

Release 1.0 is commit ``351c5bc``, tagged ``v1.0``. It holds the RTL, flow and
constraints of sign-off 3, that run's figures in ``runs/signoff.csv`` and an
empty pending list. A clean clone of the commit, with an empty build folder,
ran the two commands below one after the other.

.. code-block:: text

   make THREADS=8 signoff
   signoff run signoff/veq.toml --release -j 4 --out build/signoff/release

The make call took 31 minutes and the release run 27.

Results
-------

Both runs passed, and the release run found no open item:

.. code-block:: text

   make signoff
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-floorplan 0 failed; check-clocks 0 failed; check_lef: PASS, 8 of 8 rules held
   scan-shift 0 failed, 16 chains, 9023 flops; four-state BENCH PASS; four-state-netlist BENCH PASS

   signoff run --release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS veq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with those of sign-off 3 in
``runs/signoff.csv`` and found all 18 within tolerance. The routed DEF is
byte-identical to that of sign-off 3, and so are the hand-off views but the
GDS, whose only differing bytes are its time stamps. The figures agree with
the README, as listed below.

================================= ============= =============
figure                            README        release run
================================= ============= =============
setup slack, SS, both modes       +33.8 ps      +33.8 ps
hold slack, FF, both modes        +12.5 ps      +12.5 ps
IR drop, worst rail               1.24%         1.24%
power at the workload, TT         95.7 mW       95.7 mW
synthesized cells                 66,214        66,214
placed cells                      78,426        78,426
die area                          21,492 um2    21,492 um2
``clk`` skew, own check, SS       18.0 ps       18.0 ps
================================= ============= =============

Not run or not judged
---------------------

The checks that were not applicable and the estimates are those of sign-off 3
(run record "Sign-off 3: Closing Run from a Clean Checkout"). The mutation
check drew the same mutants as sign-off 3 and left the same seven survivors.
The AHB unit bench test that catches survivor 109 was added after the release
commit and was not part of this run.
