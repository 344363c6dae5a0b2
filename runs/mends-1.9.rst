.. ---------------------------------------------------------------------------
.. mends-1.9.rst : RLS fault mended in release 1.9
.. ---------------------------------------------------------------------------

Mends of Release 1.9
====================

Release 1.8 held an update whose sampled symbol is quiet (\|x\| below 1/32),
and a fade to ±1 LSB recovered. A fade that left the symbols a little above
that bound still lost the kernel of a context that adapts with λ < 1, with
no flag and no clamp. The fault lies in the RLS engine that every level
shares, so ``veq-lp``, ``veq1`` and ``veqf`` each held it. It is mended once
in the specification, the model and the revision 1 RTL, the revision
patches apply with one context line changed, and the three macros are laid
out anew (run record "Release 1.9").

Decisions on a weak signal
--------------------------

The slicer's thresholds are those of the full signal, so it decides every
weak symbol of a fade as an inner-ring point, and e is about an inner-ring
radius. Such a decision carries no information, yet w moved by P·u·e in
every update. The cubic terms scale with \|x\|³ and are hardly excited, so P
also grew in their directions. When the signal returned, the kernel
saturated y, most decisions were wrong, and the decision-directed recursion
settled on a wrong kernel. A bound that only moves the quiet level leaves
the same failure just above it, so the mend detects the fade itself.

The model tests of Rangeley-VEQ Verification, section Mends of Release 1.9,
drive 32APSK (rings at 0.25, 0.55 and 0.9) through the channel of release
1.8 (gain 0.95·(1 - 0.12·a²), AM/PM of 0.15·a² rad, ISI of 0.08 and noise of
0.01) at λ = 0.99, with 60 updates of signal, the fade and 300 updates of
signal. A fade is the signal scaled by 0.06 to 0.18 after the channel, with
the noise unchanged, or noise alone of 0.04 to 0.065 in each component. The
error of y against the sent centroid (s12 frac 9) is the mean over 10
updates. The figures come from the committed tests on the model of release
1.8 and on the mended model.

.. code-block:: text

   fades of 320 and 400 updates   release 1.8 model              mended model
                                  after the fade   right (end)   first 10   end    right
   scaled by 0.06                 17,663-34,005    24-29%        186-187    113-115  100%
   scaled by 0.1                  20,833-27,578    23-29%        191-193    113-115  100%
   scaled by 0.15                 10,075-22,724    31-34%        192-194    113-115  100%
   scaled by 0.18                  6,318-10,471    53-58%        192-193    114-115  100%
   noise of 0.04                  16,577-34,674    22-24%        187-190    114-121  100%
   noise of 0.05                  16,069-29,523    24-27%        188-195    115-121  100%
   noise of 0.065                  9,855-19,321    33-45%        186-198    114-121  100%
   350 updates, scaled by 0.1 *   22,292-30,531    25%           269        118      100%
   350 updates, scaled by 0.15 *  13,516-25,353    28%           272        118      100%

   * the stream of the release 1.8 fade test, seed 41; the others seed 43

The error before the fade was 202 (227 for seed 41) in every case, and no
run clamped γ or saturated S.

Mend
----

Each context keeps two averages of the level of its sampled symbols, a =
max + min/2 of the input symbol's \|I\| and \|Q\| (limited to 1023, which
no input reaches). F takes F - floor(F/8) + a and is about 8 times the
mean over 8 updates. L takes max(L - floor(L/256) + a, 32·F) and is about
256 times the mean over 256 updates, never below the short average, so it
is set within a few updates of a re-initialization. An update is faded when
64·F < L, and it stays faded until 128·F >= 3·L, that is from half to three
quarters of the long average. A faded update is held like a quiet one: g is
0, S is written back as read, c and w keep their values and the
renormalization is off. L is frozen while updates are held, so a fade is
held however long it lasts, and adaptation resumes within about eight
updates of the signal's return.

The averages take the 32 bits of spare bytes in row 0, columns 4 to 7, of
the context's matrix words, which were 0, as the level word {faded,
L[17:0], F[12:0]}. The σ phase reads it, F is updated in the next cycle and
faded and L in the one after, and the S phase writes it back, so no
register is added per context and a re-initialized context reads it as 0.
The update interval, the latency and the schedule do not change.

The first version of the rule took L over 64 updates. L then fell towards a
step's new level while F was still on its way down, and a model rule test
found that a step to 0.4 of the level was never faded. A step to r of the
level is faded only if (1 - r)(p\ :sup:`n` - 2q\ :sup:`n`) > r for some n,
with p and q the decay of L and F per update. For p = 63/64 that needs r <
0.38, for p = 255/256 r < 0.46. Model trials with the release 1.8 stream and
steps of 0.35 to 0.55 for 320 and 400 updates (60 updates of signal before)
gave, with L over 256 updates, the following errors in the first 10 updates
after the step.

.. code-block:: text

   step to       0.35   0.4    0.45   0.5    0.55
   held          yes    yes    yes    no     no
   first 10      174-   180-   257-   628    3,137-
                 176    184    264           11,298
   right (end)   100%   100%   100%   100%   100%

A fall of at most 1.5 dB in 100 updates moves L with it and holds nothing.

Tests and vectors
-----------------

The model tests above fail on the model of release 1.8 and pass on the
mended one. Model rule tests cover the symbol level and its limit, both
thresholds, L frozen in a fade, a quiet symbol leaving L, a step to 0.55
and a slow fall that hold nothing, the level word in the spare bytes and
a faded update that holds S, c and w.

The RLS unit bench checks the level word through the spare bytes, and
directed sampled symbols meet both thresholds within one step of F from
either side, the level limit, L at the top of u18, quiet symbols, a kernel
write and a re-initialization in a fade, a decline and a step to 0.55 that
hold nothing. Seeds 1 to 3 pass (329,305, 392,693 and 299,670 checks). The
release 1.8 datapath fails 5,871 to 7,754 checks, the first version of the
rule 4,474 to 6,896, and five planted faults 1,377 to 9,585.

No locked case samples a faded or quiet symbol, so every vector file of
revisions 1 to 3, ``rls_limits`` included, regenerates byte-identical. The
block bench therefore gained the case ``fade_hold`` (one context of 32APSK,
20 updates of signal, 12 scaled by 0.1, 3 of ±1 LSB, 2 of noise, 15 of
signal), which holds 17 of its 52 updates. It runs after ``contexts_adapt``
at every level, because the sign-off bench takes at most 12 runs, and it
fails on the release 1.8 datapath with 3,255 output errors. Without it a
mutant of the symbol level survived the bench of ``veq-lp``.

Not mended
----------

A step that leaves more than 0.46 of the level is followed, not held. With
60 updates of signal before it, every such step of the trials recovered.
With only 15 updates of signal after a re-initialization, before the
kernel had settled, a step to 0.5 or 0.55 for 400 updates lost the kernel
in a model trial (60% of the decisions right at the end), as it does in
release 1.8. A fall faster than about 1.5 dB in 100 updates that stops
above half of the level is followed as well. The one-ring lag of a phase
drift at λ = 0.95 (run record "Mends of Release 1.8") is unchanged.
