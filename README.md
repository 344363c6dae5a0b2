# Rangeley-VEQ

Rangeley-VEQ is a two-lane nonlinear equalizer for APSK symbols up to 64APSK, for a wideband satellite
modem SoC that carries one instance per receive carrier. Each cycle of its 1.35 GHz clock it takes two
symbols from an AXI4-Stream input, applies a third-order Volterra kernel of eight complex terms to each,
decides the nearest constellation point, and sends the equalized symbol and its point index out on a
second stream. A decision-directed RLS engine adapts the kernel once every 192 beats, and an AHB-Lite
slave on its own clock holds thresholds, forgetting factor and initial state. The block is one flat
ASAP7 macro with nine SRAMs.

![Routed layout](runs/layout.png)

The routed layout of release 1.0 (route 6, drawn by `flow/picture.tcl` from `build/flow/final.def` and
scaled to 1,000 pixels wide), with M3 and M4 shown: lane 0 runs west to east along the north band and lane 1 along the south band, the
shared coefficient registers and the RLS engine with its four matrix banks and the kernel memory fill the
middle band, and the centroid tables stand in facing pairs at the east end of each lane band.

## Status

The block is **signed off**. The closing run, sign-off 3 (`runs/signoff-3.rst`), built the layout from a
clean checkout of commit `67621e7` and ended in `SIGNOFF PASS veq: 28 passed`, and every own check passed
on it. The release run (`runs/release-1.0.rst`) built the same layout again from a clean checkout of commit
`351c5bc`, tagged `v1.0`, where `make signoff` ended in `SIGNOFF PASS veq: 29 passed` and
`signoff run signoff/veq.toml --release` in `SIGNOFF PASS veq: 29 passed`. `signoff/pending` is empty.

The table gives each target against the measured result, with the run that measured it (routed figures
from sign-off 3, floorplan and clock figures from the own checks of the same build; the release run gave
the same figures).

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS, both modes | 740.7 ps, slack >= 0 | +33.8 ps | sign-off 3 |
| hold at FF, both modes | slack >= 0 | +12.5 ps (+20.4 ps at SS) | sign-off 3 |
| throughput | 2 symbols per cycle | 2.0 | sign-off 3, bench `workload` |
| kernel update interval | <= 192 cycles | 192 | sign-off 3, bench `workload` |
| latency, port to port | <= 20 enabled cycles | 20 under every idle pattern | sign-off 3, all bench runs |
| bit-exact output | model equals RTL | every bench run | sign-off 3 |
| size | about 85,000 cells | 66,214 synthesized, 78,426 placed with taps and buffers | sign-off 3 |
| outline | die at most 21,500 um2, frozen | 179.28 x 119.88 um, 21,492 um2 | sign-off 3 |
| starting utilization | 62% | 62.7% | floorplan check, sign-off 3 build |
| core shape | 3:2, long side west-east | 174.96 x 115.56 um core (1.514) | floorplan check |
| pin edges | stream in west, out east, AHB and clocks north | met | floorplan check, abstract check |
| pin spacing | neighbouring pins at least four tracks (0.192 um) apart | 0.432 um least, on the east edge | floorplan check, release 1.0 layout |
| signal layers, M7 reservation | M1 to M7, one M7 track in three free | M2 to M7, 934 tracks open in the abstract | floorplan check, abstract check |
| SLVT share | <= 35% of cells | 26.3% | floorplan check |
| scan | 16 chains | 15 x 594-595 (`clk`), 1 x 101 (`hclk`) | scan shift simulation |
| static IR drop | <= 3% per rail | 1.24% | sign-off 3 |
| clock tree skew (specification) | <= 30 ps | `clk` 18.0 / 19.7 / 21.5 ps at SS / TT / FF, SRAM pins included | clock check |
| power at the workload | reported | 95.7 mW at TT, 67.2 mW of it in the SRAMs (estimate, see Power below) | sign-off 3 |

The block is smaller than the planned 85,000 cells because the tap array keeps its products in radix-4
Booth form; `LANES = 2` is the top of the accepted range (`runs/synthesis-timing.rst`, Specification
section 12.1).

### Power

The power check of sign-off 3 ran the bench's `workload` case on the routed netlist at TT, with the
extracted parasitics and the 740.7 ps clock period. Its 95.7 mW splits as listed below.

| part | mW | rests on |
|---|---|---|
| standard cells, clock network | 7.4 | the kit's TT Liberty and the workload's activity |
| standard cells, sequential | 13.0 | the same |
| standard cells, combinational | 8.1 | the same |
| SRAMs, their own views | 48.4 | the SRAMs' typical-only Liberty views and the workload's activity (3.76 mW for each centroid table and for the kernel memory, 7.39 mW for each matrix bank) |
| SRAMs, added | 18.8 | the specification's SRAM powers (2.0 mW for each centroid table, 2.5 mW for each matrix bank, 0.8 mW for the kernel memory), which `[power.macro_mw]` in `signoff/veq.limits.toml` adds to each instance |
| total | 95.7 | 28.5 mW of standard cells and 67.2 mW of SRAMs |

The specification gives its SRAM powers as each memory's whole power for the drop analysis (section
Floorplan, Power grid), and the sign-off setting adds them to the power that the views already carry. The IR
analysis therefore counts the SRAMs twice, and its 1.24% is conservative. Glitch power is not counted,
because the activity comes from a simulation without cell delays.

## Release 1.0

Release 1.0 is commit `351c5bc`, tagged `v1.0`. From a clean checkout of it, `make signoff` built the
layout, the GDS and the hand-off views, ran the whole sign-off and the own checks, and
`signoff run signoff/veq.toml --release` then passed (`runs/release-1.0.rst`). `make views` puts the
hand-off set in `build/views/`:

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

The RTL is frozen (see the specification, section Floorplan, Outline). It changed after the freeze only for
the reset fixes that failing bench cases called for (`runs/signoff-3.rst`).

Closed: the specification, the reference model, the RTL, the self-checking testbench (coverage 99.8% of
lines and 99.5% of branches, mutants 27 of 30 and 16 of 20 in control logic), the constraints of both
modes, the full flow to GDS and views, timing in both modes at SS, TT and FF, DRC on the kit's deck, which
each run applies to 44 of the die's 216 windows, the sign-off's trace of the GDS against the netlist (the kit
has no LVS deck), equivalence of the synthesized and routed netlists with the RTL, the clock tree skew with the SRAM
clock pins, the abstract with the M7 reservation, the timing models against flat timing (largest
difference 5.2 ps, at the hold of `hsel`), and the one-lane model, bench and synthesis (`runs/lanes-1.rst`).

Open or not checked, none of them a sign-off item:
- Six mutants of the sign-off draw survive every block bench run; one more is caught by the AHB unit bench
  only. `doc/verification.rst` gives the reason for each, and for mutant 18 a margin case near the
  2.0 clock ratio that is not proved.
- The rtl check of the sign-off rests 828 of 27,994 compare points on random cycles rather than a proof.
- Power and IR drop count each SRAM twice, from its typical-only view and from the specification's power
  (see Power above). SRAM paths rest on the typical-only views, and the three SPEF files come from one set
  of RC rules.
- The one-lane size was not laid out.

## Using the repository

The build needs the installed tools named in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions) and the installed `signoff` command, which is the project's
sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the bench with mutants and coverage, synthesis, the flow through routing, the floorplan check with its failing case, early and layout sign-off checks, the equivalence proof of the routed netlist, and the abstract check with its failing case |
| `make` | synthesis, layout to GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) in `build/` |
| `make signoff` | the whole sign-off run on the layout |
| `make scan-shift four-state check-clocks check-floorplan` | the project's own checks |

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | tool commands, the synthesis script and tool versions |
| `runs/` | run table, run records and the layout picture |
