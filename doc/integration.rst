.. ---------------------------------------------------------------------------
.. integration.rst : placement, power, clocks, resets and scan of veq
.. ---------------------------------------------------------------------------

==============================
Rangeley-VEQ Integration Guide
==============================

.. sectnum::
   :suffix: .

Design
======

Rangeley-VEQ is delivered as one flat ASAP7 macro, ``veq``, of 179.28 x
119.88 um. The SoC carries two instances, one for each receive carrier. Each
instance has its own ``hsel`` and a 64 KB address space, and the two share
nothing but the SoC's ADC sample bus, which crosses both on M7. The ports, the
registers and the behavior at the ports are given in the Rangeley-VEQ
Interface, and the function in the Rangeley-VEQ Specification. The one-lane
derivative ``veq1`` is a macro of its own, and section 10 gives the notes
that differ for it.

The figures of this guide come from sign-off 3, the closing sign-off run on
the layout of commit ``67621e7``, and from the abstract and Liberty views built
from that layout. The release 1.0 run rebuilt the same layout from commit
``351c5bc``, with the same views byte for byte except the time stamps in the
GDS. Each table names its source, and every figure that a later
layout changes stands in a table.

Release 1.1 carries revision 2, an ECO of the release 1.0 layout that adds two
flags to STATUS (Rangeley-VEQ Interface, section STATUS). No cell of release
1.0 moved, and the pins, the outline, the M7 reservation and the power grid are
unchanged. The abstract built from the ECO database is byte-identical to that
of release 1.0, so every figure of sections 2 and 3 holds for both releases.
The figures of the later sections change as listed below (sign-off 3 and
sign-off r2, the record run of release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - release 1.1
   * - power at the workload, TT
     - 95.73 mW
     - 95.75 mW
   * - static drop, worst rail
     - 1.24%
     - 1.24%
   * - setup slack at SS, functional mode
     - +33.8 ps
     - +33.7 ps
   * - hold slack at FF
     - +12.5 ps
     - +12.2 ps
   * - ``clk`` skew at SS, TT, FF (SRAM pins included)
     - 18.0, 19.7, 21.5 ps
     - 18.0, 19.8, 21.5 ps
   * - scan flops (``clk`` chains, ``hclk`` chain)
     - 9,023 (594 to 595, 101)
     - 9,032 (595 to 596, 101)

The hand-off views of release 1.1 are built from the ECO database, and its
timing models differ from those of release 1.0 by the small changes of the
ECO's routing. They were compared with flat timing of the ECO layout as the
models of release 1.0 were (run record "Timing Models Against Flat Timing",
section ECO Database of Release 1.1). Every port figure lies within 0.3 ps of
release 1.0's model. The minimum period of ``clk`` that the models state at
TT and FF is 11.0 and 8.5 ps longer than flat timing in OpenSTA gives, from
the rebuilt STATUS read path, and so errs on the safe side.

Release 1.12 lays the three macros out anew from the RTL with the mends of
releases 1.7 to 1.10 and 1.12 (Rangeley-VEQ Verification, sections Mends of
Release 1.7 to Mends of Release 1.12) and with the power grid of release
1.11, which gives every V7 cut its M7 enclosure (section Via Enclosure of
the same document): ``veq1`` in place of releases 1.2 and 1.7 to 1.11
(section 10), ``veqf`` in place of releases 1.3, 1.3.1 and 1.7 to 1.11
(section 11) and ``veq-lp`` in place of releases 1.6 to 1.11 (section 14),
which a second sign-off of the release build signed off after the release
run's rtl check had failed on its random runs. The RTL and the
synthesized netlists are new. Each keeps the pins,
the outline, the abstract, the registers, the ID, the latency and the
behavior of the resets at the ports of the release that it replaces, and its
timing views are of the same kind.
Its routed netlists, SPEF files, timing models, clock trees and power are
new, so the SoC takes its views, insertion delays and test patterns afresh.
Software sees the RLS engine of release 1.12 differ from that of releases
1.6 and earlier only in the cases listed below, from that of release 1.7
only in the first six, from that of release 1.8 only in the first five,
from that of release 1.9 only in the first four, and from that of releases
1.10 and 1.11 only in the first two.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - case
     - behavior of release 1.12
     - Specification
   * - a context has not locked onto its kernel (after a core reset, a
       re-initialization or a kernel write, or while it acquires slowly),
       and from its second update on its error average is at least 2/9 of
       the short level average
     - The next update keeps w and publishes the kernel unchanged, while S
       and c adapt as usual, so noise in place of the signal at about its
       level (0.3 to 0.4 a component on 32APSK at full scale in the model)
       leaves the kernel usable when the signal returns. Louder noise, of
       0.5 a component and more, is let through often enough to move the
       kernel, and at 0.8 the context can lock on it; a kernel whose error
       starts above the bound acquires more slowly. Releases 1.10 and 1.11
       held nothing before the lock.
     - section 7.5 (Numerical limits)
   * - AHB kernel write of context X
     - The write sets the error average of X to a quarter of its short
       level average and clears its lock count, so the context locks again
       on the kernel that software wrote, and an error that stays at that
       share keeps that kernel from the third update on. Releases 1.10 and
       1.11 cleared the error average.
     - sections 7.3 and 7.5
   * - a context has locked onto its kernel (its error average stayed below
       an eighth of the input level for 16 updates), and its updates then
       meet a large error average or an input that swells above one and a
       half times the long level average
     - The update is held like a quiet one (S, c and w kept, the kernel
       published unchanged) while the error average is at least a fifth of
       the level (untrusted) or the input is swelled. A slow fade of any
       depth, a weak signal and noise in place of the signal at any level
       therefore leave the kernel and P as they were, and adaptation resumes
       as soon as the kept kernel fits the input again. Release 1.9 lost the
       kernel in fades slower than its long level average and in noise at
       about the signal's level at λ = 0.99.
     - sections 7.3 to 7.5
   * - the input's level or shape changes for good beyond the bounds, or its
       level rises for good above one and a half times, after the context
       has locked
     - Adaptation is held until the level returns or software re-initializes
       the context. No status flag tells software of the hold.
     - section 7.5
   * - the sampled symbol of an update comes in a fade: the short average of
       the context's symbol levels fell below half of the long one and is not
       yet back at three quarters of it
     - The update holds S, c and w and publishes the kernel unchanged, so a
       fade of any length that takes the input below about 0.46 of its level
       leaves the kernel and P as they were, whether its symbols are quiet,
       weak or noise, and adaptation goes on within about eight updates of
       the signal's return. A re-initialization clears the averages, the
       error average included. Release 1.8 lost the kernel in fades of the
       signal scaled by 0.06 to 0.18 or of noise alone at λ = 0.99.
     - sections 7.3 to 7.5
   * - the sampled symbol of an update is quiet (\|x\| below 1/32, main term
       power below 2\ :sup:`8`)
     - The update holds S, c and w and publishes the kernel unchanged, so a
       fade of any length whose symbols stay quiet leaves the kernel and P as
       they were, and adaptation goes on when the signal returns. Release 1.7 lost the
       kernel in fades of about 340 updates or more at λ = 0.99.
     - sections 7.4 and 7.5
   * - c' reaches 2.0 while a diagonal entry of S read from the matrix is at
       or above 2\ :sup:`26`
     - The renormalization is held. c rises towards 4.0 and the update runs as
       with λ = 1 until the diagonal is back below 2\ :sup:`26`, so the kernel
       keeps adapting on one ring and at low input levels. On one ring it
       then follows a drift of gain but lags a drift of phase.
     - sections 7.4 and 7.5
   * - AHB kernel write or re-initialization of context X performed at a
       sample edge
     - The operation is ordered before the sample. The update that starts at
       that edge restores the kernel of X from the kernel memory with zero low
       bits and takes a pending re-initialization, and is not discarded.
     - section 7.7
   * - re-initialization of context X performed at the publication edge of
       an update of X
     - The update is discarded, and the publication register is left invalid,
       whichever context it held. Later fetches read the same kernel from the
       kernel memory.
     - section 7.7
   * - core reset first asserted at a publication edge
     - The publication due at that edge is made and its burst completes, so X
       holds the whole published kernel after the reset.
     - sections 2.2 and 7.7

Outline and Pins
================

Outline
-------

The abstract (``veq.lef``) is a block of 179.28 x 119.88 um with its origin at
the lower left corner. All positions below are pin centers from the die's lower
left corner in orientation N. The abstract covers each metal layer as listed
below (abstract of sign-off 3).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - layers
     - abstract
   * - M1 to M3, M6, M8
     - obstructed over the whole die
   * - M4, M5
     - obstructed over the whole die except a notch at each signal pin. The
       notch is as deep as the pin and keeps the wide-metal spacing on both
       sides of it, so a router can enter the pin from outside the block.
   * - M7
     - each track that the block may use is obstructed on its own as a
       minimum-width wire over the full height, and every reserved track is
       left open (section 3)
   * - M9
     - no obstruction. The layer carries only the ``VDD`` and ``VSS`` pins,
       16 straps each (section 4).

The kit's technology LEF spaces obstructions by their drawn width
(``USEMINSPACING OBS OFF``). One merged M7 obstruction would therefore count
as wide metal and close the reserved tracks beside it to a router, which is
why M7 is obstructed track by track. The abstract check (``make check-lef``
for release 1.0 at ``8d4f83e``, and ``make check-lef-veq1``,
``check-lef-veqf`` and ``check-lef-lp`` in the current build) holds the built
abstract to the port table of the Interface and to the pin edges, M7
reservation and power pins of the Specification. It also checks the layout
against the abstract, so that no metal lies on a reserved track or outside a
pin or an obstruction of its layer. From release 1.8 the route stage
obstructs the notch beside each signal pin while it routes, so that no metal
of another net lies in a notch, where the SoC's router would not see it.

Signal pins
-----------

The signal pins lie on four edges as listed below (abstract of sign-off 3).
M4 pins are 0.084 um deep and 0.024 um wide, and M5 pins 0.024 um wide and
0.084 um deep.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 24 18

   * - edge
     - layer
     - pins
     - position (um)
     - closest step (um)
   * - west
     - M4
     - ``s_axis_tdata[39:20]`` (lane 1)
     - y = 10.956 to 29.196
     - 0.960
   * - west
     - M4
     - ``s_axis_tvalid``, ``s_axis_tuser[3:0]``
     - y = 58.044 to 61.884
     - 0.960
   * - west
     - M4
     - ``s_axis_tdata[19:0]`` (lane 0)
     - y = 90.684 to 108.924
     - 0.960
   * - east
     - M4
     - ``m_axis_tvalid``, ``m_axis_tuser[15:0]``
     - y = 46.140 to 53.052
     - 0.432
   * - east
     - M4
     - ``m_axis_tdata[47:24]`` (lane 1)
     - y = 53.484 to 63.420
     - 0.432
   * - east
     - M4
     - ``m_axis_tdata[23:0]`` (lane 0)
     - y = 63.852 to 73.788
     - 0.432
   * - north
     - M5
     - ``rst_n``, ``clk``, ``hclk``, ``hresetn``
     - x = 87.708 to 92.028
     - 0.480
   * - north
     - M5
     - ``hsel``, ``hwrite``, ``hready``, ``htrans``, ``hsize``, ``haddr``,
       ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``, in that order
     - x = 92.508 to 135.228
     - 0.480
   * - south
     - M5
     - ``scan_in[15:0]`` and ``scan_out[15:0]`` in pairs (section 7)
     - x = 4.908 to 174.348
     - 5.376
   * - south
     - M5
     - ``scan_en``
     - x = 89.628
     - 2.736

Both clocks enter on the north edge, ``clk`` at x = 89.628 um and ``hclk`` at
x = 91.548 um, 1.92 um apart, with ``rst_n`` and ``hresetn`` beside them. The
SoC's clock routes reach both from the north. ``scan_en`` stands at the
middle of the south edge, halfway between ``scan_out[7]`` and ``scan_in[8]``.

ADC Bus and Placement
=====================

Reserved M7 tracks
------------------

The SoC's ADC sample bus crosses the block on M7, which is vertical with a
pitch of 0.064 um. The block's M7 tracks lie at x = 0.016 + 0.064·i um from
its west edge, and every third one is kept free for the bus. The abstract
leaves these tracks open over the full height and obstructs the rest of M7, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - reserved tracks, orientation N
     - x = 0.016 + 0.192·k um, k = 0 to 933 (934 tracks)
   * - first and last reserved track
     - x = 0.016 and 179.152 um
   * - extent
     - y = 0 to 119.88 um, the full die height
   * - M7 capacity left to the block
     - two tracks in three

Orientation and origin
----------------------

The reserved tracks keep their phase only while the block is not mirrored in
x. Mirroring maps x to 179.28 - x and puts them at 0.128 + 0.192·k um from the
placed west edge, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - orientation
     - reserved tracks from the placed west edge (um)
     - use
   * - N
     - 0.016 + 0.192·k
     - allowed
   * - FS
     - 0.016 + 0.192·k
     - allowed, with the north and south pin edges swapped
   * - FN
     - 0.128 + 0.192·k
     - not allowed
   * - S
     - 0.128 + 0.192·k
     - not allowed

The rule below assumes SoC grids with the block's phases, M7 tracks at
0.016 + 0.064·n um and M5 tracks at 0.012 + 0.048·n um from the SoC origin,
and a bus on every third M7 track from the first. An instance in N or FS is
then placed with its west edge at a multiple of 0.192 um, which puts the
reserved tracks on the bus and the north and south pins on the M5 grid. In FN
or S, a west edge that brings the reserved tracks onto the bus leaves the M5
pins 0.008 um off their grid, so the block is never mirrored in x. The two
instances therefore stand at west edges that differ by a multiple of
0.192 um. Their y positions do not affect the reserved tracks.

Power
=====

Pins and straps
---------------

The power pins are the block's M9 straps, listed below (abstract of sign-off
2). Inside, the M9 straps join an M8 mesh at every crossing, and the grid below
it is given in the Specification, section 9.6. No strap runs on M7.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 36 28

   * - net
     - straps
     - width (um)
     - west edges (um)
     - extent (um)
   * - ``VDD``
     - 16
     - 1.6
     - x = 10.76 + 10.8·k, k = 0 to 15
     - y = 2.151 to 117.729
   * - ``VSS``
     - 16
     - 1.6
     - x = 5.36 + 10.8·k, k = 0 to 15
     - y = 2.151 to 118.415

The SoC's grid lands on these straps. The straps of one net stand 10.8 um
apart, with VDD and VSS alternating 5.4 um apart.

Power at the workload
---------------------

The power check ran the workload of the block testbench on the routed netlist
at TT, 0.70 V, at the 740.7 ps ``clk`` period, with the extracted parasitics.
Its 95.7 mW splits as listed below (sign-off 3). The release run gave the
same total.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - part
     - mW
     - basis
   * - standard cells, clock network
     - 7.4
     - the kit's Liberty views at TT with the workload's activity
   * - standard cells, sequential
     - 13.0
     - as above
   * - standard cells, combinational
     - 8.1
     - as above
   * - standard cells, total
     - 28.5
     -
   * - SRAMs, own views
     - 48.4
     - the SRAMs' Liberty views, typical only, with the workload's activity:
       3.76 mW for each centroid table and for the kernel memory, 7.39 mW for
       each matrix bank
   * - SRAMs, added power
     - 18.8
     - the Specification's SRAM powers (section 9.6), 2.0 mW for each
       centroid table, 2.5 mW for each matrix bank and 0.8 mW for the kernel
       memory, added to each instance by the sign-off setting
   * - SRAMs, total
     - 67.2
     -
   * - total
     - 95.7
     -

The Specification gives its SRAM powers as each memory's whole power for the
drop analysis, and the sign-off setting adds them to the power that the views
already carry. The static drop below is computed at this power, so it counts
the SRAMs twice and is conservative. Glitch power is not counted, because the
activity comes from a simulation without cell delays.

Static drop
-----------

The block's static IR drop is taken from its M9 pins and held to 3% of the
supply on each rail. Sign-off 3 measured the figures below at TT, 0.70 V, with
the workload's power.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - ``VDD``
     - ``VSS``
   * - budget inside the block
     - 3% (21.0 mV)
     - 3% (21.0 mV)
   * - measured worst drop, at the kernel memory
     - 1.21% (8.5 mV)
     - 1.24% (8.7 mV)
   * - power at the workload
     - 95.7 mW
     - 95.7 mW
   * - mean current at 0.70 V
     - 137 mA
     - 137 mA

The drop of the SoC's grid from its supply down to the M9 pins adds to the
block's. With a total static budget of T percent at the block's cells, the SoC
grid is left T - 3% when it plans on the block's budget. The measured 1.24%
would leave T - 1.24%, but it holds only for sign-off 3 and for the estimated
SRAM powers of section 4.2, so the SoC plans with the 3%. The two instances draw
their current separately, and each has its own share.

Clocks
======

Frequencies
-----------

The block has two clocks, asynchronous to each other, as listed below. The
crossing between them needs no phase relation, only the least ``hclk`` period
listed.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - item
     - ``clk``
     - ``hclk``
     - note
   * - function
     - core and streams
     - AHB-Lite slave
     -
   * - frequency, functional mode
     - 1.35 GHz (740.7 ps)
     - 400 MHz (2.5 ns)
     -
   * - frequency, shift mode
     - 100 MHz (10 ns)
     - 100 MHz (10 ns)
     - section 7
   * - uncertainty in the constraints
     - 22 ps setup, 8 ps hold
     - 22 ps setup, 8 ps hold
     - the SoC's clock jitter stays within it
   * - least ``hclk`` period
     -
     - 2 ``clk`` periods, 1.481 ns (675 MHz at most)
     - Specification, section 2.4
   * - pin capacitance at SS
     - 12.41 fF
     - 4.45 fF
     - Liberty view ``veq_slow.lib``

The bound comes from a request that an AHB reset drops, because the core can
still take it up to four ``clk`` periods after the ``hclk`` edge that clears
``req`` (three cycles and one crossing path delay), while the slave may load
the next transfer's address and data two ``hclk`` cycles after that edge.

Insertion delay
---------------

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The SoC must therefore deliver the clock to each clock pin
earlier than to its own interface registers by the block's insertion delay,
listed below (sign-off 3, midway between early and late arrival with 5%
derates). The Liberty views carry the insertion as minimum and maximum clock
tree path tables, so a clock tree builder that reads them can balance the pin
directly.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - SS, 0.63 V, 100 C (ps)
     - TT, 0.70 V, 25 C (ps)
     - FF, 0.77 V, 0 C (ps)
   * - ``clk``, register mean
     - 223.3
     - 167.9
     - 137.1
   * - ``clk``, register range
     - 214.4 to 232.4
     - 155.8 to 175.9
     - 123.1 to 145.1
   * - ``hclk``, register mean
     - 59.9
     - 44.7
     - 36.1
   * - ``hclk``, register range
     - 58.8 to 60.5
     - 43.5 to 45.2
     - 34.9 to 36.7

The registers at the stream ports lie within 10 ps of the ``clk`` mean at every
corner, and those at the AHB ports within 2 ps of the ``hclk`` mean. Each clock
must run while its reset is asserted, because the block's registers take their
reset synchronously.

The nine SRAM clock pins hang on the ``clk`` register tree. Each memory has a
driver of its own in its channel beside its clock pins, fed from a net of the
register tree and sized so that the pins land on the register mean
(Specification, section 10). On sign-off 3 the memory pins lie 2.9 ps before
to 4.4 ps after the register mean at SS. The SRAM pins are internal and do not enter the insertion
delays above.

Resets
======

Sequencing
----------

The two resets are listed below. Either may be released first, and the
crossing needs no order between them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - reset
     - clock that must run
     - assertion
     - release
   * - ``rst_n``
     - ``clk``
     - asynchronous, active low, at least six ``clk`` cycles at power-up and
       any length after that
     - asynchronous, through a two-flop synchronizer
   * - ``hresetn``
     - ``hclk``
     - active low, seen at a rising edge of ``hclk``
     - synchronous to ``hclk``, as AMBA requires

The power-up length lets the reset also end any kernel memory write burst that
the unknown power-up state has started (Specification, section 2.2).

After ``rst_n`` rises, the first two ``clk`` cycles still drop beats, and the
first beat taken is the one presented in the third cycle. AHB accesses get
ERROR until the reset handshake between the domains ends, and software polls ID
until it reads the value of its macro: 0x56455101 for revision 1 (release
1.0), 0x56455102 for revision 2 (release 1.1, and ``veq1`` and ``veqf`` of
release 1.11) or 0x56455103 for revision 3 (release 1.5, and ``veq-lp`` of
release 1.11). The SRAMs keep their contents over every reset, so
software writes the centroid and kernel windows of each context before its
first frame. The AHB timing after each reset is listed below (Interface,
section 9.4).

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - item
     - value
   * - end of the reset handshake after ``rst_n`` rises, ``hclk`` at 400 MHz
     - about 9 and at most 18 ``hclk`` cycles
   * - extra wait states of the first access after ``hresetn`` rises
     - up to three, and more while the core ends an abandoned access

Reset of one domain
-------------------

A reset of one domain alone has the effects below. The cases of an access that
meets a reset are given in the Interface, section 9.4, and the registers
that each reset clears in the Specification, sections 2.2 and 2.3.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - reset
     - block
     - SoC
   * - ``rst_n`` alone
     - clears the datapath, coefficient sets, configuration registers and RLS
       state, and marks every context for re-initialization. The ``hclk``
       side keeps running and answers ERROR until the handshake ends.
     - sees no output beat until a new beat has passed the pipeline, and
       zero symbols until the first accepted frame start. An access in flight
       ends with ERROR, or OKAY if its answer had already crossed.
   * - second ``rst_n`` during the handshake or just after it
     - starts a new handshake
     - sees ERROR on every access until the new handshake ends
   * - ``hresetn`` alone
     - clears the slave's transfer state and the ``hclk`` half of the
       crossing. The core, its registers and the streams run on.
     - abandons the access in flight, which the core performs once or not at
       all. The first access after the reset is served normally, with the
       extra wait states listed above.
   * - both together
     - each domain resets
     - accesses get ERROR until the handshake ends after both resets

Scan
====

Full scan uses 16 chains, listed below as traced from each scan input to its
scan output in the routed netlist of sign-off 3, with pin positions from its
abstract. No chain crosses a clock domain. The two reset synchronizer flops
and the SRAMs are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 34 34

   * - chain
     - clock
     - flops
     - scan input (um)
     - scan output (um)
   * - 0
     - ``clk``
     - 594
     - ``scan_in[0]``, x = 4.908
     - ``scan_out[0]``, x = 10.332
   * - 1
     - ``clk``
     - 595
     - ``scan_in[1]``, x = 15.852
     - ``scan_out[1]``, x = 21.276
   * - 2
     - ``clk``
     - 595
     - ``scan_in[2]``, x = 26.796
     - ``scan_out[2]``, x = 32.220
   * - 3
     - ``clk``
     - 595
     - ``scan_in[3]``, x = 37.740
     - ``scan_out[3]``, x = 43.116
   * - 4
     - ``clk``
     - 595
     - ``scan_in[4]``, x = 48.684
     - ``scan_out[4]``, x = 54.060
   * - 5
     - ``clk``
     - 594
     - ``scan_in[5]``, x = 59.580
     - ``scan_out[5]``, x = 65.004
   * - 6
     - ``clk``
     - 595
     - ``scan_in[6]``, x = 70.524
     - ``scan_out[6]``, x = 75.948
   * - 7
     - ``clk``
     - 595
     - ``scan_in[7]``, x = 81.468
     - ``scan_out[7]``, x = 86.892
   * - 8
     - ``clk``
     - 595
     - ``scan_in[8]``, x = 92.412
     - ``scan_out[8]``, x = 97.788
   * - 9
     - ``clk``
     - 595
     - ``scan_in[9]``, x = 103.356
     - ``scan_out[9]``, x = 108.732
   * - 10
     - ``clk``
     - 594
     - ``scan_in[10]``, x = 114.300
     - ``scan_out[10]``, x = 119.676
   * - 11
     - ``clk``
     - 595
     - ``scan_in[11]``, x = 125.196
     - ``scan_out[11]``, x = 130.620
   * - 12
     - ``clk``
     - 595
     - ``scan_in[12]``, x = 136.140
     - ``scan_out[12]``, x = 141.564
   * - 13
     - ``clk``
     - 595
     - ``scan_in[13]``, x = 147.084
     - ``scan_out[13]``, x = 152.460
   * - 14
     - ``clk``
     - 595
     - ``scan_in[14]``, x = 158.028
     - ``scan_out[14]``, x = 163.404
   * - 15
     - ``hclk``
     - 101
     - ``scan_in[15]``, x = 168.972
     - ``scan_out[15]``, x = 174.348

The shift settings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - scan enable
     - ``scan_en``, active high: 1 shifts, 0 is functional mode
   * - clock gates
     - open while ``scan_en`` is 1, so every chain shifts
   * - shift clocks
     - ``clk`` for chains 0 to 14 and ``hclk`` for chain 15, each at
       100 MHz
   * - core reset during shift
     - ``rst_n`` held high
   * - scan port delays
     - 0 to 3.0 ns from the clock edge at the register mean, in and out

The constraints hold ``scan_en`` constant in each mode, so its transitions are
not timed and should fall while both clocks are stopped. In functional mode the
scan inputs carry no data and the scan outputs follow the last flop of each
chain.

Port Timing at the SoC
======================

The SoC meets the port budgets below, which are the block's constraints
(Interface, section 3) seen from the SoC. Times count from the clock edge at
the block's register mean, which is the SoC's own edge once the clock pins are
balanced by the insertion delay of section 5.

.. list-table::
   :header-rows: 1
   :widths: 26 10 22 22 20

   * - ports
     - clock
     - SoC path to the pin (ps)
     - SoC path from the pin (ps)
     - mode
   * - ``s_axis_*``
     - ``clk``
     - 0 to 300
     -
     - func
   * - ``m_axis_*``
     - ``clk``
     -
     - up to 330
     - func
   * - AHB inputs and ``hresetn``
     - ``hclk``
     - 0 to 1,100
     -
     - func
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - up to 1,200
     - func
   * - all ports
     - own clock
     - 0 to 3,000
     - up to 3,000
     - shift

A path to the pin counts from the SoC's launching edge to the pin, and its
earliest arrival may not come before the edge. A path from the pin counts to
the SoC's capturing edge, its setup and uncertainty included. The block
changes its outputs no earlier than the edge, so the SoC's path from an output
pin must cover its own hold time. ``rst_n`` is asynchronous and has no budget.

The block was timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 5 fF. A weaker driver or a larger load is timed with
the block's Liberty views (``veq_slow.lib``, ``veq_typical.lib``,
``veq_fast.lib``), whose pin capacitances at SS are 0.7 to 1.2 fF on the
inputs.

The output registers of ``m_axis_tdata`` and ``m_axis_tvalid`` stand beside
their pins. Those of ``m_axis_tuser`` lie farther in, because the point index
comes from the slicer of each lane and the context and frame start from the
beat control, whose registers stay beside the rest of their units. The table
gives their distance from the pins and the slack that each level leaves
beyond the 330 ps output delay at SS, on the layouts of release 1.3 with the
sign-off's slack check (Specification, section 15.2). The least is on a
context bit in every level.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - level
     - point index from the pins (um)
     - context and frame start from the pins (um)
     - worst ``m_axis_tuser`` slack (ps)
     - worst other ``m_axis`` slack (ps)
   * - ``veq``, ``veq-r2``
     - 60.6 to 73.8
     - 69.1 to 72.8
     - +171.6
     - +238.0
   * - ``veq1``
     - 4.6 to 7.1
     - 55.1 to 58.6
     - +174.8
     - +243.3
   * - ``veqf``
     - 27.5 to 54.3
     - 25.4 to 28.2
     - +79.9
     - +187.1

The layouts of releases 1.7 to 1.11 place these registers anew (Specification,
section Fast Grade veqf, Clocks and ports), and sections 10.8, 11.6 and 14.5
give their worst ``m_axis_*`` slack.

SRAM Timing Models
==================

The nine SRAMs have Liberty views for the typical corner only, which serve at
SS, TT and FF alike. The constraints give them a 10% derate in place of the
5% on every other cell, and the Liberty views of the block carry the
resulting figures. Every path through an SRAM, in the block's own timing and in
its views, is therefore an estimate. The power and the static drop take each
SRAM's power from these views and add the Specification's SRAM power to it
(section 4.2), and are estimates as well.

One-Lane Derivative veq1
========================

Design
------

``veq1`` is a separate macro for the SoC variant that needs one symbol per
cycle on each carrier. It is revision 2 at ``LANES = 1`` (Specification,
section 14), with the registers, the AHB address map, the clocks, the resets
and the scan of ``veq``, and the behavior at the ports that the Interface
gives for one lane. Its outline, pins and power grid are fixed by the
floorplan of its first synthesis, and the positions in this section come from
that floorplan.

Release 1.12 of ``veq1`` replaces releases 1.2 and 1.7 to 1.11 (section 1).
Its pins, outline, power pins and M7 reservation are those of release 1.2,
so the SoC's floorplan and its routes to the block stay as they are. The
routed netlist, SPEF files and timing models are new, and the figures that
rest on the routed layout are those of release 1.12 in section 10.8. The
scan chains hold 7,524 flops, and the test patterns must be made from the
release 1.12 netlist.

What differs from veq
---------------------

The items in which ``veq1`` differs from ``veq`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - ``veq``
     - ``veq1``
   * - macro and top module
     - ``veq``
     - ``veq1``
   * - outline
     - 179.28 x 119.88 um
     - 154.602 x 104.760 um
   * - ``s_axis_tdata``
     - 40 bits, lanes 0 and 1
     - 20 bits, lane 0
   * - ``m_axis_tdata``
     - 48 bits, lanes 0 and 1
     - 24 bits, lane 0
   * - ``m_axis_tuser``
     - 16 bits, context at [14:12], frame start at [15]
     - 10 bits, context at [8:6], frame start at [9]
   * - STATUS.OSAT1
     - saturation flag of lane 1 (release 1.1)
     - reads 0
   * - SRAMs
     - nine
     - seven, without the centroid tables of lane 1
   * - reserved M7 tracks
     - 934
     - 806
   * - M9 straps of each supply net
     - 16
     - 14
   * - hand-off set
     - ``build/views/`` (release 1.0), ``build/r2/views/`` (release 1.1)
     - ``build/veq1/views/``

The rest of sections 3 to 9 holds for ``veq1`` as written: the rule
for the reserved M7 tracks and the orientations, the layers, widths and
pitches of the power grid and its 3% static drop budget, the two clocks with
their frequencies, uncertainty and least ``hclk`` period, the reset
sequencing, the 16 scan chains with chain 15 on ``hclk`` and the shift
settings, the port budgets at the SoC, and the typical-only SRAM views.

Lane count
----------

No register gives the lane count. ``veq1`` reads ID 0x56455102, as the
two-lane ``veqf`` and release 1.1 do, so software that serves both SoC
variants takes the lane count from the SoC's description and not from the
block. A lane-count field is left to a later revision of the blocks. A
centroid write goes to the tables of lane 0 only, which are the ones that a
read returns on ``veq`` as well.

Signal pins
-----------

The signal pins lie on four edges as listed below, as pin centres from the
die's lower-left corner in orientation N. The layers and pin sizes are those
of section 2.2.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 24 18

   * - edge
     - layer
     - pins
     - position (um)
     - closest step (um)
   * - west
     - M4
     - ``s_axis_tdata[19:0]``, bit 0 northmost
     - y = 12.108 to 30.348
     - 0.960
   * - west
     - M4
     - ``s_axis_tvalid``, ``s_axis_tuser[3:0]``
     - y = 38.412 to 42.252
     - 0.960
   * - east
     - M4
     - ``m_axis_tdata[23:0]``
     - y = 57.660 to 79.740
     - 0.960
   * - east
     - M4
     - ``m_axis_tuser[9:0]``, ``m_axis_tvalid``
     - y = 80.700 to 90.300
     - 0.960
   * - north
     - M5
     - ``rst_n``, ``clk``, ``hclk``, ``hresetn``
     - x = 75.372 to 79.692
     - 0.480
   * - north
     - M5
     - ``hsel``, ``hwrite``, ``hready``, ``htrans``, ``hsize``, ``haddr``,
       ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``, in that order
     - x = 80.172 to 122.892
     - 0.480
   * - south
     - M5
     - ``scan_in[15:0]`` and ``scan_out[15:0]`` in pairs, in bit order from
       the west
     - x = 4.140 to 150.444
     - 3.984
   * - south
     - M5
     - ``scan_en``
     - x = 77.292
     - 1.968

``clk`` enters at x = 77.292 um and ``hclk`` at x = 79.212 um, 1.92 um apart.
The scan pairs stand 9.39 um apart, with ``scan_in[i]`` 5.38 to 5.42 um west
of ``scan_out[i]``, and ``scan_en`` stands between ``scan_out[7]`` and
``scan_in[8]``.

Reserved M7 tracks and orientation
----------------------------------

The reserved M7 tracks lie at x = 0.016 + 0.192·k um from the west edge,
k = 0 to 805, from x = 0.016 to 154.576 um and over the full die height. The
rule of section 3.2 holds. Mirroring in x maps x to 154.602 - x and puts the
tracks at 0.026 + 0.192·k um from the placed west edge, and a west edge that
brings them onto the bus again leaves the M5 pins 0.008 um off their grid. An
instance of ``veq1`` is therefore placed in N or FS only, with its west edge
at a multiple of 0.192 um.

Power pins
----------

The power pins are the M9 straps listed below, 1.6 um wide, with VDD and VSS
alternating 5.4 um apart as on ``veq``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - net
     - straps
     - west edges (um)
     - extent
   * - ``VDD``
     - 14
     - x = 10.76 + 10.8·k, k = 0 to 13
     - the core height
   * - ``VSS``
     - 14
     - x = 5.36 + 10.8·k, k = 0 to 13
     - the core height

Hand-off views
--------------

``make views`` writes the hand-off set of ``veq1`` to ``build/veq1/views/``,
with the files listed below. The abstract and the GDS name the macro
``veq1``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``veq1.lef``
     - abstract with the reserved M7 tracks open and the supply pins on M9
   * - ``veq1.gds``
     - layout with fill, as the sign-off run read it
   * - ``veq1.v``, ``veq1_physical.v``
     - routed netlist without taps and fill, and with them
   * - ``veq1_func.sdc``, ``veq1_shift.sdc``
     - constraints of the functional and scan shift modes
   * - ``veq1_slow.lib``, ``veq1_typical.lib``, ``veq1_fast.lib``
     - timing models of SS, TT and FF
   * - ``veq1_slow.spef``, ``veq1_typical.spef``, ``veq1_fast.spef``
     - parasitics per corner, from one set of RC rules
   * - ``manifest.txt``
     - commit, sign-off run and each file's checksum

Figures from the sign-off
-------------------------

The figures below rest on the routed layout of release 1.12, built from
commit ``24832b9``. The record run of release 1.12 ran the sign-off's figure
checks on that layout and gave the slack and the power, and the clock check
on the same layout (``make check-clocks-veq1``) gave the clock figures. The
release run of release 1.12, on a clean clone of commit ``248b78b``, built
the same routed DEF, ended in ``SIGNOFF PASS veq1: 29 passed`` and gave the
port timing and the static drop.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, register mean (ps)
     - 221.0
     - 165.8
     - 135.3
   * - ``clk`` skew, SRAM clock pins included (ps)
     - 28.5
     - 28.7
     - 28.8
   * - ``hclk`` insertion delay, mean (ps)
     - 72.4
     - 53.8
     - 43.3
   * - setup slack, functional mode (ps)
     - +23.6
     - +222.5
     - +278.4
   * - hold slack, least over functional and shift modes (ps)
     - +41.8
     - +27.9
     - +16.2

The register means lie 10 to 11 ps (``clk``) and 3 to 5 ps (``hclk``) later
than those of releases 1.10 and 1.11 (209.8, 155.6 and 125.5 ps, and 67.3,
49.8 and 39.9 ps), so a SoC balanced to release 1.11 takes the insertion of
release 1.12 from its Liberty views. The SRAM clock pins arrive
within the spread of the registers at every corner, so the skew is the same
without them. The ``m_axis_*`` outputs meet the SoC's 330 ps output delay
with +175.3 ps at SS, least on the context bit ``m_axis_tuser[8]``. Power at
the workload is 78.1 mW at TT, and the static drop of the worst rail 1.29%
(9.0 mV). Scan has 15 chains of 494 or 495 flops on ``clk`` and one of 101
on ``hclk``.


Fast Grade veqf
===============

Design
------

``veqf`` is a separate macro for the SoC variant whose carriers run at
3.0 Gbaud. It is revision 2 at two lanes with ``clk`` at 1.5 GHz (666.6 ps),
with the ports, registers, ID, latency, AHB address map, resets and scan of
release 1.1 (Specification, section 15). Its RTL is the revision 2 RTL
with one speed patch, ``veqf/rls_operands.patch``, which restructures the
operand select of the RLS engine's multiply-accumulate with the same
function, synthesized and laid out as a new base.

Release 1.12 of ``veqf`` replaces releases 1.3, 1.3.1 and 1.7 to 1.11
(section 1). Its pins, outline, power pins and M7 reservation are those of
release 1.3, so the SoC's floorplan and its routes to the block stay as they
are. The routed netlist, SPEF files, timing models and clock tree are new,
and the figures that rest on the routed layout are those of release 1.12 in
section 11.6. The scan chains hold 9,110 flops, and the test patterns must
be made from the release 1.12 netlist.

What differs from veq
---------------------

The items in which ``veqf`` differs from ``veq`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - ``veq``
     - ``veqf``
   * - macro and top module
     - ``veq``
     - ``veqf``
   * - ``clk`` period in functional mode
     - 740.7 ps
     - 666.6 ps
   * - outline
     - 179.28 x 119.88 um
     - 180.900 x 122.040 um
   * - reserved M7 tracks
     - 934
     - 943
   * - M9 straps of each supply net
     - 16
     - 16
   * - power at the workload, TT
     - 95.75 mW (release 1.1)
     - 104.1 mW (release 1.12)
   * - hand-off set
     - ``build/views/``, ``build/r2/views/``
     - ``build/veqf/views/``

The signal pins keep the edges and the order of ``veq``, so the SoC's routes
to either grade leave the same edges in the same order. Their positions
follow the same rules on the larger outline: ``clk`` at x = 90.432 um on the
north edge with ``rst_n`` four M5 tracks west of it and the AHB port from
``hclk`` at x = 92.352 um eastward, ``scan_en`` at x = 90.432 um on the south
edge, and the side pins centred on their bands. A SoC that takes both grades
therefore needs the pin positions of the grade's own abstract. The rest of
sections 3 to 9 holds for ``veqf`` as written, but for the clock frequencies
and the figures below.

Reserved M7 tracks and orientation
----------------------------------

The reserved M7 tracks lie at x = 0.016 + 0.192·k um from the west edge,
k = 0 to 942, over the full die height. The rule of section 3.2 holds, and an
instance of ``veqf`` is placed in N or FS only, with its west edge at a
multiple of 0.192 um.

Power pins
----------

The power pins are the M9 straps listed below, 1.6 um wide, with VDD and VSS
alternating 5.4 um apart as on ``veq``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - net
     - straps
     - west edges (um)
     - extent
   * - ``VDD``
     - 16
     - x = 10.76 + 10.8·k, k = 0 to 15
     - y = 2.151 to 119.889 um
   * - ``VSS``
     - 16
     - x = 5.36 + 10.8·k, k = 0 to 15
     - y = 2.151 to 119.889 um

Hand-off views
--------------

``make views`` writes the hand-off set of ``veqf`` to ``build/veqf/views/``,
with the files of the ``veq1`` set named ``veqf`` (``veqf.lef``, ``veqf.gds``,
``veqf.v``, ``veqf_physical.v``, ``veqf_func.sdc``, ``veqf_shift.sdc``, the
Liberty models and SPEF files of SS, TT and FF, and ``manifest.txt``). The
abstract and the GDS name the macro ``veqf``. The functional constraints are
``constraints/func_veqf.sdc``.

Figures from the sign-off
-------------------------

The figures below rest on the routed layout of release 1.12, built from
commit ``24832b9``. They come from the record run of release 1.12 (section
10.8) and the clock check on the same layout (``make check-clocks-veqf``),
but for the port timing and the static drop, which come from the release
run. The release run of release 1.12 built the same routed DEF from a clean
clone of ``248b78b`` and ended in ``SIGNOFF PASS veqf: 29 passed``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, register mean (ps)
     - 215.7
     - 159.4
     - 128.4
   * - ``clk`` skew, SRAM clock pins included (ps)
     - 17.5
     - 17.5
     - 18.2
   * - ``hclk`` insertion delay, mean (ps)
     - 80.3
     - 60.1
     - 49.2
   * - setup slack, functional mode (ps)
     - +16.4
     - +150.6
     - +206.7
   * - hold slack, least over functional and shift modes (ps)
     - +32.8
     - +28.1
     - +17.5

The ``clk`` register means lie 5.4 to 7.1 ps earlier and the ``hclk`` means
14.7 to 22.9 ps later than those of release 1.11 (222.8, 165.5 and 133.8 ps,
and 57.4, 42.7 and 34.5 ps), so a SoC balanced to release 1.11 takes the
insertion of release 1.12 from its Liberty views. The SRAM clock pins arrive
within the spread of the registers at every corner, so the skew is the same
without them. The output registers of ``m_axis_*`` see ``clk`` between
7.3 and 0.9 ps before the register mean at SS, midway between early and
late arrival (231.6 ps at the latest at the late edge). The port delays
count from the register mean, and the ``m_axis_*`` outputs meet the SoC's
330 ps output delay with +91.4 ps at SS, least on the context bit
``m_axis_tuser[12]``. The insertion delay is therefore no budget
of the block (Specification, section 15.2), but a SoC that does not deliver
``clk`` early by the register mean must allow for it. Power at the workload
is 104.1 mW at TT, and the static drop of the worst rail 1.39% (9.7 mV).
Scan has 15 chains of 600 or 601 flops on ``clk`` and one of 101 on
``hclk``.


Spare Cell Base (Release 1.4)
=============================

Design
------

Release 1.4 is the spare cell base ``veq-r2s``, the database of release 1.1
with 55 clusters of spare cells placed in its filler space (Rangeley-VEQ
Specification, section 16). Its function is revision 2 and its ID reads
0x56455102, so the ports, the registers and the behavior at the ports are
those of release 1.1. The SoC sees nothing of the spares at the pins. No cell of
release 1.1 moved, and the pins, the outline, the power pins and the M7
reservation are unchanged. The abstract built from the spare database must be
byte-identical with that of release 1.0, which ``make check-lef-r2s``
compares byte for byte at ``8d4f83e`` (v1.6), so every figure of sections 2
and 3 holds.

Revision 3 is wired from these spares in metal only as release 1.5 (section
Revision 3 (Release 1.5)). A SoC that builds release 1.4 takes revision 3 on
the same base layers.
The figures of this section come from sign-off r2s-1 and the clock check of
the spare base (``make check-clocks-r2s``, which runs at ``8d4f83e``),
against sign-off r2 of release 1.1.

What differs from release 1.1
-----------------------------

The figures that change are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1
     - release 1.4
   * - placed cells
     - 78,486
     - 79,396
   * - scan flops (``clk`` chains, ``hclk`` chain)
     - 9,032 (595 to 596, 101)
     - 9,142 (602 to 603, 105)
   * - setup slack at SS, functional mode
     - +33.7 ps
     - +33.7 ps
   * - hold slack at FF
     - +12.2 ps
     - +9.4 ps
   * - ``clk`` skew at SS, TT, FF (SRAM pins included)
     - 18.0, 19.8, 21.5 ps
     - 24.0, 22.8, 24.0 ps
   * - power at the workload, TT
     - 95.75 mW
     - 96.05 mW (+0.3%)
   * - static drop, worst rail
     - 1.24%
     - 1.24%
   * - hand-off set
     - ``build/r2/views/``
     - ``build/r2s/views/``

The spare registers hang on leaf nets of the ``clk`` and ``hclk`` trees, and
no buffer of either tree moved. The ``clk`` register mean at SS moves by
0.4 ps in the flow's clock report (226.3 to 226.7 ps), and the latest
register is now a spare register. The SoC takes the insertion delay of
release 1.4 from the Liberty views of its own hand-off set.

Scan
----

The scan ports, the shift settings and the clock of each chain are those of
section 7. Each ``clk`` chain carries seven spare registers, chain 14 eight,
and the ``hclk`` chain four, so the chains are longer, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - chains
     - clock
     - flops, release 1.1
     - flops, release 1.4
   * - 0 to 14
     - ``clk``
     - 595 to 596
     - 602 to 603
   * - 15
     - ``hclk``
     - 101
     - 105

A chain takes more shift cycles to load and unload, so the patterns of
release 1.1 do not apply, and the pattern set must be made from the release
1.4 netlist. The D input of every spare register is tied low, so every spare
register captures 0.

Hand-off views
--------------

At ``8d4f83e`` (v1.6), ``make views-r2s`` writes the hand-off set of release
1.4 to ``build/r2s/views/``, with the files and names of the ``veq`` set
(``veq.lef``, ``veq.gds``, ``veq.v``, ``veq_physical.v``, ``veq_func.sdc``,
``veq_shift.sdc``, the Liberty models and SPEF files of SS, TT and FF, and
``manifest.txt``). The abstract equals that of release 1.0. The timing models,
the netlists and the SPEF files are made from the spare database, and the
timing figures at the ports are to be taken from them.

Revision 3 (Release 1.5)
========================

Design
------

Release 1.5 is revision 3 of ``veq``, ``veq-r3``, wired in metal only from
the spare cells of release 1.4 (Rangeley-VEQ Specification, section 17). It
adds the sticky flag GCLAMP in STATUS bit 3, which is set when the RLS engine
clamps γ, and ID reads 0x56455103 (Rangeley-VEQ Interface, section STATUS).
No cell of release 1.4 was added, removed, moved or resized, fill included,
and only wires and vias changed. A SoC that builds release 1.4 takes release
1.5 on the same base layers. ``veq1`` and ``veqf`` stay at revision 2.

The final figures of release 1.5 in this section come from the frozen check
(``make frozen-r3``) and the own checks on the layout of the metal stage
(``make check-clocks-r3``, ``make check-lef-r3``, ``make scan-shift-r3`` and
``make check-base-r3``), which run at ``8d4f83e`` (v1.6). Its timing and power
figures come from sign-off r3-1, the whole sign-off of the same layout, and
the release run of release 1.5 gave the same figures with ``SIGNOFF PASS
veq-r3: 30 passed`` (run record "Release 1.5").

What differs from release 1.4
-----------------------------

Nothing differs at the pins. The abstract equals that of release 1.0 byte for
byte, as that of release 1.4 does, and the pins, the outline, the power pins,
the M7 reservation and the base layers are those of release 1.4. Software
sees two changes, ID and STATUS bit 3. The figures are listed below against
those of release 1.4 in section 12 (sign-off r2s-1 and its clock check).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.4
     - release 1.5
   * - placed cells
     - 79,396
     - 79,396
   * - scan flops (``clk`` chains, ``hclk`` chain)
     - 9,142 (602 to 603, 105)
     - 9,142 (602 to 603, 105)
   * - ``clk`` skew at SS, TT, FF (SRAM pins included)
     - 24.0, 22.8, 24.0 ps
     - 24.0, 22.8, 24.0 ps
   * - ``clk`` register mean at SS, FF
     - 226.7, 138.5 ps
     - 226.7, 138.5 ps
   * - setup slack at SS, functional mode
     - +33.7 ps
     - +27.4 ps
   * - hold slack at FF
     - +9.4 ps
     - +9.4 ps
   * - power at the workload, TT
     - 96.05 mW
     - 96.05 mW
   * - static drop, worst rail
     - 1.24%
     - 1.24%
   * - hand-off set
     - ``build/r2s/views/``
     - ``build/r3/views/``

The clock trees are those of release 1.4, with no buffer moved and no sink
added, so the insertion delays to balance are unchanged. The chains keep
their order and length, but two spare registers of release 1.4 now capture
the clear and the flag of GCLAMP instead of 0, and the reply logic of ID and
STATUS changed. The test patterns must therefore be made from the release
1.5 netlist.

Software that polls ID after a core reset waits for 0x56455103. Software that
reads GAMMA_CLAMPS for clamps can read GCLAMP instead, which still shows a
clamp once the counter has saturated, and clears it by writing 0x8 to
STATUS.

Hand-off views
--------------

At ``8d4f83e`` (v1.6), ``make views-r3`` writes the hand-off set of release
1.5 to ``build/r3/views/``, with the files and names of the ``veq`` set
(``veq.lef``, ``veq.gds``, ``veq.v``, ``veq_physical.v``, ``veq_func.sdc``,
``veq_shift.sdc``, the Liberty models and SPEF files of SS, TT and FF, and
``manifest.txt``). The abstract equals that of release 1.0, which ``make
check-lef-r3`` compares byte for byte. The timing models, the netlists and the
SPEF files are made from the ``veq-r3`` database, and the timing figures at
the ports are to be taken from them.


Low-Power Build veq-lp
======================

Design
------

``veq-lp`` is revision 3 with a clock gate on each of the 13 SRAM clock pins
(Rangeley-VEQ Specification, section 18), built for the SoC to take in place
of release 1.5. Ports, registers, ID (0x56455103), latency, AHB address map,
resets and scan ports are those of release 1.5, and its abstract equals that
of release 1.0 byte for byte. It is a new database: every cell, wire and
clock buffer may differ from release 1.5, and the test patterns must be made
from its own netlist.

Release 1.12 laid ``veq-lp`` out anew from the sources with the bound
before the lock (routed DEF of commit ``24832b9``), and its release run
passed 30 of 31 checks: the rtl check reported differences in its random
runs, in registers with no reset before they had loaded, an item listed in
``signoff/pending`` for the tool, while the own equivalence proof of the
routed netlist passed (Rangeley-VEQ Datasheet, section Low-Power Build
veq-lp, Sign-off). A second whole sign-off on the same build then ended in
SIGNOFF PASS with all 31 checks, so the SoC takes release 1.12; the figures
of this section are still those of release 1.11, and those of release 1.12
are in the datasheet.

Release 1.11 of ``veq-lp`` replaces releases 1.6 to 1.10, tagged ``v1.6``,
``v1.7``, ``v1.8``, ``v1.9`` and ``v1.10`` on commits ``8d4f83e``,
``a3a8001``, ``7b7751d``, ``be654ae`` and ``27876f2`` (section 1). It is laid
out anew from the sources of release 1.10, with the error average, and with
the V7 enclosure of the power grid of release 1.11. Its clock tree is built with the
sink cluster size, of 24, 32, 40 and 48 sinks within 30 um, whose trial tree
brings the register means nearest those of release 1.5 (48 in this
release), and its port buffers are kept through the timing repairs, so
``rst_n`` is buffered again. Its netlists, SPEF files, timing models, clock
tree and power therefore differ from those of release 1.10 as well, and the
test patterns must be made from the release 1.11 netlist. The figures in
this section come from the record run of release 1.11 (section 10.8) and
the own checks on the same layout, and the static drop and port timing from
the release run of release 1.11, which built the same routed DEF from a
clean clone of ``01e51a9``.

What differs from releases 1.5 to 1.10
--------------------------------------

Nothing differs at the pins, the outline, the power pins or the M7
reservation. Against release 1.5 the SoC sees new timing models, a new
netlist and SPEF, another clock tree and less power, and releases 1.7 to
1.11 change each of them again, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - figure
     - release 1.5
     - release 1.6
     - release 1.7
     - release 1.8
     - release 1.9
     - release 1.10
     - release 1.11
   * - power at the workload, TT (estimate)
     - 96.05 mW
     - 57.15 mW
     - 56.82 mW
     - 56.77 mW
     - 56.74 mW
     - 56.24 mW
     - 56.07 mW
   * - static drop, worst rail
     - 1.24%
     - 0.75%
     - 0.87% (6.1 mV)
     - 1.06% (7.4 mV)
     - 0.94% (6.6 mV)
     - 0.68% (4.7 mV)
     - 0.67% (4.7 mV)
   * - setup slack at SS, functional mode
     - +27.4 ps
     - +20.9 ps
     - +20.9 ps
     - +18.5 ps
     - +18.6 ps
     - +21.8 ps
     - +16.8 ps
   * - hold slack at FF, least over both modes
     - +9.4 ps
     - +13.4 ps
     - +14.1 ps
     - +14.5 ps
     - +16.3 ps
     - +14.5 ps
     - +12.3 ps
   * - ``clk`` skew at SS, SRAM pins included
     - 24.0 ps
     - 21.6 ps
     - 29.4 ps
     - 22.9 ps
     - 27.1 ps
     - 25.9 ps
     - 29.1 ps
   * - placed cells, with spares
     - 79,396
     - 79,532
     - 78,361
     - 77,647
     - 78,993
     - 79,221
     - 79,084
   * - scan flops (``clk`` chains, ``hclk`` chain)
     - 9,142 (602 to 603, 105)
     - 9,144 (602 to 603, 105)
     - 9,140 (602 to 603, 101)
     - 9,140 (602 to 603, 103)
     - 9,175 (604 to 605, 103)
     - 9,219 (607 to 608, 105)
     - 9,219 (607 to 608, 105)
   * - hand-off set
     - ``build/r3/views/``
     - ``build/lp/views/`` at ``8d4f83e``
     - ``build/lp/views/`` at ``a3a8001``
     - ``build/lp/views/`` at ``7b7751d``
     - ``build/lp/views/`` at ``be654ae``
     - ``build/lp/views/`` at ``27876f2``
     - ``build/lp/views/``

Insertion delay
---------------

The SoC delivers ``clk`` and ``hclk`` early by the block's insertion delay
(section 5.2). The register means of ``veq-lp`` lie within 10 ps of those of
release 1.5 at every corner, so an SoC balanced to release 1.5 can take
``veq-lp`` without rebalancing. Those of release 1.11 lie 0.3 to 0.5 ps
(``clk``) earlier and 0 to 0.1 ps (``hclk``) later than those of release
1.10, and the ``clk`` means now lie +0.9, -1.4 and -2.5 ps from those of
release 1.5 at SS, TT and FF.
The means below are those of the routed databases with their extracted
parasitics, midway between early and late arrival, from the clock check
(``make check-clocks-lp``) of sign-off lp-2 for release 1.6 and on the
layouts of the record runs for releases 1.7 to 1.11. The check takes the
means of release 1.5 from the table
``tests/cases/reference/veq-r3-clock-means.txt``, written from the routed
release 1.5 database at ``8d4f83e`` (v1.6). The gated SRAM pins are sinks of
``clk`` inside the block and need nothing of the SoC.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - register mean
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, release 1.5
     - 226.7
     - 170.0
     - 138.5
   * - ``clk``, release 1.6
     - 224.4
     - 167.3
     - 135.6
   * - ``clk``, release 1.7
     - 231.2
     - 171.9
     - 139.2
   * - ``clk``, release 1.8
     - 226.5
     - 167.9
     - 135.7
   * - ``clk``, release 1.9
     - 232.8
     - 173.6
     - 140.8
   * - ``clk``, release 1.10
     - 228.0
     - 168.9
     - 136.3
   * - ``clk``, release 1.11
     - 227.5
     - 168.5
     - 136.0
   * - ``hclk``, release 1.5
     - 60.6
     - 45.2
     - 36.4
   * - ``hclk``, release 1.6
     - 65.7
     - 49.0
     - 39.5
   * - ``hclk``, release 1.7
     - 67.5
     - 50.3
     - 40.4
   * - ``hclk``, release 1.8
     - 64.2
     - 47.9
     - 38.6
   * - ``hclk``, release 1.9
     - 63.9
     - 47.7
     - 38.4
   * - ``hclk``, release 1.10
     - 60.4
     - 45.3
     - 36.8
   * - ``hclk``, release 1.11
     - 60.5
     - 45.3
     - 36.9

Power
-----

The power at the workload falls from 96.05 mW in release 1.5 to 56.07 mW at
TT in release 1.11 (56.24 mW in release 1.10, 56.74 mW in release 1.9,
56.77 mW in release 1.8 and 56.82 mW in release 1.7), almost all of it at
the SRAM clock pins, which see an edge only in a cycle in which their gate
is open. The SRAMs take 28.45 mW of the 56.07 mW in the record run of
release 1.11. The figures rest on the typical-only SRAM views, whose
clock-pin energy does not depend on the enable, and count each SRAM once
more at the specification's power for the drop analysis. A compiled SRAM
spends less on an idle edge, so the saving in silicon would be smaller.
Both figures are estimates for the SoC's power budget, not measurements.

Hand-off views
--------------

``make views-lp`` writes the hand-off set of ``veq-lp`` to
``build/lp/views/``, with the files and names of the ``veq`` set
(``veq.lef``, ``veq.gds``, ``veq.v``, ``veq_physical.v``, ``veq_func.sdc``,
``veq_shift.sdc``, the Liberty models and SPEF files of SS, TT and FF, and
``manifest.txt``). The abstract equals that of release 1.0, which ``make
check-lef-lp`` compares byte for byte. The timing models, the netlists and
the SPEF files are made from the ``veq-lp`` database, and the timing figures
at the ports are to be taken from them.

The timing models of release 1.11 were compared with flat timing at the
ports (``make model-timing-lp``, among the own checks of the release run).
No figure of the models differs from flat timing by more than 5.1 ps, on
the minimum ``clk`` period at TT, or from the router's timer by more than
0.4 ps. In release 1.10 the largest difference was 4.7 ps, on the hold of
``hsel`` at SS. In release 1.9 the largest difference was 9.1 ps, on the minimum ``clk``
period at FF, and in release 1.8 0.6 ps, on the minimum ``hclk`` period at
SS. Five of the figures of release 1.11 depend on an SRAM and rest on its
typical-only view.
The ``m_axis_*`` outputs meet the SoC's 330 ps output delay with +168.9 ps
at SS in the release run of release 1.11, least on the point index bit
``m_axis_tuser[9]``, where release 1.10 had +173.7 ps on the same bit and
release 1.9 +169.0 ps on the point index bit ``m_axis_tuser[1]``.

