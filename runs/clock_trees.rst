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

8 Release 1.2's top by timing role (run clock-trees-2)
=======================================================

Release 1.2's routed base top (top-route-10, the layout of commit e290589)
was read by ``checks/clock_roles.tcl`` (``make -f checks/routed_checks.mk
clock-roles``) at SS and at FF, on the flow's extraction of the final
database with the slices' timing views. The script finds each group by
query: the top registers whose outputs reach a slice's inputs (launch) or
that a slice's outputs reach (capture), the registers on each port
interface's paths, the registers behind each lookup-word gate of the status
table, and the response gather and request hash by their instance names.
An arrival is the mean of a register's early and late clock arrival.

8.1 Groups and arrivals
-----------------------

The groups of release 1.2's top are listed below, with the lowest, mean and
highest arrival in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - SS low / mean / high
     - FF low / mean / high
     - Delays ahead
     - Gates ahead
   * - slice 0 launch, capture
     - 221, 167
     - 568.7 / 604.4 / 607.6, 567.5 / 578.0 / 609.1
     - 325.0 / 330.6 / 342.2, 331.0 / 341.2 / 345.6
     - 0, 1 register with 1
     - feed gate 0, lookup gate 0
   * - slice 1 launch, capture
     - 221, 167
     - 589.3 / 616.7 / 621.0, 573.4 / 604.0 / 614.8
     - 326.1 / 332.4 / 346.1, 331.0 / 355.4 / 364.8
     - 4 and 42 registers with 1
     - feed gate 1, lookup gate 1
   * - slice 2 launch, capture
     - 221, 167
     - 591.2 / 604.7 / 611.2, 593.4 / 615.9 / 625.4
     - 335.1 / 343.5 / 351.0, 341.6 / 365.3 / 376.5
     - 2 and 1 registers with 1
     - feed gate 2, lookup gate 2
   * - slice 3 launch, capture
     - 221, 167
     - 584.8 / 588.0 / 600.1, 594.6 / 598.8 / 602.2
     - 331.0 / 334.7 / 348.2, 335.5 / 349.7 / 352.1
     - none
     - feed gate 3, lookup gate 3
   * - ports axi
     - 120
     - 554.3 / 564.5 / 569.1
     - 331.0 / 338.5 / 342.6
     - none
     - divider gate
   * - ports cmt
     - 55
     - 600.2 / 605.4 / 613.7
     - 343.6 / 350.6 / 356.2
     - 15 registers with 1
     - none
   * - ports req0, req1
     - 178, 178
     - 610.1 / 621.6 / 623.3, 602.8 / 617.0 / 620.2
     - 331.9 / 351.6 / 352.7, 335.8 / 344.2 / 346.2
     - 177 and 176 registers with 1
     - lane port gates
   * - ports rsp0, rsp1
     - 113, 113
     - 616.0 / 628.2 / 633.0, 614.0 / 632.2 / 647.2
     - 360.8 / 368.1 / 375.3, 348.4 / 366.0 / 377.6
     - 1 register with 2 in each
     - response port gates
   * - lookup words, gates 0 to 3
     - 123 each
     - 577.0 to 625.4
     - 339.5 to 376.5
     - none
     - own gate
   * - response gather
     - 3,878
     - 567.0 / 625.9 / 682.9
     - 333.8 / 367.1 / 408.9
     - 4 with 1, 15 with 2
     - 34 gates
   * - request hash
     - 354
     - 591.3 / 595.0 / 618.5
     - 332.8 / 336.9 / 340.7
     - none
     - hash gates
   * - every other register
     - 4,549
     - 554.3 / 600.7 / 647.4
     - 324.8 / 343.8 / 382.5
     - 81 with 1, 1 with 2
     - 32 gates

The slices' clock pins arrive at 212.5 to 282.0 ps (SS), and each slice's
port registers sit about 352 ps behind its pin.

8.2 Where the spread comes from
-------------------------------

The tree stage left the registers 34.6 ps apart at SS (587.8 to 622.4 ps) on
the placement estimate; the routed layout put them 128.6 ps apart (554.3 to
682.9 ps), and 84.1 ps at FF. The growth is in the gated branches. The top
gates almost every register group (78 gates, 511 of the 618 leaf buffers sit
below a gate), and a gate's registers spread along a strip for up to 230 um,
so the tree builder carried the clock over that distance below the gate.
The delay of each clock net, estimated at the tree stage and extracted after
routing, compares as follows.

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Nets
     - Mean length
     - Extracted / estimated wire delay
   * - ungated, leaf
     - 107
     - 21 um
     - 0.92
   * - ungated, above the leaves
     - 96
     - 38 um
     - 0.99
   * - gated, leaf
     - 511
     - 54 um
     - 1.00
   * - gated, above the leaves
     - 178
     - 106 um
     - 1.45

The worst net, the root of the gate of gather entry (slice 1, lane 0,
entry 2), is 228 um long, estimated at 8.2 ps and extracted at 36.2 ps: the
router laid it as a staircase of short M6 and M7 pieces. That gate's 112
registers are the latest of the top (671 to 683 ps). The global route's
estimate of the same database ranks the registers the same way (correlation
0.84) but overstates their spread (133 ps, slope 0.57), so it cannot stand
in for the extraction.

8.3 Worst paths between the groups
----------------------------------

Each register takes one role for the paths (slice-facing, port, lookup
word, gather, hash, other, in that order). The worst setup paths at SS and
hold paths at FF between the roles are listed below, with the late launch
and early capture arrival for setup and the reverse for hold.

.. list-table::
   :header-rows: 1

   * - Check
     - Launch role, register
     - Capture role, register
     - Slack
     - Launch / capture arrival
   * - setup SS
     - gather, ``g_slice[1].g_lane[1].count[0]``
     - port rsp1, ``port_data[89]``
     - 7.8 ps
     - 664.0 / 590.7 ps
   * - setup SS
     - other, status pipe ``stage2_word_q[18]``
     - port rsp0, ``port_data[7]``
     - 21.0 ps
     - 687.8 / 582.8 ps
   * - setup SS
     - other, status pipe ``stage2_word_q[18]``
     - gather, an entry of slice 1
     - 24.2 ps
     - 687.8 / 576.1 ps
   * - setup SS
     - port rsp1, ``rsp_valid[1]``
     - output port ``rsp1_valid``
     - 31.1 ps
     - 663.7 / -
   * - setup SS
     - slice 1 capture, ``lookup_valid[1]``
     - other, status pipe
     - 36.5 ps
     - 634.8 / 555.6 ps
   * - hold FF
     - port axi, ``write_error``
     - port axi, ``axi_wready`` (scan input)
     - 10.1 ps
     - 305.4 / 359.8 ps
   * - hold FF
     - gather, entry 2 of slice 2 lane 0
     - gather, entry 3 (scan input)
     - 10.2 ps
     - 338.9 / 404.5 ps
   * - hold FF
     - gather, entry of slice 3 lane 1
     - port rsp0, ``port_data[51]`` (scan input)
     - 10.3 ps
     - 336.6 / 392.0 ps

Every hold path between the groups sits at the flow's 10 ps margin, so hold
is bought with buffers wherever the late gated branches capture.

8.4 The worst setup path
------------------------

The gather counter ``g_slice[1].g_lane[1].count[0]`` hangs on leaf
``clkbuf_leaf_53_clk``, which also clocks the port registers
``rsp_valid[0]`` and ``rsp_valid[1]`` and 13 other gather pointers. After
routing, the response data port registers behind their gates came up to
39 ps after the mean of the core clock's port registers, and the eco stage's
balance moved the mean by delaying the leaves of the earliest port
registers. ``rsp_valid`` was among them, so two delays went ahead of leaf
53, and every register on it, the counter included, moved 54 ps later. The
counter launches into ``port_data[89]``, which hangs on its port gate's
branch at 590.7 ps. The delay was right for ``rsp_valid`` and wrong for the
counter, and nothing in the structure kept the two apart.

9 Release 1.3: the clock structure designed from the data flow
=============================================================

The structure of the specification's section 8.1 was reached in nine trial
runs of the base top, each laid out again from its placement (which stays
release 1.2's, byte for byte) through the eco stage. Each change follows
from what the run before it showed. The flow's figures are its own report
of the final database at SS (setup, register spread) and FF (spread); the
sign-off figures are ``signoff run signoff/mvcc_engine.toml --only
slack,clocks`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - What it showed
   * - top-clock-1
     - Clock gates copied into the regions of their registers (69 gates,
       199 copies); leaves with registers of several roles split
     - The gather's spread fell from 116 to 55 ps. A BUFx5 at level 12
       drove ten leaves with a 102 ps edge, so lane 0's store counters and
       ``req0_credit`` came 30 ps late, and sign-off's port skew failed at
       ``req0_credit`` (53.6 ps against 45.45 ps). The own check's skew
       between the levels failed at slice 0 (+58.5 ps), where a delay of
       the tree stage had become late after routing.
   * - top-clock-2
     - Spread budget of the core clock's registers in the balance; a late
       register's own delay may be taken out
     - The eco stage used all 200 steps and believed a spread of 71 ps; the
       extraction read 87 ps, since its delays' own nets are unextracted.
   * - top-clock-3
     - The slowest cell on the latest register's branch given a stronger
       drive
     - No resize was kept: the choice by stage delay picked the root
       inverter, which moves every register alike. Sign-off read a
       register skew of 91.7 ps, closer to the spread of all registers
       (87.1 ps) than of the core clock's (78.5 ps).
   * - top-clock-4
     - Routed tree cells with an edge over 60 ps given a stronger drive
       (seven cells); the spread budget over every register, at 80%
     - Sign-off: register skew 72.4 ps, setup +53.6 ps, port skew 30.8 ps.
       The own check failed at slice 2 (+55.6 ps): after a step the
       balance timed again only the registers behind it, while its change
       of load moved their neighbours too.
   * - top-clock-5
     - After each step, every register behind the driver ahead of it timed
       again
     - Sign-off: register skew 64.0 ps, setup +37.6 ps, hold +1.3 ps
       (shift, FF), port skew 27.5 ps. The review gave CR-1 (gate copies
       of 5 to 10 registers) and CR-2 (delays put back under new names).
   * - top-clock-6
     - Gate groups under 16 registers joined to their nearest (68 gates,
       151 copies); delays put back under their own names; the final's
       ECO takes out only its own delays
     - Register spread 62.9 ps (SS) and 36.9 ps (FF) in the flow. The own
       check failed at slice 1 (-51.6 ps at ``floor_q[73]``): the two
       delays that the tree stage put ahead of slice 1's clock pin left its
       port registers late, and the balance could only take out a delay
       ahead of a late register, not ahead of the slice.
   * - top-clock-7
     - A delay ahead of a slice's clock pin may come out where the
       registers facing the slice are early
     - The eco stage took one of slice 1's pin delays out, and every own
       check passed. Sign-off read setup +24.0 ps, 1.0 ps short of the
       target, on a gather counter's path into a response port register,
       which the eco stage had repaired only to 0 ps (flow +20.1 ps).
   * - top-clock-8
     - The base's routed repair aims at 30 ps of setup (ECO_MARGINS)
     - The base met every target (sign-off setup +34.2 ps). The final top
       (final-top-clock-8) read setup +9.9 ps in the flow and +16.2 ps in
       sign-off against 40 ps, and its routed repair moved a base clock
       leaf buffer (``clkbuf_leaf_2__12056__r2``) by one site, so
       eco-except refused its list. Its eco log showed the cause of the
       setup loss: the hold round in the shift mode, which times only
       shift, also repaired slews and kept 16 buffers on the nets from the
       final slices' outputs to the status table's lookup words, each call
       of the repair adding one more at the same pins; functional setup
       fell from +42.4 to +9.9 ps.
   * - top-clock-9
     - The routed repair of the eco stage holds every cell of the clock
       tree in place (ECO_LOCK_CLOCK), and its hold rounds in each named
       mode make no slew repair (ECO_MODE_HOLD_ONLY)
     - section 9.2

9.1 Figures of the trials
-------------------------

The figures of release 1.2 and of each trial are listed below (flow
report / sign-off where run).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS
     - Register spread SS / FF
     - Sign-off register skew
     - Sign-off port skew
     - Global-route overflow
   * - top-route-10 (release 1.2)
     - +7.8 / +9.1 ps
     - 128.6 / 84.1 ps
     - 119.3 ps
     - 36.4 ps
     - 7 edges
   * - top-clock-1
     - +30.6 / +60.2 ps
     - 92.3 / 53.8 ps
     - 95.7 ps
     - 53.6 ps (fails)
     - 1 edge
   * - top-clock-2
     - +39.2 ps / -
     - 86.9 / 52.8 ps
     - -
     - -
     - 1 edge
   * - top-clock-3
     - +35.2 / +63.8 ps
     - 87.1 / 48.4 ps
     - 91.7 ps
     - 53.4 ps (fails)
     - 1 edge
   * - top-clock-4
     - +26.6 / +53.6 ps
     - 72.6 / 50.1 ps
     - 72.4 ps
     - 30.8 ps
     - 1 edge
   * - top-clock-5
     - +15.0 / +37.6 ps
     - 62.8 / 55.4 ps
     - 64.0 ps
     - 27.5 ps
     - 1 edge
   * - top-clock-8
     - +31.4 / +34.2 ps
     - 62.9 / 36.9 ps
     - 63.9 ps
     - 30.8 ps
     - 1 edge
   * - top-clock-9
     - +31.8 / +34.2 ps
     - 62.9 / 36.9 ps
     - 63.9 ps
     - 30.8 ps
     - 1 edge

The port skew column is sign-off's port_skew_ns, the largest over both
modes. On top-clock-9 its functional figure at SS, against the 45.45 ps
limit, is 30.7 ps.

9.2 Result
----------

Top-clock-9 is the base top of the working tree. Its figures against the
targets are listed below; the sign-off figures come from ``signoff run
signoff/mvcc_engine.toml --only slack,clocks,routing,size,exceptions,constrained
--record`` (run r14-base-record), and the skew between the levels from
``make port-clocks``. The final top's come from the same run of
signoff/mvcc_engine_final.toml with ``frozen`` added (run
r14-final-record) and from ``make port-clocks-final``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (top-route-10)
     - top-clock-9
   * - setup, SS
     - at least +25 ps
     - +9.1 ps
     - +34.2 ps
   * - register clock skew (clock_skew_ns)
     - at most 80 ps
     - 119.3 ps
     - 63.9 ps
   * - hold, FF, func and shift
     - met
     - +6.1 and +4.9 ps
     - +8.1 and +4.2 ps
   * - clk port-register skew (func, SS)
     - at most 45.45 ps
     - 36.4 ps
     - 30.7 ps
   * - skew between the levels, SS and FF
     - at most 50 ps
     - 31.6 and 33.4 ps
     - 47.8 ps (slice 0) and 15.2 ps
   * - global-route overflow
     - at most 2 edges
     - 7 edges
     - 1 edge, vertical at (367.7, 289.0) in the east strip
   * - hold buffers (instances ``hold<N>``)
     - recorded
     - 4,748 (release 1.1's top-route-9: 5,395)
     - 4,712
   * - clock slew at the registers (clock_slew_ps)
     - recorded
     - 36.5 ps
     - 31.8 ps
   * - final top (final-top-clock-9): setup, SS
     - at least +40 ps
     - +43.4 ps
     - +52.7 ps
   * - final top: hold, FF
     - met
     - +4.8 ps
     - +6.1 ps
   * - final top: frozen except list
     - written by make eco-except, passing eco-except-check
     - pass
     - pass (91 cells added, 12 removed, 63 resized, 30 moved)
   * - final top: register skew, port skew, skew between the levels
     - 80, 45.45 and 50 ps
     - 119.0, 36.8 and 30.1 ps
     - 64.0, 30.6 and 41.1 ps (slice 1, SS; 20.5 ps at FF)

The clock structure has 151 gate copies, 44 role leaves and about 50
balance delays. The flow's own equivalence proof (with the gate copies
folded) passes on top-clock-9 and on final-top-clock-9.

The locks and the hold-only mode rounds leave the base within 0.1 ps of
top-clock-8: its balance is unchanged, and its shift-mode round had kept
slew buffers that cost little there. The final's shift-mode round no
longer adds buffers on the final slices' output nets, so its repair ends at
+45.3 ps in the flow (+52.7 ps in sign-off), and no base clock cell moves.
The shift-mode hold at FF stays the thinnest figure (+4.2 ps at the base):
the flow's two-corner session reads the AXI inputs' reference from the slow
corner, about 9 ps more optimistic than sign-off, and its 10 ps hold margin
is used up there.

The whole sign-off of release 1.3 from a clean clone is recorded in
runs/release.rst, section 8.
