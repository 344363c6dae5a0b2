.. ---------------------------------------------------------------------------
.. signoff-2.rst : second whole sign-off run, on the denser grid
.. ---------------------------------------------------------------------------

Sign-off 2: Whole Run on the Denser Grid
========================================

``signoff run signoff/veq.toml -j 4 --record`` ran on route 4, the layout with
the scan-output fix and the M8/M9 grid of the IR-drop record, in 27 minutes.
Every check of the command passed but one:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1198 s
   PASS  gatesim      24 of 24 items passed, 1326 s
   PASS  rtl          7 of 7 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 1399 s
   PASS  mutants      2 of 2 items passed, 1603 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row veq:record: remove the row
   figures: ... synth_cells=65323 die_area_um2=21492 core_area_um2=20218 cell_area_um2=11165
            power_mw=95.832 period_ns=0.7407 setup_slack_ns=0.024803 hold_slack_ns=0.015443
   SIGNOFF FAIL veq (not signed off): 28 passed; failed: record

The only failure is the pending row for the record, which this run itself
resolved by writing ``runs/signoff.csv``; the row is removed. The table below
compares the two whole runs.

================================ =============== ===============
figure                           sign-off 1      sign-off 2
================================ =============== ===============
failed checks                    4               1 (stale row)
setup slack, SS, both modes      +28.1 ps        +24.8 ps
hold slack, FF, both modes       +17.7 ps        +15.4 ps
IR drop, worst rail              11.55%          1.24%
power at the workload, TT        95.9 mW         95.8 mW
clock skew (sign-off's figure)   n/a             22.4 ps
port skew                        n/a             11.5 ps
router violations, DRC markers   0, 0            0, 0
mutants, all and control         28/30, 16/20    28/30, 16/20
coverage, lines and branches     99.8%, 99.5%    99.8%, 99.5%
================================ =============== ===============

The drc check ran the kit's deck on 44 of the die's 216 windows, as the command
samples it, and counted 34,294 markers in rules that stock blocks break too,
which it does not judge. Power and IR drop rest on the SRAMs' Liberty and the
specification's macro powers, and paths through the SRAMs on their typical-only
timing views, so both are estimates. The project's clock check still fails the
specification's 30 ps tree bound at SS (32.9 ps with the SRAM clock pins, 17.8
ps over registers alone), which stays open.
