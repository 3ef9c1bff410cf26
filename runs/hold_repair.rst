.. ----------------------------------------------------------------------------
.. hold_repair.rst  Surplus hold buffers of the top, cause and fix
.. ----------------------------------------------------------------------------

=================
Run hold-repair
=================

The diagnosis below was made on a frozen copy of top-route-6 and the slice
views it was built with. The fix was built into the flow at commit 4f23da8,
and its figures come from top-route-7 and slice-route-3 on the frozen
outlines, and for the top's layout of record from top-route-9
(runs/closure.rst). The "after" column gives those of top-route-7 and
slice-route-3 by stage.

1 Design and counts
===================

Of the top's 55,556 cells in top-route-6, 22,058 are hold buffers for 10,854
registers. The slice carries 13,106 in 44,890. A hold buffer here is an
instance named ``hold<N>`` that the repair inserted. The counts come from the
DEF of each saved stage, and the slack is the flow's own report of that stage
(the tree and global stages on estimated wires, the routed stage on extracted
wires).

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Hold buffers
     - Masters
     - Hold WNS FF (ps)
     - After the fix
   * - top, tree (cts)
     - 8,550
     - BUFx2 5,710, BUFx4 2,840
     - -46.0
     - 3,515, WNS +10.1
   * - top, global route
     - 17,426
     - BUFx2 12,653, BUFx4 4,729, others 44
     - -0.1
     - 6,348, WNS +1.5
   * - top, routed
     - 22,058
     - BUFx2 7,836, BUFx4 3,727, HB1xp67 5,268, HB2xp67 5,049, HB3xp67 144, others 34
     - +10.3
     - 6,379, WNS +10.2
   * - top, final
     - 22,058
     - as routed
     - +10.3
     - 6,380, WNS +10.2
   * - slice, tree
     - 7,627
     - BUFx2 5,130, BUFx4 2,497
     - +2.3
     - 3,024, WNS +10.1
   * - slice, global route
     - 10,802
     - BUFx2 7,394, BUFx4 3,408
     - +7.7
     - 4,372, WNS +10.3
   * - slice, routed and final
     - 13,106
     - BUFx2 5,216, BUFx4 2,569, HB1xp67 2,840, HB2xp67 2,481
     - +14.6
     - 4,382, WNS +10.4

At sign-off of top-route-6 the FF hold slack is +10.0 ps at the worst end
(the table macro's ``wd_in[77]``), and most ends keep far more. The table
gives the sign-off FF slack of the top's hold ends by their number of hold
buffers, together with the number of ends that would stay under 10 ps with
their hold buffers taken out (slack less the buffers' delay).

.. list-table::
   :header-rows: 1

   * - Ends
     - Count
     - With hold buffers
     - Buffers in front of them
     - Median slack, buffered (ps)
     - Under 10 ps without buffers
   * - scan links (SI)
     - 10,844
     - 7,122
     - 13,688
     - 43 at 3 buffers, 25 with none
     - 6,278
   * - register D pins
     - 10,426
     - 1,578
     - 5,129
     - 41 to 58
     - 762
   * - input ports
     - 447
     - 393
     - 1,741
     - 53
     - 372
   * - table macro pins
     - 1,492
     - 180
     - 442
     - 42 to 56
     - 261

About 7,700 ends need hold repair at all, against 22,058 buffers. Of the
10,747 buffered ends, 3,074 met 10 ps without their buffers, and 7,334 end
more than 30 ps over the hold check.

2 Stages compared
=================

Each path below was timed at FF in four sessions: as the tree-stage repair
saw it (cts.odb, both corners loaded as the flow loads them, the platform's
wire values with clock wires on M5, placement estimate, constraints sourced
again after ``set ::clock_tree_built 1``), at global route (global.odb,
global-route estimate), on the routed layout as the routed repair saw it
(routed.odb, the flow's extraction), and as sign-off sees it (one corner,
sign-off's own SPEF and database, mode func). Delays are in ps.

The scan link ``g_entry[1].entry[18]`` to ``g_entry[0].entry[18]`` in
``u_rsp_gather.g_slice[1].g_lane[1]`` got one buffer at the tree stage, a
second at global route and a third at routing, where the first two were also
sized up to HB2xp67:

::

   tree stage (one BUFx4)                sign-off (HB2xp67 HB2xp67 HB1xp67)
   launch CLK       333.8                launch CLK       355.7
   QN               +38.2   372.0        QN               +38.8   394.5
   hold15351        +20.5   392.6        three buffers    +66.3   460.8
   capture CLK      383.2                capture CLK      411.2
   uncertainty      +10.0                uncertainty      +10.0
   CRPR             -27.2                CRPR             -25.5
   library hold      +8.5   374.5        library hold      +8.2   403.9
   slack                    +18.1        slack                    +56.9

The table sets the terms of the three paths side by side. The unbuffered
slack is the reported slack less the delay of the hold buffers on the path.

.. list-table::
   :header-rows: 1

   * - Term (FF)
     - Scan link, tree
     - Scan link, sign-off
     - Pipeline D, tree
     - Pipeline D, sign-off
     - req0_data[174], tree
     - req0_data[174], sign-off
   * - Launch clock (ps)
     - 333.8
     - 355.7
     - 322.9
     - 346.9
     - 322.2 (reference pin)
     - about 330 (reference pin)
   * - Capture clock (ps)
     - 383.2
     - 411.2
     - 392.9
     - 429.0
     - 353.4
     - 350.4
   * - Skew less CRPR (ps)
     - 22.2
     - 30.0
     - 33.6
     - 44.2
     - 31.2
     - about 20
   * - CRPR (ps)
     - 27.2
     - 25.5
     - 36.4
     - 37.9
     - 0
     - 0
   * - Derates
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.95 / 1.05
   * - Clock gate output (ps)
     - 20.6 / 14.6
     - 20.5 / 15.6
     - 10.9 / 18.9
     - 10.8 / 19.2
     - 12.9 / 12.3
     - not read
   * - Clock to output (ps)
     - 38.2
     - 38.8
     - 36.3
     - 36.6
     - port, 4.9
     - port, about 3
   * - Data cells and wires, unbuffered (ps)
     - 0.1
     - 0.2
     - 9.1
     - 9.0
     - 16.3
     - 13.5 (routed view)
   * - Uncertainty, library hold (ps)
     - 10, 8.5
     - 10, 8.2
     - 10, 4.6
     - 10, 7.0
     - 10, 7.4
     - 10, -5.3
   * - Hold buffers
     - 1 (20.5)
     - 3 (66.3)
     - 1 (18.0)
     - 3 (60.4)
     - 4 (61.9)
     - 5 (102.2)
   * - Slack, unbuffered (ps)
     - -2.4
     - -9.4
     - -2.8
     - -15.7
     - -27.3
     - -8.1
   * - Slack as built (ps)
     - +18.1
     - +56.9
     - +15.2
     - +44.7
     - +34.6
     - +94.1

On the register paths the tree stage is not the pessimistic view: the routed
clock is later on both sides, and more so at the capture flop, so the same
paths need 7 to 13 ps more delay after routing than the tree stage gave
them. Only the port path reads 19 ps worse at the tree stage, from the
reference pin's estimated latency and the falling edge's library hold.

The same comparison over all 23,209 hold ends (each end's worst path, the
hold buffers' delay taken out) gives these differences, tree stage less
sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Ends
     - Median
     - 10th percentile
     - 90th percentile
     - Under 10 ps, tree / sign-off
   * - scan links
     - +1.9
     - -4.1
     - +12.0
     - 5,681 / 6,278
   * - register D pins
     - +2.6
     - -13.2
     - +20.9
     - 454 / 762
   * - input ports
     - -12.4
     - -42.7
     - -9.1
     - 414 / 372
   * - table macro pins
     - +3.0
     - -17.8
     - +24.8
     - 302 / 261

The global-route view reads clock latencies 40 to 48 ps later than sign-off,
yet its hold slack differs from sign-off by a median of +0.3 ps on scan
links and +1.2 ps on D pins. The routed view that the routed repair uses
differs by +0.5 and +1.5 ps. Loading the fast corner alone at the tree stage
changes no register end and moves port ends by 1.8 ps at most, so the two
corners in one session are not the cause here.

3 Cause
=======

No single term reads 40 ps worse at the tree stage. The views of all three
repairs agree with sign-off to a few ps at the median, and the tree stage is
slightly optimistic on register paths. The buffers come from two things.

Most hold repair is on scan links between flops under different clock
gates. The chains were stitched by location before the tree, so 7,370 of
the 10,844 links cross from one gated leaf to another. Their skew less CRPR
is 15 ps at the median, and 6,248 of them need repair. The 2,758 links
between flops on one leaf keep 25 ps at the median with no buffer (3 need
one), and the 716 under one gate keep 24 ps (27 need one).

The repair is then run three times, on three estimates whose per-end errors
scatter by -13 to +21 ps against sign-off, and never takes a buffer out. The
tree-stage repair stopped at its buffer cap (8,550 buffers, 20 % of the
cells) with 6,611 ends found and its WNS still at -57 ps. Global
routing then found 4,666 ends and inserted 8,931 buffers, and the routed
repair found 577 ends (WNS -7.4 ps) and inserted 4,632 buffers and resized
5,915 cells, most of them hold buffers made slower. Each repair also pads
ends that meet the margin narrowly, so the buffered ends leave the tree stage
a median 9.8 ps past the 10 ps margin, and 23.1 ps past it at sign-off. The
10 ps margin comes on top of the 10 ps hold uncertainty in the constraints.

4 Fix
=====

The chains keep their flops but are stitched again after the tree, before the
repair, leaf by leaf: the flops of one clock leaf in a row, nearest first, and
the leaves in columns (flow/common/scan_restitch.tcl). Links between leaves fell
from 7,797 to 846 at the top and from 6,904 to 746 in the slice, and the scan
check traces all chains again at the tree stage.

Hold repair lifts an end that misses the margin up to it and pads no end that
already meets it, at the tree stage and after routing (an option of the
router's repair, set in the tool make include). After global routing only an
end that misses hold at all is repaired: the margin there is -1 ps, just under
0, which ends the padding. At a margin of 0 the top's repair there added 3,500
buffers to ends that already met hold (top-e, 9,886 buffers at global route,
against 5,525 at -1 ps in top-grt-g).

The hold margin stays at 10 ps at both levels. At the tree stage it covers the
placement estimate's scatter against the extracted wires (a tenth of the D
pins 13 ps worse once routed). After routing it covers the slice's views
against flat timing, which read hold inside a block 4 to 6 ps worse, and the
top's use of the slice through its views.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers before
     - After
     - Routed hold WNS at FF after
   * - mvcc_engine
     - 22,058 (top-route-6)
     - 6,380 (top-route-7), 5,395 (top-route-9, the layout of record)
     - +10.2 ps (top-route-7), +10.1 ps (top-route-9; +6.8 ps at sign-off,
       engine-signoff-7)
   * - mvcc_slice
     - 13,106
     - 4,382 (slice-route-3)
     - +10.4 ps (+8.9 ps at sign-off, slice-signoff-6)

The input path req0_data[174] to u_lane0.port_word[174], which missed setup by
0.8 ps behind five hold buffers in engine-signoff-4, no longer misses: every
setup path of top-route-9 passes at sign-off, the worst with +29.0 ps
(engine-signoff-7), and its pending row is removed.

5 Checks on a copy
==================

The tree-stage database was copied, its 8,550 hold buffers taken out (7 stay,
held by constraints) and hold repaired again in the flow's set-up, with both
corners loaded:

.. list-table::
   :header-rows: 1

   * - Repair
     - Ends under 10 ps
     - Hold buffers
   * - ``-hold_margin 10`` without a cap, as the flow
     - 6,602 (WNS -84.1 ps)
     - 11,524
   * - the same, with no padding past the margin
     - 6,602
     - 11,089

Without the cap the tree stage alone needs 11,524 buffers, and leaving out
the padding saves 4 % of them. The copy repaired without padding was then
routed globally in a session with the fast corner alone. On the global-route
estimate 1,121 hold ends were below 0 ps (555 D pins and 565 scan links;
worst -52.3 ps at ``u_status_table.g_lookup[1].word[106]``, behind the table
macro), so the later repairs still have work to do, and the routed FF slack
of this copy was not measured.

6 Not checked
=============

- The "checks on a copy" of section 5 came before the restitch was written;
  the figures of the fix are those of the layouts of record in section 4.
- The buffer counts per end count a buffer shared by several ends once for
  each end.
- Sign-off's port reference pin latency is read from the data arrival, not
  reported directly.
- The slice was counted but not compared term by term.
