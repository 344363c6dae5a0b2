.. ---------------------------------------------------------------------------
.. mends-1.7.rst : faults mended in release 1.7
.. ---------------------------------------------------------------------------

Mends of Release 1.7
====================

Three faults lay in the RTL, model or specification that every level shares,
so ``veq-lp``, ``veq1`` and ``veqf`` each held them. They are mended once in
the revision 1 sources, the revision patches are rebased on them, and the
three macros are laid out anew (run record "Release 1.7"). A fourth fault lay
in the test command, which left out the routed checks of ``veq1`` and
``veqf`` and the block bench of ``veq-lp``.

RLS windup without excitation
-----------------------------

With λ < 1, P = c·S grows by 1/λ in each update in every direction that the
regressor does not excite. On one ring the cubic terms are multiples of the
linear ones, and below about 20 LSB the rounded power is 0. Each
renormalization doubled S in those directions until the matrix writes
saturated. S was then no longer P/c, s turned negative, γ was clamped and
k = σ·c' threw the kernel away. The beat model showed it as follows (error of
y against the sent centroid, s12 frac 9, mean over the window of updates
given).

.. code-block:: text

   one ring, lambda 0.95   updates  50- 60:        99   60-100: 2,963,969   300-400: 3,270,815
   one ring, lambda 0.99   updates 200-280:        70  280-320: 2,804,380   500-600: 3,644,720
   32APSK, fade of 320     before fade:            62  10-20 after: 2,307,466   last 40: 3,151,059

The first bound held the doubling while any diagonal entry read in step 1
lay outside s27. It kept both cases bounded, but it also held the doubling of
a re-initialized S with the largest δ and of a negative diagonal, which
changed 20 kernel reads at the end of the ``rls_limits`` vector file. That
file's stimulus and reads are in the locked copy, and the sign-off does not
accept a lock difference as an open item. The windup grows a positive
diagonal from δ by repeated doubling in the recursion, so the bound now holds
the doubling only while a diagonal entry read from the matrix is at or above
2\ :sup:`26`, and a re-initialized S, which is not read, is doubled as
before. Every vector file of revisions 1 to 3 then comes out byte-identical
to its locked copy.

.. code-block:: text

   one ring, lambda 0.95   updates  50- 60:        76   60-100:        77   300-400:        63
   one ring, lambda 0.99   updates 200-280:        70  280-320:        69   500-600:        60
   32APSK, fade of 320     before fade:            62  10-20 after:   135   last 40:          66

No γ clamp and no SSAT came up in these runs after the mend, against 284,
268 and 101 clamps before. On one ring a direction that is never excited
keeps its diagonal wide, so the hold can last and the engine then adapts as
with λ = 1. How well the kernel then tracks a drifting amplifier was not
measured.

Operations at a sample edge
---------------------------

The register block registered its kernel-write and re-initialization events,
so the RLS engine learned of an operation one cycle after it had changed the
kernel memory or the registers. An event in the cycle of a sample edge
discarded the new update and blocked that edge's publication, and an event in
the cycle after a sample edge discarded the update although a fetch captured
at the sample edge had seen the write. The events now show in the cycle that
performs the operation, and an operation on X at a sample edge makes the new
update restore with zero low bits and take a pending re-initialization.

The kernel-order bench (``tests/unit/kernel_order``) sweeps the performance
edge of one operation over every reachable edge around a sample edge in three
set-ups.

.. code-block:: text

   RTL of release 1.6     48 of 483 points failed, all with the operation at S-1 or S
   mended RTL (2270bcb)   483 of 483 passed                                    34 s

With the event in the cycle of the operation, a COMMAND's write-data bit
reached the publication decision combinationally, and that decision steered
the 224-bit publication register and the kernel memory's address and data.
Synthesis put its worst path there (-164 ps at ideal clocks against -120 ps)
and upsized along it, and ``veq-lp`` grew to 12,051 um², which put the
frozen core of release 1.0 at 63.18% starting utilization and stopped its
floorplan stage. The register and the word-0 address and data now take the
due publication, and only the memory request, the write enable and the burst
wait for the event. A publication that a re-initialization stops leaves the
register invalid, whichever context it held. ``veq-lp`` then synthesized to
11,982.7 um² and placed at 62.84%.

Reset assertion
---------------

``rst`` is cleared asynchronously by the synchronizer and reached the kernel
memory's pins, the publication state and, in ``veq-lp``, the memory's clock
gate along paths of different lengths. A flop on ``clk`` behind the
synchronizer (``rst_timed``) now drives these endpoints, and the publication
decision no longer reads the reset. The reset path check
(``scripts/reset_paths.py``) gave the following.

.. code-block:: text

   release 1.6, revision 1   FAIL  9 endpoints: kernel memory pins, burst_left, pub_valid,
                                   kill_pending, pub_ctx, pub_kernel, restore_index,
                                   AHB reply registers
   release 1.6, veq-lp       FAIL  20 endpoints, the memory clock gate among them
   mended, every level       PASS  10 datapath clock gates reported

A first change also took the enables of the datapath clock gates from a clean
reset. The gates then opened one edge after the reset fell, so each gated
pipeline stage took one edge without a beat, and the bench failed every run
with a latency of 19 cycles. A gate enable held from the edge after ``rst``
rose to the edge at which it fell passed the stream runs, but the output
changed between beats during a reset in ``core_reset`` and ``rls_limits``,
because the gated context chain then moved at the second reset edge. The
gates keep ``rst``, and the Specification, section 2.2, gives why the
registers without reset behind them are not affected.

Test command
------------

The ``veq1`` and ``veqf`` lanes now end in their routed layout checks, which
fail on a router violation or negative slack that ``signoff/pending`` does not
list, and the ``veq-lp`` lane runs the block bench (``function-lp``) and its
layout checks. The lanes are given in the README.
