.. ----------------------------------------------------------------------------
.. final_drop.rst  Layout and sign-off of the final drop
.. ----------------------------------------------------------------------------

=======================
Final drop, both levels
=======================

The final drop adds the reclaim sweep to every slice (design specification,
section 12). Its RTL and bench are two patches of a copy of the tree
(eco/README.rst). In releases 1.0 and 1.0.1 ``make route-final-mvcc_engine``
laid the copy out with the base's floorplan, power grid and stage scripts
into build/final_mvcc_slice and build/final_mvcc_engine, and this record
describes that method. The layouts were final-slice-route-2 and
final-top-route-2, built from commit 380b742 on the base layouts
slice-route-3 and top-route-9. From release 1.1 the final drop is an ECO
of the base's routed databases instead (run record Final drop as an ECO of
the base, both levels), and FINAL_METHOD = relayout gives this method
again.

1 Pins
======

The first final slice (final-slice-route-1) kept the base's outline, macros
and grid, but the floorplan check's new comparison with the base failed on
its pins:

::

   CHECK base_pins FAIL 451 pin shapes in the final, 451 in the base, 786 differ

The floorplan scripts fix each pin's side or band only, and the pin placer
puts every pin after the first global placement of its own netlist, so the
sweep's logic moved 393 of the slice's 399 pins, by up to 145 um (clk from
y 71.808 to 67.968 um). The final's floorplan now places every pin where
the base's pin placer put it, ahead of the pin placer, which then finds no
pin to place (PPL-0002, 0 I/O). In final-slice-route-2:

::

   CHECK base_outline PASS die and core 0 0 292950 147420 1080 1080 291870 146340 in the final, ... in the base
   CHECK base_macros PASS 16 macros and partitions in the final, 16 in the base, 0 differ
   CHECK base_pins PASS 451 pin shapes in the final, 451 in the base, 0 differ
   CHECK base_grid PASS 83716 wires and vias of the special nets in the final, 83716 in the base, 0 differ

2 Layout
========

The table compares the routed levels of the two revisions, from the flow's
own timing of the final stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice (slice-route-3)
     - Final slice (final-slice-route-2)
     - Base top (top-route-9)
     - Final top (final-top-route-2)
   * - cells after synthesis
     - 23,733
     - 25,124
     - not repeated
     - not repeated
   * - routed cells
     - 35,862
     - 38,511
     - 39,840
     - 39,351
   * - cell area (um^2)
     - 5,855.1
     - 6,139.0
     - 6,737.7
     - 6,708.7
   * - hold buffers
     - 4,382
     - 4,149
     - 5,395
     - 5,565
   * - utilization (cells and macros)
     - 53.8%
     - 54.4%
     - 72.1%
     - 72.1%
   * - setup WNS at SS
     - +56.8 ps
     - +16.5 ps
     - +5.6 ps
     - +7.5 ps
   * - hold WNS at FF
     - +10.4 ps
     - +10.1 ps
     - +10.1 ps
     - +10.3 ps
   * - overflowing gcell edges after global routing
     - 2
     - 3
     - 2
     - 4
   * - router violations
     - 0
     - 0
     - 0
     - 0

The sweep's latest path after synthesis runs from the watermark register to
the round flag (0 ps to spare by synthesis's estimate). The placed slice's
utilization is 53.4% against the specification's 57%, measured by the
floorplan check. The final top's eco stage added 48 cells (clock balance and
hold repair in both modes), the slice's none.

3 Sign-off
==========

Both levels of the final drop had whole sign-off runs on these layouts, with
a frozen table that holds the base's outline, pins and pin order
(signoff/mvcc_slice_final.toml and mvcc_engine_final.toml).

.. list-table::
   :header-rows: 1

   * - Figure
     - final-slice-signoff-1
     - final-engine-signoff-1
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 29 checks pass, ir open
   * - frozen (outline, pins, pin order)
     - pass
     - pass
   * - setup slack (SS)
     - +20.1 ps
     - +30.1 ps
   * - hold slack (FF)
     - +2.4 ps
     - +3.7 ps (shift mode)
   * - port skew
     - 36.8 ps
     - 37.9 ps (at most 45.45)
   * - static IR drop
     - 0.39% (at most 1.0)
     - 2.80% VDD (at most 2.0, tool row), VSS passes
   * - power
     - 111.2 mW
     - 471.3 mW
   * - throughput and idle latency goals
     - 1,545 per 1,000 cycles, 16 cycles
     - 1,545 per 1,000 cycles, 16 cycles
   * - mutants (all, control)
     - 93.3%, 100%
     - 93.3%, 95%
   * - run time
     - 12.0 min
     - 33.5 min

The top's IR check reads:

::

   OPEN  ir           1 of 2 items passed, 1200 s
         fail drop/VDD: 2.795 % (at most 2), 19.6 mV at g_slice[3].u_slice (197.451, 80.817)

The worst node is the centre of one of slice 3's M6 pin straps, as in the
base (ir_drop.rst). ``make ir-spread-final`` gives 0.522% (VDD) and 0.548%
(VSS) at the top, and 0.912% and 0.919% with the final slice's own drop,
against 3%. The row mvcc_engine_final:ir stands in signoff/pending with a
reason that starts with 'tool:'.

The final drop is not an incremental ECO of the base's placed and routed
cells: its standard cells are placed and routed again on the frozen
floorplan, and only the outline, pins, macros and power grid are the base's.

