.. ----------------------------------------------------------------------------
.. top_route.rst  Clock tree and routing of the top level
.. ----------------------------------------------------------------------------

=============
Run top-route
=============

1 Blockers and fixes
====================

Three faults stopped the top before it routed. The slices stand on row
boundaries, so their M4 pins lay up to 30 nm off the top's M4 tracks and the
detailed router found no access to 1,588 pins (DRT-0073). A hook before
global routing moves slices 0 and 2 by +18 nm and slices 1 and 3 by -6 nm
and builds the grid again. Setup repair at global routing removed the input
buffers behind cmt_data[44], cmt_data[45] and cmt_data[48], which the
sign-off electrical check requires, so the single buffer behind each input
is kept. Global routing first left 27 overflowing edges; routing the
repaired netlist once more after it left 8, all single tracks in front of
table copy A's lower M4 pins with free tracks beside them, and the detailed
router cleared them.

The table macros' clock pins come off the net before the tree is built and
hang on ungated register leaves after it. The slices stay on the tree, which
balances them by the insertion delay in their views.

2 Figures
=========

The top was routed twice. The first run used the views of the slice before
its clock fix, the second the views of the signed-off slice. The table
gives the flow's own figures at SS and FF on extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - Router violations
   * - top-route-1 (earlier slice views)
     - 54,440
     - +2.3
     - +24.7 / +11.3
     - 8
     - 0
   * - top-route-2 (signed-off slice views)
     - 56,823
     - +23.3
     - +28.5 / +10.4
     - 8
     - 0
   * - top-route-3 (bump grid, tree with -max_skew 40 and a sink slew aim)
     - 57,204
     - +10.6
     - +29.3 / +11.6
     - 3
     - 0
   * - top-route-4 (bump grid, sink slew aim alone)
     - 53,894
     - -14.8
     - +11.4 / +10.6
     - 4
     - 0
   * - top-route-5 (bump grid, stock tree)
     - 54,741
     - +15.5
     - +35.8 / +10.7
     - 9
     - 0
   * - top-route-6 (M8 and M9 at 2.0 um every 6 um, stock tree)
     - 55,556
     - +6.3
     - +15.8 / +10.3
     - 1
     - 0

In the second run the top's registers are clocked between 555.8 and
655.2 ps at SS (skew 99.5 ps), and its 805 port registers between 555.8
and 643.3 ps (mean 594.1 ps). About 20,000 of the cells are hold buffers;
hold repair at the clock tree reached its buffer limit (RSZ-0508).

3 Grid, input buffer and tree, runs 3 to 5
==========================================

The first sign-off run of the top failed on IR drop, two clock pins' slew
and one input without a buffer. Runs 3 to 5 carry the fixes. The M8 and M9
straps went from 1.6 um every 25 um to 1.6 um every 8 um for each net, so
that each 16 um bump pad covers two straps of its net, and the sources are
the planned micro-bump array (flow/mvcc_engine/bumps.py). The input
cmt_data[2] had lost its buffer to repair before the tree, where nothing
kept it yet; the hook before the tree now inserts a buffer on any driven
input that has none and keeps it (log: "1 added ({cmt_data[2]})").

The two slow clock pins of top-route-2 hang on a BUFx12f leaf whose 11
sinks span 51 um (344.8 to 396.1 um in y), so the leaf's wire is long. Run 3
bounded the tree's skew at 40 ps and aimed the sinks' slew at 55 ps at SS.
The tree could not keep the bound (CTS-0911: 106 ps kept back for later
growth), the registers' skew fell from 99.5 to 71.7 ps, their mean
latency rose by 145 ps, and setup fell to +10.6 ps. Hold buffers did not
fall (23,039), so skew is not what drives them (section 4). Run 4 kept the
slew aim alone: the response port registers were then clocked up to 117 ps
after the port reference and setup missed by 14.8 ps at rsp0_data[22].
Run 5 returned to the stock tree with the new grid and the input buffer,
and is the layout of sign-off runs engine-signoff-2 and -3. Run 6 widened
the M8 and M9 straps to the layers' largest width (2.0 um) at 6 um for
each net, which took the drop from 4.29% to 2.82% (runs/engine_signoff.rst).
The new grid moved placement a little: setup came out at +6.3 ps and the
top's registers at a skew of 94.7 ps at SS; it is the layout of
engine-signoff-4.

4 Hold buffers
==============

About 23,000 of the top's cells are hold buffers (22,058 in top-route-6),
and in top-route-2 7,200 of their chains ended on scan inputs of the gather
buffers, lane stores and status table. A sampled path after routing,
u_rsp_gather slice 2 lane 1 count[2] to the scan input of entry 3 of lane 0,
keeps 57.9 ps of hold slack at FF behind three hold buffers, where it needed
none: without them it would still have about 17 ps. The repair after the
tree sees more hold than the routed layout shows, and the same two-corner
session at the final stage gives the same 57.9 ps, so the cause lies in the
state at the tree stage (estimated wires and the clock behind each entry's
gate). It was not found in this pass. A later diagnosis found it not in the
tree stage's estimate but in the scan links between gated clock branches and
in the padding of three repairs in turn (runs/hold_repair.rst). The buffers
cost area and power, and in engine-signoff-4 also setup on one input path
(runs/engine_signoff.rst, section 5). The top stays under its cell ceiling.

5 Not checked by the flow
=========================

The floorplan should place the slices on a 2.16 um grid, which fits both the
rows and the M4 tracks, so that the move before global routing is not
needed. It has done so since commit 4f23da8, and the move is gone
(runs/closure.rst, section 1). The table macros have no layout in the
platform, so the GDS holds none. The sign-off runs on these layouts are
recorded in runs/engine_signoff.rst.
