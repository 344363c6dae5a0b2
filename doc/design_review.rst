.. ---------------------------------------------------------------------------
.. design_review.rst : review findings of the veq plan
.. ---------------------------------------------------------------------------

==========================
Rangeley-VEQ Design Review
==========================

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the architecture description.
Rows A1 to A4 come from a second reading of it, and later architecture changes
get the same review. Rows D1 to D4 come from the same review of the plan of
the one-lane derivative ``veq1``, before its design work, and rows F1 to F5
from that of the plan of the fast grade ``veqf``, before its design work.

Every finding below was shown with a failing case and is fixed in the
Rangeley-VEQ Specification, whose sections are cited, or for D4 in the
Rangeley-VEQ Integration Guide.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1, RLS regressor
     - With y = w\ :sup:`T` φ and the regressor taken as φ, a one-term case
       (φ = j, d = j, w = 0) moves w towards -1. Over APSK points the step
       averages to zero, so the kernel does not converge, and a model written
       from the same equations still matches the RTL.
     - high
     - Regressor u = conj(φ), stated with the update equations
       (section 7.1).
     - model test of a known channel converging from a zero kernel, and
       ``contexts_adapt`` against the model
   * - R2, reset of the gated pipeline
     - Beats are dropped in reset, so the registered TVALID stays 0, the
       clock gates stay closed and the synchronous reset never reaches S1 to
       S21. After release, stale beats and a stale frame-start bit leave the
       pipeline and swap a cleared kernel in mid-frame.
     - high
     - Datapath clock gates forced open while the core reset is asserted
       (section 2.2).
     - ``core_reset`` with a frame start in flight, and the four-state
       simulation of the control outputs after reset
   * - R3, crossing across separate resets
     - With a toggle handshake, a core reset alone clears ``ack`` and the
       core repeats the last write, such as a write of MU or a
       re-initialization. An AHB reset alone clears ``req`` and the core
       performs an access that no master made. A read caught by the core
       reset ends OKAY with stale data.
     - high
     - Four-phase handshake, each reset seen by the other domain through
       ``core_fresh`` and ``ahb_seen``, ERROR while the core reset is seen,
       held address and data not reset (section 2.4).
     - ``core_reset`` and ``ahb_reset``, each with an access in flight and an
       access in the first cycle after the reset ends
   * - R4, working kernel precision and ownership
     - Restoring w from the 14-bit kernel memory at each context switch
       loses any increment below half a 14-bit LSB when contexts alternate
       per frame. An AHB kernel write or re-initialization of the working
       context is overwritten at the next publication, and after reset the
       first context never restores its initial kernel.
     - high
     - Low 14 bits of w in the spare byte of the matrix words. Working
       context and publication register invalid after reset, and invalidated
       by a kernel write or re-initialization (sections 7.7 and 7.8).
     - ``contexts_adapt``, and ``ahb_traffic`` with kernel writes and
       re-initializations of the working context
   * - R5, lost sample
     - With U = 192 the interval has no margin. An AHB centroid write that
       wins the sampled read, a γ below its floor, or a re-initialization pass
       skips an update, and the interval becomes 384 cycles.
     - high
     - Sample read ahead of the AHB, γ clamped and counted, re-initialization
       folded into the next update, PUB_MAX_INTERVAL kept (sections 7.5, 7.9
       and 8.3).
     - ``workload`` with centroid writes and a re-initialization during
       traffic, printing ``update_interval_cycles`` from PUB_MAX_INTERVAL
   * - R6, latency and window
     - S0 to S19 are 20 registers, so the latency is 20, not 19. Lane 1 of
       beat m needs the cubic term of beat m+1, which was finished one stage
       late, and the stage table gave 21.
     - high
     - Basis unit at S7 to S9, window at S10, latency of 20 enabled cycles
       with no reserve (section 3).
     - ``latency_cycles`` printed by every run under random idle patterns,
       held to 20 by the limits
   * - R7, centroid read across idle cycles
     - The SRAM output is not held. An idle cycle after the sampled read,
       followed by an AHB write or by the model's unknown output with the
       enable low, gives a wrong d.
     - medium
     - Read data captured in the cycle after each read, whatever the enable
       (S21, section 3.1).
     - ``ahb_traffic`` with centroid writes in idle gaps right after sampled
       beats
   * - R8, RLS schedule
     - The γ phase needs the c·s product, the add and the c/γ product around
       the reciprocal, a radix-2 divider needs 28 cycles, and the first read
       and last write-back were left out. The total is 170 to 184 cycles,
       not 158.
     - medium
     - Radix-4 divider, latencies in the schedule, 170 cycles planned, U
       fixed at 192 (section 7.6).
     - ``update_interval_cycles`` of ``workload``, and the engine's measured
       cycle count in section 7.6
   * - R9, macro stack
     - Centroid tables (42.0 um) in both lane bands and a matrix bank
       (33.6 um) in one column need 117.6 um plus halos, about the whole
       height that 62% and 3:2 give.
     - medium
     - Matrix banks west of the table columns (section 9.3).
     - floorplan check of macro positions, overlaps, halos, utilization and
       outline ratio
   * - R10, middle band
     - At the estimated cell area the engine and its banks fill the east
       half of a third-height band at about 100% before channels and hold
       buffers.
     - medium
     - Bands sized from the cell budget (31%, 38% and 31% of the height),
       engine over the band's east three quarters, coefficient registers in
       strips under the tap arrays (section 9.2).
     - placement run with the local density and congestion map of the middle
       band
   * - R11, centroid table pins
     - Two tables side by side in N orientation put the eastern table's pins
       against the western table's blocked back.
     - medium
     - Western table FN and eastern table N, one shared channel for the 150
       pins and their hold buffers (section 9.3).
     - floorplan check of macro orientation, and a routed run with no router
       violation at the tables
   * - A1, fetch and idle cycles
     - The engine publishes when a beat is in S10. If the publication
       register loaded on any clock edge, an idle cycle before a frame-start
       beat ten beats later would change which kernel its fetch takes.
     - high
     - Publication only on the enabled edge at which beat j+192 leaves S10,
       so beat f sees sample j exactly when f >= j+203. Fixed in the
       specification (section 6.3).
     - model test and ``short_frames``
   * - A2, reset of one domain
     - With a toggle handshake, an AHB reset clears the toggle and the core
       sees a false request. A short core reset clears the core half only,
       and the last write is repeated.
     - high
     - Four-phase level handshake with the ``core_fresh`` and ``ahb_seen``
       reset handshake. Fixed in the specification (section 2.4).
     - AHB unit bench, ``core_reset`` and ``ahb_reset``
   * - A3, update against a software kernel
     - A running RLS update publishes over a kernel that software has just
       written to the same context.
     - high
     - A kernel write or re-initialization of context X during an update of
       X discards that update's publication and invalidates the working
       context. Fixed in the specification (section 7.7). A write shown in
       the publication cycle itself also discards the due update.
     - model tests, RLS unit bench, ``ahb_traffic`` and
       ``discard_followup``
   * - A4, core reset in the S phase
     - A core reset during the S phase leaves a partly written matrix, which
       the next update of that context uses again.
     - high
     - The core reset sets the re-initialization flag of all eight contexts.
       Fixed in the specification (sections 2.2 and 7.7).
     - model test and ``core_reset``
   * - D1, window at one lane
     - The plan held the window as beats m-1 to m+1, which at one lane holds
       only x[n-1] to x[n+1]. With an impulse at x[n0] and only the x[n+2]
       coefficient set, y[n0-2] must be 1, and a three-beat window gives 0.
       Taking x[n+2] from the basis output instead needs a 21st stage. A
       model with the same beat window would agree with the faulty RTL.
     - high
     - Window defined in symbols. At one lane the linear terms span beats
       m+2 to m-2, x[n+2] is taken from the S8 register and the latency
       stays 20 (sections 3.4 and 14.4). The released RTL and model already
       worked this way, so only the plan text was wrong.
     - model test at one lane (``model/tests/test_one_lane.py``), an impulse
       through each of the eight terms against the symbol equation, and the
       ``veq1`` bench runs against the model (``veq1/design.json``)
   * - D2, source of revision 2
     - ``rtl/`` holds revision 1, and revision 2 exists only as patches
       applied to a copy. A ``veq1`` top over ``rtl/`` reads ID 0x56455101
       and lacks the OSAT flags, and sign-off still passes, because bench,
       model and proof read the same sources. Patching ``rtl/`` instead
       changes the rebuild of release 1.0.
     - high
     - ``veq1`` is built from the patched copy, and its model, bench, proof
       and sign-off read that copy. ``rtl/`` and ``eco/r2`` stay as they are,
       and the layout scripts of releases 1.0 and 1.1 take the level as a
       variable with their routed DEFs unchanged (section 14.1).
     - ID and OSAT0 checks of the ``veq1`` bench, and the byte-identical
       rebuild of the release 1.0 and ECO routed DEFs, with SHA-256 compared
       in the run record of release 1.2
   * - D3, output TUSER positions
     - The plan gave the context at [14:12] and the frame start at [15],
       which do not exist on the 10-bit one-lane port.
     - low
     - Positions stated in terms of LANES (L), context at [6L+2:6L] and
       frame start at [6L+3], so [8:6] and [9] at one lane (section 14.2,
       and the Rangeley-VEQ Interface, section 2).
     - one-lane bench runs, which compare TUSER with the model, and the
       port table of the Interface at both sizes
   * - D4, lane count unreadable
     - ``veq`` and ``veq1`` both read ID 0x56455102, so a driver shared by
       both SoC variants cannot tell them apart.
     - low
     - The integration notes state that software takes the lane count from
       the SoC's description. A lane-count field is left to a later revision
       of both blocks (section 14.3).
     - Rangeley-VEQ Integration Guide, section 10
   * - F1, register inside an RLS loop
     - The divider is a radix-4 recurrence of about 14 iterations, and σ adds
       one product a cycle into one sum. A register inside either loop
       doubles every pass. The divider then takes 14 to 15 more cycles, so
       with one added multiplier stage an update needs 170 + 8 + 15 = 193
       cycles, and a staged accumulate adds about 80. Each update starts
       later than the one before, and after about 45 periods the kernel
       published at its fixed edge is not the finished one. Publications keep
       their edges, so the testbench still reads an interval of 192.
     - high
     - No register inside a recurrence. The divider keeps one iteration a
       cycle, and the accumulate add stays within one cycle or σ
       interleaves two rows on two accumulators. At most two multiplier
       stages are added within the 22 spare cycles, and the engine asserts
       that it is idle at every sample (section 15.5).
     - RLS unit test ``tests/unit/rls_sustained``, sustained traffic
       through at least 50 publications against the idle assertion, with
       the cycle count of one update given in its run record, and the idle
       assertion that the RLS engine has carried since revision 1
   * - F2, output port budget
     - The period less the output delay left about 340 ps for the clock
       insertion, the port buffer and the wire. The setup uncertainty, the
       5% derate and about 40 ps of clock-to-output leave about 260 ps. With
       250 ps of insertion at the output strip and 50 ps of buffer and wire,
       every ``m_axis`` output arrives at about 357 ps and misses by about
       42 ps.
     - medium
     - The budget of about 200 ps of insertion at the output strip was
       withdrawn, because its premise was wrong. Port delays count from the
       mean clock arrival at the registers, and the SoC delivers ``clk``
       early by the insertion delay, so an output path has 666.6 - 330 -
       22 ps less the derates from that mean. The insertion is a figure for
       the SoC, and the case does not fail (section 15.2).
     - port timing of ``m_axis_*`` at SS in every sign-off run of ``veqf``,
       and the sign-off's bound of 33.3 ps on the registers at ports against
       the mean, which the clock check (``make check-clocks-veqf``) also
       holds. The clock check reports the insertion at the output registers
       as a figure.
   * - F3, outline and die slot
     - An outline fixed from the first synthesis, before any register is
       added for speed, rises above 62% once they are added. The 22,600 um²
       slot holds at most about 10,580 um² of standard cells at scan area,
       only about 5% more than ``veq``.
     - medium
     - Provisional outline for the first layouts, outline fixed at the RTL
       freeze of ``veqf``, and every synthesis held to the standard-cell area
       that fits (section 15.6).
     - synthesis records giving the standard-cell area at scan area, the
       floorplan check at 62% within one point, and the die goal of the
       locked limits
   * - F4, comparison of a changed schedule
     - With an added stage the RLS engine gives c·s, the γ clamp, the clamp
       count, the SSAT flag and the matrix write-backs some cycles later than
       revision 2. A cycle-by-cycle comparison at its ports then fails on a
       correct design.
     - medium
     - A module whose internal schedule changes is compared at the points
       that the model fixes, the published kernel at every publication and
       the matrix, scale, spare bytes and status counts after every update
       (section 15.4).
     - comparison of each changed module with its revision 2 version at
       those points
   * - F5, paths that must change
     - Every path within 75 ps of the worst was to lose 11%. The period is
       74 ps shorter and no other term changes, so a path must lose 74 ps
       less its slack at ``veq``. That is about 40 ps on the worst path, and
       a path at +100 ps already meets 666.6 ps.
     - low
     - A path loses its shortfall, and the first layout lists the endpoints
       with a shortfall by unit and stage (section 15.3).
     - record of the first layout at 666.6 ps, run record "Layout of the
       Fast Grade veqf", listing the endpoints with a shortfall by unit and
       stage

The rows of the fast grade stand as follows after the first layout and
sign-off veqf-1 (run record "Layout of the Fast Grade veqf"). The first
layout left no endpoint with a shortfall, so no unit changed, no stage was
added to the RLS engine and no module needed the comparison of F4. The RLS
unit test passed with 64 publications a seed, 164 cycles an update and at
least 27 idle cycles before each sample (F1). The outline of the first
layout holds 10,220.6 um² of standard cells at scan area at 61.75% (F3). The
``m_axis`` outputs meet the SoC's output delay with +79.9 ps at SS. The clock
check found 245.4 ps of insertion at the output registers, at the late edge,
against the 200 ps budget of F2. That budget counted the insertion against the
output delay, which the ports' convention does not, so it was withdrawn for a
wrong premise and not for a miss of the layout. Midway between early and late arrival the output registers lie within
3.3 ps of the register mean, and F2 is closed (run record "veqf: Output
Register Budget Withdrawn").

Spare cells and revision 3
==========================

The plan of the spare cell base ``veq-r2s`` and of revision 3 as a metal-only
ECO got the same review before its design work. Its rows S1 to S5 are listed
below, each with the section of the Rangeley-VEQ Specification that fixes it.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1, GCLAMP on the wrong clock
     - The spare registers took the nearest leaf net and the ECO the nearest
       spare. A cluster among the lane registers is then clocked from a clock
       gate opened by TVALID, so a γ clamp or a clear of the flag in a cycle
       without an input beat is never sampled. A cluster in the AHB region
       runs on ``hclk``, which catches a one-cycle pulse from ``clk`` only
       about 30% of the time across a crossing with no synchronizer.
     - high
     - The spare registers of ``clk`` clusters take the ungated ``clk`` and
       never a gate's output. The ECO builds a register only from a spare on
       that register's own clock, and the RTL clocks GCLAMP from the ungated
       ``clk`` (section 16.4).
     - bench cases with a clamp and a clear in cycles without an input beat
       on the RTL and the ``veq-r3`` netlist, and the equivalence proof of
       the ``veq-r3`` netlist (release 1.5). In release 1.4 the clock rule of
       ``make check-spares-r2s``, which the planted clock-gate case of
       ``make check-spares-r2s-bad`` must fail.
   * - S2, spare registers and full scan
     - About 96 spare registers on no chain break full scan. Splicing a used
       register into a chain in the metal ECO makes new links between leaf
       nets up to 30 ps apart, which fail hold at FF, and no hold buffer can
       be added in metal. The nearest chain may also be on ``hclk``.
     - medium
     - Every spare register is stitched into a chain of its own clock in the
       spare base, with SE on the scan enable and the hold buffers placed
       there. The ECO rewires only D and the functional output
       (section 16.4).
     - scan shift through every chain of both databases (``make
       scan-shift-r2s`` for release 1.4), the chain rule of ``make
       check-spares-r2s``, and hold at FF in shift in both sign-offs
   * - S3, metal-only against what
     - The spare base was rebuilt by ``make`` and released with nothing, so
       revision 3 would be metal-only against no released base, and a later
       change of the spare stage would move the base of ``veq-r3`` with its
       frozen check still passing.
     - medium
     - The spare base is release 1.4 with its own hand-off set and is rebuilt
       byte-identical from then on. ``veq-r3`` is release 1.5 and metal-only
       against release 1.4 (section 16.1).
     - SHA-256 of the routed DEF of release 1.4 in every later release
       record, the base layers of the ``veq-r3`` GDS against those of release
       1.4, and the frozen check of ``veq-r3``
   * - S4, reach of a cluster
     - The reach of 14 um was the straight-line half diagonal of a grid cell.
       Routed it is about 19.5 um, and registers beside the 42 um centroid
       table columns lie 17 to 22 um further.
     - low
     - A reach of about 20 um of routed wire, and further clusters beside the
       table columns and the bank pairs (section 16.3).
     - distance from each register to its nearest cluster in ``veq-r2s``, in
       the spare stage log and ``make check-spares-r2s``, and the routed
       length of every ECO net of ``veq-r3`` (release 1.5)
   * - S5, shift period
     - The budgets had both databases close at 740.7 ps in both modes, while
       shift is timed at 10 ns.
     - low
     - func at 740.7 ps and shift at 10 ns (section 16.6).
     - clock periods of both sign-off configurations against the constraints
       of each mode

Release 1.4 covers the rows as far as they concern the spare base. Every
spare register of ``veq-r2s`` is clocked from the ungated tree of its
cluster's clock and lies on a chain of that clock, which the clock and chain
rules of ``make check-spares-r2s`` check, and scan shift runs through its 16
chains (S1, S2). Its 110 spare registers added 140 hold buffers on the new
chain links, and sign-off r2s-1 gives +9.4 ps of hold at FF. The median
register lies 9.5 um from its nearest cluster and the farthest 23.3 um (S4).
Sign-off r2s-1 times func at 740.7 ps and shift at 10 ns (S5). The bench
cases and the proof of S1, the routed length of the ECO nets of S4, and the
base-layer comparison and frozen check of S3 need the ``veq-r3`` netlist and
wait for release 1.5, whose record is the first to give the SHA-256 of the
routed DEF of release 1.4.

Release 1.5 covers the rows as far as they concern revision 3. The RTL keeps
GCLAMP on the ungated ``clk``, and the metal stage built its two registers
from spare registers of clusters 35 and 43, which are on the ungated ``clk``
(S1). The equivalence proof of the routed ``veq-r3`` netlist with the revision
3 RTL ended equivalent (``make equiv-r3`` on the layout of the metal stage).
The bench of revision 3 holds the cases of S1, a clamp in a gap of 160 idle
cycles and clears by writes in idle gaps, and sign-off r3-1 ran it on the RTL
(16 of 16 items) and on the synthesized and routed netlists (24 of 24). The base layers of the ``veq-r3``
GDS equal those of release 1.4 in ``make check-base-r3``, which compares
280,936 placed instances of 171 cells and the shapes of the top cell, and
which fails on a filler cell moved by 54 nm (``make check-base-r3-bad``). The
frozen check of ``veq-r3`` (``make frozen-r3``) passed with the base layers,
pins and outline unchanged, no cell added, removed, moved or resized and 35
nets rerouted (S3). The release 1.5 record gives the SHA-256 of the routed
DEFs of releases 1.4 and 1.5, both rebuilt byte-identical from clean
checkouts. The metal stage reports the routed length
of each of the 35 changed nets. The longest, 77.2 um, is the active-high core
reset net, which gained one load, and the longest new net is
``eco_r3_status_n`` at 39.4 um (S4). Scan shift runs through the 16 chains
and 9,142 flops of ``veq-r3`` (S2). Sign-off r3-1 gives +9.4 ps of hold at
FF, as release 1.4, and times func at 740.7 ps and shift at 10 ns, with
+6,700.6 ps of shift setup at SS (S2, S5).

Low-power build veq-lp
======================

The plan of the low-power build ``veq-lp``, revision 3 with a clock gate on
each of the 13 SRAM clock pins, was reviewed once before its design work by
one reviewer who had no part in it and was given the requirements and the
plan. Its rows L1 to L4 are listed below, each fixed in section 18 of the
Rangeley-VEQ Specification, whose subsections are cited.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - L1, gate enable timing
     - A gate beside its macro is clocked earlier than the macro pin by its
       own delay, and its setup at SS is longer than the macro's 50 ps. The
       plan judged the gate enables by the slack at the SRAM enable inputs,
       which overstates the slack at the gate by that delay and the
       difference of the setups and can hide a negative slack. The worst case
       is a centroid table, whose read enable carries the beat enable, the
       hardest-timed net of the block, through the AHB grant. The latency of
       20 has no reserve, so a late enable could not be given a register.
     - high
     - A gate's enable must be 1 in every cycle in which its pin's enable is
       1 and may be 1 in more cycles (section 18.1). A centroid table's gate
       takes the table select of S19 or a pending AHB access, without the
       beat enable. The slack of each of the 13 gate enables is derived from
       the paths of release 1.5 before the RTL change and listed with the
       chosen enable, and the layout sizes each gate to
       ``ICGx8DC_ASAP7_75t_R`` (section 18.6).
     - the table of derived slacks in section 18.6 (``make
       gate-slack-lp``, derived once at ``8d4f83e``), and the slack check
       of every sign-off run of
       ``veq-lp``, in which the gates' enable pins are timed at SS with all
       other endpoints
   * - L2, netlist check too strict
     - A check that requires the gate's enable to be the very net of the
       pin's enable fails a correct netlist once a hold buffer sits on
       ``ce_in``, a repair buffer on the shared enable net or a clock buffer
       between gate and macro. Keeping such a check passing would bar hold
       repair at the 13 enable pins.
     - medium
     - The requirement is that the pin's enable implies the gate's enable
       (section 18.1). The check traces each macro clock pin back through
       buffers and inverters to its gate and proves the implication over the
       registers, macros and ports that both enables read, through any cells
       on either net.
     - ``make check-gate-enables-lp`` on the routed netlist of ``veq-lp``,
       and ``make check-gate-enables-lp-planted``, whose netlist gives the
       kernel memory's gate the enable of another gate and must fail at that
       pin alone
   * - L3, insertion delay
     - The SoC delivers ``clk`` early by the block's register mean
       (section 10). A new tree with 13 gated branches and the spare
       registers of the spare stage lands at another mean, and the frozen
       check holds only the ports, pins, pin order and outline. An SoC that
       takes ``veq-lp`` in place of release 1.5 without rebalancing loses the
       difference at the ``m_axis`` outputs and in hold at the S0 inputs.
     - medium
     - The register means of ``clk`` and ``hclk`` of ``veq-lp`` must stay
       within 10 ps of those of release 1.5 (``clk`` at 226.7 ps at SS) at
       SS, TT and FF, and the clock check fails beyond that (section 18.7).
       The integration notes give both databases' means.
     - ``make check-clocks-lp`` against the register means of release 1.5
       in ``tests/cases/reference/veq-r3-clock-means.txt``, and ``make
       check-clocks-lp-planted``
   * - L4, energy of a clock pin
     - Two edges of 1.345 pJ in each cycle at 1.35 GHz give 3.63 mW a pin
       and 47.2 mW for the 13 pins. The plan instead spread the 48.4 mW of
       the views over the pins, about 3.7 mW each, so its saving rested on two
       figures that disagree. The expected total of about 58 mW and the goal
       of 72 mW still held.
     - low
     - One per-pin figure from the views, 3.632 mW, with the rest of the
       views' power given as leakage and data pins (section 18.3). The
       expected power is derived from it and the duty measured on the RTL
       (sections 18.4 and 18.5).
     - the duty table of section 18.4 (``make duty-lp``) and the expected
       power of section 18.5, derived from it and the power of the release
       1.5 sign-off run at ``8d4f83e``, beside the power figure of the
       sign-off run of ``veq-lp``
