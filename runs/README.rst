.. ---------------------------------------------------------------------------
.. README.rst : table of the runs of veq
.. ---------------------------------------------------------------------------

Runs
====

Each run below was made on the full design at ``LANES = 2``, except the
one-lane synthesis of the ``lanes-1`` record and the runs of ``veq1``, the
one-lane derivative. Slack is at SS for setup and at
FF for hold, with 5% derates. Synthesis figures are synthesis's own
estimate of the built layout, which adds wires, the clock tree and port buffers
to the netlist's timing. Placement figures come from the flow's timing after
placement repair with ideal clocks. Routed figures come from the sign-off
command's timing on extracted parasitics where a sign-off run exists, and from
the flow's final report otherwise. Overflow is that of global routing and router
DRC is the detailed router's own count. Area is the standard-cell area without
fill and taps. The log lines behind the synthesis figures are quoted in the log
excerpts of ``tools/``.

========================= ============ ========= ======== ======== ======== ======== ========== ===============
run                       stage        WNS (ps)  TNS (ps) hold     overflow router   area (um2) record
                                                          (ps)              DRC
========================= ============ ========= ======== ======== ======== ======== ========== ===============
synthesis 1               synthesis    -116      n/a      n/a      n/a      n/a      11,951     synthesis-timing
synthesis 2               synthesis    -29       n/a      n/a      n/a      n/a      11,943     synthesis-timing
synthesis 3               synthesis    -32       n/a      n/a      n/a      n/a      12,005     synthesis-timing
placement 1               placement    +9.0      0        n/a      0        n/a      n/a        placement-first
route 1                   routed       +22.5     0        +15.5    0        6        11,211     layout-fixes
route 2                   routed       +28.8     0        +17.7    0        0        11,194     layout-fixes
sign-off 1 (whole)        sign-off     +28.1     0        +17.7    0        0        11,245     signoff-1
clock tree variants       routed       see rec.  0        see rec. 0        0        n/a        clock-skew
route 3                   routed       +23.8     0        +18.2    0        0        n/a        signoff-1
route 4 (denser grid)     routed       +18.9     0        +15.9    0        0        n/a        ir-drop
sign-off 2 (whole)        sign-off     +24.8     0        +15.4    0        0        11,165     signoff-2
synthesis LANES = 1       synthesis    -1        n/a      n/a      n/a      n/a      8,754      lanes-1
synthesis LANES = 2       synthesis    -21       n/a      n/a      n/a      n/a      11,929     lanes-1
route 5 (memory drivers)  routed       +26.4     0        +14.9    n/a      n/a      n/a        clock-skew
route 6 (clean checkout)  routed       +27.7     0        +14.3    0        0        n/a        signoff-3
sign-off 3 (whole)        sign-off     +33.8     0        +12.5    0        0        11,182     signoff-3
release 1.0 (whole)       sign-off     +33.8     0        +12.5    0        0        11,182     release-1.0
ECO r2, no repair         ECO routed   -16.1     n/a      -0.9     0        0        n/a        eco-r2
ECO r2                    ECO routed   +27.7     0        +14.3    0        0        n/a        eco-r2
sign-off r2 (whole)       sign-off     +33.7     0        +12.2    0        0        11,189     release-1.1
release 1.1 (whole)       sign-off     +33.7     0        +12.2    0        0        11,189     release-1.1
veq1 synthesis 1          synthesis    -7        n/a      n/a      n/a      n/a      8,765      veq1-layout
veq1 placement 1          placement    +11.7     0        n/a      0        n/a      n/a        veq1-layout
veq1 floorplan trials     routed       see rec.  see rec. see rec. 0        0        n/a        veq1-layout
veq1 route 1 (checks)     sign-off     +27.3     0        +17.5    0        0        8,282      veq1-layout
veq1 sign-off 1 (whole)   sign-off     +26.2     0        +16.9    0        0        8,253      veq1-layout
veq1 sign-off 2 (whole)   sign-off     +26.2     0        +16.9    0        0        8,253      release-1.2
release 1.2 (whole)       sign-off     +26.2     0        +16.9    0        0        8,253      release-1.2
veq1 rtl check by stage   rtl check    n/a       n/a      n/a      n/a      n/a      n/a        veq1-rtl-check
veq1 sign-off 3 (whole)   sign-off     +26.2     0        +16.9    0        0        8,253      veq1-rtl-check
veqf synthesis 1          synthesis    -109      n/a      n/a      n/a      n/a      12,114     veqf-layout
veqf placement 1          placement    +13.0     0        n/a      0        n/a      n/a        veqf-layout
veqf route 1 (checks)     sign-off     +18.4     0        +16.9    0        0        n/a        veqf-layout
veqf sign-off 1 (whole)   sign-off     +18.5     0        +16.9    0        0        11,660     veqf-layout
release 1.3 (whole)       sign-off     +18.5     0        +16.9    0        0        11,660     release-1.3
port slack, four levels   sign-off     see rec.  0        see rec. n/a      n/a      n/a        veqf-output-budget
spares r2s, run A         ECO routed   -20.7     n/a      +12.6    0        0        n/a        spares-r2s
spares r2s, run D         ECO routed   +27.6     n/a      +12.7    0        0        n/a        spares-r2s
sign-off r2s-0 (whole)    sign-off     +33.7     0        +9.4     0        0        11,296     spares-r2s
sign-off r2s-1 (record)   sign-off     +33.7     0        +9.4     0        0        11,296     spares-r2s
release 1.3.1 (whole)     sign-off     see rec.  0        see rec. 0        0        n/a        release-1.3.1
veq1 rtl check, third     rtl check    n/a       n/a      n/a      n/a      n/a      n/a        veq1-rtl-check
release 1.4 (whole)       sign-off     see rec.  0        see rec. 0        0        n/a        release-1.4
metal r3, run A           ECO routed   +13.7     n/a      +13.8    0        0        n/a        metal-r3
metal r3, run B           ECO routed   +13.8     n/a      +13.8    0        0        n/a        metal-r3
sign-off r3-1 (record)    sign-off     +27.4     0        +9.4     0        0        11,296     metal-r3
sign-off r3-2 (whole)     sign-off     +27.4     0        +9.4     0        0        11,296     metal-r3
veq1 rtl check, retry     rtl check    n/a       n/a      n/a      n/a      n/a      n/a        veq1-rtl-check
r3 rtl check, patience 4  rtl check    n/a       n/a      n/a      n/a      n/a      n/a        metal-r3
veq1 rtl check, patience  rtl check    n/a       n/a      n/a      n/a      n/a      n/a        veq1-rtl-check
release 1.5 (whole)       sign-off     see rec.  0        see rec. 0        0        n/a        release-1.5
release 1.5 (veq-r3)      sign-off     +27.4     0        +9.4     0        0        11,296     release-1.5
veq-lp synthesis          synthesis    -18       n/a      n/a      n/a      n/a      12,007     veq-lp
veq-lp placement          placement    +11.0     0        n/a      0        n/a      n/a        veq-lp
veq-lp recovery           routed       +15.1     0        +17.1    0        0        n/a        veq-lp
sign-off lp-1 (record)    sign-off     +20.9     0        +13.4    0        0        11,333     veq-lp
sign-off lp-2 (record)    sign-off     +20.9     0        +13.4    0        0        11,333     veq-lp
release 1.6 (whole)       sign-off     see rec.  0        see rec. 0        0        n/a        release-1.6
release 1.6 (veq-lp)      sign-off     +20.9     0        +13.4    0        0        11,333     release-1.6
veq-lp synthesis, mended  synthesis    -20       n/a      n/a      n/a      n/a      12,051     mends-1.7
veq-lp synthesis, pub_due synthesis    -27       n/a      n/a      n/a      n/a      11,983     mends-1.7
sign-off lp-3 (whole)     sign-off     +20.9     0        +14.1    0        0        11,250     mends-1.7
record 1.7 (veq1)         sign-off     +27.6     0        +17.2    0        0        8,269      release-1.7
record 1.7 (veqf)         sign-off     +16.6     0        +15.0    0        0        11,633     release-1.7
record 1.7 (veq-lp)       sign-off     +20.9     0        +14.1    0        0        11,250     release-1.7
release 1.7 (veq1)        sign-off     +27.6     0        +17.2    0        0        8,269      release-1.7
release 1.7 (veqf)        sign-off     +16.6     0        +15.0    0        0        11,633     release-1.7
release 1.7 (veq-lp)      sign-off     +20.9     0        +14.1    0        0        11,250     release-1.7
veq-lp synthesis, flag    synthesis    -4        n/a      n/a      n/a      n/a      12,113     mends-1.8
veq-lp synthesis, decoded synthesis    -52       n/a      n/a      n/a      n/a      11,823     mends-1.8
veq-lp route, 40 um       routed       +19.7     0        +18.1    0        0        n/a        release-1.8
veq-lp route, 30 um       routed       +15.1     0        +17.1    0        0        n/a        release-1.8
veq-lp route, guards abut routed       n/a       n/a      n/a      0        1,422    n/a        release-1.8
record 1.8 (veq1)         sign-off     +25.0     0        +17.3    0        0        8,237      release-1.8
record 1.8 (veqf)         sign-off     +16.5     0        +15.9    0        0        11,666     release-1.8
record 1.8 (veq-lp)       sign-off     +18.5     0        +14.5    0        0        11,169     release-1.8
release 1.8 (veq1)        sign-off     +25.0     0        +17.3    0        0        8,237      release-1.8
release 1.8 (veqf)        sign-off     +16.5     0        +15.9    0        0        11,666     release-1.8
release 1.8 (veq-lp)      sign-off     +18.5     0        +14.5    0        0        11,169     release-1.8
veqf route, level path    routed       -2.0      n/a      +16.1    0        0        n/a        release-1.9
veqf route, SLVT cap      routed       +1.4      0        +17.3    0        0        n/a        release-1.9
record 1.9 (veq1)         sign-off     +28.3     0        +15.6    0        0        8,397      release-1.9
record 1.9 (veqf)         sign-off     +6.7      0        +17.3    0        0        11,573     release-1.9
record 1.9 (veq-lp)       sign-off     +18.6     0        +16.3    0        0        11,294     release-1.9
release 1.9 (veq1)        sign-off     +28.3     0        +15.6    0        0        8,397      release-1.9
release 1.9 (veqf)        sign-off     +6.7      0        +17.3    0        0        11,573     release-1.9
release 1.9 (veq-lp)      sign-off     +18.6     0        +16.3    0        0        11,294     release-1.9
veq-lp synthesis, error   synthesis    -48       n/a      n/a      n/a      n/a      12,078     mends-1.10
veq-lp synthesis, area    synthesis    -30       n/a      n/a      n/a      n/a      12,001     mends-1.10
veq1 synthesis, area      synthesis    -16       n/a      n/a      n/a      n/a      8,822      mends-1.10
veqf route, memory taps   routed       -4.2      n/a      +16.5    n/a      n/a      n/a        mends-1.10
veqf route, wider search  routed       +1.7      n/a      +17.8    0        0        n/a        mends-1.10
record 1.10 (veq1)        sign-off     +26.0     0        +16.1    0        0        8,271      release-1.10
record 1.10 (veqf)        sign-off     +12.4     0        +16.7    0        0        11,769     release-1.10
record 1.10 (veq-lp)      sign-off     +21.8     0        +14.5    0        0        11,346     release-1.10
release 1.10 (veq1)       sign-off     +26.0     0        +16.1    0        0        8,271      release-1.10
release 1.10 (veqf)       sign-off     +12.4     0        +16.7    0        0        11,769     release-1.10
release 1.10 (veq-lp)     sign-off     +21.8     0        +14.5    0        0        11,346     release-1.10
record 1.11 (veq1)        sign-off     +26.0     0        +16.1    0        0        8,271      release-1.11
record 1.11 (veqf)        sign-off     +11.4     0        +17.3    0        0        11,781     release-1.11
record 1.11 (veq-lp)      sign-off     +16.8     0        +12.3    0        0        11,337     release-1.11
release 1.11 (veq1)       sign-off     +26.0     0        +16.1    0        0        8,271      release-1.11
release 1.11 (veqf)       sign-off     +11.4     0        +17.3    0        0        11,781     release-1.11
release 1.11 (veq-lp)     sign-off     +16.8     0        +12.3    0        0        11,337     release-1.11
veqf route, shared select routed       -5.0      n/a      +17.6    0        0        n/a        release-1.12
veqf sign-off slack, same sign-off     -0.2      n/a      +17.8    0        0        11,678     release-1.12
veqf route, patched copy  routed       +10.7     n/a      +17.7    0        0        n/a        release-1.12
record 1.12 (veq1)        sign-off     +23.6     0        +16.2    0        0        8,358      release-1.12
record 1.12 (veqf)        sign-off     +16.4     0        +17.5    0        0        11,783     release-1.12
record 1.12 (veq-lp)      sign-off     +19.3     0        +13.7    0        0        11,296     release-1.12
release 1.12 (veq1)       sign-off     +23.6     0        +16.2    0        0        8,358      release-1.12
release 1.12 (veqf)       sign-off     +16.4     0        +17.5    0        0        11,783     release-1.12
release 1.12 (veq-lp)     sign-off     +19.3     0        +13.7    0        0        11,296     release-1.12
========================= ============ ========= ======== ======== ======== ======== ========== ===============

Route 3 is the layout after the scan-output fix of the sign-off 1 record, and
route 4 the layout with the grid of the IR-drop record, both with the flow's own
final timing. Sign-off 2 ran on route 4. ``runs/signoff.csv`` holds its main
figures. It is written by the sign-off command's ``--record`` option and must
not be edited by hand.

The two synthesis runs of the ``lanes-1`` record were made on the tree of
commit ``6966ac0``, one at each size, and the one-lane netlist was not laid
out. Route 5 is the layout of the clock tree record, built again from the
placement of sign-off 2 with a clock driver of its own for each SRAM. Its
figures come from the sign-off command's slack check, without a whole run, and
its overflow and router DRC were not recorded. Its hold figure is that of
shift mode, because the ports of the ``hclk`` scan chain are now timed against
``hclk``, and in functional mode its hold slack at FF is +16.3 ps.

Route 6 is the layout of commit ``67621e7``, with the reset fixes in the RTL,
the memory drivers and ``scan_en`` on the south edge, built from a clean
checkout. Its first two figures are the flow's own final timing, and sign-off
3 ran on it. Its global route left 184 gcell edges above the router's adjusted
capacity, all of them with free tracks, which the table counts as no
overflow. ``runs/signoff.csv`` now holds the figures of sign-off 3.

Release 1.0 rebuilt route 6 from a clean checkout of commit ``351c5bc``,
tagged ``v1.0``, with a byte-identical DEF, and ran ``make signoff`` and the
release run on it.

The ``enable-paths`` record adds no run. It times the layout of sign-off 2 again
from that run's own netlist, parasitics and constraints, to show the enable and
kernel-swap endpoints against the constraints' exceptions, and gives the clock
arrivals from which the specification's budgets are derived.

The first ``veq-lp`` synthesis of the mended sources stopped at the floorplan
stage, at 63.18% starting utilization of the frozen core, and the second
placed at 62.84% (run record "Mends of Release 1.7"). Sign-off lp-3 is a
whole run on the layout of commit ``e99f6ab``, whose routed DEF the release
run rebuilt byte-identical; its frozen check failed because its reference was
still the retired release 1.5 database, and every other check passed. The
record runs of release 1.7 ran only the figure checks, to write
``runs/signoff.csv``.

The two ``veq-lp`` synthesis rows of release 1.8 are the same mended RTL with
the quiet flag registered at the sample edge and decoded from the sampled
main term. The first stopped at the floorplan stage at 63.48% starting
utilization (run record "Mends of Release 1.8"). The three ``veq-lp`` route
rows are the flow's own final timing of the decoded netlist with sink clusters
of 40 um and of 30 um, and the router count of a first port notch guard that
abutted the pins (run record "Release 1.8"). The record runs of release 1.8
ran only the figure checks, to write ``runs/signoff.csv``.

The two ``veqf`` route rows of release 1.9 are the flow's own final timing
of the netlist with the level word fixed, before the level averages took
three cycles, and of the final netlist, whose SLVT cap stage first returned
no cell (run record "Release 1.9"). The record runs of release 1.9 ran only
the figure checks, on the layouts of commit ``3002871``.

The record runs of release 1.11 ran only the figure checks, on the layouts
of commit ``8a7d552``, whose routed DEFs the release run rebuilt
byte-identical (run record "Release 1.11").

The three ``veqf`` rows of release 1.12 before its records are the flow's
own final timing of the mended netlist with the shared operand select (SLVT
40.6%), the sign-off's slack check on that layout (``make
layout-checks-veqf``), and the flow's final timing of the copy with
``veqf/rls_operands.patch``. The record runs of release 1.12 ran only the
figure checks, on the layouts of commit ``24832b9``, whose routed DEFs the
release run rebuilt byte-identical (run record "Release 1.12").

The ``timing-models`` record adds no run either. It compares the Liberty model
of each corner, written from the layout of sign-off 2, with flat timing of that
layout at the block's ports.

The two ECO rows are the revision 2 ECO on the routed database of release 1.0, with the flow's own
extracted timing. The first applied the patch without repair and is the failed run of the ``eco-r2``
record; the second is the ECO stage as committed, with repair limited to the new cells and the nets that
the patch made or rewired. Sign-off r2 is the record run of release 1.1: a clean checkout of commit
``740eb68`` built both layouts and ran the sign-off of release 1.0 and of the ECO database. Its release 1.0
figures equal those of sign-off 3, and the row gives those of the ECO database, whose figures
``runs/signoff.csv`` holds under the name veq-r2. Release 1.1 built the same layouts again from a clean
checkout of the tagged commit, ``f006d73``, and ran the release run of the ECO database. A first release
run on commit ``9a0d400`` gave the same figures; the row is that of the second, after the fix of the
model's vector replay (``release-1.1`` record).

The ``timing-models`` record also compares the models of the ECO database, written from the layout of the
release 1.1 run, with flat timing of that layout, and adds no run either.

The ``veq1`` rows are the runs of the one-lane derivative. Its synthesis row
gives cell and macro area, as the ``lanes-1`` rows do. Route 1 of ``veq1`` was
judged by the sign-off command's layout and timing checks alone, and failed
on an unbuffered ``rst_n``; sign-off 1 ran on route 2, with the port buffers
kept, and failed on the RTL comparison and on the missing record row. Sign-off
2 ran on the same layout with the slicer's registers listed under
``[[retimed]]`` and wrote the ``veq1`` rows of ``runs/signoff.csv``. Release
1.2 built every layout again from a clean checkout (``release-1.2`` record).

The ``veq1-rtl-check`` rows rerun the sign-off command's rtl check alone on the
stage databases of the ``veq1`` layout of release 1.2, and then the whole
sign-off with the slicer taken off ``[[retimed]]``. That sign-off ended OPEN on
the rtl check's random runs, which ``signoff/pending`` lists with a ``tool:``
reason, and did not write ``runs/signoff.csv``.

The ``veqf`` rows are the runs of the fast grade at 666.6 ps. Its synthesis row
gives cell and macro area. Route 1 is the first layout, in the outline that was
then frozen, judged by the sign-off command's slack, electrical and clock checks
alone; sign-off 1 ran on the same layout after the SLVT stage and wrote the
``veqf`` rows of ``runs/signoff.csv``. Its global route left 308 gcell edges
above the router's adjusted capacity, all with free tracks, which the table
counts as no overflow.
Release 1.3 built every layout again from a clean checkout of the tagged
commit ``d47f489`` and ran ``make signoff`` and the release run of ``veqf``
(``release-1.3`` record).

The ``veqf-output-budget`` row is the sign-off command's slack check alone on
the layouts of all four levels as built for release 1.3, run for the port
timing of ``m_axis_*``. Its setup and hold figures equal those of each level's
last whole sign-off. The record also gives the clock check of ``veqf`` after
the output register budget was withdrawn.

Release 1.4 built every layout again from a clean checkout of the tagged
commit ``1bfd14e``, ran ``make signoff`` over five configurations and the
release run of ``veq-r2s`` (``release-1.4`` record). The ``metal r3`` rows
are the runs of the revision 3 metal stage on the spare base, with the
flow's own timing. Run A used nets that matched only in random states and
was not proved; run B was proved equivalent and judged by sign-off r3-1,
which wrote the ``veq-r3`` rows of ``runs/signoff.csv`` and failed on the
rtl check's random runs alone; sign-off r3-2 ran again with that check on the
pending list and ended OPEN (``metal-r3`` record). The ``patience`` rows run
the rtl check alone on ``veq-r3`` and ``veq1`` with four times the time-outs,
which proves the two slicer registers and passes. Release 1.5 ran ``make
signoff`` over six configurations on a clean clone of ``6ba5433``, and the
release run of ``veq-r3`` and the sign-off of ``veq1`` with the longer
time-outs on a clean clone of the tagged commit ``fb16d0c``
(``release-1.5`` record).

The ``veq-lp`` rows come from its final layout. The placement and recovery
figures are the flow's own timing after placement and after the recovery
stage. Its global route left 223 gcell edges above the router's adjusted
capacity, all of them with free tracks, which the table counts as no
overflow. Sign-off lp-1 ran on the layout before the spare stage dealt its
spares to balance the chains, and lp-2 on the final layout, whose timing
and area it read the same. Release 1.6 ran ``make signoff`` over seven
configurations and the release run of ``veq-lp`` on a clean clone of the
tagged commit ``8d4f83e``, with the figures of sign-off lp-2
(``release-1.6`` record).

