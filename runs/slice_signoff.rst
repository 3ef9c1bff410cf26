.. ----------------------------------------------------------------------------
.. slice_signoff.rst  Whole sign-off runs of the slice partition
.. ----------------------------------------------------------------------------

=================
Run slice-signoff
=================

1 First run
===========

``signoff run signoff/mvcc_slice.toml`` on the routed slice of commit
1665bc6 took 8 minutes 49 seconds and ended::

  SIGNOFF FAIL mvcc_slice (not signed off): 22 passed; failed: gatesim,
  equiv, rtl, power, ir, record

Lock, size, placement, structure, design, grid, coverage, macros, bench,
crossings, parasitics, electrical, slack, corners, LVS, mutants, routing,
exceptions, clocks, constrained, sdc and DRC passed (setup +42.7 ps, hold
+14.1 ps). Every gate-level run of the final netlist failed from every start
state, the first wrong response about 315 cycles in, just after the clear::

  FAIL  gatesim      12 of 24 items passed
        fail final/test=workload: fails from seed1, seed2, seed3, ones:
        BENCH FAIL (12 errors), after: ERROR cycle 315: wrong response

The synthesized netlist passed every run, so the fault came from layout.
The project's own equivalence check of the routed netlist pointed at it in
six seconds: the first difference was the clock pin of
``g_way[0].u_sram_low.u_macro``. The clock-tree hook had hung each macro's
clock pin on the nearest buffer that drives register clock pins, and 14 of
the 16 nearest buffers stood behind clock gates of the row registers and
queue entries. Those macros were clocked only while an unrelated gate was
open. Power and IR drop failed because they run the workload on the final
netlist, and record because runs/signoff.csv did not exist yet.

The hook now takes only leaves that reach the clock port through buffers or
pairs of inverters (commit ae6238b). A copy of the routed netlist with the 16
macro clock buffers fed from the clock port passed equivalence in 18 seconds,
so this was the only difference between the layout and the RTL.

2 Second run
============

The slice was taken again from its clock tree through routing with the
corrected hook (44,890 cells, 53.5%, 0 router violations, WNS +39.5 ps at SS
and hold +14.6 ps at FF in the flow's own report), the equivalence check of
the routed netlist passed in 11 seconds, and ``signoff run
signoff/mvcc_slice.toml --record`` took 8 minutes 8 seconds. The report's
verdict and main items::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed
        setup/func/SS 0.050061 ns, hold/func/SS 0.029992 ns
  PASS  clocks       10 of 10 items passed
        port_skew/func/SS/clk 0.025065 ns (at most 0.04545)
  PASS  power        3 of 3 items passed
        total 114.9 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed
        drop/VDD 0.71571 % (at most 1), drop/VSS 0.71 % (at most 1)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS mvcc_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

The notes of that run say what it could not judge. The fakeram macros are
black boxes taken as their LEF pins in DRC and LVS, ASAP7 has no LVS deck
(the GDS's metal and vias were traced to the cells' pins), the DRC deck ran
on 96 of the die's 480 windows, and power and IR drop rest on the macros'
stated power and on activity without cell delays, so they are estimates.
The figures are recorded in runs/signoff.csv.

3 Third run
===========

A change of the flow's thread count restarted the slice from synthesis by
mistake. It was rebuilt at the pinned count (six threads) and came out
equal: 44,890 cells, 6,504.6 um^2, the same LEF and Liberty views, byte for
byte. Only its GDS was written again, and the top's levels check then asked
for a run of the slice's own on it (engine-signoff-2). ``signoff run
signoff/mvcc_slice.toml --record`` on that GDS gave the same figures as
slice-signoff-2 and left runs/signoff.csv unchanged::

  SIGNOFF PASS mvcc_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

It took 10 minutes 50 seconds beside a CI run in a clean clone.

4 Run slice-signoff-6
=====================

slice-signoff-6 ran on slice-route-3, rebuilt unchanged from commit 91187a4
on a new machine, in 9.4 minutes:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 16 s
   PASS  placement    4 of 4 items passed, 18 s
   PASS  structure    6 of 6 items passed, 20 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  crossings    2 of 2 items passed, 48 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  rtl          6 of 6 items passed, 71 s
   PASS  macros       11 of 11 items passed, 71 s
   PASS  bench        15 of 15 items passed, 78 s
   PASS  parasitics   3 of 3 items passed, 93 s
   PASS  electrical   13 of 13 items passed, 93 s
   PASS  corners      11 of 11 items passed, 96 s
   PASS  slack        36 of 36 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 287 s
   PASS  exceptions   3 of 3 items passed, 391 s
   PASS  clocks       10 of 10 items passed, 392 s
   PASS  constrained  19 of 19 items passed, 392 s
   PASS  sdc          20 of 20 items passed, 392 s
   PASS  routing      5 of 5 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 466 s
   PASS  power        3 of 3 items passed, 488 s
   PASS  drc          3 of 3 items passed, 499 s
   PASS  ir           2 of 2 items passed, 562 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
