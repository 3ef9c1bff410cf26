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

In the second run the top's registers are clocked between 555.8 and
655.2 ps at SS (skew 99.5 ps), and its 805 port registers between 555.8
and 643.3 ps (mean 594.1 ps). About 20,000 of the cells are hold buffers;
hold repair at the clock tree reached its buffer limit (RSZ-0508).

3 Not checked by the flow
=========================

The floorplan should place the slices on a 2.16 um grid, which fits both
the rows and the M4 tracks, so that the move before global routing is not
needed. The table macros have no layout in the platform, so the GDS holds
none. The sign-off run on this layout is recorded in runs/engine_signoff.rst.
