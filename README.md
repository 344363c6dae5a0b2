# Rangeley-VEQ

Rangeley-VEQ is a two-lane nonlinear equalizer for APSK symbols up to 64APSK, for a wideband satellite
modem SoC that carries one instance per receive carrier. Each cycle of its 1.35 GHz clock it takes two
symbols from an AXI4-Stream input, applies a third-order Volterra kernel of eight complex terms to each,
decides the nearest constellation point, and sends the equalized symbol and its point index out on a
second stream. A decision-directed RLS engine adapts the kernel once every 192 beats, and an AHB-Lite
slave on its own clock holds thresholds, forgetting factor and initial state. The block is one flat
ASAP7 macro with nine SRAMs.

The latest release is 1.9, in which the three macros handed to the SoC are laid out anew from sources with the
RLS engine mended once more ([Mends of Release 1.9](runs/mends-1.9.rst)): each context keeps a short and a long
average of the level of its sampled symbols, and an update whose symbol comes in a fade (the short average below
half of the long one) is held like one whose symbol is quiet. A fade of any length that takes the input below
about 0.46 of its level, whether its symbols are quiet, weak or noise, thus leaves the kernel as it was, and
adaptation goes on when the signal returns.
Releases 1.7 and 1.8 had mended four other faults ([Mends of Release 1.7](runs/mends-1.7.rst), [Mends of Release
1.8](runs/mends-1.8.rst)). The macros are the low-power build `veq-lp` (revision 3 with a clock gate on each of
the 13 SRAM clock pins, with the pins and outline of release 1.0), the one-lane `veq1` and the fast grade `veqf`
at 666.6 ps (both revision 2). Revision 2 adds the output saturation flags OSAT0 and OSAT1 to STATUS, and revision
3 the sticky flag GCLAMP. The [Rangeley-VEQ Datasheet](doc/datasheet.rst) gives the figures, pictures and hand-off
views of each level, the earlier releases included.

![Routed layout of veq-lp](runs/layout-lp.png)

The routed layout of `veq-lp` in release 1.9, drawn by `flow/picture.tcl` from `build/lp/spares/final.def`
with its 13 memory clock gates marked and scaled to 1,000 pixels wide, with M3 and M4 shown. The RLS engine
with its four matrix banks and the kernel memory fill the middle band, the lanes run west to east above and
below it, and the centroid tables stand in facing pairs at the east end of each lane band.

## Targets

The table gives each target of the two-lane block against the measured result of `veq-lp` in release 1.9.
Routed figures come from the release run of release 1.9 on a clean clone of `be654ae` (tag `v1.9`), and
floorplan, scan and clock figures from the own checks of the same build.

| target | required | measured, `veq-lp` release 1.9 | run |
|---|---|---|---|
| core clock, setup at SS, both modes | 740.7 ps, slack >= 0 | +18.6 ps (release 1.8: +18.5 ps) | release run |
| hold at FF, both modes | slack >= 0 | +16.3 ps, +24.9 ps at SS (release 1.8: +14.5 ps) | release run |
| throughput | 2 symbols per cycle | 2.0 | release run, bench `workload` |
| kernel update interval | <= 192 cycles | 192 | release run, bench `workload` |
| latency, port to port | <= 20 enabled cycles | 20 under every idle pattern | release run, all bench runs |
| bit-exact output | model equals RTL | every bench run, revision 3 model and RTL, `fade_hold` included | release run |
| size | about 85,000 cells | 65,499 synthesized, 78,993 placed with taps, buffers and 770 spare cells | release run |
| outline | die at most 21,500 um2, frozen | 179.28 x 119.88 um, 21,492 um2, the pins and outline of release 1.0 | release run, abstract check |
| starting utilization | 62% | 62.51% | floorplan check |
| core shape | 3:2, long side west-east | 174.96 x 115.56 um core (1.514) | floorplan check |
| pin edges and spacing | stream in west, out east, AHB and clocks north, pins at least four tracks apart | abstract equal to release 1.0's (SHA-256) | abstract check |
| signal layers, M7 reservation | M1 to M7, one M7 track in three free | M2 to M7, 934 tracks open | abstract check |
| SLVT share | <= 35% of cells | 13.5% of the routed cells, 10,653 of 78,993 | floorplan check |
| scan | 16 chains | 15 x 604-605 (`clk`), 1 x 103 (`hclk`), 9,175 flops with 110 spare registers | scan shift simulation |
| static IR drop | <= 3% per rail | 0.94% | release run |
| clock tree skew (specification) | <= 30 ps | `clk` 27.1 / 26.4 / 27.6 ps at SS / TT / FF, SRAM pins and spare registers included (release 1.8: 22.9 ps at SS) | clock check |
| power at the workload | reported | 56.74 mW at TT, 28.45 mW of it in the SRAMs (estimate, typical-only SRAM views; release 1.5: 96.05 mW) | release run |

The block is smaller than the planned 85,000 cells because the tap array keeps its products in radix-4
Booth form. `LANES = 2` is the top of the accepted range
([Synthesis: First Full-Size Runs](runs/synthesis-timing.rst), Specification section 12.1).

## Levels and releases

The table lists each level with its last release and the run that its figures come from. Release 1.9 ran
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of `be654ae`, and the release run of `veqf` again with
four times the tool time-outs on a clean clone of `70c220b`, whose only change is that setting of
`signoff/veqf.toml`, on the same layouts ([Release 1.9](runs/release-1.9.rst)). The older levels are not rebuilt from the mended sources: their layouts, stages
and checks run at `8d4f83e` (tag `v1.6`), whose release run signed them off last.

| level | revision | last release, tag | last sign-off | figures from |
|---|---|---|---|---|
| `veq-lp` | 3 with SRAM clock gates, a new database | 1.9, `v1.9` at `be654ae` | SIGNOFF FAIL, 30 passed, electrical failed on the port buffer of `rst_n` (in `signoff/pending`) | release run of release 1.9 |
| `veq1` | 2 at one lane | 1.9, `v1.9` at `be654ae` | SIGNOFF PASS, 29 passed, `release = true` | release run of release 1.9 |
| `veqf` | 2 at 666.6 ps | 1.9, `v1.9` at `be654ae` | SIGNOFF FAIL, 28 passed, rtl failed at undecided slicer registers, also with four times the time-outs (in `signoff/pending`) | release run of release 1.9 and second run of `veqf` |
| `veq` | 1 | 1.0, `v1.0` at `351c5bc` | release 1.6 run: SIGNOFF PASS, 29 passed | sign-off 3, clean checkout of `67621e7` |
| `veq-r2` | 2, ECO on the database of release 1.0 | 1.1, `v1.1` at `f006d73` | release 1.6 run: SIGNOFF PASS, 30 passed | sign-off r2, clean checkout of `740eb68` |
| `veq-r2s` | 2, spare cells added to the database of release 1.1 | 1.4, `v1.4` at `1bfd14e` | release 1.6 run: SIGNOFF PASS, 30 passed | sign-off r2s-1, working tree of `90c0683` |
| `veq-r3` | 3, metal ECO on the database of release 1.4 | 1.5, `v1.5` at `fb16d0c` | release 1.6 run: SIGNOFF PASS, 30 passed | sign-off r3-1, working tree of `e3831a1` |

Releases 1.2, 1.7 and 1.8 (`veq1`), 1.3, 1.3.1, 1.7 and 1.8 (`veqf`) and 1.6 to 1.8 (`veq-lp`) are replaced by
release 1.9; their databases rebuild at their tags.

## Closed and open

Release 1.9 closes the loss of the kernel in a fade whose symbols stay above the quiet bound. The mend has model
tests of fades of the signal scaled by 0.06 to 0.18 and of noise alone of 0.04 to 0.065, for 320, 350 and 400
updates, model tests of the rule and RLS unit bench cases on either side of both thresholds, each of which failed
on the sources before it and passes after it, and the block bench case `fade_hold`, which samples faded and quiet
symbols at every level (Rangeley-VEQ Verification, section Mends of Release 1.9). Every vector file of revisions 1
to 3, `rls_limits` included, is unchanged. Laying the mended netlists out closed four more faults: the level
word was written through a part-select that synthesis reads with a narrow mask, the level path of `veqf` missed
setup at first, the spare stage's hold repair shifted a placed cell onto fill, and the SLVT cap stage of `veqf`
gave up when setup started below its margin ([Release 1.9](runs/release-1.9.rst)). The specification,
interface, reference model, RTL, testbench, constraints, flow to GDS and views of the three macros are closed.
`veq1` is signed off. `veqf` passed every check but the rtl check, whose random runs start undecided slicer registers at values the RTL never holds (48 of 64 runs differ in cycle 2, also with four times the time-outs), while equivalence, gate simulation and the bench pass on the same netlist. The item stands in `signoff/pending` as a fault of the check (`tool:`). `veq-lp` is not: its release run failed the electrical check on one port,

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

because the timing repairs of the layout took out the buffer of `rst_n` and left the port on the reset
synchronizer, which `flow/place.tcl` prevents only where a level's settings set `keep_port_buffers` (`veq1`
does, `veq-lp` does not). Every other check of `veq-lp` passed. The item stands in `signoff/pending` and is
open until the layout is built again with its port buffers kept and signed off.

Open or not checked besides that item, none of them a sign-off item (datasheet, section Closed and Open Items):
- a step of the input that leaves more than 0.46 of its level, or a fall faster than about 1.5 dB in 100 updates
  that stops above half of it, is followed, not held; in a model trial a step to 0.5 or 0.55 for 400 updates,
  15 updates after a re-initialization, lost the kernel, as in release 1.8 (run record "Mends of Release 1.9")
- on one ring at λ = 0.95 the unexcited directions keep the renormalization held, and the engine then adapts as
  with λ = 1: it follows a drift of gain but lags a drift of phase (model test `test_one_ring_follows_a_slow_drift`,
  kept as a strict expected failure; error up to 19,480 with every decision right, against about 560 for an
  exact RLS)
- a core reset that starts at a publication edge, which the vector format cannot place, is tested on the
  RLS engine alone; the ten datapath clock gates take `rst` itself (Specification, section 2.2)
- mutants that survive the block bench (two in `veq1`, three in `veqf` and eight in `veq-lp`, listed with their reasons in
  the verification notes), and the OSAT set-over-clear case, which only the AHB unit bench tests
- compare points of the rtl check resting on random cycles (459 of 23,240 in `veq1`)
- power and IR drop counting each SRAM twice, typical-only SRAM views and one set of RC rules

## Using the repository

The build needs the installed tools named in [Tools](tools/README.rst) (synthesis, place and route,
simulation and equivalence, with their versions) and the installed `signoff` command, which is the
project's sign-off. The configurations of the three macros are `signoff/veq1.toml`, `signoff/veqf.toml` and
`signoff/veq_lp.toml`, and a release run is `signoff run signoff/veq_lp.toml --release` (and the same for the
other two). The configurations of the older levels stay beside them.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs pytest (and `patch` where it is missing), then runs `make ci` |
| `make ci` | in four lanes, the benches of every revision, and synthesis, layout through routing, early checks, routed layout checks and equivalence proofs of `veq1`, `veqf` and `veq-lp` |
| `make` | the revision 2, 3 and low-power source copies, then `veq1`, `veqf` and `veq-lp` to GDS with their hand-off views in `build/veq1/`, `build/veqf/` and `build/lp/` |
| `make signoff` | the whole sign-off of `veq1`, `veqf` and `veq-lp`, each followed by its own checks |
| `make gds-lp signoff-lp equiv-lp` | the low-power build to GDS (sources, synthesis, layout, recovery and spare stages), its whole sign-off with its own checks, and its proof against its RTL |
| `make synth-veq1 place-veq1 finish-veq1 gds-veq1 views-veq1` | the stages of `veq1`, and the same with `-veqf` for `veqf` |
| `make signoff-veq1 signoff-veqf` | the whole sign-off of `veq1` or `veqf` and its own checks alone |
| `make layout-checks-veq1 layout-checks-veqf layout-checks-lp` | the sign-off's placement, routing and slack checks of each routed macro, as the test command runs them |
| `make model-test unit-test unit-test-order reset-paths` | the model tests, the unit benches, the kernel-order bench and the reset path check, and the same with `-r2` and `-r3` where the revision copies have them |
| `make duty-lp gate-report-lp check-gate-enables-lp check-clocks-lp check-lef-lp` | the SRAM clock-gate duty at the workload, the gate-enable slacks on the routed `veq-lp`, the gate-enable proof, and the clock and abstract checks against the committed references of releases 1.5 and 1.0 |
| `make unit-test-lp unit-fault-lp` | the bench of the gated SRAM wrappers with their gates open by `test_enable`, and its planted write enable stuck at 1 |
| `make equiv-veq1 equiv-veq1-slicer-bad` | the proof of the routed `veq1` against its RTL, and its planted slicer fault |
| `make unit-test-veqf unit-fault-veqf` | the RLS, slicer-boundary and block-case tests of `veqf`, and their planted faults |
| `make endpoints-veqf` | setup endpoints within 30 ps at SS after placement and global route, by unit and stage |
| `make scan-shift-veq1 four-state-veq1 check-clocks-veq1 check-floorplan-veq1` | the project's own checks on `veq1`, and the same with `-veqf` on `veqf` and `-lp` on `veq-lp` |
| `make model-timing-veq1 model-timing-veqf model-timing-lp` | the timing models of each macro against flat timing at the ports |

The release 1.0 layout, the ECO, spare cell and metal stages on it (`make eco-r2`, `spares-r2s`, `metal-r3`
and their sign-offs and checks) and the figures that `veq-lp` derived from release 1.5 (`make gate-slack-lp
leakage-lp`) are not part of the build, because their databases predate the mended RTL of releases 1.7 to 1.9. Their
make includes and scripts stay in `flow/`, and they run at commit `8d4f83e` (tag `v1.6`).

`make signoff` took 135 minutes for the three configurations in release mode in the release run of
release 1.9, at eight threads, after 6 minutes of layouts. The test command was not rehearsed on a clean clone
in release 1.9 (in release 1.8 it took 27 minutes), and it leaves the rest of the sign-off to `make signoff`
(datasheet, section Continuous Integration).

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
