.. ----------------------------------------------------------------------------
.. clock_trees.rst  Port-register skew and skew between the levels
.. ----------------------------------------------------------------------------

=================
Run clock-trees-1
=================

The diagnosis below was made on a frozen copy of top-route-6, with a trial
of the balance hook ``flow/mvcc_engine/cts_balance.tcl`` on a scratch copy
of its tree database. The hook then went into the flow after the tree, and
again into the eco stage on the extracted wires; section 7 gives its results
on top-route-8 and on top-route-9, the layout of record.

1 Design and misses
===================

The top clocks its 10,854 registers and four slices from the port ``clk``
(909 ps) at the west edge of the die. The slices stand in a column, and the
top's logic lies in the strip east of them, about 370 um from the port. A
slice's port registers sit 364.0 ps (SS) and 200.4 ps (FF) behind its clock
pin, as the slice's own port-clock check measured them. The misses of
top-route-6 are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Limit
   * - Sign-off port skew, ``clk``
     - 46.3 ps
     - 54.4 ps
     - 56.4 ps
     - 45.45 ps
   * - Own check, skew between the levels (slice 1)
     - 82.0 ps
     - not run
     - 80.2 ps
     - 50 ps

2 How the figures were taken
============================

Each session loads one corner, as sign-off does, reads the top's
constraints in mode ``func`` with propagated clocks, and takes the mean of
the early and late arrival at each clock pin. Port registers are those that
the top's ports reach through logic, with the scan ports left out (637 on
``clk``). A top register faces a slice where it launches into the slice or
captures from it (388 per slice). Its offset is its arrival less the slice
clock pin's arrival and the insertion of section 1. On the routed layout of
top-route-6 with its extracted parasitics, this arithmetic gave 81.1 ps (SS)
and 78.8 ps (FF) at slice 1, against the own check's 82.0 and 80.2, and
46.8 ps (SS) of port skew against sign-off's 46.3. The tree stage is timed
on placement estimates with clock wires on M5, as the flow times it.

3 Cause
=======

3.1 The slice clock pins
------------------------

The tree builder reads the slice view's clock-tree path attributes (its
summary puts the slice pins at the low end, "Latency 228.6 - 681.0 ps"). It
balances the pin by the view's ``max_clock_tree_path``, which is the slice's
latest register with the late derate (428 to 431 ps at SS for the pins'
slew), and not by the port registers' mean of 364 ps. At the tree stage
(SS) slice 1's pin arrives at 240.8 ps late, and 240.8 + 430.8 = 671.6 ps
meets the top port registers' late mean of 669.8 ps. At FF the same sum is
362.1 ps against 368.7 ps. Every slice's port registers therefore sit 35 to
50 ps (SS) before the ungated top registers that face them (routed). At FF
the same registers of slices 0 and 3 sit within 14 ps of them on either
side, since the top's 14 levels with a 370 um trunk and the slice's short
pin path with its own 10-level tree do not scale alike between the
corners.

3.2 The gated branches
----------------------

The registers beside slice 1 that fail are the status table's lookup words
``u_status_table.g_lookup[1]``, behind the gate
``u_status_table.g_lookup[1].u_lookup_gate``. That gate is fed through two
leaves of the main tree, and its 123 registers spread along slice 1's edge
from y = 331 to 478 um. Below the gate stand three levels, and the far
leaves are about 120 um from their driver (a BUFx16f at y = 371.5 um). Slice 2's
lookup words are spread alike. Slices 0 and 3 have compact groups under two
levels. The table below gives the routed arrivals at SS.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers' span (um)
     - Gate output (ps)
     - Leaves (ps)
   * - ``g_lookup[0]``
     - y 492 to 504
     - 513.3
     - 594 to 600
   * - ``g_lookup[1]``
     - y 331 to 478
     - 513.2
     - 644 to 667
   * - ``g_lookup[2]``
     - y 168 to 315
     - 489.8
     - 610 to 645
   * - ``g_lookup[3]``
     - y 137 to 155
     - 510.6
     - 603 to 615

The response port registers of lane 1 (``u_rsp_gather.g_port[1]``) hang
below their gate in the same way: 112 registers from y = 194 to 437 um,
three levels, and their far leaves (y = 200 um) fed from a BUFx12f at
y = 278 um that drives six leaves. At the tree stage they sit at most 18.7 ps
(SS) and 36.3 ps (FF) after the port registers' mean. Routing makes the
long clock wires slower than the estimate, and the far leaf
``clkbuf_leaf_4__12107_`` moved from 638.4 ps to 672.5 ps (SS), so the
group ends 46.8 ps (SS) and 59.7 ps (FF) after the mean. The branch is
mostly wire, so it does not shrink at FF as the cells do. The lanes' port
words, on shorter gated branches, sit 20 to 30 ps (FF) before the mean.

4 Fix
=====

4.1 The hook
------------

``cts_balance.tcl`` runs after the tree and before timing repair. It reads
the constraints again, times every port register, every facing register
and the slice pins at each corner of the session, and adds delay buffers
one at a time:

- ahead of a slice clock pin (BUFx4f), where the top registers are late
  against that slice,
- ahead of the tree cell that clocks the earliest register of a group
  (BUFx2), where registers are early against the group's reference, or
  where a port group is late and its mean must rise.

A step is kept only where the worst offset over all groups and corners, as
a share of its limit, does not grow and the sum above the aim (0.6 of each
limit) shrinks. The added buffers are kept from later repairs, their nets
are clock nets, and the placement is legalised and checked at the end.
The hook needs ``CTS_SLICE_INSERTION = slow 364.0 fast 200.4``, the
figures of section 1 with the session's scene names, and reads
``FLOW_CONSTRAINTS``. The tree builder cannot balance by the port
registers itself: it ignores ``set_clock_latency`` on pins, and
``-no_insertion_delay`` drops the view's insertion altogether.

4.2 A shallower slice tree
--------------------------

The slice's tree has 762 buffers of the BUFx10 family for 8,771 sinks,
leaves of up to 64 pins, a depth of 8 to 10 and 390 to 416 ps at the tree
stage (SS). A tree of six or seven levels of BUFx16f would take an
estimated 100 ps (SS) off the slice's insertion. The top's insertion
(about 630 ps at SS) would not fall with it, since its own trunk sets it,
and the derates on a path between the levels would fall by 5% of 100 ps on
the slice's side, about 5 ps. It is not worth a new slice run for this
alone. The top's trunk and its gated branches are the larger lever.

5 Results
=========

The trial read ``cts.odb`` of top-route-6, which already carries that run's
repair after the tree, in one session with both corners, as the flow's
tree stage has them. It took 71 s on two threads and 98 tries, and a
second trial gave the same figures. The table
gives the worst offsets on placement estimates, from single-corner
sessions on the database before and after. Port skew is the largest
distance from the port registers' mean, and the levels are the worst
offset of a facing register, as in section 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ps)
     - Before SS
     - Before FF
     - After SS
     - After FF
   * - Port skew, ``clk``
     - 45.45
     - 18.7
     - 36.3
     - 19.5
     - 27.8
   * - Port skew, ``axi_clk``
     - 45.45
     - 6.1
     - 5.1
     - 6.1
     - 5.1
   * - Levels, slice 0
     - 50
     - 29.2
     - 26.4
     - 29.2
     - 26.4
   * - Levels, slice 1
     - 50
     - 74.5
     - 69.1
     - 37.8
     - 37.0
   * - Levels, slice 2
     - 50
     - 71.6
     - 59.2
     - 27.7
     - 37.0
   * - Levels, slice 3
     - 50
     - 32.0
     - 21.4
     - 31.9
     - 21.4

The hook added 30 buffers: three at slice 1's clock pin (62.8 ps at SS,
32.2 ps at FF), two at slice 2's (43.9 ps and 22.3 ps), 19 on the leaves of
the lanes' port-word gates and six on main-tree leaves of other port
registers. The detailed placer moved no cell more than 1.8 um, and
``check_placement`` passed. Four of the hook's closing lines::

  cts_balance: after 30 delay buffers on 20 leaves and slice pins in 98 tries, worst 0.76 of the limit
    ports clk                            fast    -18.4 to   +27.8 ps of 45.5, early u_lane0.port_word[30]$_DFF_P_, late u_rsp_gather.g_port[1].port_data[83]$_DFF_P_
    level g_slice[1].u_slice             slow    -37.8 to   +11.7 ps of 50.0, early u_req_xbar.feed_valid[1]$_DFF_P_, late u_status_table.g_lookup[1].word[95]$_DFF_P_
    level g_slice[1].u_slice             fast    -31.6 to   +37.0 ps of 50.0, early u_commit_ingress.watermark_feed[61]$_DFF_P_, late u_status_table.g_lookup[1].word[95]$_DFF_P_

The rest stands at the corner split of section 3.1. Slice 1's lookup words
are 37 ps late at FF while its early launch registers are 38 ps early at
SS, and a delay at the pin moves both ways at once.

6 Unchecked and open
====================

- The hook reads the slice's port-register insertion from the slice's own
  stage reports (``mvcc_slice_insertion.txt``, written with the views), not
  from its timing view.
- A geometric cure for the long gated branches (a copy of each gate by its
  far registers) was not tried. Regions that held each response lane's port
  registers beside their pins were tried in top-route-7 and taken out, since
  that run's failure of equivalence was first suspected there (the cause was
  the scan reorder, closure record section 8).
- TT was not timed by the own check; sign-off's port skew covers SS, TT and
  FF.

7 In the flow
=============

The hook runs in the tree stage's repair hook, before timing repair, and the
eco stage runs it again on the routed, extracted database with every placed
cell locked, then routes the delays it adds. On top-route-8 the tree stage
added 24 delays (worst share 0.85 to 0.65 of its limit) and the eco stage
41 on 35 leaves and slice pins (0.91 to 0.71). The own port-clock check on
top-route-8:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - top-route-6
     - top-route-8
   * - skew between the levels, SS (worst slice)
     - 50 ps
     - 82.0 ps (slice 1)
     - 31.5 ps (slice 1)
   * - skew between the levels, FF (worst slice)
     - 50 ps
     - 80.2 ps (slice 1)
     - 23.0 ps (slice 1)
   * - top port registers against their mean, SS
     - 45.45 ps
     - 46.3 ps (sign-off)
     - -31.3 to +32.5 ps (flow report)
   * - top port registers against their mean, FF
     - 45.45 ps
     - 56.4 ps (sign-off)
     - -18.5 to +24.6 ps (flow report)

top-route-9 differs from top-route-8 only by the eco stage's hold repair in
shift mode. On it, sign-off passes port skew in all three corners, at most
41.0 ps against 45.45 ps (engine-signoff-7), and the own check keeps the
skew between the levels at 31.5 ps (SS) and 23.0 ps (FF).
