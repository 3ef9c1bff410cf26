.. ----------------------------------------------------------------------------
.. own_checks.rst  Own sign-off scripts on the routed levels
.. ----------------------------------------------------------------------------

==============
Run own-checks
==============

1 What was run
==============

The project's own scripts ran on the routed slice of slice-signoff-2 (as
rebuilt for slice-signoff-3) and the routed top of top-route-5, at commit
363a256 of the scripts. Each has a self-test that was seen to fail on a bad
input in the same pass. The commands are those of the root Makefile.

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
     - fails on the skew between the levels at slices 1 and 2 at SS,
       listed in signoff/pending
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
     - +15.5
     - +27.4
     - +95.9 / +79.9
   * - func, FF
     - +372.6
     - +10.7
     - +489.2 / +33.1
   * - shift, SS
     - +8,980.9
     - +27.4
     - +6,427.8 / +79.9
   * - shift, FF
     - +9,463.6
     - +10.7
     - +6,715.8 / +32.8

The slice's endpoints read flat equal its own report (+39.5 ps setup at
SS, +14.6 ps hold at FF). Port paths are shown but not judged here: the port
budgets count from the mean clock arrival at the registers, which read flat
takes in the slices' registers (571.4 ps at SS against 590.4 ps at the top's
10,856 alone) and moves every budget. Sign-off judges them at the top with
the slices as timing views, where they pass. Read flat, the worst port
paths still have +17.2 ps setup (to rsp outputs) and +12.7 ps hold at FF.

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
     - 550.9 to 633.8, 594.4
     - 82.9
   * - top, clk, FF
     - 2,189
     - 304.3 to 344.1, 319.2
     - 39.9
   * - top, axi_clk, SS
     - 120
     - 544.1 to 560.7, 555.4
     - 16.6
   * - top, axi_clk, FF
     - 120
     - 316.8 to 330.6, 326.5
     - 13.9

The slices' clock pins are reached at 201 to 207 ps at SS, and their port
registers 362 to 364 ps later. The top registers facing a slice are held to
50 ps of the slice's mean port-register arrival (specification, section
11.3). At SS the feed registers of slice 1 launch up to 56.3 ps after it
and those of slice 2 up to 66.2 ps (u_commit_ingress.watermark_feed[108]);
slices 0 and 3 and every slice at FF pass. Flat timing through the slice
pins keeps +95.9 ps of setup, so the miss costs the slices' input budget on
paper only. It is listed in signoff/pending.

4 SLVT share
============

The slice has 44,890 cells, 79.8% RVT and 20.2% LVT, and the top 54,741
cells, 89.5% RVT and 10.5% LVT. No level uses SLVT, against a limit of
32%.

5 Not run
=========

The flat check does not judge the top's port paths, as above. The port
clock check runs in func mode alone, and does not trace scan ports.
