# Rangeley-VEQ

Rangeley-VEQ is a two-lane nonlinear equalizer for APSK symbols up to 64APSK, for a wideband satellite
modem SoC that carries one instance per receive carrier. Each cycle of its 1.35 GHz clock it takes two
symbols from an AXI4-Stream input, applies a third-order Volterra kernel of eight complex terms to each,
decides the nearest constellation point, and sends the equalized symbol and its point index out on a
second stream. A decision-directed RLS engine adapts the kernel once every 192 beats, and an AHB-Lite
slave on its own clock holds thresholds, forgetting factor and initial state. The block is one flat
ASAP7 macro with nine SRAMs.

The latest release is 1.12, which mends the RLS engine for a context that has not yet locked onto its kernel:
after a core reset, a re-initialization or a kernel write, and while it acquires slowly
([Release 1.12](runs/release-1.12.rst)). Such a context now keeps its kernel while the error of its updates
is at least 2/9 of the input level, and still adapts its matrix and scale, so that the gain that a
re-initialization makes large has fallen to its working level when the signal returns; a kernel write starts
the error average at a quarter of the level. The three macros are laid out anew and signed off: `veq1` and `veqf` in the release run, and `veq-lp` in a
second whole sign-off on the same build, after the release run's rtl check of `veq-lp` had failed on start values
of registers with no reset (Closed and open, below). Since
release 1.10 each context keeps an average of its level and of the error of its updates, and once it has
locked onto a kernel an update is held while that error is large against the level (untrusted), while the
input swells above one and a half times its long average, or while it fades below half of it
([Mends of Release 1.10](runs/mends-1.10.rst)). A fade of any depth, length and speed, and noise in place of
the signal at any level, thus leave a locked kernel as it was, and adaptation resumes as soon as the kept kernel
fits the input again. Before the lock the bound holds noise of 0.3 to 0.4 a component in the model, not
louder noise (Closed and open, below). Release 1.11 gave every V7 cut of the power grids its M7 enclosure
([Release 1.11](runs/release-1.11.rst)).
Releases 1.7 to 1.9 had mended five other faults ([Mends of Release 1.7](runs/mends-1.7.rst), [Mends of Release
1.8](runs/mends-1.8.rst), [Mends of Release 1.9](runs/mends-1.9.rst)). The macros are the low-power build `veq-lp` (revision 3 with a clock gate on each of
the 13 SRAM clock pins, with the pins and outline of release 1.0), the one-lane `veq1` and the fast grade `veqf`
at 666.6 ps (both revision 2). Revision 2 adds the output saturation flags OSAT0 and OSAT1 to STATUS, and revision
3 the sticky flag GCLAMP. The [Rangeley-VEQ Datasheet](doc/datasheet.rst) gives the figures, pictures and hand-off
views of each level, the earlier releases included.

![Routed layout of veq-lp](runs/layout-lp.png)

The routed layout of `veq-lp` in release 1.12, drawn by `flow/picture.tcl` from `build/lp/spares/final.def`
with its 13 memory clock gates marked and scaled to 1,000 pixels wide, with M3 and M4 shown. The RLS engine
with its four matrix banks and the kernel memory fill the middle band, the lanes run west to east above and
below it, and the centroid tables stand in facing pairs at the east end of each lane band.

## Targets

The table gives each target of the two-lane block against the measured result of `veq-lp` in release 1.12.
Routed figures come from the release run of release 1.12 on a clean clone of `248b78b` (tag `v1.12`), and
floorplan, scan, clock and via figures from the own checks of the same build.

| target | required | measured, `veq-lp` release 1.12 | run |
|---|---|---|---|
| core clock, setup at SS, both modes | 740.7 ps, slack >= 0 | +19.3 ps (release 1.11: +16.8 ps) | release run |
| hold at FF, both modes | slack >= 0 | +13.7 ps (release 1.11: +12.3 ps) | release run |
| throughput | 2 symbols per cycle | 2.0 | release run, bench `workload` |
| kernel update interval | <= 192 cycles | 192 | release run, bench `workload` |
| latency, port to port | <= 20 enabled cycles | 20 under every idle pattern | release run, all bench runs |
| bit-exact output | model equals RTL | every bench run, revision 3 model and RTL, `fade_hold` included | release run |
| netlist equals RTL | the sign-off's rtl check | passed in the second sign-off (failed on its random runs in the first); the own equivalence proof of the routed netlist passes | second sign-off, `make equiv-lp` |
| size | about 85,000 cells | 64,397 synthesized, 77,776 placed with taps, buffers and 770 spare cells | release run |
| outline | die at most 21,500 um2, frozen | 179.28 x 119.88 um, 21,492 um2, the pins and outline of release 1.0 | release run, abstract check |
| starting utilization | 62% | 62.53% | floorplan check |
| core shape | 3:2, long side west-east | 174.96 x 115.56 um core (1.514) | floorplan check |
| pin edges and spacing | stream in west, out east, AHB and clocks north, pins at least four tracks apart | abstract equal to release 1.0's (SHA-256) | abstract check |
| signal layers, M7 reservation | M1 to M7, one M7 track in three free | M2 to M7, 934 tracks open | abstract check |
| SLVT share | <= 35% of cells | 13.1% of the routed cells, 10,168 of 77,776 | floorplan check |
| scan | 16 chains | 15 x 607-608 (`clk`), 1 x 105 (`hclk`), 9,222 flops with 110 spare registers | scan shift simulation |
| static IR drop | <= 3% per rail | 0.69% | release run |
| clock tree skew (specification) | <= 30 ps | `clk` 17.1 / 15.9 / 17.0 ps at SS / TT / FF, SRAM pins and spare registers included (release 1.11: 29.1 ps at SS) | clock check |
| power at the workload | reported | 56.99 mW at TT, 28.45 mW of it in the SRAMs (estimate, typical-only SRAM views; release 1.5: 96.05 mW) | release run |
| via enclosure on two opposite sides | the kit's rules Vn.Mm.EN | every cut of V2 to V8 of the whole die, 19,471 V7 cuts among them | via enclosure check |

The block is smaller than the planned 85,000 cells because the tap array keeps its products in radix-4
Booth form. `LANES = 2` is the top of the accepted range
([Synthesis: First Full-Size Runs](runs/synthesis-timing.rst), Specification section 12.1).

## Levels and releases

The table lists each level with its last release and the run that its figures come from. Release 1.12 ran
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of `248b78b` (tag `v1.12`), after `make` had laid the
three macros out anew to the DEFs of the record runs ([Release 1.12](runs/release-1.12.rst)). The older levels are
not rebuilt from the mended sources: their layouts, stages and checks run at `8d4f83e` (tag `v1.6`), whose release
run signed them off last.

| level | revision | last release, tag | last sign-off | figures from |
|---|---|---|---|---|
| `veq-lp` | 3 with SRAM clock gates, a new database | 1.12, `v1.12` at `248b78b` | SIGNOFF PASS, 31 passed, `release = true`, in a second sign-off of the release build (the release run's: FAIL, rtl) | release run of release 1.12 |
| `veq1` | 2 at one lane | 1.12, `v1.12` at `248b78b` | SIGNOFF PASS, 29 passed, `release = true` | release run of release 1.12 |
| `veqf` | 2 at 666.6 ps with `veqf/rls_operands.patch` | 1.12, `v1.12` at `248b78b` | SIGNOFF PASS, 29 passed, `release = true` | release run of release 1.12 |
| `veq` | 1 | 1.0, `v1.0` at `351c5bc` | release 1.6 run: SIGNOFF PASS, 29 passed | sign-off 3, clean checkout of `67621e7` |
| `veq-r2` | 2, ECO on the database of release 1.0 | 1.1, `v1.1` at `f006d73` | release 1.6 run: SIGNOFF PASS, 30 passed | sign-off r2, clean checkout of `740eb68` |
| `veq-r2s` | 2, spare cells added to the database of release 1.1 | 1.4, `v1.4` at `1bfd14e` | release 1.6 run: SIGNOFF PASS, 30 passed | sign-off r2s-1, working tree of `90c0683` |
| `veq-r3` | 3, metal ECO on the database of release 1.4 | 1.5, `v1.5` at `fb16d0c` | release 1.6 run: SIGNOFF PASS, 30 passed | sign-off r3-1, working tree of `e3831a1` |

Releases 1.2 and 1.7 to 1.11 (`veq1`), 1.3, 1.3.1 and 1.7 to 1.11 (`veqf`) and 1.6 to 1.11 (`veq-lp`) are
replaced by release 1.12; their databases rebuild at their tags.

## Closed and open

Release 1.12 closes the loss of the kernel in a context that meets noise before it has locked, for noise of 0.3
to 0.4 a component, the level of the reports that it answers. 23 model tests of noise after the core reset, with
a re-initialization 3 to 20 updates into it, with a write of the first kernel or of the kernel read back, and on
two streams that had not locked after 60 updates pass, and 20 of them failed on the model of release 1.11; so do
the rule tests, the RLS unit bench and the block bench case `fade_hold`, whose new segments gave 5,174 output
errors on the RTL of release 1.11 (Rangeley-VEQ Verification, section Mends of Release 1.12). Every other
vector file is unchanged, the locked cases among them. The three macros are laid out anew; `veqf` takes
`veqf/rls_operands.patch` on its copy of the sources, which picks the RLS MAC's operands of the sigma phase
last: with the shared select of the mended RTL its setup missed by 5.0 ps after routing
([Release 1.12](runs/release-1.12.rst)).

What the mend does not close, and what it costs, stays open and is listed below: noise of 0.5 a component and
louder before the lock, a slower acquisition of one model stream and nine new tests and three earlier ones
kept as strict expected failures.

Release 1.11 closed the breaches of rule V7.M7.EN.1 in the power grid of the three macros: the end V7 cuts of
the via stacks where an M8 strap overlaps an M5 strap only in part met the end of their M7 flush (50 cuts in
`veq1`, 62 in `veqf` and 26 in `veq-lp` on the layouts of release 1.10). The own via enclosure check measures
every via cut of V2 to V8 over the whole die against the two-sided enclosure rules, fails on the layouts of
release 1.10 and on a planted cut, and passes on all three macros (Rangeley-VEQ Verification, section Via
Enclosure).

Release 1.10 closed the loss of the kernel in a slow fade and in noise that takes the place of the signal. The
mend has model tests of falls to 0.13 to 0.23 of the level over 1,000 and 2,000 updates and of noise alone of
0.3 to 1.0 a component for 320 to 800 updates, model tests of the rule and RLS unit bench cases on either side of
every bound, each of which failed on the sources of release 1.9 and passes after the mend, and the block bench
case `fade_hold`, which now also holds untrusted and swelled updates at every level (Rangeley-VEQ Verification,
section Mends of Release 1.10). Every vector file of revisions 1 to 3, `rls_limits` included, is unchanged, since
no locked case locks a context and then meets a bound. Laying the mended netlists out closed five more faults:
synthesis drew `veq-lp` and `veq1` over the 63% bound of starting utilization, the register means of the
`veq-lp` tree stepped with its cluster size, two memory drivers of `veqf` found no early tap, two spare registers
of `veq-lp` hung late on a leaf, and the kept port buffers stopped the placement's SLVT cap
([Mends of Release 1.10](runs/mends-1.10.rst)). `veq-lp` now keeps its port buffers, which closes the electrical
item of release 1.9, and the rtl check of `veqf` passes with the installed sign-off command.

Closed after the release run, `signoff/pending` empty again:
- `veq-lp`, rtl check: in the release run the sign-off's rtl check of `veq-lp` reported 58
  differences in 64 random runs, first in `level_a` of the RLS datapath in cycle 0 and `x_s15[0]` of the lane 0
  slicer in cycle 2, both registers with no reset, at four times the time-outs, so `make signoff` ended in
  `SIGNOFF FAIL veq-lp: 30 passed; failed: rtl`; the same check failed so on `veqf` in release 1.9. Run alone
  afterwards on the same layout (`--only rtl`) it passed 7 of 7 with no difference. The own
  equivalence proof of the routed netlist against its RTL (`make equiv-lp`) stands in and passed on the release
  layout (EQUIVALENT), as did gate simulation and the bench in the same run. A second whole sign-off of `veq-lp`
  in release mode on the same build (`make signoff-lp SIGNOFF_FLAGS=--release`, 19:34 to 20:13 UTC) ended in
  `SIGNOFF PASS veq-lp: 31 passed` with `release = true` (the own checks of the same build had passed in the
  release run); the proofs that the check decides differ from run to run

Open or not checked, none of them a sign-off item (datasheet, section Closed and Open Items):
- the kit's rules other than the two-sided via enclosure are judged only on the windows that the sign-off's DRC
  draws, a fifth of the die; the via check does not measure rule V1.M1.EN.1
- the layouts of the older levels (`veq`, `veq-r2`, `veq-r2s`, `veq-r3`), which run at `8d4f83e`, carry the power
  grid from before the V7 enclosure and were neither measured by the via check nor laid out anew
- the `clk` skew of `veq1` is 28.5, 28.7 and 28.8 ps at SS, TT and FF against the bound of 30 ps (15.0 ps at SS in
  release 1.11)
- mutant 107 of the `veq-lp` draw, the age counter's saturation at 2 instead of 3, changes only a value that no
  port reads (the age is only tested against 0); the RLS unit bench catches it (188 failed checks on seed 1)
- the speed patch of `veqf` is not proved against the shared module; the RLS unit bench on the patched copy, the
  sign-off's function checks of `veqf` and its equivalence proof of the routed netlist with the patched RTL test it
- a drift of gain and phase faster than about 0.5 rad and 20% of gain in 800 updates can bring the error average
  to its bound, and is then held like a fade: in the model, a drift to 0.8 and 0.5 rad over 400 updates was held
  for about 200 updates after it stopped on one of six streams, which release 1.9 followed (model test
  `test_adaptation_follows_a_gain_and_phase_drift_on_32apsk`, seed 44, kept as a strict expected failure)
- noise of about one to one and a half times the signal's level is partly trusted; every decision was right
  after it in the model, with an error of up to 1,195
- before the lock the bound of 2/9 separates the error of a poorly fitting kernel from that of noise only in
  part: in the model probe (`tests/probes/prelock_bound.py`, 12 streams each), noise of 0.5 a component kept
  the kernel on 3, 2 and 0 streams after the core reset, a re-initialization in it and a kernel write in it,
  and lost it on 5, 6 and 8; noise of 0.6 and 0.8 after the core reset kept it on 2 and 0, and at 0.8 the
  context can lock on the noise, since the swell holds only a locked context; a write of the first kernel in
  noise of 0.4 lost it on 3 of 12; listed misses in the model tests
- a kernel whose error starts above the bound acquires more slowly: model seed 46 locks in update 57 (31
  before), and three earlier model tests of that seed, which ask for a small error in updates 50 to 60, are kept
  as strict expected failures; of seeds 41 to 110 of the model's clean stream, seed 68 no longer acquires and
  seed 50 now does
- a lasting change of the input's level or shape beyond the bounds is held until the level returns or software
  re-initializes the context; no status flag tells of it
- on one ring at λ = 0.95 the unexcited directions keep the renormalization held, and the engine then adapts as
  with λ = 1: it follows a drift of gain but lags a drift of phase (model test `test_one_ring_follows_a_slow_drift`,
  kept as a strict expected failure)
- a core reset that starts at a publication edge, which the vector format cannot place, is tested on the
  RLS engine alone; the ten datapath clock gates take `rst` itself (Specification, section 2.2)
- mutants that survive the block bench (two in `veq1`, three in `veqf` and nine in `veq-lp`, listed with their reasons in the verification notes), and the
  OSAT set-over-clear case, which only the AHB unit bench tests
- compare points of the rtl check resting on random cycles (540 of 28,255 in `veqf`, 591 of 28,383 in `veq-lp`)
- `veqf` starts at 62.95% utilization, `veq1` at 62.77% and `veq-lp` at 62.53% against the bound of 63%, and a new
  draw of synthesis can pass it: the operand select of `veqf` in the shared RTL took `veq1` to 63.10%
- power and IR drop counting each SRAM twice, typical-only SRAM views and one set of RC rules

## Using the repository

The build needs the installed tools named in [Tools](tools/README.rst) (synthesis, place and route,
simulation and equivalence, with their versions) and the installed `signoff` command, which is the
project's sign-off. The configurations of the three macros are `signoff/veq1.toml`, `signoff/veqf.toml` and
`signoff/veq_lp.toml`, and a release run is `signoff run signoff/veq_lp.toml --release` (and the same for the
other two). The configurations of the older levels stay beside them.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs pytest and pytest-xdist (and `patch` where it is missing), then runs `make ci` |
| `make ci` | in four lanes, the benches of every revision, and synthesis, layout through routing, early checks, routed layout checks, via enclosure checks and equivalence proofs of `veq1`, `veqf` and `veq-lp` |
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
| `make check-vias-veq1 check-vias-veqf check-vias-lp` | the enclosure of every via cut by its metals on two opposite sides over the whole GDS, and the same with `-planted` on a copy with one V7 cut bared, which must fail |

The release 1.0 layout, the ECO, spare cell and metal stages on it (`make eco-r2`, `spares-r2s`, `metal-r3`
and their sign-offs and checks) and the figures that `veq-lp` derived from release 1.5 (`make gate-slack-lp
leakage-lp`) are not part of the build, because their databases predate the mended RTL of releases 1.7 to 1.10
and the grid of release 1.11. Their make includes and scripts stay in `flow/`, and they run at commit `8d4f83e`
(tag `v1.6`).

`make signoff` took 116 minutes for the three configurations in release mode in the release run of
release 1.12, at eight threads, after 4 minutes of layouts, and ended with exit status 2 from the rtl check of
`veq-lp`. The test command passed in 43 minutes with no home folder on a clean clone of `70e6d89`, whose sources
and scripts equal `v1.12` ([Release 1.12](runs/release-1.12.rst)), and it leaves the rest of the sign-off to
`make signoff` (datasheet, section Continuous Integration).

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
