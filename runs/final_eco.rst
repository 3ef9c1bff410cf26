.. ----------------------------------------------------------------------------
.. final_eco.rst  Final drop as an ECO of the base slice, trials
.. ----------------------------------------------------------------------------

==================================================
Runs final-eco-slice-1 to 4: the slice as an ECO
==================================================

1 Method
========

The final revision of the slice can be built as an ECO of the base slice's
database of record after its eco stage (build/mvcc_slice/eco.odb), with
``make eco-final-mvcc_slice`` into build/eco_final_mvcc_slice. The release
flow does not use it: ``make signoff`` and CI still lay the final drop out
again on the frozen floorplan (FINAL_METHOD = relayout, the default of
flow/flow.mk). The ECO runs in three stages of flow/flow.mk.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - cones
     - flow/common/eco_cones.py compares the base's and the final's
       synthesized netlists endpoint by endpoint (register inputs, clock-gate
       enables, macro inputs and output ports), with registers paired by
       name. Each endpoint is simulated on 32 rounds of 64 random words with
       a bias of their own at the register outputs, ports and macro outputs,
       and an endpoint changes where a word or its set of leaves differs.
       The new netlist's cones of changed and new endpoints are copied into
       the layout. A net of the new netlist is taken from the layout
       instead where a layout net has the same words, the same leaves and at
       most two gate levels more.
   * - patch
     - flow/common/eco_apply.tcl adds the copied gates and new flip-flops
       (as scan flops), moves the changed endpoints onto them and removes
       the gates left dead. The new cells are spread by the global placer
       around the locked base (density 0.55, routability driven) and
       legalized with every other cell locked. Each new flop takes the
       nearest clock leaf of its clock, at most four to a leaf, and enters
       the scan chain right ahead of the nearest flop of the base, whose SI
       net it takes over. The touched nets are routed globally, the new
       cells alone are repaired for slew, load, setup and hold on estimated
       wires with every cell of the base under dont_touch, the cells that
       the repair adds or resizes are legalized, and the touched nets are
       routed in detail.
   * - eco, final
     - the base's eco stage (routed repair in both modes) and final stage
       (fill, GDS, reports), unchanged

2 Results
=========

The trial runs named here were made on 2026-12-24 with ``make
eco-final-mvcc_slice`` from the base slice's database as commit cda62a8
lays it out, with the scripts as committed with this record. The
last of them, final-eco-slice-4, was judged by the sign-off command with
``--only parasitics,slack,clocks,frozen,equiv`` on its layout (``-D
slice=build/eco_final_mvcc_slice``), by the project's equivalence check and
by its scan shift check. The whole sign-off was not run on it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO trial (final-eco-slice-4)
     - Release 1.0 final slice, laid out again
   * - endpoints changed, added
     - 171 registers, 234 registers
     - (not applicable)
   * - gates copied from the new netlist
     - 3,285 of 16,071
     - (all placed afresh)
   * - cells added and removed by the patch
     - 3,519 added, 1,199 removed
     - (all placed afresh)
   * - cells of the base changed by the patch's repair
     - 130
     - (not applicable)
   * - [frozen] figures (sign-off, against the base's final layout)
     - cells_added 6,716, cells_removed 1,199, cells_resized 3,
       cells_moved 106, nets_rerouted 15,821
     - (placement not compared)
   * - scan links changed
     - 470 (235 new flops); all 4 chains shift (2,198 to 2,281 flops)
     - chains stitched afresh; all shift
   * - cells, utilization (flow's report)
     - 41,379, 55.2%
     - 38,511, 54.4%
   * - setup at SS (sign-off)
     - -236.0 ps, 286 of 19,746 endpoints miss
     - +20.1 ps
   * - hold at SS, TT and FF (sign-off)
     - +12.2, +12.4, +6.2 ps
     - +2.4 ps at FF
   * - clock slew at TT (sign-off)
     - 233 ps at 214 flop clock pins, against 60 ps: a miss
     - met
   * - clock skew of all registers at SS (flow's report)
     - 108.3 ps (349.4 to 457.8 ps)
     - 62.7 ps (333.7 to 396.4 ps)
   * - parasitics, frozen (pins, pin order, outline), equiv (sign-off)
     - pass, pass, pass
     - pass, pass, pass
   * - detailed routing violations
     - 0
     - 0
   * - run time, cones + patch + eco + final
     - 69 + 130 + 33 + 21 s
     - 138 s from floorplan to final

The worst setup paths end at the sweep's next-anchor registers
(u_select.anchor_next_q) and at the update unit's floor registers, through
the F update logic, whose new cone is about 30 gates deep. Synthesis left
that cone with no slack by its estimate, and the relaid final drop met it
only with its cells placed together and sized by the full repairs of every
stage. In the ECO its gates lie between the base's registers that feed it,
around the locked base, and the repair may size only the new cells. The
clock slew misses are at the new flops, whose clock pins hang on the base's
leaf nets, up to four to a leaf, without a buffer of their own.

The trials before it found the following, each mended in the scripts.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Trial finding
     - Mend
   * - A layout net of the same random words but other leaves stood for a
       net of the new netlist (a wide condition never drawn), and the
       paired equivalence check failed on 88 registers
     - a net is taken from the layout only with the same leaves
   * - Nets taken from the late end of the base's logic made the new
       cones 650 ps too slow
     - at most two gate levels deeper than in the new netlist
   * - Each new cell at the mean of its neighbours, then legalized:
       routing left 1,073 violations after 30 rounds, setup -653 ps
     - the global placer spreads the new cells (density 0.55, routability
       driven), and the layers' reserve in the patch's routes is 0.10:
       428 tracks of overflow left, which the detailed router cleared
   * - A repair that may also resize the base's cells touched 7,172 of
       them and left -175 ps
     - only the new cells are repaired
   * - 772 nets had no or partial parasitics in sign-off: the new flops'
       names carried plain brackets, which a DEF reader takes for a bus
       index, and nets that only gained a load kept their old wires
     - the new flops' names keep their brackets escaped as the base's do,
       and every net that gains a pin is routed again

3 Open
======

* Setup misses by 236 ps and the new flops' clock slew by 173 ps, so the
  ECO is not signed off, and the release flow keeps the relaid final drop
  with its [frozen] check of pins, pin order and outline. The next steps
  are a placement of each deep cone in one region near its endpoints, a
  clock buffer for each group of new flops at its leaf, useful skew on
  those leaves, and a repair that may size the base's cells on the paths
  that miss only.
* The rest of the sign-off (DRC, LVS, IR drop, gate-level runs and the
  other checks) was not run on the ECO's layout. The [frozen] placement
  and clock_tree comparison with its except list (the 1,199 removed and
  130 repaired cells are listed by name in
  build/eco_final_mvcc_slice/reports/eco_apply.txt) is not written.
* The top's ECO (the status register's sweep bit and the final slices'
  views on the base top's database) was not tried.
* The comparison of endpoints is a simulation on random words with the
  leaves compared too, so an endpoint that differs only on values that no
  round draws would be taken as unchanged. The equivalence checks of the
  result are the proof, and they passed.
