.. ---------------------------------------------------------------------------
.. verification.rst : verification of veq beyond the bench
.. ---------------------------------------------------------------------------

=========================
Rangeley-VEQ Verification
=========================

.. sectnum::
   :suffix: .

Verification Approach
=====================

The block is verified at its ports. The self-checking testbench drives the
vector files that the bit-exact model writes and compares every output beat,
the held output between beats and the register reads with the model and the
Rangeley-VEQ Interface document. Its runs are listed in section 13.3 of the
Rangeley-VEQ Specification.

The sign-off mutation check measures how well these runs catch faults. It
draws 30 single-bit mutants over all modules and 20 more in control logic,
and a mutant counts as caught when a run fails or hangs. The draw of sign-off 3
gives the results below. One further mutant was proved equivalent and drawn
again.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - draw
     - caught
     - survivors
     - required
   * - all modules
     - 27 of 30
     - 3
     - 85%
   * - control logic
     - 16 of 20
     - 4
     - 70%

Mutant Survivors
================

A survivor is a mutant that no run catches and that the check could not prove
equivalent within its time limit. Each survivor of the current draw was traced
through the RTL against the Specification and the Interface document. None
changes an output, a register read or a response in a way that those documents
fix, so no test that keeps to them can catch it. Every run was also repeated
with each survivor switched on while all outputs were compared in every
``clk`` and ``hclk`` cycle, and no output differed.

The mutants are drawn anew when the RTL changes, so the numbers of the draw
of sign-off 3 differ from those of earlier draws. Mutant 109 of that draw is
caught by the AHB unit bench, which the sign-off check does not run (section
3). The other survivors and the reason why each is not observable are listed
in the following table. Sections are those of the Specification unless the Interface
document is named.

.. list-table::
   :header-rows: 1
   :widths: 8 18 28 46

   * - mutant
     - place
     - change
     - why no conforming test observes it
   * - 1, all
     - ``veq_rls_seq.sv`` line 85, ``done``
     - The phase compare is inverted, so ``done`` pulses at step 7 of the σ,
       s, error, gain and w phases and not at the end of the drain.
     - ``done`` only loads the working context and its valid flag, which
       are read only at the next sample edge, when the update has ended. The
       last early pulse, at the end of the w phase, loads the same values as
       the real one. A later kernel write or re-initialization of the
       context clears the flag through the working-context match, where the
       design clears it through the discard flag. The restore decision of
       every sample (section 7.3) is therefore unchanged.
   * - 16, all
     - ``veq_ahb_slave.sv`` line 83, ``waiting``
     - The slave's wait flag is stuck at 1, so any ``access_done`` from the
       crossing completes a transfer.
     - The crossing raises ``access_done`` only for the transfer in its data
       phase, once, at the end of the handshake or when the reset handshake
       refuses or abandons it (section 2.4). The slave's start or wait flag
       is set in every such cycle. An AHB reset clears the slave and the
       ``hclk`` half of the crossing at the same edge, so no ``access_done``
       outlives its transfer. Completion, response and read data are
       therefore unchanged.
   * - 18, all
     - ``veq_sync2.sv`` line 18, ``u_ahb_cdc.u_sync_seen``
     - The first synchronizer flop of ``ahb_seen`` is inverted, so the core
       sees the complement of ``ahb_seen`` and clears ``core_fresh`` on a
       synchronized fall of ``ahb_seen`` instead of a rise, two ``hclk``
       cycles later within the same pulse.
     - Every such fall ends a pulse that the ``hclk`` side raised while it saw
       ``core_fresh`` high and ``req`` low, and the core still requires
       ``req`` low. ``seen_last`` is still set in reset, so only a change
       seen after the core's own reset counts. The handshake ends no earlier
       than in the design, and no later than eight ``hclk`` cycles after a
       missed edge. While ``core_fresh`` stays high every access is refused,
       so responses differ only in how many polls get ERROR before the first
       OKAY, which section 2.4 bounds but does not fix. Not proved: acting on
       the fall leaves the core two ``hclk`` cycles less margin before the
       next rise, which needs about 2 ``hclk`` periods >= 4 ``clk`` periods
       plus twice the crossing delay and may fail near the 2.0 ratio. No run
       at the bound showed a port effect.
   * - 92, control
     - ``veq_window.sv`` line 32, clock gate enable
     - The window's clock gate is no longer forced open during the core
       reset, so the S10 term registers keep the terms of beats from before
       the reset.
     - The window has no valid bit and its registers have no reset. The
       first enabled edge after the reset loads the current-beat terms from
       S9, as in the design, and zeroes the previous-beat terms, because S10
       holds a bubble at that edge. The stale terms reach only the bubble
       moved into S11 at that edge. Bubbles are not sampled by the RLS
       engine, and the slicer's output registers are held cleared until the
       first valid beat reaches S18, so the stream reads 0 as required
       (Interface, section 5).
   * - 93, control
     - ``veq_rls_seq.sv`` line 226, ``iss_valid``
     - Every idle issue slot of the MAC receives the sequencer's decode
       defaults instead of zero operands.
     - The extra issues repeat the c' product in the first σ cycles, add
       single-term s products after the eight real ones and in idle cycles,
       and start error products without a last flag while the engine waits
       for d. The repeats read c before its write-back and give the same c'.
       The extra s results land one cycle after t has read s. The error
       products are never rounded, and the real group restarts the
       accumulator. No matrix, kernel, counter or flag write changes.
   * - 102, control
     - ``veq_rls.sv`` line 201, ``kill_pending``
     - The publication register becomes invalid when the publication's
       burst into the kernel memory ends, not at the next kernel write or
       re-initialization of its context.
     - A fetch of the published context then reads the kernel memory, which
       holds the same words (section 6.2). Only the memory's busy cycles
       change, so restore reads wait longer and a kernel-window access can
       take a few more wait states. Neither is fixed at the ports
       (Interface, sections 6 and 9.1). In a run with kernel-window reads
       during short frames the stream was unchanged and some reads ended
       about three ``hclk`` cycles later.


Reset and Clock-Ratio Checks
============================

The block testbench and the AHB unit bench check the reset behaviour and the
clock ratio of the crossing (Specification, sections 2.2 to 2.4 and 7.7). The
current RTL passes every check below, and each was seen to fail on the input
listed. The block testbench was built with the RTL files of commit ``6966ac0``
in place of ``rtl/``, and with its own files and vectors unchanged. It prints
``BENCH FAIL`` with its error count.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - check
     - input
     - result
     - to reproduce
   * - ``burst_reset`` case, block testbench
     - RTL of ``6966ac0``, in which a core reset stops the kernel write burst
       of a publication
     - 2283 errors. The outputs differ from the model from output 2759 on,
       and kernel words read back wrong.
     - ``+test=rls_limits +seed=13 +then=burst_reset``
   * - double core resets, block testbench
     - RTL of ``6966ac0``, whose core takes a level of ``ahb_seen`` left from
       the handshake before as the answer to a new reset
     - 1 error with ``+seed=5`` and 5 with ``+idle=15 +seed=9``, each an ID
       read in the first ``hclk`` cycle after a release answered OKAY
     - ``+test=core_reset +seed=5``, ``+test=core_reset +idle=15 +seed=9``
   * - clock ratio, block testbench
     - ``hclk`` period of 1.4 ns, 1.89 ``clk`` periods
     - 1 error at 0.05 ns, before any output
     - any run with ``+hclk_ns=1.4``
   * - clock ratio, unit bench
     - ``hclk`` period of 1407.3 ps, 95% of the bound
     - the assertion fails and the bench stops
     - ``make -C tests/unit/ahb ratio-fail``
   * - core reset released on an ``ahb_seen`` rise, unit bench
     - mutant 109 of the draw of sign-off 3 (``fresh_history`` held at 0
       while ``hresetn`` is high), applied to a copy of the RTL
     - 12 errors in the jitter run with ``hclk`` at 10 ns, each a read in the
       first ``hclk`` cycle after the release answered OKAY
     - ``make -C tests/unit/ahb run-slow RTL_DIR=COPY``
   * - reset checks, unit bench
     - six faulty copies of the RTL of ``6966ac0``, listed below
     - each fails with the messages that ``tests/unit/ahb/faults.py`` names
       for it
     - ``make -C tests/unit/ahb reset-faults``

The faulty copies of the unit bench are listed below with the error count of
each run. The first is that revision as it stands.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - fault
     - change
     - errors
   * - ``handshake_reused``
     - none. A second close core reset is answered by the handshake of the
       first, and accesses before the second handshake ends get OKAY.
     - 640
   * - ``accept_in_reset``
     - the core takes a request while ``core_fresh`` is set and while it is
       in reset
     - 1717
   * - ``window_in_reset``
     - the event and kernel window request registers are not cleared in core
       reset
     - 1098
   * - ``config_reset_value``
     - MU resets to 0x4000001
     - 1
   * - ``abandon_okay``
     - refused and abandoned accesses end with OKAY
     - 2976
   * - ``request_kept``
     - ``req`` stays up across a core reset, and the reset handshake ignores
       it
     - 1059

Own Checks
==========

Four checks of section 13.4 of the Rangeley-VEQ Specification lie outside the
sign-off command and are run by make targets of their own. The scan, four-state
and clock checks copy the routed files they read into ``build/checks`` first,
because a layout run can rewrite them at any time. The targets of the
release 1.0 layout are listed below. Apart from ``four-state``, which reads
the RTL, they run at ``8d4f83e`` (v1.6). The same scripts check ``veq1``,
``veqf`` and ``veq-lp`` through the targets of those levels. A further check,
of via enclosure over the whole die (section Via Enclosure below), runs on
``veq1``, ``veqf`` and ``veq-lp`` alone.

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - target
     - runs
     - run time
     - result
   * - ``scan-shift``
     - ``scripts/scan_shift.py``, then the simulator on the routed netlist
     - 3 s
     - pass
   * - ``four-state``
     - the simulator on the RTL with the block testbench
     - 1 s
     - pass
   * - ``four-state-netlist``
     - the same run on the routed netlist
     - 2 s
     - pass
   * - ``check-clocks``
     - ``scripts/clock_report.tcl`` in the layout tool at three corners, then
       ``scripts/check_clocks.py``
     - 9 s
     - pass on sign-off 3
   * - ``check-lef``
     - ``scripts/check_lef.py`` on the abstract, with the routed DEF and the
       GDS
     - 18 s
     - pass
   * - ``check-lef-blocked``
     - the same check on a copy of the abstract with one reserved M7 track
       obstructed
     - 18 s
     - fail on that track, as required

A check that cannot read its input, or whose tool does not finish, fails.

Scan Shift
----------

The chains are traced in ``build/flow/final.v`` from each ``scan_in`` bit
through the SI and QN pins of the scan flops, and through any buffers and
inverters on the way, to the ``scan_out`` bit of the same index. A chain that
branches, loops, stops or ends on another output cannot be traced and fails
the check. Each length and clock is compared with the chain lines that the
stitching step prints in the placement log, and every scan flop must stand on
one chain.

The netlist is then simulated in four states with ``scan_en`` at 1 and both
clocks at 10 ns. The resets stay released, so that only ``scan_en`` opens the
clock gates. The kit's RVT cell models are renamed at run time to the LVT
and SLVT cell names, and the memories use the models in ``sim/``. The register
outputs of this copy get a delay of 10 ps, so that a register on a deep leaf
of the zero-delay clock tree cannot take its neighbour's new value on the same
edge. Every chain receives a walking one at a cycle of its own, so that
exchanged outputs show, then an alternating run and then zeros, over three
times the longest chain plus 16 cycles. The output must equal the input
delayed by exactly the chain length in every cycle after the first chain
length.

SDFH has only an inverting output and the stitching does not compensate, so
each flop inverts and a chain gives its input inverted when its flops and the
inverters on its path add up to an odd count. The current netlist gives the
results below. The output of each chain is unknown until exactly its length in
cycles has passed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - clock
     - flops
     - output
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 594
     - true
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 595
     - inverted
   * - 15
     - ``hclk``
     - 90
     - true

The check was seen to fail on the netlist copies below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change to the netlist
     - result
   * - SI of flops 10 and 20 of chain 3 exchanged
     - chain 3 traced with 584 flops against 594 in the record, 10 scan
       flops on no chain, exit 1
   * - SI of flop 300 of chain 7 on an undriven net
     - chain 7 cannot be traced, exit 2
   * - SE of flop 200 of chain 5 tied to 0
     - chain 5 wrong from cycle 622 and no chain length fits its output,
       exit 1
   * - SE of the clock gate of the first basis unit tied to 0
     - chains 0 to 5 give unknown values from their first known cycle on,
       exit 1
   * - no netlist
     - cannot read, exit 2

Four-State Simulation
---------------------

``make four-state`` runs ``+test=core_reset +seed=5`` of the block testbench
on the RTL at a ``clk`` period of 0.7407 ns. The testbench holds ``scan_en``
at 0 and asserts on every falling clock edge after its reset hand-over that
``m_axis_tvalid``, ``hreadyout`` and ``hresp`` are not unknown. The simulator
exits with 0 when the testbench fails, so the target requires the testbench's
own pass line and no fail line. The run checks 2509 outputs and 961 AHB
accesses (624 of them answered with ERROR) and passes.

``make four-state-netlist`` runs the same test on ``build/flow/final.v`` with
the cell models of the scan shift. It passes with the same counts. Its timing
is zero-delay apart from the 10 ps at the register outputs, so it shows the
reset behaviour of the gates and not their timing. The testbench reads the
slave's outputs no sooner than 100 ps after an ``hclk`` edge: the ID stream of
the double-reset case first read them 10 ps after the edge, exactly at the
register output delay, and on the netlist took the ``hreadyout`` of the cycle
before for a completed read (``ID read answered OKAY`` at 7901.673 ns, then the
stream lost step with the slave). The RTL run, in which outputs change at the
edge, could not show it.

The check was seen to fail on a copy of the RTL in which the AHB slave's
``hresp`` register had lost its reset. The testbench reported ``hresp is
unknown after reset`` at 7.913 ns and ended with two errors, and the target
exited with an error.

Clock Tree
----------

``make check-clocks`` (release 1.0, at ``8d4f83e``) copies ``final.odb`` and
the extracted parasitics and runs ``scripts/clock_report.tcl`` in the layout
tool at the slow, typical and fast corners, with the functional constraints
and propagated clocks. The report lists the early and late arrival and the
slew of every clock sink and the registers that the ports reach. The sinks are
the register clock pins and the memory clock pins, which hang on the register
tree (Rangeley-VEQ Specification, section 10). The clock gates are left out.
``scripts/check_clocks.py`` takes the mean of the early and late arrival of
each sink and holds the figures to the limits below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - corners
   * - global skew of each clock
     - 30 ps, the tree's bound in the specification (section Clocking)
     - all three
   * - port register offset from the mean arrival
     - 5% of the period or 30 ps, whichever is larger
     - all three
   * - largest slew at a clock sink
     - 60 ps
     - typical
   * - insertion delay (mean, smallest and largest arrival)
     - reported only
     - all three

The report script also reads the database of the clock tree stage
(``4_cts.odb``). With ``CLOCK_SPEF=placement`` in place of a parasitics file
it times the tree on placement estimates, and each report names the parasitics
it used. The check fails with exit 2 when the three reports differ in that.

The first routed layout gave the figures below, in ps. The skew of ``clk``
failed at the slow corner, because the read clocks of the matrix banks arrived
up to 27 ps after the register mean, while the registers alone lay within
19.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - clock
     - corner
     - insertion, mean
     - skew (registers alone)
     - port offset
     - slew
   * - ``clk``
     - slow
     - 229.3
     - 35.6 (19.6)
     - 7.6
     -
   * - ``clk``
     - typical
     - 170.6
     - 26.7 (14.3)
     - 5.6
     - 34.9
   * - ``clk``
     - fast
     - 138.1
     - 23.2 (13.1)
     - 5.7
     -
   * - ``hclk``
     - slow
     - 83.6
     - 2.6
     - 1.6
     -
   * - ``hclk``
     - typical
     - 62.0
     - 2.5
     - 1.5
     - 16.3
   * - ``hclk``
     - fast
     - 49.9
     - 2.4
     - 1.5
     -

The ``clk`` skew of the first flow and of the memory drivers of routes 5 and
6 is listed below in ps, after the tree and routed (run record "Clock Tree: SRAM
Clock Pins Against the Skew Bound"). The first flow is the one of sign-off 2,
with each memory on a buffer beside the nearest leaf.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - layout
     - SS
     - TT
     - FF
     - check
   * - first flow, after the tree
     - 37.8
     - 35.3
     - 34.8
     - 4 failures
   * - route 5, after the tree
     - 17.7
     - 16.6
     - 17.2
     - pass
   * - first flow, routed, on the placement of sign-off 2
     - 32.9
     - 27.8
     - 26.2
     - fail at SS
   * - route 5, routed
     - 18.4
     - 20.1
     - 22.0
     - pass
   * - route 6 (sign-off 3), routed
     - 18.0
     - 19.7
     - 21.5
     - pass

The check was seen to fail on the inputs below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input
     - result
   * - typical report with one register slew set to 75 ps
     - slew of ``clk`` fails, exit 1
   * - slow report with ``u_input.beat_en`` 50 ps late
     - port offset of ``clk`` at 50.3 ps against 37.0 ps fails, exit 1
   * - fast report cut short
     - cannot read, exit 2
   * - no fast report
     - cannot read, exit 2
   * - report script run at an unknown corner
     - the layout tool exits with 1 and the target stops
   * - ``4_cts.odb`` of the first flow, with ``CLOCK_SPEF=placement``
     - 4 failures, the ``clk`` skew at all three corners among them, exit 1

Abstract
--------

``make check-lef`` (release 1.0, at ``8d4f83e``) reads the abstract from the
hand-off views, the routed DEF for the die and the supply pins, the GDS, and
the kit's technology LEF and KLayout layer map. It takes the port table of the
Rangeley-VEQ Interface and the pin edges, the M7 reservation and the power
pins of the Specification (section 9) from the documents themselves, and holds
the abstract to the rules below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - rule
     - requirement
   * - macro
     - one macro of class BLOCK, exactly the die, origin at 0, 0
   * - ports
     - every port of the port table a pin on its edge and that edge's layer,
       with its direction, and no other signal pin
   * - pin access
     - no obstruction over a signal pin or nearer to its sides than the
       spacing that the obstruction's width asks
   * - supply
     - ``VDD`` and ``VSS`` on the power pin layer with their use, clear of
       obstructions
   * - reservation
     - every reserved M7 track open from the bottom of the block to the top,
       with the spacing that each nearby shape's width asks
   * - layout tracks
     - no M7 metal of the GDS within a reserved track's spacing
   * - layout cover
     - all metal of the GDS under a pin or an obstruction of its layer
   * - layout pins
     - every pin shape drawn in metal

On the abstracts built from the layouts of sign-off 2 and sign-off 3 all eight
rules hold. The check exits with 1 when a rule fails and with 2 when an input
or a document section cannot be read. ``make check-lef-blocked``, also at
``8d4f83e``, adds an obstruction over reserved track 1410 (x = 90.256 um) to a
copy of the built abstract and requires the check to fail on that track. It
reports the following.

.. code-block:: text

   FAIL  reservation: 1 problem(s)
         track 1410 at x = 90.256 um: M7 shape [90.24, 0.0, 90.272, 119.88] is over the wire, 0.032 um needed
   check_lef: FAIL, 7 of 8 rules held

Via Enclosure
-------------

``make check-vias-veq1``, ``check-vias-veqf`` and ``check-vias-lp`` run
``scripts/check_via_enclosure.py`` on a copy of each macro's final GDS. The
check measures every cut of V2 to V9, in every cell and at every placement
of the whole die, against the enclosure rules of the ASAP7 design rule
manual that ask a minimum enclosure on at least two opposite sides of the
cut: V2.M2.EN.1 and V3.M3.EN.1 (5 nm), V3.M4.EN.2, V4.M4.EN.1, V5.M5.EN.1,
V6.M6.EN.1 and V7.M7.EN.1 (11 nm), and V8.M8.EN.1, V8.M9.EN.2 and
V9.M9.EN.1 (20 nm). Each cut is grown by the enclosure along x and, apart,
along y; the rule holds where one of the two grown rectangles lies wholly
inside the merged metal. A metal that ends flush with the cut, or a notch or
short jog beside it, therefore counts as a miss.

The sign-off's DRC runs the kit's deck on a share of the die's windows (36
of them or a fifth), and the deck states these rules with a projection
measure; it passed on the layouts of release 1.10. How the deck takes a
metal that stops flush with a cut was not tested here, since the project
does not test the sign-off's checks. This check stands beside the deck for
the enclosure rules alone; the kit's other rules are judged on the
sign-off's windows only. V1.M1.EN.1 (5 nm, or 2 nm where M1
overlaps the cut by 5 nm on one side) is not measured. The check exits with
1 on any miss, on a cut that is not a rectangle, or when a cut layer of
``VIA_LAYERS`` (V2 to V8) has no cut, and prints a FAIL line when the
stream cannot be read.

On the GDS of release 1.10, rebuilt from ``e911cfb`` on 27 December 2026,
the check failed on V7.M7.EN.1 alone: 50 of 14,307 V7 cuts in ``veq1``, 62
of 19,743 in ``veqf`` and 26 of 19,471 in ``veq-lp``. The 50 places of
``veq1``, all read, are the two end cuts of 25 V7 columns of two to eleven
cuts, where an M8 strap crosses an M5 strap only in part. Since
``8a7d552`` the power grid gives every M8_M7 via 11 nm of M7 beyond its end
cuts (``flow/pdn.tcl``, section V7 enclosure), and on the layouts built from
that commit, and again in the release run of release 1.11 on a clean clone
of ``01e51a9``, every rule holds on all three macros. The check takes 40 to 55
seconds a macro.

``make check-vias-veq1-planted`` (and ``-veqf``, ``-lp``) cuts the M7 of a
copy of the GDS back to the bottom and left edges of the first V7 cut and
must fail on that cut alone. On the layouts of ``8a7d552`` each reports the
following, and passes.

.. code-block:: text

   plant: M7 cut back under the V7 cut at (2.192, 3.511) um
   FAIL  V7.M7.EN.1  1 of 14307 V7 cuts enclosed by M7 by less than 11 nm on both pairs of opposite sides, at (2.192, 3.511) um
   1 failed
   check-vias-veq1-planted: the check fails on the planted V7 cut, as it must

Revision 2
==========

Revision 2 is verified with the patched testbench and vector generator of the
ECO, on a copy of the sources in ``build/r2/src`` (Rangeley-VEQ
Specification, section Revision 2 ECO plan). The bench keeps every run of
release 1.0 and reads its vectors from the folder that ``+cases`` names. The
case ``output_saturation`` follows the ``ahb_traffic`` and
``discard_followup`` runs (``+then=output_saturation``), so the bench still has
twelve runs. Every read of ID and STATUS in it is compared with the model. It
covers the items below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - what the case does
   * - lanes that differ
     - full-scale symbols in lane 0 only, some beats saturating and some not,
       STATUS reads 2, then the reverse, STATUS reads 4
   * - idle cycles with saturating data
     - a saturating beat held in S12 over 40 idle cycles with saturating
       data on the bus leaves STATUS at 0, and one more beat sets the flag;
       a clear while that beat stays in S13 holds over 40 more such cycles
   * - rounding limits
     - eight beats whose rounded I or Q lies at 2047, 2048, -2048 and -2049
       and at the half-LSB points between them
   * - clear of one flag
     - writes of 2, 1, 0xFFFFFFF8 and 4 clear only their own bits
   * - clear during saturating beats
     - a STATUS clear performed while every beat entering S13 saturates lane
       0, with saturating beats after it: OSAT0 reads 1 and OSAT1 0
   * - AHB reset
     - both flags stay set
   * - core reset
     - saturating beats up to the reset and a saturating symbol on the bus
       around it; the bubbles that reach S13 afterwards set nothing, and
       lane 1 sets its flag again later
   * - ID
     - 0x56455102 at the start, after the AHB reset and at the end

The twelve runs pass on the revision 2 RTL, under Verilator in 1.9 s and under
the simulator in 9.5 s, and all twelve fail on the release 1.0 RTL at their ID and
STATUS reads.

The patched model tests (``make model-test-r2``) also replay every vector file
of the copy on a fresh model, reading only the files. The replay performs a
write in traffic (``WS`` to ``WJ``) at its join, as the generator's model does,
and an AHB reset (``RA``) as a reset of the slave alone. One test gives it four
malformed files (a second write in traffic, a join without a write, a write
without a join and an unknown command) and another a write in traffic with a
wrong answer, and both require it to report the fault.

A set and a clear of one flag in the same ``clk`` cycle leave it set
(Interface, section Status flags and counters). The block bench cannot show
which wins, because the point at which an AHB access is performed is not
visible at the ports and a saturating beat after the meeting sets the flag
either way. A copy of the RTL in which the clear wins passes every block run.
A probe inside the design, not kept, showed that the clear of the case meets a
lane 0 set in the same cycle in both runs that hold it. Other faulty copies
were caught by the block bench: a flag set in idle cycles, a flag set one
stage late, flags kept over a core reset, lanes swapped and a limit of 2046.

The AHB unit bench of revision 2 tests the meeting at cycle level. It drives
the tap arrays' flag and qualifier inputs of the register block itself and
takes the cycle in which ``st_ssat_clear`` is high as the cycle of a STATUS
write's clear, since one write of 1 clears every flag in the same cycle. For
each lane it sweeps a one-cycle set over every cycle from the start of a STATUS
write to four cycles after its end, until sets one cycle before, in and one
cycle after the clear have all been seen, and requires the flag to read 1
exactly when the set came in or after the cycle of the clear. It also checks
each lane alone, a flag input without the qualifier and the reverse, clears of
one bit, an AHB reset and a core reset. It passes on the revision 2 RTL, and
``make unit-test-r2`` requires it to fail on a copy in which the clear wins:

.. code-block:: text

   OSAT0 sweep: sets from -12 to 28 cycles after the clear, 5 in the cycle of the clear
   OSAT1 sweep: sets from -11 to 30 cycles after the clear, 1 in the cycle of the clear
   ERROR at 9733.750 ns: OSAT0 set in the cycle of its clear by a STATUS write: STATUS 0x00000000, resp 0, expected 0x00000002
   mutant detected

The sign-off mutation check of ``signoff/veq_r2.toml`` drew 27 caught of 30
over all modules and 15 of 20 in control logic. One mutant lies in the new
logic (the clear of OSAT1 with ``cmd_wdata[2]`` stuck at 0) and is caught. The
survivors are 1, 16, 18, 92, 93, 102 and 109, as in the table above for the
draw of sign-off 3, and mutant 105, which that draw did not hold:

.. list-table::
   :header-rows: 1
   :widths: 8 18 28 46

   * - mutant
     - place
     - change
     - why no conforming test observes it
   * - 105, control
     - ``veq_rls_div.sv`` line 56, ``ready``
     - ``t_written`` is taken as 0 where it keeps the last digit from
       setting ``ready``, so a division that ends in the cycle of a new start
       would still set ``ready``.
     - ``t_written`` starts one division for each update, and an update lasts
       170 cycles while a division ends 14 cycles after its start, so a start
       never meets the last digit of a running division.

At ``8d4f83e`` (v1.6) the own checks run on the ECO layout as on release 1.0,
through the targets ``check-floorplan-r2``, ``check-clocks-r2``,
``check-lef-r2`` (the release 1.0 abstract on the ECO GDS), ``scan-shift-r2``
(with the chain record of the ECO log), ``four-state-r2`` and
``four-state-netlist-r2``. The ECO stage itself fails on a router violation or
on negative slack in the flow's timing, and was seen to fail at -16.0 ps on a
copy without setup repair (run record "ECO r2").

Revision 3
==========

Revision 3 is verified with the patched model, vector generator, testbench and
AHB unit bench on a copy of the revision 2 sources in ``build/r3/src``
(Rangeley-VEQ Specification, section Revision 3 Metal ECO veq-r3). The case
``gamma_clamp`` follows three of the twelve runs (``random_idle`` with idle
gaps, ``core_reset`` and the ``short_frames`` case of ``ahb_reset``), so the
bench keeps twelve runs. The table lists the planted faults that each item
catches, in scratch copies of the RTL for the block bench and in the unit
bench's own fault list (``make unit-test-r3``).

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - item
     - block bench, runs that fail
     - AHB unit bench
   * - set by a clamp, in idle cycles and in traffic
     - flag not sticky, flag read at bit 4 (four runs)
     - the same two faults
   * - not cleared by writes of 0, 0x7 and 0xFFFFFFF7
     - clear on any STATUS write, clear from bit 0 (four runs)
     - the same two faults
   * - cleared by a write of 1, nothing set without an update
     - flag read as GAMMA_CLAMPS not zero (three runs)
     - the same fault
   * - clamp and clear in cycles without an input beat
     - set or clear taken only in beat cycles, flag on the gated clock
       (three runs)
     - not tested, the unit bench has no beat enable
   * - core reset in traffic, STATUS read before and after it
     - flag kept over a core reset (three runs)
     - the same fault
   * - AHB reset in traffic, STATUS as the first access after it
     - flag cleared by the AHB reset (three runs)
     - not planted
   * - ID
     - ID left at 0x56455102 (all twelve runs)
     - the same fault
   * - set and clear in the same cycle
     - not visible at the ports, as in revision 2
     - the sweep, seven meetings in the cycle of the clear
   * - set while GAMMA_CLAMPS is saturated
     - not reached in a run of usual length
     - caught

The twelve runs pass on the revision 3 RTL, on its synthesized netlist and on
the routed ``veq-r3`` netlist in four states. ``make model-test-r3`` passes 126
tests, and its six GCLAMP tests fail on four planted model faults (a clear on
any write, open reads taken as settled, the flag kept over a core reset and
the flag cleared by an AHB reset). ``make probe-r3`` runs the ``random_idle``
case with the RTL probe of the testbench, which counts the clamps and clears
that fall in a cycle without an input beat (4 clamps, 3 of them in idle
cycles, and 2 clears, both in idle cycles). The probe failed the run when the
idle gaps were taken out of the case's vectors, a copy that is not kept.

The mutation check of ``make function-r3`` drew 27 caught of 30 over all
modules and 15 of 20 in control logic, with lines at 99.81% and branches at
99.52%. The survivors are 1, 16, 18, 92, 93, 102, 105 and 109, those of
revision 2 with the reasons given above. No mutant of the draw lies in the
GCLAMP logic, so the planted faults of the table above stand for it. The
routed netlist is proved equivalent to the revision 3 RTL (``make equiv-r3``),
and the plan of the metal stage checks each net it uses over every state of
the registers that the net reads (``make metal-plan-r3-bad`` plants a clamp
net gated by the saturated counter, which the check refuses). Both targets
run at ``8d4f83e`` (v1.6).

Registers with a Constant Next State
------------------------------------

Synthesis keeps every register, so a register that the logic can never change
stays in the netlist as a flip-flop without a function. ``make
constant-registers`` lists these flip-flops in the synthesized netlists of
``veq1``, ``veqf`` and ``veq-lp``. A flip-flop is listed when a value c exists
such that every clock edge either keeps its value or loads c. With the
flip-flop at c and its asynchronous set and clear inactive, its D input must
give c for every value of the top inputs, the memory and clock-gate outputs
and all other flip-flops, and an asynchronous set or clear that can be
asserted must load c as well. A D input tied to c is one form of this ("tied"
below), and a load path that can only load c is the other ("hold or load").
Each flip-flop is judged over one clock edge with all other state free, so a
register held constant only by the reachable states of others is not listed.

``scripts/constant_registers.py`` reads the flat netlist and the cell functions
of the Liberty files that the equivalence check uses. Random simulation with
sparse and dense patterns refutes most flip-flops. A BDD of the next state
decides the rest, and the SAT solver of Yosys decides the few whose BDD grows
past 200000 nodes, such as the top bits of the slicer's power and x. The script
exits with 2 when it cannot read an input (a missing file, a cell without a
Liberty entry, a syntax error, a net with two drivers or none that is read, a
combinational loop, or no Yosys) and with 1 when a flip-flop stays undecided.
The lists are written to ``build/checks/constant_registers``, one file for each
level.

``make constant-registers-planted`` runs the script on
``tests/cases/constant_register.v``, six flip-flops of which only ``kept[0]``
holds or loads 0, through a term of ``data`` and its inverse. It runs once with
the BDD and once with the SAT solver alone, and each list must hold exactly
that register. A decoy there toggles on one value of a 24-bit input, which the
simulation does not meet, so the exact check must refute it. The target was
seen to fail on two copies, one with the term replaced by ``data`` (nothing
listed) and one with the asynchronous reset of the decoy ``sync`` tied off
(``sync`` listed as well, with D tied to 1).

The netlists of the four levels that the target counted up to release 1.6 give
the registers below. Release 1.0 (``build/synth/veq.v``) and revision 2
(``build/r2/synth/veq.v``) hold the same 25 registers, so revision 2 keeps
this weakness of revision 1 unchanged. The names of ``veq1``
(``build/veq1/synth/veq1.v``) and ``veqf`` (``build/veqf/synth/veqf.v``) carry
the prefix ``u_veq.``, which is left out here. The value is the one at D.

.. list-table::
   :header-rows: 1
   :widths: 42 8 14 9 9 9 9

   * - registers
     - value
     - next state
     - veq
     - veq-r2
     - veq1
     - veqf
   * - ``g_lane[*].u_slicer.x_s14[0]``
     - 0
     - hold or load
     - 2
     - 2
     - 1
     - 2
   * - ``g_lane[*].u_slicer.yv_s14[0]``
     - 0
     - hold or load
     - 2
     - 2
     - 1
     - 2
   * - ``g_lane[*].u_slicer.angle_s14[1:0]``
     - 0
     - hold or load
     - 4
     - 4
     - 2
     - 4
   * - ``g_lane[*].u_slicer.angle_s14[2]``
     - 1
     - hold or load
     - 2
     - 2
     - 1
     - 2
   * - ``g_lane[*].u_taps.g_out[*].s11_rows[222]``
     - 0
     - tied
     - 4
     - 4
     - 2
     - 4
   * - ``u_coeff.g_lane[*].g_group[8].g_correction.word[15]`` and
       ``word[31]``
     - 0
     - tied
     - 4
     - 4
     - 2
     - 4
   * - ``u_rls.u_datapath.phi_re[*][0]`` and ``phi_im[*][0]``
     - 0
     - hold or load
     - 2 (``[0][0]``)
     - 2 (``[0][0]``)
     - 4
     - 2 (``[0][0]``)
   * - ``u_rls.u_datapath.u_div.gamma_x3[29]``
     - 0
     - hold or load
     - 1
     - 1
     - 1
     - 1
   * - ``u_window.g_two.lin0_current`` and ``lin1_current``, bits 0 and 12
     - 0
     - tied
     - 4
     - 4
     -
     - 4
   * - ``u_window.g_one.lin_current``, bits 0 and 12
     - 0
     - tied
     -
     -
     - 2
     -
   * - ``u_regs.st_osat[1]``
     - 0
     - hold or load
     -
     -
     - 1
     -
   * - all
     -
     -
     - 25
     - 25
     - 17
     - 25

``x_s14[0]`` and ``yv_s14[0]`` load 0 because x_1 and y_1 are sums of
multiples of two. ``angle_s14[2:0]`` loads 4, the low bits of ANGLE_1 and of
its negative, since the other terms of the angle are multiples of 8192.
``st_osat[1]`` is the OSAT1 flag, which no lane sets at ``LANES = 1``. The
other registers were not traced to the RTL, and the RTL is left unchanged.
An independent run of Yosys found the same registers with the same values at
all four levels (its Liberty reader, flattening, and ``opt_dff -sat`` with the
initial value of every flip-flop set to 0 and then to 1). The query took
11.5 s on ``veq``, 11.6 s on revision 2, 7.2 s on ``veq1`` and 10.7 s on
``veqf``, 42 s for the whole target, and the planted case 3.5 s.

One-Lane Derivative veq1
========================

The derivative ``veq1`` is revision 2 at ``LANES = 1``, with no other change of
function. Its top holds one instance of ``veq`` at ``LANES = 1`` and nothing
else, so the testbench and the sign-off elaborate it without a parameter
override. It is verified with the testbench of the revision 2 copy, vector
files written for one lane and the configuration ``signoff/veq1.toml``.

Testbench at One Lane
---------------------

The testbench takes the module under test and its lane count from two
defines. Release 1.0 and revision 2 set neither and keep the defaults, and
``veq1`` sets both in the bench part of its design description. The values are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - define
     - veq and revision 2
     - veq1
   * - ``VEQ_TB_DUT``
     - ``veq`` (default)
     - ``veq1``
   * - ``VEQ_TB_LANES``
     - 2 (default)
     - 1

The ECO patch of the testbench still applies to the changed file, eight lines
further down and without fuzz. At one lane the input beat is 20 bits wide, the
output beat 24 bits and TUSER 10 bits (point index [5:0], context [8:6], frame
start [9]). The testbench compares data and TUSER of every output beat with the
one-lane model, and the held output between beats, exactly as at two lanes.

``make cases-veq1`` writes the vector files into ``build/veq1/cases`` with the
generator and model of the revision 2 copy at one lane. The twelve runs are
those of revision 2 with ``+cases=build/veq1/cases``, so ``output_saturation``
follows the ``ahb_traffic`` and ``discard_followup`` runs. Every ID read
expects 0x56455102. Every STATUS read is compared as a whole word, so OSAT1
must read 0 in each of them. At one lane the steps of that case that saturate
lane 1 send small symbols only, and their STATUS reads expect 0.

``signoff run signoff/veq1.toml --only lock,design,bench --out
build/signoff/bench-veq1`` passed lock, design and bench. The twelve runs took
about 1 s of simulation together (0.88 s and 1.13 s in two runs of the check)
and gave the figures below against the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - result
     - limit
   * - ``bench_symbols_per_cycle``
     - 1.0000
     - at least 1.0
   * - ``bench_update_interval_cycles``
     - 192
     - at most 192
   * - ``bench_max_latency_cycles``
     - 20
     - at most 20

The runs checked the outputs and accesses listed below.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - run
     - outputs
     - AHB accesses (ERROR)
   * - ``+test=random_idle``
     - 2182
     - 708 (2)
   * - ``+test=random_idle +idle=30 +sample_gaps +seed=2``
     - 2182
     - 720 (2)
   * - ``+test=contexts_adapt +seed=3``
     - 3214
     - 220 (2)
   * - ``+test=contexts_adapt +idle=20 +sample_gaps +seed=8``
     - 3214
     - 237 (2)
   * - ``+test=ahb_traffic +seed=4 +then=output_saturation``
     - 3719
     - 648 (41)
   * - ``+test=ahb_traffic +idle=10 +sample_gaps +seed=11``
     - 3165
     - 571 (40)
   * - ``+test=core_reset +seed=5``
     - 2509
     - 961 (624)
   * - ``+test=core_reset +idle=15 +seed=9``
     - 2509
     - 958 (616)
   * - ``+test=ahb_reset +case=short_frames +seed=6``
     - 2356
     - 195 (2)
   * - ``+test=discard_followup +idle=10 +seed=12 +then=output_saturation``
     - 3536
     - 201 (3)
   * - ``+test=rls_limits +seed=13 +then=burst_reset``
     - 5827
     - 455 (3)
   * - ``+test=workload``
     - 2782
     - 153 (2)

The testbench was seen to fail on the copies of the revision 2 RTL below, each
with one change, built with the ``veq1`` top and run with all twelve runs
through ``tb/run.sh``. The unchanged copy passed all twelve in the same way.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - change
     - runs failed
     - first error and errors a run
   * - window of three beats, the x[n+2] term from S8 replaced by 0
     - 12 of 12
     - output mismatches from output 0 on, 2172 to 5820 errors
   * - frame start and context bit 2 exchanged in TUSER
     - 12 of 12
     - output mismatch, 8 to 2344 errors
   * - OSAT1 set by the flag of lane 0
     - 5 of 12
     - ``output_saturation.vec`` line 189 reads STATUS 6 against 2 (13 errors),
       and STATUS reads of ``random_idle`` and ``rls_limits`` (1 or 2 errors)
   * - the RLS engine alternates lanes as at two lanes
     - 12 of 12
     - the engine's own assertion that an update ends before the next period
       edge. With the assertions taken out, output and kernel read
       mismatches, 157 to 3986 errors
   * - release 1.0 RTL (ID 0x56455101, no OSAT flags)
     - 12 of 12
     - ``initial reset: ID reads 56455101``, 1 to 107 errors

Model Window at One Lane
------------------------

At one lane symbol *n* is beat *n*. The linear terms x[n+2] to x[n-2] span
beats *m*\ +2 to *m*-2 and the cubic terms beats *m*\ +1 to *m*-1, and x[n+2]
is taken from the S8 register. The model test ``test_one_lane.py`` holds the
one-lane model to the symbol equation, y[n] = Σ w\ :sub:`k` φ\ :sub:`k`\ [n],
which the test writes out with complex numbers and x·\|x\|\ :sup:`2` as the
cubic term instead of reading the model's window. Symbols and coefficients
are chosen so that every product is exact in the fixed-point formats, and the
equation then gives the model's output without rounding. The tests are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - test
     - input
     - requirement
   * - impulse through one term
     - an impulse of 1, -0.5 or 0.75j at beat 30, and one of the eight
       coefficients set to 1, j or -0.5 (24 cases)
     - the equation's output in every beat, nonzero only in beat 30 less the
       term's offset
   * - lead term
     - an impulse of 1 at beat 30, only the x[n+2] coefficient set to 1
     - y[28] = 1 (512), y[29] = 0. A window of three beats gives 0 in beat 28.
   * - all terms at once
     - coefficients 2\ :sup:`-k`, alternately imaginary and real, and four
       impulses, two of them in neighbouring beats
     - the equation's output in every beat
   * - TUSER fields
     - any run of beats
     - context in [8:6], frame start in [9], nothing above bit 9
   * - three-beat window
     - the model with its window cut to beats *m*\ +1 to *m*-1
     - the lead term reads 0 where the equation gives 1, the x[n-2] term also
       differs, and the other six terms still agree

``make model-test`` (100 tests) and ``make model-test-r2`` (118 tests) run the
file and pass. With the model's window replaced by the three-beat window for
the whole file, 8 of its 28 tests failed: the six impulse cases of the
x[n+2] and x[n-2] terms, the lead term and all terms at once. The last test of
the table keeps that fault as a case that must be caught.

Mutants and Coverage
--------------------

The release run of release 1.8 (``make signoff-veq1
SIGNOFF_FLAGS=--release`` on a clean clone of ``7b7751d``) ran the bench,
mutant and coverage checks on the vector files of ``make cases-veq1``. Every
check passed with the results below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - check
     - result
     - required
   * - mutants, all modules
     - 30 of 30 caught. One mutant was proved equivalent and one set aside
       by rule, and both were drawn again.
     - 26 of 30
   * - mutants, control logic
     - 18 of 20 caught. Two mutants were proved equivalent and drawn again.
     - 14 of 20
   * - coverage, lines
     - 99.6% (1036 of 1040)
     - 90%
   * - coverage, branches
     - 99.3% (425 of 428)
     - 90%

The two survivors are both in control logic, and each repeats a survivor of
the draw of sign-off 3 whose reason is given in section 2. Neither logic
depends on the lane count.

.. list-table::
   :header-rows: 1
   :widths: 8 18 28 46

   * - mutant
     - place
     - change
     - why no conforming test observes it
   * - 97, control
     - ``veq_rls_seq.sv`` line 85, ``done``
     - The phase compare is inverted, as in mutant 1 of sign-off 3.
     - The reason given for mutant 1 holds unchanged.
   * - 98, control
     - ``veq_sync2.sv`` line 18, ``u_veq.u_ahb_cdc.u_sync_seen``
     - The second synchronizer flop of ``ahb_seen`` is inverted.
     - The chain has no reset, so the core sees the same complement of
       ``ahb_seen`` as with mutant 18 of sign-off 3, which inverts the first
       flop. The reason given there holds, with its unproved margin near the
       2.0 clock ratio.

The points that no run reaches are the saturation of the cycle count since
the last publication (``veq_rls.sv`` line 416), which takes 2\ :sup:`32`-1
cycles, the clamp of c' at the top of the u28 range (``veq_rls_datapath.sv``
lines 414 and 415), and the scale kept by a quiet update
(``veq_rls_datapath.sv`` lines 506 and 507). c rises above 2.0 only while the
renormalization is held (Specification, section 7.5), and no bench run holds
it long enough for MU·c to reach 4.0. No vector file samples a quiet symbol.
The RLS unit bench reaches both (sections 10.1 and 11.1).

Not Run at One Lane
-------------------

Gate-level simulation, the four-state runs and the unit benches were not run
at one lane, and no layout of ``veq1`` was used. At one lane the steps of
``output_saturation`` that saturate lane 1 reduce to checks that STATUS stays
0, and OSAT1 set by lane 0 is caught only by STATUS reads after lane 0
saturates (5 of the 12 runs).

Fast Grade veqf
===============

The fast grade ``veqf`` has the function of revision 2 at two lanes, with
``clk`` at 666.6 ps (Rangeley-VEQ Specification, section Fast Grade veqf).
From release 1.12 the ``veqf`` folder holds one speed patch,
``veqf/rls_operands.patch``, which the build applies to its copy of the
revision 2 sources: the RLS MAC takes the operands of an issued operation
from ``iss_op`` alone and those of the sigma phase last, with the same
function for every input. The RLS unit bench passes seeds 1 to 3 on that
copy (``sh tests/unit/rls/run.sh build/veqf/src/rtl``, not in the test
command), and ``make unit-test-veqf`` runs its RLS, slicer and block cases on
it. It is verified with the locked testbench of revision 2 and its vector
files, through the defines ``VEQ_TB_DUT=veqf`` and ``VEQ_TB_LANES=2``, and with
the configuration ``signoff/veqf.toml``.

Mutants and Coverage
--------------------

The release run of release 1.8 (``make signoff-veqf SIGNOFF_FLAGS=--release``
on a clean clone of ``7b7751d``) ran the bench, mutant and coverage checks of
veqf. Every check passed with the results below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - check
     - result
     - required
   * - ``bench_symbols_per_cycle``
     - 2.0
     - at least 2.0
   * - ``bench_update_interval_cycles``
     - 192
     - at most 192
   * - ``bench_max_latency_cycles``
     - 20
     - at most 20
   * - mutants, all modules
     - 29 of 30 caught (96.7%). One mutant was proved equivalent and drawn
       again.
     - 85%
   * - mutants, control logic
     - 18 of 20 caught (90%). Two mutants were proved equivalent and drawn
       again.
     - 70%
   * - coverage, lines
     - 99.6% (1038 of 1042)
     - 90%
   * - coverage, branches
     - 99.3% (425 of 428)
     - 90%

The points that no run reaches are those of ``veq1`` (section 7.3): the
saturation of the cycle count since the last publication (``veq_rls.sv`` line
416), the clamp of c' at the top of the u28 range (``veq_rls_datapath.sv``
lines 414 and 415) and the scale kept by a quiet update (lines 506 and 507).

Survivors
---------

Mutant 19 changes outputs that the Specification fixes, and the new tests of
section 8.3 catch it. Mutants 98 and 99 repeat survivors of earlier draws. The
three survivors are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 18 28 46

   * - mutant
     - place
     - change
     - result
   * - 19, all
     - ``veq_cordic_step.sv`` line 31, ``u_veq.g_lane[1].u_slicer.u_step_5``
     - The select of the x update of CORDIC iteration 5 in lane 1 is stuck,
       so x becomes x - (v >>> 5) also where v >= 0.
     - Observable. Later iterations read x, so the angle changes by 10 to 70
       units for 255504 of the 2\ :sup:`24` values of y. The point index in
       TUSER changes where such an angle lies that close to a sector boundary
       (Specification, section 5.3), which no run of the bench reaches. Caught by the slicer
       boundary bench and the block case ``sector_boundary``.
   * - 98, control
     - ``veq_rls_seq.sv`` line 85, ``done``
     - The phase compare is inverted, as in mutant 1 of sign-off 3 and
       mutant 97 of ``veq1``.
     - The reason given for mutant 1 (section 2) holds. The engine's files
       are those of revision 2, and its schedule is counted in cycles.
   * - 99, control
     - ``veq_sync2.sv`` line 18, ``u_veq.u_ahb_cdc.u_sync_seen``
     - The second synchronizer flop of ``ahb_seen`` is inverted, as in
       mutant 98 of ``veq1``.
     - The core sees the complement of ``ahb_seen``, as with mutant 18 of
       sign-off 3, and the reason given there holds with the correction
       below.

The reason for mutant 18 states that the handshake ends no earlier than in
the design. This does not hold when a second core reset ends while the pulse
sent for the first one is still high. The mutant then ends the new handshake
at the fall of that pulse, where the design waits for the next pulse. A probe
in a copy of the RTL, not kept, showed this in ``+test=core_reset +seed=5``.
The core left two resets at 8761 and 8768 ns, ``ahb_seen`` was high from 8764
to 8769 ns, and ``core_fresh`` cleared at 8771 ns, against 8786 ns in the
design. ``core_fresh`` stays high from the first reset to that answer, so the
pulse was sent after the ``hclk`` side saw that level, and an access in the
first ``hclk`` cycle after the release still gets ERROR. Section 2.4 of the
Specification lets a handshake end that early, and only the number of ERROR
polls changes. That
run had 528 ERROR responses in 908 accesses with the mutant, and 612 in 949
without it.

The margin that the reason for mutant 18 leaves unproved, 2 ``hclk`` periods
>= 4 ``clk`` periods plus twice the crossing delay, holds with 1.0 ns to
spare at the ``hclk`` of 2.5 ns in func, with the crossing delay at one
``clk`` period. The condition fails above an ``hclk`` of 500 MHz, and the
ratio bound allows up to 750 MHz. At that bound (``hclk`` of
1.3332 ns) the two ``core_reset`` runs and the ``ahb_reset`` run of the bench
passed with mutant 99 switched on. The AHB unit bench of revision 2, with
``clk`` at 666.6 ps and the mutant applied to a copy of the RTL, passed its
runs at the bound as well. Its slow jitter run failed, but only at its own
requirement that some release ends the handshake before the read, which it
takes from ``core_fresh`` inside the crossing. Every response check of that
run passed.

New Tests
---------

Two new folders hold the tests, each with a run script that builds its bench
with Verilator. The ``run`` mode runs on ``build/veqf/src``, which ``make
veqf-sources`` writes. The ``fault`` mode applies each patch of the folder to
a copy of those sources and requires the test to fail. The tests are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - test
     - what it does
     - command
   * - slicer boundary bench
     - Sends every 24-bit y to ``veq_slicer`` twice. The ring entry of the
       first beat puts a sector boundary at the angle of y or just below
       it, and that of the second just above it, with N up to 127, which the
       Interface document allows. An angle
       outside that interval changes one of the two indices at
       ``index_out``.
     - ``sh tests/unit/slicer_boundary/run.sh`` [``fault``]
   * - ``coeff_codes``, block case
     - Writes 114 kernels, each followed by a frame of 16 beats. Every
       coefficient of every term takes every bit triple of every radix-4
       digit, the limits and words that saturate. Each nonzero coefficient
       meets at least 8 nonzero terms in outputs that do not saturate,
       which the generator checks.
     - ``sh tests/unit/block_cases/run.sh`` [``fault``]
   * - ``sector_boundary``, block case
     - Main-term kernels, so that y = 2x, and ring 3 of the eight contexts
       with N of 64 at four offsets, 48, 56, 61 and 97. Both lanes carry
       symbols whose angle lies within 12 units of a sector boundary, in 96
       frames of 50 beats.
     - the same run as ``coeff_codes``

The block cases are written by ``tests/unit/block_cases/cases.py`` with the
vector writer and model of the revision 2 copy, and run on its testbench
unchanged with ``+period_ns=0.6666``. The results below are from runs of the
working tree.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - test
     - on the sources of veqf
     - with the fault
   * - slicer boundary bench
     - pass, 33554432 beats. 16138693 values of y pinned to one angle and
       the rest to three, because five residues mod 256 take no boundary.
       Under 20 s with the build.
     - ``faults/step5_x_turn.patch`` (mutant 19 at every instance with a
       shift of 5): 255504 mismatches, one for each y whose angle changes
   * - ``coeff_codes``
     - ``BENCH PASS``, 1830 outputs, 919 AHB accesses
     - ``faults/top_digit_two.patch`` (mutant 30): ``BENCH FAIL``, 192
       errors
   * - ``sector_boundary``
     - ``BENCH PASS``, 4806 outputs, 79 AHB accesses
     - the slicer bench's ``step5_x_turn.patch`` in both lanes: ``BENCH
       FAIL``, 47 errors

The mutants of the draw were also switched on in the testbench build of the
mutant check, copied from the function run. Mutant 19, in lane 1 only, fails
``sector_boundary`` with 21 errors, and mutant 30 fails ``coeff_codes`` with
192 errors. With no mutant switched on both cases pass, and neither case
fails on the other mutant.

The unit benches of release 1.0 were also run on a copy of ``rtl/`` with each
patch applied. The slicer unit bench fails on ``step5_x_turn``, in its angle
sweep and in its random beats. The datapath smoke bench passes on
``top_digit_two``. The sign-off check runs neither.

Low-Power Build veq-lp
======================

The low-power build ``veq-lp`` is revision 3 with a clock gate on each of
the 13 SRAM clock pins (Rangeley-VEQ Specification, section 18). ``make
lp-sources`` applies the patch of ``eco/lp`` to a copy of the revision 3
sources in ``build/lp/src``, whose vector files are those of revision 3.
Function, register map, latency and ID are unchanged, so the copy is verified
with the locked testbench and vector files of revision 3 and with the
configuration ``signoff/veq_lp.toml``. The own checks added for the gates
require that each SRAM pin is clocked in every cycle in which its enable is
set, and that the clock tree keeps the register means of release 1.5.

Testbench, Mutants and Coverage
-------------------------------

``make function-lp`` ran ``signoff run signoff/veq_lp.toml --only
lock,design,bench,mutants,coverage -j 4 --out build/signoff/function-lp`` on
24 December 2026. None of the 27 locked files had changed, the twelve runs
passed with all 16 bench items, and every check passed with the results
below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - check
     - result
     - required
   * - ``bench_symbols_per_cycle``
     - 2.0
     - at least 2.0
   * - ``bench_update_interval_cycles``
     - 192
     - at most 192
   * - ``bench_max_latency_cycles``
     - 20
     - at most 20
   * - mutants, all modules
     - 26 of 30 caught (86.7%). Mutant 6 was proved equivalent and drawn
       again.
     - 85%
   * - mutants, control logic
     - 15 of 20 caught (75%)
     - 70%
   * - coverage, lines
     - 99.6% (1046 of 1050)
     - 90%
   * - coverage, branches
     - 99.3% (427 of 430)
     - 90%

The figures above are those of the release run of release 1.8 (``make
signoff-lp SIGNOFF_FLAGS=--release`` on a clean clone of ``7b7751d``), whose
draw gave the survivors of sign-off lp-2. The points that no run reaches are
those of ``veq1`` and ``veqf``: the saturation of the cycle count since the
last publication (``veq_rls.sv`` line 421 in the copy), the clamp of c' at the
top of the u28 range (``veq_rls_datapath.sv`` lines 414 and 415) and the scale
kept by a quiet update (lines 506 and 507).

Three mutants of the draw lie at the pins of the patched SRAM wrappers. Mutant
24 (a write data bit of table 1) and mutant 25 (``ce_in`` of the kernel
memory, which its gate also takes as enable, stuck at 0) are caught by the
workload run. The survivors are 1, 16, 18, 92, 93, 102, 105 and 109, those of
revision 3 with the reasons given in sections 2 and 5, and mutant 26, which
is new.

.. list-table::
   :header-rows: 1
   :widths: 8 18 28 46

   * - mutant
     - place
     - change
     - why no conforming test observes it
   * - 26, all
     - ``veq_matrix_bank.sv`` line 35, ``wen_in`` of bank 0
     - ``write_enable[0]`` is stuck at 1 at pin ``wen_in`` of the macro of
       matrix bank 0.
     - The bank's write gate takes the same register, ``write_enable[0]``,
       as its enable. With ``scan_en`` at 0 the macro therefore sees a write
       clock edge only in cycles in which ``write_enable[0]`` is 1, and
       ``wen_in`` stuck at 1 changes nothing, so the mutant is equivalent
       while ``scan_en`` is 0. In shift ``scan_en`` opens the gate and the
       macro writes on every edge. The locked bench never raises
       ``scan_en``; the bench of the gated wrappers catches it (section
       9.7).

Bench Fault
-----------

The configuration holds one planted fault,
``tests/cases/faults/lp_gate_enable_low.patch``, which holds the enable of
the gate of centroid table 1 (lane 0, contexts 4 to 7) low in the patched
copy, so that the table never sees a clock edge. The bench must fail on it.
``signoff run signoff/veq_lp.toml --only lock,design,bench,faults`` passed on
24 December 2026 with "faults 1 of 1 items passed". The fault was caught by
the first run, ``+test=random_idle``, with 7 errors.

Gate Enables
------------

``make check-gate-enables-lp`` runs ``scripts/check_gate_enables.py`` on a
copy of the routed netlist of ``veq-lp`` (``build/lp/spares/final.v``) with
the kit's Liberty files. The check finds the clock pins of every macro and
requires exactly 13. It traces each pin back through buffers and inverters
to its driver, which must be a clock gate whose test enable comes from
``scan_en`` through buffers alone. It then proves that the pin's enable
(``ce_in``, ``ren_in`` or ``wen_in``) implies the gate's ``ENA``. Both cones
are followed through every combinational cell by its Liberty function, down
to register outputs, macro outputs and ports, which are free variables. Hold
buffers, repair buffers and inverters on either net therefore change nothing.

Up to 24 sources the check evaluates every value. With more, it first takes
the nets that both cones read as free variables, where a pass is a proof,
and then builds a decision diagram of at most 500,000 nodes. Random patterns
can only find a counterexample. The check exits with 1 when a pin fails and
with 2 when a pin is left undecided or an input cannot be read, for example
a cell without a Liberty function or a net without a driver.

``make check-gate-enables-lp-planted`` connects the ``ENA`` of the kernel
memory's gate to the enable net of the read gate of matrix bank 0 in a copy
of the netlist (``scripts/plant_gate_enable.py``). The check must then exit
with 1, failing at the kernel memory's clock pin and passing the other
twelve.

The script was run with the options of these targets on the netlists below
on 24 December 2026, the routed ones in the own checks of sign-off lp-2.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - netlist
     - pins passed
     - result
   * - synthesized netlist of ``veq-lp`` (``build/lp/synth/veq.v``, 66,460
       instances)
     - 13 of 13
     - pass. The table pins read 7 or 8 sources and each bank pin one
       register, all decided over every value. The 36 sources of the kernel
       memory were decided with one shared net as a free variable.
   * - the same netlist, planted
     - 12 of 13
     - fail at ``u_kernel_store.u_ram.u_ram/clk`` alone, "ce_in does not
       imply ENA", exit 1
   * - routed netlist of ``veq-lp`` (``build/lp/spares/final.v``)
     - 13 of 13
     - pass, each pin through one clock buffer to its gate
   * - the same netlist, planted
     - 12 of 13
     - fail at ``u_kernel_store.u_ram.u_ram/clk`` alone, exit 1
   * - routed netlist of release 1.5 (``build/r3/eco/final.v``)
     - 0 of 13
     - every pin fails with "no gate, reaches port clk through 5 buffers, 0
       inverters", exit 1

The planted netlist gave this counterexample.

.. code-block:: text

   counterexample for u_kernel_store.u_ram.u_ram/clk (ce_in = 1, ENA of u_kernel_store.u_ram.u_clock_gate.u_icg = 0), other sources at any value:
       u_coeff.fetching$_SDFFE_PP0P_/IQN = 0
       u_rls.u_matrix.read_enable[0]$_SDFF_PP0_/IQN = 1
   gate enables: 13 macro clock pins, expected 13: 12 pass, 1 fail, 0 undecided

Clock-Gate Duty
---------------

``make duty-lp`` runs ``scripts/sram_duty.py``, which builds the locked
testbench with the probe ``tests/probes/veq_lp_duty.sv`` as a second top and
runs ``+test=workload`` on the RTL of ``build/lp/src``. At each rising edge
of ``clk`` the probe reads, by hierarchical reference, the enable of each of
the 13 pins at the macro and the ``ENA`` of its gate, as the gate's latch
and the macro take them. It counts the cycles in which each is 1 and the
rising edges at the macro pin. A cycle with the pin's enable at 1 and the
gate's enable not at 1 is a miss. A cycle with an unknown enable is counted
apart and is not a miss. The script exits with 1 on a miss or a failed bench
and with 2 when the run cannot be judged.

The run of 24 December 2026 passed the bench over 7,735 cycles with no miss
at any pin, and the edges at each pin equalled its gate's count. One cycle
at each pin and eight at the kernel memory had an unknown enable, and these
were not traced further. The duty of each pin is listed in section 18.4 of
the Specification. The expected power of section 18.5 was derived from the
same duties by ``make duty-lp`` at ``8d4f83e`` (v1.6), which also reads the
power of the release 1.5 sign-off run. The current target gives the duties
and the clock-pin energy of the views.

``make duty-lp-planted`` holds the enable of table 1's gate low in a copy of
the RTL in ``build/lp/duty-planted``, as the bench fault does, and requires
the script to fail at that pin alone. On 24 December 2026 it reported 1,278
misses at table 1, every cycle in which that table's enable was set, and
none at the other twelve pins. The bench failed as well.

.. code-block:: text

   DUTY MISS u_centroids.g_table[1].u_ram.u_macro/clk at 2274.319 ns: pin enable 1, gate enable 0
   BENCH FAIL  951 errors, simulator exit 1
   sram_duty: FAIL, pin enable without gate enable at 1 of 13 pins: u_centroids.g_table[1].u_ram.u_macro/clk

Clock Tree Against Release 1.5
------------------------------

The SoC delivers ``clk`` early by the block's register mean (Specification,
section 10), so ``veq-lp`` can take the place of release 1.5 only if its
register means stay close to those of release 1.5. ``make check-clocks-lp``
writes the clock reports of the routed ``veq-lp`` database at SS, TT and FF as
the clock check of release 1.0 does (section 4.3), with
``CLOCK_ALL_MEMORY_PINS`` set. The report then lists every macro clock pin
that a clock reaches through its gate, so the write clocks of the matrix banks
are listed as well, which the register search misses because they have no
clock-to-output arc. ``scripts/check_clocks.py --level lp`` requires all 13
SRAM pins among the ``clk`` sinks and holds the skew with them to 30 ps, with
the port offset and slew limits of section 4.3. With ``--reference-means`` it
also reads the register means of release 1.5 from the committed table
``tests/cases/reference/veq-r3-clock-means.txt``, and fails when the register
mean of ``clk`` or ``hclk`` differs from the table by more than 10 ps at any
corner. On the routed ``veq-lp`` database (own checks of sign-off lp-2), held
to the reports of release 1.5 as the check then read them, it passed with the
register means below, and with a skew of 21.6, 22.1 and 23.2 ps at SS, TT and
FF, SRAM pins included.

.. code-block:: text

   PASS  register mean clk slow        224.4 ps, reference  226.7 ps,  -2.3 ps (bound 10)
   PASS  register mean clk typical     167.3 ps, reference  170.0 ps,  -2.7 ps (bound 10)
   PASS  register mean clk fast        135.6 ps, reference  138.5 ps,  -2.9 ps (bound 10)
   PASS  register mean hclk slow        65.7 ps, reference   60.6 ps,  +5.0 ps (bound 10)
   PASS  register mean hclk typical     49.0 ps, reference   45.2 ps,  +3.9 ps (bound 10)
   PASS  register mean hclk fast        39.5 ps, reference   36.4 ps,  +3.1 ps (bound 10)

The committed table was written by ``scripts/check_clocks.py --write-means``
from the clock reports of the routed release 1.5 database
(``build/r3/eco/final.odb``) on extracted parasitics, in a clean clone of
``8d4f83e`` (v1.6), by ``tests/cases/reference/generate.sh``. It holds the
register means below, in ps, over 9,039 ``clk`` and 105 ``hclk`` registers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 226.7
     - 170.0
     - 138.5
   * - ``hclk``
     - 60.6
     - 45.2
     - 36.4

``make check-clocks-lp-planted`` moves the early and late arrival of every
``clk`` sink in the three reports of ``veq-lp``, memory pins included, so
that the ``clk`` register mean lies exactly 12 ps after the table's mean at
each corner, and holds the copies to the table. Every sink moves alike, so
skew and port offset stay as they were. The check must fail with exactly
three failures, the ``clk`` register mean at each corner at +12.0 ps, and
every other line must equal that of the unchanged ``veq-lp`` reports held to
the table. The shift is taken from the table, so the failing lines are those
below whatever means the ``veq-lp`` tree has. The earlier form of the target,
which moved the reports of release 1.5 and held them to themselves, gave
them on 24 December 2026.

.. code-block:: text

   FAIL  register mean clk slow        238.7 ps, reference  226.7 ps, +12.0 ps (bound 10)
   FAIL  register mean clk typical     182.0 ps, reference  170.0 ps, +12.0 ps (bound 10)
   FAIL  register mean clk fast        150.5 ps, reference  138.5 ps, +12.0 ps (bound 10)
   3 failed

Equivalence, Four-State and Scan Shift
--------------------------------------

``make equiv-lp`` proves the routed netlist of the spare stage against the
``veq-lp`` RTL, with ``scan_out`` taken off and ``scan_en`` held at 0, as
``make equiv-r3`` does for revision 3. ``make four-state-lp`` runs
``+test=core_reset +seed=5 +then=gamma_clamp`` on the RTL of the copy in four
states, and ``make four-state-netlist-lp`` runs the same test on the routed
netlist with the cell models of the scan shift (section 4.2). ``make
scan-shift-lp`` traces the chains of the routed netlist against the chain
record of the spare stage log and shifts through every chain (section 4.1).
With ``scan_en`` at 1 all 13 SRAM gates are open. In the own checks of
sign-off lp-2 the four-state runs on RTL and netlist passed, and the scan
shift passed through 16 chains and 9,144 flops. ``make equiv-lp`` ended
EQUIVALENT in the test command's rehearsal on a clean clone of ``87284ea``,
and the equiv check of sign-off lp-2 passed. The locked bench ran on the RTL
in the sign-off and its gate simulation on the routed netlist (24 of 24).

Gated SRAM Wrappers With the Gates Open
---------------------------------------

With ``scan_en`` at 1 every SRAM gate is open, and each macro then sees a
clock edge in every cycle, so its own pin enables alone must keep its words.
``tests/unit/sram_gates`` tests this on the three wrappers of the
``veq-lp`` copy (``veq_matrix_bank``, ``veq_centroid_ram`` and
``veq_kernel_ram``, with the clock gate cell's model and the SRAM models of
``sim/``). The bench writes every word of each, holds ``test_enable`` at 1
for 200 cycles with every port enable at 0 and the address and data pins
changing each cycle, checks that the read data outputs hold meanwhile, and
then reads every word back with ``test_enable`` at 0. It runs with seeds 1,
2 and 3 (``make unit-test-lp``, in the test command's ``veq-lp`` lane).
``make unit-fault-lp`` applies ``faults/bank_wen_stuck.patch``, which is
mutant 26 (``wen_in`` of the matrix bank macro tied to 1), to a copy of the
sources, and requires the bench to fail. On 24 December 2026, on the sources
of commit ``8d4f83e``, the bench passed with every seed and failed on the
planted fault with ``BENCH FAIL sram gates: 102 errors``, the first at word 0
of the matrix bank after the gates were open.

Mutant 26 still survives the locked bench in the sign-off's mutant check,
which this bench does not change. The bench runs on the wrappers in the
RTL; it does not shift the chains of the netlist, in which the enable
registers take scan data.

Not Run or Not Covered
----------------------

Hold at the gate enables is not derived (Specification, section 18.6). No
test shifts the chains of the netlist and then compares the memories; the
wrappers' part of that is tested on the RTL alone (section 9.7).

The probe and the netlist check are one-cycle views. Each compares the pin's
enable with the gate's enable within one cycle. The probe sees only the
workload run, and the netlist check judges one cycle over every value of the
registers, reachable or not. Neither shows that the macros hold the contents
of revision 3 over a run, which only the bench runs show against the model.

The bench was not run on the synthesized netlist.

Mends of Release 1.7
====================

Release 1.7 mends three faults in the shared RTL, model and specification
and lays out ``veq-lp``, ``veq1`` and ``veqf`` anew from them. Each mend has a
test that failed on the sources before it and passes after it. The tests are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 23 23

   * - fault
     - test
     - before the mend
     - after the mend
   * - RLS recursion winds up without excitation
     - ``model/tests/test_excitation.py`` (one ring, a fade) and the boundary
       test in ``test_rls.py``, in ``make model-test``; RLS unit bench
       (``make unit-test``)
     - 3 model tests fail; unit bench 427, 112 and 195 failed checks
     - 103 model tests pass; unit bench passes, seeds 1 to 3
   * - kernel write or re-initialization at a sample edge acts at two edges
     - ``tests/unit/kernel_order`` (``make unit-test-order``)
     - 48 of 483 points fail, all with the operation at S-1 or S
     - 483 of 483 pass
   * - core reset reaches the kernel memory without a clock edge
     - ``scripts/reset_paths.py`` (``make reset-paths``)
     - 9 endpoints (revision 1), 20 (``veq-lp``)
     - no finding on any level

RLS Renormalization Hold
------------------------

The model tests drive the beat model with QPSK on one ring at about 160 LSB
with compression, ISI of 0.05 and noise of 0.01 of full scale, at λ = 0.95
for 150 updates, and a 32APSK context at λ = 0.99 through a fade of 280
updates of symbols of -1, 0 or +1 LSB. They require the error of y against the
sent centroid to stay bounded and to return after the fade, with no γ clamp.
On the model before the mend the error reached about 3,000,000 after 60
updates on one ring and 2,300,000 after the fade. The boundary test holds
step 10 to its limits (Specification, section 7.4): 2\ :sup:`26` - 1 and
-2\ :sup:`26` - 1 are doubled, 2\ :sup:`26` and 2\ :sup:`27` - 1 are held,
and a re-initialized diagonal of 2\ :sup:`26` is doubled.

The RLS unit bench re-initializes contexts with MU = 2\ :sup:`28` - 1 and
diagonals of 2\ :sup:`27` - 1, 2\ :sup:`26`, 2\ :sup:`26` - 1 and
-2\ :sup:`26`, so the hold acts 4, 2 and 3 times with seeds 1, 2 and 3, and
c reaches the top of u28, which no run reached before. Every vector file of
revisions 1 to 3 is unchanged by the mend.

Operations at a Sample or Publication Edge
------------------------------------------

The kernel-order bench drives the whole block with a gapless stream and one
COMMAND or kernel write, measures the edge at which the core performs it, and
sweeps that edge over every reachable edge around a sample edge in three
set-ups (its README gives them). Each point is judged against the beat model
replayed with the operation at that edge and against the ordering rules alone.
It also runs on the ``veq-lp`` sources, where all 483 points pass.

The RLS unit bench drives the engine's events at the sample edge, the cycle
before and the cycle after it, and at the publication edge, and refuses a
kernel write beside a due publication, which the block cannot grant. With the
sample-edge discard put back it fails with every seed (164, 477 and 604
failed checks).

Reset Assertion Paths
---------------------

``scripts/reset_paths.py`` elaborates each level with Yosys and traces the
outputs of the reset synchronizer's flops through logic to every endpoint. An
SRAM pin, the enable of a clock gate in front of an SRAM, and the D or enable
of a register that the reset does not clear are findings. The enables of the
ten datapath clock gates, which take ``rst`` itself, are reported with the
registers without reset that they clock, for the reason given in the
Specification, section 2.2. Its self-test runs a good and a planted bad case
from ``tests/cases`` and a design it cannot read, which must give the exits
0, 1 and 2.

Not Covered
-----------

* The vector format places a core reset between beats, so no vector case
  starts a reset at a publication edge. The RLS unit bench does, on the
  engine alone, and requires the publication to be made.
* The unit bench does not sample ``pub_valid`` in the cycle after a burst
  that ends in reset, so a ``pub_kill`` that took ``rst`` instead of
  ``rst_timed`` is not caught by it; the reset path check finds that
  endpoint.
* The structural check shows where the reset goes, not that the simulator
  or the layout meets timing on those paths; the sign-off's timing covers the
  ``rst_timed`` paths as ``clk`` paths.

Mends of Release 1.8
====================

Release 1.8 mends the windup of the RLS recursion in a fade, in the shared
RTL, model and specification, and lays out ``veq-lp``, ``veq1`` and ``veqf``
anew. The tests of the mend are listed below, with the one-ring drift test,
which fails before and after it.

.. list-table::
   :header-rows: 1
   :widths: 24 30 23 23

   * - fault
     - test
     - before the mend
     - after the mend
   * - P winds up in a fade and the kernel is lost
     - ``test_adaptation_returns_after_a_long_fade_on_32apsk`` (fades of
       350, 354 and 358 updates) and
       ``test_adaptation_returns_after_a_fade_of_1000_updates`` in
       ``model/tests/test_excitation.py`` (``make model-test``)
     - 4 tests fail
     - 4 tests pass
   * - quiet update changes S, c or w
     - ``test_quiet_symbol_holds_s_c_and_w`` in ``model/tests/test_rls.py``;
       RLS unit bench (``make unit-test``)
     - model test fails; unit bench 1,301, 1,763 and 1,334 failed checks
     - both pass, seeds 1 to 3
   * - one ring at λ = 0.95 lags a drift of phase
     - ``test_one_ring_follows_a_slow_drift`` in
       ``model/tests/test_excitation.py``, a strict expected failure
     - fails
     - fails (listed miss)

Fades
-----

The fade tests drive the beat model with one 32APSK context (rings of 4, 12
and 16 points at 0.25, 0.55 and 0.9 of full scale, a unit kernel) at
λ = 0.99 and DELTA = 0x1000000, through a channel with gain
0.95·(1 - 0.12·a²), AM/PM of 0.15·a² rad, ISI of 0.08 of the symbol before
and noise of 0.01 of full scale. 60 updates of signal come before the fade
and 300 after it. The error of y against the sent centroid must be below 1,000
in each of the first six windows of ten updates after the fade and below 300
after them, every decision of the last 100 updates must be right, and no γ
clamp or SSAT may come up. The model of release 1.7 gives 6,245 to 10,773 in
the first ten updates, rising to about 18,000, with 18 to 27% of the last
decisions right. The mended model gives 205 to 219 and then at most 143. The
fade of 1,000 updates reuses the fade stream of release 1.7 (100 updates
before the fade, 60 after it) and must stay below 100, as it does with 62 and
60. Release 1.7 gave 16,439 and 41% of the decisions right.

The model test of the rule takes main terms on either side of 2\ :sup:`8`
((15, 5), (11, -11), (0, 0) and (-15, 0) quiet, (16, 0), (0, -16), (12, 11)
and (-12, -11) not), with c' at the top and with a re-initialization, and
requires g = 0, k = 0, S and c as they were and w unchanged for the quiet
ones. The RLS unit bench sets the main term of twelve sampled beats to such
values, with MU at the top of u28 for four of them and a re-initialization
before two, which gives 8, 9 and 8 quiet updates with seeds 1, 2 and 3. The
datapath of release 1.7 fails from the first quiet update on, and the mended
one passes. Every vector file of revisions 1 to 3 is unchanged by the mend.
``make model-test`` runs 108 tests that pass and the drift test below as an
expected failure, in about a minute.

Not Covered
-----------

* On one ring the unexcited diagonal entries keep the renormalization held,
  so c stays at the top of u28 and the engine adapts as with λ = 1. The drift
  test turns the phase by 1 rad and lowers the gain to 0.8 over 400 updates
  at λ = 0.95. Every decision stays right and the gain is followed, but the
  error peaks at 19,480 against a bound of 1,000 (an exact RLS at 0.95 stays
  below about 560). The models before and after the mend give the same
  figures, and the test stays in as a strict expected failure. A held
  kernel, its control, decides nearly every symbol wrong at the end.
* Symbols between the quiet bound and the level at which the cubic terms
  round to 0 still leave directions unexcited. A partial fade that keeps the
  symbols above 1/32 is not tested.
* No vector case of the block bench samples a quiet symbol, so the block
  bench and its mutants do not reach the hold. The RLS unit bench does, on
  the engine alone.

Mends of Release 1.9
====================

Release 1.9 mends the loss of the kernel in a fade whose symbols stay above
the quiet bound, in the shared RTL, model and specification, and lays out
``veq-lp``, ``veq1`` and ``veqf`` anew. The tests of the mend are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 23 23

   * - fault
     - test
     - before the mend
     - after the mend
   * - a fade of the signal scaled by 0.06 to 0.18, or of noise alone, loses
       the kernel
     - ``test_adaptation_returns_after_a_weak_fade_on_32apsk`` (14 cases) and
       ``test_adaptation_returns_after_a_scaled_fade_of_350_updates`` (2
       cases) in ``model/tests/test_excitation.py`` (``make model-test``)
     - 16 tests fail
     - 16 tests pass
   * - the level averages, the thresholds, the limit and the held update
     - ``test_symbol_level``, ``test_level_averages``,
       ``test_faded_update_holds_s_c_and_w`` and
       ``test_spare_bytes_of_row_0_carry_the_level_word`` in
       ``model/tests/test_rls.py``; RLS unit bench (``make unit-test``)
     - unit bench 7,754, 7,485 and 5,871 failed checks (seeds 1 to 3)
     - both pass, seeds 1 to 3
   * - the block bench never samples a faded or quiet symbol
     - vector case ``fade_hold``, run after ``+test=contexts_adapt +seed=3``
       at every level
     - 3,255 output errors
     - passes
   * - one ring at λ = 0.95 lags a drift of phase
     - ``test_one_ring_follows_a_slow_drift`` in
       ``model/tests/test_excitation.py``, a strict expected failure
     - fails
     - fails (listed miss)

Weak fades
----------

The fade tests keep the stream of release 1.8 (one 32APSK context with a
unit kernel at λ = 0.99 and DELTA = 0x1000000, the compressing channel, 60
updates of signal before the fade and 300 after it) and its bounds: below
1,000 in each of the first six windows of ten updates after the fade, below
300 after them, every decision of the last 100 updates right, and no γ clamp
or SSAT. The fade carries the signal through the same channel scaled by
0.06, 0.1, 0.15 or 0.18 with the noise unchanged, or noise alone of 0.04,
0.05 or 0.065 in each component, for 320 or 400 updates (seed 43), and the
two tests of 350 updates take the stream of seed 41 scaled by 0.1 and 0.15.
The model of release 1.8 gives 6,318 to 34,674 in the windows after the
fade, with 22% to 58% of the last decisions right. The mended model gives
186 to 272 in the first ten updates and 113 to 121 at the end (run record
"Mends of Release 1.9").

The rule tests take main terms of known level: the level on the axes, on the
diagonal and above the limit of 1023; from a re-initialization F and L start
at the first level; a step to 0.4 of a settled level fades within 8 to 20
updates, exactly when 64·F < L, L stays frozen for 500 faded updates, and the
fade ends exactly when 128·F >= 3·L; a quiet symbol leaves L; a step to 0.55
and a fall of 1 dB in every 100 updates to a fifth hold nothing.

The RLS unit bench reference computes the level word from the
specification, and the bench checks it in the spare bytes of row 0, columns
4 to 7, after every update. Directed sampled symbols, chosen from the level
word that the context is about to read, meet 64·F < L and 128·F < 3·L within
one step of F on either side, with quiet symbols, a kernel write and a
re-initialization in a fade, main terms above the limit, L at the top of
u18, and a decline and a step to 0.55 that must hold nothing. Seeds 1 to 3
give 48 to 56 faded and 74 to 80 held updates. The datapath of release 1.8
fails them, and so do planted faults of the limit, the release threshold, L
on a quiet symbol, a truncated level and 3·L in 19 bits.

``fade_hold`` drives context 3 of 32APSK from the detuned kernel at λ = 0.99:
20 updates of signal, 12 with the signal scaled by 0.1, 3 of symbols of -1
to 1 LSB, 2 of noise alone of 0.05, then 15 of signal. Of its 52 updates 17
are held at two lanes and 19 at one lane. Every vector file of revisions 1
to 3, ``rls_limits`` included, regenerates byte-identical, because no locked
case samples a faded or quiet symbol.

Sign-off Draws of Release 1.9
-----------------------------

The release run of release 1.9 gave 99.8% of lines and 99.3% of branches
at each of ``veq1``, ``veqf`` and ``veq-lp``. The lines that no run reaches
are the saturation of the cycle count since the last publication
(``veq_rls.sv`` line 416), the clamp of c' at the top of u28
(``veq_rls_datapath.sv`` line 507) and the limit of the symbol level at
1023 (line 193), which no input symbol reaches and the RLS unit bench
covers. The quiet and faded holds are reached by ``fade_hold``. The mutant
draws caught 30 of 30 and 18 of 20 (``veq1``), 29 of 30 and 18 of 20
(``veqf``) and 26 of 30 and 16 of 20 (``veq-lp``). The survivors are the
mutations that survived the draws of release 1.8, with the reasons given
for them in the sections of each level: 97 and 98 of ``veq1``,
19, 98 and 99 of ``veqf``, and 1, 16, 18, 26, 92, 93, 103
and 106 of ``veq-lp`` (102 and 105 in release 1.8). Mutant 109 of
``veq-lp`` in release 1.8 (the AHB reset of the crossing) is not in the new
draw.

Not Covered
-----------

* A step that leaves more than 0.46 of the level, and a fall faster than
  about 1.5 dB in 100 updates that stops above half of it, are followed, not
  held. Model trials of such steps recovered with 60 updates of signal
  before them. With 15 updates of signal after a re-initialization, a step to
  0.5 or 0.55 for 400 updates lost the kernel, as in release 1.8. No test
  covers these trials.
* The one-ring drift test fails as in release 1.8.

Mends of Release 1.10
=====================

Release 1.10 mends the loss of the kernel in a slow fade and in noise that
takes the place of the signal at about its level, in the shared RTL, model
and specification, and lays out ``veq-lp``, ``veq1`` and ``veqf`` anew. Each
context now keeps an error average beside its level averages, locks after 16
trusted updates, and holds its updates while the error average is large
against the level (untrusted) or while the input swells above one and a half
times the long level average (Specification, section RLS Engine, Numerical
limits). The tests of the mend are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 23 23

   * - fault
     - test
     - before the mend
     - after the mend
   * - a slow fade to 0.13 to 0.23 of the level loses the kernel
     - ``test_adaptation_returns_after_a_slow_fade_on_32apsk`` (5 cases) in
       ``model/tests/test_excitation.py`` (``make model-test``)
     - 5 tests fail
     - 5 tests pass
   * - noise of 0.3 to 1.0 a component in place of the signal loses the
       kernel
     - ``test_adaptation_returns_after_noise_in_place_of_the_signal`` (7
       cases) in ``model/tests/test_excitation.py``
     - 7 tests fail
     - 7 tests pass
   * - a drift of gain and phase must still be followed
     - ``test_adaptation_follows_a_gain_and_phase_drift_on_32apsk`` (4
       seeds) in ``model/tests/test_excitation.py``
     - 4 pass
     - 3 pass, seed 44 fails (listed miss, strict expected failure)
   * - the error average, the lock, the untrusted and swelled holds, the
       kernel-write clear and the error word
     - 11 rule tests in ``model/tests/test_rls.py``; RLS unit bench
       (``make unit-test``)
     - the rule tests do not run on the model of release 1.9, which has no
       error average; unit bench 5,920, 6,368 and 6,647 failed checks
       (seeds 1 to 3)
     - both pass, seeds 1 to 3
   * - the block bench never samples an untrusted or swelled update
     - vector case ``fade_hold``, run after ``+test=contexts_adapt +seed=3``
       at every level
     - 12,193 output errors (revision 1 bench)
     - passes

Slow fades and noise
--------------------

The tests keep the stream of the fade tests (one 32APSK context at full
scale with a unit kernel, λ = 0.99, DELTA = 0x1000000, the compressing
channel with noise of 0.01, 60 updates of signal before the case and 300
after it). A slow fade scales the signal after the channel by
depth\ :sup:`(k + 1/2)/n` in step k of n steps of 10 updates, holds the
depth for 300 or 350 updates and rises in the same steps: 0.13, 0.18 and
0.23 over 1,000 updates and 0.23 over 2,000. Noise alone has 0.3, 0.4, 0.5
or 1.0 in each component for 320 to 800 updates. Each test bounds the error
of y against the sent centroid in every 20 of the last 100 updates (500 for
the fades, 1,000 for noise) and in the last 20 (300 and 500), wants every
decision of the last 100 updates right and no γ clamp or SSAT. The figures
below are the last 20 updates and the share of right decisions in the last
100, from the committed tests on the models of release 1.9 and of release
1.10.

.. code-block:: text

   case (seed)                 release 1.9            release 1.10
   slow 0.13, 1000, 350 (41)   28,924   50.3%         129   100%
   slow 0.18, 1000, 350 (43)   38,711   30.2%         128   100%
   slow 0.23, 1000, 350 (45)   29,793   50.5%         120   100%
   slow 0.18, 1000, 300 (44)   25,948   50.1%         122   100%
   slow 0.23, 2000, 350 (41)   25,821   49.9%         121   100%
   noise 0.3, 700 (46)         19,406   37.3%         114   100%
   noise 0.4, 800 (42)         14,295   46.6%         117   100%
   noise 0.5, 600 (46)         12,244   50.0%         339   100%
   noise 1.0, 320 (44)          6,831   61.3%         118   100%
   noise 1.0, 400 (43)         13,306   44.7%         281   100%
   noise 1.0, 600 (44)         17,738   34.4%         165   100%
   noise 1.0, 800 (43)          3,177   96.3%         296   100%

Without the swell, the error average alone ended noise of 1.0 for 800
updates at 8,951 with 52% right: three quarters of its updates were
trusted, L followed the noise to twice the signal's level, and the returning
signal stayed faded. Over 198 measured cases of seeds 41 to 46 (depths,
falls and bottoms as above, noise of 0.3 to 1.0 for 320 to 800 updates) no
case lost the kernel on the model of release 1.10. Noise of 0.5 to 0.8 is
partly trusted, a quarter to a half of its updates, and ended at up to
1,195 with every decision right.

The drift test ramps the gain to 0.8 and the phase by 0.5 rad over 400
updates after 60 of signal, and 200 updates follow; it bounds every 20
updates at 5,000 and the last 20 at 500, with every decision of the last
100 right. Release 1.9 passes all four seeds. On release 1.10 the lag
brings 5·E to 1.0 to 1.4 times the bound near the drift's end on six seeds,
and on seed 44 most updates are held until about 200 updates after the drift
stops (3,200 in the last 20, 94% right). The same drift over 800 updates
holds nothing.

Rules
-----

The rule tests take main terms and errors of known level: the error level
on the axes, above the limit and at -2\ :sup:`27`; the lock at 16 trusted
updates and not at 15; the count reset at 8·E = F; the untrusted bound at
5·E = min(F, L/32) on both branches and one below; the L floor before the
lock only; L frozen while untrusted; the kernel-write clear of the error
average alone; the swell of a locked context only; the held update; and the
error word in the spare bytes of row 1.

The RLS unit bench reference computes the error word from the specification
and checks it in the spare bytes of row 1 after every update that is not
discarded. A directed sequence drives three contexts through 42 counted
cases, among them the lock count at 15 and 16, 8·E at and one below F, 5·E
at and one below the bound on both branches, the flag set, held, kept,
cleared and resumed, a_e at 1,023 and above, e at -2\ :sup:`27` and
2\ :sup:`27` - 1, a re-initialization and a kernel write in an untrusted
run, a swell held with L frozen, context switches and back-to-back
updates; generation stops if a case is missed. Nine planted faults (the
bound at > for >=, lock at 15, the floor after lock, the byte order, 8·E <=
F, the bound on F alone, no hold, no limit of a\ :sub:`e`, L moving while
untrusted) each fail every seed, and the RTL without the swell fails 251 to
332 checks a seed.

``fade_hold`` now runs 104 updates of context 3: 20 of signal, in which the
context locks, the fade of release 1.9, 14 updates of noise of 0.3 a
component (about the signal's level, held as untrusted), 10 of signal, 12 of
noise of 1.0 (held as swelled) and 16 of signal; each hold must end in the
signal after it. Every other vector file of revisions 1 to 3, ``rls_limits``
included, regenerates byte-identical: no locked case locks a context and
then meets the untrusted bound or a swell.

Sign-off Draws of Release 1.10
------------------------------

The release run of release 1.10 gave 99.8% of lines at each of ``veq1``,
``veqf`` and ``veq-lp``, and 99.4%, 99.2% and 99.2% of branches. The mutant
draws caught 30 of 30 and 18 of 20 (``veq1``), 29 of 30 and 18 of 20
(``veqf``) and 26 of 30 and 16 of 20 (``veq-lp``). The survivors are those
of release 1.9, with the reasons given for them in the sections of each
level: 97 and 98 of ``veq1``, 19, 98 and 99 of ``veqf``, and 1, 16, 18, 26,
92, 93, 103 and 106 of ``veq-lp``. The draws of ``veq1`` and ``veqf`` took one
mutant of the error average each, ``trust_e[5]`` stuck at 0 in the bound
5·E, and ``fade_hold`` caught both; the draw of ``veq-lp`` took none. The rtl check rests 461 of 23,372 (``veq1``), 538 of 28,246
(``veqf``) and 564 of 28,364 (``veq-lp``) compare points on random cycles.

Not Covered
-----------

* The drift test of seed 44 fails on release 1.10 (above).
* Noise of about one to one and a half times the signal's level is partly
  trusted, and L can rise with it (to 1.37 times in one trial).
* A lasting change of the input's level beyond the fade or swell bounds, or
  of its shape beyond what the error bound lets through, is held until the
  level returns or software re-initializes the context.
* A context that has not locked: see Mends of Release 1.12.
* The one-ring drift test fails as in release 1.8.

Mends of Release 1.12
=====================

Release 1.12 mends the loss of the kernel in a context that meets noise, or a
fade, before it has locked: after a core reset, a re-initialization or a
kernel write, and while it acquires slowly. From the second update after a
re-initialization or a kernel write on, the next update of a context that is
not locked is untrusted while 9·E >= 2·F. Such an update keeps w and adapts S
and c, and a kernel write starts E at a quarter of F (Specification, section
RLS Engine, Update start and Numerical limits). The tests of the mend are
listed below. "Before the mend" is the model, RTL or bench of release 1.11.

.. list-table::
   :header-rows: 1
   :widths: 24 30 23 23

   * - fault
     - test
     - before the mend
     - after the mend
   * - noise of 0.3 to 0.5 a component 15 updates after the core reset
       loses the kernel
     - ``test_noise_after_the_core_reset_keeps_the_kernel`` (6 cases) in
       ``model/tests/test_excitation.py`` (``make model-test``)
     - 5 fail, 1 passes (0.3 on seed 41)
     - 5 pass, 1 listed miss (0.5 on seed 45)
   * - a re-initialization 3 to 20 updates into the noise, after the lock,
       loses the kernel
     - ``test_noise_with_a_reinitialization_keeps_the_kernel`` (6)
     - 5 fail, 1 passes (20 updates in, seed 43)
     - 5 pass, 1 listed miss (0.5 on seed 45)
   * - a kernel write in the noise loses the kernel
     - ``test_noise_with_a_write_of_the_first_kernel_keeps_the_kernel`` (5)
       and ``..._of_the_read_kernel_...`` (6)
     - 5 fail; 5 fail, 1 passes (seed 45)
     - 4 pass, 1 listed miss (seed 44); 6 pass
   * - a stream that has not locked after 60 updates loses the kernel in
       noise or in a fall to 0.18
     - ``test_a_slow_acquisition_keeps_the_kernel`` (seeds 60 and 65)
     - 4 fail
     - 3 pass, 1 listed miss (the fall on seed 65)
   * - noise of 0.6 and 0.8 after the core reset loses the kernel or locks
       the context on it
     - ``test_loud_noise_after_the_core_reset_keeps_the_kernel`` (5)
     - 5 fail
     - 5 listed misses (below)
   * - the bound, age, the kernel write's E = F/4 and an untrusted update
       before the lock that keeps w and adapts S and c
     - 3 rule tests in ``model/tests/test_rls.py``, and the error word test
       with age; RLS unit bench (``make unit-test``)
     - the rule tests do not run on the model of release 1.11, which has no
       age and no keeping of w (the module fails to import)
     - pass; unit bench seeds 1 to 3 pass
   * - the block bench never samples an update that keeps w
     - vector case ``fade_hold`` with a re-initialization, 14 updates of
       noise of 0.3 and 24 of signal after its earlier segments
     - 5,174 output errors (revision 1 bench on the RTL of release 1.11)
     - passes (revision 1 bench)
   * - the adaptation of the other tests must stay as it was
     - every other model test; every other vector case
     - pass
     - pass, but for three listed misses of seed 46 (below); every other
       vector file, the locked cases among them, regenerates byte-identical

The cases keep the stream of the fade tests (one 32APSK context at full
scale, unit kernel, λ = 0.99, DELTA = 0x1000000, the compressing channel
with noise of 0.01) and end with 300 updates of signal, in which every
decision of the last 100 updates must be right, the error of the last 20
below 500 and that of each window of 20 before below 1,000. The noise lasts
600 to 800 updates. The parameters were written before the mended model ran
them; the cases that failed on it stay in as listed misses.

The RLS unit bench's reference computes the new rule from the specification.
The first RTL of the mend summed 9·E in 16 bits, which overflows for E
above 7,281; the unit bench failed 11,227 checks on seed 1 with it, and
passes seeds 1 to 3 with the 17-bit sum. Its level director's contexts have
random kernels and errors at the limit of a\ :sub:`e`, so they are untrusted
before the lock in nearly every update; the director's scripts still reach
every counted case because L follows the level in such updates.

``fade_hold`` now ends with a re-initialization of context 3, 3 updates of
signal, 14 of noise of 0.3 a component and 24 of signal. Of the 14 noise
updates 5 keep w (the others are under the bound with the detuned kernel of
the case), and the context locks again in the signal after them. The
generator checks, for every update, that the model's hold and its keeping of
w follow the rule. The case's other segments and every other vector file
are unchanged.

Probe of the bound
------------------

``tests/probes/prelock_bound.py`` runs the model and prints the share of
E / F at or above the bound for a kept main tap of 1.0 (updates 16 to 300,
seeds 41 to 46), and how many of 12 streams (seeds 41 to 52) keep a usable
kernel after 700 updates of noise: (a) after the core reset, (b) with a
re-initialization 5 updates into it, (c) with a write of the first kernel 8
updates into it. Its output on release 1.12:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - input
     - E / F median
     - at or above 2/9
     - kept (a, b, c)
     - lost (a, b, c)
   * - signal
     - 0.191
     - 4.6%
     -
     -
   * - noise of 0.3
     - 0.337
     - 99.4%
     - 12, 12, 12
     - 0, 0, 0
   * - noise of 0.4
     - 0.261
     - 83.4%
     - 11, 12, 9
     - 1, 0, 3
   * - noise of 0.5
     - 0.246
     - 75.2%
     - 3, 2, 0
     - 5, 6, 8
   * - noise of 0.6
     - 0.259
     - 83.3%
     - 2 (a)
     - 4 (a)
   * - noise of 0.8
     - 0.334
     - 98.8%
     - 0 (a)
     - 6 (a)

"Lost" is fewer than 95% of the last 100 decisions right; the streams
neither kept nor lost decide nearly every symbol right with a larger error.

Not Covered
-----------

* Noise of 0.5 a component and louder before the lock (table above): the
  share of its updates under the bound is enough to move the kernel over
  700 updates, and at 0.8 the context can lock on the noise, with L following
  it up, since the swell holds only a locked context. Listed misses: a, b at
  0.5 on seed 45, the five loud-noise cases.
* A write of the first kernel in noise of 0.4 lost the kernel on seed 44
  (listed miss) and on 3 of 12 probe streams; a fall to 0.18 on the slow
  stream of seed 65 lost it (listed miss).
* Seed 46 acquires more slowly: its first updates have E / F above 2/9, so
  the bound keeps its kernel there, and it locks in update 57 instead of 31.
  The noise tests at 0.3 and 0.5 and the drift test of that seed ask for an
  error below 500 in updates 50 to 60 and now fail there (about 1,070):
  listed misses. Of seeds 41 to 110 of the same stream (400 updates of
  signal from the core reset, a trial outside the tests), the context of
  seed 68 no longer acquires (40% of decisions right at the end) and that of
  seed 50 now does; seeds 64 and 85 do not acquire, as before, and the
  others decide every symbol right at the end, as before.
* The block bench samples the rule only in the last segments of
  ``fade_hold``; the RLS unit bench covers the bound at the bit level.
* The items of release 1.10 above stay as they were.

Sign-off Draws of Release 1.12
------------------------------

The release run of release 1.12 gave 99.8% of lines at ``veq1`` and
``veq-lp`` and 99.5% at ``veqf``, and 99.2%, 98.8% and 99.2% of branches.
The speed patch of ``veqf`` keeps an arm for a sigma operation issued by the
sequencer, which never comes, so that its select equals the shared one for
every input; its four lines and two branches are the difference. The mutant
draws caught 30 of 30 and 18 of 20 (``veq1``), 29 of 30 and 18 of 20
(``veqf``) and 26 of 30 and 15 of 20 (``veq-lp``). The survivors are those of
release 1.11 under the same or shifted numbers: 97 and 98 of ``veq1``; 19,
98 and 99 of ``veqf``; 1, 16, 18, 26, 91 (92 before), 92 (93 before), 103
and 106 of ``veq-lp``. The draw of ``veq-lp`` took one new mutant that
survives, 107, which saturates the age of the error word at 2 instead of 3.
Since the age is only tested against 0, the change shows only in a spare
byte of the matrix, which no port reads; the RLS unit bench, which checks the
error word after every update, fails 188 checks with it on seed 1 (the
mutation applied to a copy of ``rtl/``, run by hand). The rtl check rests
459 of 23,381 (``veq1``), 540 of 28,255 (``veqf``) and 591 of 28,383
(``veq-lp``) compare points on random cycles. On ``veq-lp`` it reported 58
differences in its 64 random runs, first in registers with no reset before
they had loaded (README, section Closed and open; ``signoff/pending``);
run alone afterwards on the same layout it passed with no difference, and
the own equivalence proof of the routed netlist (``make equiv-lp``) passed
on the same layout.
