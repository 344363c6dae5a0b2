.. ---------------------------------------------------------------------------
.. lanes-1.rst : model, block testbench and synthesis at LANES = 1
.. ---------------------------------------------------------------------------

One Lane: Model, Block Testbench and Synthesis
==============================================

The one-lane size had passed elaboration and the unit benches only. This run
took the committed tree at 6966ac0 through the model, all twelve runs of the
block testbench and synthesis with ``LANES = 1``. Everything passed, and the
synthesized netlist has 48,159 standard cells against 65,323 at ``LANES = 2``.
The RTL was not changed.

Commands
--------

The generator writes the one-lane vector files with ``--lanes 1``, and the
Makefile passes ``LANES=1`` on to synthesis as the top's size parameter. With
neither option set, the two-lane vector files and the two-lane netlist come
out byte-identical to the committed files and the current build.

.. code-block:: text

   python3 tests/cases/generate.py --lanes 1 --out /var/cache/veq-lanes1/lanes1/tests/cases
   make BUILD=/var/cache/veq-lanes1/build synth LANES=1 THREADS=4
   make BUILD=/var/cache/veq-lanes1/build2 synth THREADS=4

The testbench holds ``LANES`` as a local parameter and instantiates ``veq``
with its default, so it cannot be elaborated at one lane as committed, and
the sign-off command's bench takes no parameter either. The runs used a copy
in the build folder in which ``LANES`` is a parameter passed on to ``dut``,
and the copy's top parameter was set to 1. Each run of ``design.json`` was made from the
folder that holds the one-lane vectors, once with the simulator's command of
the four-state recipe in ``tools/tools.mk`` (its seed from the run, 4 threads)
and once with Verilator, as the sign-off command builds the bench.

.. code-block:: text

   verilator --binary --timing -GLANES=1 --top-module veq_tb -j 4 -f files.f
   obj/veq_tb +test=workload +period_ns=0.7407

Model
-----

The model ran every case at one lane while the generator wrote it. The model's
own replay of each written file at one lane gave the same expected beats and no
register mismatch, and the model tests passed (69 tests).

.. code-block:: text

   random_idle       2200 beats  2182 outputs
   contexts_adapt    3232 beats  3214 outputs
   ahb_traffic       3183 beats  3165 outputs
   core_reset        2563 beats  2509 outputs
   workload          2800 beats  2782 outputs
   short_frames      2374 beats  2356 outputs
   discard_followup  3000 beats  2982 outputs
   rls_limits        2400 beats  2382 outputs

Block Testbench
---------------

All twelve runs passed in both simulators, each in a second or less. Every
output beat, the held output between beats and every register read matched
the model. The workload run gives one symbol a cycle, the lane count, and
the same update interval and latency as two lanes.

.. code-block:: text

   test=random_idle                               PASS  2182 outputs checked, 707 AHB accesses (1 ERROR)
   test=random_idle,idle=30,sample_gaps,seed=2    PASS  2182 outputs checked, 719 AHB accesses (1 ERROR)
   test=contexts_adapt,seed=3                     PASS  3214 outputs checked, 219 AHB accesses (1 ERROR)
   test=contexts_adapt,idle=20,sample_gaps,seed=8 PASS  3214 outputs checked, 236 AHB accesses (1 ERROR)
   test=ahb_traffic,seed=4                        PASS  3165 outputs checked, 551 AHB accesses (39 ERROR)
   test=ahb_traffic,idle=10,sample_gaps,seed=11   PASS  3165 outputs checked, 568 AHB accesses (39 ERROR)
   test=core_reset,seed=5                         PASS  2509 outputs checked, 242 AHB accesses (6 ERROR)
   test=core_reset,idle=15,seed=9                 PASS  2509 outputs checked, 242 AHB accesses (6 ERROR)
   test=ahb_reset,case=short_frames,seed=6        PASS  2356 outputs checked, 195 AHB accesses (1 ERROR)
   test=discard_followup,idle=10,seed=12          PASS  2982 outputs checked, 106 AHB accesses (1 ERROR)
   test=rls_limits,seed=13                        PASS  2382 outputs checked, 199 AHB accesses (1 ERROR)
   test=workload                                  PASS  2782 outputs checked, 152 AHB accesses (1 ERROR)
   FIGURE symbols_per_cycle 1.0000
   FIGURE update_interval_cycles 192
   FIGURE latency_cycles 20

The same bench copy at ``-G LANES=2`` passed all twelve runs on the committed
two-lane vectors. It failed at one lane on the two-lane workload vectors, with
2782 errors from the first output on, so the one-lane runs did compare
outputs.

Synthesis
---------

The synthesis tool's figures for the two sizes are compared in the table
below. The cell counts include the SRAM macros, seven at one lane (two
centroid tables, four matrix banks and the kernel memory) and nine at two.
Without them the counts are 48,159 and 65,323, the second equal to the
sign-off figure ``synth_cells``. One lane therefore saves 17,164 cells
(26.3%), close to the 16,000 estimated in the run record "Synthesis: First
Full-Size Runs".

============================== ============ ============ ===========
figure                         LANES = 1    LANES = 2    change
============================== ============ ============ ===========
cells, with macros             48,166       65,332       -17,166
SRAM macros                    7            9            -2
registers                      7,425        9,009        -1,584
standard-cell area (um2)       8,754.3      11,928.8     -26.6%
clock miss, layout estimate    1 ps         21 ps        -20 ps
============================== ============ ============ ===========

The synthesis tool's own proof of the netlist against the design as read
passed at both sizes. At both sizes the worst path runs from the sequencer's
``iss_op`` register into the RLS MAC.

Not Checked
-----------

The one-lane netlist was not proved against the RTL with the equivalence
recipe, which reads the RTL at its default size, and it was not laid out, so
its timing and area after placement are not known. Gate-level simulation, the
coverage and mutation checks and the four-state runs were not made at one
lane.
