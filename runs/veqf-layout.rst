.. ---------------------------------------------------------------------------
.. veqf-layout.rst : first synthesis and layouts of the fast grade veqf
.. ---------------------------------------------------------------------------

Layout of the Fast Grade veqf
=============================

``veqf`` is revision 2 at two lanes with ``clk`` at 666.6 ps, synthesized
and laid out as a new base. This record covers every run of ``veqf`` that
decided something, from the first synthesis to the whole sign-off. Slack is
at SS for setup and at FF for hold, with 5% derates, in ps. The layout runs
used 8 threads.

First Synthesis
---------------

Synthesis of commit ``215d8a2`` (``make synth-veqf``) ran the unchanged
revision 2 RTL against ``constraints/func_veqf.sdc``. It gave 68,843 cells
with the nine SRAMs, 9,034 of them registers, and 12,114.1 um2 of cell and
macro area, 1.4% above the revision 2 netlist synthesized at 740.7 ps. Its
estimate of the built layout missed the clock by 109 ps, on a path from the
window into the tap array's S11 rows. The notes are quoted in the log
excerpts of ``tools/``. The same estimate was 66 to 77 ps below the routed
slack of ``veq`` and revision 2, so the layout was the judge, as the
specification's stage budget asks.

Outline
-------

The first layouts were to use a provisional outline: the core of the SoC
slot at 3:2, with the row count four more than a multiple of eight for the
macro step of the northern tables. The floorplan stage printed these lines.

.. code-block:: text

   floorplan: cells 10220.6 um2, macros 2615.8 um2, core 176.580 x 117.720 um, die 180.900 x 122.040 um
   floorplan: utilization 61.75 %, aspect 1.500

The standard cells at scan area take 10,220.6 um2, within the 10,580 um2
that fit in the slot at 62%, and the starting utilization is already within
62% +/- 1%. The die is 22,077 um2 against the specification's 22,600 um2.

First Layout
------------

The first layout (commit ``215d8a2``) ran the stage scripts of ``veq`` with
the bands, macros and pins of ``veq`` through detailed routing. Its first
placement stopped in the SLVT cap step with ``ODB-0368`` on a kept port
buffer: the settings of ``veq1`` keep port buffers from the repairs, and the
cap step then tried to swap one that repair had made SLVT. The setting was
left out of the ``veqf`` settings, as for ``veq``. The sign-off command's
electrical check later found every port buffered.

=========================== ============ ========== ========================================
step                        setup        hold       note
=========================== ============ ========== ========================================
global placement            -97.2        n/a        TNS -23,662.6 ps, before repair
placement, repaired         +13.0        n/a        75,572 cells, 31.2% SLVT
clock tree, before repair   -15.0        -33.5      TNS -1,084.7 ps
clock tree, repaired        +13.5        +20.0      latency 236 ps, skew 20.7 ps at SS
global route                -5.2         +6.4       TNS -5.2 ps
global route, repaired      +10.2        +20.0      308 gcell edges over adjusted capacity,
                                                    all with free tracks
detailed route              n/a          n/a        0 router violations
=========================== ============ ========== ========================================

Endpoints
---------

The specification asks the first layout for every endpoint with a shortfall
at 666.6 ps, by unit and stage. ``make endpoints-veqf`` lists every setup
endpoint within 30 ps of zero at SS on the placed database (placement
estimates) and on the globally routed one (global routes made again), one
path per endpoint, with the cells on its path (``flow/endpoints.tcl``), and
groups them (``scripts/endpoint_groups.py``). No endpoint falls below zero
on either database: 534 endpoints in 31 groups lie within 30 ps after
placement and 595 in 30 groups after global route. The table below was
written by ``scripts/endpoint_groups.py`` from the global-route list, with
the groups whose worst slack is 15 ps or less.

.. list-table:: Setup endpoints of the first layout within 15 ps at SS after global route
   :header-rows: 1

   * - unit
     - stage
     - endpoints
     - worst slack (ps)
     - depth of worst
     - depths
   * - ``u_veq.u_kernel_store.u_ram.u_ram``
     - ``wd_in``
     - 4
     - +4.9
     - 14
     - 14 to 14
   * - ``u_veq.u_rls.u_datapath.u_mac``
     - ``sum``
     - 62
     - +7.8
     - 23
     - 18 to 23
   * - ``u_veq.g_lane[*].u_taps.g_out[*]``
     - ``s11_rows``
     - 206
     - +9.2
     - 13
     - 11 to 19
   * - ``u_veq.u_rls.u_datapath.u_mac``
     - ``slice``
     - 108
     - +12.0
     - 17
     - 12 to 20
   * - ``u_veq.g_basis[*].u_basis``
     - ``s9_cub``
     - 39
     - +12.1
     - 18
     - 17 to 20
   * - ``u_veq.u_rls.u_datapath.u_div``
     - ``remainder``
     - 4
     - +12.4
     - 19
     - 15 to 19
   * - ``u_veq.u_coeff.g_lane[*].g_group[*].g_correction``
     - ``word``
     - 20
     - +13.2
     - 15
     - 13 to 16

The paths nearest zero are the RLS engine's kernel write-back (from the
update context register into the kernel memory's write data), the
multiply-accumulate's sum and slice registers, the tap array's S11 rows and
the basis unit's cube. The reciprocal's remainder, a recurrence that may not
take a register, has 12.4 ps. Since no endpoint has a shortfall, no unit
changes: the RTL of ``veqf`` was frozen as the revision 2 copy, the
``veqf`` folder holds no speed patch, and no module comparison with revision
2 is needed. The outline of the first layout became the frozen outline
(commit ``911251b``), and the layout built again from it has the same routed
DEF, since only the utilization tolerance of the floorplan check changed.

First Sign-off Checks
---------------------

The sign-off command's slack, electrical and clock checks on the first
routed layout (``--only slack,electrical,clocks``) passed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 362 s
   PASS  slack        42 of 42 items passed, 362 s
   slack setup/func/SS pass 0.018378 ns (at least 0), u_veq.u_rls.u_datapath.u_mac.factor[0][8]$_DFF_P_/QN
         to u_veq.u_rls.u_datapath.u_mac.slice[0][1][32]$_DFF_P_/D
   slack output_setup/func/SS pass 0.090674 ns (at least 0), u_veq.u_beat_ctrl.ctx[54]$_SDFFE_PP0P_/QN to m_axis_tuser[12]

Setup is +18.4 ps at SS, +164.8 at TT and +205.7 at FF; hold is +23.0,
+24.0 and +16.9 ps. The ``m_axis`` outputs keep +90.7 ps at SS with 220 ps of
mean clock arrival at the registers. The port budgets are counted from that
mean arrival, as in ``veq``, so the insertion delay of the tree does not
come out of the output budget.

SLVT Share After Routing
------------------------

The floorplan check on the routed DEF of the frozen outline found 34,869
SLVT cells of 82,985 (42.0%) against the specification's 35%. Placement ends
at 31.2%, and the repairs after the clock tree and on the global routes take
SLVT wherever it gains. A stage after routing (``flow/vt_cap.tcl``, commit
``ae62b77``) now returns SLVT cells with setup slack to LVT on the routed
database, whose footprints and pins are the same, so no wire changes. It
times the design on extracted parasitics, swaps batches of the cells with
the most slack, and takes a batch back when setup at SS falls below the
10 ps repair margin, keeping the cells of the worst paths SLVT. A first
version that halved the batch on each failure stopped at 37.8%, because a
few cells with ample slack of their own lie on paths that an LVT neighbour
makes critical.

.. code-block:: text

   vt_cap: batch of 2000 taken back (setup -30.3 ps, hold 15.4 ps), 43 cells of the worst paths kept
   vt_cap: 8314 SLVT cells returned to LVT, 26555 of 82985 left (32.0 %)
   timing vt_cap       slow  setup     14.2 ps   hold     28.9 ps

============================= ============ ============ ============
figure                        before       after        change
============================= ============ ============ ============
SLVT cells, routed            42.0%        32.0%        -8,314 cells
setup at SS, flow (ps)        +14.2        +14.2        0
setup at SS, sign-off (ps)    +18.4        +18.5        +0.1
``m_axis`` output setup (ps)  +90.7        +79.9        -10.8
hold at FF (ps)               +16.9        +16.9        0
============================= ============ ============ ============

Sign-off veqf-1
---------------

The whole sign-off with ``--record`` (``make signoff-veqf
SIGNOFF_FLAGS=--record``, commit ``ae62b77`` with the configuration of
commit ``215d8a2``) passed and wrote the ``veqf`` rows of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS veqf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +18.5 ps at SS, +151.2 at TT and +202.2 at FF in functional mode;
hold is +23.0, +24.0 and +16.9 ps. The die is 22,077 um2, the static drop
1.39% and the power at the workload 103.8 mW at TT. Every own check in the
target passed but the clock check, which failed on the insertion delay at
the output registers.

.. code-block:: text

   PASS  skew clk slow                  16.4 ps (bound 30, registers alone 16.4)
   INFO  insertion clk slow           mean  224.0 ps  min  218.1  max  234.5  (8933 registers, 9 memory pins)
   FAIL  output insertion clk slow     245.4 ps latest (budget 200), mean 242.7 over 65 registers

The tree reaches the output strip, at the east edge of the middle band and
farthest from the ``clk`` pin at the middle of the north edge, last. With the
skew bound of 30 ps the whole tree would have to be about 25 ps shallower to
bring the strip to 200 ps. No such tree was tried, and the item is open. The
``m_axis`` outputs meet the SoC's output delay with +79.9 ps at SS, since the
port delays count from the register mean.

Placement of the RLS Engine
---------------------------

The plan puts the RLS multiply-accumulate between the bank pairs. As in
``veq1``, the placer did not: ``scripts/unit_places.py`` on the routed DEF
puts the median of its 914 registers at x = 28.9 um, y = 19.7 um, in the
south-west, while the gap between the pairs lies at x = 74.8 to 96.4 um in the
middle band. The four fence and floorplan trials of ``veq1`` (record
"veq1: Synthesis, Floorplan and First Layouts") did not bring it there
without timing cost, and with +18 ps of setup margin no trial was run for
``veqf``. The item is open.
