.. ---------------------------------------------------------------------------
.. signoff-1.rst : first whole sign-off run of the routed block
.. ---------------------------------------------------------------------------

Sign-off 1: First Whole Run
===========================

``signoff run signoff/veq.toml -j 4`` ran on the routed layout of route 2 (with
the SRAM clock buffers beside their leaves) in 29 minutes. Both modes were
timed at SS, TT and FF on extracted parasitics. The verdict and the failing
items were:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 48 s
         fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input":
              htrans[0], hwdata[28], hwdata[29], hwdata[30], hwdata[31]
         fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers":
              scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
   FAIL  crossings    6 of 7 items passed, 751 s
         fail static/scan_in*: scan_in*: matches no crossing that an earlier entry has not taken
   FAIL  ir           0 of 2 items passed, 1104 s
         fail drop/VDD: 11.554 % (at most 3), 80.9 mV at u_kernel_store.u_ram.u_ram (83.779, 59.28)
         fail drop/VSS: 8.1727 % (at most 3), 57.2 mV at u_kernel_store.u_ram.u_ram (83.779, 58.896)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for veq: run once with --record, and commit it
   figures: bench_latency_cycles=20 bench_symbols_per_cycle=2 bench_update_interval_cycles=192
            synth_cells=65323 die_area_um2=21492 core_area_um2=20218 cell_area_um2=11245
            power_mw=95.878 period_ns=0.7407 setup_slack_ns=0.028133 hold_slack_ns=0.017671
   SIGNOFF FAIL veq (not signed off): 25 passed; failed: structure, crossings, ir, record

Every other check passed: lock, design, bench, coverage (99.8% of lines, 99.5%
of branches), mutants (28 of 30, control 16 of 20), gatesim on the synthesized
and final netlists, size, equiv, rtl, placement, macros, grid, routing, drc,
lvs, power, parasitics, corners, slack (42 items), clocks, electrical, sdc,
constrained, exceptions and goals. Antenna is not applicable on this kit.

The causes and fixes were these.

* The two scan-output drivers came from scan stitching. The RTL ties each scan
  output low and synthesis put a port buffer after the tie. Stitching moved
  the port onto its chain but left the tie and buffer driving a net that still
  bore the port's name, which the netlist written from the layout reads as a
  second driver. The stitcher now removes the whole dead chain.
* ``htrans[0]`` is not needed because NONSEQ and SEQ transfers are served
  alike, and no register field is wider than 28 bits. They are listed as unread
  inputs with that reason.
* The crossing entry for ``scan_in`` matched nothing, because the constraints
  give the scan inputs a bound that the crossing search does not count as an
  asynchronous input. The entry is gone.
* The IR drop is the grid's. The whole middle band, where the matrix banks, the
  kernel memory and the RLS engine sit, dropped 5% to 7%, against about 1% in
  the lane bands, because it had one VDD strap on M8 and the macros cut its
  M5/M6 mesh. The ``ir-drop`` record follows the fix.
* The record check needs a committed ``runs/signoff.csv``, which the next whole
  run writes.

After the first three fixes the layout was routed again (route 3), and a run of
``structure`` and ``crossings`` alone passed both (7 of 7 and 6 of 6 items). IR
drop and the record were not rerun at that point.
