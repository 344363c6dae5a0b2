.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and port behaviour of veq
.. ---------------------------------------------------------------------------

======================
Rangeley-VEQ Interface
======================

.. sectnum::
   :suffix: .

Overview
========

The ``veq`` macro has three interfaces. An AXI4-Stream input takes two APSK
symbols per beat, an AXI4-Stream output returns the equalized symbols with
their point indices, and an AHB-Lite slave gives access to the registers and
memory windows. The streams run on ``clk`` and the slave on ``hclk``, which
are asynchronous. The function behind the ports is given in the Rangeley-VEQ
Specification, which this document cites by section.

This document covers revisions 1 to 3 of the block. Revision 1 is release
1.0. Revision 2 adds the output saturation flags OSAT0 and OSAT1 to STATUS and
reads version 2 in ID. Revision 3, release 1.5, adds the γ clamp flag GCLAMP
to STATUS and reads version 3 in ID. The ports, their timing, the latency, the
output stream and every other register are the same in all three revisions.

The one-lane derivative ``veq1`` is revision 2 at ``LANES = 1``
(Specification, section 14). What this document gives for revision 2 holds for
``veq1`` with the stream widths and TUSER positions of one lane (sections 2
and 5).

Ports
=====

The ports are listed in the following table for ``LANES = 2``. The stream
widths scale with ``LANES`` as 20·LANES bits of input data, 24·LANES bits of
output data and 6·LANES + 4 bits of output TUSER.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 9 52

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - none
     - core reset, active low, asserted asynchronously
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - ``clk``
     - input beat valid, with no TREADY
   * - ``s_axis_tdata``
     - in
     - 40
     - west
     - ``clk``
     - lane k at [20k+19:20k] as {Q[9:0], I[9:0]}, s10 frac 8
   * - ``s_axis_tuser``
     - in
     - 4
     - west
     - ``clk``
     - [2:0] context, [3] frame start
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - ``clk``
     - output beat valid, with no TREADY
   * - ``m_axis_tdata``
     - out
     - 48
     - east
     - ``clk``
     - equalized symbol y of lane k at [24k+23:24k] as {Q[11:0], I[11:0]},
       s12 frac 9
   * - ``m_axis_tuser``
     - out
     - 16
     - east
     - ``clk``
     - point index of lane k at [6k+5:6k], context at [14:12], frame start
       at [15]
   * - ``hclk``
     - in
     - 1
     - north
     -
     - AHB clock
   * - ``hresetn``
     - in
     - 1
     - north
     - ``hclk``
     - AHB reset, active low, deasserted synchronously
   * - ``hsel``
     - in
     - 1
     - north
     - ``hclk``
     - slave select
   * - ``haddr``
     - in
     - 16
     - north
     - ``hclk``
     - byte address
   * - ``htrans``
     - in
     - 2
     - north
     - ``hclk``
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - north
     - ``hclk``
     - write when 1
   * - ``hsize``
     - in
     - 3
     - north
     - ``hclk``
     - transfer size, 2 (word) only
   * - ``hready``
     - in
     - 1
     - north
     - ``hclk``
     - previous transfer complete on the bus
   * - ``hwdata``
     - in
     - 32
     - north
     - ``hclk``
     - write data
   * - ``hreadyout``
     - out
     - 1
     - north
     - ``hclk``
     - transfer done
   * - ``hresp``
     - out
     - 1
     - north
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - north
     - ``hclk``
     - read data
   * - ``scan_en``
     - in
     - 1
     - south
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - by chain
     - chain inputs, chain 15 on ``hclk`` and the others on ``clk``
   * - ``scan_out``
     - out
     - 16
     - south
     - by chain
     - chain outputs

``veq1`` has the same ports. The stream ports whose width differs at
``LANES = 1`` are listed in the following table.

.. list-table:: Stream widths of ``veq1``
   :header-rows: 1
   :widths: 22 8 8 10

   * - port
     - dir
     - width
     - edge
   * - ``s_axis_tdata``
     - in
     - 20
     - west
   * - ``m_axis_tdata``
     - out
     - 24
     - east
   * - ``m_axis_tuser``
     - out
     - 10
     - east

Port Timing
===========

The clocks are defined at their ports as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 22 22 20

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - func
     - 740.7 ps (1.35 GHz)
     - 22 ps
     - 8 ps
   * - ``hclk``
     - func
     - 2.5 ns (400 MHz)
     - 22 ps
     - 8 ps
   * - both
     - shift
     - 10 ns (100 MHz)
     - 22 ps
     - 8 ps

The port delays relative to the port's clock are given in the next table.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives a
load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - ports
     - mode
     - input delay, min and max
     - output delay, min and max
   * - ``s_axis_*``
     - func
     - 0 and 300 ps
     -
   * - ``m_axis_*``
     - func
     -
     - 0 and 330 ps
   * - AHB ports and ``hresetn``
     - func
     - 0 and 1.1 ns
     - 0 and 1.2 ns
   * - all ports
     - shift
     - 0 and 3.0 ns
     - 0 and 3.0 ns

``rst_n`` is asynchronous and reaches only the reset synchronizer, so it has no
input delay. Timing is met at SS, 0.63 V, 100 C with 5% OCV, and hold is also
met at FF.

Input Stream
============

A beat is taken in each ``clk`` cycle in which ``s_axis_tvalid`` is 1. There
is no TREADY, and the block accepts all beats except those that arrive during
a core reset. Beats presented while ``rst_n`` is low, and in the first two
``clk`` cycles in which it is sampled high, are dropped. The first beat that
can be accepted is the one presented in the third cycle.

Lane 0 carries the earlier symbol of a beat. Every beat carries its context in
TUSER, and the slicer and the RLS engine use the context of that beat. The
kernel is the one fetched for the frame's accepted frame start, so the context
must stay constant within a frame. A frame start that follows an accepted one
by fewer than ten beats is ignored (Specification, section 6.1). Before the
first accepted frame start after a core reset the kernel is zero, and so are
the equalized symbols.

Output Stream
=============

``m_axis_tvalid`` is 1 for one cycle for each accepted input beat, in
order, and there is no TREADY. Between beats ``m_axis_tdata`` and
``m_axis_tuser`` hold the values of the last beat, and after a core reset they
are 0 until the first beat leaves. The frame-start bit and the context of the
input beat are passed through unchanged, also for an ignored frame start.

With L = ``LANES``, ``m_axis_tuser`` holds the point index of lane l at
[6l+5:6l], the context at [6L+2:6L] and the frame start at [6L+3]. The output
fields are listed below at both sizes.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - field
     - bits, L lanes
     - ``LANES = 2`` (``veq``)
     - ``LANES = 1`` (``veq1``)
   * - ``m_axis_tdata``, y of lane l
     - [24l+23:24l]
     - [23:0], [47:24]
     - [23:0]
   * - ``m_axis_tuser``, point index of lane l
     - [6l+5:6l]
     - [5:0], [11:6]
     - [5:0]
   * - ``m_axis_tuser``, context
     - [6L+2:6L]
     - [14:12]
     - [8:6]
   * - ``m_axis_tuser``, frame start
     - [6L+3]
     - [15]
     - [9]

The result of input beat *m* leaves in the second cycle after input beat
*m*\ +18 is presented. In continuous traffic this is 20 cycles after beat *m*
is presented, and with idle cycles it is 20 enabled cycles (Specification,
section 3.3). The pipeline has no flush, so the last 18 beats of a burst stay
inside until further beats arrive.

AHB-Lite Slave
==============

The slave follows the AMBA 3 AHB-Lite Protocol Specification. It takes a
transfer in the address phase when ``hsel``, ``hready`` and ``htrans[1]``
are 1. IDLE and BUSY transfers get a zero-wait OKAY. While ``hsel`` is 0 or no
transfer is pending, ``hreadyout`` is 1.

Only word accesses are legal, with ``hsize`` = 2 and ``haddr[1:0]`` = 0. A
transfer with another size or alignment, or to an unmapped address, gets the
two-cycle ERROR response and has no effect. An access during a core reset, or
after it until the reset handshake has ended, also gets ERROR (section 9.4).
ERROR is given in two cycles, the first with ``hreadyout`` = 0 and
``hresp`` = 1 and the second with both 1.

A mapped access crosses into the core clock and takes wait states until the
handshake ends. The count depends on the phase of the two clocks and on
arbitration. It is typically 8 to 10 ``hclk`` cycles, and a kernel window
access can take a few more while a fetch holds the kernel memory. Masters and
the testbench must follow ``hreadyout``. One transfer is handled at a time.

A write to a read-only register is ignored and answered OKAY. Unused bits
read 0, and writes to them are ignored. ``hrdata`` is valid in the cycle that
ends a read with OKAY, and its value at other times is not specified.

Register Map
============

Summary
-------

The address space is 64 KB. The registers and windows are listed below, with
byte addresses. Every other address is unmapped. The configuration registers
live in the core clock domain and return to their reset values on a core
reset. An AHB reset does not change them. Only ID and STATUS differ between
the revisions, and their tables give the revision of each field.

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 40

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ID
     - RO
     - block identifier
   * - 0x0004
     - CTRL
     - RW
     - adaptation enable
   * - 0x0008
     - MU
     - RW
     - 1/λ
   * - 0x000C
     - DELTA
     - RW
     - initial matrix diagonal
   * - 0x0010
     - COMMAND
     - WO
     - context re-initialization
   * - 0x0014
     - PUB_COUNT
     - RO
     - publications
   * - 0x0018
     - PUB_MAX_INTERVAL
     - RO
     - longest publication interval
   * - 0x001C
     - GAMMA_CLAMPS
     - RO
     - clamped γ values
   * - 0x0020
     - STATUS
     - RW1C
     - sticky flags
   * - 0x0100 + 0x20·c
     - THR0 of context c
     - RW
     - ring threshold 0
   * - 0x0104 + 0x20·c
     - THR1 of context c
     - RW
     - ring threshold 1
   * - 0x0108 + 0x20·c
     - THR2 of context c
     - RW
     - ring threshold 2
   * - 0x010C + 0x20·c + 4·r
     - RING r of context c (r = 0 to 3)
     - RW
     - ring table
   * - 0x1000 to 0x17FC
     - centroid window
     - RW
     - section 8.1
   * - 0x2000 to 0x20FC
     - kernel window
     - RW
     - section 8.2

ID
--

ID reads a fixed value that gives the revision. No register gives the lane
count, and ``veq1`` and ``veqf`` read the same ID as revision 2 of ``veq``.
Software takes
the lane count from the SoC's description (Integration Guide, section 10.3).

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 18 12 32

   * - bits
     - field
     - access
     - reset
     - revision
     - description
   * - [31:0]
     - ID
     - RO
     - 0x56455101
     - 1
     - "VEQ" and version 1
   * - [31:0]
     - ID
     - RO
     - 0x56455102
     - 2
     - "VEQ" and version 2
   * - [31:0]
     - ID
     - RO
     - 0x56455103
     - 3
     - "VEQ" and version 3

CTRL
----

CTRL holds the adaptation enable.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 18 36

   * - bits
     - field
     - access
     - reset
     - description
   * - [0]
     - ADAPT
     - RW
     - 0
     - 1 lets the RLS engine take samples, read at the sample edge

MU
--

MU holds the forgetting factor as its inverse (Specification, section 7.1).

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 18 36

   * - bits
     - field
     - access
     - reset
     - description
   * - [27:0]
     - MU
     - RW
     - 0x4000000
     - round(2\ :sup:`26`/λ), u28 frac 26, read at the sample edge, and any
       value follows the fixed-point steps (Specification, section 7.4)

DELTA
-----

DELTA holds the diagonal that a re-initialized matrix starts from.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 18 36

   * - bits
     - field
     - access
     - reset
     - description
   * - [27:0]
     - DELTA
     - RW
     - 0x1000000
     - δ, s28 frac 24, read at the sample edge, and any value follows the
       fixed-point steps (Specification, section 7.4)

COMMAND
-------

A write to COMMAND with REINIT set re-initializes one context
(Specification, section 7.7). A write with REINIT clear has no effect, and a
read returns 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 18 36

   * - bits
     - field
     - access
     - reset
     - description
   * - [2:0]
     - CONTEXT
     - WO
     - 0
     - context to re-initialize
   * - [8]
     - REINIT
     - WO
     - 0
     - 1 starts the re-initialization

PUB_COUNT, PUB_MAX_INTERVAL and GAMMA_CLAMPS
--------------------------------------------

The three counters of the RLS engine are read-only and cleared by a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - register
     - bits
     - access
     - reset
     - description
   * - PUB_COUNT
     - [31:0]
     - RO
     - 0
     - publications, modulo 2\ :sup:`32`
   * - PUB_MAX_INTERVAL
     - [31:0]
     - RO
     - 0
     - longest interval between two publications in ``clk`` cycles,
       saturating
   * - GAMMA_CLAMPS
     - [15:0]
     - RO
     - 0
     - γ values clamped to 1.0, saturating

STATUS
------

STATUS holds sticky flags. A write of 1 to a bit clears its flag, and bits
written 0 are unchanged. A core reset clears every flag, and an AHB reset
leaves them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 10 10 42

   * - bits
     - field
     - access
     - reset
     - since
     - description
   * - [0]
     - SSAT
     - RW1C
     - 0
     - 1
     - a matrix write saturated
   * - [1]
     - OSAT0
     - RW1C
     - 0
     - 2
     - the tap array of lane 0 saturated y of a beat
   * - [2]
     - OSAT1
     - RW1C
     - 0
     - 2
     - the tap array of lane 1 saturated y of a beat, 0 with ``LANES = 1``
   * - [3]
     - GCLAMP
     - RW1C
     - 0
     - 3
     - the RLS engine clamped γ to 1.0

OSAT\ *k* is set by a valid beat whose lane *k* result of the tap array has a
component (I or Q) that lies outside -2048 to 2047 after the rounding, so that
the 12-bit saturation acts on it (Specification, sections 5.2 and 5.5). The
flag is set once the beat has reached S13. Bubbles after a core reset and
cycles without an input beat never set it, whatever the data on the stream.
In revision 1, bits [2:1] read 0.

GCLAMP is set by every update of the RLS engine that clamps γ, at the edge at
which GAMMA_CLAMPS counts the clamp, and also when GAMMA_CLAMPS is saturated
at 0xFFFF and no longer counts (Specification, sections 7.5 and 17.2). The
clamp falls in the update, not with a beat, so the flag can be set in a cycle
without an input beat. In revisions 1 and 2, bit 3 reads 0, and so it does in ``veq1`` and
``veqf``.

THR0 to THR2
------------

Each context has three ring thresholds, compared with the power of y
(Specification, section 5.3). The thresholds need not be sorted, because the
ring is the number of thresholds that the power reaches.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 18 36

   * - bits
     - field
     - access
     - reset
     - description
   * - [23:0]
     - THR
     - RW
     - 0
     - u24 frac 18, read at the edge that loads the beat into S15

RING
----

Each context has four ring entries, one for each ring 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 18 36

   * - bits
     - field
     - access
     - reset
     - description
   * - [6:0]
     - N
     - RW
     - 0
     - points on the ring, 0 to 64
   * - [15:8]
     - OFF
     - RW
     - 0
     - phase offset in units of 2π/256
   * - [21:16]
     - BASE
     - RW
     - 0
     - index of the ring's first point

The ring table is read at the edge that loads the beat into S18. Values of N
above 64 follow the same arithmetic, with the index taken modulo 64.

Memory Windows
==============

The memories are not cleared by any reset and keep their contents over a core
reset. Software writes the centroid and kernel windows of every context in use
before the first frame of that context.

Centroid window
---------------

The centroid of point p of context c is at 0x1000 + 4·(64·c + p). A write
goes to the tables of both lanes in the same cycle, and a read returns lane
0's copy, so the two copies are always equal. With ``LANES = 1`` only lane 0's
tables exist.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - access
     - description
   * - [11:0]
     - I
     - RW
     - s12 frac 9
   * - [23:12]
     - Q
     - RW
     - s12 frac 9

Kernel window
-------------

Term k of the kernel of context c is at 0x2000 + 4·(8·c + k). A read returns
the kernel memory, which holds the last publication or the last AHB write. A
write also invalidates the working context and the publication register for
that context and can discard an update in flight (Specification,
section 7.7).

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - access
     - description
   * - [13:0]
     - I
     - RW
     - s14 frac 10
   * - [27:14]
     - Q
     - RW
     - s14 frac 10

Concurrent Requests
===================

This section gives what is seen at the ports wherever two requests can meet on
one address or resource. The rules inside the core are stated in edges
(Specification, section 3.2). The point at which an AHB access is performed in
the core is not visible at the ports. It lies after the address phase and
before the end of the response. An access that starts and ends while the
stream is idle, as a ``W`` or ``R`` line of a vector file does, is performed
between edges *n*-1 and *n*, where *n* is the next beat. An access during which
beats are presented is performed between the edge of the last beat presented
before its address phase and edge *n*, and where an outcome changes within that
range the order is free. In the tables below *j* is a sampled beat, *f* a
frame-start beat and *n* the first beat presented after the access ends.

Kernel memory
-------------

The fetch, the RLS engine and the AHB meet on the kernel memory, with the
outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - fetch and AHB kernel write
     - The fetch of beat *f* sees the write when *f* >= *n*. A write still in
       progress when beat *f* is presented may or may not be seen, and the
       order is free.
   * - fetch and publication of sample *j*
     - The fetch of beat *f* sees the publication exactly when
       *f* >= *j*\ +203, whatever the idle pattern.
   * - fetch and restore
     - The fetch goes first and the restore waits. Nothing is visible.
   * - publication and AHB kernel write, same context
     - If the write is performed after edge *j*\ +10 and no later than edge
       *j*\ +202 (*j*\ +11 <= *n* <= *j*\ +202), nothing is published and the
       window keeps the written word. If it is performed later
       (*n* >= *j*\ +203), it overwrites the published word.
   * - publication and AHB kernel read
     - A read performed after edge *j*\ +202 returns the published kernel,
       and one performed earlier the previous content.
   * - restore and AHB kernel write, same context
     - A write with *n* <= *j*\ +10 is restored by the update of sample *j*.
       A later one discards that update as above.

Centroid tables
---------------

The sampled symbol's read, the AHB and the other slicer reads meet on the
centroid tables, with the outcomes below. The centroids do not reach the
output stream. They act only through the RLS reference d.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - sample read and AHB write
     - The reference d of sample *j* is the table value at edge *j*\ +19. A
       write with *n* <= *j*\ +19 is seen. A write that meets the read in
       the same cycle waits one cycle, so d is the old value.
   * - AHB write and other slicer reads
     - The AHB goes first, and the losing read is used by nothing. Nothing is
       visible.
   * - AHB read and slicer reads
     - The AHB read returns lane 0's copy after any sample read of that
       cycle.

Matrix banks
------------

Only the RLS engine uses the matrix banks, and the AHB has no window into
them. Mirrored writes of one cycle cannot collide, and the engine does not read
an address in the cycle in which it writes it, so nothing meets on them at the
ports.

AHB access and resets
---------------------

The outcomes of an AHB access that meets a reset of either domain are listed
below. No access is performed twice, none is performed without a transfer, and
none is performed while the core reset is asserted. A core reset of any
length, a pulse of one ``clk`` cycle included, has the same outcomes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - access in flight when ``rst_n`` falls
     - ERROR, or OKAY when the core had performed the access and its answer
       had already crossed. A write answered ERROR may have been performed
       before the reset. A register then returns to its reset value anyway,
       and a window keeps the written word. A read answered OKAY returns the
       value before the reset.
   * - access while ``rst_n`` is low
     - ERROR, no effect
   * - access in the first ``hclk`` cycle after ``rst_n`` rises
     - ERROR, no effect
   * - access after the reset handshake
     - normal. At 400 MHz the handshake ends about 9 and at most 18 ``hclk``
       cycles after ``rst_n`` rises, and software polls ID until it reads the
       revision's value, 0x56455101 in revision 1, 0x56455102 in revision 2
       and 0x56455103 in revision 3.
   * - second core reset during the handshake or just after it
     - a new handshake, and accesses get ERROR until it ends
   * - access in flight when ``hresetn`` falls
     - The transfer is abandoned with the master. The core performs it once
       or not at all, and the order is free.
   * - access in the first ``hclk`` cycle after ``hresetn`` rises
     - normal, OKAY, with up to three extra wait states, and more while the
       core ends an abandoned access
   * - stream during an AHB reset
     - unaffected
   * - both resets together
     - each domain resets, and accesses get ERROR until the handshake ends
       after both resets

Frame start, fetch and publication
----------------------------------

A frame start meets a fetch or a publication with the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - frame start within nine beats of an accepted one
     - ignored, passed on ``m_axis_tuser``, and the frame keeps the kernel of
       the frame before it
   * - frame start *f* = *j*\ +202, at the publication edge
     - takes the kernel before the publication
   * - frame start *f* >= *j*\ +203
     - takes the publication of sample *j*, from the publication register when
       it still holds that context

Kernel write or re-initialization during an update
--------------------------------------------------

An update of context X runs from edge *j*\ +10 to its publication at edge
*j*\ +202. A kernel write or re-initialization of X meets it with the outcomes
below. Either operation on another context does not affect the update.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - operation performed
     - outcome
   * - at or before edge *j*\ +10 (*n* <= *j*\ +10)
     - The update restores the written kernel with zero low bits. After a
       re-initialization it starts from S = δ·I and c = 1.
   * - after edge *j*\ +10, no later than edge *j*\ +202
     - The update is discarded. Nothing is published, PUB_COUNT and
       PUB_MAX_INTERVAL do not change, and the next update of X restores its
       kernel. A γ clamp or saturated matrix write in the discarded update
       still counts in GAMMA_CLAMPS and sets GCLAMP and SSAT. After a
       re-initialization the next update of X starts from S = δ·I.
   * - after edge *j*\ +202 (*n* >= *j*\ +203)
     - The publication stands, and the operation acts on the next update of
       X.

A discarded update publishes nothing, so PUB_MAX_INTERVAL then exceeds 192
cycles.

Configuration and beats in the pipeline
---------------------------------------

A register written at an edge takes effect for reads at later edges. Each
setting is read once per beat at the edge listed below, and a write performed
before that edge applies to the beat.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - setting
     - read at edge
     - with ``W`` before beat *n*, applies to
   * - THR0 to THR2
     - *m*\ +14, loading S15
     - beats *m* >= *n*-14
   * - RING
     - *m*\ +17, loading S18
     - beats *m* >= *n*-17
   * - centroid (reference d)
     - *j*\ +19, the S20 read
     - samples *j* >= *n*-19
   * - CTRL.ADAPT, MU, DELTA
     - *j*\ +10, the sample edge
     - samples *j* >= *n*-10
   * - kernel (fetch)
     - capture of beat *f* into S0
     - frame starts *f* >= *n*

Status flags and counters
-------------------------

A flag's set, its clear by a write of 1 and an AHB read meet with the outcomes
below. Beat *m* sets OSAT\ *k*, when its lane *k* saturates, at the first
``clk`` edge after edge *m*\ +12, the edge that loads it into S13
(Specification, section 5.5). An access in an idle gap is performed more than
one ``clk`` cycle after edge *n*-1, so with *n*-1 = *m*\ +12 it follows that
set.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - OSAT\ *k* set by beat *m* and AHB read
     - A read with *n* >= *m*\ +13 returns the flag set. With
       *n* <= *m*\ +12 beat *m* is still in S0 to S12 and has not set it.
   * - OSAT\ *k* set by beat *m* and write of 1 to OSAT\ *k*
     - A write with *n* >= *m*\ +13 clears the flag, and beat *m* does not
       set it again. With *n* <= *m*\ +12 the write clears the flag first,
       and beat *m* sets it when it reaches S13.
   * - GCLAMP set by a clamp and AHB read or write of 1 to GCLAMP
     - The clamp falls inside an update, whose cycles the ports do not
       show, so the order is free. A read returns the flag before or after
       the set. A write of 1 performed before the clamp clears the flag, and
       the clamp sets it again.
   * - set and write of 1 in the same ``clk`` cycle, any flag
     - The set wins and the flag stays 1. For SSAT this is a write of 1 in
       the cycle in which a matrix write saturates, and for GCLAMP one in
       the cycle in which γ is clamped.
   * - OSAT read or write of 1 during which beats are presented
     - The beats that reach S13 during the access may set a flag before or
       after the access is performed, and the order is free.
   * - counter change and AHB read
     - The read returns the value before or after the change, and the order
       is free.

Integration Notes
=================

The placement, power, clock, reset and scan figures that an SoC integrator
works from are given in the Rangeley-VEQ Integration Guide. It covers the pins
by edge, the M7 tracks kept for the ADC sample bus and the orientations that
keep them on the bus, the power pins and the static drop, the clock insertion
delays to balance, the reset sequencing of both domains, the scan chains, and
the port budgets as the SoC must meet them. Its section 10 gives the notes of
``veq1``.
