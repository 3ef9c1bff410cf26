.. ----------------------------------------------------------------------------
.. trial_placement.rst  First synthesis and placement of both levels
.. ----------------------------------------------------------------------------

==================================
Run trial: synthesis and placement
==================================

1 What was run
==============

Both levels were synthesized at full size from the RTL of commit f7228db,
with WAYS = 8, at the slow corner, and taken through floorplan, scan swap,
global placement with scan stitching, timing-driven repair and detailed
placement by ``make -f flow/flow.mk DESIGN=<level> place`` at six threads for
the slice and four for the top. The top placed against the slice views that
``flow/views.mk`` wrote from the placed slice, with parasitics estimated from
placement. Early sign-off ran on both placed DEFs. Clock trees, routing and
hold repair were not run.

2 Cell counts and WAYS
======================

The first synthesis gave the counts below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Estimate in the plan
   * - mvcc_slice
     - 23,733 (16 macros)
     - 8,771
     - 65,000
   * - mvcc_engine, slices as black boxes
     - 23,809
     - 10,854
     - 35,000

The slice is far below its estimate at the largest WAYS, so WAYS stays 8 and
the specification's planned size was corrected (section 7). No logic was
added.

3 Placement
===========

The placed figures at SS are listed below, from the flow's report of each
saved stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um^2)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Early sign-off
   * - mvcc_slice
     - 29,943
     - 5,246.5
     - 51.1%
     - -4.7
     - -12.2
     - SIGNOFF PARTIAL
   * - mvcc_engine
     - 28,849
     - 5,738.2
     - 72.1% (slices counted as macros)
     - +94.7
     - 0
     - SIGNOFF PARTIAL

Both are within the trial's bound of -45 ps. The slice's worst path is its
critical loop, from a row register of way 6 through the forwarding select and
the all-pairs wts compare into the pick of V::

  g_way[6].u_bank.row_q[56]  SDFHx1 CLK->QN           98.0
  _26004_ OA222x2, rebuffer INVx4, INVx4, INVx2      152.9
  _33047_ ... _33132_  AO331/OA331 chain (14 cells)   545.9
  u_select.visible_q[4]  D                            817.2 arrival

Synthesis built the 40-bit compare as a ripple chain of 14 AO331 and OA331
cells, which takes 500 ps of the cycle. A compare written as a tree, or each
forwarding source compared before the select, would recover about 150 ps and
is the first change to make if routing costs more than the margin.

The top met timing with 95 ps to spare. In earlier floorplans of the same
netlist it did not, and those paths show where its margin is thin: the core
reset synchronizer drives about 10,800 synchronous-reset gates in one cycle
(-830 ps with the synchronizer in the north-east corner), the lane head
reload behind the crossbar's round-robin grant (-254 ps with the lanes apart),
and the 40-bit watermark compare (-147 ps before repair). The final floorplan
centres the reset synchronizer and puts both lanes beside the middle channel.

4 Congestion
============

A global-route probe of the placed slice with the flow's layer adjustment of
0.25 left 1,105 overflowing tracks, mostly on M6, at 112% near (165, 39) um.
About 2,000 nets cross the lower half of the slice from east to west, mostly
the eight ways' V-field and wts buses converging on version select and
update, which the placer put at the bottom centre instead of in the east
zone. The slice's routing run addresses this in its floorplan.

5 Not checked
=============

Clock trees, hold, routing, DRC, IR drop, the shift mode's timing and the
scan shift simulation were not run here. The top's slice views rest on
estimated parasitics of the placed slice, and the macros' timing on their
typical-only views with the 10% derate, so every figure above is an estimate.
