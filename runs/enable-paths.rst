.. ---------------------------------------------------------------------------
.. enable-paths.rst : enable and swap endpoints, exceptions, clock arrivals
.. ---------------------------------------------------------------------------

Routed Timing: Enable and Swap Endpoints, Exceptions and Clock Arrivals
=======================================================================

The specification requires that the clock-gate enables, the active coefficient
registers and the kernel swap carry no multicycle or false path (section
Budgets, Planned critical paths). This record shows it from the timing of
sign-off 3, on the routed layout of commit ``67621e7``, and gives the clock
arrivals of the routed tree from which the specification's budgets and the
Integration Guide's insertion delays are taken.

``scripts/enable_paths.py --work DIR`` times the routed netlist
``build/flow/final.v`` in sta, once for each mode at SS and for func at TT and
FF, with the libraries, the SPEF and the effective SDC of the sign-off run
folder (``--run``, by default ``build/signoff/veq``), and writes the tables
below. It took 4 minutes on two threads, and stops with exit code 2 when a timing
session fails. Its worst setup slack in func at SS is 33.8 ps, the same as the
sign-off run's, so it times the same design and constraints.

1. Enable and Swap Endpoints
----------------------------

Every clock-gate enable pin in the fanout of the registered TVALID
(``u_input.beat_en``) is an endpoint, which is all 37 gates: 11 datapath gates
on ``beat_en | rst``, the 8 gates of the staged set, whose load includes the
accepted frame start, and the 18 gates of the active sets on
``beat_en & swap``. The active coefficient registers are the code and
correction words of both lanes, and the swap enable is the 18 ``swap``
registers, one for each coefficient group. The worst paths at SS are listed
below.

================================================ ==== ===== ========== ============= ================ ===============
endpoints                                        pins timed path group required (ps) setup slack (ps) hold slack (ps)
================================================ ==== ===== ========== ============= ================ ===============
clock-gate enables, datapath (beat_en | rst)     11   11    clk        738.5         161.8            221.3
clock-gate enables, staged set loads             8    8     clk        792.7         140.4            165.0
clock-gate enables, active sets (beat_en & swap) 18   18    clk        763.6         195.1            198.3
active coefficient registers, lane 0 (D)         320  318   clk        901.0         49.0             55.4
active coefficient registers, lane 1 (D)         320  318   clk        903.0         55.1             49.2
swap enable registers, both lanes (D)            18   18    clk        904.6         349.5            107.6
================================================ ==== ===== ========== ============= ================ ===============

Every endpoint with a path is a single-cycle setup check in the ``clk`` group.
The required times lie within one period (740.7 ps) plus the capture clock,
and a multicycle path of two would add a whole period to them. No endpoint
falls into the path delay group. The worst endpoints, with the check's setup
time, the clock skew from launch to capture and the capture clock latency, are
the following.

================================================ ============================================================== =============== =============== ==================
endpoints                                        worst setup endpoint                                           setup time (ps) clock skew (ps) capture clock (ps)
================================================ ============================================================== =============== =============== ==================
clock-gate enables, datapath (beat_en | rst)     g_lane[0].u_taps.g_out[1].u_gate.u_icg/ENA                     78.0            165.7           89.8
clock-gate enables, staged set loads             u_coeff.g_staged[6].u_gate.u_icg/ENA                           72.8            116.6           131.9
clock-gate enables, active sets (beat_en & swap) u_coeff.g_lane[0].g_group[4].u_gate.u_icg/ENA                  79.5            139.1           116.5
active coefficient registers, lane 0 (D)         u_coeff.g_lane[0].g_group[8].g_correction.word[9]$_SDFF_PP0_/D 29.3            55.4            203.6
active coefficient registers, lane 1 (D)         u_coeff.g_lane[1].g_group[8].g_correction.word[7]$_SDFF_PP1_/D 31.1            51.6            207.4
swap enable registers, both lanes (D)            u_coeff.g_lane[1].swap[5]$_SDFF_PP0_/D                         38.5            33.6            209.4
================================================ ============================================================== =============== =============== ==================

No path ends at bits 15 and 31 of the correction word of each lane
(``u_coeff.g_lane[*].g_group[8].g_correction.word[15]`` and ``word[31]``).
Those bits never change, and a tie cell holds their D pin low.

The gates' clock arrives 59 to 127 ps before the register mean, and the gate's
setup at SS is 73 to 80 ps at the worst endpoints against the 45 ps planned.
The enable paths still keep 140 ps or more.

2. Exceptions
-------------

The constraints hold 18 exceptions, counted as the sign-off command counts
them: the case analysis on ``scan_en`` and the path exceptions of each mode.
Each path exception was measured with the delay limits applied and the false
paths not yet applied. The table gives the endpoints that each covers, the
sign-off run's own count, and how many of them lie on an enable, coefficient or
swap cell.

===== ==== ======================================================================================= ========= ======== =======
mode  line exception                                                                               endpoints sign-off targets
===== ==== ======================================================================================= ========= ======== =======
func  30   set_case_analysis 0 [get_ports scan_en]                                                 0         none     0
func  58   set_max_delay 740.7 -ignore_clock_latency -from [get_ports scan_in*]                    16        16       0
func  59   set_max_delay 740.7 -ignore_clock_latency -to   [get_ports scan_out*]                   16        16       0
func  60   set_false_path -hold -from [get_ports scan_in*]                                         16        16       0
func  61   set_false_path -hold -to   [get_ports scan_out*]                                        16        16       0
func  66   set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n]                       2         2        0
func  67   set_false_path -hold -from [get_ports rst_n]                                            2         2        0
func  90   set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk] 36        36       0
func  91   set_max_delay 740.7 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]  45        45       0
func  92   set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]                      36        36       0
func  93   set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]                       45        45       0
shift 30   set_case_analysis 1 [get_ports scan_en]                                                 0         none     0
shift 65   set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]                       2         2        0
shift 66   set_false_path -hold -from [get_ports rst_n]                                            2         2        0
shift 88   set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk] 36        36       0
shift 89   set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]  45        45       0
shift 90   set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]                      36        36       0
shift 91   set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]                       45        45       0
===== ==== ======================================================================================= ========= ======== =======

The path exceptions cover 396 endpoints, the sign-off's figure, and none of
them is a pin of the 695 enable, coefficient and swap cells. The case analysis
holds the test enable (SE) of all 695 cells constant in each mode, and no
other of their pins. The four D pins held by tie cells are constant in both
modes too. The covered endpoints are grouped below by the exceptions that
cover them.

================================= ========= ==================================================================================================================================================================================================================================================================================================================================================================================================================
exceptions                        endpoints names
================================= ========= ==================================================================================================================================================================================================================================================================================================================================================================================================================
func:58 func:60                   16        g_basis[*].u_basis.s7_power[*]/SI, g_basis[*].u_basis.s9_cub[*]/SI, u_ahb_cdc.u_sync_ack.sync_stage1/SI, u_centroids.captured[*][*]/SI, u_input.g_lane[*].delay[*]/SI, u_rls.u_datapath.gain_im[*][*]/SI (2), u_rls.u_datapath.gain_re[*][*]/SI, u_rls.u_datapath.u_div.gamma[*]/SI (4), u_rls.u_datapath.u_div.remainder[*]/SI, u_rls.u_datapath.u_mac.slice[*][*][*]/SI (2), u_rls.u_datapath.u_mac.sum[*][*]/SI
func:59 func:61                   16        scan_out[*] (16)
func:66 func:67 shift:65 shift:66 2         u_reset_sync.sync_stage1/RESETN, u_reset_sync.sync_stage2/RESETN
func:90 func:92 shift:88 shift:90 36        u_ahb_cdc.u_sync_ack.sync_stage1/D, u_ahb_cdc.u_sync_fresh.sync_stage1/D, u_ahb_slave.hrdata[*]/D (32), u_ahb_slave.hreadyout/D, u_ahb_slave.hresp/D
func:91 func:93 shift:89 shift:91 45        u_ahb_cdc.cmd_addr[*]/D (14), u_ahb_cdc.cmd_wdata[*]/D (28), u_ahb_cdc.cmd_write/D, u_ahb_cdc.u_sync_req.sync_stage1/D, u_ahb_cdc.u_sync_seen.sync_stage1/D
================================= ========= ==================================================================================================================================================================================================================================================================================================================================================================================================================

The scan inputs reach the first flop of each chain and the scan outputs are
ports, so the scan exceptions of func cover 16 endpoints each. The crossing
exceptions cover the same endpoints in both modes, because the ports of chain
15, which runs on ``hclk``, are timed against ``hclk`` in shift mode.

3. Clock Arrivals
-----------------

The clock arrivals of the routed tree, midway between early and late with the
5% derates, are given below for the register sinks, the SRAM clock pins and
the clock-gate clock pins. The register means equal the sign-off's own
``clock_arrival`` figures.

=================== ===== ====================== ====================== ======================
sinks               count SS mean (range), ps    TT mean (range), ps    FF mean (range), ps
=================== ===== ====================== ====================== ======================
clk registers       8924  223.3 (214.4 to 232.4) 167.9 (155.8 to 175.9) 137.1 (123.1 to 145.1)
hclk registers      101   59.9 (58.8 to 60.5)    44.7 (43.5 to 45.2)    36.1 (34.9 to 36.7)
clk SRAM clock pins 9     224.9 (220.4 to 227.7) 168.5 (166.8 to 170.9) 137.1 (134.2 to 140.1)
clk clock gates     37    134.0 (96.8 to 164.7)  100.2 (73.0 to 123.7)  81.7 (59.8 to 100.9)
=================== ===== ====================== ====================== ======================

Each SRAM clock pin has a driver of its own in its channel, and its offset
from the register mean is given in brackets.
The ``wclk`` pin of each bank shares the net of its ``rclk``.

============================================ ================== ================== ==================
SRAM clock pin                               SS, ps (from mean) TT, ps (from mean) FF, ps (from mean)
============================================ ================== ================== ==================
u_centroids.g_table[0].u_ram.u_macro/clk     224.4 (+1.2)       167.9 (+0.1)       136.5 (-0.6)
u_centroids.g_table[1].u_ram.u_macro/clk     224.7 (+1.4)       168.1 (+0.3)       136.7 (-0.5)
u_centroids.g_table[2].u_ram.u_macro/clk     220.4 (-2.9)       166.8 (-1.1)       136.9 (-0.2)
u_centroids.g_table[3].u_ram.u_macro/clk     227.7 (+4.4)       170.4 (+2.5)       138.6 (+1.4)
u_kernel_store.u_ram.u_ram/clk               223.7 (+0.4)       168.0 (+0.1)       137.2 (+0.1)
u_rls.u_matrix.g_bank[0].u_bank.u_macro/rclk 226.2 (+3.0)       167.4 (-0.4)       134.7 (-2.4)
u_rls.u_matrix.g_bank[1].u_bank.u_macro/rclk 225.6 (+2.3)       166.9 (-1.0)       134.2 (-3.0)
u_rls.u_matrix.g_bank[2].u_bank.u_macro/rclk 226.3 (+3.1)       170.9 (+3.1)       140.1 (+2.9)
u_rls.u_matrix.g_bank[3].u_bank.u_macro/rclk 225.5 (+2.2)       170.2 (+2.3)       139.2 (+2.0)
============================================ ================== ================== ==================

The worst paths from and to the SRAMs and at the ports, in func at SS, are
listed below. They are the measured side of the specification's budgets.
Paths that cross to ``hclk`` are left out of the SRAM rows.

================================= ========= ================ =============== =============== ==============
paths                             endpoints setup slack (ps) hold slack (ps) setup time (ps) hold time (ps)
================================= ========= ================ =============== =============== ==============
centroid tables, from the outputs 96        394.8            173.6           -               -
centroid tables, to the inputs    136       130.7            81.8            50.0            50.0
kernel memory, from the outputs   444       122.8            194.3           -               -
kernel memory, to the inputs      36        44.7             92.2            50.0            50.0
matrix banks, from the outputs    64        192.7            202.5           -               -
matrix banks, to the inputs       320       262.3            75.6            50.0            50.0
================================= ========= ================ =============== =============== ==============

============================ ========= ================ ===============
paths                        endpoints setup slack (ps) hold slack (ps)
============================ ========= ================ ===============
s_axis_* to the registers    45        191.8            20.4
registers to m_axis_*        65        171.8            92.1
AHB inputs to the registers  65        1101.0           47.9
registers to the AHB outputs 34        1099.1           92.2
============================ ========= ================ ===============

4. Not Checked
--------------

The endpoints were timed at SS only, and hold was read at SS, not at FF, where
sign-off holds it. The script lists the exceptions from the constraint files as
they stand when it runs, and relies on the comparison with the run's counts to
notice a file changed since. Paths through the SRAMs rest on their
typical-only views. The record was made on sign-off 3's run folder
after that run.
