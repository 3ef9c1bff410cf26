.. ----------------------------------------------------------------------------
.. own_checks.rst  Own sign-off scripts on the routed levels
.. ----------------------------------------------------------------------------

==============
Run own-checks
==============

1 What was run
==============

The project's own scripts ran on the routed slice of slice-signoff-2 (as
rebuilt for slice-signoff-3) and on the routed top, first of top-route-5
(commit 363a256 of the scripts) and again of top-route-6 (commit 40e5591).
The figures below are those of top-route-6, the layout of engine-signoff-4,
with top-route-5's where they differ in a way that matters. Each script has
a self-test that was seen to fail on a bad input. The commands are those of
the root Makefile.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Script
     - Result
     - Time
   * - ``make flat-timing``
     - 4 of 4 sessions pass
     - 48 s
   * - ``make port-clocks``
     - fails on the skew between the levels at slices 1, 2 and 3 at SS
       and 1 and 2 at FF, then listed in signoff/pending (closed in
       section 6)
     - 17 s
   * - ``make vt-share``
     - pass, 0% SLVT at both levels
     - under 1 s
   * - ``make scan-shift-mvcc_slice``, ``scan-shift-mvcc_engine``
     - pass, 4 and 20 chains on the final netlists
     - 2 s, about 1 minute
   * - ``make route-check-mvcc_slice``, ``route-check-mvcc_engine``
     - pass, with the gate on constraints, endpoints, macros, supply pins
       and unrouted nets
     - 3 s, 4 s

2 Flat timing
=============

Both final netlists are read, the slice as a module, with the top's
parasitics and, by read_spef -path, the slice's for each of its four copies,
one corner a session. The table gives the worst slack between registers and
macros of both levels, and through the slices' pins.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Setup / hold through slice pins (ps)
   * - func, SS
     - +6.3
     - +25.7
     - +96.4 / +115.6
   * - func, FF
     - +356.1
     - +10.3
     - +492.7 / +36.7
   * - shift, SS
     - +9,030.8
     - +25.7
     - +6,459.9 / +115.6
   * - shift, FF
     - +9,447.1
     - +10.3
     - +6,723.1 / +36.4

The slice's endpoints read flat equal its own report (+39.5 ps setup at
SS, +14.6 ps hold at FF). Port paths are shown but not judged here: the
port budgets count from the mean clock arrival at the registers, which read
flat takes in the slices' registers (595.9 ps at SS against 629.5 ps at the
top's 10,856 alone) and moves every budget by 34 ps. Read flat, the worst
port paths of top-route-6 then show -46.0 ps setup to the rsp outputs and
-17.0 ps hold from the inputs at SS; sign-off judges the port budgets at the
top with the slices as timing views. On top-route-5, where the two means
were 19 ps apart, the flat port paths kept +17.2 ps setup and +12.7 ps
hold.

3 Clocks at the port registers
==============================

The insertion delay and skew at each level's port registers are listed
below.

.. list-table::
   :header-rows: 1

   * - Level, clock, corner
     - Port registers
     - Insertion (ps), min to max, mean
     - Skew (ps)
   * - slice, clk, SS
     - 387
     - 357.6 to 387.9, 368.1
     - 30.4
   * - slice, clk, FF
     - 387
     - 192.3 to 213.2, 202.2
     - 21.0
   * - top, clk, SS
     - 2,189
     - 585.8 to 674.4, 626.9
     - 88.6
   * - top, clk, FF
     - 2,189
     - 313.6 to 405.7, 341.5
     - 92.1
   * - top, axi_clk, SS
     - 120
     - 590.3 to 601.2, 596.6
     - 10.9
   * - top, axi_clk, FF
     - 120
     - 340.4 to 350.9, 345.6
     - 10.4

The slices' clock pins are reached at 221 to 227 ps at SS, and their port
registers 362 to 364 ps later. The top registers facing a slice are held to
50 ps of the slice's mean port-register arrival (specification, section
11.3). The table gives the worst offset at each slice.

.. list-table::
   :header-rows: 1

   * - Slice
     - SS, top-route-6 (ps)
     - FF, top-route-6 (ps)
     - SS, top-route-5 (ps)
   * - 0
     - +44.9
     - +14.7
     - +39.8
   * - 1
     - +82.0 (status table lookup, capture)
     - +80.2
     - +56.3
   * - 2
     - +64.8
     - +55.0
     - +66.2
   * - 3
     - +50.3
     - +18.3
     - +47.6

The top's tree clocks the registers that face slices 1 and 2 late, most of
all the status table's lookup registers beside the table macros. Flat
timing through the slice pins keeps +96.4 ps of setup and +36.4 ps of hold,
so the miss costs the slices' budget on paper only. It was listed in
signoff/pending until the layouts of section 6 closed it, and its row is
removed.

4 SLVT share
============

The slice has 44,890 cells, 79.8% RVT and 20.2% LVT, and the top of
top-route-6 55,556 cells, 88.2% RVT and 11.8% LVT. No level uses SLVT,
against a limit of 32%.

5 Not run
=========

The flat check does not judge the top's port paths, as above. The port
clock check runs in func mode alone, and does not trace scan ports.

6 On the frozen outlines
========================

The same scripts ran again on slice-route-3 and top-route-9, the layouts of
record (runs/closure.rst), rebuilt from commit 60404fe, with the floorplan check's new
grid and zone items and the equivalence check on each level's final netlist.
All passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result on slice-route-3 and top-route-9
   * - ``make fpcheck-mvcc_slice``
     - 52.9% placed, 53.9% with the drop at 8% of the cells, every zone at
       most 32% of its rows
   * - ``make fpcheck-mvcc_engine``
     - channels 10.26 um, the four slices on the 0.432 x 2.16 um grid,
       chains of 2,712 flops
   * - ``make flat-timing``
     - 4 of 4 sessions pass; between registers and macros setup +31.2 ps
       (func, SS) and hold +10.1 ps (func and shift, FF); through the slice
       pins setup +77.9 ps and hold +16.0 ps
   * - ``make port-clocks``
     - pass; slice port registers 32.9 ps (SS) and 19.3 ps (FF) of skew;
       skew between the levels at most 31.5 ps (SS) and 23.0 ps (FF)
       against 50 ps
   * - ``make vt-share``
     - 0% SLVT at both levels (slice 25.4% LVT of 35,862 cells, top 16.3%
       LVT of 39,840)
   * - ``make scan-shift-mvcc_slice``, ``scan-shift-mvcc_engine``
     - pass, all 20 chains on the final netlists
   * - ``make equiv-mvcc_slice``, ``equiv-mvcc_engine``
     - equivalent, each level's final netlist against its RTL (18 s for
       the top)
   * - ``make route-check-mvcc_slice``, ``route-check-mvcc_engine``
     - pass
   * - ``make reset-x``, ``make bumps-check``
     - pass
   * - ``make ir-spread``, ``make ir-spread-selftest``
     - pass, 0.53% VDD and 0.56% VSS at the top (runs/ir_drop.rst,
       section 7); four bad inputs refused

7 Final drop
============

Each check of section 6 but the bump-source check has a twin for the final
drop (``-final`` in its name), which reads build/final_LEVEL and the patched
RTL in build/final and works in folders of its own. The final's floorplan
check also compares the placed design's outline, macros, pins and special
wiring with the base's. Its self-test moves a macro in a copy of the final
slice, and the outline, a macro, a pin and an M6 strap in a copy of the base
slice, and each was reported as a failure. Its first run failed on its own
input script, whose pattern took only pins with PLACED status, while the
final's pins are FIXED; the pattern now takes both. All twins passed on
final-slice-route-2 and final-top-route-2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result on final-slice-route-2 and final-top-route-2
   * - ``make fpcheck-final-mvcc_slice``
     - 53.4% placed against 57%; outline, 16 macros, 451 pin shapes and
       83,716 wires and vias of the grid as in the base
   * - ``make fpcheck-final-mvcc_engine``
     - channels 10.26 um; outline, 6 macros and partitions, 925 pin shapes
       and 253,419 wires and vias of the grid as in the base
   * - ``make fpcheck-final-selftest``
     - the moved outline, macro, pin and strap were each rejected
   * - ``make route-check-final-mvcc_slice``, ``-mvcc_engine``
     - pass, 0 violations, hold +10.1 ps (slice) and +10.3 ps (top) at FF
   * - ``make flat-timing-final``
     - 4 of 4 sessions pass; setup +7.5 ps (func, SS) and hold +10.1 ps
       (FF) between registers and macros; through the slice pins +21.4 ps
       and +16.8 ps
   * - ``make port-clocks-final``
     - pass; skew between the levels at most 35.4 ps (SS) and 24.0 ps (FF)
       against 50 ps; the slice's 387 port registers spread over 52.3 ps
       at SS (32.9 ps in the base), where sign-off reads a port skew of
       36.8 ps (final-slice-signoff-1)
   * - ``make vt-share-final``
     - 0% SLVT (38,511 and 39,351 cells)
   * - ``make scan-shift-final-mvcc_slice``, ``-mvcc_engine``
     - pass, all 20 chains
   * - ``make reset-x-final``
     - pass, no control output unknown after reset
   * - ``make equiv-final-mvcc_slice``, ``-mvcc_engine``
     - equivalent, each final netlist against the patched RTL

8 Four-state reset check from three phase starts
================================================

The four-state reset check runs three times in each revision, with the
divider's phase register unknown at power-up, at 0 and at 1 (``+phase=x``,
``0`` and ``1`` of checks/reset_x_tb.sv), and both resets falling from an
unknown value a quarter period after time 0. At 0 the AXI clock makes no
edge while both resets are asserted. Results in the simulator, in the
working tree, on the day of the change:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - before the AXI reset mend (commit dd89020's mvcc_axi_regs)
     - phase x and 1 pass; phase 0 fails with RESET_X FAIL 40 unknown
       samples of control outputs: axi_awready, axi_wready, axi_arready,
       axi_bvalid and axi_rvalid are unknown from cycle 16 until the first
       clk_axi edge after the release
   * - with the mend (commit 6338fcc), base and final
     - all three pass, 7,735 samples each, link-up at cycle 280
   * - self-test, the lane credit counter without its reset
     - rejected at each of the three phases (1,048 unknown samples)

Each start is a make target of its own log (build/own_checks/reset_x,
reset_x_x.log, reset_x_0.log and reset_x_1.log), and ``make reset-x``
passes only when all three pass.
