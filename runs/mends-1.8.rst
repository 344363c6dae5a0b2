.. ---------------------------------------------------------------------------
.. mends-1.8.rst : RLS fault mended in release 1.8
.. ---------------------------------------------------------------------------

Mends of Release 1.8
====================

A fade still destroyed the kernel of a context that adapts with λ < 1. The
fault lay in the RLS recursion that every level shares, so ``veq-lp``,
``veq1`` and ``veqf`` each held it. It is mended once in the specification,
the model and the revision 1 RTL, the revision patches apply unchanged, and
the three macros are laid out anew (run record "Release 1.8").

Windup in a fade
----------------

Release 1.7 held the doubling of S only once a diagonal entry read from the
matrix reached 2\ :sup:`26`, and c then rose to just below 4.0. In a fade
nothing is excited, so P grew by 1/λ in every update and every direction
until then, about 25-fold over its working level at λ = 0.99. The symbols of
a fade are -1, 0 or +1 LSB, y is near zero and the slicer decides an
inner-ring point, so e is about an inner-ring radius and every update moved w
by the grown P·u·e. The main tap went from 1.09 to 2.0 in a fade of 350
updates. When the signal returned, the first updates ran with the grown P on
the decisions of the damaged kernel, and the decision-directed recursion
settled on a wrong kernel, with no γ clamp and no SSAT to show it.

The model tests of Rangeley-VEQ Verification, section Mends of Release 1.8,
drive 32APSK (rings at 0.25, 0.55 and 0.9) through a channel with gain
0.95·(1 - 0.12·a²), AM/PM of 0.15·a² rad, ISI of 0.08 and noise of 0.01 at
λ = 0.99, with 60 updates of signal, the fade and 300 updates of signal. The
error of y against the sent centroid (s12 frac 9) is given as a mean over
the windows named.

.. code-block:: text

   release 1.7 model      before   first 10 after   end     right at the end
   fade of 350            227      6,245            ~17,800  18%
   fade of 354            227      7,954            ~19,000  23%
   fade of 358            227      10,773           ~19,600  27%
   fade of 1,000 *        62       16,439           14,240   41%

   * the fade stream of the release 1.7 test, 100 updates before and 60 after

Mend
----

The sampled symbol is now quiet when its main term has φI² + φQ² below
2\ :sup:`8`, which is \|x\| below 1/32, where the basis unit rounds its power
to 0. Its update forms σ, s, t, γ and e as before, but g is 0, so k is 0, S is
written back as read, the renormalization is off, c keeps the value it had at
the start of the update and w keeps its kernel, which is published as usual.
The update interval, the latency and the schedule do not change. In the RTL
the divider of the RLS datapath takes a dividend of 0 in a quiet update, the
renormalization flag is cleared, and c is written back as read.

.. code-block:: text

   mended model           before   first 10 after   end     right at the end
   fade of 350            227      219              ~118     100%
   fade of 354            227      209              ~115     100%
   fade of 358            227      205              ~121     100%
   fade of 1,000 *        62       62               60       100%

The RLS unit bench gained twelve sampled symbols on either side of the bound,
some with c' at the top of u28 and some with a re-initialization, which give
8 or 9 quiet updates in each of its three seeds. The release 1.7 datapath
fails them on the first quiet update (the matrix words of the context
differ), and the mended one passes. No locked vector case samples a quiet
symbol, so every vector file of revisions 1 to 3, ``rls_limits`` included,
regenerates byte-identical.

A registered quiet flag, taken at the sample edge, moved synthesis of
``veq-lp`` to 12,112.7 um², which put the frozen core of release 1.0 at
63.48% starting utilization and stopped its floorplan stage. Synthesis
of the same RTL under another folder name gave 11,987.0 um², so the
difference was not the logic itself. The flag is now decoded from the
sampled main term's registers, which hold the same value from the sample
edge to the end of the update, and ``veq-lp`` synthesized to 11,822.6 um² and
62.05%.

Not mended
----------

On one ring the unexcited diagonal entries stay at about 2\ :sup:`26`, the
renormalization stays held, c sits at the top of u28 and the engine adapts as
with λ = 1. A model test turns the phase of a one-ring channel by 1 rad and
lowers its gain to 0.8 over 400 updates at λ = 0.95. Every decision stays
right and the gain is followed, but the phase lags and the error peaks at
19,480, against about 560 for an exact RLS at 0.95 on the same stream. The
release 1.7 and the mended models give the same figures. The test stays in
as a strict expected failure, and the item is open in the README.
