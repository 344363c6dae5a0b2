# Rangeley-VEQ

Rangeley-VEQ is a two-lane nonlinear equalizer for APSK symbols up to 64APSK, for a wideband satellite
modem SoC that carries one instance per receive carrier. Each cycle of its 1.35 GHz clock it takes two
symbols from an AXI4-Stream input, applies a third-order Volterra kernel of eight complex terms to each,
decides the nearest constellation point, and sends the equalized symbol and its point index out on a
second stream. A decision-directed RLS engine adapts the kernel once every 192 beats, and an AHB-Lite
slave on its own clock holds thresholds, forgetting factor and initial state. The block is one flat
ASAP7 macro with nine SRAMs.

![Routed layout](runs/layout.png)

The routed layout: lane 0 runs west to east along the north band and lane 1 along the south band, the
shared coefficient registers and the RLS engine with its four matrix banks and the kernel memory fill the
middle band, and the centroid tables stand in facing pairs at the east end of each lane band.

## Status

The block is **not signed off**. The last whole sign-off run (`runs/signoff-2.rst`, run on the layout of
commit `7f88a43`) passed every check of the sign-off command but `record`, which failed only on its own
pending row; that run wrote `runs/signoff.csv` and the row is removed. The project's own clock check still
fails the specification's 30 ps bound on the `clk` tree at SS, so the item stands open in
`signoff/pending`.

The table gives each target against the measured result, with the run that measured it (routed figures
from sign-off 2, floorplan figures from the floorplan check of the same layout).

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS, both modes | 740.7 ps, slack >= 0 | +24.8 ps | sign-off 2 |
| hold at FF, both modes | slack >= 0 | +15.4 ps | sign-off 2 |
| throughput | 2 symbols per cycle | 2.0 | sign-off 2, bench `workload` |
| kernel update interval | <= 192 cycles | 192 | sign-off 2, bench `workload` |
| latency, port to port | <= 20 enabled cycles | 20 under every idle pattern | sign-off 2, all bench runs |
| bit-exact output | model equals RTL | 12 of 12 bench runs | sign-off 2 |
| size | about 85,000 cells | 65,323 synthesized, 78,208 placed with taps and buffers | sign-off 2 |
| starting utilization | 62% | 62.6% | floorplan check |
| outline | 3:2, long side west-east | 174.96 x 115.56 um core (1.514) | floorplan check |
| pin edges | stream in west, out east, AHB and clocks north | met | floorplan check |
| signal layers, M7 reservation | M1 to M7, one M7 track in three free | M2 to M7, 934 tracks reserved | floorplan check |
| SLVT share | <= 35% of cells | 25.4% | floorplan check |
| scan | 16 chains | 15 x 594-595 (`clk`), 1 x 90 (`hclk`) | scan shift simulation |
| static IR drop | <= 3% per rail | 1.24% | sign-off 2 |
| clock tree skew (specification) | <= 30 ps at SS | 32.9 ps with SRAM pins, 17.8 ps registers (open) | clock check |
| power at the workload | reported | 95.8 mW at TT (estimate, SRAM powers from the specification) | sign-off 2 |

The block is smaller than the planned 85,000 cells because the tap array keeps its products in radix-4
Booth form; `LANES = 2` is the setting nearest the plan (`runs/synthesis-timing.rst`).

## Closed and open

The RTL is frozen (see the specification, section Floorplan, Outline): from here on an RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`.

Closed: the specification, the reference model, the RTL, the self-checking testbench (12 runs, bit-exact,
coverage 99.8% of lines and 99.5% of branches, mutants 28 of 30 and 16 of 20 in control logic), the
constraints of both modes, the full flow to GDS and views, timing in both modes at SS, TT and FF, DRC and
LVS on the kit's decks, equivalence of the synthesized and routed netlists with the RTL, and the scan
shift and four-state checks.

Open: the clock tree skew with the SRAM clock pins included (`runs/clock-skew.rst`), and `LANES = 1`, which elaborates and passes the unit benches but is not run through
the block bench or the flow. The six mutants that survive are explained in `doc/verification.rst`.

## Using the repository

The build needs the installed tools named in `tools/README.rst` (synthesis, place and route, simulation
and equivalence, with their versions) and the installed `signoff` command, which is the project's
sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the bench with mutants and coverage, synthesis, the flow through routing, the floorplan check, early and layout sign-off checks, the equivalence proof of the routed netlist, and the abstract check with its failing case |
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
