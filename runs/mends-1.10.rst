.. ---------------------------------------------------------------------------
.. mends-1.10.rst : RLS fault mended in release 1.10
.. ---------------------------------------------------------------------------

Mends of Release 1.10
=====================

Release 1.9 held an update while the short average of a context's input
level was below half of the long one. A fade that falls slower than the long
average moves it down with the signal, and noise in place of the signal at
about its level moves neither average, so both still lost the kernel of a
context that adapts with λ < 1. The fault lies in the RLS engine that every
level shares. It is mended once in the specification, the model and the
revision 1 RTL, the revision 2 model patch takes two new context lines, and
the three macros are laid out anew (run record "Release 1.10").

Decisions that can't be trusted
-------------------------------

In a slow fade the decisions on the weak symbols are inner points, and on
noise they are random, yet w moved by k·e towards them in every update that
was not held. Nothing in an update tested whether its decision could be
trusted, and a test of the level against its own history can't tell a slow
fade from the signal. The error of an update against its decision can:
with the kernel that fits the signal, its mean is about a twentieth of the
input level (32APSK, compressing channel), while weak symbols and noise give
a fifth or more.

The model trials of Rangeley-VEQ Verification, section Mends of Release
1.10, drive 32APSK at full scale through the compressing channel at λ =
0.99, with 60 updates of signal, the case and 300 updates of signal. The
figures are the error of y against the sent centroid (s12 frac 9) in the
last 20 updates and the share of right decisions in the last 100.

.. code-block:: text

   case                          release 1.9                release 1.10
   slow fades, 5 cases           25,821-38,711  30-51%      120-129   100%
   noise of 0.3 to 1.0, 7 cases   3,177-19,406  34-96%      114-339   100%
   drift to 0.8, 0.5 rad/400      273-294       100%        279-298   100% (3 seeds)
                         seed 44  311           100%        3,200     94%

Mend
----

Each context keeps an error average E (about 8 times the mean error level
over 8 updates, from e of every update, held or not) and a lock count. The
context locks once 8·E < F for 16 successive updates, and from then on an
update after one with 5·E >= min(F, L/32) is untrusted and held like a
quiet or faded one. L follows only updates that are not held, and its floor
of 32·F applies only before the lock, so L keeps the level that the kernel
fits. A locked context's update is also held while 64·F > 3·L (swelled),
because noise above the signal's level kept E near the bound while L
followed it up, and the returning signal was then faded for good (8,951
with 52% right, noise of 1.0 for 800 updates, seed 43). A kernel write
clears E and the count, since the trust belongs to the kernel it was
formed with. The error word {untrusted, count[4:0], E[12:0]} takes the
spare bytes of row 1, columns 4 to 7, of the context's matrix words, so no
register is added per context, and the update interval, the latency and the
schedule do not change.

Faults found on the way
-----------------------

* The RLS unit bench found that a discarded update formed e from a kernel
  that software wrote one cycle after the sample edge, since the RTL
  restores during the σ phase and the model at the edge (E 1,711 against
  1,026). The kernel-write clear settles it for every later update.
* The first mended netlists took veq-lp to 63.36% and veq1 to 63.08%
  starting utilization (bound 63%), with the latest path of the synthesis
  estimate through the symbol level into L. The symbol level is now
  registered, and veq-lp and veq1 are synthesized for area: 62.96% and
  62.41%.
* The clock tree of veq-lp: clusters of 24 gave register means 20.8 and
  45.5 ps behind release 1.5's on two netlists (bound 10). The tree stage now
  builds clusters of 24, 32, 40 and 48 in trials and keeps the nearest: 48,
  +1.3, -1.1 and -2.3 ps at SS, TT and FF.
* Kept port buffers of veq-lp (release 1.9's electrical failure on
  ``rst_n``) stopped the placement's SLVT cap on a kept cell (ODB-0368); the
  cap now passes over them.
* Two memory drivers of veqf found no tap early enough among the nearest
  four, and landed 17.6 and 19.9 ps late (skew 43.1 ps). The search now
  widens to sixteen taps beyond 5 ps, and the flow's setup went from -4.2 to
  +1.7 ps.
* Two spare registers of veq-lp arrived 5 ps after the latest register
  (30.8 ps of skew at SS). They now join the earliest leaf within 10 um of
  the nearest leaf driver: 25.9 ps.

Not checked
-----------

The rule was chosen from update-level trials of the model's own functions
(68 runs of 17 cases) before the beat-level tests; the figures above are
from the beat-level model. The drift of seed 44 and noise of one to one and a
half times the signal's level remain as listed in the verification notes.
