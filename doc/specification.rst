.. ---------------------------------------------------------------------------
.. specification.rst : block specification of veq
.. ---------------------------------------------------------------------------

==========================
Rangeley-VEQ Specification
==========================

.. sectnum::
   :suffix: .

Design
======

Rangeley-VEQ is a nonlinear equalizer for APSK symbols up to 64APSK. In every
cycle of the core clock it takes one AXI4-Stream beat holding two consecutive
symbols, applies a third-order Volterra kernel of eight complex terms to each
symbol, decides the nearest constellation point and sends the equalized symbol
with its point index on an output stream. An RLS engine adapts the kernel from
the decision error of one sampled symbol in every 192 beats. Thresholds,
centroid tables, kernels and the RLS settings are written over an AHB-Lite
slave on a second clock, asynchronous to the core clock.

The block is one flat ASAP7 macro, with the level and its top module both
named ``veq``. It runs at 1.35 GHz and holds nine SRAM macros and 66,214
synthesized standard cells (sign-off 3), against about 85,000 planned (section
12.1). Because the block is a single level, its own timing is the flat timing.
The SoC carries two instances, one for each receive carrier.

The size parameter ``LANES`` is the number of symbols in a beat. The delivered
configuration of ``veq`` is ``LANES = 2``, and the widths and figures in
sections 1 to 13 are given for it. The accepted range is 1 to 2. Revision 1 at
one lane passed the model, the block testbench runs and synthesis, with 48,159
synthesized standard cells (run record "One Lane: Model, Block Testbench and
Synthesis"). The one-lane derivative ``veq1`` is revision 2 at ``LANES = 1``,
laid out as a macro of its own, and section 14 gives its ports, floorplan and
targets. The fast grade ``veqf`` is revision 2 at two lanes and 1.5 GHz, also
a macro of its own, and section 15 gives its clocks, budgets, outline and
targets.

The units of the block are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - function
     - stages
   * - input and input delay
     - captures the stream and delays the raw symbols until the kernel fetch
       is ready
     - S0 to S6
   * - basis unit
     - forms the linear and cubic memory terms of each symbol
     - S7 to S9
   * - window
     - holds the terms of three beats as operands of the tap array
     - S10
   * - tap array
     - applies the eight kernel terms to each lane with one shared
       coefficient set
     - S11 to S13
   * - slicer
     - decides ring and sector, forms the point index and drives the output
     - S14 to S19
   * - centroid read
     - reads the decided point's centroid for the RLS reference
     - S20, S21
   * - kernel fetch
     - loads the staged coefficient set on a frame start
     - control
   * - RLS engine
     - updates the inverse-correlation matrix and the kernel
     - control
   * - AHB-Lite slave
     - decodes registers and memory windows, crosses into the core clock
     - ``hclk``

The ports, the register map and the behavior seen at the ports are given in
the Rangeley-VEQ Interface document.

Release 1.0 is revision 1. Revision 2 is a functional ECO of it that adds two
sticky flags to STATUS, one for each lane, which are set when the tap array
saturates the equalized symbol (section 5.5), and reads version 2 in ID.
Revision 3 adds the flag GCLAMP to STATUS, which is set when the RLS engine
clamps γ (section 7.5), and reads version 3 in ID. It is wired in metal only
on the spare cell base of release 1.4 (section 17). Ports, latency, the output
stream and every other register are the same in all three revisions. The
physical figures of this document are those of revision 1.

Clocks, Resets and Modes
========================

Clocks and modes
----------------

Two clocks are defined, as listed below. They are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - clock
     - period
     - drives
   * - ``clk``
     - 740.7 ps
     - datapath, kernel fetch, RLS engine, all memories, configuration
       registers and the core half of the crossing
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite slave and its half of the crossing

The block has two modes, each with a constraint file.

.. list-table::
   :header-rows: 1
   :widths: 12 26 36 26

   * - mode
     - constraints
     - clocks
     - case analysis
   * - func
     - ``constraints/func.sdc``
     - ``clk`` 740.7 ps, ``hclk`` 2.5 ns
     - ``scan_en`` = 0
   * - shift
     - ``constraints/shift.sdc``
     - ``clk`` and ``hclk`` 10 ns
     - ``scan_en`` = 1

Core reset
----------

``rst_n`` is asserted asynchronously and released through a two-flop reset
synchronizer (``veq_reset_sync``) in the ``clk`` domain. Its output ``rst`` is
active high and is used synchronously by the other core registers, because no
ASAP7 scan flop has an asynchronous reset. The datapath clock gates are forced
open while ``rst`` is asserted, so that the gated registers see the edges that
their synchronous reset needs. ``rst`` rises at any time within a cycle, so the
kernel memory's enables and the publication state take the reset from a further
flop on ``clk`` (``rst_timed``). They see it one edge later than the other
registers, and their reset path is timed as a ``clk`` path. The datapath gates
keep ``rst`` itself, because the registers they clock must be cleared at its
first edge. A register without reset behind them can then load at some bits
and not at others at that edge, which is harmless, because a cleared valid bit
masks its value or the next beat overwrites it before it is used.

``rst`` stays asserted for the two ``clk`` cycles after ``rst_n`` rises. If
``rst_n`` is first sampled high at clock edge *r*, beats captured at clock
edges *r* and *r*\ +1 are still dropped, and the first beat that can be
accepted is captured at clock edge *r*\ +2. Because the stream has no TREADY, beats presented while
``rst_n`` is low or in those two synchronizer cycles are dropped without
notice. A reset pulse of any length acts fully, because ``rst`` holds for the
two synchronizer cycles after it. The beat held in S0 at the first clock edge
at which ``rst`` is asserted is dropped too, so that edge is not an enabled
edge, and a sample due at it is not made. A publication due at it is still
made (section 7.7).

At power-up ``rst_n`` must be held low for at least six ``clk`` cycles, so
that ``rst`` is asserted for at least eight. The reset then also ends any
publication burst that the unknown power-up state has started (section 7.7).
After a shorter first reset, up to six writes of unknown words into the kernel
memory of one context can follow the reset, and the publication register can
stay valid with unknown contents until they have ended. They end ahead of any
AHB access to the kernel memory, which holds no defined word at power-up.

A core reset alone has the following effects, while the ``hclk`` side keeps
running.

* Every datapath register is cleared, valid bits and data alike. The output
  stream carries no beat until a new one has passed the pipeline, and the
  symbols before the first beat after the reset are zero.
* The staged and active coefficient sets are cleared, and the frame-start
  history is cleared, so the first frame start after the reset is accepted.
* The beat counter of the RLS engine restarts at zero. An update in flight is
  abandoned, and its matrix may be left partly written.
* The re-initialization flag of all eight contexts is set, so the next update
  of each context starts from S = δ·I and c = 1 (section 7.7).
* The working context becomes invalid, the low-bit flags of all contexts are
  set, the scale registers c return to 1.0, and the status counters and flags
  are cleared. The publication register becomes invalid once its burst has
  ended (section 7.7).
* The configuration registers return to their reset values.
* The SRAMs keep their contents, and a publication burst under way is
  completed. After a core reset at any cycle of a burst, the context of that
  publication holds the whole published kernel, and every other word of the
  kernel memory is unchanged (section 7.7).
* The core half of the crossing is cleared and ``core_fresh`` is set
  (section 2.4).

AHB reset
---------

``hresetn`` is deasserted synchronously to ``hclk``, as AMBA requires, and is
used synchronously in the ``hclk`` domain. An AHB reset alone clears the
slave's transfer state and the ``hclk`` half of the crossing, ``req`` and
``ahb_seen`` included, and the first request after it waits four ``hclk``
cycles (section 2.4). The registers that hold the address, write flag and
write data of the last transfer are not reset. The core, its registers and
the stream are not affected.

Register crossing
-----------------

Every register and memory lives in the ``clk`` domain. The slave decodes the
address on the ``hclk`` side, and only mapped word accesses cross. The crossing
is a four-phase level handshake with two-flop synchronizers (``veq_sync2``) in
both directions. Address, write flag and write data cross as qualified data,
and so do the read data and response on the way back.

1. The ``hclk`` side loads address, write flag and write data into registers
   that no reset clears, and raises ``req``.
2. The core sees ``req`` high while ``ack`` is low and ``core_fresh`` is 0. It
   performs the access, waiting for arbitration where the target is a memory,
   holds the read data in a register that no reset clears, and raises
   ``ack``.
3. The ``hclk`` side sees ``ack`` high, takes the read data and lowers ``req``.
4. The core sees ``req`` low and lowers ``ack``. The ``hclk`` side sees
   ``ack`` low and ends the transfer.

A reset of one domain must neither repeat a request, invent one nor complete
one against logic in reset. A toggle handshake fails this rule, because an
AHB reset clears the toggle and the core sees a false request, while a short
core reset clears the core half only and the last write is repeated. The
level handshake above meets it together with the reset handshake below.

* The core reset sets ``core_fresh``. While ``core_fresh`` is 1 the core
  ignores ``req``.
* The ``hclk`` side sees ``core_fresh`` through a synchronizer. While it is
  seen high, every access, new or waiting, ends with ERROR and ``req`` is
  lowered. Once ``req`` has been low for two ``hclk`` cycles, the ``hclk``
  side raises ``ahb_seen`` for two cycles. It repeats this pulse, with at
  least six low cycles before each rise, for as long as it sees
  ``core_fresh`` high.
* The core, out of reset, clears ``core_fresh`` on a rise of ``ahb_seen``
  that it sees after the reset while it sees ``req`` low. A level of
  ``ahb_seen`` that is already high when the reset ends does not count.
* The ``hclk`` side stops the pulses when it sees ``core_fresh`` low, and
  accepts accesses again two ``hclk`` cycles later.
* After an AHB reset the ``hclk`` side raises ``req`` no earlier than four
  ``hclk`` cycles after the reset, and only while it sees ``ack`` low.

``core_fresh`` holds until the ``hclk`` side has answered with a pulse sent
after it saw that level, so a core reset of any length is seen on the
``hclk`` side, and every access from then until the end of its handshake gets
ERROR. The core takes no access while it is in reset or before its handshake
has ended. A second core reset during a handshake or just after it
starts a new handshake. A pulse sent for the first reset cannot end it,
because the core counts only a rise that it sees after its own reset, and the
six low cycles make each rise follow a ``core_fresh`` sample taken after the
core acted on the rise before. The pulses repeat, so the handshake also ends
when the ``hclk`` side never sees ``core_fresh`` low between the two resets.

A pulse sent just before ``rst_n`` rises can end the handshake as soon as the
core leaves reset. The two cycles of ERROR after ``core_fresh`` is seen low
cover that case, so an access in the first ``hclk`` cycle after ``rst_n``
rises gets ERROR however slow ``hclk`` is.

The crossing needs no phase relation between the clocks, but the ``hclk``
period T\ :sub:`h` must be at least twice the ``clk`` period T\ :sub:`c`.
Except while ``hresetn`` is asserted, ``hclk`` may stretch or stop at any
time, also during a transfer or a reset handshake. With ``clk`` at 1.35 GHz,
``hclk`` may run at up to 675 MHz. The bound is set by a
request that an AHB reset drops. The core can still take it until the third
``clk`` edge after the fall of ``req`` arrives, which is up to d + 3·T\ :sub:`c`
after the ``hclk`` edge that clears ``req``. Here d is the largest delay of a
crossing path, one ``clk`` period in the constraints, and a synchronizer may
miss a new level at the first edge after it arrives. The slave can load the
next transfer's address and data two ``hclk`` cycles after that edge, because
the master drives no transfer while ``hresetn`` is low. The rules of the
crossing that depend on the clock periods are listed below.

.. list-table::
   :header-rows: 1
   :widths: 52 26 22

   * - rule
     - condition
     - least T\ :sub:`h`/T\ :sub:`c` at d = T\ :sub:`c`
   * - held address and data are still valid when the core takes a request
       that an AHB reset dropped
     - 2·T\ :sub:`h` >= 3·T\ :sub:`c` + d
     - 2.0
   * - a late ``ack`` for that request reaches ``ack_sync``, or is missed,
       before a new ``req`` can rise
     - 3·T\ :sub:`h` >= 3·T\ :sub:`c` + 2·d
     - 1.67
   * - a rise of ``ahb_seen`` follows a ``core_fresh`` sample taken after the
       core acted on the rise before
     - 4·T\ :sub:`h` >= 4·T\ :sub:`c` + 2·d
     - 1.5
   * - each ``ahb_seen`` pulse is sampled at two ``clk`` edges
     - 2·T\ :sub:`h` >= 2·T\ :sub:`c`
     - 1.0
   * - an access in the first ``hclk`` cycle after ``rst_n`` rises gets ERROR
     - 2·T\ :sub:`h` >= T\ :sub:`c` + d
     - 1.0

Datapath and Enable
===================

Stages
------

The symbol datapath is a single pipeline whose registers advance only on input
beats. S0 captures the stream in every cycle, and its registered TVALID
(``beat_en``) enables all later datapath registers through clock gates. A
cycle without an input beat holds the whole pipeline. The kernel fetch, the
RLS engine and the AHB logic are control and run in every cycle.

The stages are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - stages
     - unit
     - work
   * - S0
     - input
     - capture of data, TUSER and TVALID in each cycle
   * - S1 to S6
     - input delay
     - raw symbol delay that aligns the window with the kernel fetch
   * - S7 to S9
     - basis unit
     - power terms, cubic products, rounding to 12 bits
   * - S10
     - window
     - terms of beats m-1, m and m+1
   * - S11 to S13
     - tap array
     - complex products in carry-save form, sum of eight terms, rounding and
       saturation to 12 bits, saturation flag (revision 2)
   * - S14 to S19
     - slicer
     - power, angle, ring and sector decision, point index, output register
   * - S20
     - centroid read
     - table read, clocked at the enabled edge that moves the beat out of S19
   * - S21
     - centroid capture
     - read data captured in the next cycle whatever the enable

Every stage carries a valid bit, and the bubbles left by a reset have valid 0.
The read data is captured in S21 because the SRAM output is not held across
idle cycles.

Edge numbering
--------------

An enabled edge is a ``clk`` edge at the end of a cycle in which S0 holds a
valid beat. Input beats are numbered from 0 after each core reset, and edge
*e* is the enabled edge at which beat *e* moves from S0 to S1. At edge *e*,
stage S\ :sub:`i+1` takes beat *e*-*i*. Beat *m* therefore enters S10 at edge
*m*\ +9, leaves S10 at edge *m*\ +10, is loaded into S19 at edge *m*\ +18 and
is read from the centroid table at edge *m*\ +19. The rules of sections 3 to 8
are stated in these edges, so they hold for any idle pattern.

Latency
-------

Latency is counted from port to port in enabled cycles. It is one plus the
number of enabled cycles from the beat's S0 cycle up to, but not including,
its output cycle, and it is 20 for any idle pattern. In continuous traffic a
beat presented on ``s_axis`` in cycle *t* leaves on ``m_axis`` in cycle
*t*\ +20. The limit is 20 enabled cycles, so the pipeline has no reserve.
A slow path is fixed in logic, not with a new stage, and a stage saved
anywhere is kept as reserve.

Window
------

The window is defined in symbols. Lane 0 carries the earlier symbol of a
beat, and symbol *n* = LANES·\ *m* + *k* is lane *k* of beat *m*. Symbol *n*
needs the linear terms of symbols *n*\ +2 to *n*-2 and the cubic terms of
symbols *n*\ +1 to *n*-1 (section 5.1). At two lanes these lie in beats
*m*-1, *m* and *m*\ +1. The kernel looks one beat ahead, so the basis terms
of beat *m*\ +1 are final in S9 when beat *m* enters S10, and the window holds
the terms of beats *m*-1, *m* and *m*\ +1. At one lane the linear terms reach
two beats each way, and section 14.4 gives the register that each term is
taken from.

Number Formats
==============

Integers are two's complement. ``sN`` is a signed and ``uN`` an unsigned
N-bit integer, and "frac F" gives the number of fraction bits. Complex values
are pairs (I, Q), and packed words always hold I in the low bits as
``{Q, I}``. Sums are exact, and rounding and saturation happen only where
they are stated. The following operators are used.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - operator
     - meaning
   * - ``rnd(v, sh)``
     - v / 2\ :sup:`sh` rounded to the nearest integer, ties to even, on the
       exact value of any sign, and ``rnd(v, 0) = v``
   * - ``sat_sN(v)``
     - v clamped to [-2\ :sup:`N-1`, 2\ :sup:`N-1` - 1]
   * - ``sat_uN(v)``
     - v clamped to [0, 2\ :sup:`N` - 1]
   * - ``satsym_sN(v)``
     - v clamped to [-(2\ :sup:`N-1` - 1), 2\ :sup:`N-1` - 1], used for
       matrix writes only
   * - ``>>>``
     - arithmetic right shift, which is floor division by a power of two

The formats of all quantities are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - format
   * - input symbol x (I, Q)
     - s10 frac 8
   * - linear term lin = x << 1
     - s12 frac 9, exact
   * - power p = xI² + xQ²
     - u20 frac 16, exact
   * - rounded power pr = sat_u12(rnd(p, 7))
     - u12 frac 9
   * - cubic term cub = sat_s12(rnd(x · pr, 8)) per component
     - s12 frac 9
   * - tap coefficient wt
     - s12 frac 10
   * - equalized symbol y
     - s12 frac 9
   * - centroid d
     - s12 frac 9
   * - matrix entries S
     - s28 frac 24, written with symmetric saturation
   * - σ, k, e and the working kernel w
     - s28 frac 24
   * - s = u\ :sup:`H` S u
     - s28 frac 20
   * - scale c, MU (1/λ), c', g
     - u28 frac 26
   * - t and γ
     - frac 20 (γ is u28)
   * - δ, the initial diagonal of S
     - s28 frac 24
   * - published kernel (kernel memory)
     - s14 frac 10, equal to w >>> 14

Arithmetic of the Units
=======================

Basis unit
----------

The kernel is a centered memory polynomial. For symbol *n* the eight terms are
listed in the following table. The term index *k* is the same in the kernel
word order, the kernel memory address and the RLS vectors, and φ\ :sub:`2` is
the main tap.

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 15 10 15 10 15

   * - k
     - term
     - k
     - term
     - k
     - term
     - k
     - term
   * - 0
     - lin[n+2]
     - 2
     - lin[n]
     - 4
     - lin[n-2]
     - 6
     - cub[n]
   * - 1
     - lin[n+1]
     - 3
     - lin[n-1]
     - 5
     - cub[n+1]
     - 7
     - cub[n-1]

One rounded power pr is formed for each symbol and reused for its cubic term.

Tap array
---------

Each lane forms its output from the shared active coefficient set.

::

   yI = sum over k of (wtI_k · φI_k - wtQ_k · φQ_k)      exact, frac 19
   yQ = sum over k of (wtI_k · φQ_k + wtQ_k · φI_k)      exact, frac 19
   y  = (sat_s12(rnd(yI, 10)), sat_s12(rnd(yQ, 10)))

The coefficient of term *k* is taken from the 14-bit kernel word by
saturation without rounding, wt = sat_s12(w14) per component. Products stay
in carry-save form into the adder tree, and one carry-propagate add, the
rounding and the saturation end the unit.

Slicer
------

The slicer finds the ring from the power of y and the sector from its angle.

* The power is pw = yI² + yQ² (u24, exact). The ring is
  (pw >= THR0) + (pw >= THR1) + (pw >= THR2), from 0 to 3, with the three
  thresholds of the beat's context.
* The angle a is found by CORDIC in vectoring mode, as a 16-bit angle in turns
  (65536 is 2π).

  1. If yI < 0, then x = -yI, v = -yQ and z = 32768. Otherwise x = yI, v = yQ
     and z = 0.
  2. x and v are shifted left by 2. Signed 16-bit registers hold them.
  3. For i = 0 to 11, if v >= 0 then x, v, z become x + (v >>> i),
     v - (x >>> i), z + A[i], and otherwise x - (v >>> i), v + (x >>> i),
     z - A[i]. Both right-hand sides use the old x and v.
  4. a = z mod 65536.

* The ring r of the context gives the point count N (0 to 64), the phase
  offset OFF (units of 2π/256) and the base index BASE. Then
  dlt = (a - 256·OFF) mod 65536 and sector = (dlt·N + 32768) >> 16. A sector
  equal to N becomes 0, and the index is (BASE + sector) mod 64.

The CORDIC angle table holds round(atan(2\ :sup:`-i`)/(2π)·65536), as listed
below.

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - A[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

The slicer work is spread over its stages as listed below. Iterations 0 and 1
shift without loss after the scaling by 4, so they are formed together as sums
of \|yI\| and \|yQ\|.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - stage
     - work
   * - S14
     - power pw, half-plane fold, iterations 0 and 1
   * - S15
     - ring from the thresholds, iterations 2 and 3
   * - S16
     - iterations 4 and 5
   * - S17
     - iterations 6 and 7, ring entry select
   * - S18
     - iterations 8 to 11, ring table read, dlt
   * - S19
     - sector, point index, output register

The configuration is read at fixed edges, as listed below. A register written at an edge takes effect for
reads at later edges.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - configuration
     - read at the edge that
   * - thresholds THR0 to THR2
     - loads the beat into S15
   * - ring table N, OFF, BASE
     - loads the beat into S18
   * - centroid table
     - moves the beat out of S19 (the S20 read)

Output
------

The output stream carries y of each lane, the point index of each lane, and
the beat's context and frame-start bit. The centroid is not sent. It is used
only as the RLS reference d. ``m_axis_tvalid`` is high exactly in the cycle
after an enabled edge that loaded a valid beat into S19.

Output saturation flags
-----------------------

In revision 2 each lane's tap array marks the beats whose equalized symbol it
saturates. In S13 the rounded yI and yQ are compared with the range -2048 to
2047 before the saturation, and a flag register (``s13_saturated``) beside the
S13 result takes the OR of the two compares. It is a datapath register on the
tap array's gated clock, enabled by ``beat_en`` like every other datapath
register, so it is loaded with the result at the enabled edge that loads the
beat into S13 and holds over idle cycles.

The beat control forms a qualifier that is high for one ``clk`` cycle after
each enabled edge that loads a valid beat into S13. It is control logic and is
clocked in every cycle. The flags STATUS.OSAT0 and OSAT1 are kept in the
register block, and OSAT\ *k* is set at the end of a cycle in which the
qualifier and the ``s13_saturated`` of lane *k* are both 1. Beat *m* is loaded
into S13 at edge *m*\ +12, so it sets the flag at the first ``clk`` edge after
edge *m*\ +12. In continuous traffic that is edge *m*\ +13, and otherwise the
edge that ends the idle cycle after edge *m*\ +12.

Bubbles have valid 0, and an idle cycle loads nothing into S13, so neither sets
a flag, whatever data S13 holds. A beat that is still in S0 to S12 when the
stream stops has not set its flag, because the pipeline holds until the next
beat. A write of 1 clears a flag, and a set in the same cycle wins over the
clear. A core reset clears both flags, and the beats that it drops from the
pipeline never set them. An AHB reset leaves them. With ``LANES = 1``, OSAT1
stays 0.

Kernel Fetch
============

Frame-start acceptance
----------------------

A frame-start beat *f* is accepted if no accepted frame-start beat is among
beats *f*-9 to *f*-1. An ignored frame start still appears on
``m_axis_tuser``, but it fetches and swaps nothing, and its frame keeps the
previous kernel. A frame shorter than ten beats is therefore followed by a
frame that runs on the kernel of the frame before it. The rule is needed
because a fetch occupies the staged set until the swap nine edges later.

Staged and active sets
----------------------

On an accepted frame start the fetch loads the staged set with the kernel of
the beat's context, starting in the cycle in which the beat is in S0. If the
publication register is valid and holds that context, the kernel is copied
from it in one cycle. Otherwise eight words are read from the kernel memory,
and the reads end nine cycles after the capture, one cycle before the beat can
reach S10. The fetch never waits. The active set takes the staged set at edge
*f*\ +9, as the beat enters S10, in one cycle for both lanes. Both sets are
zero after a core reset.

The publication register and the kernel memory differ in timing only. The
register is loaded at the publication edge. The kernel memory receives the
same eight words in the cycles after that edge, behind any fetch in progress,
and a fetch of that context takes the register until it is invalidated.

Which kernel a fetch sees
-------------------------

The kernel that a frame start selects must not depend on idle cycles. If the
publication register loaded on any clock edge, an idle cycle before a
frame-start beat could change which kernel its fetch takes. The following
rules prevent this.

* A publication happens only on an enabled edge. The publication of sample
  *j* is made at edge *j*\ +202, at which beat *j*\ +192 leaves S10.
* The fetch of beat *f* sees every publication made at an edge before edge
  *f*. It therefore sees the publication of sample *j* exactly when
  *f* >= *j*\ +203, whatever the idle pattern.
* The fetch of beat *f* sees every AHB write and re-initialization performed
  in the core at or before the edge that captures beat *f* into S0, and none
  performed later.
* A fetch after a core reset sees every publication made before the reset,
  from the publication register until the burst of the last one has ended,
  and from the kernel memory after it.

RLS Engine
==========

Update equations
----------------

The engine runs exponentially weighted complex RLS with one pipelined
28 x 28-bit complex MAC (latency 4 cycles), a radix-4 divider and a
sequencer. The tap array forms y = w\ :sup:`T` φ without a conjugate, so the
regressor is u = conj(φ). Each context's inverse-correlation matrix is kept as
P = c·S with a real scale c. This carries the 1/λ factor of each update in c
instead of in 64 matrix entries. One update is the following.

::

   σ  = S u
   s  = u^H σ
   c' = c / λ
   γ  = 1 + c'·s
   k  = σ · c' / γ
   e  = d - w^T φ
   w  ← w + k e
   S  ← S - k σ^H
   c  ← c'

This equals the usual update with k = P u / (λ + u\ :sup:`H` P u) and
P ← (P - k u\ :sup:`H` P) / λ. Software programs the forgetting factor as
MU = round(2\ :sup:`26`/λ) in u28 frac 26, so MU lies from 1.0 to just below
2.0 for 0.5 < λ <= 1. For λ = 0.99, MU is 0x40A57EB.

Sampling
--------

Input beat *j* is sampled when *j* mod 192 = 0 and CTRL.ADAPT is 1 at edge
*j*\ +10, the edge at which beat *j* leaves S10. The sampled lane is
(*j*/192) mod LANES, so two lanes alternate and a single lane is sampled at
every sample point. The sample's context X is beat *j*'s
context, φ holds the eight terms of the sampled symbol, and d is the centroid
of its decided point, read at edge *j*\ +19. MU and DELTA are taken at edge
*j*\ +10. Each sample is processed in its own context.

Update start
------------

An update starts at edge *j*\ +10 with the following three steps, in this order.

1. If the re-initialization flag of X is set, the update takes S = δ·I
   (S\ :sub:`ii` = (δ, 0), all other entries 0) and c = 1.0 (2\ :sup:`26`)
   without reading the matrix, and clears the flag.
2. If the working context is valid and equals X, the working w registers are
   used. Otherwise w is restored as w\ :sub:`k` = (kernel word << 14) +
   low\ :sub:`k`, where low\ :sub:`k` is the 14-bit field of the spare bytes
   (section 7.8), or 0 when the low-bit flag of X is set. The restore then
   clears that flag.
3. The level averages of X are updated from the sampled symbol, which
   decides whether the update is faded (section 7.5). The update is held
   when its symbol is quiet, faded or swelled, or when the context is locked
   and its last update left it untrusted. An untrusted update of a context
   that is not locked keeps w (Numerical limits). A re-initialized context
   starts from F = 0, L = 0, E = 0, count = 0 and age = 0, not faded, not
   locked and not untrusted. When step 2 found the low-bit flag set, and the
   update does not re-initialize X, the error average starts from
   E = floor(F / 4), with count = 0 and age = 0, not untrusted, so that the
   context locks again on the kernel that software wrote and an error that
   stays at that share of the level keeps that kernel.

Fixed-point steps
-----------------

The steps of one update are listed in the following table. Indices run over
0 to 7, products of complex values are complex, and rounding and saturation
apply to each component.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - step
     - operation
     - result
   * - 1
     - σ\ :sub:`i` = sat_s28(rnd(Σ\ :sub:`j` S\ :sub:`ij` u\ :sub:`j`, 9))
     - s28 frac 24
   * - 2
     - s = sat_s28(rnd(Σ\ :sub:`i` (φI\ :sub:`i` σI\ :sub:`i` -
       φQ\ :sub:`i` σQ\ :sub:`i`), 13)), the real part of
       u\ :sup:`H` σ
     - s28 frac 20
   * - 3
     - c' = sat_u28(rnd(MU · c, 26))
     - u28 frac 26
   * - 4
     - t = sat_s28(rnd(c' · s, 26))
     - s28 frac 20
   * - 5
     - γ = 2\ :sup:`20` + t, or 2\ :sup:`20` when t < 0
     - u28 frac 20
   * - 6
     - g = floor(c' · 2\ :sup:`20` / γ), the truncated quotient, or 0 when
       the update is held (the sampled symbol is quiet, faded or swelled, or
       the context is locked and the update untrusted)
     - u28 frac 26
   * - 7
     - k\ :sub:`i` = sat_s28(rnd(σ\ :sub:`i` · g, 26))
     - s28 frac 24
   * - 8
     - yw = Σ\ :sub:`k` w\ :sub:`k` φ\ :sub:`k` (exact, frac 33), then
       e = sat_s28(d · 2\ :sup:`15` - rnd(yw, 9))
     - s28 frac 24
   * - 9
     - w\ :sub:`k` ← sat_s28(w\ :sub:`k` + rnd(k\ :sub:`k` e, 24)), or
       w\ :sub:`k` kept when the update is untrusted and the context is not
       locked
     - s28 frac 24
   * - 10
     - renorm = (c' >= 2\ :sup:`27`), which is c' >= 2.0, the update is
       not held, and, unless S was re-initialized in this update,
       every S\ :sub:`ii` read in step 1 is below 2\ :sup:`26`
     - flag
   * - 11
     - for i <= j, v = S\ :sub:`ij` - rnd(k\ :sub:`i` conj(σ\ :sub:`j`), 24).
       If i = j, vQ = 0. If renorm, v = 2v. Then v = satsym_s28(v), and
       S\ :sub:`ij` = v and S\ :sub:`ji` = conj(v) are written.
     - s28 frac 24
   * - 12
     - c ← c if the update is held (1.0 after a re-initialization),
       else rnd(c', 1) if renorm, else c'
     - u28 frac 26

Numerical limits
----------------

Quantization can make s negative, and γ would then fall below its floor of
1.0. Such a γ is clamped to 1.0 and counted in GAMMA_CLAMPS, a 16-bit counter
that saturates, and from revision 3 it also sets STATUS.GCLAMP. The update is not skipped, because a skipped update would
break the 192-cycle interval. When c' reaches 2.0, S is doubled on write-back
and c is halved, which keeps P = c·S. With λ < 1, P grows by 1/λ in each
update in every direction that the regressor does not excite.

The sampled symbol is quiet when its main term (φ\ :sub:`2`, the linear term
of symbol *n*) has φI\ :sup:`2` + φQ\ :sup:`2` below 2\ :sup:`8`, which is
\|x\| below 1/32, where the basis unit rounds its power to 0. Such a symbol
is too weak to be decided, and the slicer's decision is noise. Its update
therefore holds S, c and w. g is 0, so k is 0, S is written back as read
(through the symmetric saturation), c keeps the value it had at the start of
the update, and w keeps its kernel, which is published as usual. σ, s, t, γ
and e are still formed, and a clamped γ still counts. In a fade, where every
symbol is quiet, P keeps its working level and the kernel its last value, so
adaptation goes on from them when the signal returns.

A fade can also leave the symbols above the quiet bound: the signal a few
times weaker, or noise alone. The slicer's thresholds are those of the full
signal, so it decides such weak symbols as inner points, and the decisions
carry no information. Noise in place of the signal, at any level, is decided
at random. In either case w would move towards decisions that are wrong, and
decision-directed adaptation would then settle on a wrong kernel once the
signal returns. Each context therefore keeps two averages of the level of its
sampled symbols and one of the error of its updates. An update whose symbol
comes in a fade is faded, one whose symbol comes in a swell far above the
level is swelled, and one that follows updates whose errors were large
against the level is untrusted. The first two, and an untrusted update of a
locked context, are held like a quiet one. An untrusted update of a context
that has not locked keeps w and adapts S and c.

With mI = floor(\|φI\ :sub:`2`\| / 2) and mQ = floor(\|φQ\ :sub:`2`\| / 2),
the magnitudes of the input symbol's components, the level of a symbol is
a = max(mI, mQ) + floor(min(mI, mQ) / 2), an estimate of \|x\| in LSB that
is exact on the axes and at most 12% high. It is limited to 1023, which no
input symbol reaches. With eI' = floor(\|eI\| / 2\ :sup:`16`) and eQ' =
floor(\|eQ\| / 2\ :sup:`16`), the magnitudes of the error's components in
the same LSB, the error level of an update is a\ :sub:`e` = max(eI', eQ') +
floor(min(eI', eQ') / 2), limited to 1023. At the start of each update (Update
start, step 3) the context takes the following steps, in this order.

1. F ← F - floor(F / 8) + a. F (u13) is about 8 times the mean level of the
   last 8 updates.
2. After a faded update the update is faded while 128·F < 3·L. Otherwise it
   is faded when 64·F < L. A fade thus starts when the short average falls
   below half of the long one, and it ends when the short average is back at
   three quarters of it.
3. If the context is locked, the update is swelled when 64·F > 3·L, that
   is while the short average is above one and a half times the long one.
   The update is held if its symbol is quiet, if it is faded or swelled, or
   if the context is locked and its untrusted flag is set. If the context is
   not locked and the flag is set, the update keeps w (fixed-point step 9)
   and forms S and c as usual.
4. Unless the update is held, L ← L - floor(L / 256) + a, and while the
   context is not locked (count < 16), L ← max(L, 32·F). L (u18) is about
   256 times the mean level of the last 256 updates that were not held. It is
   frozen while the updates are held.

Once e is formed (fixed-point step 8), held or not, the context takes these
steps, in this order.

5. E ← E - floor(E / 8) + a\ :sub:`e`. E (u13) is about 8 times the mean
   error level of the last 8 updates.
6. If the context is locked, the untrusted flag is set when 5·E >=
   min(F, floor(L / 32)), which is a mean error of at least a fifth of the
   smaller of the short and the long level, and cleared otherwise. If it is
   not locked, the flag is set when age >= 1 and 9·E >= 2·F, a mean error of
   at least two ninths of the short level, and cleared otherwise, and count
   (u5) ← count + 1 when 8·E < F, else 0. The context is locked once count
   reaches 16: the mean error has stayed below an eighth of the level for 16
   successive updates.
7. age (u2) ← min(age + 1, 3). It counts the updates since the last
   re-initialization or kernel write, so the flag of a context that is not
   locked is first tested in the second update after either.

The flag set in step 6 holds the context's next update, and so on until the
error average falls below the bound again. The error average is formed in
held updates too, from e of the kernel as it was kept, so adaptation resumes
as soon as that kernel fits the input again: when the signal returns to the
level and shape that the kernel was adapted to, whatever the input did in
between.

A context that has not locked (after a core reset, a re-initialization or a
kernel write, or while it acquires slowly) has no long level of its own yet,
since L follows F up, so its bound is against F alone. The kernel that
software programs is rarely a close fit: on 32APSK with the compressing
channel of the model tests, a main tap of 1.0 that is kept has E / F of
0.13 to 0.24, median 0.19, and the context acquires from there. Noise in
place of the signal, decided at random, has a median of 0.34 at 0.3 a
component, 0.26 at 0.4 and 0.25 at 0.5 with the same kernel (the probe of
the bound before the lock, tests/probes/prelock_bound.py, seeds 41 to 46).
The bound of 2/9 (0.222) lies between the two. An untrusted update keeps w, so that decisions that
carry no information do not move the kernel, and still adapts S and c,
since P depends on the regressor alone: the gain, which after a
re-initialization is that of a fresh δ·I and would fit w to the first few
symbols, falls to its working level while the kernel is kept, and an
update that the bound lets through then moves w by a working-level step. L
also follows in such updates, as in any update before the lock. The test
starts in the second update after a re-initialization or a kernel write,
because the error average of the first is formed from one symbol. A kernel
write starts E at a quarter of F rather than 0, so that an error that stays
at that share of the level keeps the written kernel from the third update
on.

The bound separates the two only in part, and these are its limits. In the
same probe, of 12 streams with 700 updates of noise and 300 of signal after
it, noise of 0.3 a component left a kernel that decides every symbol right
on all 12 after the core reset, after a re-initialization in the noise and
after a write of the first kernel in it, and noise of 0.4 on 11, 12 and 9.
Noise of 0.5, whose E / F lies under the bound in a quarter of its updates,
kept the kernel on 3, 2 and 0 of 12 and lost it (fewer than 95% of the last
100 decisions right) on 5, 6 and 8. Louder noise, of 0.6 and 0.8 after the
core reset, kept it on 2 and 0 of 12: the kernel adapts on its first
updates, whose error is under the bound, until it fits the noise, and at
0.8 the context can lock on the noise. Before the lock the swell does not
hold such noise, since L follows F up. On a clean signal a kernel whose
error starts above the bound acquires more slowly: on seed 46 of the model
tests the context locks in update 57, where it locked in update 31 before
the bound. These cases are listed as misses in the verification.

Noise louder than the signal is decided mostly at the outer points, so its
error average can stay near the bound while L would follow it up, and the
signal's return would then look like a fade. The swell holds such noise
from the first updates of a locked context and keeps L at the signal's
level.

A fade of any depth, length and speed is thus held once the context has
locked. A step of the input
level to below about 0.46 of its level (6.7 dB) is faded within a few
updates. A shallower step, a slow fall, a weak signal or noise in place of
the signal drives the error average to the bound, typically within 3 to 8
updates, and the updates that follow are untrusted. L is frozen while they
are held, so the averages keep the level that the kernel fits. Noise of
about one to one and a half times the signal's level (0.5 to 0.8 a component
on 32APSK at full scale) leaves the error average near the bound, and in
model trials a quarter to a half of its updates were trusted; every decision
was still right 300 updates after the signal's return, with an error of up
to about 1,200.

A drift of the input's gain or phase that is slow enough for the adaptation
to follow keeps the mean error below the bound and is followed: on 32APSK
with a compressing channel, a gain drift to 0.8 of the level combined with a
phase drift of 0.5 rad over 800 updates holds no update. Over 400 updates
the lag brings 5·E to 1.0 to 1.4 times the bound near the drift's end, and on
one of six streams in the model most updates were held until about 200
updates after the drift stopped. A faster drift is held like a fade, and
adaptation then resumes only when the input is back where the kernel fits
it, or after a re-initialization. The same
holds for a lasting change of the input's level or shape, and for a lasting
rise of the level by more than one and a half times. The averages of a
context live in the spare bytes of its matrix words (section 7.8), so they
follow the context through every context switch. A re-initialization
clears them, and a kernel write clears the error average (Update start,
step 3).

Symbols that are not quiet can still leave directions unexcited. This happens
on one ring, where the cubic terms are multiples of the linear ones, and at
low input levels, where the cubic terms round to 0. The doubling is therefore
held while any diagonal entry read from the matrix is at or above
2\ :sup:`26`, so the recursion cannot double a diagonal entry out of the s28
range. A re-initialized S = δ·I is not read and is doubled as before. While
the doubling is held, c keeps c' and rises to the top of u28 (just below
4.0), where P stops growing and the update runs as with λ = 1.
Renormalization resumes once the diagonal is below 2\ :sup:`26` again.
Adaptation thus holds for every constellation that the ring table describes,
one ring included, and at any input level above the quiet bound, and it
resumes when the signal returns without action by software, within the
limits of the bound before the lock stated above. Matrix writes
saturate symmetrically, and STATUS.SSAT is set and stays set when any
component saturates.

Schedule
--------

The planned schedule for sustained traffic is given in the following table.
The RTL runs one update in 164 cycles from the sample edge to the last matrix
write, measured by the RLS unit bench in sustained traffic. An update must not
exceed 192 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - phase
     - operation
     - cycles
   * - read
     - first matrix read registered
     - 2
   * - σ
     - σ = S u, row by row, one entry a cycle
     - 64
   * - s
     - s = u\ :sup:`H` σ
     - 8
   * - γ
     - c', t and γ, the radix-4 divider (14 iterations, one a cycle) and g,
       while e = d - w\ :sup:`T` φ is formed
     - 23
   * - k
     - k = σ · g
     - 8
   * - w
     - w ← w + k e
     - 8
   * - S
     - 36 entries, each off-diagonal result written to both mirror addresses
       in one cycle
     - 36
   * - c
     - c ← c', renormalization
     - 2
   * - drain
     - MAC latency between dependent phases, and the last write-back
     - 19
   * - total
     - planned
     - 170

In sustained traffic 192 beats take 192 cycles, so the engine has 28 cycles to
spare in each period at the measured 164. The restore's eight kernel reads run in the background
of the σ phase and must end before the γ phase. A fetch holds the kernel
memory for at most 8 of every 10 cycles, so the reads have about 70 cycles for
a task that needs at most about 40. The engine waits for d when the sampled
beat has not reached S21. There are at least as many cycles as enabled edges, so an
update always ends before its publication edge.

Publication, discard and re-initialization
------------------------------------------

At the end of an update the working w holds the new kernel and the working
context is X, valid. At edge *j*\ +202 the kernel is published. The kernel
memory of X receives w\ :sub:`k` >>> 14 for each term, the publication
register takes X and that kernel and becomes valid, and PUB_COUNT and
PUB_MAX_INTERVAL are updated. The next sample is taken at the same edge, and
the publication is resolved first. The publication's eight writes are
requested from the cycle after the edge and keep priority over the AHB until
they are done, so an AHB read performed after the edge returns the published
kernel.

A running update must not overwrite a kernel that software has just written.
The following rules apply.

* An AHB kernel write to context X (any word) writes the kernel memory,
  invalidates the publication register if it holds X and the working context
  if it is X, and sets the low-bit flag of X.
* A re-initialization of X (COMMAND) sets the re-initialization flag of X and
  has the same effects as a kernel write.
* Either operation on X that is performed after edge *j*\ +10 and no later
  than edge *j*\ +202 discards the update of X started at edge *j*\ +10. At
  its publication edge nothing is published, PUB_COUNT and PUB_MAX_INTERVAL
  do not change, and the working context becomes invalid. S and c are still
  written by the discarded update. A γ clamp or saturated matrix write in the
  discarded update still counts in GAMMA_CLAMPS and sets GCLAMP and SSAT.
* An AHB operation performed at the same edge as a sample or a publication is
  ordered before both. At edge *j*\ +10 it therefore leads to a restore, and
  at edge *j*\ +202 to a discard. Only a re-initialization can meet a
  publication edge, because the publication holds the kernel memory then. It
  also leaves the publication register invalid, whichever context it held, so
  later fetches read the kernel memory, which holds the same words.

A core reset does not stop the burst of a publication. While ``rst_timed`` is
asserted the burst goes ahead of a fetch and writes one word in every cycle,
and the words left after a shorter reset are written in the cycles after it,
ahead of any AHB access to the kernel memory. If ``rst`` is first asserted at
the publication edge or at any edge after it, X holds the whole published
kernel after the reset, whichever word the burst had reached, and no other
word of the kernel memory changes. At the publication edge itself that edge's
beat is dropped, but the publication is made, because ``rst_timed`` reaches
the publication state one edge later. The publication register stays valid
until the burst has ended, so a fetch of X in between takes the same kernel
from it.

A core reset during the S phase leaves a partly written matrix, which must not
be used again. The core reset therefore sets the re-initialization flag of all
eight contexts, with the other effects listed in section 2.2. After a reset
the working context is invalid, and so is the publication register once its
burst has ended, so the first update of a context restores the kernel held in
the kernel memory, with zero low bits.

Spare-byte layout
-----------------

The working w has 28 bits per component, and its high 14 bits are the
published kernel. The low 14 bits of each context's w ride in the spare byte
of its matrix words, which hold S in 56 of their 64 bits. For row r let
wl\ :sub:`r` = {wQ\ :sub:`r`\ [13:0], wI\ :sub:`r`\ [13:0]}. The spare byte
of the word of entry (r, col) is byte col of wl\ :sub:`r` for col < 4, with
wl\ :sub:`r`\ [27:24] in the low four bits of byte 3 and zeros above them.
For col >= 4 it is byte col - 4 of the level word {faded, L[17:0], F[12:0]}
(section 7.5) in row 0, byte col - 4 of the error word {untrusted,
count[4:0], E[12:0]} (bits 31 to 19 zero) in row 1, and 0 in rows 2 to 7.
Every S phase writes all 64 words of the context with the low bits of the
new w, the new level word and the new error word, and every σ phase reads
them back, so a context switch restores the full w and the averages during
the σ phase.

Status registers
----------------

The status registers below are kept for software and for the testbench, which
reads them at the ports. The engine keeps the counters and SSAT. The OSAT flags
come from the tap arrays (section 5.5), and GCLAMP is kept in the register
block from the engine's clamp event (section 17.2). The last column gives the
revision that added each register or flag.

.. list-table::
   :header-rows: 1
   :widths: 26 62 12

   * - register
     - content
     - since
   * - PUB_COUNT
     - publications since the core reset, modulo 2\ :sup:`32`
     - 1
   * - PUB_MAX_INTERVAL
     - longest interval between two consecutive publications in core
       cycles, 0 before the second publication, saturating
     - 1
   * - GAMMA_CLAMPS
     - γ values clamped to the floor, saturating at 0xFFFF
     - 1
   * - STATUS.SSAT
     - set when a matrix write saturated, cleared by writing 1
     - 1
   * - STATUS.OSAT0, OSAT1
     - set when the tap array of lane 0 or 1 saturated y of a beat, cleared
       by writing 1
     - 2
   * - STATUS.GCLAMP
     - set in every cycle in which γ is clamped, also while GAMMA_CLAMPS is
       saturated, cleared by writing 1
     - 3

The interval counts core cycles, idle ones included, and a discarded update
publishes nothing. The 192-cycle bound therefore holds in sustained traffic
for every update that software does not discard.

Memories
========

Macros
------

The nine SRAMs are ASAP7 fake macros, listed in the following table. Each
stands behind a wrapper (``veq_centroid_ram``, ``veq_matrix_bank``,
``veq_kernel_ram``) and has a behavioral model in ``sim/``,
because the kit's models are missing or have the wrong ports. The models
register a read on the clock edge with the enable high, hold the output
otherwise, and replace the word on a write.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 24 18 10

   * - function
     - macro
     - count
     - address
     - word
     - size (um)
   * - centroid tables
     - ``fakeram7_256x32``
     - 2 per lane, chosen by ctx[2]
     - {ctx[1:0], point[5:0]}
     - {8'b0, Q12, I12}
     - 8.36 x 42.0
   * - matrices
     - ``fakeregfile_128x64``, 1R1W, both clocks on ``clk``
     - 4, pair chosen by ctx[2]
     - {ctx[1:0], a5}
     - {spare8, Q28, I28}
     - 8.36 x 33.6
   * - kernels
     - ``fakeram7_64x28``
     - 1
     - {ctx[2:0], term[2:0]}
     - {Q14, I14}
     - 14.63 x 6.0

The macros' timing models exist for the typical corner only, so the timing
figures that rest on them are estimates.

Matrix banks
------------

Entry (i, j) of a context lies in the bank pair given by ctx[2]. Within the
pair, bank b is 0 if i > j, 1 if i < j, and i[0] if i = j. The address a5 of an
off-diagonal entry is the index of the unordered pair (a, b) with a = min(i, j)
and b = max(i, j), which is a·7 - a(a-1)/2 + (b - a - 1), from 0 to 27. A
diagonal entry has a5 = 28 + (i >> 1). So (i, j) and (j, i) always lie in
different banks at the same address, each bank holds 32 entries of a context,
and the two mirrored writes of one cycle cannot collide. One read and up to two
writes are used per cycle. The engine does not read an address in the cycle in which
it writes it.

Arbitration
-----------

Where requests meet on one memory, the order is fixed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - resource
     - requesters, highest priority first
     - rule
   * - kernel memory
     - frame-start fetch, RLS publication writes and restore reads, AHB
     - a fetch never waits, and the others wait
   * - centroid tables
     - the sampled symbol's read, AHB (a write goes to both lanes' copies, a
       read returns lane 0's copy), other slicer reads
     - the AHB waits at most one cycle behind the sample's read, and a slicer
       read that loses is marked invalid and used by nothing
   * - matrix banks
     - RLS engine only
     - re-initialization runs through the engine's sequencer

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle with its long side west to east along the data
flow, sized for 62% starting utilization. Utilization is the area of all
instances, standard cells and macros, over the core area. The derivation
below rests on an estimated average cell area, so the outline figures are
estimates until synthesis gives the area. At RTL freeze the same steps are
repeated with the synthesized area.

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - quantity
     - value
     - basis
   * - cells
     - 85,000
     - cell budget (section 12.1)
   * - average cell area
     - 0.13 um² (estimate)
     - one scan flop (0.36 um²) in about eight cells, logic cells near 0.1 um²
   * - standard-cell area
     - 11,050 um²
     -
   * - macro area
     - 2,616 um²
     - 4 x 351.1 + 4 x 280.9 + 87.8
   * - instance area
     - 13,666 um²
     -
   * - core area at 62%
     - 22,042 um²
     -
   * - core, 447 rows of 0.27 um
     - 182.36 x 120.69 um
     - snapped to rows and sites
   * - core-to-die margin
     - 1.35 um on each side
     - pin access and strap ends
   * - die
     - 185.06 x 123.39 um
     - ratio 1.4998
   * - starting utilization
     - 62.1%
     -

An average cell area of 0.09 um² would give a core of 157.6 x 105.1 um and
one of 0.15 um² a core of 192.8 x 128.5 um.

The RTL is frozen at the revision that carries the discard of a publication on
a kernel write shown in its publication cycle. The flow repeats the steps above
on the synthesized netlist at every run, with every flop at its scan twin's
area, and snaps the core to the row grid and the macro origins to a 2.16 um
step. For the frozen RTL it gives a core of 174.96 x 115.56 um (ratio 1.514)
and a die of 179.28 x 119.88 um at 62.6% starting utilization. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, recorded in the run records.

Bands
-----

The core is divided into three horizontal bands sized from the cell budget.
Lane 0 occupies the north band and lane 1 the south band, each running west to
east as input delay, basis unit, tap array and slicer, with the units in
proportion to their cells. The middle band holds the shared logic. The bands
are given in the following table for the estimated outline.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 20 20 22

   * - band
     - rows
     - height (um)
     - cells
     - instance area (um²)
     - utilization
   * - lane 0, north
     - 139
     - 37.53
     - 28,250 and two tables
     - 4,375
     - 64%
   * - middle
     - 169
     - 45.63
     - 28,500, four banks, kernel memory
     - 4,916
     - 59%
   * - lane 1, south
     - 139
     - 37.53
     - 28,250 and two tables
     - 4,375
     - 64%

A lane band holds 4,500 cells of basis unit, 18,000 of tap array, 5,000 of
slicer and 750 of input delay and output. The middle band holds the RLS
engine (20,000), the kernel fetch and coefficient registers (3,000), the AHB
slave, crossing and configuration registers (5,000) and 500 cells of control.
It takes 36% of the instance area and is given 38% of the height, so that it
starts at 59% against 64% in the lane bands. The difference pays for the two
bank channels, the macro halos and the enable and coefficient routes that
cross the band.

Within the middle band, the enable root stands at the west end next to the S0
registers. The AHB slave, the crossing and the configuration registers follow
under the AHB pins, with the kernel fetch west of the kernel memory. The
staged and active coefficient registers form two strips along the band's north
and south edges under the tap arrays, terms 0 to 3 in the north strip and
terms 4 to 7 in the south strip, with the kernel memory between the strips.
Each active bit reaches the near tap array within one lane band and the far
one across the middle band. The RLS engine has no region of its own and is
placed where its connections pull it, as described below.

The RLS multiply-accumulate (MAC) shares nets only with the rest of the RLS
engine, most of them with the operand files. No net joins it to a matrix bank,
the kernel store, the coefficient registers or a lane, because matrix words
reach it through the read registers of the matrix access and lane samples
through the engine's sample registers. Its 13,009 inner nets are seven times
the 1,768 it shares with other units, and its cells come to 1,567 um² as
synthesized, twice the 737 um² of the gap between the bank pairs (21.93 x
33.6 um in the routed layout). The placer therefore keeps the MAC as one block
beside the operand files, on whichever side has room, and nothing draws it
into the gap.

The counts and places below were taken by ``make mac-nets`` at ``8d4f83e``
(v1.6), which counted the nets in the synthesized netlist
``build/synth/veq.v`` and took the medians from the routed DEF of release 1.0.
The current target counts ``veq1``, ``veqf`` and ``veq-lp``, each with the
routed DEF of its own layout. A net counts for a unit when it has a driver or
a load in the MAC and one in the unit. Flat synthesis keeps the unit's name on
registers, clock gates and SRAMs only, so each other cell counts with the unit
whose registers it feeds, or else with the one whose registers feed it. All
but the 116 accumulator nets, which leave for the rounding stage, run into the
MAC. The medians are those of the centres of each unit's registers, clock
gates and SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - nets with the MAC
     - median x (um)
     - median y (um)
   * - RLS multiply-accumulate, 914 registers
     -
     - 141.9
     - 33.9
   * - RLS operand files and rounding
     - 1,464
     - 93.9
     - 28.2
   * - RLS sample registers (φ and d)
     - 192
     - 65.8
     - 24.4
   * - matrix access
     - 80
     - 86.5
     - 51.2
   * - RLS control and publication
     - 40
     - 83.1
     - 81.9
   * - RLS reciprocal
     - 34
     - 81.7
     - 5.3
   * - RLS sequencer
     - 16
     - 73.7
     - 31.2
   * - matrix banks
     - 0
     - 83.7
     - 57.8
   * - kernel store
     - 0
     - 83.0
     - 85.2
   * - coefficient registers
     - 0
     - 50.4
     - 66.4
   * - window (φ at S10)
     - 0
     - 24.2
     - 59.0

In the routed layout of release 1.0 the MAC lies in the south-east, east of
the operand files and south-east of the eastern bank pair, next to lane 1's
centroid tables. Fences that tried to bring it between the bank pairs in
``veq1`` cost timing (section 14.7).

Macros
------

Every macro keeps an ASAP7 row orientation (N or FN) and is placed by script,
found by query, with its origin snapped to the site grid (0.054 x 0.27 um).
Each macro has a 2.0 um halo on every side that neither faces a shared channel
nor lies on the core edge, and macros of different groups stand 4.0 um apart.
All pins of the three macros lie on their west edge on M4, so a mirrored (FN)
macro has its pins on the east.

The two centroid tables of a lane stand against the north or south core edge
at the east end of their band. The western table is FN and the eastern one N,
so that both face one shared channel 5.4 um wide. The channel holds the 150
signal pins of the pair with the capture flops and hold buffers at them, about
30 um² at about 15% density, which leaves its M4 and M5 tracks to the pin
connections. The slicer reaches the channel over the western table on
M5 and M6. The tables are 42.0 um tall, 4.47 um more than a lane band, and
extend that far into the middle band in their columns.

A column holding a table of each lane and a matrix bank would need 117.6 um
of macros plus three 4.0 um gaps, which is 125.6 um against a core height of
120.69 um. The four matrix banks therefore stand west of the table columns,
centered on the middle band, in two facing pairs 28 um apart.
In each pair the western bank is FN and the eastern one N, and their shared
channel is 8.1 um wide. It holds the about 290 address, data and read-capture
flops of the pair (about 110 um²) at about 40% density. The kernel memory is
N, so its pins face the fetch logic to the west.

The macro places are listed below as lower-left corners in core coordinates
for the estimated outline, before snapping to the site grid. The script
derives them from the outline by the same rules.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - macro
     - orient.
     - x (um)
     - y (um)
     - rule
   * - centroid table, lane 0, contexts 0 to 3
     - FN
     - 155.54
     - 78.69
     - north edge
   * - centroid table, lane 0, contexts 4 to 7
     - N
     - 169.30
     - 78.69
     - north edge
   * - centroid table, lane 1, contexts 0 to 3
     - FN
     - 155.54
     - 0.00
     - south edge
   * - centroid table, lane 1, contexts 4 to 7
     - N
     - 169.30
     - 0.00
     - south edge
   * - matrix pair 0 (contexts 0 to 3), bank 0
     - FN
     - 73.90
     - 43.47
     - band center
   * - matrix pair 0, bank 1
     - N
     - 90.36
     - 43.47
     - band center
   * - matrix pair 1 (contexts 4 to 7), bank 0
     - FN
     - 126.72
     - 43.47
     - band center
   * - matrix pair 1, bank 1
     - N
     - 143.18
     - 43.47
     - band center
   * - kernel memory
     - N
     - 40.00
     - 57.24
     - band center

East of the eastern tables a strip 2.7 um wide along the east core edge holds
the output registers. Their routes to the tables and the slicers pass over the
SRAMs on M5 to M7. The RLS multiply-accumulate is not placed between the
bank pairs (section 9.2).

Pins
----

Pins are placed by script in bit order, at least four tracks apart, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - layer
     - pins
   * - west
     - M4
     - input stream, with lane 0's ``s_axis_tdata`` along the north band,
       lane 1's along the south band, and TVALID and TUSER along the middle
       band
   * - east
     - M4
     - output stream, arranged by band in the same way
   * - north
     - M5
     - ``clk`` at the middle of the edge with ``rst_n`` 1.92 um west of it,
       and the AHB pins east of the middle from 1.92 um east of ``clk``,
       ``hclk`` and ``hresetn`` first (in sign-off 3, ``rst_n`` at
       x = 87.7 um, ``clk`` at 89.6 um and the AHB pins from 91.5 to
       135.2 um)
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` in pairs spread west to east in bit
       order, and ``scan_en`` at the middle of the edge, between
       ``scan_out[7]`` and ``scan_in[8]``

Layers and the M7 reservation
-----------------------------

Signals use M1 to M7, and the router uses M2 to M7. M7 is vertical with a
pitch of 64 nm. One M7 track in three across the whole block is reserved for
the SoC's ADC sample bus, which crosses over the block. The M7 tracks lie at
x = 0.016 + 0.064·i um from the die's west edge, and those with i mod 3 = 0
are reserved by routing obstructions 32 nm wide over the full die height.
M7 therefore keeps two thirds of its capacity. No power strap runs on M7, and
power vias land on M7 only off the reserved tracks.

Power grid
----------

The power grid is listed in the following table. Each pitch is that of one
net, and VDD and VSS straps alternate at half of it. The M9 straps are the
block's power pins.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 16 16

   * - layer
     - direction
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - horizontal
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical
     - straps in the core
     - 0.12
     - 5.376
   * - M5
     - vertical
     - straps over each SRAM
     - 0.12
     - 2.304
   * - M6
     - horizontal
     - straps
     - 0.288
     - 5.4
   * - M8
     - horizontal
     - mesh
     - 1.6
     - 5.4
   * - M9
     - vertical
     - mesh and power pins
     - 1.6
     - 10.8

The rails join every core M5 strap that crosses them, and the core M5 straps
join the M6 straps. Every M5 strap, in the core and over the SRAMs, joins each
M8 strap of its net that crosses it through a via stack of one column of up to
twelve cuts at a pitch of 0.128 um, with a separate M6 pad for each cut, and
with the M7 under the V7 cuts drawn 11 nm past the end cuts (rule V7.M7.EN.1).
The M5 straps, and so the stacks' M7 landings, lie on M7 tracks that are not
reserved. Each VDD and VSS pair of M8 straps lies in the gap between two pairs
of M6 straps, clear of them. The SRAMs' M4 power pins connect to the M5 straps
that pass over them, and reach the rest of the grid through M8. M8 and M9 are
joined at every crossing, at a cut pitch of 0.114 um.

Static IR drop must be 3% or less on each rail at the workload's power. The
sign-off's power run takes the activity of the workload run of the testbench
(``+test=workload``) on the routed netlist with its extracted parasitics, at TT
and the 740.7 ps period. On sign-off 3 it gave 95.7 mW, made up as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - part
     - mW
     - basis
   * - standard cells, clock
     - 7.4
     - the kit's Liberty at TT with the workload's activity
   * - standard cells, sequential
     - 13.0
     - as above
   * - standard cells, combinational
     - 8.1
     - as above
   * - standard cells, total
     - 28.5
     -
   * - SRAMs, their views' own power
     - 48.4
     - the typical-only Liberty views of the nine SRAMs with the workload's
       activity
   * - SRAMs, added power
     - 18.8
     - 2.0 mW for each centroid table, 2.5 mW for each matrix bank and 0.8 mW
       for the kernel memory, added to each instance by the sign-off setting
   * - macros, total
     - 67.2
     -
   * - total
     - 95.7
     -

The added powers are this specification's estimates of each SRAM's whole
power, and the sign-off setting adds them to the power that the SRAM views
already give, so the SRAMs are counted twice. The IR-drop analysis runs at this
power and is therefore conservative. With each SRAM counted once, from its
view, the block draws 76.9 mW at the workload. Both SRAM parts rest on
estimates, because the views exist for the typical corner only.

Clocking
========

``clk`` enters at the middle of the north edge and drives one buffered tree
built with a skew bound of 30 ps at the slow corner. The SRAM clock pins
(``clk``, and ``rclk`` and ``wclk`` of the banks, which share one net) are
taken off the clock net before the tree is built, so that the tree builder
gives them no macro tree of their own. Clock wires are estimated on M5 before
routing.

After the tree, each memory gets a clock driver of its own in its channel,
beside its clock pins and just outside the halo. Its input is tapped from one
of the four register-tree nets nearest the driver whose arrival at SS lies 15
to 80 ps ahead of the mean register latency. The net and one of twelve LVT
buffer sizes are chosen by trial on the SS arrivals with placement estimates,
so that the memory pins land nearest the register mean. Where the best pair
of the four nearest taps still misses the mean by more than 5 ps, the sixteen
nearest taps are tried, since the nets early enough for a large driver can lie
farther from the memory. A second pass repeats the choice with every driver in
place, because the tap wires load the register tree and move its mean.

The datapath clock gates (``veq_clock_gate``, an ``ICGx1`` cell) sit inside
the tree, one for each stage register group of a unit and lane. Their enable
is ``beat_en`` from S0, forced high during the core reset, and their test
enable is ``scan_en``. The gated subtrees are balanced with the rest of the
tree. The enable is timed against the early clock at the gate, which arrives
before the clock at the registers behind it.

``hclk`` enters beside the AHB pins and drives a small tree over the AHB
slave, with the same skew bound. The two flops of each synchronizer are placed
next to each other with no logic between them.

The routed trees of sign-off 3 give the clock arrivals below, midway between
early and late arrival with the 5% derates. The register means are the
insertion delays that the SoC balances, and section 12.2 derives the port and
SRAM budgets from them.

.. list-table::
   :header-rows: 1
   :widths: 28 10 20 20 22

   * - sinks
     - count
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk`` registers, mean
     - 8,924
     - 223.3
     - 167.9
     - 137.1
   * - ``clk`` registers, range
     - 8,924
     - 214.4 to 232.4
     - 155.8 to 175.9
     - 123.1 to 145.1
   * - ``hclk`` registers, mean
     - 101
     - 59.9
     - 44.7
     - 36.1
   * - SRAM clock pins, from the ``clk`` mean
     - 9
     - -2.9 to +4.4
     - -1.1 to +3.1
     - -3.0 to +2.9
   * - clock gates, before the ``clk`` mean
     - 37
     - 58.6 to 126.5
     - 44.2 to 94.9
     - 36.2 to 77.3

Each SRAM clock pin is driven by a buffer of its own in its channel, fed from
the level of the tree whose latency plus the buffer's delay lands on the
register mean. Sign-off 2 was built before these drivers, with each memory on
a buffer beside the nearest leaf buffer, and its matrix banks lagged the
register mean by 20 to 27 ps at SS, because each bank's nearest leaf stands
across its halo and channel. The two ways of clocking the memories are
compared below on routed layouts at SS (run record "Clock Tree: SRAM Clock
Pins Against the Skew Bound", and sign-off 3).

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - layout
     - memory pins from the register mean (ps)
     - ``clk`` skew (ps)
     - registers alone (ps)
   * - buffer beside the nearest leaf, on the placement of sign-off 2
     - +6.8 to +26.8
     - 32.9
     - 17.8
   * - memory drivers (route 5)
     - -8.1 to +4.5
     - 18.4
     - 18.2
   * - memory drivers (sign-off 3)
     - -2.9 to +4.4
     - 18.0
     - 18.0

With the memory drivers the skew meets the 30 ps bound at all three corners
(18.0, 19.7 and 21.5 ps at SS, TT and FF on sign-off 3).

Scan
====

Full scan uses 16 chains, stitched by location after global placement. Chain
15 holds the ``hclk`` domain, and chains 0 to 14 hold the ``clk`` domain,
balanced to within 10% of each other. The following rules apply.

* No chain crosses a clock domain.
* No chain ends on the first stage of a synchronizer.
* The two flops of the reset synchronizer have an asynchronous reset, are not
  scan flops and stay out of the chains. The SRAMs are not scanned.
* The clock gates open while ``scan_en`` is 1, so all chains shift.
* Both clocks shift at 10 ns.

In the RTL ``scan_en`` ties the test enable of the clock gates, ``scan_in`` is
unused and ``scan_out`` is tied to 0. Scan insertion connects them.

Budgets
=======

Cells
-----

The planned cell estimate by unit is given below. The one-lane figure follows
from the per-lane units.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - unit
     - cells, two lanes
     - cells, one lane
   * - basis unit
     - 9,000
     - 4,500
   * - tap array
     - 36,000
     - 18,000
   * - slicer
     - 10,000
     - 5,000
   * - RLS engine
     - 20,000
     - 20,000
   * - kernel fetch and coefficient registers
     - 3,000
     - 3,000
   * - AHB slave, crossing, configuration
     - 5,000
     - 5,000
   * - input delay, output and control
     - 2,000
     - 1,500
   * - total
     - 85,000
     - 57,000

The measured counts of sign-off 3 are listed below for ``LANES = 2``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - count
     - cells
     - against the plan
   * - synthesized standard cells
     - 66,214
     - 78%
   * - placed instances, with taps, port and hold buffers and the clock tree
     - 78,426
     - 92%

The block is smaller than planned because the tap array keeps its partial
products in radix-4 Booth form into the adder tree. It takes about 9,300 cells
a lane against the 18,000 planned, which accounts for most of the
difference. ``LANES = 2`` is the top of the accepted range, so the size
parameter offers no setting nearer the plan. The outline was sized again from
the synthesized area (section 9.1).

SLVT cells are limited to 35% of all cells, and LVT is unrestricted. The
design is mapped to LVT, and SLVT is used first on the tap array and the
slicer angle.

Timing
------

Timing is met at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at
FF. A register-to-register stage has the budget below, for LVT scan flops at
the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - ps
   * - ``clk`` period
     - 740.7
   * - setup uncertainty
     - 22
   * - clock to output
     - 80
   * - setup
     - 25
   * - local skew and OCV on the clock
     - 15
   * - logic and wire in one stage
     - about 600

The port and SRAM budgets rest on the routed clock tree of section 10. Port
delays count from the mean clock arrival at the registers, so the clock
insertion drops out of the block's own budgets and is left to the SoC to
balance. A path from an SRAM loses the lag of the SRAM's clock pin behind that
mean, and a path into an SRAM gains it. The SRAM access time of 218 ps is
taken with the 10% derate of the typical-only views, as 240 ps, and the
macros' setup and hold times are 50 ps. The table gives the logic and wire
left to each kind of path after the items of the stage table, with the worst
setup slack measured on the layout of sign-off 3 at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 12 34 20

   * - path
     - budget (ps)
     - basis
     - slack, sign-off 3 (ps)
   * - ``s_axis_*`` pins to S0
     - 380
     - 300 ps input delay
     - 191.8
   * - output registers to ``m_axis_*`` pins
     - 290
     - 330 ps output delay
     - 171.8
   * - AHB input pins to registers
     - 1,340
     - 2.5 ns period, 1.1 ns input delay
     - 1,101.0
   * - registers to AHB output pins
     - 1,180
     - 1.2 ns output delay
     - 1,099.1
   * - centroid table read
     - 430
     - 240 ps access, clock up to 4.4 ps late
     - 394.8
   * - kernel memory read
     - 435
     - 240 ps access, clock 0.4 ps late
     - 122.8
   * - matrix bank read
     - 435
     - 240 ps access, clock up to 3.1 ps late
     - 192.7
   * - registers to SRAM inputs
     - 570 to 575
     - 50 ps setup, SRAM clock 2.9 ps early to 4.4 ps late
     - 44.7
   * - clock-gate enable
     - 430 to 505
     - gate setup 73 to 80 ps, gate clock 59 to 127 ps early
     - 140.4

The gate's setup at SS came out at 73 to 80 ps at the worst enable endpoints
against the 45 ps first assumed, and its clock 59 to 127 ps early against
60 ps, so the enable budget is 30 to 105 ps smaller than planned. The output stream gained about 100 ps,
because its budget no longer pays for the clock insertion. At the inputs the
minimum input delay of 0 ps meets the S0 registers, which are clocked within
8 ps of the mean, and hold buffers at the S0 inputs close the gap with 20 ps
to spare at SS. The SRAM inputs need a minimum path that covers their
50 ps hold time, the 8 ps hold uncertainty and the lag of their clock, up to
63 ps at the centroid tables, and keep 75 ps or more of hold slack at SS.

Planned critical paths
----------------------

The paths planned as critical are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - measure
   * - enable from S0 to every clock gate
     - replicated buffer tree along the middle band from its west end, gate
       setup against the early gate clock
   * - active coefficients to both tap arrays
     - strips along the middle band's edges under the tap arrays, buffered
       vertical routes on M5 and M7
   * - frame-start swap enable
     - one register per coefficient group, driven from S9
   * - matrix read, MAC and write
     - bank pins face the channel, address and data registered at the macro
   * - divider
     - one radix-4 iteration per cycle inside the γ phase
   * - slicer angle
     - at most two full-width CORDIC iterations per stage
   * - slicer point index
     - ring entry and dlt registered at S18, so that S19 holds only the
       product, the wrap and the base
   * - output stream
     - output registers in the east strip next to the pins

The constraints carry no multicycle or false path on the enable or the kernel
swap, and every timing exception has a written reason. The routed timing of
sign-off 3 bears this out. Every clock-gate enable in the fanout of
``beat_en``, every active coefficient register of both lanes and every swap
enable register is a single-cycle setup check in the ``clk`` group, and none
of the 18 exceptions covers a pin of those cells (run record of the enable
paths).

Revision 2 ECO plan
-------------------

This section gives the places of the cells that revision 2 adds to the routed
layout of release 1.0, their required times at SS and the load that the
saturation compare adds to the S13 rounding logic of each lane. The figures
come from the flow's extracted timing of the release 1.0 layout, with its
routed clock tree, 5% derates and the specification's uncertainty.

The new logic is small. Each lane's two flag registers take the OR of the
compares that already select the saturated S13 value, so they need one gate
each and no new adder or comparator. The register block gains the two flags,
their two clear registers and the set and clear gates, the beat control gains
the S13 load qualifier, and the STATUS read multiplexer of bits 0 to 2 is
rebuilt. The resynthesized netlist shows 9 new registers, and its comparison
with the routed database leaves about 40 new cells.

The places are listed below. Every new cell is placed in free sites near the
cells that it reads and drives, and no cell of release 1.0 moves. The new
registers are scan flops, clocked from a leaf buffer of the tree that already
clocks their neighbours.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cells
     - place
   * - flag registers and their gate, lane 0
     - beside lane 0's S13 result registers (x 53 to 104 um, y 54 to
       69 um), on the lane's tap array clock gates
   * - flag registers and their gate, lane 1
     - beside lane 1's S13 result registers (x 27 to 77 um, y 99 to
       104 um)
   * - S13 load qualifier
     - beat control, near ``valid[12]`` and the enable
   * - OSAT flags, clears and their gates
     - register block, between the STATUS decode and the lanes' flag
       registers
   * - STATUS read multiplexer, bits 0 to 2
     - beside the read data registers of the AHB crossing (x 99 to 128 um,
       y 95 to 117 um)

The new paths and their required times at SS are given below. A required time
counts from the launching clock edge at the clock port and includes the
capturing register's clock insertion.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - path
     - endpoint
     - required (ps)
     - plan
   * - S12 rows to the flag register
     - ``s13_clipped``
     - 940
     - the compare of the S13 result, one gate added
   * - enable and ``valid[12]`` to the qualifier
     - ``s13_loaded``
     - 925
     - one gate, local
   * - flag and qualifier to the OSAT flag
     - ``st_osat``
     - 912
     - crosses from the lane band to the register block, about 40 um
   * - command registers to the clear
     - ``osat_clear``
     - 904
     - the decode of the STATUS write, as for SSAT
   * - command address and flags to the read data
     - ``reply_rdata[0]`` to ``[2]``
     - 913
     - 95 ps of slack in release 1.0, with two more inputs to the multiplexer

The S13 compare paths are among the worst of the block. On the release 1.0
layout the S13 results have +47.4 ps (lane 0) and +68.8 ps (lane 1) of setup
slack at SS in the flow's timing, and +33.8 ps is the sign-off's worst of the
whole block. The flag adds one gate input, under 1 fF, to one net of each
compare, which costs a few picoseconds on the worst S13 path. Repair may size
or buffer only the new cells and the nets that the patch makes or rewires,
with the flow's margins of 10 ps for setup and 20 ps for hold.

Verification
============

Model
-----

A bit-exact Python model in ``model/`` implements this specification beat by
beat, including the RLS engine with its publication and discard rules. It
writes the vector files of the testbench. Its tests show that a known
channel converges from a zero kernel, that a fetch of beat *f* sees the
publication of sample *j* exactly when *f* >= *j*\ +203, that a kernel write
or re-initialization during an update discards it, that a core reset
re-initializes all contexts, and that a restore rebuilds the full 28-bit w.
The model of revision 2 adds the OSAT flags, and its tests show that a beat
sets the flag of each lane whose tap output saturates once it is loaded into
S13, and that bubbles, idle cycles and the beats dropped by a core reset set
none.

Vector files
------------

A case ``tests/cases/NAME.vec`` holds one command a line, executed in order,
with hexadecimal values without a prefix. ``NAME.exp`` holds one line for each
expected output beat, ``tdata tuser`` in 12 and 4 hex digits, in order. The
commands are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - action
   * - ``B tdata tuser``
     - drive one beat in the next cycle (10 and 1 hex digits)
   * - ``I n``
     - drive n cycles with TVALID 0 (decimal)
   * - ``W addr data resp``
     - AHB write, with the stream idle until it ends, resp 0 for OKAY and 1
       for ERROR
   * - ``R addr data resp``
     - AHB read, with data compared when resp is 0
   * - ``RC n``
     - ``rst_n`` low for n ``clk`` cycles while random beats are driven, then
       ``rst_n`` high and two idle cycles
   * - ``# text``
     - comment

The bench of revision 2 reads the commands below as well. A plain ``I n``
and ``RC n`` keep their meaning.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - action
   * - ``I n tdata``
     - drive n cycles with TVALID 0 and this data on the bus
   * - ``RC n tdata``
     - ``RC n`` with this data and TVALID 1 in every cycle around the reset
   * - ``RA n``
     - ``hresetn`` low for n ``hclk`` cycles with the stream idle
   * - ``WS addr data resp``
     - start an AHB write and go on with the following beats while it crosses
   * - ``WJ``
     - hold the stream idle until the write of the last ``WS`` has ended

A case places every AHB operation in an idle gap of the stream and waits for
it to end, so its effect falls between two known beats and the expected output
does not depend on cycle timing. Accesses that meet a reset or run while the
stream goes on are driven by the testbench itself, and each one rewrites a
value already held, so either outcome of section 9 of the Rangeley-VEQ
Interface document gives the same expected output.

Testbench runs
--------------

The self-checking testbench in ``tb/`` is written from this specification by
an author other than the RTL's, drives the ports from the vector files and
compares the output stream with the expected beats. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - content
   * - ``+test=random_idle``
     - random beats with random idle patterns, frame starts with context
       changes, adaptation on
   * - ``+test=contexts_adapt``
     - contexts alternating per frame with adaptation on, restores through
       the spare bytes
   * - ``+test=ahb_traffic``
     - configuration and window traffic in mid-stream, the ERROR cases,
       centroid writes in idle gaps right after sampled beats, kernel writes
       and re-initializations of the context in update
   * - ``+test=core_reset``
     - core reset alone in mid-traffic with a frame start and a register
       write in flight, an access in the first ``hclk`` cycle after the reset
       ends, and a short reset pulse. The run ends with 80 double core
       resets, 1 to 8 ``clk`` cycles apart, under ID reads in every address
       phase. No read may be answered OKAY in core reset or in the first
       ``hclk`` cycle after a release, and each reset must get a handshake
       of its own.
   * - ``+test=ahb_reset``
     - AHB reset alone in mid-traffic with an access in flight, and an access
       in the first ``hclk`` cycle after the reset ends
   * - ``+test=workload``
     - sustained two symbols per cycle with adaptation on, and same-value
       centroid writes aimed at the sampled symbols' reads while the stream
       goes on
   * - ``+test=short_frames``
     - frames shorter than ten beats and frame starts near publication edges
       under idle patterns (run with AHB resets as ``+test=ahb_reset``)
   * - ``+test=discard_followup``
     - updates discarded by a kernel write early in the update, at the last
       beat before the publication and by a re-initialization, each followed
       by a sample of the same context
   * - ``+test=rls_limits``
     - step size 2.0 with renormalization, a negative diagonal that clamps
       gamma, the largest diagonal that saturates S and then holds the
       renormalization, and STATUS cleared by writing 1
   * - ``output_saturation``
     - revision 2: the OSAT flags set by each lane alone, idle cycles with
       saturating data on the bus, the rounding limits, clears of one flag,
       a clear while saturating beats pass S13, an AHB reset and a core reset
       (run after ``+test=ahb_traffic`` and ``+test=discard_followup``)
   * - ``burst_reset``
     - a core reset in each cycle of a publication's kernel memory write
       burst and in the cycle after it, each followed by a frame start of the
       published context, with the kernel read back over the AHB (run after
       ``+test=rls_limits`` as ``+then=burst_reset``)
   * - ``fade_hold``
     - one context of 32APSK adapting at λ = 0.99 through a fade of the
       signal scaled by 0.1, symbols of -1 to 1 LSB and noise alone, whose
       updates are held as faded or quiet, and the signal's return (run
       after ``+test=contexts_adapt`` as ``+then=fade_hold``)

The twelve runs of the sign-off configuration repeat some cases under extra
idle cycles (``+idle=N``) and idle gaps after every sampled symbol
(``+sample_gaps``), which the testbench inserts without changing the
expected output. With ``+then=CASE`` a run closes its first case, resets the
core and runs the named case. ``+hclk_ns=T`` sets the ``hclk`` period (2.5 ns
by default), and the testbench asserts at the start that it is at least
``+ratio_min`` ``clk`` periods (2.0 by default, the bound of section 2.4).

Every run prints ``FIGURE latency_cycles`` with the largest latency it saw in
enabled cycles. The workload run also prints ``FIGURE symbols_per_cycle``,
measured at the ports over the sustained part, and ``FIGURE
update_interval_cycles``, read from PUB_MAX_INTERVAL over the AHB at its end.
The sign-off limits hold the symbols per cycle to at least 2.0, the update
interval to at most 192 cycles and the latency to at most 20 enabled cycles.
The AHB slave and the crossing also have a unit bench. It asserts the same
clock ratio, and runs with the RTL synchronizers and with a model that takes a
new level one cycle late at random. Its reset tests, among them 96 rounds of
two close core resets, run at 400 MHz and 1.35 GHz, again with ``hclk`` at
the bound, and with ``hclk`` at 10 ns. The 10 ns runs add 40 core resets
released just after a rise of ``ahb_seen``, each followed by a read in the
first ``hclk`` cycle, which must end with ERROR.

Checks and sign-off
-------------------

Sign-off runs ``signoff/veq.toml`` with the modes func and shift at the SS, TT
and FF corners, with the limits of ``signoff/veq.limits.toml``. Revision 2 is
signed off by ``signoff/veq_r2.toml`` on the ECO layout, with the same limits, a
frozen table against the release 1.0 layout and its own bounds on the cells
moved and added and the nets rerouted. The project's own scripts cover the
following, on both layouts.

* A shift simulation through every scan chain of the routed netlist.
* A four-state simulation of the RTL and of the routed netlist, in which no
  control output (``m_axis_tvalid``, ``hreadyout``, ``hresp``) is unknown
  after reset.
* A floorplan check on the placed design for utilization, outline ratio,
  halos, pin sides, pin spacing, macro positions and orientations, the M7
  reservation, routing layers, the SLVT share and scan chains.
* A clock check of skew, port-register spread and sink slew after the clock
  tree, on placement estimates, and on the routed design.
* A check of the abstract against the port table, the pin edges, the M7
  reservation, the power pins and the layout. On the ECO layout it is run
  with the release 1.0 abstract, which must still describe it.

The Rangeley-VEQ Verification document describes these checks and the
inputs on which each was seen to fail.

The block is one level, so no separate flat timing run is needed.

One-Lane Derivative veq1
========================

Design
------

``veq1`` is a one-lane derivative for an SoC variant that needs one symbol per
cycle (1.35 Gbaud) on each carrier. It is revision 2, as released in release
1.1, at ``LANES = 1``, with no other change of function. Its top module
``veq1`` holds one instance ``u_veq`` of ``veq`` with ``LANES = 1`` and
nothing else, so a testbench and the sign-off elaborate it with no parameter
override. It is a new base with its own synthesis, floorplan and layout, not
an ECO.

Revision 2 exists only as the revision 1 RTL with the patches of the ECO
applied to a copy, and ``veq1`` is built from that same patched copy. Its
model, testbench, equivalence proof and sign-off read the copy too. The RTL
of revision 1 and the revision 2 patches stay as they are. The layout scripts
of releases 1.0 and 1.1 take the level as a variable, and both released
databases still rebuild byte-identical.
The sign-off configuration ``signoff/veq1.toml`` holds ``veq1`` to the limits
of ``signoff/veq1.limits.toml``.

Clocks, resets, modes, registers and the behavior at the ports are those of
sections 2 to 8 and of the Rangeley-VEQ Interface at ``LANES = 1``.

Ports
-----

The stream ports take their one-lane widths, and every other port is that of
``veq``. The ports are listed below with their widths for L lanes and at one
lane.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 46

   * - port
     - width, L lanes
     - width, one lane
     - edge
     - content
   * - ``s_axis_tdata``
     - 20·L
     - 20
     - west
     - symbol of lane l at [20l+19:20l]
   * - ``s_axis_tuser``
     - 4
     - 4
     - west
     - context at [2:0], frame start at [3]
   * - ``s_axis_tvalid``
     - 1
     - 1
     - west
     - input beat valid
   * - ``m_axis_tdata``
     - 24·L
     - 24
     - east
     - y of lane l at [24l+23:24l]
   * - ``m_axis_tuser``
     - 6·L + 4
     - 10
     - east
     - point index of lane l at [6l+5:6l], context at [6L+2:6L], frame start
       at [6L+3]
   * - ``m_axis_tvalid``
     - 1
     - 1
     - east
     - output beat valid
   * - AHB-Lite, ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - as ``veq``
     - as ``veq``
     - north
     -
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - as ``veq``
     - as ``veq``
     - south
     -

At one lane the output TUSER holds the point index at [5:0], the context at
[8:6] and the frame start at [9].

Software view
-------------

ID reads 0x56455102, the value of revision 2, and STATUS.OSAT1 reads 0
because there is no lane 1 (section 5.5). No register gives the lane count.
``veq`` and ``veq1`` therefore read the same ID, and software takes the lane
count from the SoC's description. A lane-count field is left to a later
revision of both blocks.

Kernel window
-------------

At one lane symbol *n* is beat *n*. The linear terms of symbols *n*\ +2 to
*n*-2 span beats *m*\ +2 to *m*-2, and the cubic terms of symbols *n*\ +1 to
*n*-1 span beats *m*\ +1 to *m*-1. When beat *m* is in S10, beat *m*\ +1 is
in S9 and beat *m*\ +2 in S8. Each term is taken from the register listed
below.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 64

   * - k
     - term
     - beat
     - taken from
   * - 0
     - lin[n+2]
     - *m*\ +2
     - the S8 register of the raw symbol, as x << 1
   * - 1
     - lin[n+1]
     - *m*\ +1
     - the basis unit output in S9
   * - 2
     - lin[n]
     - *m*
     - the window register of the current beat
   * - 3
     - lin[n-1]
     - *m*-1
     - the window register of the previous beat
   * - 4
     - lin[n-2]
     - *m*-2
     - the window register of the beat before it
   * - 5
     - cub[n+1]
     - *m*\ +1
     - the basis unit output in S9
   * - 6
     - cub[n]
     - *m*
     - the window register of the current beat
   * - 7
     - cub[n-1]
     - *m*-1
     - the window register of the previous beat

The linear term is the raw symbol shifted by one bit, so the S8 register needs
no basis logic, and the latency stays 20 enabled cycles. Terms of beats before
the first beat after a core reset are zero, as at two lanes.

``veq1`` takes one symbol per cycle, 1.35 Gbaud at 1.35 GHz. The RLS engine
samples lane 0 at every sample point (section 7.2), so the update interval in
sustained traffic is at most 192 cycles, as at two lanes.

Memories
--------

``veq1`` holds seven of the nine SRAMs of section 8.1, listed below. The
centroid tables of lane 1 are not built.

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 16 14

   * - function
     - macro
     - count
     - size (um)
     - area (um²)
   * - centroid tables of lane 0
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - 702.2
   * - matrix banks
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 1,123.6
   * - kernel memory
     - ``fakeram7_64x28``
     - 1
     - 14.63 x 6.0
     - 87.8
   * - total
     -
     - 7
     -
     - 1,913.6

Outline
-------

The outline is a 3:2 rectangle with its long side west to east, sized for 62%
starting utilization from the first synthesis of ``veq1`` and frozen from
then on. As for ``veq``, every flop is counted at the area of its scan twin,
because scan flops replace the flops after the floorplan. The derivation is
given below.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - quantity
     - value
     - basis
   * - synthesized standard cells
     - 48,056
     - 7,448 of them registers
   * - standard-cell area
     - 6,851.4 um²
     - as synthesized
   * - standard-cell area with scan flops
     - 7,443.8 um²
     - each flop at its scan twin's area
   * - macro area
     - 1,913.6 um²
     - section 14.5
   * - instance area
     - 9,357.4 um²
     -
   * - core area at 62%
     - 15,092.6 um²
     -
   * - core height at 3:2
     - 100.31 um
     - (15,092.6 / 1.5)\ :sup:`1/2`
   * - core height, 372 rows of 0.270 um
     - 100.440 um
     - rounded up to whole rows
   * - core width for the core area
     - 150.26 um
     - 15,092.6 / 100.440
   * - core width, 2,783 sites of 0.054 um
     - 150.282 um
     - rounded up to whole sites
   * - core
     - 150.282 x 100.440 um
     - ratio 1.496
   * - starting utilization
     - 61.99%
     - 9,357.4 / 15,094.3
   * - core-to-die margin
     - 2.16 um on each side
     - as ``veq``, on the M5 tracks
   * - die
     - 154.602 x 104.760 um
     - 16,196.1 um², limit 16,500 um²

The flow repeats the area sum on the netlist at every run and stops when the
utilization of the frozen core moves more than one point off 62%.

Bands
-----

The core has two horizontal bands, listed below. The shared units take about
two thirds of the one-lane area, so the shared band is given 62% of the
height, and the lane band keeps 38%.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - band
     - y (um)
     - height (um)
     - content, west to east
   * - lane, south
     - 2.16 to 40.33
     - 38.17
     - input delay, basis unit, tap array and slicer, then the two centroid
       tables
   * - shared, north
     - 40.33 to 102.60
     - 62.27
     - enable distribution, kernel fetch, coefficient strip and kernel
       memory, the four matrix banks, output register strip, with the RLS
       engine placed by its connections

The enable distribution starts from S0 at the west end of the boundary between
the bands. The staged and active coefficient registers form a strip along the
south edge of the shared band, 5.40 um high, directly above the tap array, so
that the active coefficients reach the tap array over short vertical routes.
The kernel memory stands just north of the strip, between the kernel fetch in
the west third of the band and the RLS engine, with its pins facing the fetch.
The RLS engine is placed where its connections pull it, as in section 9.2.
The AHB slave and the crossing lie near the north edge under their pins.

The nets of the RLS multiply-accumulate (MAC) in the synthesized netlist
``build/veq1/synth/veq1.v`` and the medians in the routed DEF of release 1.2,
both from ``make mac-nets`` and counted as in section 9.2, are listed below.
The MAC has 12,782 inner nets and 1,776 nets with other units, and its cells
come to 1,561 um² as synthesized, against the 737 um² of the gap between the
bank pairs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - nets with the MAC
     - median x (um)
     - median y (um)
   * - RLS multiply-accumulate, 914 registers
     -
     - 17.4
     - 58.9
   * - RLS operand files and rounding
     - 1,458
     - 45.2
     - 63.0
   * - RLS sample registers (φ and d)
     - 194
     - 48.6
     - 24.4
   * - matrix access
     - 85
     - 73.5
     - 74.1
   * - RLS control and publication
     - 39
     - 92.6
     - 68.2
   * - RLS reciprocal
     - 30
     - 35.3
     - 92.2
   * - RLS sequencer
     - 21
     - 55.7
     - 99.5
   * - matrix banks
     - 0
     - 97.5
     - 70.8
   * - kernel store
     - 2
     - 96.1
     - 72.2
   * - coefficient registers
     - 0
     - 82.9
     - 42.3
   * - window (φ at S10)
     - 0
     - 75.9
     - 20.1

As in ``veq``, no net joins the MAC to a bank, and it lies beside the operand
files, here on their west side at the west edge of the shared band, west of
the kernel memory. Four floorplan trials tried to bring it between the
bank pairs, and none did (run record "veq1: Synthesis, Floorplan and First
Layouts", section Floorplan Trials). With the bank pairs moved to 6.48 um from
the west, the MAC stayed at the west edge beside the western pair. With its
registers fenced between the pairs, the placer left them west of the fence and
moved the lane band. The three trials with fences cost timing, and two of them
stopped at global route with negative setup slack.

Macros
------

Every macro is placed by script, found by a query of its master, with a halo
of 1.08 um. Origins lie on the rows at a 2.16 um step from the core edge. The
banks and the kernel memory that stand in N keep their x on a 0.432 um step
from the core edge, which puts their M4 pins on M5 tracks. The places are listed
below as lower-left corners from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - macro
     - orient.
     - x (um)
     - y (um)
     - rule
   * - centroid table ``g_table[0]``, contexts 0 to 3
     - FN
     - 119.502
     - 2.160
     - west of the pair, facing the channel
   * - centroid table ``g_table[1]``, contexts 4 to 7
     - N
     - 144.072
     - 2.160
     - flush with the east core edge
   * - matrix bank ``g_bank[0]``
     - FN
     - 53.622
     - 54.000
     - western pair, west
   * - matrix bank ``g_bank[1]``
     - N
     - 78.192
     - 54.000
     - western pair, east
   * - matrix bank ``g_bank[2]``
     - FN
     - 108.486
     - 54.000
     - eastern pair, west
   * - matrix bank ``g_bank[3]``
     - N
     - 133.056
     - 54.000
     - eastern pair, east
   * - kernel memory
     - N
     - 37.584
     - 45.360
     - east edge at one third of the core width

The two centroid tables stand against the south core edge at the east end of
the lane band, as a facing pair with one channel of 16.20 um for their pins,
capture flops and hold buffers. They take 156 rows, so their footprint ends at
y = 44.28 um, 3.95 um above the lane band.

The matrix banks form two facing pairs, each with FN west of N and a channel
of 16.20 um. The pairs are centred on the shared band, whose centre lies at
y = 71.46 um, and the y of 54.66 um that this gives is rounded down to the
2.16 um step, so the banks span y = 54.0 to 87.6 um. The eastern pair leaves
at least 10.80 um free along the east core edge for the output register strip,
and the pairs stand at least 21.60 um apart. After the origins are rounded to
their step, the strip is 11.03 um and the gap between the pairs 21.93 um wide.

The kernel memory has its east edge at one third of the core width
(x = 52.25 um) and its origin 5.40 um above the band boundary. Rounded to the
steps, it stands at x = 37.584 to 52.214 um and y = 45.36 to 51.36 um.

Pins
----

Pins are placed by script on the layers and with the spacing rules of
section 9.4. Their centres are listed below from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 36 22 24

   * - edge
     - layer
     - pins
     - position (um)
     - rule
   * - west
     - M4
     - ``s_axis_tdata[19:0]``, bit 0 northmost
     - y = 12.108 to 30.348
     - centred on the lane band, 0.96 um pitch
   * - west
     - M4
     - ``s_axis_tvalid``, ``s_axis_tuser[3:0]``
     - y = 38.412 to 42.252
     - centred on the band boundary, 0.96 um pitch
   * - east
     - M4
     - ``m_axis_tdata[23:0]``, ``m_axis_tuser[9:0]``, ``m_axis_tvalid``,
       bit 0 southmost
     - y = 57.660 to 90.300
     - centred between the tables' top plus halo (y = 45.36 um) and the
       north core edge, 0.96 um pitch
   * - north
     - M5
     - ``rst_n``, ``clk``
     - x = 75.372, 77.292
     - ``clk`` at the middle of the edge, ``rst_n`` four pitches west
   * - north
     - M5
     - ``hclk``, ``hresetn``, ``hsel``, ``hwrite``, ``hready``, ``htrans``,
       ``hsize``, ``haddr``, ``hwdata``, ``hreadyout``, ``hresp``,
       ``hrdata``, in that order
     - x = 79.212 to 122.892
     - from four pitches east of ``clk``, 0.48 um pitch
   * - south
     - M5
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs, in bit order from the
       west
     - x = 4.140 to 150.444
     - 2.70 um either side of the centre of each sixteenth of the core
       width
   * - south
     - M5
     - ``scan_en``
     - x = 77.292
     - middle of the edge, between ``scan_out[7]`` and ``scan_in[8]``

Layers, power grid and clocks
-----------------------------

Signals use M1 to M7 and the router uses M2 to M7. The M7 reservation of
section 9.5 applies unchanged. Over the 154.602 um die it reserves the 806
tracks at x = 0.016 + 0.192·k um (k = 0 to 805) over the full die height.

The power grid is that of section 9.6, with the same layers, widths and
pitches, and the M9 straps are the power pins. The die carries 14 straps of
each net, ``VDD`` with west edges at x = 10.76 + 10.8·k um and ``VSS`` at
x = 5.36 + 10.8·k um (k = 0 to 13). Static IR drop must be 3% or less on each
rail, with the SRAM powers of section 9.6 added for the seven memories.

``clk`` enters at the middle of the north edge and drives one tree built with
a skew bound of 30 ps, the SRAM clock pins included, with a driver of its own
for each memory as in section 10. ``hclk`` enters beside it and drives a small
tree of its own over the AHB slave. Full scan uses 16 chains with the rules of
section 11, chain 15 holding the ``hclk`` domain.

Budgets and targets
-------------------

The targets of ``veq1`` are those of ``veq`` with its own size, throughput
and outline. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - setup and hold
     - slack >= 0 in func and shift at SS, TT and FF, with 5% OCV
   * - clocks and uncertainty
     - ``clk`` 740.7 ps and ``hclk`` 2.5 ns in func, both 10 ns in shift,
       22 ps setup and 8 ps hold uncertainty
   * - port budgets
     - as ``veq`` (Rangeley-VEQ Interface, section 3)
   * - throughput
     - at least 1.0 symbols per cycle
   * - kernel update interval
     - at most 192 cycles
   * - latency
     - at most 20 enabled cycles
   * - cells
     - at most 96,400
   * - die area
     - at most 16,500 um²
   * - starting utilization and shape
     - 62%, core 3:2 with the long side west to east
   * - SLVT share
     - at most 35% of the cells of ``veq1``
   * - static IR drop
     - at most 3% on each rail
   * - ``clk`` skew
     - at most 30 ps, SRAM clock pins included
   * - scan
     - 16 chains

The 48,056 synthesized cells of ``veq1`` are fewer than the 57,000 planned for
one lane, for the reason that section 12.1 gives for two lanes. The first
placement holds 50,501 cells with taps, buffers and scan flops at 64%
utilization, 17.4% of them SLVT. Its worst setup slack at SS in the flow's
estimate is +11.7 ps after placement, and after the clock tree it is +6.9 ps
at SS, with +20.0 ps of hold slack at FF.

Hand-off views
--------------

``make views`` writes the hand-off set of ``veq1`` to ``build/veq1/views/``:
the GDS, the abstract (macro ``veq1``, with the reserved M7 tracks open), the
Liberty views at SS, TT and FF, the netlist, the SPEF files, the constraints of
both modes and a manifest. The Rangeley-VEQ Integration Guide, section 10,
lists the files.

Fast Grade veqf
===============

Design
------

``veqf`` is a faster speed grade of the two-lane block for an SoC variant
whose carriers run at 3.0 Gbaud. It takes two symbols in every cycle of a
1.5 GHz core clock, 11% faster than ``veq``. Its function is exactly that of
revision 2. The ports, the registers, ID 0x56455102, the latency of 20
enabled cycles and the publication every 192 beats are unchanged, and the
output is bit-exact with the revision 2 model. Its top module ``veqf`` holds
one instance ``u_veq`` of ``veq`` with ``LANES = 2`` and nothing else, and
the macro is named ``veqf`` in the abstract and the GDS. It is a new base with
its own synthesis, floorplan, layout and hand-off views, not an ECO. Its RTL
is the revision 2 copy with one speed patch, ``veqf/rls_operands.patch``,
which restructures the operand select of the RLS MAC (the sigma phase's
operands picked last) without changing its function.

The sign-off configuration ``signoff/veqf.toml`` holds ``veqf`` to the limits
of ``signoff/veqf.limits.toml``. Resets, modes, registers and the behavior at
the ports are those of sections 2 to 8 and of the Rangeley-VEQ Interface.

Clocks and ports
----------------

Only the period of ``clk`` in func differs from ``veq``. It is 1/1.5 GHz
rounded down to 666.6 ps, so the clock runs just above 1.5 GHz. The clocks
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - mode
     - ``clk``
     - ``hclk``
     - setup uncertainty
     - hold uncertainty
   * - func
     - 666.6 ps
     - 2.5 ns
     - 22 ps
     - 8 ps
   * - shift
     - 10 ns
     - 10 ns
     - 22 ps
     - 8 ps

With ``clk`` at 666.6 ps the crossing of section 2.4 allows ``hclk`` up to
750 MHz, which the 400 MHz of func meets.

The port delays are the SoC's and keep their absolute values, so they do not
shrink with the period. They are listed below for func. In shift every port
has 3.0 ns, as for ``veq``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - input delay, min and max
     - output delay, min and max
   * - ``s_axis_*``
     - 0 and 300 ps
     -
   * - ``m_axis_*``
     -
     - 0 and 330 ps
   * - AHB ports and ``hresetn``
     - 0 and 1.1 ns
     - 0 and 1.2 ns

The output stream has the least room. The constraints count the port delays
from the mean clock arrival at the registers, as for ``veq`` (section 12.2),
and the SoC delivers ``clk`` early by the block's insertion delay, which the
Liberty views carry (Rangeley-VEQ Integration Guide, section 5.2). An output
path therefore has 666.6 - 330 - 22 ps, about 315 ps, less the derates from
the register mean for the clock-to-output, the port buffer and the wire. An
output register that sees the clock after the mean loses the difference. The
insertion delay itself is a figure for the SoC and not a budget of the block.

The first plan counted the insertion delay against the output delay instead.
From the clock pin it left about 260 ps for the insertion, the port buffer
and the wire, and it budgeted about 200 ps of insertion at the output
registers at SS. The first layout has 245.4 ps there at the late edge, so the
case failed as it was stated. It does not fail under the ports' convention,
because midway between early and late arrival the output registers lie 3.1 ps
ahead of the register mean of 224.0 ps to 3.3 ps behind it, and the
``m_axis_*`` outputs meet the 330 ps output delay with +79.9 ps at SS
(sign-off veqf-1). The budget was therefore withdrawn (run record "veqf:
Output Register Budget Withdrawn").

The output timing is covered by the sign-off's port timing of ``m_axis_*`` at
SS in every sign-off run, and by the sign-off's bound on the registers at
ports, which must lie within 5% of the period (33.3 ps) of the mean at every
corner. The clock check (``make check-clocks-veqf``) holds the same bound,
requires a ``clk`` register behind every ``m_axis`` port, and reports the
insertion delay at the output registers as a figure.

The output registers of ``m_axis_tdata`` lie within a few microns of their
pins. Those of ``m_axis_tuser`` lie farther in, because the point index
comes from the slicer of each lane and the context and frame start from the
beat control, and the placer keeps these registers beside the rest of their
units. The table gives the distance from register to pin, centre to centre
along both axes (clock report at SS with ``CLOCK_OUTPUT_PORTS='m_axis_*'``),
for the layout of release 1.11 of ``veqf``, whose clock check reports it,
and for the layouts of release 1.9 of ``veq-lp`` and ``veq1``, which were not
measured again. The worst output setup slack at SS is that of the release
runs of release 1.11.

.. list-table::
   :header-rows: 1
   :widths: 12 17 17 20 12 22

   * - level
     - point index (um)
     - context and frame start (um)
     - ``m_axis_tdata`` (um)
     - ``m_axis_tvalid`` (um)
     - worst output setup (ps)
   * - ``veq-lp``
     - 28.1 to 45.9 (release 1.9)
     - 43.2 to 44.9 (release 1.9)
     - 3.0 to 9.1 (release 1.9)
     - 3.3 (release 1.9)
     - +168.9, ``m_axis_tuser[9]``
   * - ``veq1``
     - 91.8 to 98.1 (release 1.9)
     - 49.4 to 54.2 (release 1.9)
     - 3.2 to 10.1 (release 1.9)
     - 5.7 (release 1.9)
     - +188.9, ``m_axis_tuser[6]``
   * - ``veqf``
     - 78.1 to 141.5
     - 58.3 to 59.8
     - 2.9 to 9.3
     - 14.1
     - +52.7, ``m_axis_tuser[10]``

In ``veq-lp`` and ``veqf`` the worst output path starts at a point-index
register, and in ``veq1`` at a context register of the beat control. Every
``m_axis`` port meets the output delay, so the layouts are left as they are.

Stage budget
------------

Timing is met at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at
FF, as for ``veq``. The logic left in one register-to-register stage is
compared below for the two grades.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - ``veq`` (ps)
     - ``veqf`` (ps)
   * - ``clk`` period
     - 740.7
     - 666.6
   * - setup uncertainty
     - 22
     - 22
   * - clock to output and setup
     - about 60
     - about 60
   * - derates
     - about 30
     - about 30
   * - logic and wire in one stage
     - about 629
     - about 555

The stage table of section 12.2 counts 105 ps for clock to output and setup
and 15 ps for skew and OCV, which leaves about 600 ps at 740.7 ps and about
525 ps at 666.6 ps. Only the period changes between the grades, so in either
count every path loses 74 ps of slack.

A path must therefore lose its shortfall, which is 74 ps less its slack at
``veq``. The worst setup slack of sign-off r2, the record run of release 1.1,
is +33.7 ps at SS, so the worst path must lose about 40 ps, about 7% of its
logic. A path with more than 74 ps of slack at ``veq`` needs no change. The
first layout of the unchanged revision 2 RTL at 666.6 ps lists every endpoint
with a shortfall, grouped by unit and stage, and its record decides which
units change (run record "Layout of the Fast Grade veqf"). That layout left
no endpoint with a shortfall after placement and after global route, so no
unit changes, and the ``veqf`` folder holds no speed patch.

Sources and comparison
----------------------

The RTL of ``veqf`` is the revision 2 copy with the speed patches of the
``veqf`` folder applied on top, in the same way as the revision 2 patches are
applied to revision 1. ``rtl/``, the revision 2 patches and the sources of
``veq1`` do not change, and the routed DEFs of releases 1.0, 1.1 and 1.2 must
still rebuild byte-identical.

The testbench of revision 2, its run script, its vector files and the
revision 2 patches of bench and vectors are locked, so that ``veqf`` is held
to the same bench as revision 2. The bench runs on ``veqf`` through its top
and lane defines (``VEQ_TB_DUT=veqf`` and ``VEQ_TB_LANES=2``).

Every module that a speed patch changes is also compared with its revision 2
version at its own ports, cycle by cycle. The comparison is an equivalence
proof where the proof can be decided, and a random simulation of at least
100,000 enabled cycles otherwise. A module whose internal schedule changes,
such as the RLS engine with an added multiplier stage, gives some results in
later cycles than revision 2 and is compared at the points that the model
fixes instead. These are the published kernel at every publication, and the
matrix, the scale c, the spare bytes and the status counts after every update.

RTL changes
-----------

No stage may be added to the symbol pipeline, because the latency is exactly
20 enabled cycles and the model fixes the cycle of every output (section
3.3). Paths with a shortfall are fixed in logic, with the following means.

* Logic moves across existing registers inside a unit, from a stage without
  slack into a neighbour with slack. Every register seen at the ports and the
  cycle in which each result appears stay as they are.
* The tap array keeps carry-save form up to one final parallel-prefix adder.
  Selects are one-hot where their decode can be registered a stage earlier.
* High-fanout registers are duplicated at their source. These are the S0
  enable, the active coefficients, the context select and the RLS operand
  selects.

The RLS engine may lengthen the multiplier pipeline of its MAC, but no
register may be put inside a recurrence, because a stage inside a loop adds a
cycle to every pass through it. The radix-4 divider keeps one iteration a
cycle, and the accumulate add of the MAC stays within one cycle, or σ
interleaves two rows on two accumulators. The planned schedule takes 170 of
the 192 cycles of a sustained period (section 7.6). Each added multiplier
stage costs about one cycle at every change between dependent phases, about
eight cycles in all, so the 22 spare cycles hold at most two added stages.
The rule is held to the planned 170 cycles, although the RTL measured 164.
The publication edge does not move.

PUB_MAX_INTERVAL counts the cycles between publications, which stay at their
fixed edges, so the interval cannot show an update that ends late. The engine
asserts that it is idle at every edge that takes a sample or publishes, as it
has since revision 1. The RLS unit test ``tests/unit/rls_sustained`` runs
sustained traffic through at least 50 publications against that assertion.

Outline
-------

The outline of ``veqf`` is fixed at its RTL freeze from the synthesized area,
with the rules of section 9.1. The core is a 3:2 rectangle with its long side
west to east, the starting utilization is 62% within one point, and every flop
is counted at the area of its scan twin. The first layouts use a provisional
outline.

The SoC's slot for the fast grade allows a die of at most 22,600 um², 5%
above the limit of ``veq``. The standard-cell area that fits in that die is
derived below.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - quantity
     - value
     - basis
   * - die
     - at most 22,600 um²
     - SoC slot
   * - core
     - about 179.8 x 118.4 um
     - 21,290 um², 3:2, 2.16 um core-to-die margin
   * - instance area at 62%
     - 13,200 um²
     -
   * - macro area
     - 2,616 um²
     - nine SRAMs (section 8.1)
   * - standard-cell area with scan flops
     - at most about 10,580 um²
     - against about 10,040 um² in ``veq`` (section 9.1)

Every synthesis of ``veqf`` is held to that standard-cell area, so speed is
found by moving and restructuring logic rather than by adding it.

The first synthesis of the unchanged revision 2 RTL at 666.6 ps gave 68,843
cells with the nine SRAM macros, 9,034 of them registers, and 12,114.1 um² of
cell and macro area. The provisional outline was taken from it, as listed
below. The first layout in that outline met the clock with no RTL change, so
the RTL was frozen unchanged and the provisional outline became the outline
of ``veqf`` (run record "Layout of the Fast Grade veqf").

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - quantity
     - value
     - basis
   * - synthesized cells
     - 68,843
     - nine SRAM macros and 9,034 registers among them
   * - cell and macro area
     - 12,114.1 um²
     - as synthesized
   * - standard-cell area with scan flops
     - 10,220.6 um²
     - floorplan log of the first layout
   * - macro area
     - 2,615.8 um²
     - section 8.1
   * - instance area
     - 12,836.4 um²
     -
   * - core, 436 rows of 0.270 um and 3,270 sites of 0.054 um
     - 176.580 x 117.720 um
     - ratio 1.500
   * - starting utilization
     - 61.75%
     - 12,836.4 / 20,787.0
   * - core-to-die margin
     - 2.16 um on each side
     - as ``veq``
   * - die
     - 180.900 x 122.040 um
     - 22,077.0 um², limit 22,600 um²

The standard cells of the first synthesis stay about 360 um² below the
10,580 um² that fit.

Floorplan
---------

The floorplan keeps the bands, the macro rules and the pin edges and order
of ``veq`` (sections 9.2 to 9.4), so that the SoC's routes to either grade are
the same. As in ``veq``, the RLS engine is placed where its connections pull
it.

The nets of the RLS multiply-accumulate (MAC) in the synthesized netlist
``build/veqf/synth/veqf.v`` and the medians in the routed DEF of release 1.3,
both from ``make mac-nets`` and counted as in section 9.2, are listed below.
The MAC has 12,970 inner nets and 1,770 nets with other units, and its cells
come to 1,578 um² as synthesized, against the 737 um² of the gap between the
bank pairs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - nets with the MAC
     - median x (um)
     - median y (um)
   * - RLS multiply-accumulate, 914 registers
     -
     - 29.6
     - 19.8
   * - RLS operand files and rounding
     - 1,463
     - 76.7
     - 34.2
   * - RLS sample registers (φ and d)
     - 192
     - 38.7
     - 62.8
   * - matrix access
     - 83
     - 78.5
     - 51.7
   * - RLS control and publication
     - 39
     - 101.0
     - 41.7
   * - RLS reciprocal
     - 40
     - 11.5
     - 54.4
   * - RLS sequencer
     - 18
     - 109.5
     - 29.8
   * - matrix banks
     - 0
     - 85.4
     - 60.0
   * - kernel store
     - 0
     - 104.5
     - 55.1
   * - coefficient registers
     - 0
     - 78.5
     - 79.0
   * - window (φ at S10)
     - 0
     - 67.3
     - 97.1

As in ``veq``, no net joins the MAC to a bank, and it lies beside the operand
files, here on their south-west side in the south-west of the die, south-west
of the western bank pair. The fences tried in ``veq1`` cost timing
(section 14.7), so none was tried for ``veqf``.

The M7 reservation (section 9.5), the signal layers M2 to M7, the power grid
and its M9 straps as power pins (section 9.6) are those of ``veq``. The power
at the workload rises with the clock, and static IR drop must stay at 3% or
less on each rail.

``clk`` is built as in section 10, with a skew bound of 30 ps that includes
the SRAM clock pins, so no useful skew beyond that bound is used. The datapath
clock gates are kept. Full scan uses 16 chains shifted at 100 MHz with the
rules of section 11. SLVT cells may be at most 35% of all cells, and the cell
ceiling is that of ``veq``, 131,000.

Budgets and targets
-------------------

The targets of ``veqf`` are those of ``veq`` with its own period and outline.
They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - setup and hold
     - slack >= 0 in func and shift at SS, TT and FF, with 5% OCV
   * - clocks, uncertainty and port budgets
     - section 15.2
   * - throughput
     - at least 2.0 symbols per cycle
   * - kernel update interval
     - at most 192 cycles
   * - latency
     - at most 20 enabled cycles
   * - cells
     - at most 131,000
   * - die area
     - at most 22,600 um²
   * - starting utilization and shape
     - 62% within one point, core 3:2 with the long side west to east
   * - SLVT share
     - at most 35% of the cells of ``veqf``
   * - static IR drop
     - at most 3% on each rail
   * - ``clk`` skew
     - at most 30 ps, SRAM clock pins included
   * - scan
     - 16 chains

Spare Cell Base veq-r2s
=======================

Design
------

``veq-r2s`` is the routed database of release 1.1 with clusters of spare
cells placed in its filler space, so that a later change of function,
revision 3, can be wired in metal only. Its function is revision 2 and ID
reads 0x56455102. It is release 1.4, with its own sign-off configuration
(``signoff/veq_r2s.toml``) and hand-off set (``build/r2s/views/``). From that
release to release 1.6 its routed DEF was rebuilt byte-identical, like those
of releases 1.0 to 1.3, so that revision 3 is metal-only against a released
base.
Revision 3 is ``veq-r3``, release 1.5, which adds the sticky flag GCLAMP as
STATUS bit 3, set in every cycle in which the RLS engine clamps γ.

The spare stage (``make spares-r2s``) starts from the routed ECO database of
release 1.1. It adds the spare cells and the hold buffers of the new scan
chain links, connects the spares, and routes the changed nets in the
router's incremental mode with the wires of every other net kept. No cell of
the start moves, changes its master or is removed, fill excepted, and the
pins, the outline and the buffers of the clock trees keep their places. The
sign-off's frozen check holds ports, pins, pin order, outline and placement
against the release 1.1 DEF. The spare stage and the checks on its layout run
at ``8d4f83e`` (v1.6).

Cluster
-------

Each cluster holds the 14 cells listed below, all LVT (``_ASAP7_75t_L``) and
one row (0.270 um) high. The widths are those of the kit LEF, and a site is
0.054 um wide.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 10 42

   * - cell
     - count
     - width (um)
     - sites
     - inputs
   * - ``SDFHx1``
     - 2
     - 1.350
     - 25
     - D on TIELO, CLK, SE and SI as in section 16.4
   * - ``AOI22x1``
     - 1
     - 0.540
     - 10
     - TIELO
   * - ``AOI21x1``
     - 1
     - 0.432
     - 8
     - TIELO
   * - ``OAI21x1``
     - 1
     - 0.432
     - 8
     - TIEHI
   * - ``BUFx4``
     - 1
     - 0.378
     - 7
     - TIELO
   * - ``NAND2x1``
     - 2
     - 0.324
     - 6
     - TIELO
   * - ``NOR2x1``
     - 2
     - 0.324
     - 6
     - TIEHI
   * - ``INVx1``
     - 2
     - 0.162
     - 3
     - TIELO
   * - ``TIEHIx1``
     - 1
     - 0.162
     - 3
     - drives the cluster's high net
   * - ``TIELOx1``
     - 1
     - 0.162
     - 3
     - drives the cluster's low net
   * - cluster
     - 14
     - 6.426
     - 119
     - 1.735 um²

Every gate input is tied to its own cluster's TIEHI or TIELO cell, so that no
node floats, and every gate output is left open. The spare registers are
clocked and timed as registers, and their D is tied low, so they capture 0.
Their QN drives the next link of their scan chain. A cell is named
``spare_NN_cell_k`` (``spare_07_nand2x1_1``) and the tie nets
``spare_NN_tiehi`` and ``spare_NN_tielo``, where NN is the cluster.

Grid
----

The clusters stand on a grid of 22 um west to east and 17 um south to north
over the core. Its first point lies half a pitch from the core origin, at
x = 13.16 um and y = 10.66 um from the die's lower-left corner, as all
positions in this section. The cells of a cluster take the free sites nearest
their point, the widest first, within 9 um west or east and 6 um north or
south. The grid is derived below.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - quantity
     - value
     - basis
   * - core
     - 174.96 x 115.56 um
     - section 9.1
   * - columns
     - 8
     - 174.96 / 22, rounded up
   * - rows
     - 7
     - 115.56 / 17, rounded up
   * - grid points
     - 56
     - x = 13.16 + 22·i, y = 10.66 + 17·j
   * - moved beside a macro
     - 10
     - keep-out rule below
   * - dropped
     - 1
     - keep-out rule below
   * - clusters
     - 55
     -
   * - spare cells
     - 770
     - 55 x 14
   * - spare registers
     - 110
     - 55 x 2
   * - spare cell area
     - 95.4 um²
     - 55 x 1.735 um²
   * - share of the placed cells of release 1.1
     - 0.98%
     - 770 / 78,486
   * - share of the core area
     - 0.47%
     - 95.4 / 20,218 um²

A keep-out is a macro's box grown by the flow's halo of 1.08 um on every
side. A point in a keep-out moves west or east to 2 um past the nearer side
edge of the keep-out, or past the farther one if the nearer place lies in
another keep-out or outside the core, and it is dropped if both do. The
points that move or go are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 26 16 42

   * - grid x (um)
     - grid y (um)
     - place x (um)
     - macro
   * - 145.16
     - 10.66, 27.66, 44.66
     - 141.10
     - west of centroid table ``g_table[2]`` (lane 1, contexts 0 to 3)
   * - 145.16
     - 78.66, 95.66, 112.66
     - 141.10
     - west of centroid table ``g_table[0]`` (lane 0, contexts 0 to 3)
   * - 101.16
     - 44.66, 61.66
     - 106.10
     - east of matrix bank ``g_bank[2]``
   * - 123.16
     - 44.66, 61.66
     - 116.15
     - west of matrix bank ``g_bank[3]``
   * - 79.16
     - 61.66
     - dropped
     - kernel memory, whose keep-out has those of ``g_bank[1]`` and
       ``g_bank[2]`` on both sides

The column at x = 167.16 um lies in the channel between the two table
columns and keeps its points.

The AHB slave's region is the bounding box of the registers on ``hclk``, from
x = 94.45 to 128.63 um and y = 102.60 to 117.72 um. The two clusters whose
point lies in it, at x = 101.16 and 123.16 um on y = 112.66 um, clock their
registers from ``hclk`` (4 registers). The other 53 clusters use ``clk``
(106 registers).

A register that revision 3 builds should find a cluster within about 20 um
of routed wire. The grid's half diagonal is 14 um in a straight line and
19.5 um in two legs, as a route runs. The stage measures the Manhattan
distance from each of the 9,034 design registers to the centroid of its
nearest cluster. The median is 9.5 um, the 99th percentile 19.2 um and the
largest 23.3 um (spare stage log). Counted the same way on the stage's DEF,
51 registers lie beyond 20 um. They stand around the east end of the kernel
memory, where the grid point was dropped (32), along the east face of the
western table column in the north and the south (18) and beside
``g_bank[3]`` (1).

Clocks, ties and scan
---------------------

Each spare register is clocked from the nearest leaf net of the ungated
register tree of its cluster's clock, measured to the registers on that net.
A leaf net of the ungated tree is one that is reached from the clock port
through buffers and inverters only and clocks a register. The output of a
clock gate never counts, because a register behind a gate opened by the
input valid misses every event in a cycle without an input beat. At most two
spare registers go on one leaf net. The tree has 272 such nets on ``clk`` and
5 on ``hclk``, and the 110 spare registers went on 71 of them. No buffer of
the clock trees is added or moved.

SE takes the scan enable net of the nearest design register, so that the
buffer tree of ``scan_en`` keeps its shape. The spare registers are on 73 of
its nets.

Every spare register is stitched into a chain of its own clock. The ``clk``
chains were dealt out as strips from west to east, and the 106 ``clk``
spares are dealt out the same way in order of x, seven to each chain and
eight to the easternmost, chain 14. The four ``hclk`` spares go to chain
15. A spare is inserted at the link of its chain whose detour through the
spare adds the least wire. Two kinds of link keep their place. A link out of
a register with less than 80 ps of setup slack at SS stays, because the
detour would load that register's output (1,420 registers), and so does the
link into ``scan_out``, whose net carries the port's name. The detours add a
median of 6.5 um and at most 40.4 um of chain wire, as Manhattan distance.

Only the 220 new links may be buffered for hold, with every other cell and
net held, and the repair uses the flow's hold margin of 20 ps. It placed 140
hold buffers (117 ``BUFx2``, 23 ``BUFx4``). The chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - chains
     - clock
     - flops, release 1.1
     - flops, ``veq-r2s``
   * - 0 to 14
     - ``clk``
     - 595 to 596
     - 602 to 603
   * - 15
     - ``hclk``
     - 101
     - 105
   * - all
     -
     - 9,032
     - 9,142

The metal change of revision 3 builds a register only from a spare register
on the clock of the register it builds, and it rewires only that spare's D
and its functional output, so that no chain link changes. The GCLAMP register
is clocked from the ungated ``clk``, as the other STATUS flags are, because a
γ clamp or a clear of the flag can fall in a cycle without an input beat.

Site rule
---------

A spare cell takes a site only where its footprint replaces fill cells alone
and no M1 wire or V1 via of another net crosses it. The stage merges
abutting fill into free runs, 42,628 runs in 428 rows with 5,548 um² of fill,
and reads the 253,311 M1 and V1 shapes of the signal nets. No site was
refused for a crossing shape, because the router keeps signal wires on M2 and
above and the V1 vias land on pins inside cells. Every refusal was of a run
too short for the cell. The 3,943 fill cells under the new cells are removed
and the rest are put back.

The router's incremental mode routes the new nets, the clock and scan enable
leaf nets that gained spare registers and the chain links that the stitching
broke, and after the hold repair the nets of the hold buffers, with the wires
of every other net kept. The detailed route leaves no violation.

``make check-spares-r2s`` holds the finished DEF to these rules. It checks
that every spare cell lies on a row site in the row's orientation, over fill
of the start and clear of every other cell, that no M1 wire or V1 via of a
foreign net crosses a spare, and that every cluster has the cell set of the
table in section 16.2. It also checks the ties, D, SE and the ungated clock
of the right domain of every spare register, and that every spare register
lies on a chain of its own clock, with the chains of one clock at most two
flops apart. It reports the distance from the registers to the clusters.
``make check-spares-r2s-bad`` plants one fault for each of four rules (a gate
moved onto a design cell, an M1 wire drawn across a gate, a gate input moved
off its tie net and a register clocked from a clock gate's output), and each
planted DEF must fail on its own rule alone.

Targets
-------

``veq-r2s`` includes the limits of ``veq``, so every limit of ``veq`` holds,
outline and pins included. Its own targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - setup and hold
     - slack >= 0 in func at 740.7 ps and in shift at 10 ns, at SS, TT and
       FF
   * - start cells moved
     - 0
   * - cells added
     - at most 990, the 770 spare cells and one hold buffer for each of the
       220 new chain links
   * - cells removed
     - 0, fill excepted
   * - abstract
     - byte-identical with that of release 1.0
   * - ``clk`` skew
     - at most 30 ps, SRAM clock pins and spare registers included
   * - register to nearest cluster
     - about 20 um of routed wire
   * - power and static IR drop
     - within 1% of release 1.1

Figures
-------

The spare base is compared with release 1.1 below. The release 1.1 figures
come from sign-off r2 and those of ``veq-r2s`` from sign-off r2s-1. The skew
is that of the clock checks (``make check-clocks-r2`` and ``make
check-clocks-r2s``), and the register mean that of the clock report at the
end of the ECO stage and of the spare stage.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1
     - ``veq-r2s``
   * - setup slack, func, SS / TT / FF (ps)
     - +33.7 / +207.4 / +262.9
     - +33.7 / +207.4 / +262.8
   * - setup slack, shift, SS (ps)
     - +6,701.0
     - +6,700.6
   * - hold slack, SS / TT / FF (ps)
     - +20.2 / +16.1 / +12.2
     - +16.5 / +13.4 / +9.4
   * - cells added, moved, removed
     - 63, 0, 3 (to release 1.0)
     - 910, 0, 0
   * - nets rerouted
     - 200 (to release 1.0)
     - 727
   * - placed cells
     - 78,486
     - 79,396
   * - cell area
     - 11,189 um²
     - 11,296 um²
   * - SLVT share
     - 31.4%
     - 31.0% (24,607 cells, as before)
   * - power at the workload, TT
     - 95.75 mW
     - 96.05 mW (+0.3%)
   * - static IR drop, VSS / VDD
     - 1.24%, worst rail
     - 1.24% / 1.21%
   * - ``clk`` skew, SS / TT / FF, SRAM pins included (ps)
     - 18.0 / 19.8 / 21.5
     - 24.0 / 22.8 / 24.0
   * - ``clk`` register mean, SS / FF (ps)
     - 226.3 / 138.3
     - 226.7 / 138.5

The cells added are the 770 spare cells and the 140 hold buffers. No setup
figure moves by more than 0.4 ps. The worst hold path at FF runs from
``s_axis_tuser[2]`` to ``u_input.s0_ctx[2]``. Its register hangs on the leaf
net ``clkbuf_leaf_73_clk``, which took two spare registers, so its fanout
rose from 24 to 26 and its load from 16.7 to 27.3 fF, and the clock at that
register comes about 2 ps later. The skew grows because the latest sink is
now a spare register, 242.5 ps at SS against 235.9 ps in release 1.1 in the
stage clock reports, and it stays within the 30 ps bound.

Revision 3 Metal ECO veq-r3
===========================

Design
------

``veq-r3`` is revision 3 of ``veq``. It adds one sticky flag for software,
GCLAMP in bit 3 of STATUS, which is set when the RLS engine clamps γ, and ID
reads 0x56455103. Every other port, register, latency and output is that of
revision 2. ``veq1`` and ``veqf`` stay at revision 2. Revision 3 is wired in
metal only from the spare cells of the release 1.4 database (section 16), so
that its base layers are those of release 1.4. It is release 1.5, with its
own sign-off configuration (``signoff/veq_r3.toml``) and hand-off set
(``build/r3/views/``).

The RTL, model, testbench, vector generator and AHB unit bench of revision 3
are patches in ``eco/r3``, which ``make r3-sources`` applies to the revision 2
copy in ``build/r3/src``. ``make r3-synth`` synthesizes the patched RTL with
the script of ``veq``, and the sign-off takes that netlist as its synthesized
netlist. The layout takes nothing from it. The metal stage (``make metal-r3``)
changes only the wires and vias of the routed release 1.4 database, and no
cell is added, removed, moved or resized, fill included. The sign-off's frozen
check holds the base layers, the pins and the outline against the release 1.4
DEF. The metal stage and the checks on its layout run at ``8d4f83e`` (v1.6),
and the current build makes only the revision 3 copy, its synthesis and its
benches.

Function
--------

GCLAMP is set at the end of every ``clk`` cycle in which the RLS engine
clamps γ to its floor of 1.0 (section 7.5). This is the event that
GAMMA_CLAMPS counts, and the flag and the counter change at the same edge.
The flag is set also while the counter is saturated at 0xFFFF, so it still
shows a clamp after the count has stopped. A clamp falls in the γ phase of an
update (section 7.6), at most once in each update.

A write of 1 to bit 3 clears the flag, and a write of 0 leaves it. A clamp in
the cycle in which the clear takes effect leaves the flag set, as for SSAT
and OSAT. A core reset clears the flag, and an AHB reset leaves it.

The flag runs on the ungated ``clk``, as the other STATUS flags do. The RLS
engine runs in every cycle whatever the stream does, so a clamp can fall in a
cycle without an input beat, and so can the clear of a STATUS write, which
reaches the core whenever the crossing delivers it.

The STATUS bits of each revision are listed below. Bits 31 to 4 read 0 in
every revision.

.. list-table::
   :header-rows: 1
   :widths: 10 12 42 12 12 12

   * - bits
     - field
     - set by
     - revision 1
     - revision 2
     - revision 3
   * - [0]
     - SSAT
     - a saturated matrix write (section 7.5)
     - yes
     - yes
     - yes
   * - [1]
     - OSAT0
     - a beat whose lane 0 result saturates in the tap array (section 5.5)
     - reads 0
     - yes
     - yes
   * - [2]
     - OSAT1
     - a beat whose lane 1 result saturates in the tap array
     - reads 0
     - yes
     - yes
   * - [3]
     - GCLAMP
     - a clamp of γ (section 7.5)
     - reads 0
     - reads 0
     - yes

ID reads 0x56455101 in revision 1, 0x56455102 in revision 2 and 0x56455103
in revision 3.

RTL
---

The RLS engine (``veq_rls``) exports the clamp register of its divider as
``st_gamma_clamp``. This register is high for one cycle in each update that
clamps γ, and GAMMA_CLAMPS counts from it. The register block (``veq_regs``)
adds the two registers listed below, both on the ungated ``clk`` and both
cleared by the core reset, and STATUS reads {28'b0, GCLAMP, OSAT1, OSAT0,
SSAT}.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - register
     - next state
   * - ``gclamp_clear``
     - write & global select & (index = 8) & ``cmd_wdata[3]``
   * - ``st_gclamp``
     - (``st_gclamp`` & ~\ ``gclamp_clear``) | ``st_gamma_clamp``

The flag could be written as one register with the write decode in its next
state. It is written as two, in the form of the OSAT flags, because the metal
stage must build the same registers as the RTL from spare flops and a few
gates of a cluster, and the equivalence proof pairs them. A spare flop has
no reset or enable pin, so the synchronous core reset enters each next state
as a gate input. With the clear registered, each next state takes three
gates (section 17.5). The decode path, which starts at the command registers
of the crossing, ends at the clear register, and the flag's next state reads
register outputs only (the flag, the clear, the clamp register and the core
reset). The clamp's wire from the RLS engine in the middle band to the
register block therefore starts at a register and has most of a cycle.

Metal stage
-----------

The stage has two steps, a plan and a router stage.

The plan (``scripts/metal_eco_r3.py``) reads the routed netlist and DEF of
release 1.4 and finds the nets that the change needs by their function,
because synthesis and the layout stages leave most nets with generated
names. It simulates the netlist in 4,096 random states of its registers, with
the command address spread over the global registers and the context, kernel
and centroid windows so that every decode toggles. The signals are listed
below, with the nets proved of the candidates and the registers that each
signal reads, from the plan report of the metal stage run.

.. list-table::
   :header-rows: 1
   :widths: 20 50 16 14

   * - signal
     - function
     - nets proved
     - registers
   * - write_global
     - a valid write command to the global registers
     - 1 of 1
     - 12
   * - index8
     - word index 8 (STATUS) within the global registers
     - 1 of 1
     - 4
   * - index0
     - word index 0 (ID) within the global registers
     - 2 of 2
     - 4
   * - register_read
     - the reply takes the register data, with ``read_wait`` low and the
       address outside the context window
     - 1 of 1
     - 9
   * - reset
     - the core reset, active high
     - 20 of 37
     - 1
   * - reset_n
     - the core reset, active low
     - 25 of 25
     - 1
   * - wdata3
     - bit 3 of the command's write data
     - 3 of 3
     - 1
   * - clamp
     - the divider's clamp register
     - 1 of 3
     - 1
   * - capture, capture_n
     - the capture enable of the reply register in both polarities
     - 2 and 2 matched, none proved
     -

A net that equals a signal in every random state is only a candidate. It is
kept only if it reads no register outside the signal's own and equals the
signal in every state of those registers, which the plan enumerates. The
clamp shows why. Three nets equal it in the random states, and one is proved.
The other two are gated by GAMMA_CLAMPS not being saturated, a state that
random register values never reach, and either of them would lose the set
of the flag while the counter is saturated.

The capture enable has no register function of its own. It is found as the
states in which the D of reply bits 0 and 3 does not depend on the bit's own
output, and the two bits must agree. It rests on the random states and on the
equivalence proof of the routed netlist (section 17.7).

The plan then takes each gate of section 17.5 from the free spare cell of its
type nearest to the cells that it connects. A spare cell is free while its
inputs are on its cluster's tie nets and its output has no load. The two
flops come only from clusters on the ungated ``clk`` (section 16.4). The plan
checks the four new next states, of the clear, the flag and reply bits 3 and
0, by simulating the changed netlist in the random states, and the next
states of the two registers over every state of the registers they read.
``make metal-plan-r3-bad`` plants a clamp net that the saturated counter
gates, and the check must refuse it. It does, with ``flag_d reads 16 other
registers``.

The router stage (``flow/metal_r3.tcl``) applies the plan to the routed
release 1.4 database. Every spare input that it connects must come off a tie
net, and every spare output must be unloaded. Among the pins of the start
only the D pins of ``reply_rdata[0]`` and ``reply_rdata[3]`` change, and
their old nets now drive the new gates. The new nets are named
``eco_r3_*``. The touched nets are routed by the global router in
incremental mode and then by the detailed router, with the wires of every
other net kept. The stage fails on any router violation, on negative slack at
SS or FF in the flow's timing and on any cell added, removed, moved or
resized.

Logic
-----

The plan builds the logic from the 15 spare cells listed below, in clusters
35, 43, 44 and 52. The flop ``spare_35_sdfhx1_0`` builds ``gclamp_clear``
and ``spare_43_sdfhx1_0`` builds ``st_gclamp``. A spare flop's only output is
QN, so the flag is taken through an inverter and the clear is used as
``clear_n``. Cluster 52 lies in the AHB slave's region and clocks its flops
from ``hclk``, and only its gates are used.

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - function
     - spare cell
     - inputs
     - output
   * - clear
     - ``spare_43_nand2x1_0``
     - write_global, index8
     - ``decode_n``
   * -
     - ``spare_35_nand2x1_1``
     - reset_n, wdata3
     - ``data_n``
   * -
     - ``spare_35_nor2x1_1``
     - ``decode_n``, ``data_n``
     - D of the clear
   * -
     - ``spare_35_sdfhx1_0``
     - D of the clear, ungated ``clk``
     - ``clear_n``
   * - flag
     - ``spare_44_invx1_0``
     - ``flag_n``
     - ``flag``
   * -
     - ``spare_43_aoi21x1_0``
     - ``flag`` and ``clear_n`` (A1, A2), clamp (B)
     - ``flag_next_n``
   * -
     - ``spare_43_nor2x1_0``
     - reset, ``flag_next_n``
     - D of the flag
   * -
     - ``spare_43_sdfhx1_0``
     - D of the flag, ungated ``clk``
     - ``flag_n``
   * - STATUS bit 3
     - ``spare_43_nand2x1_1``
     - register_read, index8
     - ``status_n``
   * -
     - ``spare_44_nand2x1_0``
     - capture, ``flag``
     - ``status_bit_n``
   * -
     - ``spare_52_invx1_0``
     - old D of ``reply_rdata[3]``
     - ``reply3_d_n``
   * -
     - ``spare_52_oai21x1_0``
     - ``status_n`` and ``status_bit_n`` (A1, A2), ``reply3_d_n`` (B)
     - D of ``reply_rdata[3]``
   * - ID bit 0
     - ``spare_44_nand2x1_1``
     - register_read, index0
     - ``id_n``
   * -
     - ``spare_44_invx1_1``
     - old D of ``reply_rdata[0]``
     - ``reply0_d_n``
   * -
     - ``spare_44_oai21x1_0``
     - ``id_n`` and capture_n (A1, A2), ``reply0_d_n`` (B)
     - D of ``reply_rdata[0]``

The four next states are the following.

::

   clear  = write_global · index8 · wdata3 · ~reset
   flag   = ~reset · (flag · ~clear + clamp)
   reply3 = old D + capture · register_read · index8 · flag
   reply0 = old D + capture · register_read · index0

In revision 2 the old D of bit 3 is 0 on a STATUS read and that of bit 0 is 0
on an ID read, so each OR sets the new bit and leaves every other reply as
it was.

Targets
-------

``veq-r3`` includes the limits of ``veq``, so every limit of ``veq`` holds,
outline and pins included. Its own targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - setup and hold
     - slack >= 0 in func at 740.7 ps and in shift at 10 ns, at SS, TT and
       FF
   * - cells added, removed, moved and resized
     - 0, fill included
   * - base layers
     - equal to those of release 1.4, every GDS layer below M1
   * - pins and outline
     - those of release 1.4
   * - abstract
     - byte-identical with that of release 1.0
   * - nets rerouted
     - reported, at most 80
   * - routed length of every changed net
     - reported
   * - ``clk`` skew
     - at most 30 ps, SRAM clock pins and spare registers included
   * - function
     - revision 3 at the ports, and the routed netlist equivalent to the
       revision 3 RTL

Verification
------------

The bench of revision 3 runs on the patched copy with the twelve runs of
``veq``. The case ``gamma_clamp`` is the second case of three of them, after
``random_idle`` with idle gaps, after ``core_reset`` and after
``short_frames`` in the ``ahb_reset`` run. It programs two contexts from a
negative diagonal (DELTA of -1.0), so every update clamps γ, and it switches
adaptation on around chosen samples only. It covers the cases below, and every
read of STATUS and GAMMA_CLAMPS is compared with the model.

* A clamp in a gap of 160 idle cycles after the sample edge, so that it falls
  in a cycle without an input beat, and a clamp with beats in every cycle.
* Writes of 0, 0x7 and 0xFFFFFFF7, which leave the flag, and a write of 0x8
  in an idle gap, which clears it.
* Idle cycles and traffic without updates, which set nothing.
* An AHB reset held over 20 beats, with STATUS read in the first ``hclk``
  cycle after it, and two core resets in traffic with the flag set.

In the ``core_reset`` run every core reset of the second case is made with
GCLAMP set, and the first access after the release reads STATUS, which must be
0 when it is answered OKAY. In the ``ahb_reset`` run the seven AHB resets are
repeated in traffic during the second case, each made with GCLAMP set and each
followed by a STATUS read that must find the flag still set. The ``RA n``
command of this bench holds ``hresetn`` low until the next access while the
beats stream on. On the RTL a probe in the testbench counts the clamps and the
clears that fall in a cycle without an input beat, and fails ``gamma_clamp``
if there is none of either (``make probe-r3``, which finds 3 of 4 clamps and
both clears in idle cycles). With the idle gaps taken out of the case, the
probe fails the run.

A clamp in the cycle of a clear and a clamp with the counter saturated cannot
be placed from the ports in a run of reasonable length. The AHB unit bench of
revision 3 drives the clamp event directly and covers both, with a one-cycle
set swept over the cycles of a clear. Nine faulty copies of the GCLAMP logic
and of ID must each make it fail with the expected message (``make
unit-test-r3``). The model tests of revision 3 run with ``make
model-test-r3``.

Mutants and coverage run on the revision 3 RTL in the sign-off's function
checks (``make function-r3``). The routed netlist is proved equivalent to the
revision 3 RTL with ``scan_en`` held at 0 and the scan outputs taken off
(``make equiv-r3``). The layout keeps the spare names of the two flops in
use, since a metal change renames no cell, and the proof pairs registers by
name first. Its copy of the netlist therefore gives those two flops the RTL
names ``gclamp_clear`` and ``st_gclamp`` (``scripts/name_registers.py``).
Without the names the proof ended undecided.

The sign-off runs the bench on the routed netlist in its gate simulation,
and ``make four-state-netlist-r3`` runs the core reset case on it in four
states. The own checks of release 1.4 are repeated on the ``veq-r3`` layout
(floorplan, clocks, abstract and scan shift through every chain).
``make check-base-r3`` compares the GDS with that of release 1.4 on every
layer below M1, each placed cell with its transformation and the top cell's
own shapes. ``make check-base-r3-bad`` moves one filler cell of the final GDS
by 54 nm, and the check must fail on the cell placements.

Low-Power Build veq-lp
======================

Design
------

``veq-lp`` is revision 3 of ``veq`` with a clock gate on each of the 13 SRAM
clock pins, which cuts the power at the workload. Function, register map,
latency and ID (0x56455103) are those of revision 3, so the locked revision
3 testbench and vectors judge it unchanged, and its abstract is that of
release 1.0. The 13 pins are ``clk`` of the four centroid tables and of the
kernel memory, and ``rclk`` and ``wclk`` of the four matrix banks. In
revision 3 all of them are on the ungated ``clk``.

The RTL change is the patch in ``eco/lp``, which ``make lp-sources`` applies
to a copy of the revision 3 sources in ``build/lp/src``, so that the released
sources and databases stay as they are. Each SRAM wrapper holds one
``veq_clock_gate`` (``ICGx1_ASAP7_75t_R``) for each of its clock pins, with
the test enable on ``scan_en``. The layout places each of the 13 gates beside
its macro's clock pin and sizes it to ``ICGx8DC_ASAP7_75t_R``, because the
smallest gate's output edge is too slow for the SRAM views (section 18.6). A
gate's enable must be 1 in every cycle in which its pin's enable (``ce_in``,
``ren_in`` or ``wen_in``) is 1, and it may be 1 in more cycles. A macro acts
only on an edge with its enable set, so an edge that a gate removes changes
nothing in the macro. The enable of each gate is given in section 18.6.

Power of release 1.5
--------------------

Release 1.5 draws 96.05 mW at the workload at TT in the power check of its
sign-off configuration (sign-off r3-2, whose figures equal those of the
release run). The check takes the activity of the workload run on the routed
netlist, the kit's Liberty for the standard cells and the views for the
SRAMs, and it adds the SRAM powers of section 9.6 for the drop analysis. The
parts are listed below, from the figures of that check and from its power by
instance.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - part
     - mW
     - basis
   * - standard cells, clock network
     - 7.52
     - the kit's Liberty at TT
   * - standard cells, sequential
     - 13.23
     - as above
   * - standard cells, combinational
     - 8.12
     - as above
   * - centroid tables, views
     - 15.05
     - four instances of 3.76 mW
   * - matrix banks, views
     - 29.58
     - four instances of 7.39 mW
   * - kernel memory, view
     - 3.76
     - one instance
   * - SRAM powers added for the drop analysis
     - 18.80
     - 2.0, 2.5 and 0.8 mW for each table, bank and kernel memory
   * - total
     - 96.05
     -

Clock-pin energy
----------------

Every clock pin of the three SRAM views takes 1.345 pJ on each rising and
each falling edge. Its power table holds the same value at both slews and
has no ``when`` condition, so the energy depends neither on the pin's enable
nor on the slew. A pin clocked in every 740.7 ps cycle therefore draws 3.632
mW, and the 13 pins draw 47.21 mW of the 48.38 mW of the views. The rest is
leakage (128.9 uW for each macro, 1.16 mW in all) and 0.01 mW on the data,
address and enable pins. A pin behind a gate draws 3.632 mW times the share
of cycles in which its gate is open.

Duty at the workload
--------------------

The duty was measured on the RTL of ``build/lp/src`` with the workload test
of the locked testbench (``+test=workload``) and a probe that is compiled
beside it as a second top and reads the 13 pins by hierarchical reference
(``make duty-lp``, 24 December 2026). At each rising edge of ``clk`` the probe
counts, for every pin, the cycles in which the pin's enable at the macro is 1
and those in which ENA of its gate is 1. It also counts the rising edges at
the macro pin, which equal the gate's count. The run lasts 7,735 cycles
(5,729.3 ns), the window of the power check, and 2,782 of them carry input
beats. No cycle has a pin's enable at 1 with its gate's enable at 0. The probe
fails the run on such a cycle, and ``make duty-lp-planted``, which holds the
enable of table 1's gate low in a copy of the RTL, fails at that pin alone.

The measured duty of each pin is listed below, with the views' power of the
pin in release 1.5 and the power expected behind its gate.

.. list-table::
   :header-rows: 1
   :widths: 26 30 11 11 11 11

   * - clock pin
     - planned duty
     - pin enable
     - gate enable
     - release 1.5 (mW)
     - expected (mW)
   * - table 0 ``clk``
     - every beat of a context with ctx[2] = 0, and AHB
     - 20.7%
     - 77.1%
     - 3.63
     - 2.80
   * - table 1 ``clk``
     - every beat of a context with ctx[2] = 1, and AHB
     - 16.5%
     - 23.3%
     - 3.63
     - 0.85
   * - table 2 ``clk``
     - as table 0, AHB writes only
     - 20.7%
     - 77.1%
     - 3.63
     - 2.80
   * - table 3 ``clk``
     - as table 1, AHB writes only
     - 16.5%
     - 23.3%
     - 3.63
     - 0.85
   * - kernel memory ``clk``
     - frame-start fetch, publication, restore and AHB
     - 3.0%
     - 3.0%
     - 3.63
     - 0.11
   * - bank 0 ``rclk``
     - reads of an update in the pair chosen by ctx[2]
     - 2.8%
     - 2.8%
     - 3.63
     - 0.10
   * - bank 0 ``wclk``
     - writes of an update in the pair chosen by ctx[2]
     - 2.9%
     - 2.9%
     - 3.63
     - 0.11
   * - bank 1 ``rclk``
     - as bank 0
     - 5.0%
     - 5.0%
     - 3.63
     - 0.18
   * - bank 1 ``wclk``
     - as bank 0
     - 2.9%
     - 2.9%
     - 3.63
     - 0.11
   * - bank 2 ``rclk``
     - as bank 0
     - 3.3%
     - 3.3%
     - 3.63
     - 0.12
   * - bank 2 ``wclk``
     - as bank 0
     - 3.3%
     - 3.3%
     - 3.63
     - 0.12
   * - bank 3 ``rclk``
     - as bank 0
     - 5.8%
     - 5.8%
     - 3.63
     - 0.21
   * - bank 3 ``wclk``
     - as bank 0
     - 3.3%
     - 3.3%
     - 3.63
     - 0.12

A table's gate is open whenever S19 holds the table's context bit, with a beat
or without one. S19 reads ctx[2] = 0 from a core reset to the first beat and
holds the last beat's context between beats, so in this run tables 0 and 2
are open in most idle cycles. The other table of each lane is open only for
the beats of its contexts and for AHB accesses. The matrix banks are enabled
only by updates, and the workload's 15 sampled symbols give 1,300 read and
960 write edges over the eight bank pins. The kernel memory's gate takes its
enable unchanged.

Expected power
--------------

The expected power of each SRAM part is its views' power in release 1.5,
less 3.632 mW for each clock pin, plus each pin's 3.632 mW times its gate
duty. The figures below were derived by ``make duty-lp`` at ``8d4f83e``
(v1.6), which also reads the power of the release 1.5 sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - part
     - gate duty
     - release 1.5 (mW)
     - expected (mW)
   * - centroid tables
     - 50.2%
     - 15.05
     - 7.82
   * - matrix banks
     - 3.7%
     - 29.58
     - 1.58
   * - kernel memory
     - 3.0%
     - 3.76
     - 0.24
   * - SRAM views
     -
     - 48.38
     - 9.64
   * - standard cells
     -
     - 28.87
     - 28.87
   * - SRAM powers added for the drop analysis
     -
     - 18.80
     - 18.80
   * - total
     -
     - 96.05
     - 57.31

The block is expected to draw 57.3 mW at the workload, 40% below release
1.5, against the goal of 72 mW or less (25% below release 1.5). The standard
cells are taken from release 1.5 unchanged, so the gates' own power and the
lighter load of the macro clock drivers are left out. By the kit's Liberty at
TT a placed gate (``ICGx8DC_ASAP7_75t_R``) takes about 5 fJ a cycle, under
0.1 mW for the 13, and the 25 fF of a macro pin take about 0.02 mW from its
driver when clocked in every cycle, so together they move the total by less
than 0.3 mW.

Every power figure that rests on the SRAM views is an estimate. The views
exist for the typical corner only, and their clock-pin energy does not depend
on the enable, whereas a compiled SRAM spends less on an edge with its enable
low. A gate therefore saves less in silicon than the 3.632 mW for each cycle
it closes, and the saving of this section is an upper figure.

Gate enable timing
------------------

The RTL instantiates ``ICGx1_ASAP7_75t_R`` through ``veq_clock_gate``. The
layout places each SRAM gate beside its macro's clock pin and sizes it to
``ICGx8DC_ASAP7_75t_R``, a clock gate with the same pins and function
(``latch_posedge_precontrol``). The smallest gate is not used there, because
its output edge into the 25 fF of a macro clock pin is slower than the 227 ps
slew limit of the SRAM views.

A gate beside its macro is clocked earlier than the macro pin by the gate's
own delay, and its setup takes the place of the macro's. Each gate's enable
slack is derived from the routed database of release 1.5 at SS with its
extracted parasitics and the flow's constraints, in a derivation made once on
24 December 2026 (``make gate-slack-lp``, which runs at ``8d4f83e``, v1.6).
The worst setup path to each macro enable pin gives the arrival and the
required time. The required time is then moved earlier by the gate's delay
(CLK to GCLK rising with the 25 fF of the macro clock pin as load) and by the
gate's setup (ENA to CLK rising) in place of the macro's 50 ps, both from the
SS Liberty at the clock and enable slews of release 1.5 at each macro. The
placed cell is read from the layout settings, and the RTL's cell is derived
beside it for comparison.

The figures of both cells over the 13 pins are listed below. The slack given
up is the gate's delay and setup less the macro's setup.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at SS, 25 fF load
     - ``ICGx8DC_ASAP7_75t_R``, placed
     - ``ICGx1_ASAP7_75t_R``, RTL
   * - CLK to GCLK delay (ps)
     - 47.0 to 52.8
     - 182.8 to 187.6
   * - ENA setup (ps)
     - 122.0 to 133.9
     - 74.5 to 85.4
   * - GCLK rising slew (ps)
     - 49.6 to 50.3
     - 356.6 to 356.8
   * - slack given up against the macro pin (ps)
     - 119.9 to 136.5
     - 207.3 to 222.7

The placed gate has the longer setup, but its delay is shorter by about 135
ps, so it gives up about 87 ps less slack than the smallest gate, and its edge
is well within the views' limit.

A centroid table's enable carries the beat enable (section 3.1), which comes
late through the table's read enable and the AHB grant. Its gate takes
instead the table select of S19 (ctx[2] of the beat in S19) or a pending AHB
access (the request, address bit 8 and, for lane 1, the write). The
registers of these terms have their outputs at 308.7 to 342.4 ps at SS. The
new enable is taken to arrive as the worst path of release 1.5 from any of
them to the table's ``ce_in``, and the worst is that of address bit 8 at
every table.

The kernel memory's gate takes ``ram_ce`` itself, the OR of the fetch, RLS
and AHB requests. The RLS request ``krn_req`` includes the combinational
publication decision ``pub_now``, which in release 1.6 read the event flags
at the index ``upd_ctx`` (from release 1.7 only the re-initialization event). The worst path to the kernel memory's ``ce_in`` therefore
starts at ``u_rls.upd_ctx[0]`` and passes ten logic levels, arriving at 650.7
ps. It sets the least slack of the 13 gates, 108.2 ps with the placed gate
and 20.9 ps with ``ICGx1_ASAP7_75t_R``. The bank gates take the registers
``read_enable[b]`` and ``write_enable[b]``, which are the bank enables.

The derived slacks are listed below. The slacks with ``ICGx8DC_ASAP7_75t_R``
are those the design relies on, and the last column gives the chosen enable
with ``ICGx1_ASAP7_75t_R`` for comparison. The column "macro enable" is the
slack that the placed gate would have with its macro's own enable, which for
the centroid tables starts at ``u_input.beat_en``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - clock pin
     - gate enable
     - release 1.5 at the macro (ps)
     - macro enable, ICGx8DC (ps)
     - chosen enable, ICGx8DC (ps)
     - chosen enable, ICGx1 (ps)
   * - table 0 ``clk``
     - table select of S19 or pending AHB access
     - +279.7
     - +150.3
     - +208.6
     - +121.6
   * - table 1 ``clk``
     - as table 0
     - +251.1
     - +123.6
     - +176.8
     - +89.5
   * - table 2 ``clk``
     - as table 0
     - +210.1
     - +90.2
     - +148.5
     - +61.1
   * - table 3 ``clk``
     - as table 0
     - +205.3
     - +76.5
     - +127.4
     - +40.3
   * - kernel memory ``clk``
     - ``ram_ce``, the macro enable
     - +235.7
     - +108.2
     - +108.2
     - +20.9
   * - bank 0 ``rclk``
     - ``read_enable[0]``
     - +441.5
     - +305.0
     - +305.0
     - +219.1
   * - bank 0 ``wclk``
     - ``write_enable[0]``
     - +447.2
     - +314.5
     - +314.5
     - +228.1
   * - bank 1 ``rclk``
     - ``read_enable[1]``
     - +407.1
     - +271.0
     - +271.0
     - +184.9
   * - bank 1 ``wclk``
     - ``write_enable[1]``
     - +433.1
     - +296.6
     - +296.6
     - +210.4
   * - bank 2 ``rclk``
     - ``read_enable[2]``
     - +382.5
     - +260.6
     - +260.6
     - +172.8
   * - bank 2 ``wclk``
     - ``write_enable[2]``
     - +392.7
     - +271.1
     - +271.1
     - +183.3
   * - bank 3 ``rclk``
     - ``read_enable[3]``
     - +467.4
     - +345.3
     - +345.3
     - +257.5
   * - bank 3 ``wclk``
     - ``write_enable[3]``
     - +467.0
     - +345.2
     - +345.2
     - +257.4

With the placed gate every chosen enable keeps at least 108.2 ps, and even
the macro's own enable would keep 76.5 ps at table 3. With the RTL's gate
the kernel memory would keep only 20.9 ps, table 3 would fail by 10.6 ps with
its macro's own enable, and the gate's edge would break the views' slew limit
at every pin. The figures take each gate's clock slew from release 1.5 at
the macro pin, whereas in the layout the gate is a sink of the register
tree beside its macro. Hold at the gate enables is not derived here.

Layout
------

``veq-lp`` is laid out anew from its synthesized netlist with the floorplan,
macro places, pins, power grid and M7 reservation of release 1.0, through the
stage scripts of ``veq`` with the settings of ``flow/settings_lp.tcl``. Its
ports, pin shapes, pin order and outline are frozen against its own floorplan
(``build/lp/flow/1_floorplan.def``), and its abstract must equal that of
release 1.0, which release 1.5 kept, so that the SoC can take it in place of
release 1.5. The abstract check compares the abstract's SHA-256 with that of
release 1.0 in ``tests/cases/reference/veq-abstract.sha256``.

The clock tree stage places each SRAM gate beside its macro's clock pin, at
the channel edge that holds the pins, sizes it to ``ICGx8DC_ASAP7_75t_R`` and
leaves it on ``clk``. The tree builder balances a gated branch against the
registers, so each gated pin lands near the register mean without a driver
of its own. Drivers hung on the finished tree, as release 1.0 clocks its
ungated SRAM pins, had to tap its upper nets to make up for the gate's delay,
and their load doubled the register skew to 27 ps at SS after the tree.

The SoC delivers ``clk`` early by the block's insertion delay (section 16.2),
so a tree with another insertion is not a drop-in. The register means of
``clk`` and ``hclk`` must therefore lie within 10 ps of those of release 1.5
at SS, TT and FF, which are listed below. They were written from the clock
reports of the routed release 1.5 database at ``8d4f83e`` (v1.6) into
``tests/cases/reference/veq-r3-clock-means.txt``. ``make check-clocks-lp``
holds this bound together with the skew bound of 30 ps, SRAM pins included.
The tree's depth, and with it its insertion, steps with the sink cluster size:
two netlists that differ by a few registers gave trees 20 and 45 ps behind
release 1.5 with clusters of 24. The clock tree stage therefore builds the
tree with clusters of 24, 32, 40 and 48 sinks, each in a trial that it takes
back, measures the register means at SS and FF with placement estimates
against the reference, and builds the size whose worst offset is least. The
fanout limit of 32 holds the leaves of 40 and 48 to 32 sinks, so those
trials repeat the tree of 32 with its buffers placed anew; their means
differed by up to 10 ps, and the stage keeps the best of these draws.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - release 1.5 register mean
     - SS
     - TT
     - FF
   * - ``clk``
     - 226.7 ps
     - 170.0 ps
     - 138.5 ps
   * - ``hclk``
     - 60.6 ps
     - 45.2 ps
     - 36.4 ps

The placement holds the registers on ``hclk`` in a region beside the AHB
port, 92.0 to 132.0 um in x and 100.0 to 117.72 um in y, where release 1.0
placed them (94.5 to 128.6 um by 102.6 to 117.7 um). Other cells may be
placed there too. Without the region, the table gates' enables drew the AHB
command path towards the middle of the die, the registers on ``hclk`` spread
over 105 to 161 um by 60 to 118 um, and the spare stage, which takes that
spread as the AHB region, found more spare registers there than the ``hclk``
leaf nets take at two each.

After routing, a recovery stage moves SLVT cells to LVT, most slack first, in
batches. A cell stays LVT only while every path through it and through the
cells that drive its inputs keeps 15 ps of setup slack at SS in the flow's
timing, and a batch is taken back whole if hold at FF falls below the flow's
margin. LVT and SLVT cells share footprint and pins, so no wire changes.
Downsizing would change footprints and need new routes, so the stage does
not downsize. The spare stage of release 1.4 then adds its 55 clusters of 14
cells to the filled database with the same cell set. Each spare register
joins, among the ungated leaf nets whose driver lies within 10 um of the
nearest leaf driver, the one whose registers arrive earliest by the extracted
parasitics of the routed database. The rule of release 1.4, the leaf of the
nearest register, hung two spares on the far end of a leaf's wire, 5 ps
after the latest register.

