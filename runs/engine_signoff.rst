.. ----------------------------------------------------------------------------
.. engine_signoff.rst  First whole sign-off run of the top level
.. ----------------------------------------------------------------------------

====================
Run engine-signoff-1
====================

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
must follow the plan before the drop means anything. Each miss stands in
signoff/pending with its figure.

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
