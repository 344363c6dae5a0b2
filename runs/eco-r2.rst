.. ---------------------------------------------------------------------------
.. eco-r2.rst : revision 2 as an ECO on the routed release 1.0 database
.. ---------------------------------------------------------------------------

ECO r2: Output Saturation Flags on the Release 1.0 Layout
=========================================================

Revision 2 adds the sticky flags OSAT0 and OSAT1 to STATUS and reads version 2
in ID (Rangeley-VEQ Specification, section Output saturation flags). It was
made as a functional ECO on the routed database of release 1.0. The RTL,
model, testbench and vector generator of release 1.0 stay as they are, and
``make eco-r2`` applies the patches of ``eco/r2`` to a copy in ``build/r2``,
synthesizes the patched RTL with the same script and changes the routed
database in two scripted steps: ``tools/eco_patch.tcl`` finds the functional
patch in a scratch session, and ``flow/eco_r2.tcl`` applies it. The figures
below are those of the ECO built in the working tree at commit ``740eb68``;
the whole run is in the release 1.1 record.

Patch
-----

The patched RTL synthesized to 66,469 cells with 9,034 registers, 9 more than
release 1.0. The layout tool's netlist update compared it with the routed
database. It proved 11,580 nets of the new netlist equal to nets of the
database and found 34 register and port inputs with another signal:

.. code-block:: text

   Of 19091 inputs of registers, blocks and output ports 34 get another signal. 19 gates
   of the new netlist come, 1 signals are mended by a few gates, 8 inputs of gates move.
   eco patch: 41 cells, 3 pins moved, 39 nets

The update also reports every register's change of kind, the scan outputs tied
low and the buffers of the database that the new netlist lacks (the clock tree,
repair and hold buffers). The patch leaves these out, because a buffer chain of
the start database carries the same signal and scan is not in the RTL. What
remains is 41 cells (the 9 registers, 30 gates and 2 ties), 3 pins of existing
gates that move to new nets and 39 new nets.

Each lane's two flag registers take one gate each, an OR or NAND of nets that
already carry the S13 saturation compare, so no adder or comparator was copied.
The two ties and the moved pins change the ID constant, and the rest rebuilds
the STATUS read multiplexer of bits 0 to 2 and adds the flags, their clears and
the S13 load qualifier.

Application
-----------

``flow/eco_r2.tcl`` made the new registers as scan flops with SE on
``scan_en``, on the leaf clock nets that the netlist update chose, and
connected the patch. Three gates of the old read multiplexer were left without
loads and were removed (``_087830_``, ``_087831_``, ``_087868_``). Each new cell
was placed at the mean place of the cells on its signal nets and legalized with
every start cell locked. Each new register went into the shortest chain of its
domain after that chain's nearest register. Repair could size the new cells and
buffer the new and rewired nets only, and the other cells and nets were held.
Incremental global routing and detailed routing of the touched nets followed,
and the start's fill was put back under its own names where no new cell stood.

.. code-block:: text

   eco: 41 cells added, 9 of them registers
   eco: 3 dead cells removed
   eco: 106 nets to route again
   timing eco_r2_global_route slow  setup    -24.7 ps   hold     27.5 ps
   timing eco_r2_global_route fast  setup    245.0 ps   hold     -1.5 ps
   eco: 63 new cells after repair, 9 of them registers, 41 before
   eco: 0 router violations
   eco: 201574 fill cells put back, 294 under new cells
   eco: 0 start cells moved, 0 resized
   timing eco_r2       slow  setup     27.7 ps   hold     25.2 ps
   timing eco_r2       fast  setup    253.6 ps   hold     14.3 ps

The frozen check of ``signoff/veq_r2.toml`` counted the changes below against
the release 1.0 DEF, and held ports, pins, pin order, outline, placement and
the clock tree, with the three removed gates and the nine new registers
excepted.

================= ======= ================================
figure            ECO     bound (ECO plan)
================= ======= ================================
cells_added       63      82
cells_removed     3       none
cells_resized     0       none
cells_moved       0       0
nets_rerouted     200     212
================= ======= ================================

Repair added 7 buffers for setup and 13 for hold, sized 13 new cells (6 of them
to SLVT) and rebuilt seven small cones of new cells. Of the 63 cells, 20 are
SLVT. The chains hold 595 or 596 ``clk`` flops each and 101 on ``hclk``.

Paths Through the New Logic
---------------------------

``make eco-paths-r2`` timed the endpoints that revision 2 adds or changes on
both layouts, with the flow's extracted parasitics. Setup is at SS and hold at
FF, in ps.

================================ ========= ========= ========= =========
endpoints                        setup r1  setup r2  hold r1   hold r2
================================ ========= ========= ========= =========
S13 results, lane 0              +47.4     +46.6     +61.4     +61.5
S13 results, lane 1              +68.8     +57.2     +45.2     +44.6
S13 flags (new)                  n/a       +58.9     n/a       +77.5
S13 load qualifier (new)         n/a       +461.5    n/a       +28.9
OSAT clears (new)                n/a       +331.1    n/a       +38.7
OSAT flags (new)                 n/a       +401.5    n/a       +35.3
read data, bits 0 to 2           +95.1     +36.2     +30.1     +30.1
every endpoint                   +27.7     +27.7     +14.3     +14.3
================================ ========= ========= ========= =========

The flag costs lane 1's worst S13 path 11.6 ps, more than the few picoseconds
of the plan, because the compare net that it taps was routed again with its
new branch. Lane 0 lost 0.8 ps. Both stay above the block's worst path.

What Failed
-----------

The first application, without repair, ended at -16.1 ps of setup at SS on the
read path from ``u_ahb_cdc.cmd_addr[5]`` to ``u_ahb_cdc.reply_rdata[2]``. The
two new multiplexer cells on it were LVT at the smallest size, where the cells
of release 1.0 had been sized and partly SLVT, and the STATUS bits take two
more inputs. The plan had counted 95 ps of slack on that path and expected one
gate. Limited repair swapped six new cells to SLVT, sized six up and rebuilt
seven small cones of new cells, and the path ended at +36.2 ps. The scan links
from the new registers to their successors had no hold buffers and were up to
1.5 ps short of hold at FF at global route, and hold repair buffered them.

The first stitching put each new register after the nearest chain register,
which left the chains at 594 to 598 ``clk`` flops, and the floorplan check
failed on the balance rule. Stitching into the shortest chain ended at 595 to
596, with one link of 54 um into chain 0. The floorplan check then also failed
to read the routed DEF of the ECO, since it took the wiring of a net for its
connections; it now stops at the first property.

The ECO stage fails on any router violation or negative slack in the flow's
own timing. A copy of the script without setup repair ended in that error:

.. code-block:: text

   timing eco_r2       slow  setup    -16.0 ps   hold     25.2 ps
   Error: eco: 0 router violations, setup -16.0 ps at SS, hold 14.3 ps at FF

Checks on the ECO Layout
------------------------

On the working-tree build the following ran and passed: the equivalence proof
of the ECO netlist with the patched RTL (EQUIVALENT), the floorplan check (16
rules), the clock check (``clk`` skew 21.5 ps at FF, bound 30), the abstract
check with the release 1.0 abstract on the ECO GDS (8 of 8 rules, 934
reserved tracks open), the scan shift through 16 chains of 9,032 flops, the
four-state runs of the patched RTL and the ECO netlist, and the sign-off
command's layout and timing checks (placement, grid, routing, macros,
electrical, slack, clocks, constrained, sdc, exceptions). The abstract built
from the ECO database is byte-identical to that of release 1.0.

Not run here: the whole sign-off of the ECO database, which the release 1.1
record gives, and the comparison of the ECO database's timing models with
flat timing, which the record "Timing Models Against Flat Timing" gives for
the build of the release run.
