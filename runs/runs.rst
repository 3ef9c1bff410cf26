.. ----------------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run of the flow that decided something is listed below, newest last.
Slack is at SS with OCV and uncertainty, from the flow's own timing of the
saved stage; hold, overflow and DRC are given once the stage computes them.
Records of the runs stand beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um^2)
     - Record
   * - trial-synth
     - mvcc_slice
     - synthesis
     - +6 (estimate)
     - 0
     - not computed
     - not computed
     - not computed
     - 3,771 (23,733 cells)
     - trial_placement.rst
   * - trial-synth
     - mvcc_engine
     - synthesis, slices as black boxes
     - +5 (estimate)
     - 0
     - not computed
     - not computed
     - not computed
     - 23,809 cells
     - trial_placement.rst
   * - trial-place
     - mvcc_slice
     - global and detailed placement
     - -4.7
     - -12.2
     - not computed
     - 1,105 (global-route probe)
     - not computed
     - 5,246.5 (29,943 cells)
     - trial_placement.rst
   * - trial-place
     - mvcc_engine
     - global and detailed placement
     - +94.7
     - 0
     - not computed
     - not computed
     - not computed
     - 5,738.2 (28,849 cells)
     - trial_placement.rst
   * - slice-route
     - mvcc_slice
     - detailed route, fill and GDS
     - +30.1 (extracted)
     - 0
     - +29.9 SS, +14.4 FF
     - 31 (global route), cleared by the router
     - 0
     - 6,389.2 (43,731 cells)
     - slice_route.rst
   * - top-place-routed-views
     - mvcc_engine
     - global and detailed placement
     - +44.5
     - 0
     - not computed
     - not computed
     - not computed
     - 5,751.8 (29,109 cells)
     - slice_route.rst
   * - slice-signoff-1
     - mvcc_slice
     - whole sign-off, SIGNOFF FAIL (gatesim, equiv, rtl, power, ir, record)
     - +42.7
     - 0
     - +14.1
     - 31 (global route), cleared by the router
     - 0
     - 6,389.2
     - slice_signoff.rst
   * - slice-signoff-2
     - mvcc_slice
     - whole sign-off, SIGNOFF PASS
     - +50.1
     - 0
     - +14.2
     - cleared by the router
     - 0
     - 6,504.6 (44,890 cells)
     - slice_signoff.rst
   * - top-route-1
     - mvcc_engine
     - detailed route, fill and GDS, against the slice views before its clock fix
     - +2.3
     - 0
     - +24.7 SS, +11.3 FF
     - 8 (global route), cleared by the router
     - 0
     - 7,899.8 (54,440 cells)
     - top_route.rst
   * - top-route-2
     - mvcc_engine
     - detailed route, fill and GDS, against the signed-off slice
     - +23.3
     - 0
     - +28.5 SS, +10.4 FF
     - 8 (global route), cleared by the router
     - 0
     - 7,983.2 (56,823 cells)
     - top_route.rst
   * - engine-signoff-1
     - mvcc_engine
     - whole sign-off of top-route-2, SIGNOFF FAIL (structure, ir, clocks, electrical)
     - slack check passed
     - 0
     - slack check passed
     - as top-route-2
     - 0 (sign-off DRC passed)
     - 7,983.2
     - engine_signoff.rst
   * - top-route-3
     - mvcc_engine
     - detailed route, fill and GDS; bump grid, tree skew bound 40 ps
     - +10.6
     - 0
     - +29.3 SS, +11.6 FF
     - 3 (global route), cleared by the router
     - 0
     - 8,056.9 (57,204 cells)
     - top_route.rst
   * - top-route-4
     - mvcc_engine
     - detailed route, fill and GDS; bump grid, sink slew aim alone
     - -14.8
     - -20.2
     - +11.4 SS, +10.6 FF
     - 4 (global route), cleared by the router
     - 0
     - 7,813.5 (53,894 cells)
     - top_route.rst
   * - top-route-5
     - mvcc_engine
     - detailed route, fill and GDS; bump grid, stock tree
     - +15.5
     - 0
     - +35.8 SS, +10.7 FF
     - 9 (global route), cleared by the router
     - 0
     - 7,931.9 (54,741 cells)
     - top_route.rst
   * - engine-signoff-2
     - mvcc_engine
     - whole sign-off of top-route-5, SIGNOFF FAIL (levels; ir, clocks and
       electrical only on pending rows that nothing failed under)
     - +31.7 (sign-off)
     - 0
     - +10.5 (sign-off)
     - as top-route-5
     - 0 (sign-off DRC passed)
     - 7,931.9
     - engine_signoff.rst
   * - slice-signoff-3
     - mvcc_slice
     - whole sign-off of the rebuilt, unchanged slice, SIGNOFF PASS
     - +50.1
     - 0
     - +14.2
     - cleared by the router
     - 0
     - 6,504.6 (44,890 cells)
     - slice_signoff.rst
   * - engine-signoff-3
     - mvcc_engine
     - whole sign-off of top-route-5 after slice-signoff-3, SIGNOFF FAIL
       (ir)
     - +31.7 (sign-off)
     - 0
     - +10.5 (sign-off)
     - as top-route-5
     - 0 (sign-off DRC passed)
     - 7,931.9 (54,741 cells)
     - engine_signoff.rst
   * - top-route-6
     - mvcc_engine
     - detailed route, fill and GDS; M8 and M9 at 2.0 um every 6 um
     - +6.3
     - 0
     - +15.8 SS, +10.3 FF
     - 1 (global route), cleared by the router
     - 0
     - 7,888.2 (55,556 cells)
     - top_route.rst
   * - engine-signoff-4
     - mvcc_engine
     - whole sign-off of top-route-6, SIGNOFF FAIL (slack, clocks; ir
       pending)
     - -0.8 (sign-off, one input path)
     - -0.8
     - +10.0 (sign-off)
     - as top-route-6
     - 0 (sign-off DRC passed)
     - 7,888.2 (55,556 cells)
     - engine_signoff.rst
   * - slice-fp-a
     - mvcc_slice
     - global route on the frozen outline, version select placed freely (channel 3), platform's 0.25 reserve on every layer
     - +11.5
     - 0
     - +13.7 SS, +3.1 FF
     - 61
     - not computed
     - 6,410.2 (42,613 cells)
     - closure.rst
   * - slice-fp-b
     - mvcc_slice
     - as slice-fp-a with version select's registers held in the east zone
     - -173.7
     - -3,723.8
     - +16.0 SS, +1.2 FF
     - 135
     - not computed
     - 6,265.7 (41,292 cells)
     - closure.rst
   * - slice-grt-h
     - mvcc_slice
     - as slice-fp-a with the M6 reserve cut to 0.10
     - +16.5
     - 0
     - +17.1 SS, +10.1 FF
     - 1 (after the repairs)
     - not computed
     - not computed (40,915 cells)
     - closure.rst
   * - slice-3
     - mvcc_slice
     - detailed route; scan chains reordered by clock leaf, hold repair without padding
     - +52.5 (extracted)
     - 0
     - +29.0 SS, +10.4 FF
     - 1
     - 0
     - not computed (4,826 hold buffers)
     - hold_repair.rst
   * - top-grt-c
     - mvcc_engine
     - global route on the frozen outline with the M6 and M7 reserve cut to 0.10
     - -6.3
     - -7.6
     - +15.2 SS, +3.8 FF
     - 1 (75 with 0.25)
     - not computed
     - not computed (54,275 cells)
     - closure.rst
   * - top-e
     - mvcc_engine
     - detailed route; chains by leaf, response port regions, balance after the tree
     - +1.8 (extracted)
     - 0
     - +24.5 SS, +9.6 FF
     - 4
     - 0
     - not computed (9,898 hold buffers)
     - clock_trees.rst
   * - slice-route-3
     - mvcc_slice
     - detailed route, ECO stage, fill and GDS of commit 4f23da8
     - +56.8 (extracted)
     - 0
     - +29.1 SS, +10.4 FF
     - 2, cleared by the router
     - 0
     - 5,855.1 (35,862 cells)
     - closure.rst
   * - top-route-7
     - mvcc_engine
     - detailed route, ECO stage (4 balance buffers, 22 repair cells), fill and GDS of commit 4f23da8;
       not equivalent from the tree stage on (scan reorder)
     - +3.9 (extracted)
     - 0
     - +14.9 SS, +10.2 FF
     - 9, cleared by the router
     - 0
     - 6,959.9 (41,758 cells)
     - closure.rst
   * - slice-signoff-4
     - mvcc_slice
     - whole sign-off of slice-route-3, SIGNOFF PASS
     - +61.9 (sign-off)
     - 0
     - +8.9 (sign-off, FF)
     - as slice-route-3
     - 0 (sign-off DRC passed)
     - 5,855.1 (35,862 cells)
     - closure.rst
   * - engine-signoff-5
     - mvcc_engine
     - whole sign-off of top-route-7, stopped after its equiv and rtl checks failed (two response port registers) and its clocks check passed port skew
     - not recorded (stopped)
     - 0
     - not recorded
     - as top-route-7
     - not run
     - 6,959.9 (41,758 cells)
     - closure.rst
   * - top-route-8
     - mvcc_engine
     - detailed route, ECO stage (41 balance buffers, 124 cells in all), fill and GDS of commit f0cb121; equivalent
     - +5.6 (extracted)
     - 0
     - +27.3 SS, +10.1 FF
     - 2, cleared by the router
     - 0
     - not computed (39,815 cells, 5,386 hold buffers)
     - closure.rst
   * - slice-signoff-5
     - mvcc_slice
     - whole sign-off of slice-route-3 at commit f0cb121
     - not recorded
     - 0
     - not recorded
     - as slice-route-3
     - 0 (sign-off DRC passed)
     - 5,855.1 (35,862 cells)
     - closure.rst
   * - engine-signoff-6
     - mvcc_engine
     - whole sign-off of top-route-8, stopped after its slack check failed on shift-mode hold at FF (-1.2 ps, three AXI inputs) and named four pending rows that nothing failed under
     - not recorded (stopped)
     - 0
     - -1.2 FF (shift)
     - as top-route-8
     - not run
     - not computed (39,815 cells)
     - closure.rst
   * - top-route-9
     - mvcc_engine
     - detailed route, ECO stage with hold repair in func and shift mode (145 cells), fill and GDS of commit 60404fe
     - +5.6 (extracted)
     - 0
     - +27.3 SS, +10.1 FF
     - 2, cleared by the router
     - 0
     - 6,737.7 (39,840 cells, 5,395 hold buffers)
     - closure.rst
   * - slice-signoff-6
     - mvcc_slice
     - whole sign-off of slice-route-3, rebuilt unchanged from commit 91187a4, SIGNOFF PASS
     - +61.9 (sign-off)
     - 0
     - +8.9 (sign-off, FF)
     - as slice-route-3
     - 0 (sign-off DRC passed)
     - 5,855.1 (35,862 cells)
     - closure.rst
   * - engine-signoff-7
     - mvcc_engine
     - whole sign-off of top-route-9, SIGNOFF OPEN: only the IR drop fails, under its pending row, rewritten after the run as a tool row
     - +29.0 (sign-off)
     - 0
     - +6.8 (sign-off, FF)
     - as top-route-9
     - 0 (sign-off DRC passed)
     - 6,737.7 (39,840 cells)
     - closure.rst
   * - final-slice-route-1
     - mvcc_slice (final)
     - detailed route of the final drop, pins placed again by the pin placer (393 of 399 moved), so not kept
     - +14.4 (extracted)
     - 0
     - +10.2 FF
     - 8, cleared by the router
     - 0
     - 6,079.2 (38,307 cells)
     - final_drop.rst
   * - final-slice-route-2
     - mvcc_slice (final)
     - detailed route of the final drop on the base's pins, commit 380b742
     - +16.5 (extracted)
     - 0
     - +22.8 SS, +10.1 FF
     - 3, cleared by the router
     - 0
     - 6,139.0 (38,511 cells, 4,149 hold buffers)
     - final_drop.rst
   * - final-top-route-2
     - mvcc_engine (final)
     - detailed route, ECO stage (48 cells), fill and GDS of the final top on final-slice-route-2's views, commit 380b742
     - +7.5 (extracted)
     - 0
     - +25.7 SS, +10.3 FF
     - 4, cleared by the router
     - 0
     - 6,708.7 (39,351 cells, 5,565 hold buffers)
     - final_drop.rst
   * - final-slice-signoff-1
     - mvcc_slice (final)
     - final-slice-signoff-1: whole sign-off of final-slice-route-2, SIGNOFF PASS with the frozen check
     - +20.1 (sign-off)
     - 0
     - +2.4 (sign-off, FF)
     - as final-slice-route-2
     - 0 (sign-off DRC passed)
     - 6,139.0 (38,511 cells)
     - final_drop.rst
   * - final-engine-signoff-1
     - mvcc_engine (final)
     - final-engine-signoff-1: whole sign-off of final-top-route-2, SIGNOFF OPEN, only the IR drop under its tool row
     - +30.1 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - as final-top-route-2
     - 0 (sign-off DRC passed)
     - 6,708.7 (39,351 cells)
     - final_drop.rst
   * - engine-ir-retry-1
     - mvcc_engine
     - the sign-off command's IR check alone on top-route-9 at version 1.6d, SIGNOFF PARTIAL, ir open at 2.88% VDD as in engine-signoff-7
     - as top-route-9
     - 0
     - as top-route-9
     - as top-route-9
     - not run
     - as top-route-9
     - ir_drop.rst
   * - release-1-slice
     - mvcc_slice
     - make signoff from a clean clone of 2b2a69f: route and whole sign-off, SIGNOFF PASS
     - +61.9 (sign-off)
     - 0
     - +8.9 (sign-off, FF)
     - 2, cleared by the router
     - 0 (sign-off DRC passed)
     - 5,855.1 (35,862 cells)
     - release.rst
   * - release-1-engine
     - mvcc_engine
     - the same run, top: route and whole sign-off, SIGNOFF OPEN, only the IR drop under its tool row
     - +29.0 (sign-off)
     - 0
     - +6.8 (sign-off, FF)
     - 2, cleared by the router
     - 0 (sign-off DRC passed)
     - 6,737.7 (39,840 cells)
     - release.rst
   * - release-1-final-slice
     - mvcc_slice (final)
     - the same run, final slice: route and whole sign-off, SIGNOFF PASS with the frozen check
     - +20.1 (sign-off)
     - 0
     - +2.4 (sign-off, FF)
     - 3, cleared by the router
     - 0 (sign-off DRC passed)
     - 6,139.0 (38,511 cells)
     - release.rst
   * - release-1-final-engine
     - mvcc_engine (final)
     - the same run, final top: route and whole sign-off, SIGNOFF OPEN, only the IR drop under its tool row
     - +30.1 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 4, cleared by the router
     - 0 (sign-off DRC passed)
     - 6,708.7 (39,351 cells)
     - release.rst
   * - release-2
     - both levels, both revisions
     - make signoff from a clean clone of 8f09081: the same four verdicts as release-1 (slices PASS, tops OPEN on the IR tool row), every own script passed
     - as release-1
     - 0
     - as release-1
     - as release-1
     - 0 (sign-off DRC passed)
     - as release-1
     - release.rst
   * - final-eco-slice-4
     - mvcc_slice (final, ECO)
     - make eco-final-mvcc_slice: the final's changed cones patched into the base slice's routed database (3,519 cells added, 1,199 removed), repaired, routed and filled; equivalent, scan shifts, frozen pins and outline kept; judged by sign-off only for parasitics, slack, clocks, frozen and equiv
     - -236.0 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 428 tracks over the base's routes in the patch, cleared by the router
     - 0 (router); sign-off DRC not run
     - 41,379 cells
     - final_eco.rst
   * - release-101
     - both levels, both revisions
     - release 1.0.1, make signoff from a clean clone of cda62a8: the same four verdicts as release-1 (slices PASS, tops OPEN on the IR tool row), every own script passed
     - as release-1
     - 0
     - as release-1
     - as release-1
     - 0 (sign-off DRC passed)
     - as release-1
     - release.rst
   * - final-eco-slice-5
     - mvcc_slice (final, ECO)
     - make route-final-mvcc_slice: the final's changed cones patched into the base slice's routed database (3,544 cells added, 1,209 removed by the patch), 234 new flops on 25 new leaf buffers, repaired on global routes, routed, then the eco stage's rounds and fill
     - +7.7 (extracted)
     - 0
     - +18.4 SS, +10.1 FF
     - 392 tracks over the adjusted capacity in the patch's route, all with free tracks, cleared by the router
     - 0
     - 6,525.6 (41,997 cells)
     - final_eco.rst
   * - final-slice-signoff-2
     - mvcc_slice (final, ECO)
     - whole sign-off of final-eco-slice-5 with the frozen check of placement and clock tree: every check passed but record, whose figures in runs/signoff.csv were the relaid drop's and were replaced by this run's
     - +7.1 (sign-off)
     - 0
     - +4.3 (sign-off, FF)
     - as final-eco-slice-5
     - 0 (sign-off DRC passed)
     - 6,525.6
     - final_eco.rst
   * - final-eco-top-1
     - mvcc_engine (final, ECO)
     - make route-final-mvcc_engine on final-eco-slice-5's views: one changed endpoint from the proof, 43 gates patched in and 12 removed, routed, then the eco stage's clock balance (35 delays) and rounds aimed at 40 ps of setup slack, and fill
     - +33.9 (extracted)
     - 0
     - +27.3 SS, +10.2 FF
     - no new overflow in the patch's incremental route (no congestion markers stored)
     - 0
     - 6,748.5 (39,968 cells)
     - final_eco.rst
   * - final-engine-signoff-2
     - mvcc_engine (final, ECO)
     - whole sign-off of final-eco-top-1 with the frozen check of placement and clock tree: every check passed but the IR drop's tool row (2.81% VDD), record (runs/signoff.csv held the relaid drop's figures, replaced by this run's) and levels (the slice's report of final-slice-signoff-2 said FAIL on its record)
     - +51.0 (sign-off)
     - 0
     - +7.2 (sign-off)
     - as final-eco-top-1
     - 0 (sign-off DRC passed)
     - 6,747.2
     - final_eco.rst
   * - release-11
     - both levels, both revisions
     - release 1.1, make signoff from a clean clone of 0889c3f: slices PASS, tops OPEN on the IR tool row, every own script passed; the final levels as ECOs, identical to final-eco-slice-5 and final-eco-top-1
     - as final-slice-signoff-2 and final-engine-signoff-2 (final), release-101 (base)
     - 0
     - as those runs
     - as those runs
     - 0 (sign-off DRC passed)
     - as those runs
     - release.rst
   * - engine-ir-trial-1
     - mvcc_engine
     - the IR check alone on release 1.1's routed top with the trial grid of idea 1 (M7 pair and bump columns on the slices' centre line), as a scratch DEF; read 0.64% and 0.60% at a top clock buffer with the slices at no power, since no whole run of the slice stood in the build folder: no valid reading
     - as top-route-9
     - 0
     - as top-route-9
     - as top-route-9
     - not run
     - as top-route-9
     - ir_drop.rst
   * - engine-ir-trial-2
     - mvcc_engine
     - the IR check alone on release 1.1's routed top with the adopted grid (idea 2, M7 and M9 pairs and bump columns on the centre line), the slice's power of slice-signoff-6 given in the trial's configuration: PASS, 1.011% VDD and 1.101% VSS at slice 3's terminal
     - as top-route-9
     - 0
     - as top-route-9
     - as top-route-9
     - not run
     - as top-route-9
     - ir_drop.rst
   * - final-engine-ir-retry-1
     - mvcc_engine (final, ECO)
     - the IR check alone on release 1.1's final top (final-eco-top-1) at version 1.6d on 2026-12-24: 2.81% VDD at slice 3's strap centre, as in final-engine-signoff-2, so the command's model is unchanged
     - as final-eco-top-1
     - 0
     - as final-eco-top-1
     - as final-eco-top-1
     - not run
     - as final-eco-top-1
     - ir_drop.rst
   * - top-route-10
     - mvcc_engine
     - make route-mvcc_engine from the floorplan on the grid of the centre line, outline, signal pins, slice and table places unchanged: routed with 0 violations, eco stage, fill and GDS; sign-off's slack and clocks checks alone (engine-timing-8) gave setup +9.1 ps, hold +4.9 ps, clk port skew 36.4 ps at SS
     - +9.1 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - 7 gcell edges one track over, cleared by the router
     - 0
     - 6,676.7 (38,947 cells)
     - ir_drop.rst
   * - final-eco-top-2
     - mvcc_engine (final, ECO)
     - make route-final-mvcc_engine on top-route-10's routed database: one changed endpoint from the proof, 37 cells added and 11 removed in the patch, 92 added, 17 resized and 17 moved in all; the except lists written again by make eco-except
     - +40.8 (extracted)
     - 0
     - +19.9 SS, +10.1 FF
     - no new overflow in the patch's incremental route
     - 0
     - as top-route-10, patched
     - ir_drop.rst
   * - release-12
     - both levels, both revisions
     - release 1.2, make signoff from a clean clone of e290589: all four SIGNOFF PASS, the tops' IR 1.01% / 1.10% (base) and 0.99% / 1.08% (final), every own script passed, target exit 0; the slices byte-identical to release 1.1's but for GDS date fields
     - slice +61.9 and +7.1, top +9.1 and +43.4 (sign-off)
     - 0
     - slice +8.9 and +4.3, top +4.9 and +4.8 (sign-off, FF)
     - 2 (slices), 7 (tops), cleared by the router
     - 0 (sign-off DRC passed)
     - 5,855.1, 6,525.6, 6,676.7, 6,683.6
     - release.rst
   * - clock-trees-2
     - mvcc_engine
     - make clock-roles on release 1.2's routed top: groups by timing role, arrivals, worst paths between roles; the gated branches' upper nets extracted 45% above their estimate
     - +7.8 (extracted)
     - 0
     - +19.9 SS, +10.1 FF
     - -
     - 0
     - as top-route-10
     - clock_trees.rst

   * - top-clock-1 to top-clock-7
     - mvcc_engine
     - trial runs of the clock structure from release 1.2's placement, one change each (runs/clock_trees.rst, section 9)
     - +60.2 to +24.0 (sign-off)
     - 0
     - +8.0 to +1.3 (sign-off, FF)
     - 1 gcell edge one track over, cleared by the router
     - 0
     - as top-route-10, with the clock cells
     - clock_trees.rst

   * - top-clock-8
     - mvcc_engine
     - top-clock-7 with the base's routed repair aimed at 30 ps of setup: register clock skew 63.9 ps, port skew 30.8 ps, skew between the levels 47.8 ps (SS) and 15.2 ps (FF); partial sign-off runs only
     - +34.2 (sign-off)
     - 0
     - +8.1 func, +4.2 shift (sign-off, FF)
     - 1 gcell edge one track over, cleared by the router
     - 0
     - wire 672,783 um
     - clock_trees.rst

   * - final-top-clock-8
     - mvcc_engine (final, ECO)
     - make route-final-mvcc_engine on top-clock-8: setup +9.9 ps in the flow against 40 ps, a base clock leaf moved one site by the routed repair, except list refused, frozen check fails
     - +9.9 (extracted)
     - 0
     - +28.8 SS, +10.2 FF
     - no new overflow
     - 0
     - as top-clock-8, patched
     - clock_trees.rst

   * - top-clock-9
     - mvcc_engine
     - top-clock-8 with the eco stage's routed repair holding the clock tree's cells in place and its shift-mode round repairing hold alone: register clock skew 63.9 ps, port skew 30.8 ps, skew between the levels 47.8 ps (SS) and 15.2 ps (FF); partial sign-off runs r14-base-record and r14-base-power
     - +31.8 (extracted), +34.2 (sign-off)
     - 0
     - +8.1 func, +4.2 shift (sign-off, FF)
     - 1 gcell edge one track over, cleared by the router
     - 0
     - wire 672,764 um
     - clock_trees.rst

   * - final-top-clock-9
     - mvcc_engine (final, ECO)
     - make route-final-mvcc_engine on top-clock-9: 91 cells added, 12 removed, 63 resized, 30 moved; no base clock cell moved; except list written by make eco-except, frozen check passes (r14-final-record)
     - +45.3 (extracted), +52.7 (sign-off)
     - 0
     - +28.8 SS, +10.2 FF (flow); +6.1 FF (sign-off)
     - no new overflow
     - 0
     - as top-clock-9, patched
     - clock_trees.rst

   * - release-13
     - both levels, both revisions
     - release 1.3, make signoff from a clean clone of 04f0284: all four SIGNOFF PASS, every own script passed, target exit 0; the slices byte-identical to release 1.2's but for GDS date fields, the tops' DEF files those of top-clock-9 and final-top-clock-9
     - slice +61.9 and +7.1, top +34.2 and +52.7 (sign-off)
     - 0
     - slice +8.9 and +4.3, top +4.2 and +6.1 (sign-off, FF)
     - 2 (slices), 1 (tops), cleared by the router
     - 0 (sign-off DRC passed)
     - 5,855.1, 6,525.6, 6,689.1, 6,696.9
     - release.rst

   * - top-axi-1
     - mvcc_engine
     - make route-mvcc_engine after the AXI4-Lite slave's readies and valids were gated with the synchronized AXI reset: the top synthesized and laid out again by the scripts of top-clock-9; register clock skew 63.2 ps, port skew 19.8 ps, skew between the levels 35.1 ps (SS) and 22.0 ps (FF); a partial sign-off run of slack, clocks and electrical on the working layout, then release-14-engine
     - +10.0 (extracted), +34.5 (sign-off)
     - 0
     - +9.1 func and shift (sign-off, FF)
     - 1 gcell edge one track over, cleared by the router
     - 0
     - 6,754.6; wire 679,893 um
     - release.rst

   * - final-top-axi-1
     - mvcc_engine (final, ECO)
     - make route-final-mvcc_engine on top-axi-1, after the clock balance of an ECO stopped resizing the base's tree cells (its first run gave macro_clkbuf7500 a stronger drive and failed the frozen clock-tree check): 89 cells added, 15 removed, 17 resized, 22 moved; except list written by make eco-except
     - +36.2 (extracted), +52.3 (sign-off)
     - 0
     - +10.1 FF (flow); +9.2 FF (sign-off)
     - no new overflow
     - 0
     - 6,761.8; wire 682,647 um
     - release.rst

   * - release-14
     - both levels, both revisions
     - release 1.4, make signoff from a clean clone of 747e9bf: all four SIGNOFF PASS, every own script passed, target exit 0; the tops' DEF files those of top-axi-1 and final-top-axi-1, the slices' figures those of release 1.3
     - slice +61.9 and +7.1, top +34.5 and +52.3 (sign-off)
     - 0
     - slice +8.9 and +4.3, top +9.1 and +9.2 (sign-off, FF)
     - 2 (slices), 1 (tops), cleared by the router
     - 0 (sign-off DRC passed)
     - 5,855.1, 6,754.6, 6,525.6, 6,761.8
     - release.rst
