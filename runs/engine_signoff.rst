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
with those reasons; they were added after this run started and are not yet
confirmed by a run. The unbuffered input is one that setup repair at global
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
routing and LVS passed. DRC, levels and record had not reported when this
record was written. Paths through the table macros rest on their
typical-only views, and the slices are timed by their Liberty views, not
flat.
