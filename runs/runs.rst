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
