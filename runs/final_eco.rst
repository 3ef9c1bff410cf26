.. ----------------------------------------------------------------------------
.. final_eco.rst  Final drop as an ECO of the base, both levels
.. ----------------------------------------------------------------------------

=============================================
Final drop as an ECO of the base, both levels
=============================================

1 Method
========

From release 1.1 the final revision of each level is an ECO of the base's
database of record after its eco stage (build/LEVEL/eco.odb). The base's
RTL and scripts are unchanged, so make rebuilds that database first. The
patched RTL is synthesized, and ``make route-final-LEVEL`` then runs the
stages below into build/final_LEVEL (FINAL_METHOD = eco, the default of
flow/flow.mk). FINAL_METHOD = relayout still lays the final drop out again
on the frozen floorplan, as releases 1.0 and 1.0.1 did.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - cones
     - flow/common/eco_cones.py pairs the registers of the base's and the
       final's synthesized netlists by name and finds the endpoints whose
       function changed (register inputs, clock-gate enables, macro inputs,
       output ports). The slice, which adds 234 registers, finds them by
       simulating both netlists on 32 rounds of 64 random words. The top
       adds none. Its only change, STATUS bit 2, shows at one read address
       that no round draws, so its endpoints come from a proof of the two
       netlists (ECO_PROVE_CHANGES). The final netlist's cones of those
       endpoints are copied. A net of the base's layout stands in for a net
       of a cone where it has the same words and leaves and at most two
       gate levels more, and of such nets the one with the fewest levels is
       taken.
   * - patch
     - flow/common/eco_apply.tcl adds the copied gates and the new flops
       (as scan flops), moves the changed endpoints onto them and removes
       the gates left dead. The new gates are spread by the global placer
       around the locked base, timing driven, and legalized with every
       other cell locked. New flops are grouped by place, up to 16 within
       12 um. A group takes a leaf buffer of its own, a copy of a nearby
       leaf's driver, hung on that leaf or on its parent, whichever brings
       its flops nearest the mean clock arrival of the base's registers.
       Each new flop enters the scan chain right ahead of the nearest flop
       of the base. The touched nets are routed globally and the new cells
       repaired for slew, load, setup and hold on the global routes. The
       base's cells on the worst path to each endpoint that still misses
       then join a second setup repair. The top keeps every net of the base
       out of its repair (ECO_HOLD_BASE_NETS). The changed nets are routed
       in detail and the layout is filled.
   * - eco
     - the base's eco stage on the patched database: the top's clock
       balance against the slices' views on extracted wires, then repair
       rounds that route what they touch. The slice's rounds time both
       modes at once in the flow's constraints, whose scan enable is free,
       and the top repairs hold once more in each mode, as in the base. In
       the final drop the rounds go on while setup misses, and the top's
       aim at 40 ps of setup slack (section 3).
   * - final
     - the base's final stage (fill, GDS, reports), unchanged

``make eco-except`` writes the [frozen] except list of each final level
(signoff/LEVEL_final.eco.toml, included by the level's configuration) from
the base's and the ECO's final DEF with flow/common/eco_except.py. It names
the cells of the base that the ECO removed or moved, the registers and
clock cells that it added, and the base's clock cells that an added delay
now drives, each group with its reason. A cell that was only resized keeps
its place and is not listed. ``make eco-except-check`` fails where a
committed list differs from the layout's (seen to fail on a list short of
one removed cell, ``make eco-except-selftest``). ``make eco-pictures``
draws doc/img/LEVEL_final_eco.png, with the ECO's added cells in red and
the base's moved cells in orange over the base's cells in grey.

2 Slice
=======

The slice's ECO copies the cones of 171 changed and 234 new registers:
3,285 of the final netlist's 16,071 gates. The figures below come from the
layout that ``make route-final-mvcc_slice`` builds (final-eco-slice-5) and
its whole sign-off run (final-slice-signoff-2), both made at commit
cdde4fe's scripts with the top's changes of section 3, which leave the
slice's database byte for byte as it was.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO (final-slice-signoff-2)
     - Release 1.0 final, laid out again (final-slice-signoff-1)
   * - routed cells
     - 41,997
     - 38,511
   * - cell area, utilization of the core (sign-off)
     - 6,525.6 um^2, 55.8%
     - 6,139.0 um^2, 54.9%
   * - wire length (sign-off)
     - 792,168 um
     - 679,407 um
   * - setup slack, func, SS / TT / FF (sign-off)
     - +7.1 / +246.0 / +353.4 ps
     - +20.1 / +269.0 / +346.7 ps
   * - hold slack, SS / TT / FF (sign-off)
     - +17.9 / +14.2 / +4.3 ps
     - +2.4 ps at FF
   * - clock slew, worst pin at TT (limit 60 ps)
     - 51.4 ps
     - met
   * - clk port skew, SS / TT / FF (limit 45.45 ps)
     - 27.7 / 18.3 / 14.9 ps
     - 36.8 / 22.6 / 14.6 ps
   * - register clock arrival at SS (flow), skew
     - 343.6 to 487.5 ps, 143.9 ps
     - 333.7 to 396.4 ps, 62.7 ps
   * - power, workload at TT (sign-off)
     - 111.8 mW
     - 111.2 mW
   * - static IR drop (sign-off)
     - 0.754%
     - 0.390%
   * - throughput, latency (sign-off bench)
     - 1,545 operations per 1,000 cycles, 16 cycles
     - 1,545, 16
   * - run time from the base's database (6 threads)
     - cones 63 s, patch 76 s, eco 48 s, final 17 s
     - 138 s from floorplan to final

The ECO touched the slice as follows (sign-off's frozen figures, against
the base's final layout, and make eco-except's record). The base holds
42,575 cells, fill aside.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Slice
   * - cells_added
     - 7,395 (3,544 by the patch, the rest by its repair and the eco
       stage's)
   * - cells_removed
     - 1,260 (2.96% of the base)
   * - cells_resized
     - 364 (0.85%)
   * - cells_moved
     - 361 (0.85%)
   * - nets_rerouted
     - 17,169
   * - cells of the base touched in all
     - 1,862 (4.37%)
   * - clock tree
     - 25 leaf buffers added, for 227 of the 234 new flops; 7 flops
       joined a leaf nearby; no clock cell of the base rewired
   * - scan
     - 468 links changed; all 4 chains shift
   * - except list
     - 1,260 removed, 361 moved, 234 registers and 25 clock buffers added

.. image:: ../doc/img/mvcc_slice_final_eco.png

The picture shows where the new cones went: into the channels beside the
macro columns and along the top edge, most densely in the channel of the
version select. The green squares mark the 367 gcell edges that the
patch's global route left over their capacity, most of them in that
channel and at the macros' pin edges beside it (150% of the detailed
router's room near (190, 59) um); the detailed router cleared them with 0
violations. The slice's setup slack stays below the relaid drop's because the
copied cones must fit around the base's cells. Sign-off's worst path runs
from a way bank's register of the base (g_way[7].u_bank.take_newest)
through 24 gates, the base's compare logic and then the copied cone, to a
new flop of the version select (u_select.g_row[5].g_column[7].
g_lower.not_below_q), whose leaf buffer hangs below a leaf of the base.

3 Top
=====

This section describes final-eco-top-1, on release 1.1's base top. From
release 1.2 the final top is remade by the same flow and settings on the
base top laid out again on the grid of the slices' centre line
(final-eco-top-2), with 37 cells added and 11 removed in the patch and 42
of the base's cells touched in all. Its figures stand in the run record
Top IR drop, by layer (section 9.3).

The top's proof finds one changed endpoint (u_axi_regs.axi_rdata[2]), and
the ECO copies its cone of 43 gates and removes 12 of the base's. It adds no
register, so no clock leaf or scan link changes. The eco stage balances the
top's clock against the final slices' views (35 delays ahead of leaves), and
its repair rounds aim at 40 ps of setup slack.

The final slice's port registers are clocked 11 ps later on average than
the base slice's (363.4 against 352.5 ps at SS, flow's report), since the
new leaf buffers hang on parent nets of the slice's tree, so its outputs
come later at the top. With the usual margin of 0 ps the routed repair read
the path from g_slice[0].u_slice/rsp_data[114] to the status table at
+6.3 ps, the flow's final report at -9.7 ps and sign-off at -12.0 ps. The
slice output drives 35.7 fF with a 215 ps edge, where the repair's quick
parasitics differ most. A margin of 20 ps gave +21.6 ps in the repair,
+1.5 ps in the flow's report and -12.2 ps in sign-off. The margin of 40 ps
gave +40.7 ps in the repair and +33.9 ps in the flow's final report.

The figures below come from the layout that ``make route-final-mvcc_engine``
builds on final-eco-slice-5's views (final-eco-top-1) and its whole
sign-off run (final-engine-signoff-2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO (final-engine-signoff-2)
     - Release 1.0 final, laid out again (final-engine-signoff-1)
   * - routed cells
     - 39,968
     - 39,351
   * - cell area, utilization of the core (sign-off)
     - 6,747.2 um^2, 72.3%
     - 6,708.7 um^2, 72.3%
   * - wire length (sign-off)
     - 690,937 um
     - 688,309 um
   * - setup slack, func, SS / TT / FF (sign-off)
     - +51.0 / +180.6 / +237.4 ps
     - +30.1 / +190.6 / +250.2 ps
   * - hold slack, worst mode and corner (sign-off)
     - +7.2 ps
     - +3.7 ps (shift)
   * - clk port skew, func, SS / TT / FF (limit 45.45 ps)
     - 40.0 / 30.5 / 29.6 ps
     - 29.8 / 26.2 / 26.8 ps
   * - skew between the levels, worst at SS / FF (limit 50 ps, make
       port-clocks-final)
     - 26.5 / 25.7 ps
     - 35.4 / 24.0 ps
   * - clock slew, worst pin at TT (limit 60 ps)
     - 30.3 ps
     - met
   * - power, workload at TT (sign-off)
     - 474.1 mW
     - 471.3 mW
   * - static IR drop, VDD (sign-off, tool row)
     - 2.81%
     - 2.80%
   * - static IR drop, own stand-in, VDD / VSS at the top, and with the
       slice's drop
     - 0.52% / 0.55%, 1.28% / 1.17%
     - 0.52% / 0.55%, 0.91% / 0.92%
   * - throughput, latency (sign-off bench)
     - 1,545 operations per 1,000 cycles, 16 cycles
     - 1,545, 16
   * - run time from the base's database (6 threads)
     - proof 2 s, cones 61 s, patch 18 s, eco 234 s, final 34 s
     - about 6 minutes from floorplan to final

The ECO touched the top as follows. The base holds 52,680 cells, fill
aside.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Top
   * - cells_added
     - 126 (43 by the patch, 35 clock balance delays, the rest by repair)
   * - cells_removed
     - 12 (0.02% of the base)
   * - cells_resized
     - 30 (0.06%)
   * - cells_moved
     - 31 (0.06%)
   * - nets_rerouted
     - 375
   * - cells of the base touched in all
     - 70 (0.13%)
   * - clock tree
     - 35 delays added ahead of leaves, 35 leaf buffers of the base behind
       them
   * - scan
     - no link changed; all 20 chains shift
   * - except list
     - 12 removed, 31 moved, 35 clock buffers added, 35 rewired

.. image:: ../doc/img/mvcc_engine_final_eco.png

The few red cells of the picture are the read multiplexer beside the AXI
registers at the east edge and the clock balance's delays. The picture is
drawn by ``make eco-picture-mvcc_engine`` from the last layouts, those of
release 1.4 (top-axi-1 and final-top-axi-1), while the table gives release
1.1's figures.

4 Trials
========

The slice's ECO was tried on 2026-12-24 before these scripts were
committed. Each row names a finding and the change that it led to.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Change
   * - Release 1.0.1's trial (final-eco-slice-4): setup -236 ps, clock
       slew 233 ps at 214 new flops, 4 new flops hung on each base leaf
     - the first new flops took the nearest leaves, so later ones went up
       to 175 um from theirs: new flops now get leaf buffers of their own
   * - A cone's input taken from the third inverter of a repair chain
       (s_req[118] through 7 inverters, 1,165 ps)
     - of the layout nets with a cone net's function, the one with the
       fewest gate levels is taken
   * - New leaf buffers on the parent net of a leaf: 153 ps of slew at a
       BUFx2 parent with 9 loads, flops 110 ps late
     - a parent must have a driver of strength 4 or more and takes one new
       buffer; leaf or parent is chosen by the mean arrival
   * - Hung below a leaf, one level later, new launching flops came 150 ps
       after the capturing ones (-33.6 ps)
     - the choice between leaf and parent aims at the mean clock arrival of
       the base's registers (+7.7 ps, flow)
   * - Repair on placement estimates: -12 ps estimated, -197 ps routed;
       on global routes: -137 ps estimated, -105 ps routed
     - the patch repairs on global routes
   * - The routed repair stopped after two rounds at -104.9 ps ("too far
       from its target for new wires to pay")
     - it goes on with rounds while setup misses: -33.6 ps after 7 rounds,
       then +7.7 ps with the clock choice above
   * - Timing-driven global placement spread the new registers along long
       paths (hint_tag flops from 59 to 235 um in x) and buffered the base
     - registers stay where the wires put them, and the placer changes no
       cell
   * - The random comparison missed the top's change and copied 8 cones of
       unchanged registers instead
     - the top's endpoints come from a proof of the two netlists

5 Open
======

* The final slice meets setup by 7.1 ps at SS, against 20.1 ps for the
  relaid drop, and its register clock skew is 143.9 ps against 62.7 ps.
  No limit binds the skew, but paths between the new flops and the
  base's registers carry it.
* The final slice's wire length is 16.6% above the relaid drop's, and its
  static IR drop 0.754% against 0.390% of the slice's 1.0%.
* The top needs a setup margin of 40 ps in its routed repair, chosen from
  the three trials of section 3, because the repair's parasitics read one
  slice output's net about 20 ps better than the final extraction.
* The comparison of the slice's endpoints is a simulation on random words,
  so an endpoint that differs only on values that no round draws would be
  taken as unchanged. The equivalence checks of the result (sign-off equiv
  and rtl, make equiv-final-mvcc_slice) are the proof, and they pass.
