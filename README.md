# Rangeley-VEQ

Rangeley-VEQ is a two-lane nonlinear equalizer for APSK symbols up to 64APSK, for a wideband satellite
modem SoC that carries one instance per receive carrier. Each cycle of its 1.35 GHz clock it takes two
symbols from an AXI4-Stream input, applies a third-order Volterra kernel of eight complex terms to each,
decides the nearest constellation point, and sends the equalized symbol and its point index out on a
second stream. A decision-directed RLS engine adapts the kernel once every 192 beats, and an AHB-Lite
slave on its own clock holds thresholds, forgetting factor and initial state. The block is one flat
ASAP7 macro with nine SRAMs.

The current design is revision 2, release 1.1. It adds two sticky flags to STATUS, OSAT0 and OSAT1, which
tell software that the tap array of lane 0 or 1 saturated the equalized output of a beat, and ID reads
0x56455102. Ports, pins, latency, the output stream and every other register are those of revision 1
(release 1.0). Revision 2 was made as a functional ECO on the routed database of release 1.0: the RTL,
constraints and flow of release 1.0 stay as they are, and the changes are patches in `eco/r2` that the
build applies to a copy (`runs/eco-r2.rst`).

A one-lane derivative, `veq1`, serves the SoC variant that needs one symbol per cycle on each carrier. It is
revision 2 at `LANES = 1` with no other change of function, built from the same patched copy of the sources,
and laid out as a macro of its own with seven SRAMs (release 1.2, section veq1 below). A fast grade, `veqf`, serves
the SoC variant whose carriers run at 3.0 Gbaud: revision 2 at two lanes with its core clock at 1.5 GHz, laid
out as a new base with the pins of `veq` (release 1.3, section veqf below).

![Routed layout](runs/layout.png)

The routed layout of release 1.1 (the ECO layout, drawn by `flow/picture.tcl` from `build/r2/eco/final.def`
and scaled to 1,000 pixels wide), with M3 and M4 shown. The shared coefficient registers and the RLS engine
with its four matrix banks and the kernel memory fill the middle band, the lanes run west to east above and
below it, and the centroid tables stand in facing pairs at the east end of each lane band. The 63 cells of
the ECO are too small to show at this scale.

## Status

Release 1.3, the fast grade `veqf`, is **signed off** by the sign-off command (section veqf below,
`runs/release-1.3.rst`), with one own check failing: the clock check holds the `clk` arrival at the `m_axis`
output registers to the specification's budget of about 200 ps at SS, and they see 245.4 ps. The sign-off's
port timing of those outputs passes with +79.9 ps at SS, because the port delays count from the mean clock
arrival. The revision 2 RTL met 666.6 ps unchanged, so `veqf` has no speed patch. From a clean checkout of
commit `d47f489`, tagged `v1.3`, `make THREADS=8 signoff` ended in `SIGNOFF PASS veq: 29 passed`,
`SIGNOFF PASS veq-r2: 30 passed`, `SIGNOFF OPEN veq1: 28 passed; open: rtl` and `SIGNOFF PASS veqf: 29 passed`,
and failed on that clock check alone; `signoff run signoff/veqf.toml --release` ended in
`SIGNOFF PASS veqf: 29 passed` with `release = true`. The routed DEFs of releases 1.0, 1.1 and 1.2 came out
byte-identical. The figures of the veqf section are those of sign-off veqf-1, which the release run
repeated exactly.

`veq1` is **not signed off** since its configuration changed after release 1.2. Release 1.2 listed every
register of its lane 0 slicer under `[[retimed]]` for differences in the RTL comparison whose cause was not
known. The cause is in the sign-off command's rtl check, which reads two slicer registers as constants
after placement (`runs/veq1-rtl-check.rst`), so the exception was removed and `signoff/pending` holds the row
`veq1:rtl:random` with a `tool:` reason. The whole sign-off of `veq1` then ended in
`SIGNOFF OPEN veq1: 28 passed; open: rtl`. The equivalence proof of its routed netlist against the RTL
stands in for that item (`make equiv-veq1`, in CI), and fails on a planted slicer fault
(`make equiv-veq1-slicer-bad`). The layout of `veq1` is unchanged.

Release 1.2, the one-lane derivative `veq1`, was signed off with that exception (section veq1 below,
`runs/release-1.2.rst`).
From a clean checkout of commit `e454c1d`, tagged `v1.2`, `make THREADS=8 signoff` ended in
`SIGNOFF PASS veq: 29 passed`, `SIGNOFF PASS veq-r2: 30 passed` and `SIGNOFF PASS veq1: 29 passed` with every
own check passing, and `signoff run signoff/veq1.toml --release` in `SIGNOFF PASS veq1: 29 passed`. The routed
DEFs of releases 1.0 and 1.1 came out byte-identical to those of release 1.1. The rest of this section and
the table are those of `veq`.

Release 1.1 is **signed off**. The record run, sign-off r2 (`runs/release-1.1.rst`), built release 1.0's
layout and the ECO layout from a clean checkout of commit `740eb68` with
`make THREADS=8 signoff SIGNOFF_FLAGS=--record`. It ended in `SIGNOFF PASS veq: 28 passed` for release 1.0
and `SIGNOFF PASS veq-r2: 29 passed` for the ECO database, and every own check passed on both layouts.
The release run built both layouts again from a clean checkout of commit `f006d73`, tagged `v1.1`, where
`make signoff` ended in `SIGNOFF PASS veq: 29 passed` and `SIGNOFF PASS veq-r2: 30 passed`, and
`signoff run signoff/veq_r2.toml --release` in `SIGNOFF PASS veq-r2: 30 passed`. A first release run on
commit `9a0d400` had given the same lines, but the test command failed there on the model's replay of the
new vector commands, which commit `49e4b4b` mended. At release 1.1 `signoff/pending` was empty.

The table gives each target against the measured result of release 1.1, with the run that measured it
(routed figures from sign-off r2 on the ECO layout, floorplan, scan and clock figures from the own checks of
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
| power at the workload | reported | 95.75 mW at TT, 67.2 mW of it in the SRAMs (estimate, see Power below) | sign-off r2 |
| ECO: start cells moved | 0 (ECO plan) | 0 | sign-off r2, frozen check |
| ECO: cells added, nets rerouted | at most 82 and 212 (ECO plan) | 63 and 200, 3 dead gates removed | sign-off r2, frozen check |

The block is smaller than the planned 85,000 cells because the tap array keeps its products in radix-4
Booth form; `LANES = 2` is the top of the accepted range (`runs/synthesis-timing.rst`, Specification
section 12.1).

### Power

The power check of sign-off r2 ran the bench's `workload` case on the ECO's routed netlist at TT, with the
extracted parasitics and the 740.7 ps clock period. Its 95.75 mW splits as listed below. Release 1.0 gave
95.73 mW in sign-off 3, with 28.5 mW of standard cells.

| part | mW | rests on |
|---|---|---|
| standard cells, clock network | 7.4 | the kit's TT Liberty and the workload's activity |
| standard cells, sequential | 13.0 | the same |
| standard cells, combinational | 8.1 | the same |
| SRAMs, their own views | 48.4 | the SRAMs' typical-only Liberty views and the workload's activity (3.76 mW for each centroid table and for the kernel memory, 7.39 mW for each matrix bank) |
| SRAMs, added | 18.8 | the specification's SRAM powers (2.0 mW for each centroid table, 2.5 mW for each matrix bank, 0.8 mW for the kernel memory), which `[power.macro_mw]` in `signoff/veq.limits.toml` adds to each instance |
| total | 95.75 | 28.6 mW of standard cells and 67.2 mW of SRAMs |

The specification gives its SRAM powers as each memory's whole power for the drop analysis (section
Floorplan, Power grid), and the sign-off setting adds them to the power that the views already carry. The IR
analysis therefore counts the SRAMs twice, and its 1.24% is conservative. Glitch power is not counted,
because the activity comes from a simulation without cell delays.

## veqf, Release 1.3

`veqf` is the top `veqf/rtl/veqf.sv`, one instance of `veq` at `LANES = 2`, over a copy of the revision 2
sources to which the patches of `veqf/` would apply (`make veqf-sources`); there are none, because the
first layout at 666.6 ps left no endpoint with a shortfall (`runs/veqf-layout.rst`, Specification section
Fast Grade veqf). It has its own constraints (`constraints/func_veqf.sdc`, `clk` at 666.6 ps), synthesis,
outline, layout, sign-off configuration (`signoff/veqf.toml`), own checks and views. The stage scripts are
those of `veq` with the settings of `flow/settings_veqf.tcl` and the bands, macros and pins of `veq`
(`flow/floorplan_veqf.tcl`), and one stage of its own after routing (`flow/vt_cap.tcl`) that returns SLVT
cells with slack to LVT, since the repairs after the clock tree had taken the share to 42%.

![Routed layout of veqf](runs/layout-veqf.png)

The routed layout of `veqf` (`flow/picture.tcl` on `build/veqf/flow/final.def`, scaled to 1,000 pixels
wide; `runs/placement-veqf.png` is the placed design). Bands, macros and pins are those of `veq` on an
outline 1.6 um wider and 2.2 um taller.

The table gives each target against the measured figure of `veqf`, from sign-off veqf-1 (whole sign-off
with `--record` on the layout of commit `ae62b77`) and the own checks on the same layout.

| target | required | measured, veqf | run |
|---|---|---|---|
| core clock, setup at SS, both modes | 666.6 ps, slack >= 0 | +18.5 ps func, +6,653 ps shift | sign-off veqf-1 |
| hold, both modes | slack >= 0 at SS, TT, FF | +16.9 ps at FF, +24.0 at TT, +23.0 at SS | sign-off veqf-1 |
| throughput | 2 symbols per cycle | 2.0 | sign-off veqf-1, bench `workload` |
| kernel update interval | <= 192 cycles | 192 | sign-off veqf-1, bench `workload` |
| latency, port to port | <= 20 enabled cycles | 20 in every run | sign-off veqf-1, all bench runs |
| function of revision 2 | the locked bench unchanged, ID 0x56455102 | every run passes | sign-off veqf-1, bench |
| RLS engine idle at every sample | update within the period, 50 publications | 192 publications, 164 cycles an update, 27 idle | `make unit-test-veqf` |
| size | ceiling 131,000 cells | 68,834 synthesized, 82,985 placed with taps and buffers | sign-off veqf-1 |
| outline | die at most 22,600 um2, 3:2 | 180.900 x 122.040 um, 22,077 um2; core 176.580 x 117.720 um (1.500) | sign-off veqf-1, floorplan check |
| standard cells at scan area | about 10,580 um2 fit | 10,220.6 um2 | floorplan log |
| starting utilization | 62% +/- 1% | 61.75% | floorplan check |
| pins | edges and order of `veq` | met, least spacing 0.480 um | floorplan check |
| signal layers, M7 reservation | M2 to M7, one M7 track in three free | M2 to M7, 943 tracks open in the abstract | floorplan check, abstract check |
| SLVT share | <= 35% of cells | 32.0% routed (31.2% placed) | floorplan check |
| scan | 16 balanced chains at 100 MHz | 15 x 595-596 (`clk`), 1 x 101 (`hclk`), 9,032 flops | scan shift simulation |
| clock tree skew | <= 30 ps with the SRAM clock pins | `clk` 16.4 / 12.2 / 13.6 ps at SS / TT / FF | clock check |
| insertion at the output registers | about 200 ps at SS | **245.4 ps, missed** (mean 242.7 over 65 registers) | clock check |
| output registers near their pins | a few microns | `m_axis_tdata` 3.0 to 6.4 um; `m_axis_tuser` 25 to 54 um | clock check |
| static IR drop | <= 3% per rail | 1.39% (9.7 mV) | sign-off veqf-1 |
| power at the workload | reported | 103.8 mW at TT (SRAMs counted twice as for `veq`) | sign-off veqf-1 |
| function | coverage 90%, mutants 85% and 70% | 99.8% lines, 99.5% branches; mutants 28/30 and 18/20 | sign-off veqf-1 |
| RLS MAC between the bank pairs | floorplan of the plan | not met: the placer put it in the south-west | `scripts/unit_places.py` |

`make views` puts the hand-off set of `veqf` in `build/veqf/views/`: `veqf.lef` (macro `veqf`),
`veqf.gds`, `veqf.v` and `veqf_physical.v`, `veqf_func.sdc` and `veqf_shift.sdc`, the Liberty models and SPEF
files of SS, TT and FF, and `manifest.txt`. `doc/integration.rst` gives its integration notes: the same pin
edges and order as `veq`, the macro name, the clock and the power pins.

## veq1, Release 1.2

`veq1` is the top `veq1/rtl/veq1.sv`, one instance of `veq` at `LANES = 1`, over the revision 2 copy of the
sources that the ECO build makes (`make r2-sources`). Its outline was fixed from its first synthesis at 62%
starting utilization with the flops at their scan area, and it has its own floorplan, layout, sign-off
configuration (`signoff/veq1.toml`), own checks and views (`runs/veq1-layout.rst`, Specification section
One-Lane Derivative veq1). The stage scripts are those of `veq`, taking the level from `FLOW_LEVEL`, with the
settings of `flow/settings_veq1.tcl` and the bands, macros and pins of `flow/floorplan_veq1.tcl`.

![Routed layout of veq1](runs/layout-veq1.png)

The routed layout of `veq1` (`flow/picture.tcl` on `build/veq1/flow/final.def`, scaled to 1,000 pixels
wide; `runs/placement-veq1.png` is the placed design). The lane band runs west to east along the south edge
with the two centroid tables as a facing pair at its east end, the kernel memory stands just above the
coefficient strip, and the four matrix banks form two facing pairs across the shared band. The slicer and
the output registers lie along the east edge.

The table gives each target against the measured figure of `veq1`, from sign-off veq1-2 (whole sign-off
with `--record` on the layout of commit `895fed6`, configuration of commit `717ac7e`) and the own checks on
the same layout. The release run of commit `e454c1d` gave the same figures on a byte-identical DEF.

| target | required | measured, veq1 | run |
|---|---|---|---|
| core clock, setup at SS, both modes | 740.7 ps, slack >= 0 | +26.2 ps func, +6,694 ps shift | sign-off veq1-2 |
| hold, both modes | slack >= 0 at SS, TT, FF | +16.9 ps at FF, +23.9 at TT, +27.5 at SS | sign-off veq1-2 |
| throughput | 1 symbol per cycle | 1.0 | sign-off veq1-2, bench `workload` |
| kernel update interval | <= 192 cycles | 192 | sign-off veq1-2, bench `workload` |
| latency, port to port | <= 20 enabled cycles | 20 in every run | sign-off veq1-2, all bench runs |
| ID and revision 2 flags | ID 0x56455102, OSAT0 on lane 0, OSAT1 reads 0 | met in every run | sign-off veq1-2, bench |
| size | ceiling 96,400 cells | 48,049 synthesized, 57,007 placed with taps and buffers | sign-off veq1-2 |
| outline | die at most 16,500 um2, 3:2 | 154.602 x 104.760 um, 16,196 um2; core 150.282 x 100.440 um (1.496) | sign-off veq1-2, floorplan check |
| starting utilization | 62% +/- 1% | 61.99% | floorplan check |
| pins | stream in west, out east, AHB and clocks north, scan south | met, least spacing 0.480 um | floorplan check |
| signal layers, M7 reservation | M2 to M7, one M7 track in three free | M2 to M7, 806 tracks open in the abstract | floorplan check, abstract check |
| SLVT share | <= 35% of cells | 28.2% routed (22.0% placed) | floorplan check |
| scan | 16 balanced chains | 15 x 489-490 (`clk`), 1 x 101 (`hclk`), 7,446 flops | scan shift simulation |
| clock gating | gated datapath clocks | the RTL's clock gates, kept in the layout and proved as enables | sign-off veq1-2, equiv and rtl |
| clock tree skew | <= 30 ps with the SRAM clock pins | `clk` 23.3 / 20.3 / 18.6 ps at SS / TT / FF | clock check |
| static IR drop | <= 3% per rail | 1.29% (9.0 mV) | sign-off veq1-2 |
| power at the workload | reported | 78.0 mW at TT, 55.7 mW of it in the SRAMs (views and the specification's powers, counted twice as for `veq`) | sign-off veq1-2 |
| function | coverage 90%, mutants 26/30 and 14/20 | 99.8% lines, 99.5% branches; mutants 30/30 and 18/20 | sign-off veq1-2 |

`make views` puts the hand-off set of `veq1` in `build/veq1/views/`: `veq1.lef` (macro `veq1`, the reserved
M7 tracks open, supply pins on M9), `veq1.gds`, `veq1.v` and `veq1_physical.v`, `veq1_func.sdc` and
`veq1_shift.sdc`, `veq1_slow.lib`, `veq1_typical.lib` and `veq1_fast.lib` (`runs/timing-models.rst`), the
three SPEF files and `manifest.txt`. `doc/integration.rst` gives its integration notes, including that
software takes the lane count from the SoC's description, since both blocks read ID 0x56455102.

## Release 1.1

Release 1.1 is revision 2 on the ECO database, tagged `v1.1` (`runs/release-1.1.rst`). `make` builds the
release 1.0 layout first and then the ECO (`make eco-r2`): the patches of `eco/r2` are applied to a copy of
the sources in `build/r2/src`, the patched RTL is synthesized by the same script, and the ECO stage changes
the routed release 1.0 database with every start cell locked. `make views` puts the hand-off set of the ECO
database in `build/r2/views/`, with the same files as release 1.0's below and its own manifest, which names
the veq-r2 sign-off run. The abstract `veq.lef` built from the ECO database is byte-identical to that of
release 1.0, which the abstract check also holds against the ECO GDS.

| file | content |
|---|---|
| `veq.lef` | abstract, identical to release 1.0's |
| `veq.gds` | ECO layout with fill, as the sign-off run read it |
| `veq.v`, `veq_physical.v` | ECO netlist without taps and fill, and with them |
| `veq_func.sdc`, `veq_shift.sdc` | constraints of the functional and scan shift modes, unchanged |
| `veq_slow.lib`, `veq_typical.lib`, `veq_fast.lib` | timing models of SS, TT and FF of the ECO layout |
| `veq_slow.spef`, `veq_typical.spef`, `veq_fast.spef` | parasitics per corner, from one set of RC rules |
| `manifest.txt` | commit, sign-off run and each file's checksum, written by `scripts/manifest.py` |

## Release 1.0

Release 1.0 is commit `351c5bc`, tagged `v1.0`. From a clean checkout of it, `make signoff` built the
layout, the GDS and the hand-off views, ran the whole sign-off and the own checks, and
`signoff run signoff/veq.toml --release` then passed (`runs/release-1.0.rst`). The current tree still builds
its layout unchanged: the routed DEF of the record run of release 1.1 has the same SHA-256 as the one built
in the working tree, and sign-off r2 judged release 1.0 with the same figures as sign-off 3. `make views`
puts release 1.0's hand-off set in `build/views/`:

| file | content |
|---|---|
| `veq.lef` | abstract with the reserved M7 tracks open and the supply pins on M9 |
| `veq.gds` | layout with fill, as the sign-off run read it |
| `veq.v`, `veq_physical.v` | routed netlist without taps and fill, and with them |
| `veq_func.sdc`, `veq_shift.sdc` | constraints of the functional and scan shift modes |
| `veq_slow.lib`, `veq_typical.lib`, `veq_fast.lib` | timing models of SS, TT and FF (`runs/timing-models.rst`) |
| `veq_slow.spef`, `veq_typical.spef`, `veq_fast.spef` | parasitics per corner, from one set of RC rules |
| `manifest.txt` | commit, sign-off run and each file's checksum, written by `scripts/manifest.py` |

`doc/integration.rst` is the integration guide for these views.

## Closed and open

The RTL of release 1.0 is frozen (see the specification, section Floorplan, Outline). It changed after the
freeze only for the reset fixes that failing bench cases called for (`runs/signoff-3.rst`). Revision 2
changes it only through the patches of `eco/r2`.

Closed: the specification, the interface and the reference model of both revisions, the RTL, the
self-checking testbench (revision 2: coverage 99.8% of lines and 99.5% of branches, mutants 27 of 30 and 15
of 20 in control logic), the constraints of both modes, the full flow to GDS and views, the ECO stage of
revision 2 with its frozen check against release 1.0, timing in both modes at SS, TT and FF, DRC on the
kit's deck, which each run applies to 44 of the die's 216 windows, the sign-off's trace of the GDS against
the netlist (the kit has no LVS deck), equivalence of the synthesized, routed and ECO netlists with their
RTL, the clock tree skew with the SRAM clock pins, the abstract with the M7 reservation, the timing models of
release 1.0 and of the ECO database against flat timing (largest port difference 5.2 ps in both, at the
hold of `hsel`), and the one-lane model,
bench and synthesis of release 1.0 (`runs/lanes-1.rst`).

Open or not checked, none of them a sign-off item:
- Seven mutants of the revision 2 draw survive every block bench run; one more is caught by the AHB unit
  bench only. `doc/verification.rst` gives the reason for each, and for mutant 18 a margin case near the
  2.0 clock ratio that is not proved.
- That a set of an OSAT flag wins over a clear in the same cycle is tested by the AHB unit bench only,
  since the block's ports cannot show it.
- The rtl check of the sign-off rests 833 of 28,021 compare points of revision 2 (828 of 27,994 of
  release 1.0) on random cycles rather than a proof.
- Power and IR drop count each SRAM twice, from its typical-only view and from the specification's power
  (see Power above). SRAM paths rest on the typical-only views, and the three SPEF files come from one set
  of RC rules.
- The timing models of the ECO database give a `clk` minimum period 11.0 ps (TT) and 8.5 ps (FF) longer
  than flat OpenSTA, from state-dependent arcs on the rebuilt STATUS read path, which the two timers take
  differently (`runs/timing-models.rst`). The difference is on the safe side and was not removed.
- `veq1` (pending, `tool:`): the rtl check's random runs find 12 differences in `x_s15` of the lane 0 slicer,
  because after placement the check reads `x_s14[0]` and `yv_s14[0]`, which have no reset and only load 0,
  as constants while the netlist keeps them as registers (`runs/veq1-rtl-check.rst`). The equivalence proof
  of the routed netlist with the RTL's power-up state free stands in (`make equiv-veq1`, in CI); on a
  planted slicer fault it ends undecided, which fails it.
- `veqf`: the `clk` arrival at the `m_axis` output registers is 245.4 ps at SS against the specification's
  budget of about 200 ps, so `make check-clocks-veqf` fails, and with it `make signoff-veqf` and
  `make signoff`. Port timing passes (+79.9 ps at SS) because the port delays count from the mean arrival;
  a shallower tree was not tried. The `m_axis_tuser` registers stand 25 to 54 um from their pins.
- `veqf`: the RLS multiply-accumulate is placed in the south-west of the die, as in `veq1`, not between the
  bank pairs; no trial was run for `veqf` (`runs/veqf-layout.rst`).
- `veqf`: the mutant draw of the sign-off left survivors 19 and 30, which new tests catch
  (`tests/unit/slicer_boundary`, `tests/unit/block_cases`), and 98 and 99, which repeat earlier survivors
  (`doc/verification.rst`, section Fast Grade veqf). The RLS test holds a fixed schedule with one delay of d;
  its seeds vary the stimulus only.
- `veq1`: the RLS multiply-accumulate was placed at the west edge of the shared band rather than between the
  bank pairs, and the RLS engine lies in the west and middle of that band, with the configuration registers
  at its east end (`runs/veq1-layout.rst`). Four floorplan trials did not move it without a cost in timing.
- `veq1`: matrix bank 1's clock pin arrives 18.3 ps after the `clk` register mean at SS, within the 30 ps
  skew bound. The timing models' hold figure at `htrans[1]` differs from flat timing by 13.4 ps at SS, on the
  side of release 1.0's 5.2 ps, and was not traced.

## Using the repository

The build needs the installed tools named in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions) and the installed `signoff` command, which is the project's
sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command (below) |
| `make` | synthesis, layout to GDS and the hand-off views of release 1.0 in `build/`, then the revision 2 ECO and its views in `build/r2/`, then `veq1` and `veqf` with their views in `build/veq1/` and `build/veqf/` |
| `make signoff` | the whole sign-off of release 1.0, of the ECO database, of `veq1` and of `veqf`, each followed by the own checks |
| `make synth-veqf place-veqf finish-veqf gds-veqf views-veqf` | the stages of `veqf` |
| `make signoff-veqf` | the whole sign-off of `veqf` and its own checks alone |
| `make unit-test-veqf unit-fault-veqf` | the RLS, slicer-boundary and block-case tests of `veqf`, and their planted faults |
| `make endpoints-veqf` | setup endpoints within 30 ps at SS after placement and global route, by unit and stage |
| `make synth-veq1 place-veq1 finish-veq1 gds-veq1 views-veq1` | the stages of `veq1` |
| `make signoff-veq1` | the whole sign-off of `veq1` and its own checks alone |
| `make eco-r2` | the revision 2 sources, synthesis and ECO to GDS |
| `make scan-shift four-state check-clocks check-floorplan` | the project's own checks on release 1.0, and the same with `-r2` on the ECO layout, with `-veq1` on `veq1` and with `-veqf` on `veqf` |
| `make model-timing model-timing-r2 model-timing-veq1 model-timing-veqf` | the timing models of each level against flat timing at the ports |

`make signoff` takes about two hours on a clean checkout at eight threads (122 minutes in the release run of
release 1.3, with the four layouts built first in 3 minutes), because it runs every configuration with its
own checks, one whole sign-off at a time.

`make ci` runs the model tests, the unit benches, the bench with mutants and coverage, synthesis, the flow
through routing, the floorplan check with its failing case, the early and layout sign-off checks, the
equivalence proof of the routed netlist and the abstract check with its failing case. For revision 2 it runs
the patched model tests, the patched AHB unit bench with its planted faults, the patched bench with mutants
and coverage, the ECO stage (which fails on a router violation or negative slack in the flow's timing), the
floorplan and scan-shift checks and the frozen check on the ECO layout, and the equivalence proof of the ECO
netlist with the patched RTL. For `veq1` it runs the one-lane bench with mutants and coverage, synthesis, the
flow through detailed routing, the floorplan check with its failing case, the early check and the
equivalence proof of the routed netlist with the RTL. For `veqf` it runs the locked bench with mutants and
coverage, the RLS, slicer-boundary and block-case tests with their planted faults, synthesis, the flow
through detailed routing and the SLVT stage, the floorplan check with its failing case, the early check and
the equivalence proof of the routed netlist with the RTL; `veqf` has no changed module, so no module
comparison runs. The `veq1` steps run beside the others at 6 threads and the `veqf` steps in a third lane at
4 threads (its layout stages at the 8 of their settings), once the revision 2 copy, the one-lane vectors and
the `veqf` copy are written. A rehearsal of `.ci/run` with no home folder on a
clean clone of commit `d2d8705`, run beside the release run of release 1.3, passed every step in 36 minutes:
`ci veq: 21 passed` in 36 minutes, `ci veq1: 8 passed` in 9 and `ci veqf: 10 passed` in 18. On an idle
machine the `veq` lane took 30 minutes in the rehearsal of release 1.2. It leaves to
`make signoff` the rest of the sign-off of the ECO database, of `veq1` and of `veqf` (gate simulation, the equivalence
and rtl checks of the command, timing at three corners, power, IR drop, DRC, LVS, goals and record), the
clock, abstract and four-state checks on their layouts, and the views.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface, design review table, verification notes |
| `rtl/`, `sim/` | RTL, one module per file, and behavioural models of the three SRAM macros |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | block testbench, generated cases with their generator, unit benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS, views and ECO stages |
| `scripts/` | own checks and build scripts |
| `signoff/` | sign-off configurations of release 1.0, revision 2, `veq1` and `veqf`, locked limits and the pending list |
| `eco/` | the revision 2 patches and design description, which the ECO build applies to a copy |
| `veq1/` | the top of the one-lane derivative and its design description |
| `veqf/` | the top of the fast grade and its design description |
| `tools/` | tool commands, the synthesis script, the ECO patch script and tool versions |
| `runs/` | run table, run records and the layout picture |
