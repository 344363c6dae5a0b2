.. ---------------------------------------------------------------------------
.. enable-paths.rst : enable and swap endpoints, exceptions, clock arrivals
.. ---------------------------------------------------------------------------

Routed Timing: Enable and Swap Endpoints, Exceptions and Clock Arrivals
=======================================================================

The specification requires that the clock-gate enables, the active coefficient
registers and the kernel swap carry no multicycle or false path (section
Budgets, Planned critical paths). This record shows it from the timing of
sign-off 2, on the routed layout of commit ``7f88a43``, and gives the clock
arrivals of the routed tree from which the specification's budgets and the
Integration Guide's insertion delays are taken.

``scripts/enable_paths.py --work DIR`` times the routed netlist
``build/flow/final.v`` in sta, once for each mode at SS and for func at TT and
FF, with the libraries, the SPEF and the effective SDC of the sign-off run
folder (``--run``, by default ``build/signoff/veq``), and writes the tables
below. It took 4 minutes on two threads, and stops with exit code 2 when a timing
session fails. Its worst setup slack in func at SS is 24.8 ps, the same as the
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
clock-gate enables, datapath (beat_en | rst)     11   11    clk        715.7         142.3            305.5
clock-gate enables, staged set loads             8    8     clk        784.0         147.4            215.5
clock-gate enables, active sets (beat_en & swap) 18   18    clk        752.3         119.8            169.6
active coefficient registers, lane 0 (D)         320  318   clk        894.2         66.4             61.0
active coefficient registers, lane 1 (D)         320  318   clk        885.1         57.3             71.8
swap enable registers, both lanes (D)            18   18    clk        877.3         286.9            128.7
================================================ ==== ===== ========== ============= ================ ===============

Every endpoint with a path is a single-cycle setup check in the ``clk`` group.
The required times lie within one period (740.7 ps) plus the capture clock,
and a multicycle path of two would add a whole period to them. No endpoint
falls into the path delay group. The worst endpoints, with the check's setup
time, the clock skew from launch to capture and the capture clock latency, are
the following.

================================================ =============================================================== =============== =============== ==================
endpoints                                        worst setup endpoint                                            setup time (ps) clock skew (ps) capture clock (ps)
================================================ =============================================================== =============== =============== ==================
clock-gate enables, datapath (beat_en | rst)     g_lane[0].u_taps.g_out[0].u_gate.u_icg/ENA                      86.2            171.2           77.1
clock-gate enables, staged set loads             u_coeff.g_staged[3].u_gate.u_icg/ENA                            71.6            110.8           130.8
clock-gate enables, active sets (beat_en & swap) u_coeff.g_lane[1].g_group[0].u_gate.u_icg/ENA                   72.8            139.6           100.2
active coefficient registers, lane 0 (D)         u_coeff.g_lane[0].g_group[8].g_correction.word[13]$_SDFF_PP1_/D 27.4            48.9            190.5
active coefficient registers, lane 1 (D)         u_coeff.g_lane[1].g_group[8].g_correction.word[13]$_SDFF_PP1_/D 26.9            58.5            187.1
swap enable registers, both lanes (D)            u_coeff.g_lane[1].swap[6]$_SDFF_PP0_/D                          38.4            57.5            190.8
================================================ =============================================================== =============== =============== ==================

No path ends at bits 15 and 31 of the correction word of each lane
(``u_coeff.g_lane[*].g_group[8].g_correction.word[15]`` and ``word[31]``).
Those bits never change, and a tie cell holds their D pin low.

The gates' clock arrives 64 to 127 ps before the register mean, and the gate's
setup at SS is 72 to 86 ps against the 45 ps planned. The enable paths still
keep 120 ps or more.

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
shift 57   set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]                       2         2        0
shift 58   set_false_path -hold -from [get_ports rst_n]                                            2         2        0
shift 80   set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk] 37        37       0
shift 81   set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]  46        46       0
shift 82   set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]                      37        37       0
shift 83   set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]                       46        46       0
===== ==== ======================================================================================= ========= ======== =======

The path exceptions cover 400 endpoints, the sign-off's figure, and none of
them is a pin of the 695 enable, coefficient and swap cells. The case analysis
holds the test enable (SE) of all 695 cells constant in each mode, and no
other of their pins. The four D pins held by tie cells are constant in both
modes too. The covered endpoints are grouped below by the exceptions that
cover them.

================================= ========= =================================================================================================================================================================================================================================================================================================
exceptions                        endpoints names
================================= ========= =================================================================================================================================================================================================================================================================================================
func:58 func:60                   15        g_lane[*].u_slicer.angle_s15[*]/SI, u_input.s0_symbol[*]/SI, u_regs.ring[*][*]/SI (4), u_rls.u_datapath.c_ctx[*][*]/SI (2), u_rls.u_datapath.gain_re[*][*]/SI (2), u_rls.u_datapath.u_div.digits_left[*]/SI, u_rls.u_datapath.u_div.gamma[*]/SI (2), u_rls.u_datapath.u_mac.slice[*][*][*]/SI (2)
func:58 func:60 shift:80 shift:82 1         u_ahb_slave.held_addr[*]/SI
func:59 func:61                   15        scan_out[*] (15)
func:59 func:61 shift:81 shift:83 1         scan_out[*]
func:66 func:67 shift:57 shift:58 2         u_reset_sync.sync_stage1/RESETN, u_reset_sync.sync_stage2/RESETN
func:90 func:92 shift:80 shift:82 36        u_ahb_cdc.u_sync_ack.sync_stage1/D, u_ahb_cdc.u_sync_fresh.sync_stage1/D, u_ahb_slave.hrdata[*]/D (32), u_ahb_slave.hreadyout/D, u_ahb_slave.hresp/D
func:91 func:93 shift:81 shift:83 45        u_ahb_cdc.cmd_addr[*]/D (14), u_ahb_cdc.cmd_wdata[*]/D (28), u_ahb_cdc.cmd_write/D, u_ahb_cdc.u_sync_req.sync_stage1/D, u_ahb_cdc.u_sync_seen.sync_stage1/D
================================= ========= =================================================================================================================================================================================================================================================================================================

The scan inputs reach the first flop of each chain and the scan outputs are
ports, so the scan exceptions of func cover 16 endpoints each. In shift mode
the crossing exceptions cover one endpoint more in each direction than in
func: chain 15 runs on ``hclk``, but its scan input and output are given
delays against ``clk`` with the other chains. Its first flop
(``u_ahb_slave.held_addr[4]``) and ``scan_out[15]`` therefore take the
crossing's 10 ns bound and lose their hold check in shift mode.

3. Clock Arrivals
-----------------

The clock arrivals of the routed tree, midway between early and late with the
5% derates, are given below for the register sinks, the SRAM clock pins and
the clock-gate clock pins. The register means equal the sign-off's own
``clock_arrival`` figures.

=================== ===== ====================== ====================== ======================
sinks               count SS mean (range), ps    TT mean (range), ps    FF mean (range), ps
=================== ===== ====================== ====================== ======================
clk registers       8919  208.2 (202.3 to 220.3) 155.7 (147.6 to 168.1) 126.5 (117.0 to 139.3)
hclk registers      90    82.4 (81.0 to 83.0)    61.2 (59.8 to 61.8)    49.2 (47.8 to 49.9)
clk SRAM clock pins 9     223.9 (215.3 to 235.1) 167.4 (160.9 to 175.6) 136.1 (130.6 to 143.8)
clk clock gates     37    115.9 (80.8 to 144.1)  87.0 (60.9 to 107.5)   71.0 (49.8 to 87.2)
=================== ===== ====================== ====================== ======================

Each SRAM clock pin arrives after the register mean by the figure in brackets.
The ``wclk`` pin of each bank shares the net of its ``rclk``.

============================================ ================== ================== ==================
SRAM clock pin                               SS, ps (from mean) TT, ps (from mean) FF, ps (from mean)
============================================ ================== ================== ==================
u_centroids.g_table[0].u_ram.u_macro/clk     218.4 (+10.2)      163.9 (+8.2)       133.8 (+7.3)
u_centroids.g_table[1].u_ram.u_macro/clk     217.8 (+9.6)       163.4 (+7.7)       133.2 (+6.8)
u_centroids.g_table[2].u_ram.u_macro/clk     216.3 (+8.1)       162.1 (+6.4)       131.7 (+5.2)
u_centroids.g_table[3].u_ram.u_macro/clk     215.3 (+7.1)       160.9 (+5.2)       130.6 (+4.1)
u_kernel_store.u_ram.u_ram/clk               220.4 (+12.2)      164.8 (+9.1)       133.9 (+7.4)
u_rls.u_matrix.g_bank[0].u_bank.u_macro/rclk 230.7 (+22.4)      171.4 (+15.7)      138.9 (+12.5)
u_rls.u_matrix.g_bank[1].u_bank.u_macro/rclk 228.4 (+20.2)      169.1 (+13.4)      136.0 (+9.5)
u_rls.u_matrix.g_bank[2].u_bank.u_macro/rclk 235.1 (+26.9)      175.6 (+20.0)      143.2 (+16.7)
u_rls.u_matrix.g_bank[3].u_bank.u_macro/rclk 232.7 (+24.5)      175.2 (+19.6)      143.8 (+17.3)
============================================ ================== ================== ==================

The worst paths from and to the SRAMs and at the ports, in func at SS, are
listed below. They are the measured side of the specification's budgets.
Paths that cross to ``hclk`` are left out of the SRAM rows.

================================= ========= ================ =============== =============== ==============
paths                             endpoints setup slack (ps) hold slack (ps) setup time (ps) hold time (ps)
================================= ========= ================ =============== =============== ==============
centroid tables, from the outputs 96        393.1            180.8           -               -
centroid tables, to the inputs    136       131.5            96.2            50.0            50.0
kernel memory, from the outputs   444       108.8            181.7           -               -
kernel memory, to the inputs      36        56.0             96.5            50.0            50.0
matrix banks, from the outputs    64        171.3            236.5           -               -
matrix banks, to the inputs       320       207.6            91.7            50.0            50.0
================================= ========= ================ =============== =============== ==============

============================ ========= ================ ===============
paths                        endpoints setup slack (ps) hold slack (ps)
============================ ========= ================ ===============
s_axis_* to the registers    45        211.3            49.4
registers to m_axis_*        65        136.6            87.0
AHB inputs to the registers  54        1053.5           47.5
registers to the AHB outputs 34        1039.0           135.3
============================ ========= ================ ===============

4. Not Checked
--------------

The endpoints were timed at SS only, and hold was read at SS, not at FF, where
sign-off holds it. The script lists the exceptions from the constraint files as
they stand when it runs, and relies on the comparison with the run's counts to
notice a file changed since. Paths through the SRAMs rest on their
typical-only views. The hold check lost by chain 15's scan ports in shift mode
was not measured without the crossing exceptions.
