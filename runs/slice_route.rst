.. ----------------------------------------------------------------------------
.. slice_route.rst  Congestion fix, clock tree and routing of the slice
.. ----------------------------------------------------------------------------

===============
Run slice-route
===============

1 Congestion
============

The trial placement left 1,105 overflowing global-route edges, 112% at the
worst, in a band of M6 over the middle columns. The rows above and below the
macro columns are the only rows that cross a column, and the placer had
filled them with version select and the ways' wts logic, so the east-west
compare traffic crowded one narrow band. At a density of 0.62 the logic of
ways 0 to 3 and of ways 4 to 7 also formed two clusters at one height, with
about 500 compare nets between them.

Each idea was judged by global routing after placement, with the flow's
stock layer adjustment of 0.25. The table lists the runs.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow (edges)
     - Placed WNS (ps)
   * - trial, density 0.62
     - 1,105
     - -4.7
   * - select and update registers fenced in the east zone
     - 890
     - -2.2
   * - the same fence with their logic cones
     - 93,030
     - -145
   * - density 0.50 without blockages
     - 643
     - 0
   * - soft blockages over the strips, density 0.62
     - 31
     - -44
   * - soft blockages over the strips, density 0.50 (kept)
     - 32
     - 0

Fencing select and update in the east zone, as the floorplan plan asks, cost
185 ps, because the two-cycle forwarding loop then spans about 215 um each
way. They stand in channel 3 instead. After the tree and repair, 31 single
tracks overflow on M6 at macro edges, all with free tracks beside them; wider
channels, a wider macro gap, full-length blockages and layer reserves did not
reach zero. Detailed routing was started with them (ALLOW_OVERFLOW in the
slice settings) and cleared them with no violation. The next RTL change for
this is to reduce the visible-version fields per channel and chain the four
partial results west to east in mvcc_slice_update.

2 Clock tree and routing
========================

The macros' clock pins are taken off the clock net before the tree is built
and hung on the nearest register leaf buffer after it, with clock wires
estimated on M5. The constraints are read again with the tree built, timing
is repaired, and hold is repaired at SS and FF with a 10 ps margin. On the
extracted wires hold fell 3.1 ps short of that margin at 11 endpoints, so a
hook repairs timing once more after detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um^2)
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
   * - placed
     - 30,409
     - 5,290
     - +33.5
     - not computed
   * - clock tree
     - 38,630
     - 6,019
     - +5.1
     - +14.2 / +10.0
   * - global route
     - 41,426
     - 6,283
     - +8.0
     - +16.1 / +10.1
   * - routed and filled
     - 43,731
     - 6,389
     - +30.1
     - +29.9 / +14.4

The router reports 0 violations, and utilization is 53.3%. The routed layout
was drawn in doc/img/mvcc_slice_routed.png, which commit ec9866c replaced
with a picture of a later layout. The port registers' clock arrives between
353.7 and 375.3 ps at SS (mean 364.3 ps) and between 189.2 and 209.4 ps at
FF. The macro clocks arrive 30 to 90 ps after the registers, which cost
about 280 hold buffers; about 12,300 hold buffers stand in all, mostly on
scan links and port inputs.

3 The top against the routed views
==================================

The top was placed again against the abstract and Liberty views of the routed
slice, which carry its extracted clock-to-output (about 500 ps at SS) in
place of the placement estimate. Its worst setup slack fell from +94.7 ps to
+44.5 ps with ideal clocks at the top (29,109 cells).

4 Sign-off checks run
=====================

``signoff run signoff/mvcc_slice.toml --only slack,electrical`` on the routed
layout::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=0.909 setup_slack_ns=0.042665 hold_slack_ns=0.014092

Paths through the macros rest on their typical-only views and are estimates.
DRC, LVS, IR drop, the grid and the rest of the sign-off run were not run
here. The first whole run on this layout is slice-signoff-1
(runs/slice_signoff.rst). The platform's fakeram GDS is empty, so the
slice's GDS has no macro content.
