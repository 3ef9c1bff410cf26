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
       and 1 and 2 at FF, listed in signoff/pending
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
so the miss costs the slices' budget on paper only. It is listed in
signoff/pending.

4 SLVT share
============

The slice has 44,890 cells, 79.8% RVT and 20.2% LVT, and the top of
top-route-6 55,556 cells, 88.2% RVT and 11.8% LVT. No level uses SLVT,
against a limit of 32%.

5 Not run
=========

The flat check does not judge the top's port paths, as above. The port
clock check runs in func mode alone, and does not trace scan ports.
