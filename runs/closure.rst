.. ----------------------------------------------------------------------------
.. closure.rst  Base closure on the frozen outlines, by violation class
.. ----------------------------------------------------------------------------

=====================
Closure of the base
=====================

Both levels were laid out again on the outlines that the specification fixed
at RTL freeze (section 9.3), and the violations of the first full pass were
worked off by class. The layouts of record are slice-route-3 and top-route-9.
slice-route-3 was built from commit 4f23da8 and came out unchanged from
commit 91187a4 on a new machine. top-route-9 is top-route-8 (commit f0cb121)
with hold repaired in both modes in the eco stage (section 7), built from
commit 60404fe. The scratch runs
named below used the same scripts with one setting changed on make's command
line, each in a folder of its own. The hold, clock and IR classes have their
own records (hold_repair.rst, clock_trees.rst, ir_drop.rst), and this record
gives their results on the layouts of record.

1 Outlines and grid
===================

The slice's core is 5,385 sites by 538 rows (290.79 x 145.26 um) in a die of
292.95 x 147.42 um, the top's 7,482 sites by 2,352 rows in 406.19 x 637.20 um.
The macro columns of the slice stand in the middle of the core height. The
placer puts each macro on its own pin grid, which rounded a column that abuts
its neighbour back into it (MPL-0041 in the first floorplan); such a column is
now moved east a step at a time.

At the top, rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, sites
and M5 tracks every 0.432 um. The floorplan puts the slices on that grid, 157.68
um apart, which leaves channels of 10.26 um, and the table macros on the same
grid in y. The hook that moved the slices onto the M4 tracks before global
routing, and rebuilt the power grid after it, is gone. The floorplan check
holds the placed top to it:

::

   CHECK channels PASS 4 partitions, channel widths 10.26 10.26 10.26 um, at most 12.0
   CHECK partition_grid PASS 0 of 4 partitions off the 0.432 x 2.16 um grid

Placed on row boundaries alone, with the die of 406.19 um, the table macros'
pins fell off the M4 tracks, and global routing stopped with DRT-0073 on 1,046
pins; the table macros now stand on the 2.16 um grid too.

2 Version select
================

Section 9.1 put version select in the east zone. Two runs on the frozen outline,
the same in all but a placement region that held version select's registers in
the east zone, were compared at global routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Version select
     - WNS SS (ps)
     - Overflowing edges
     - HPWL after placement (um)
   * - slice-fp-a
     - channel 3, placed freely
     - +11.5
     - 61
     - 536,374
   * - slice-fp-b
     - east zone
     - -173.7
     - 135
     - 534,597

The paths from the ways' banks to version select's registers crossed the east
columns in slice-fp-b, and the overflow doubled there. Version select stays in
channel 3, and section 9.1 now says so with these figures.

3 Room for the final drop
=========================

The placement density of 0.50 keeps each zone's cells spread over its rows. A
partial blockage over the channels was tried first and refused by the detailed
placer (DPL-0033), since the taps and end caps in those rows are fixed. The
floorplan check now measures each zone of the placed slice:

::

   CHECK utilization PASS 52.9% (cells 5480 um2, macros 16854 um2, core 42240 um2), at most 57%
   CHECK utilization_with_drop PASS 53.9% with the drop at 8% of the cells, at most 57%
   CHECK zone_room PASS 6 zones, cells in 1-35 um 16%, 52-76 um 28%, 109-133 um 26%,
         166-190 um 32%, 223-247 um 29%, 264-292 um 11% of their rows, at most 50%

The placed design holds fewer cells than the routed one (5,855.1 um^2 of cells
in slice-route-3, 53.8% with the macros), so the routed figure with the drop is
about 55.2%. The final drop's routed slice measured 54.4% (final_drop.rst).

4 Global routing overflow
=========================

With the platform's reserve of 0.25 on every layer, global routing left 61
overflowing gcell edges in the slice (slice-fp-a) and 74 at the top, each one
track over and each with free tracks. The layer table put them on M6:

::

   M6              675050        303524           44.96%             1 /  0 / 79
   Total          3986275       1059990           26.59%             3 /  0 / 88

M6 is the only horizontal layer over the slice's macro columns and carries no
pin at either level, so the reserve kept there for pin access served nothing.
The reserve is 0.10 on M6 and M7 now (flow/common/fastroute.tcl), and the
repaired netlist is routed again in full at both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice edges
     - Top edges
   * - slice-fp-a, top-grt-a
     - 0.25 on every layer
     - 61
     - 74
   * - slice-grt-h, top-grt-c
     - 0.10 on M6 and M7
     - 1
     - 1
   * - slice-route-3, top-route-8 and top-route-9
     - as above; slice-route-3 and top-route-9 are the layouts of record
     - 2
     - 2

What is left is one track over on M3 or M4, at a column's pin edge, in the gap
between a column's macros or in channel 3 (slice), and in front of table copy
A's pins (top). Those tried without success, each at global routing, were:
closing the gap between a column's macros (61 with 0.25), channels widened by
narrower zones (14 and 30), a macro halo of 3 um (1), M2 to M5 at 0.20 or a
reserve of 0.25, 0.15 and 0.10 by layer pair (1 and 4), a region adjustment of
0 in the halos (66; the command only takes capacity away), 300 congestion
rounds in the full route (1), macros placed so that their pin edge falls beside
a gcell boundary (5 and 3) and a soft blockage in front of the table's pins
(4). The overflow gate also missed the case where the last incremental route
prints no overflow line; it now reads the last congestion report as well.
Both levels keep ALLOW_OVERFLOW, so the target of no overflow is missed; the
detailed router leaves 0 violations at both levels.

The route guides name the cause of what is left (overflow.rst). In the slice,
the banks of ways 0, 2, 5 and 7 are placed behind their own column rather
than in the channel that their pins face, so every read and write net of
those ways crosses the column, where M6 is the only horizontal layer and the
1.2 um gap between a column's macros the only place for M2 and M4; 949 nets
cross way 7 on M6. At the top, both table copies merge into one pending row,
so each bit has four pins on two macros, and at least 512 nets pass copy A's
pin-side corner (945 in the guides), beside an M6 and an M7 strap pair.
Regions that held the slice's banks on their pin side fenced the shared logic
out of the channels and made global routing fail, and moving the top's M7
straps off the table's pins gave 5 edges; neither was kept.

5 Hold repair
=============

The cause was the scan stitching, not the estimate at the tree stage:
7,370 of the top's 10,844 scan links ran between two gated clock branches, and
each of three repairs padded ends past the margin (hold_repair.rst). The chains
are now reordered leaf by leaf after the tree, hold repair lifts only ends that
miss the margin, and global routing repairs only real misses.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers before (top-route-6 and its slice)
     - Hold buffers after (top-route-8, slice-route-3)
     - Cells after
     - Routed hold WNS at FF after
   * - mvcc_engine
     - 22,058
     - 5,386
     - 39,815 (55,556 before)
     - +10.1 ps
   * - mvcc_slice
     - 13,106
     - 4,382
     - 35,862 (44,890 before)
     - +10.4 ps

Links between leaves fell from 8,175 to 915 at the top and from 6,904 to 746
in each slice (scan_restitch lines of the tree stage). All 20 chains still
shift in simulation of the final netlists.

6 Clock trees
=============

The tree builder balances a slice's clock pin by the latest register of its
timing view, not by its port registers, and each lane's response port
registers spread over 240 um. Delays are added after the tree, and again in
the ECO stage on the extracted wires, until the port registers and the skew
between the levels stay within their limits (clock_trees.rst). Placement
regions that held each response lane's port registers beside their pins
were tried in top-route-7 and taken out again (section 8). The own check on
top-route-8 reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - top-route-6
     - top-route-8
   * - skew between the levels, SS
     - 50 ps
     - 82.0 ps
     - 31.5 ps
   * - skew between the levels, FF
     - 50 ps
     - 80.2 ps
     - 23.0 ps

A shallower slice tree was weighed and not built: the slice's 8 to 10 levels
of BUFx10-family buffers might give up about 100 ps at SS, but the top's
trunk, not the slice, sets the top's insertion, and the derates would fall by
about 5 ps (clock_trees.rst, section 4).

7 ECO stage
===========

The flow's eco stage reads the routed database, extracts it, runs the level's
clock balance on the extracted wires with every placed cell locked, routes the
delays it adds, and then runs repair rounds on extracted wires that route what
they touch. Its result takes the routed database's place for fill and GDS.
On top-route-8 the balance after the tree added 24 delays (worst offset from
0.85 to 0.65 of its limit), and the ECO stage 41 more on 35 leaves and slice
pins (0.91 to 0.71 on the extracted wires) and 124 cells in all with its
repair rounds. On slice-route-3 it found nothing to repair.

The first whole sign-off of top-route-8 (engine-signoff-6) failed hold in
shift mode at FF:

::

   fail hold/shift/FF: -1.2 ps at axi_wdata[10] to u_axi_regs.w_data_q[10], 3 endpoints

The flow's constraints time the functional clocks with the scan ports free,
and sign-off times each mode apart. In shift mode the AXI inputs count from
the core clock, which no earlier repair saw. The eco stage now repairs hold
once more in each mode that the level names (func and shift at the top), and
top-route-9 took 145 cells in its eco stage, 21 more than top-route-8, with
shift-mode hold at FF +6.8 ps in engine-signoff-7.

8 Equivalence of the tree stage
===============================

The whole sign-off of top-route-7 failed its equiv and rtl checks: the next
states of two response port registers of lane 1 differed from the RTL.
Equivalence of the top's netlists stage by stage placed the fault at the tree
stage (placed netlist equivalent, tree-stage netlist not). Scratch runs with
and without the response port regions and the balance, and with the repair's
logic rebuilding switched off, all failed the same way, and a comparison of
every register's clock gate and inversion between the two netlists found no
difference. The cause was the scan reorder: placement repair had made the
scan output's buffer chain share buffers with a functional output (the chain
to scan_out[19] ran through the buffers that drive rsp1_data[51]), and the
reorder moved the input of the first of them to the new last flop. It now
cuts the scan output's branch where it parts from the functional loads.
The tree-stage and final netlists of top-route-8 are equivalent, and the
project's equivalence check now proves each level's final netlist instead of
the top's placed one, so that CI catches such a fault.

9 Sign-off
==========

Both levels had whole sign-off runs on one build from committed files
(slice-route-3 rebuilt from commit 91187a4, top-route-9 from 60404fe). The
top's run had the pending list reduced to its IR row, whose text was
rewritten after the run as a tool row (commit ec9866c). The table gives the
figures of the two whole runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-6
     - engine-signoff-7
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass, ir open
   * - setup slack (SS)
     - +61.9 ps
     - +29.0 ps
   * - hold slack (FF)
     - +8.9 ps
     - +6.8 ps (shift mode)
   * - clock skew, port skew
     - 61.1 ps, 19.9 ps
     - 77.0 ps, 41.0 ps (at most 45.45)
   * - static IR drop
     - 0.66% (at most 1.0)
     - 2.88% VDD (at most 2.0), VSS passes
   * - power
     - 114.7 mW
     - 492.4 mW
   * - die area
     - 43,186.7 um^2 (goal met)
     - 258,824.3 um^2 (goal met)
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - mutants (all, control)
     - 93.3%, 100%
     - 96.7%, 95%
   * - run time
     - 9.4 min
     - 27.0 min

The top's run passes port skew in all three corners and names no other
pending row, so the rows for the setup path at req0_data[174], the port
skew and the skew between the levels were removed. Its IR check reads:

::

   OPEN  ir           1 of 2 items passed, 952 s
         fail drop/VDD: 2.8833 % (at most 2), 20.2 mV at g_slice[3].u_slice (197.451, 80.817)

The worst node is again the centre of one of slice 3's M6 pin straps, where
the command hangs the slice's current (ir_drop.rst). The own spread check on
the same layouts and power tables gives:

::

   CHECK drop_top/VDD PASS 0.525 % (at most 2), 3.68 mV at M6 (204.336, 200.697) in g_slice[2].u_slice
   CHECK drop_sum/VDD PASS 1.190 % (at most 3): top 0.525 + slice 0.665
   CHECK drop_top/VSS PASS 0.559 % (at most 2), 3.91 mV at M6 (398.520, 396.780)
   CHECK drop_sum/VSS PASS 1.047 % (at most 3): top 0.559 + slice 0.488

The IR row stays in signoff/pending with a reason that starts with 'tool:'.
The global-route overflow of both levels (section 4) stands there as well,
under keys of the project's own, since the command does not judge it.

The project's own scripts passed on the same layouts: floorplan checks,
route checks (0 violations, setup +56.8 and +5.6 ps at SS, hold +10.4 and
+10.1 ps at FF), flat timing in 4 of 4 sessions (setup +31.2 ps in func at
SS, hold +10.1 ps at FF), port clocks (skew between the levels at most
31.5 ps at SS and 23.0 ps at FF), SLVT share 0%, scan shift through all 20
chains, the four-state reset check, equivalence of both final netlists, the
bump sources and the IR spread check, each with its self-test.
