# Rangeley-VEQ

Rangeley-VEQ is a two-lane nonlinear equalizer for APSK symbols up to 64APSK, for a wideband satellite
modem SoC that carries one instance per receive carrier. Each cycle of its 1.35 GHz clock it takes two
symbols from an AXI4-Stream input, applies a third-order Volterra kernel of eight complex terms to each,
decides the nearest constellation point, and sends the equalized symbol and its point index out on a
second stream. A decision-directed RLS engine adapts the kernel once every 192 beats, and an AHB-Lite
slave on its own clock holds thresholds, forgetting factor and initial state. The block is one flat
ASAP7 macro with nine SRAMs.

The latest release is the low-power build `veq-lp` (release 1.6): revision 3 with a clock gate on each of
the 13 SRAM clock pins, laid out anew with the abstract of release 1.0, at 57.15 mW at the workload against
96.05 mW for release 1.5, for the SoC to take in its place. Revision 3 (release 1.5) wires the sticky flag
GCLAMP into STATUS bit 3 in metal only, from the spare cells that release 1.4 added to the database of
revision 2. Revision 2 (release 1.1) is a functional ECO on the routed database of release 1.0 that adds the
output saturation flags OSAT0 and OSAT1 to STATUS. Two derivatives are laid out as macros of their own:
`veq1` at one lane (release 1.2) and the fast grade `veqf` at 666.6 ps (release 1.3). The
[Rangeley-VEQ Datasheet](doc/datasheet.rst) gives the figures, pictures and hand-off views of each level.

![Routed layout](runs/layout.png)

The routed layout of release 1.1 (the ECO layout, drawn by `flow/picture.tcl` from `build/r2/eco/final.def`
and scaled to 1,000 pixels wide), with M3 and M4 shown. The shared coefficient registers and the RLS engine
with its four matrix banks and the kernel memory fill the middle band, the lanes run west to east above and
below it, and the centroid tables stand in facing pairs at the east end of each lane band. The 63 cells of
the ECO are too small to show at this scale.

## Targets

The table gives each target of `veq` against the measured result of release 1.1, with the run that measured
it (routed figures from sign-off r2 on the ECO layout, floorplan, scan and clock figures from the own checks of
the same build).

| target | required | measured, release 1.1 | run |
|---|---|---|---|
| core clock, setup at SS, both modes | 740.7 ps, slack >= 0 | +33.7 ps (release 1.0: +33.8 ps) | sign-off r2 |
| hold at FF, both modes | slack >= 0 | +12.2 ps, +20.2 ps at SS (release 1.0: +12.5 ps) | sign-off r2 |
| throughput | 2 symbols per cycle | 2.0 | sign-off r2, bench `workload` |
| kernel update interval | <= 192 cycles | 192 | sign-off r2, bench `workload` |
| latency, port to port | <= 20 enabled cycles | 20 under every idle pattern | sign-off r2, all bench runs |
| bit-exact output | model equals RTL | every bench run, revision 2 model and RTL | sign-off r2 |
| size | about 85,000 cells | 66,460 synthesized, 78,486 placed with taps and buffers | sign-off r2 |
| outline | die at most 21,500 um2, frozen | 179.28 x 119.88 um, 21,492 um2 | sign-off r2 |
| starting utilization | 62% | 62.7% (release 1.0 floorplan) | floorplan check |
| core shape | 3:2, long side west-east | 174.96 x 115.56 um core (1.514) | floorplan check |
| pin edges | stream in west, out east, AHB and clocks north | met, abstract of release 1.0 unchanged | floorplan check, abstract check |
| pin spacing | neighbouring pins at least four tracks (0.192 um) apart | 0.432 um least, on the east edge | floorplan check |
| signal layers, M7 reservation | M1 to M7, one M7 track in three free | M2 to M7, 934 tracks open | floorplan check, abstract check |
| SLVT share | <= 35% of cells | 31.4% of the routed cells, 24,607 of 78,486 (release 1.0: 31.4% routed, 26.3% placed) | floorplan check |
| scan | 16 chains | 15 x 595-596 (`clk`), 1 x 101 (`hclk`), 9,032 flops | scan shift simulation |
| static IR drop | <= 3% per rail | 1.24% | sign-off r2 |
| clock tree skew (specification) | <= 30 ps | `clk` 18.0 / 19.8 / 21.5 ps at SS / TT / FF, SRAM pins included | clock check |
| power at the workload | reported | 95.75 mW at TT, 67.2 mW of it in the SRAMs (estimate, see the datasheet, section Power at the workload) | sign-off r2 |
| ECO: start cells moved | 0 (ECO plan) | 0 | sign-off r2, frozen check |
| ECO: cells added, nets rerouted | at most 82 and 212 (ECO plan) | 63 and 200, 3 dead gates removed | sign-off r2, frozen check |

The block is smaller than the planned 85,000 cells because the tap array keeps its products in radix-4
Booth form. `LANES = 2` is the top of the accepted range
([Synthesis: First Full-Size Runs](runs/synthesis-timing.rst), Specification section 12.1).

## Levels and releases

The table lists each level with the verdict of its last sign-off from a clean checkout, which is the run of
release 1.6 ([Release 1.6](runs/release-1.6.rst)): `make signoff` over all seven configurations on a clean
clone of `8d4f83e`, then the release run of `veq-lp`. The last column names the run and commit that each
level's figures come from. The datasheet gives the release runs of every release.

| level | revision | release, tag | last sign-off (release 1.6) | figures from |
|---|---|---|---|---|
| `veq` | 1 | 1.0, `v1.0` at `351c5bc` | SIGNOFF PASS, 29 passed | sign-off 3, clean checkout of `67621e7` |
| `veq-r2` | 2, ECO on the database of release 1.0 | 1.1, `v1.1` at `f006d73` | SIGNOFF PASS, 30 passed | sign-off r2, clean checkout of `740eb68` |
| `veq-r2s` | 2, spare cells added to the database of release 1.1 | 1.4, `v1.4` at `1bfd14e` | SIGNOFF PASS, 30 passed | sign-off r2s-1, working tree of `90c0683` |
| `veq-r3` | 3, metal ECO on the database of release 1.4 | 1.5, `v1.5` at `fb16d0c` | SIGNOFF PASS, 30 passed | sign-off r3-1, working tree of `e3831a1`; rtl check from the release 1.5 run |
| `veq1` | 2 at one lane | 1.2, `v1.2` at `e454c1d` | SIGNOFF PASS, 29 passed | sign-off veq1-2, layout of `895fed6`, configuration of `717ac7e`; rtl check from the release 1.5 run |
| `veqf` | 2 at 666.6 ps | 1.3, `v1.3` at `d47f489`; 1.3.1, `v1.3.1` at `affe04d` | SIGNOFF PASS, 29 passed | sign-off veqf-1, layout of `ae62b77`, configuration of `215d8a2` |
| `veq-lp` | 3 with SRAM clock gates, a new database | 1.6, `v1.6` at `8d4f83e` | release run SIGNOFF PASS, 31 passed, `release = true` | sign-off lp-2, files of `c374e86`; the release run gave the same figures |

## Closed and open

Releases 1.0, 1.1 and 1.3 to 1.6 are signed off, and release 1.2 was signed off with an exception since
removed (below); `veq1` is signed off again with that exception gone. `signoff/pending` is empty. The
specification, interface, reference model, RTL, testbench, constraints, flow to GDS and views, the ECO stage
of revision 2, the metal stage of revision 3 and the low-power build are closed, and so is every sign-off
item of all seven levels: the release 1.6 run passed them all from a clean checkout.

The output-register insertion budget of `veqf` is withdrawn, because its premise was wrong: the port limits
count from the register mean, and the `m_axis` outputs pass with +79.9 ps at SS. The clock check now prints
the insertion as a figure, and the output registers lie within 3.3 ps of the register mean at SS (245.4 ps
at their late edge, sign-off veqf-1; [veqf: Output Register Budget Withdrawn](runs/veqf-output-budget.rst)).

The RLS multiply-accumulate is placed where its connections pull it (Specification, sections 9.2, 14.7 and
15.7), not between the bank pairs as first planned. All its nets run to the rest of the RLS engine, 1,464 of
its 1,768 to the operand files and none to a matrix bank (`make mac-nets`), so it lies beside the operand
files: in the south-east in release 1.0, at the west edge of the shared band in `veq1` and in the south-west
in `veqf`, with timing met in each. Four fence and floorplan trials in `veq1` did not bring it between the
pairs without a cost in timing ([Layout of veq1](runs/veq1-layout.rst)).

The spare cell base `veq-r2s` (55 clusters, 770 cells, 110 spare registers in the scan chains) is release
1.4, signed off in its release run from a clean checkout ([Spare Cell Base veq-r2s](runs/spares-r2s.rst),
[Release 1.4](runs/release-1.4.rst)). Its routed DEF (SHA-256 `a20f78a7…`) must rebuild unchanged in every
later release.

Revision 3 (`veq-r3`, release 1.5) adds GCLAMP as STATUS bit 3 and ID 0x56455103, wired in metal from 15
spare cells of release 1.4 on 35 nets with no cell added, removed, moved or resized, and its base layers equal
to release 1.4 ([Revision 3 Metal ECO veq-r3](runs/metal-r3.rst)). Setup at SS is +27.4 ps and hold at FF
+9.4 ps. At the default time-outs the rtl check left two constant slicer registers undecided on this
netlist, as on `veq1`, and its random runs then differed in `x_s15`. With four times the time-outs
(`patience = 4` in its configuration) the check proves them and passes, and the release run of release 1.5
ended in SIGNOFF PASS with `release = true`. The proof of the routed netlist against the revision 3 RTL
(`make equiv-r3`, in CI) and its planted clamp fault (`make equiv-r3-bad`) remain as own checks.

`veq1` lost its release 1.2 exception on the lane 0 slicer, and its sign-off then ended OPEN on a `tool:` row
for the rtl check's random runs. The cause was the same two slicer registers, left undecided after placement
at the default time-outs. Its configuration now sets `patience = 4` as well, the row is removed, and its
sign-off from the release 1.5 checkout passes ([veq1: Slicer Differences in the RTL
Comparison](runs/veq1-rtl-check.rst)). The equivalence proof of the routed netlist against the RTL (`make
equiv-veq1`, in CI) and its planted slicer fault (`make equiv-veq1-slicer-bad`) remain as own checks.

The low-power build `veq-lp` is laid out anew from revision 3 with a clock gate on each of the 13 SRAM
clock pins, the floorplan and abstract of release 1.0, a recovery stage that raises thresholds where 15 ps of
setup slack remain, and the spare clusters of release 1.4 ([Low-Power Build veq-lp](runs/veq-lp.rst)). Sign-off
lp-2 passed with every own check: 57.15 mW at the workload (an estimate on the typical-only SRAM views, goal
72.0 mW), setup +20.9 ps at SS, hold +13.4 ps at FF, register means within 2.9 ps (`clk`) and 5.0 ps (`hclk`)
of release 1.5, the 13 gate enables proved to cover their pins' enables on the routed netlist. It is
release 1.6, whose run from a clean checkout passed `make signoff` over all seven configurations with every
own check and the release run of `veq-lp`, and rebuilt the routed DEFs of releases 1.0 to 1.5 byte-identical
([Release 1.6](runs/release-1.6.rst)). Its routed DEF (SHA-256 `1d894740…`) must rebuild unchanged in every
later release.

Open or not checked, none of them a sign-off item (datasheet, section Closed and Open Items):
- mutants that survive the block bench in revision 2 and `veqf`, and the OSAT set-over-clear case, which
  only the AHB unit bench tests
- 833 of 28,021 compare points of the rtl check resting on random cycles
- power and IR drop counting each SRAM twice, typical-only SRAM views and one set of RC rules
- the timing models' `clk` minimum period on the ECO database, and the `htrans[1]` hold figure of `veq1`
- mutant 26 of the `veq-lp` draw, which the bank's write gate hides from the locked bench while `scan_en`
  is 0 (the bench of the gated SRAM wrappers, `make unit-test-lp`, catches it on the RTL), and hold at the
  gate enables, not derived before the change

## Using the repository

The build needs the installed tools named in [Tools](tools/README.rst) (synthesis, place and route,
simulation and equivalence, with their versions) and the installed `signoff` command, which is the
project's sign-off. Its configurations are `signoff/veq.toml`, `signoff/veq_r2.toml`, `signoff/veq_r2s.toml`,
`signoff/veq_r3.toml`, `signoff/veq1.toml`, `signoff/veqf.toml` and `signoff/veq_lp.toml`, and a release run is
`signoff run signoff/veq_lp.toml --release`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs pytest (and `patch` where it is missing), then runs `make ci` |
| `make ci` | the benches, synthesis, layout through routing, early checks and equivalence proofs of every level, in four lanes |
| `make` | synthesis, layout to GDS and the hand-off views of release 1.0 in `build/`, then the revision 2 ECO and its views in `build/r2/`, the spare cell base and its views in `build/r2s/`, the revision 3 metal ECO and its views in `build/r3/`, then `veq1` and `veqf` with their views in `build/veq1/` and `build/veqf/`, and `veq-lp` with its views in `build/lp/` |
| `make signoff` | the whole sign-off of release 1.0, of the ECO database, of the spare cell base, of revision 3, of `veq1`, of `veqf` and of `veq-lp`, each followed by the own checks |
| `make gds-lp signoff-lp equiv-lp` | the low-power build to GDS (sources, synthesis, layout, recovery and spare stages), its whole sign-off with its own checks, and its proof against its RTL |
| `make duty-lp gate-slack-lp gate-report-lp leakage-lp` | the SRAM clock-gate duty at the workload on the RTL, the gate-enable slacks derived from release 1.5 and measured on `veq-lp`, and the leakage at SS of both |
| `make check-gate-enables-lp check-clocks-lp` | the gate-enable proof on the routed netlist and the clock check against release 1.5, each with a `-planted` case that must fail |
| `make unit-test-lp unit-fault-lp` | the bench of the gated SRAM wrappers with their gates open by `test_enable`, and its planted write enable stuck at 1 |
| `make eco-r2` | the revision 2 sources, synthesis and ECO to GDS |
| `make spares-r2s signoff-r2s equiv-r2s` | the spare cell stage on the ECO database, its whole sign-off with its own checks, and its proof against the revision 2 RTL |
| `make metal-r3 signoff-r3 equiv-r3` | the revision 3 metal stage on the spare base (plan and router stage), its whole sign-off with its own checks, and its proof against the revision 3 RTL |
| `make check-base-r3 check-base-r3-bad metal-plan-r3-bad` | the base layers of the `veq-r3` GDS against release 1.4 with a moved filler that must fail, and the plan's refusal of a planted clamp net |
| `make model-test-r3 unit-test-r3 function-r3 probe-r3` | the revision 3 model tests, AHB unit bench with its planted faults, bench with mutants and coverage, and RTL probe run |
| `make check-spares-r2s check-spares-r2s-bad` | the spare cells' site, tie, clock and chain rules, and their four planted faults |
| `make synth-veq1 place-veq1 finish-veq1 gds-veq1 views-veq1` | the stages of `veq1`, and the same with `-veqf` for `veqf` |
| `make signoff-veq1 signoff-veqf` | the whole sign-off of `veq1` or `veqf` and its own checks alone |
| `make equiv-veq1 equiv-veq1-slicer-bad` | the proof of the routed `veq1` against its RTL, and its planted slicer fault |
| `make unit-test-veqf unit-fault-veqf` | the RLS, slicer-boundary and block-case tests of `veqf`, and their planted faults |
| `make endpoints-veqf` | setup endpoints within 30 ps at SS after placement and global route, by unit and stage |
| `make scan-shift four-state check-clocks check-floorplan` | the project's own checks on release 1.0, and the same with `-r2` on the ECO layout, with `-veq1` on `veq1` and with `-veqf` on `veqf` |
| `make model-timing model-timing-r2 model-timing-veq1 model-timing-veqf model-timing-lp` | the timing models of each level against flat timing at the ports |

`make signoff` took 260 minutes for seven configurations in the run of release 1.6, at eight threads. The test command took 36 minutes on a clean clone of `87284ea` with the `veq-lp`
lane, beside other runs, and leaves the rest of the sign-off to `make signoff` (datasheet, section Continuous
Integration).

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface, integration guide, datasheet, design review table, verification notes |
| `rtl/`, `sim/` | RTL, one module per file, and behavioural models of the three SRAM macros |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | block testbench, generated cases with their generator, unit benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS, views and ECO stages |
| `scripts/` | own checks and build scripts |
| `signoff/` | sign-off configurations of release 1.0, revision 2, the spare cell base, revision 3, `veq1`, `veqf` and `veq-lp`, locked limits and the pending list |
| `eco/` | the revision 2, revision 3 and low-power patches and design descriptions, which the builds apply to copies |
| `veq1/`, `veqf/` | the tops of the one-lane derivative and of the fast grade, each with its design description |
| `tools/` | tool commands, the synthesis script, the ECO patch script and tool versions |
| `runs/` | run table, run records and the layout pictures |
