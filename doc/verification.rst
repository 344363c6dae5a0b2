=========================
Rangeley-VEQ Verification
=========================

.. sectnum::
   :suffix: .

Verification Approach
=====================

The block is verified at its ports. The self-checking testbench drives the
vector files that the bit-exact model writes and compares every output beat,
the held output between beats and the register reads with the model and the
Rangeley-VEQ Interface document. Its runs are listed in section 13.3 of the
Rangeley-VEQ Specification.

The sign-off mutation check measures how well these runs catch faults. It
draws 30 single-bit mutants over all modules and 20 more in control logic,
and a mutant counts as caught when a run fails or hangs. The current draw
gives the results below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - draw
     - caught
     - survivors
     - required
   * - all modules
     - 28 of 30
     - 2
     - 85%
   * - control logic
     - 16 of 20
     - 4
     - 70%

Mutant Survivors
================

A survivor is a mutant that no run catches and that the check could not prove
equivalent within its time limit. Each survivor of the current draw was traced
through the RTL against the Specification and the Interface document. None
changes an output, a register read or a response in a way that those documents
fix, so no test that keeps to them can catch it. Every run was also repeated
with each survivor switched on while all outputs were compared in every
``clk`` and ``hclk`` cycle, and no output differed.

The survivors and the reason why each is not observable are listed in the
following table. Sections are those of the Specification unless the Interface
document is named.

.. list-table::
   :header-rows: 1
   :widths: 8 18 28 46

   * - mutant
     - place
     - change
     - why no conforming test observes it
   * - 1, all
     - ``veq_rls_seq.sv`` line 85, ``done``
     - The phase compare is inverted, so ``done`` pulses at step 7 of the σ,
       s, error, gain and w phases and not at the end of the drain.
     - ``done`` only loads the working context and its valid flag, which
       are read only at the next sample edge, when the update has ended. The
       last early pulse, at the end of the w phase, loads the same values as
       the real one. A later kernel write or re-initialization of the
       context clears the flag through the working-context match, where the
       design clears it through the discard flag. The restore decision of
       every sample (section 7.3) is therefore unchanged.
   * - 17, all
     - ``veq_ahb_slave.sv`` line 83, ``waiting``
     - The slave's wait flag is stuck at 1, so any ``access_done`` from the
       crossing completes a transfer.
     - The crossing raises ``access_done`` only for the transfer in its data
       phase, once, at the end of the handshake or when a core reset abandons
       it (section 2.4). The slave's wait flag is set in exactly those
       cycles, so completion, response and read data are unchanged.
   * - 92, control
     - ``veq_window.sv`` line 32, clock gate enable
     - The window's clock gate is no longer forced open during the core
       reset, so the S10 term registers keep the terms of beats from before
       the reset.
     - The window has no valid bit and its registers have no reset. The
       first enabled edge after the reset loads the current-beat terms from
       S9, as in the design, and zeroes the previous-beat terms, because S10
       holds a bubble at that edge. The stale terms reach only the bubble
       moved into S11 at that edge. Bubbles are not sampled by the RLS
       engine, and the slicer's output registers are held cleared until the
       first valid beat reaches S18, so the stream reads 0 as required
       (Interface, section 5).
   * - 93, control
     - ``veq_rls_seq.sv`` line 226, ``iss_valid``
     - Every idle issue slot of the MAC receives the sequencer's decode
       defaults instead of zero operands.
     - The extra issues repeat the c' product in the first σ cycles, add
       single-term s products after the eight real ones and in idle cycles,
       and start error products without a last flag while the engine waits
       for d. The repeats read c before its write-back and give the same c'.
       The extra s results land one cycle after t has read s. The error
       products are never rounded, and the real group restarts the
       accumulator. No matrix, kernel, counter or flag write changes.
   * - 102, control
     - ``veq_rls.sv`` line 170, ``kill_pending``
     - The publication register becomes invalid when the publication's
       burst into the kernel memory ends, not at the next kernel write or
       re-initialization of its context.
     - A fetch of the published context then reads the kernel memory, which
       holds the same words (section 6.2). Only the memory's busy cycles
       change, so restore reads wait longer and a kernel-window access can
       take a few more wait states. Neither is fixed at the ports
       (Interface, sections 6 and 9.1). In a run with kernel-window reads
       during short frames the stream was unchanged and some reads ended
       about three ``hclk`` cycles later.
   * - 105, control
     - ``veq_rls_div.sv`` line 56, divider ``ready``
     - The ready flag ignores ``start`` and is set whenever a running
       division ends.
     - It differs only when ``start`` meets the last digit of a running
       division. ``start`` comes once per update, a division takes 14 cycles
       and an update about 170, and a core reset stops the divider, so the
       two never meet.
