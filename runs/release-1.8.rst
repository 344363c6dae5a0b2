.. ---------------------------------------------------------------------------
.. release-1.8.rst : release run of release 1.8
.. ---------------------------------------------------------------------------

Release 1.8
===========

Release 1.8 lays out the three macros that the SoC takes, ``veq-lp``, ``veq1``
and ``veqf``, anew from sources whose RLS engine holds an update of a quiet
symbol (run record "Mends of Release 1.8"). Their functions, registers, IDs
and pins are those of release 1.7 but for that hold. Laying the mended
netlist out brought two layout faults to light, which are mended in the flow
and described below. The older levels are not rebuilt, and their stages run
at ``8d4f83e`` (tag ``v1.6``).

The rows of the three macros in ``runs/signoff.csv`` were written by record
runs of the figure checks on the layouts of commit ``064288e`` (commit
``bbe5cda``). The release run then built every layout from a clean clone of
``7b7751d``, tagged ``v1.8``, with an empty build folder beside the project's
lock folder and no home folder, and ran the whole sign-off of the three
configurations in release mode, each with its own checks.

.. code-block:: text

   make -j3 THREADS=8 all
   make THREADS=8 signoff SIGNOFF_FLAGS=--release

The layouts took 5 minutes and ``make signoff`` 92
minutes (21:19 to 22:56 UTC on 25 December 2026).

veq-lp clock tree
-----------------

The first layout of the mended ``veq-lp`` netlist failed its clock check
twice.

.. code-block:: text

   FAIL  skew clk slow                  32.7 ps (bound 30, registers alone 32.7)
         u_rls.u_datapath.t_value[15]$_DFFE_PP_/CLK to u_coeff.g_staged[4].value[23]$_SDFF_PP0_/CLK
   FAIL  register mean clk slow        214.0 ps, reference  226.7 ps, -12.6 ps (bound 10)
   FAIL  register mean clk typical     159.1 ps, reference  170.0 ps, -10.9 ps (bound 10)

Clusters of 24 sinks within 40 um had given the tree five to seven levels
(release 1.7: five to six) and 215.1 to 241.2 ps of latency before routing,
so the shallow branches came early and pulled the mean down. A limit of
10 ps on the tree's skew, with and without a limit on skew on purpose, left
the tree unchanged, because the tree builder reported that no limit below
about 47 ps leaves it room. Smaller clusters add a level where the branches
were shallow. Three settings were built to the routed clock check.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - sink clusters
     - levels, latency before routing
     - skew at SS, TT, FF
     - register mean at SS from release 1.5
   * - 24 sinks, 40 um (release 1.7)
     - 5 to 7, 215.1 to 241.2 ps
     - 32.7, 27.0, 26.6 ps
     - -12.6 ps
   * - 20 sinks, 40 um
     - 6 to 7, 239.7 to 252.8 ps
     - 27.4, 26.8, 28.5 ps
     - +7.8 ps
   * - 24 sinks, 30 um (kept)
     - 6 to 8, 231.4 to 250.8 ps
     - 22.9, 20.7, 20.4 ps
     - -0.2 ps
   * - 16 sinks, 30 um
     - 6, 240.2 to 260.3 ps
     - 32.0, 31.0, 30.4 ps
     - +19.0 ps

``flow/settings_lp.tcl`` now takes clusters of at most 30 um. The flow's routed
setup slack at SS fell from +19.7 to +15.1 ps, and hold at FF from +18.1 to
+17.1 ps. ``veq1`` and ``veqf`` keep their settings.

Port notches
------------

The abstract check of ``veqf`` then failed on the layout cover.

.. code-block:: text

   FAIL  layout cover: 1 problem(s)
         M4: 1 shape(s) under no pin or obstruction, within (180.816, 70.080) to (180.851, 70.104) um

The abstract cuts a notch into its M4 obstruction at each pin, one wide-metal
spacing (72 nm) beside it and as deep as the pins (84 nm), so that the SoC
router can enter the pin. The router had run an M4 wire of
``m_axis_tdata[12]`` on the track 48 nm below the pin of
``m_axis_tdata[13]``, to within 49 nm of the east edge, where it turned up to
M5. That metal lay in the notch, hidden from the SoC. The route stage now
obstructs both sides of each signal pin's notch on the pin's layer while
routing, and releases the guards afterwards. Guards that abutted the pins
left 1,422 (``veq-lp``), 1,122 (``veq1``) and 1,422 (``veqf``) router
violations of the pins against the guards, at the end-of-line keep-out and
as shorts. Guards that start two minimum spacings off the pin leave no room
for a wire between pin and guard, and every level routes with no violation.
The abstract check then passes on all three macros, and the record runs gave
the same slack and power as on the layouts without the guard.

Layouts
-------

The clean build gave the routed DEFs below, equal to those of the record
runs. Every later release must rebuild them unchanged.

.. code-block:: text

   veq1     7fe9240d2f2903ba24bbe9cc7882ff961ed88260641d5d5b73a4525627377e46
   veqf     641a96ca54872e217a5fa0e1b7ed157c854a93c082bcac3689c21df38d637102
   veq-lp   4f342bb6d629088732ac98379ae58d820f79f22160dfd647a22c1a4e49aa3e1f

The flow's own timing before sign-off is listed below, with the starting
utilization of the frozen cores (target 62% within one point).

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - level
     - utilization
     - setup at SS (ps)
     - hold at FF (ps)
     - router violations
   * - ``veq1``
     - 61.71%
     - +19.5
     - +18.2
     - 0
   * - ``veqf``
     - 62.63%
     - +12.8
     - +18.1
     - 0
   * - ``veq-lp``
     - 62.05%
     - +15.1
     - +17.1
     - 0

make signoff
------------

.. code-block:: text

   SIGNOFF PASS veq1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS veq-lp: 31 passed; not applicable: antenna, rebuilt, levels
   make exit 0

Each report gives ``"release": true`` and nothing not run, ``signoff/pending``
is empty, and every own check passed, its planted cases failing as they must.
The main figures are listed below (setup at SS and hold at FF as the least
over both modes, power at the workload at TT on typical-only SRAM views, so
an estimate).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``veq1``
     - ``veqf``
     - ``veq-lp``
   * - setup at SS
     - +25.0 ps
     - +16.5 ps
     - +18.5 ps
   * - hold at FF
     - +17.3 ps
     - +15.9 ps
     - +14.5 ps
   * - power
     - 78.07 mW
     - 103.69 mW
     - 56.77 mW
   * - static IR drop
     - 1.42%
     - 1.39%
     - 1.06%
   * - cells, synthesized and placed
     - 48,199 and 57,396
     - 69,363 and 82,814
     - 64,771 and 77,647
   * - mutants, all and control
     - 30 of 30 and 18 of 20
     - 29 of 30 and 18 of 20
     - 26 of 30 and 15 of 20
   * - rtl check, points on random cycles
     - 449 of 23,135
     - 817 of 28,009
     - 568 of 28,120
   * - clock skew ``clk`` at SS, TT, FF
     - 16.2, 19.2, 21.0 ps
     - 18.5, 15.7, 17.6 ps
     - 22.9, 20.7, 20.4 ps

The register means of ``veq-lp`` lie -2.8 to -0.2 ps (``clk``) and +2.2 to
+3.5 ps (``hclk``) from those of release 1.5 (bound 10 ps), against +0.6 to
+4.6 ps and +4.0 to +6.8 ps in release 1.7. Each own check's lines are in the run's log (not
kept).

Not run
-------

The test command was rehearsed twice on clean clones with no home folder:
on ``cfde054``, before the route guard, in 36 minutes beside the record runs,
and on ``7b7751d`` after the release run, in 27 minutes with no other job
(lanes ``veq-lp`` 1,162 s, ``veqf`` 1,254 s, ``veq1`` 1,311 s, benches
1,632 s). All four lanes passed both times. The timing models of ``veq1``
and ``veqf`` are not in their own check lists, and were not run.
