.. ----------------------------------------------------------------------------
.. engine_signoff.rst  Whole sign-off runs of the top level
.. ----------------------------------------------------------------------------

==================
Run engine-signoff
==================

1 What was run
==============

``signoff run signoff/mvcc_engine.toml --record`` on the layout of run
top-route-2 (commit b28aa12 with the views of the signed-off slice). The
items below are the report's own lines.

2 Misses
========

The run failed on these items::

  FAIL  structure    4 of 6 items passed
        fail constant_output: axi_bresp[0], axi_rresp[0]
        fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0],
        axi_awaddr[1]
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad
        between: cmt_data[2]
  FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 63.677 ps (at most 60),
        u_rsp_gather.g_slice[1].g_lane[0].g_entry[1].entry[10]/CLK;
        2 of 10854 pins over
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.9387 % (at most 2), 34.6 mV at g_slice[1].u_slice
        fail drop/VSS: 5.3907 % (at most 2), 37.7 mV at g_slice[0].u_slice

The structure items are the design's own: the slave answers only OKAY and
SLVERR, so bit 0 of each response is 0, and registers are decoded from
address bits 11:2. The top's configuration now lists them under [[allow]]
with those reasons; they were added after this run started, and a run of
the structure check alone with them then passed (7 of 7 items). The unbuffered input is one that setup repair at global
routing stripped of its buffer although the port buffers are kept; the
other three it had stripped before are now held. The two clock pins over
the slew limit stand at the end of a long leaf in the gather buffers. The
drop is read over only 17 pin shapes on M9, where the plan feeds the top
from a bump array with each rail on a 50 um grid; the grid and the sources
must follow the plan before the drop means anything. Each miss was listed
in signoff/pending with its figure. Of these rows only the IR row is left,
as a tool row (section 6).

3 Passed
========

Lock, size, placement, design, bench, crossings, coverage, equivalence,
parasitics, slack (42 items), corners, grid, macros, gate-level simulation
(24 runs), RTL comparison, power, mutants, exceptions, constrained, sdc,
routing, LVS, DRC, levels and goals passed, the goals being the sustained
workload's 1,553 operations per 1,000 cycles and the idle latency of 16
cycles. The verdict and the DRC notes::

  PASS  drc          3 of 3 items passed, 1919 s
        note: black boxes with no layout, taken as their LEF pins:
        fakeram7_256x256
        note: the deck ran on 546 of the die's 2730 windows
  SIGNOFF FAIL mvcc_engine (not signed off): 25 passed; failed:
  structure, ir, clocks, electrical

The run took 32 minutes, most of it in DRC, and wrote the top's figures to
runs/signoff.csv. Paths through the table macros rest on their
typical-only views, and the slices are timed by their Liberty views, not
flat.

4 Runs engine-signoff-2 and engine-signoff-3
============================================

Both ran ``signoff run signoff/mvcc_engine.toml --record`` on the layout of
top-route-5: the micro-bump sources, M8 and M9 straps 8 um apart for each
net, and the kept buffer on cmt_data[2]. The second run took 32 minutes and
failed on the levels check alone, apart from pending rows that nothing
failed under any more (port buffers, clock slew, IR)::

  FAIL  levels       0 of 1 items passed
        fail mvcc_slice: no run of its own has judged this GDS

The slice's GDS had been written again when the slice was rebuilt
(slice-signoff-3), so that run's power took no current for the slices
(34.3 mW in all), and its IR result is void. After slice-signoff-3 judged
that GDS, the third run took 36 minutes beside a CI run and gave::

  PASS  slack        42 of 42 items passed
        setup/func/SS 0.031676 ns, hold/func/FF 0.010455 ns
  PASS  clocks       13 of 13 items passed
        slew/func/TT 50.601 ps (at most 60)
        port_skew/func/SS/clk 0.041397 ns (at most 0.04545)
  PASS  electrical   13 of 13 items passed
  PASS  power        3 of 3 items passed
        total 493.9 mW on the run test=workload, mode func, corner TT
  PASS  coverage     3 of 3 items passed
        lines 100 % (678 of 678), branches 100 % (244 of 244)
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.2909 % (at most 2), 30 mV at g_slice[3].u_slice
        (199.341, 80.541)
        fail drop/VSS: 3.3183 % (at most 2), 23.2 mV at g_slice[3].u_slice
        (199.341, 80.157)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL mvcc_engine (not signed off): 28 passed; failed: ir

The drop is the one miss. The analysis hangs each slice's current on the
centre of each of its M6 pin straps (x = 199.341 um), so every slice draws
about 164 mA a rail through a column near its centre line, and the worst
node is that column in slice 3. With the trial grid and the same bump
sources the drop read 8.67% (VDD) and 8.25% (VSS), and over the 17 full M9
straps of the first run 4.94% and 5.39%. VSS reads lower than VDD because
its bumps stand at x = 200 um, over the column, and the VDD bumps 25 um to
either side. The miss was listed in signoff/pending with its figure.

5 Run engine-signoff-4
======================

The third grid (top-route-6) widens the M8 and M9 straps to 2.0 um, the
layers' largest width, at 6 um for each net. A run of the IR check alone on
it read 2.82% (VDD) and 2.64% (VSS), and the whole run, 38 minutes beside a
CI run, gave::

  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.000799 ns, req0_data[174] to
        u_lane0.port_word[174]$_DFF_P_/D; 1 of 23209 endpoints miss
  FAIL  clocks       10 of 13 items passed
        fail port_skew/func/SS/clk: 0.046336 ns (at most 0.04545),
        u_rsp_gather.g_port[1].port_data[83]$_DFF_P_/CLK; 7 of 639 over
        fail port_skew/func/TT/clk: 0.054382 ns; 29 of 639 over
        fail port_skew/func/FF/clk: 0.056374 ns; 42 of 639 over
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.816 % (at most 2), 19.7 mV at g_slice[3].u_slice
        fail drop/VSS: 2.6421 % (at most 2), 18.5 mV at g_slice[3].u_slice
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF FAIL mvcc_engine (not signed off): 26 passed; failed: slack,
  clocks; open: ir

The grid changed placement and the tree a little. The response port
registers of lane 1 are now clocked up to 56 ps after the mean at FF, and
the one failing input path carries five hold buffers (about 350 ps) behind
its input buffer, the surplus hold repair of runs/top_route.rst, section 4.
The drop is the third well-founded attempt at the 2.0% (8.67%, 4.29%,
2.82% with the bump sources), and stayed listed with its best figure and
cause. The setup and port skew misses were listed too. Both were closed on
the frozen outlines, by hold repair without padding (runs/hold_repair.rst)
and by the clock balance at the tree and eco stages (runs/clock_trees.rst),
and their rows were removed before engine-signoff-7 (section 6).

Top-route-6 was then the layout that the committed flow built, since its
drop is the lower by a third. Top-route-5 (engine-signoff-3) failed only on
the drop, at 4.29%.

6 Runs engine-signoff-6 and engine-signoff-7
============================================

engine-signoff-6, on top-route-8, was stopped after its slack check failed
on hold in shift mode at FF (-1.2 ps at axi_wdata[10] to
u_axi_regs.w_data_q[10], three endpoints) and named the pending rows of the
setup path and the port skew, under which nothing failed any more. The eco
stage now repairs hold in both modes (runs/closure.rst, section 7), and
engine-signoff-7 ran on top-route-9, built from commit 60404fe, with the
pending list reduced to the IR row, in 27.0 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  bench        15 of 15 items passed, 65 s
   PASS  crossings    3 of 3 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  electrical   13 of 13 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  corners      11 of 11 items passed, 136 s
   PASS  slack        42 of 42 items passed, 136 s
   PASS  grid         7 of 7 items passed, 282 s
   PASS  gatesim      24 of 24 items passed, 293 s
   PASS  macros       11 of 11 items passed, 357 s
   PASS  rtl          7 of 7 items passed, 404 s
   PASS  power        3 of 3 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 492 s
   PASS  exceptions   3 of 3 items passed, 511 s
   PASS  clocks       13 of 13 items passed, 511 s
   PASS  constrained  19 of 19 items passed, 512 s
   PASS  sdc          20 of 20 items passed, 513 s
   PASS  lvs          7 of 7 items passed, 749 s
   PASS  routing      5 of 5 items passed, 904 s
   OPEN  ir           1 of 2 items passed, 952 s
           fail drop/VDD: 2.8833 % (at most 2), 20.2 mV at g_slice[3].u_slice (197.451, 80.817) [open: 2.82% (VDD
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mvcc_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faul

Only the IR check is open, under its pending row, whose text was rewritten
after the run as a tool row (runs/ir_drop.rst, section 7).

