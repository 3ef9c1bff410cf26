.. ----------------------------------------------------------------------------
.. ir_drop.rst  Top static drop, decomposed, and the spread stand-in
.. ----------------------------------------------------------------------------

=======================
Top IR drop, by layer
=======================

1 Design and limits
===================

The top feeds four hardened slices from a micro-bump array through M9, M8
and M7 straps to the slices' M6 pin straps. The specification (section 10,
Power grid) shares the 3% static drop per rail as 1.0% in the slice, fed at
its pins, and 2.0% at the top, from the bumps to the slice pins. The top
draws 493.6 mW (705.1 mA a rail at 0.7 V), of which each slice takes
114.9 mW (164.2 mA) and the top's own cells and status table 33.9 mW.

Engine-signoff-4 failed the top's share at 2.816% (19.7 mV) on VDD and
2.642% (18.5 mV) on VSS, both at the terminal of g_slice[3].u_slice. The
sign-off analysis hangs each slice's whole current on the centre of each of
its 27 M6 pin straps of the rail (x = 199.341 um). This record splits that
drop by layer and compares it with the project's own check, which draws the
slice current where the slice's cells draw it.

2 What was run
==============

Nothing of sign-off was run again. The decomposition reads engine-signoff-4's
own output (ir/VDD.current.csv, ir/VSS.current.csv and the IR script's layer
resistances). The stand-in ran as below, with two threads, on the routed
top of top-route-6 and the power tables of engine-signoff-4 and
slice-signoff-3.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Command
     - Result
     - Time
   * - ``make -f checks/ir_spread.mk ir-spread``
     - pass, 0.512% (VDD) and 0.627% (VSS)
     - 19 s
   * - ``make -f checks/ir_spread.mk ir-spread-centre``
     - fail, 2.560% (VDD) and 3.352% (VSS)
     - 13 s
   * - ``make -f checks/ir_spread.mk ir-spread-selftest``
     - pass, 4 bad inputs refused
     - 36 s

3 Decomposition of the sign-off drop
====================================

The current file gives each grid segment's current but not its direction or
resistance. The direction was recovered from Kirchhoff's current law at each
node (residual under 1 uA), and each segment's resistance was taken from the
sheet resistance and width (M6 0.38 ohm a square at 0.288 um, M7 0.401 at
0.544 um, M8 and M9 0.401 at 2.0 um) or the cut resistance over the cuts it
stands for (V6 8.2 ohm over 28 cuts, V7 8.2 over about 9.5, V8 6.3 over
about 12). The path starts at the pin strap that takes the most current
(6.61 mA on VDD at y = 18.441 um, 7.56 mA on VSS at y = 153.057 um) and
follows, node by node, the branch that brings the most current, up to a
bump. The table below gives the drop along that path by layer, in mV.

.. list-table::
   :header-rows: 1

   * - Part
     - VDD (mV)
     - VSS (mV)
   * - Bumps (ideal sources)
     - 0
     - 0
   * - M9
     - 0.09
     - 0.00
   * - V8
     - 0.51
     - 0.06
   * - M8
     - 10.70
     - 0.44
   * - V7
     - 0.29
     - 0.15
   * - M7
     - 0.38
     - 1.60
   * - V6
     - 1.48
     - 1.72
   * - M6 pin strap
     - 7.14
     - 14.88
   * - Sum along the path
     - 20.59
     - 18.86
   * - Reported at the slice terminal
     - 19.71
     - 18.50

The sums come out 0.9 mV (VDD) and 0.4 mV (VSS) above the reported drop.
Inside each via array the solver meshes the wide straps into lanes whose
resistances are not in its output, so those segments carry an estimate;
the closure error is the measure of it.

The model of the slice current makes most of this drop. The M6 pin strap
term is the stub from the nearest V6 via to the strap centre, 0.965 um on
VDD and 1.861 um on VSS, which carries the strap's whole 5 to 7.6 mA. That
stub and the V6 array next to it give 8.6 mV of VDD's drop and 16.6 mV of
VSS's. The 10.7 mV in M8 on VDD comes from the four slices' 657 mA entering
the grid along one column about 1 um wide, so that M8 must carry it sideways
to bumps 25 um off the column. On VSS the bumps stand over that column
(x = 200 um), so M8 takes little and the stub dominates.

4 Stand-in check
================

checks/ir_spread.py builds each rail's grid from the routed top DEF's
special nets: every M6, M7, M8 and M9 strap and every V6, V7 and V8 array,
with the slices' M6 pin straps taken from the slice LEF. Each crossing is one
node as large as the overlap of its two wires, and each wire's length is
counted between the overlaps. Layer resistances are those of the sign-off
script. The bump points of the power sources are ideal. Each slice
instance's power (Liberty power plus the macro figure of the slice's
limits) is spread over its footprint, split between the two nearest pin
straps of the rail and placed along them at 1.08 um steps. Top cells draw on
the nearest top M6 strap. The grid is solved by conjugate gradients, and the
slice's own drop from its sign-off report is added.

The stand-in's figures are listed below. The centre rows hang each slice's
current in equal shares on its strap centres, as a cross-check against
sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Rail
     - Top drop
     - Slice drop
     - Sum
     - Verdict
   * - ir-spread (spread)
     - VDD
     - 0.512% (3.59 mV)
     - 0.716%
     - 1.228%
     - pass
   * - ir-spread (spread)
     - VSS
     - 0.627% (4.39 mV)
     - 0.710%
     - 1.337%
     - pass
   * - ir-spread-centre
     - VDD
     - 2.560% (17.92 mV)
     - 0.716%
     - 3.275%
     - fail
   * - ir-spread-centre
     - VSS
     - 3.352% (23.46 mV)
     - 0.710%
     - 4.062%
     - fail
   * - engine-signoff-4
     - VDD
     - 2.816% (19.7 mV)
     - not added
     - not added
     - fail
   * - engine-signoff-4
     - VSS
     - 2.642% (18.5 mV)
     - not added
     - not added
     - fail

With centre feed the stand-in lies 0.26 points under sign-off on VDD and
0.71 over on VSS. Sign-off joins the straps of a slice at one terminal, so
the weaker straps take less current (5.0 to 6.6 mA on VDD, 3.7 to 7.6 mA on
VSS), where the stand-in gives each 5.86 mA and reports the worst strap
centre. A trial with the script's ``--terminal-ohms`` option (no make
target), which joins each slice's strap centres to one terminal node, gave
2.23% (VDD) and 2.26% (VSS) at 0.1 mohm, with the per-strap currents within
0.2 mA rms of sign-off's. At 0.7 ohm it read 2.82% on VDD, but no single
value fits both rails. The spread of the two
models' figures is taken as the stand-in's accuracy against sign-off's
solver, about 0.6 points at this drop.

The path decomposition of the stand-in, in mV, is given below for the worst
node of each run.

.. list-table::
   :header-rows: 1

   * - Run, rail
     - M6
     - V6
     - M7
     - V7
     - M8
     - V8
     - M9
   * - spread, VDD
     - 0.94
     - 0.18
     - 0.39
     - 0.03
     - 0.89
     - 0.01
     - 1.14
   * - spread, VSS
     - 1.10
     - 0.19
     - 0.33
     - 0.02
     - 1.15
     - 0.05
     - 1.55
   * - centre, VDD
     - 4.52
     - 1.27
     - 2.87
     - 0.23
     - 9.02
     - 0.00
     - 0.00
   * - centre, VSS
     - 9.63
     - 1.21
     - 2.58
     - 0.21
     - 9.80
     - 0.00
     - 0.04

With the current spread, the worst node of each rail moves into slice 3's
straps away from the centre column ((203.04, 45.44) um on VDD, (147.96,
23.46) um on VSS), and the drop is shared evenly between the pin strap, M8
and M9. The grid itself holds the top's 2.0% with a wide margin. Going from
centre to spread feed lowers the stand-in's VDD drop from 17.92 to 3.59 mV,
so about four fifths of the centre-fed drop is made by the point feed.

5 Self-test
===========

The self-test runs the check on four bad inputs. With only the bumps at or
above 480 um kept, the lower slices are fed from afar and the check fails at
33.0% (VDD) and 34.7% (VSS). Sources moved 3 um east onto the other rail's
straps, a DEF line of an M8 strap cut after its first point, and a missing
sources file each stop the check with an input error (exit 2).

6 Weaknesses and open items
===========================

- The sign-off verdict stands: the top still fails sign-off's IR check
  (2.88% on the layout of record, section 7), and the stand-in does not
  replace it. The miss stays listed in signoff/pending under a 'tool:' row.
- The decomposition of section 3 was made by a scratch script that is not in
  the repository, and rests on estimated resistances inside the via arrays
  (closure 0.9 and 0.4 mV). Following the largest voltage step instead of
  the largest current puts 19.4 of VDD's 19.8 mV in the M6 strap, so the
  split depends on the path rule.
- The stand-in lumps each strap crossing into one node. Its centre-feed
  figures differ from sign-off's by up to 0.71 points, and no solve of a
  case with a known answer was made to test the solver.
- Inside the slice, current is projected straight onto the two nearest M6
  straps, and the slice's M5 and M6 resistance is left to its own figure
  (0.716%), which sign-off computed with every pin ideal. Adding the two
  worst drops assumes that they fall on the same spot.
- The SRAMs take 89% of the slice's power, and their current is spread
  evenly over their footprints. Where their supply pins draw it is not
  modelled.
- Top cells draw on the nearest top M6 strap. M5 and below at the top are
  not modelled, nor any bump or package resistance (as in sign-off).
- M8 and M9 take M7's 0.401 ohm a square, since the kit gives them none.
- The power tables are read from the last whole sign-off runs under
  build/signoff. A new layout needs new sign-off runs, or the check reads
  stale power.
- Current density is not checked.

7 On the layouts of record
==========================

Sections 2 to 4 were made on top-route-6. On top-route-9, with the slices on
the 2.16 um grid and the supply sources regenerated from its straps, the
sign-off run engine-signoff-7 reads:

::

   OPEN  ir           1 of 2 items passed, 952 s
         fail drop/VDD: 2.8833 % (at most 2), 20.2 mV at g_slice[3].u_slice (197.451, 80.817)

VSS passes. The worst VDD node is again at the centre of one of slice 3's M6
pin straps. ``make ir-spread`` on the same layouts and the power tables of
engine-signoff-7 and slice-signoff-6 gives:

::

   CHECK path/VDD INFO mV along the largest current, worst node to a bump, 14 steps: M6 1.18, V6 0.18, M7 0.38, V7 0.03, M8 0.59, V8 0.01, M9 1.31
   CHECK drop_top/VDD PASS 0.525 % (at most 2), 3.68 mV at M6 (204.336, 200.697) in g_slice[2].u_slice
   CHECK drop_sum/VDD PASS 1.190 % (at most 3): top 0.525 + slice 0.665
   CHECK path/VSS INFO mV along the largest current, worst node to a bump, 52 steps: M6 0.58, V6 0.09, M7 0.19, V7 0.01, M8 0.27, V8 0.00, M9 2.78
   CHECK drop_top/VSS PASS 0.559 % (at most 2), 3.91 mV at M6 (398.520, 396.780)
   CHECK drop_sum/VSS PASS 1.047 % (at most 3): top 0.559 + slice 0.488

The figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6
     - top-route-9
   * - sign-off drop, VDD
     - 2.82% (fail)
     - 2.88% (fail, tool row)
   * - sign-off drop, VSS
     - 2.64% (fail)
     - under 2.0% (pass)
   * - spread check, top, VDD and VSS
     - 0.51% and 0.63%
     - 0.53% and 0.56%
   * - spread check with the slice's own drop, VDD and VSS
     - 1.23% and 1.34%
     - 1.19% and 1.05%

The sign-off command was tried again at version 1.6d on this layout, and
its model is unchanged: the row stays, with its reason starting with 'tool:'.

8 Retry at version 1.6d
=======================

The check was run once more on top-route-9, on 2026-12-23, as
``signoff run signoff/mvcc_engine.toml --only ir`` (run engine-ir-retry-1,
18 minutes beside other runs). It gave the same figure and location as
engine-signoff-7, so the model is unchanged and the row stays open as a tool
row.

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1062 s
           fail drop/VDD: 2.8833 % (at most 2), 20.2 mV at g_slice[3].u_slice (197.451, 80.817)
           note: static, with ideal supplies: VDD at the 2457 points of power.sources; VSS at the 2052 points of power.sources

9 Grid on the slices' centre line
=================================

Sign-off hangs each slice's whole current on the centres of the slice's
27 M6 pin straps of each rail, joined at one terminal, and those centres
lie on one north-south line through the column of slices (x = 197.451 um).
Section 3 put most of the 20.2 mV on that line: the M6 stub from the centre
to the nearest V6 array (0.965 um on VDD, 1.861 um on VSS), and on VDD the
M8 path to bumps 25 um off the line. The grid and bump map were therefore
designed to meet the line. The specification (section 10, Power grid)
gives the result and derives its drop by part.

9.1 Ideas tried
---------------

Each idea was built by a scratch script that ran the grid script on the
routed top of release 1.1 (top-route-9) and wrote its DEF, so that only the
grid differed, and judged by the stand-in in three ways: fed as the cells
draw the current (``ir-spread``), with equal shares at each strap centre
(``ir-spread-centre``), and with each slice's strap centres joined at one
terminal as sign-off joins them (the script's ``--terminal-ohms 0.0001``).
The power tables were those of release 1.1's sign-off runs. The table
below gives the top's drop on VDD and VSS in percent.

.. list-table::
   :header-rows: 1

   * - Idea
     - Centre
     - Terminal
     - Spread
     - Sign-off
   * - 0: release 1.1's grid and bumps
     - 2.61, 1.61
     - 2.27, 0.95
     - 0.53, 0.56
     - 2.88 and under 2.0 (engine-signoff-7)
   * - 1: one M7 pair on the line, 72 nm apart, VSS west and VDD east, so
       that every strap meets a V6 array of its net 36 nm from its centre;
       bump columns of both rails on the line and every 50 um from it, rows
       as before (VDD at 25 + 50j um, VSS half a pitch above)
     - 1.51, 1.69
     - 0.83, 1.00
     - 0.48, 0.52
     - no valid reading (engine-ir-trial-1, below)
   * - 1b to 1d: as 1, with the rows moved (VDD at 50, 30 or 18.6 um and VSS
       25 um from it)
     - 2.04 to 1.50, 1.86 to 1.58
     - 0.80 to 0.85, 0.91 to 1.03
     - 0.48 to 0.60, 0.47 to 0.62
     - not run
   * - 2: as 1, with an M9 pair on the line (VSS at x - 1.5 um, VDD at
       x + 1.5 um), so that each pad on the line covers three straps of its
       net
     - 1.50, 1.62
     - 0.82, 0.89
     - 0.48, 0.53
     - 1.011, 1.101 (engine-ir-trial-2)

The worst node of idea 1 under the centre model moved from the stub into
M7 and M8 (VDD path: M6 0.26, V6 1.46, M7 3.62, V7 0.25, M8 4.98 mV). The
row offsets changed the figures by less than the spread between the
stand-in's models, so the rows were kept. Idea 2 was adopted. Its terminal
model's path to the worst node reads, in mV:

.. list-table::
   :header-rows: 1

   * - Rail
     - M6
     - V6
     - M7
     - V7
     - M8
     - V8
     - M9
     - Sum
   * - VDD
     - 0.43
     - 2.56
     - 2.07
     - 0.46
     - 0.02
     - 0.20
     - 0.02
     - 5.76
   * - VSS
     - 0.61
     - 3.65
     - 1.00
     - 0.65
     - 0.03
     - 0.28
     - 0.04
     - 6.24

The stub, which gave 7.1 mV (VDD) and 14.9 mV (VSS) in section 3, is now
under 0.7 mV, and M8 under 0.1 mV. V6 and M7 remain the largest parts, as
the specification's derivation has them. Sign-off reads idea 2 1.3 mV (VDD) and
1.5 mV (VSS) above the terminal model (7.07 mV and 7.71 mV).

Sign-off's readings of the trial grids were made on the trial DEF with the
same signal layout as top-route-9. engine-ir-trial-1 and a first run of
idea 2 read 0.64% and 0.60%, at a top clock buffer, and their IR script
shows a total power of 33.8 mW: the slices were taken at no power. The
command takes a hardened block's power from a whole run of it that passed
on the same GDS, under build/signoff, and the working folder held none at
the time, so it gave each slice 0 mW without a note. engine-ir-trial-2 was
run again with the slice's power of release 1.1 (114.66 mW, slice-signoff-6)
set as ``macro_mw.mvcc_slice`` in the trial's own configuration, and its
script shows 492 mW in all. The same zero reading was seen on release 1.1's
unchanged top (0.63% and 0.71% in a retry without the slice's run), so a
top's IR figure is valid only after a whole passing run of the slice in
the same build folder, as ``make signoff`` orders them.

9.2 The command's lines, before and after
-----------------------------------------

Release 1.1's final top, run again on 2026-12-24 with the final slice's
whole run in place (final-engine-ir-retry-1), still reads as
final-engine-signoff-2 did:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 957 s
           fail drop/VDD: 2.8113 % (at most 2), 19.7 mV at g_slice[3].u_slice (197.451, 80.817)

The trial of idea 2 (engine-ir-trial-2) reads:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1020 s
     drop/VDD: 1.0106 % (at most 2), 7.07 mV at g_slice[3].u_slice (197.451, 80.817)
     drop/VSS: 1.1013 % (at most 2), 7.71 mV at g_slice[3].u_slice (197.451, 80.433)

The worst node of both rails is still slice 3's terminal, now at about half
of the top's 2.0%.

9.3 The top laid out again
--------------------------

The base top was laid out again from its floorplan on the new grid
(top-route-10) and the final top remade from it by the ECO flow
(final-eco-top-2). Outline, signal pins, slice and table places are those
of release 1.1 (the PINS section of the placed DEF differs only in the M9
supply pins). The figures before and after are listed below, from sign-off
where a run gave them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (top-route-9, final-eco-top-1)
     - Release 1.2 (top-route-10, final-eco-top-2)
   * - static IR drop, VDD / VSS, base
     - 2.88% / 1.18% (engine-signoff-7)
     - 1.01% / 1.10% (release-12-engine)
   * - static IR drop, VDD / VSS, final
     - 2.81% / 1.15%
     - 0.99% / 1.08% (release-12-final-engine)
   * - setup, base / final (SS)
     - +29.0 / +51.0 ps
     - +9.1 / +43.4 ps
   * - hold, base / final
     - +6.8 / +7.2 ps
     - +4.9 / +4.8 ps
   * - clk port-register skew at SS, base (limit 45.45 ps)
     - 41.0 ps
     - 36.4 ps
   * - skew between the levels, worst slice, base, SS / FF (limit 50 ps)
     - 31.5 / 23.0 ps
     - 31.6 / 33.4 ps
   * - register clock skew (sign-off's clock_skew_ns), base
     - 77.0 ps
     - 119.3 ps
   * - clock slew at the registers, base (limit 60 ps)
     - 29.8 ps
     - 36.5 ps
   * - global-route overflow, base
     - 1 gcell edge one track over in the last report (2 in top-route-8)
     - 7 gcell edges one track over
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass (release-12-engine)
   * - signal wire, base / final
     - 687,972 / 690,937 um
     - 694,436 / 697,020 um (+0.9%)
   * - M7 tracks over a slice's width lost to the grid
     - 594 of 4,577 (22 a pair)
     - 567 of 4,577 (21 a pair)
   * - cells and cell area, base
     - 39,840, 6,737.7 um^2
     - 38,947, 6,676.7 um^2

The grid costs the top's signals fewer M7 tracks than before, because the
two straps of each pair now stand 72 nm apart instead of 352 nm. The
setup margin of the base fell by 19.9 ps, and its hold margin by 1.9 ps.
The placement of a new run differs, and the tree built on it spreads the
register clocks over 119 ps instead of 77 ps. The worst path now runs from
a response-gather counter of slice 1's lane 1 to bit 89 of response port
1's data register. Its launch register sits on a leaf behind two of the
balance delays that match the slice-facing registers to the slices'
insertion, and is clocked 82 ps after the port register, which hangs on a
gated branch. Release 1.1's worst path ran from a counter of slice 2's lane 0 to the
enable of an entry gate of slice 3, with 29.0 ps left. The skew between the levels at FF rose from 23.0 to 33.4 ps (slice 2)
and stays under its 50 ps. The final top's setup fell from +51.0 to
+43.4 ps and its hold from +7.2 to +4.8 ps on the new base. The
global-route overflow rose from 1 to 7 edges, all one track over and
cleared by the detailed router, with the tightest area in the east strip
at (371.6, 355.7) um, away from the grid's change.

The final top keeps the base's grid: its special nets, via definitions and
supply pins are byte-identical to the base top's (review of the grid
change, doc/design_review.rst). The eco-except lists were written again
from the new layouts. The final top's ECO touched 42 of the base's cells
(11 removed, 17 resized, 17 moved) and added 92, against 12, 30, 31 and
126 on release 1.1's top.

9.4 Weaknesses
--------------

- A top's IR reading is valid only when a whole passing run of the slice
  stands in the same build folder. Otherwise the command takes the slices
  at no power and passes without a note, as in engine-ir-trial-1 and the
  first retries of this section.
- The trial grids were judged on a scratch DEF of release 1.1's routed top
  with only the grid rebuilt (signal wires not rerouted around the moved M7
  straps); only the relaid top's own runs count for the verdict.
- The stand-in's terminal model reads 1.3 mV (VDD) and 1.5 mV (VSS) under
  sign-off's figures on the trial grid. Its split by layer rests on its
  lumped via arrays, and the specification's split names the M8, V8 and
  M9 part as the remainder of sign-off's figure.
- The lowest VSS straps of the south slice lie 29 to 40 um from the first
  VSS row, farther than the 25 um of the rest of the line.
- The VDD and VSS pads alternate 25 um apart on each column (9 um between
  pads), closer than release 1.1's 35 um diagonal, which the bump process
  of the chip must allow.
