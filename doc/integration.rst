.. ----------------------------------------------------------------------------
.. integration.rst  Chip integration datasheet of mvcc_engine
.. ----------------------------------------------------------------------------

===========================================
Backstay-MVCC engine: integration datasheet
===========================================

1 Block
=======

mvcc_engine is delivered as one hard block of 406.19 x 637.20 um
(258,824 um^2) in ASAP7. It holds four hardened copies of mvcc_slice
(292.95 x 147.42 um each), which stand in one column 157.68 um apart, and two
status-table macros at mid-height on the east side. Signals are routed on M1
to M7 at the top and on M1 to M6 inside the slices, and M8 and M9 carry only
the power grid. The abstract obstructs every layer from M1 to M9 over the
whole outline, so no chip-level route may cross the block. The base
revision is built from the layouts top-axi-1 and slice-route-3. The top
keeps the floorplan, power grid and bumps of release 1.2 (run record Top IR
drop, by layer, section 9), its cells and pins are placed again from the
netlist of release 1.4, and it is clocked by the structure of the design
specification (section 8.1), whose trial runs are recorded in the
clock-tree run record (Run clock-trees-1, section 9). The final revision
is an ECO of those routed databases, final-top-axi-1 and
final-eco-slice-5 (run record Final drop as an ECO of the base, both
levels). Both revisions have the same outline, pins, macro placement and
power grid, and their abstracts are the same. The figures in sections 1 to
9 are those of the base, and each names the run or layout that gave it.
Section 10 gives what the final revision changes, with its own figures.

The block has 790 signal pins and the two supply nets. Every signal pin is a
single shape on the die edge, on M4 on the west and east edges and on M5 on
the north edge. The pin bands are listed below, with their position along the
edge measured from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - M4
     - req0_valid, req0_data, req0_credit
     - y 333.04 to 350.03
   * - west
     - M4
     - clk, rst_core_n, rst_axi_n, req_link_up, cmt_valid, cmt_data,
       cmt_credit, cmt_link_up
     - y 316.91 to 322.48
   * - west
     - M4
     - req1_valid, req1_data, req1_credit
     - y 282.35 to 299.34
   * - west
     - M4
     - scan_in[4s+3:4s], beside slice s
     - y 615.18, 457.45, 299.82 and 142.09 for s = 0 to 3
   * - west
     - M4
     - scan_in[19:16], scan_en, scan_mode
     - y 581.77 to 582.25
   * - east
     - M4
     - rsp0_valid, rsp0_data
     - y 319.88 to 330.64
   * - east
     - M4
     - rsp1_valid, rsp1_data
     - y 300.97 to 311.72
   * - east
     - M4
     - scan_out[4s+3:4s], beside slice s
     - y 615.18, 457.45, 180.01 and 22.28 for s = 0 to 3
   * - east
     - M4
     - scan_out[19:16]
     - y 34.28 to 34.57
   * - north
     - M5
     - axi_*, clk_axi
     - x 356.27 to 366.44

Within a band the pins follow the dictionary order of their names, from south
to north on the west and east edges and from west to east on the north edge.
The positions were read from the hand-off abstract of top-axi-1, which is
the same file in both revisions. The ports' function is given in the
interface datasheet (section 2).

2 Ports and budgets
===================

Every data port is registered inside the block. The port budgets of the
design specification (section 11.2) are listed below by interface. Each
delay is the time outside the block, and it counts from the mean clock
arrival at the block's own port registers of the named clock, not from the
clk pin.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Ports
     - Clock
     - Input delay, min / max (ps)
     - Output delay, min / max (ps)
     - Mode
   * - req0_*, req1_*, req_link_up
     - clk
     - 0 / 410
     - 0 / 455
     - func
   * - cmt_*
     - clk
     - 0 / 360
     - 0 / 455
     - func
   * - rsp0_*, rsp1_*
     - clk
     - none
     - 0 / 455
     - func
   * - axi_*
     - axi_clk
     - 0 / 910
     - 0 / 910
     - func
   * - scan_in, scan_out
     - clk
     - 0 / 100
     - 0 / 100
     - func
   * - scan_en, scan_mode
     - none
     - held at 0
     -
     - func
   * - every port but clk and the resets
     - clk
     - 0 / 3,000
     - 0 / 3,000
     - shift
   * - rst_core_n, rst_axi_n
     - none
     - at most 909 from the pin to the synchronizers
     -
     - both

A max input delay is the latest time after the mean arrival at which the
neighbour's data may settle at the pin, and a max output delay is the share
of the cycle left to the neighbour from the pin to its register. With min
delays of 0, the block closes hold for data that changes at the pin at the
mean arrival, and its outputs change no earlier than that. A neighbour's
registers of an interface are therefore clocked at that mean arrival. Their
clock-to-output and the wire to the pin must fit in the input budget, and
the wire from the pin and their setup in the output budget. Sign-off drives
every input from a BUFx2_ASAP7_75t_R and loads every output with 10 fF.

The mean arrival at the port registers is listed below for each corner in
mode func, as sign-off measured it on the routed and extracted top of
top-axi-1 (release-14-engine), from the clk pin with a source latency of
0.
The mean is taken over the port registers alone, and it is the reference of
every budget above.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk
     - 641 port registers
     - 591.0
     - 429.9
     - 336.6
   * - axi_clk
     - 121 port registers
     - 585.5
     - 433.6
     - 345.2

In shift the AXI registers count with clk, and the mean over the 762 port
registers is within 0.5 ps of the clk row.

The chains carry nothing in functional use, so their ports get 100 ps of the
cycle outside the block, and scan_en and scan_mode are held at 0 by case
analysis. Both resets are asynchronous at the pins and have no budget. The
path from each reset pin to its synchronizers is held to 909 ps without clock
latency, so an assertion takes effect within one core cycle, and it has no
hold check.

3 Clocks
========

3.1 Clocks and modes
--------------------

The block takes one clock, clk, and generates the AXI4-Lite clock from it.
The clocks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Clock
     - Source
     - Period
     - Waveform
   * - clk
     - port clk
     - 909 ps (func), 10 ns (shift)
     - as supplied
   * - axi_clk
     - output of the divider's clock gate
       (u_clock_reset.u_axi_clock_gate.u_cell/GCLK)
     - 1,818 ps (func)
     - edges 1, 2 and 5 of clk, so high for one high phase of clk in two and
       rising with a rising edge of clk
   * - axi_clk_fwd
     - port clk_axi, forwarded from the gate's output
     - as axi_clk
     - as axi_clk, delayed by the forwarding buffers

The divider's gate takes scan_mode on its test enable. In shift it is held
open, so clk_axi forwards clk itself and the AXI registers shift on clk. The
gate stops low while both resets are asserted and restarts with a full low
phase when either is released (interface datasheet, section 7.4). Paths
between clk and axi_clk are timed as synchronous, since the edges of axi_clk
coincide with edges of clk.

3.2 Insertion and skew
----------------------

The delay from clk to clk_axi, read from the base's hand-off Liberty views
(top-axi-1) at an input transition of 0 ps and a load of 10 fF
(interpolated), is listed below for the rising edge.

.. list-table::
   :header-rows: 1

   * - Corner
     - Early (ps)
     - Late (ps)
   * - SS
     - 574.4
     - 605.6
   * - TT
     - 420.1
     - 443.2
   * - FF
     - 331.2
     - 349.5

The insertion and skew at the port registers are listed below. Every
register on a port path is held to 5% of its clock's period from the mean
of that clock (45.45 ps on clk, 90.9 ps on axi_clk), and the top registers
that face a slice to 50 ps from the mean of the slice's port registers
(design specification, section 11.3).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - clk, 641 port registers, farthest from their mean, sign-off
       (limit 45.45 ps)
     - 19.8 ps
     - 18.7 ps
     - 18.7 ps
   * - axi_clk, 121 port registers, farthest from their mean, sign-off
       (limit 90.9 ps)
     - 19.4 ps
     - 19.7 ps
     - 18.6 ps
   * - clk, 2,189 port and facing registers, own check
     - 550.6 to 603.6 ps, mean 580.3 ps
     - not measured
     - 308.6 to 342.2 ps, mean 327.0 ps
   * - axi_clk, 121 port registers, own check
     - 556.9 to 583.7 ps, mean 568.9 ps
     - not measured
     - 321.3 to 346.6 ps, mean 331.8 ps
   * - skew between the levels, worst slice, own check (limit 50 ps)
     - 35.1 ps (slice 2)
     - not measured
     - 22.0 ps (slice 2)
   * - slice clk pin to its 391 port registers, sign-off (limit 45.45 ps)
     - mean 358.5 ps, at most 19.9 ps from it
     - mean 257.9 ps, at most 13.2 ps from it
     - mean 200.5 ps, at most 10.4 ps from it

The sign-off rows of the top are of release-14-engine and the last row is
of slice-signoff-6. The own-check rows are of top-axi-1 (``make
port-clocks`` in the release run of release 1.4). The own check takes the
facing registers together with the port registers on clk and uses the
flow's own timer. Its means are therefore not the reference of section 2.
At SS its clk mean lies 10.7 ps and its axi_clk mean 16.6 ps below
sign-off's.

3.3 What the chip supplies
--------------------------

Every view carries the block's own tree and a source latency of 0. The chip
adds its own latency from the clock source to the clk pin, and balances the
neighbours' registers of each interface to the mean arrival of section 2
rather than to the pin. The neighbour of the AXI4-Lite port is clocked from
clk_axi, whose rising edge at the pin lies within 21 ps of the mean
axi_clk arrival at SS (574.4 to 605.6 ps against 585.5 ps in the base,
574.8 to 605.9 ps against 586.5 ps in the final), so the neighbour's own
tree delay from clk_axi is taken from its 910 ps budgets.

The block is closed with 27 ps setup and 10 ps hold uncertainty on every
clock (design specification, section 11.1), with 5% derates on cells and
nets. The jitter of the chip's clk must fit in that uncertainty, or the
chip's timing of the block must use larger values. Sign-off drove clk from a
BUFx2_ASAP7_75t_R, and the Liberty views give the clk pin's minimum pulse
width (about 173 ps high and 191 ps low at SS in the base, and the same in
the final, at the smallest input transition of its view).

4 Resets
========

Both resets are low active, asserted asynchronously and released through
two-stage synchronizers whose flip-flops are the only asynchronous ones in
the block. Every other flip-flop has a synchronous reset, so clk must run
while a reset is asserted. The resets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - Reset
     - Synchronizers
     - Minimum length
     - Release
   * - rst_core_n
     - u_clock_reset.u_sync_core on clk
     - 16 clk cycles
     - top units at once, the slices through a three-stage pipeline whose
       last stage stands beside each slice
   * - rst_axi_n
     - u_clock_reset.u_sync_axi on axi_clk (AXI4-Lite slave) and
       u_clock_reset.u_sync_axi_clk on clk (divider)
     - 16 clk cycles
     - AXI4-Lite slave after two clk_axi cycles

The minimum lengths come from the interface datasheet (section 7.1). At
power-up both resets are asserted together for at least 16 cycles with clk
running. Either may be released first, at any time relative to clk, since
the synchronizers take the release in.

What the neighbours may do from the first cycle after a release is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - First cycles after the release
   * - request lanes, commit port
     - valids are ignored while req_link_up and cmt_link_up are low, so any
       value is safe. The link-up outputs rise after the memories are
       cleared, at least 272 cycles after the core reset asserts, and the
       credit pulses follow in the eight next cycles. A sender may send
       in the cycle after it receives its first credit (interface
       datasheet, section 5).
   * - AXI4-Lite
     - an access may be presented in the first clk_axi cycle after
       rst_axi_n is released. The slave's ready and valid outputs are low
       from the assertion of rst_axi_n on, also while clk_axi is stopped
       under both resets, and at the first three clk_axi edges after the
       release, while its synchronizer releases. The slave then completes
       the access.
   * - AXI4-Lite during a core reset alone
     - works throughout, and clk_axi neither stops nor moves (interface
       datasheet, section 7.2)

The four-state reset check (``make reset-x``, and ``make reset-x-final``
for the final revision) simulates the RTL from power-up with every register
unknown, an idle host and both resets low for 16 cycles, three times: with
the divider's phase register unknown, at 0 (clk_axi then makes no edge in
the reset) and at 1. It requires the link-up, credit and response valid
outputs, clk_axi and the AXI4-Lite readies and valids, and the data behind a
valid, to be known from the last cycle of the reset until 32 cycles after
link-up.

The bench's power-up runs check these cases at RTL from a random start, with
each reset held for exactly 16 cycles alone and with the other, a request in
the first cycle that link-up and the credits allow and an AXI access in the
first clk_axi cycle after the release. Sign-off's gate-level simulation
repeats the reset run (test=resets) with each level's final netlist, from
three random starts and from all ones. It passed at both levels, in
slice-signoff-6 and release-14-engine.

5 Scan
======

The block has 20 scan chains, each with its own scan_in and scan_out bit.
Chains 4s to 4s+3 run through slice s alone, and chains 16 to 19 through the
top's own flip-flops. The synchronizers' six flip-flops stay off the chains.
The chains are listed below. Their lengths are those of the floorplan check
on the placed levels, and the scan-shift check measured the same lengths and
the polarity by simulation of the final netlists of slice-route-3 and
top-axi-1 in the release run of release 1.4. The final revision's slice
chains differ (section 10).

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flip-flops each
     - scan_out after a shift
   * - 0, 4, 8, 12
     - slices 0 to 3 in turn
     - 2,192
     - equal to what was shifted in
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - slices 0 to 3 in turn
     - 2,193
     - inverted
   * - 16 to 19
     - top
     - 2,712
     - equal to what was shifted in

Each scan flip-flop of the kit drives the next scan input from its inverted
output, so the chains of odd length invert, and the test program must
complement the expected data of those twelve chains. The chains hold 45,932
flip-flops in all (8,771 a slice and 10,848 at the top).

scan_en selects the scan input of every scan flip-flop and opens the test
enable of every clock gate but the divider's. scan_mode holds the divider's
gate open, so that the AXI registers shift on clk. Both are 0 in functional
use.
Shift is timed with both at 1 and clk at 10 ns (100 MHz), with 3.0 ns of
the period outside the block on every port. A full load takes 2,712 shift
cycles. Capture is not a timed mode, no test patterns were generated, and
no fault coverage was computed.

6 Power
=======

The block has one supply, VDD, and its ground, VSS, at 0.7 V nominal (0.63 V
in the SS views, 0.77 V in the FF views). Their pins are the M9 straps of
the grid, 2.0 um wide every 6.0 um for each net, north to south over the
whole height (67 for VDD and 67 for VSS in the abstract, VSS at
x = 3.951 + 6i um and VDD 3.0 um east of each). The grid of the design
specification (section 10) joins them through M8 and M7 to the slices' M6
straps, with one M9 pair and one M7 pair on the slices' centre line
(x = 197.451 um).

The block is fed from a micro-bump array of 16 um pads, each rail on a
50 um grid. The columns of both rails stand on the slices' centre line and
every 50 um from it, at x = 47.451 + 50i um (i = 0 to 7). VDD pads are at
y = 25 + 50j um (j = 0 to 12) and VSS pads at y = 50 + 50j um (j = 0 to 11),
so that the two rails alternate every 25 um along each column, with 9 um
between pads, and the columns are 34 um apart. That gives 104 VDD and 96
VSS bumps. The east column's pads end 0.74 um inside the die edge. Each pad
lands on two or three M9 straps of its own net, three on the centre line,
and also lies over two or three straps of the other net, so the pad must
join its own straps only, from the layer above M9. signoff/mvcc_engine.power.toml
lists the feed points under each pad (flow/mvcc_engine/bumps.py).

The static IR drop is shared as 1.0% of the rail in the slice and 2.0% at the
top, from the bumps to the slice pins. The figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 10 24

   * - Analysis
     - VDD
     - VSS
     - Limit
     - Run
   * - slice, sign-off, fed at its 27 M6 pin straps of each rail
     - 0.665% (4.65 mV)
     - 0.488% (3.42 mV)
     - 1.0%
     - slice-signoff-6
   * - top, sign-off, each slice's current on the centres of its pin straps
     - 1.011% (7.08 mV)
     - 1.103% (7.72 mV)
     - 2.0%
     - release-14-engine
   * - final top, sign-off, the same model on the same grid
     - 0.986% (6.90 mV)
     - 1.075% (7.53 mV)
     - 2.0%
     - release-14-final-engine
   * - top, own stand-in, each slice's current spread where its cells draw it
     - 0.475% (3.32 mV)
     - 0.529% (3.70 mV)
     - 2.0%
     - ir-spread
   * - top and slice, own stand-in plus the slice's sign-off drop
     - 1.139%
     - 1.017%
     - 3.0%
     - ir-spread

The top rows are of top-axi-1 and final-top-axi-1 and the slice row of
slice-route-3, all in the release run of release 1.4. The stand-in read
the power of that run's sign-off. Sign-off draws each slice's whole current
at the centres of its M6 pin straps, joined at one terminal, and its worst
node of both rails is such a centre in slice 3, at (197.5, 80.8) um for
VDD and (197.5, 80.4) um for VSS. The
grid meets every strap there with a V6 array of its net 36 nm from the
centre, and bumps of both rails stand on that line, so the drop falls
mostly in V6 and M7 (design specification, section 10). In the layout the
slice draws its current along each strap's whole length through its own
grid, which the stand-in models. The run record Top IR drop, by layer
(section 9) gives the ideas tried and their figures. The stand-in does not
replace sign-off's verdict.

Sign-off's power on the sustained workload (test=workload) at TT is listed
below.

.. list-table::
   :header-rows: 1

   * - Level
     - Total (mW)
     - Of which
     - Run
   * - mvcc_slice, each
     - 114.7
     - 102.7 in the 16 way macros
     - slice-signoff-6
   * - mvcc_engine, slices included
     - 492.8
     - 458.6 in the four slices (114.7 each, as in slice-signoff-6), 34.2
       in the top's own cells and the two table macros
     - release-14-engine

At 0.7 V the 492.8 mW draw about 704 mA on each rail.

7 Views
=======

``make handoff`` builds both levels of both revisions through routing if
needed and writes the views of each into build/handoff/<revision>/<level>/
(revision base or final, level mvcc_engine or mvcc_slice). The base's views
come from top-axi-1 and slice-route-3, the final's from the ECO's
databases final-top-axi-1 and final-eco-slice-5. The views of mvcc_engine
are those that the chip uses, and the slice's are given for a flat netlist
or flat timing. They are listed below with the step of the layout flow that
made each.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - View
     - File
     - Made by
   * - layout
     - <level>.gds
     - the final stage (fill and stream-out) of the routed database after the
       ECO stage. The top's GDS holds the slice layout. The macro cells are
       empty and must be replaced by the macros' own layout.
   * - netlist
     - <level>.v
     - the same final stage. The top's netlist instantiates mvcc_slice, whose
       netlist is the slice's own file, and the macros as cells.
   * - abstract
     - <level>.lef
     - the abstract step on the final database, in the SS session: pins,
       supply straps (M9 at the top, M6 in the slice) and an obstruction of
       every layer over the outline
   * - timing model
     - <level>_ss.lib, <level>_tt.lib, <level>_ff.lib
     - the abstract step, one corner a session with only that corner's
       libraries loaded, from the layout flow's constraints without driving
       cells, with propagated clocks and a source latency of 0
   * - parasitics
     - <level>_ss.spef, <level>_tt.spef, <level>_ff.spef
     - one extraction of the final database, made in the SS session and
       copied to the three names, since the platform has one set of
       extraction rules
   * - constraints
     - <level>_func.sdc, <level>_shift.sdc
     - the project's constraints sourced in each mode on the final database,
       with the tree built, and written out flat

A timing model holds each arc twice, the early times in the group that
carries an sdf_cond and the late times in the other. It was written from the
layout flow's mode, in which scan_en and scan_mode are free and the clocks
have their functional periods, so it serves both modes. The flat constraints
give the mean arrival of section 2 as a -reference_pin on one register of
each clock and name instances of the final netlist, so they serve with the
netlist of their own revision only. The reference registers are listed
below.

.. list-table::
   :header-rows: 1

   * - Revision
     - Mode
     - clk
     - axi_clk
   * - base
     - func
     - u_commit_ingress.watermark_feed[101]
     - u_axi_regs.arready_q
   * - base
     - shift
     - u_lane1.store_rd_ptr[0]
     - as clk
   * - final
     - func
     - u_commit_ingress.watermark_feed[101]
     - u_axi_regs.arready_q
   * - final
     - shift
     - u_lane1.store_rd_ptr[0]
     - as clk

The abstract marks clk and clk_axi as signal pins, and the chip's flow must
take them as clocks.

8 Estimates
===========

The figures below rest on models that are not sign-off quality, and each is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Why it is an estimate
   * - timing of every path that touches a macro
     - the fakeram macros of the platform have typical Liberty views only.
       The SS and FF sessions use the typical tables with a 10% derate
       (0.90 early, 1.10 late), so a read takes about 240 ps instead of 218
       ps (design specification, section 7).
   * - DRC and LVS of the macros
     - the fakeram macros have no layout. DRC and LVS took them as their LEF
       pins, and the platform has no LVS deck, so the GDS's metal and vias
       were traced to the cells' pins and no device was extracted. The DRC
       deck ran on a sample of windows (90 of the slice's 450 in
       slice-signoff-6, 525 of the top's 2,624 in release-14-engine, and
       as many in the final's runs).
   * - power
     - macro power is the specification's figure (4.0, 2.5 and 6.0 mW for
       the three macros), and the activity comes from a simulation without
       cell delays, which leaves out glitch power
   * - IR drop
     - static, with ideal sources at the bumps and no bump or package
       resistance. The slice current is a point load at each pin strap's
       centre in sign-off and a spread load in the stand-in, and the macros'
       current is spread evenly over their footprints.

9 Open items
============

Both levels are signed off in both revisions in the release run of
release 1.4, with SIGNOFF PASS in release-14-slice, release-14-engine,
release-14-final-slice and release-14-final-engine (run record Releases
1.0 to 1.4: make signoff, section 9). The top's IR rows left
the list of pending sign-off items once the grid on the slices' centre
line brought the top's drop to about half of its 2.0% (section 6). The rows
that remain are the project's own, listed below as the list holds them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Reason, as listed
   * - grt_overflow_mvcc_slice
     - 2 gcell edges one track over after global routing (M3 and M4 at a
       way column's pin edge and in channel 3), cleared by the detailed
       router with 0 violations; attempts: reserve 0.10 on M6 and M7 (61
       to 1), a 3 um macro halo (1), M2 to M5 at 0.20 (1), columns with
       their pin edge beside a gcell boundary (5); ALLOW_OVERFLOW stays
       (slice-route-3)
   * - grt_overflow_mvcc_engine
     - 1 gcell edge one track over after global routing of the top with
       its designed clock structure, horizontal at (371.9, 358.8) in the
       east strip after the reroute (vertical at (371.9, 345.1) before it),
       cleared by the detailed router with 0 violations; the eco stage's
       incremental routes report 31 edges over the adjusted capacity, all
       with free tracks, which the detailed router also clears; release
       1.3's placement had 1, release 1.2's 7 and release 1.1's 2; attempts
       on earlier placements: reserve 0.10 on M6 and M7 (74 to 1), a soft
       blockage in front of the table's pins (4), the table placed with its
       pin edge beside a gcell boundary (3), M7 straps moved off the table's
       pins (5); ALLOW_OVERFLOW stays (top-axi-1)
   * - grt_overflow_mvcc_slice_final
     - the ECO's incremental global route of the patched nets leaves 382
       gcell edges over the adjusted capacity by 392 tracks, all with free
       tracks, around the version select (150% of the detailed router's
       room near (190.4, 59.3)); the detailed router clears them with 0
       violations; the base's 2 edges stay in its kept routes
       (final-eco-slice-5)
   * - grt_overflow_mvcc_engine_final
     - the ECO's patch reroutes its nets with no new overflow; the base
       top's 1 edge stays in its kept routes, and the eco stage's
       incremental routes report 22 edges over the adjusted capacity, all
       with free tracks; the detailed router clears them with 0 violations
       (final-top-axi-1)

Global-route overflow is not judged by sign-off. The overflow rows record
a missed target of no overflow after global routing, and the detailed
router leaves 0 violations at every level.

Beyond sign-off, capture is not a timed mode, no test patterns or fault
coverage exist (section 5), and the macros have no layout (section 8).

10 Base and final revisions
===========================

The final revision adds the reclaim sweep of the design specification
(section 12) to every slice. Its RTL and bench are patches to a copy of the
frozen tree. Each final level is built as an ECO of the base's routed
database after its eco stage, which make first rebuilds from the base's own
RTL and scripts. The patched RTL is synthesized, the fan-in cones of the
registers that the patch changes or adds are copied into the base's
database, the gates left dead are removed, and only the new cells are
placed, clocked, chained and routed, with the base's cells locked. Repair
then touches the base's cells only on paths that miss, and the base's eco
and final stages follow (``make route-final-LEVEL``; run record Final drop
as an ECO of the base, both levels). In the slice the ECO touched 4.4% of
the base's cells (1,260 removed, 361 moved, 364 resized) and added 7,395,
among them 234 registers on 25 new clock leaf buffers. At the top it
removed 15 cells, moved 22, resized 17 and added 89, among them three clock
balance delays and no register (frozen figures of release-14-final-engine).
Sign-off's frozen check keeps the base's outline, pins, pin order,
cell places and clock tree, with the changed cells listed by name and
reason in signoff/LEVEL_final.eco.toml. The abstracts are the same files in
both revisions. The pins of section 1, the budgets of section 2 and the
supply pins and bumps of section 6 hold for both. STATUS bit 2 reads 1 in
the final revision, and what the host sees is given in the interface
datasheet (section 4.7).

The netlists, GDS, timing models, parasitics and flat constraints differ.
The measured figures of both revisions are listed below. The slices'
figures come from slice-signoff-6 and final-slice-signoff-2, which the
release run of release 1.4 repeated exactly, and the tops' from
release-14-engine and release-14-final-engine, on top-axi-1 and
final-top-axi-1. The stand-in rows come from ir-spread and
ir-spread-final of the same run.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Base slice
     - Final slice
     - Base top
     - Final top
   * - cells after synthesis, buffers and ties aside (top without the
       slices)
     - 23,713
     - 25,104
     - 23,615
     - 23,765
   * - flip-flops
     - 8,771
     - 9,005
     - 10,854
     - 10,854
   * - routed cells
     - 35,862
     - 41,997
     - 39,529
     - 39,603
   * - cell area (um^2)
     - 5,855.1
     - 6,525.6
     - 6,754.6
     - 6,761.8
   * - utilization, cells and macros over the core
     - 54.2%
     - 55.8%
     - 72.3%
     - 72.3%
   * - setup slack, func, SS / TT / FF (ps)
     - +61.9 / +292.9 / +368.6
     - +7.1 / +246.0 / +353.4
     - +34.5 / +185.3 / +247.1
     - +52.3 / +186.1 / +246.3
   * - hold slack, FF, worst mode (ps)
     - +8.9
     - +4.3
     - +9.1 (func and shift)
     - +9.2 (func and shift)
   * - mean clk arrival at the port registers, SS / TT / FF (ps)
     - 358.5 / 257.9 / 200.5
     - 373.6 / 269.0 / 209.1
     - 591.0 / 429.9 / 336.6
     - 591.0 / 429.9 / 336.6
   * - mean axi_clk arrival at the port registers, SS / TT / FF (ps)
     - none
     - none
     - 585.5 / 433.6 / 345.2
     - 586.5 / 434.4 / 345.9
   * - clk port skew, SS / TT / FF (limit 45.45 ps)
     - 19.9 / 13.2 / 10.4
     - 27.7 / 18.3 / 14.9
     - 19.8 / 18.7 / 18.7
     - 19.8 / 18.7 / 18.7
   * - power, workload at TT (mW)
     - 114.7
     - 111.8
     - 492.8
     - 474.5
   * - static IR drop, sign-off, VDD / VSS
     - 0.665% / 0.488%
     - 0.754% / 0.618%
     - 1.011% / 1.103%
     - 0.986% / 1.075%
   * - static IR drop at the top, own stand-in, VDD / VSS
     - none
     - none
     - 0.475% / 0.529%
     - 0.470% / 0.520%
   * - stand-in plus the slice's sign-off drop, VDD / VSS (limit 3%)
     - none
     - none
     - 1.139% / 1.017%
     - 1.224% / 1.137%
   * - sign-off verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - operations per 1,000 cycles, workload in RTL simulation
     - 1,553
     - 1,545
     - 1,553
     - 1,545
   * - largest latency, workload in RTL simulation (cycles)
     - 16
     - 16
     - 16
     - 16

The final slice's worst setup path runs from a way bank's register
(g_way[7].u_bank.take_newest) to a new flop of the version select
(u_select.g_row[5].g_column[7].g_lower.not_below_q). The base top's
worst setup path runs from a commit port input to its port register
(cmt_data[40] to u_commit_ingress.port_word[40]), and the final top's from
slice 0's response output to a status-table lookup register
(g_slice[0].u_slice/rsp_data[109] to u_status_table.g_lookup[0].word[109]).
Hold at FF is met by 4.3 ps in the final slice (req_q[52] to a queue
entry) and by 9.2 ps in the final top, on the scan input of a
response-gather entry (u_rsp_gather.g_slice[0].g_lane[1].g_entry[2].entry[46]
to u_rsp_gather.g_slice[1].g_lane[1].g_entry[3].entry[70]). The base top's
thinnest hold is also a scan input (slice_ready_q[0] to
u_axi_regs.cnt_req_rsvd[26], +9.1 ps). In both tops the same path is the
thinnest hold at FF in func and in shift mode. The final's port registers
are 641 of clk and 121 of axi_clk at the top, as in the base, and their
mean clk arrival at SS is 0.02 ps later, since the ECO keeps the base's
clock tree.
The delay from clk to clk_axi in the final's Liberty views, read as in
section 3.2, is 574.8 to 605.9 ps at SS, 420.3 to 443.4 ps at TT and 331.4
to 349.6 ps at FF.

The final's workload sends no supersede reclaims and runs for 37.5 us
against the base's 10.3 us. Its throughput and power are therefore not of
the same load as the base's (Backstay-MVCC engine: final drop ECO, section 4).
At 0.7 V the final top's 474.5 mW draw about 678 mA on each rail. Its power
splits into 447.2 mW in the four slices (111.8 mW each) and 27.3 mW in the
top's own cells and the two table macros.

The final's scan chains are listed below. Their lengths are those of the
floorplan check, and the scan-shift check measured the lengths and the
polarity by simulation of the final netlists.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flip-flops each
     - scan_out after a shift
   * - 0, 4, 8, 12
     - slices 0 to 3 in turn
     - 2,193
     - inverted
   * - 1, 5, 9, 13
     - slices 0 to 3 in turn
     - 2,315
     - inverted
   * - 2, 6, 10, 14
     - slices 0 to 3 in turn
     - 2,228
     - equal to what was shifted in
   * - 3, 7, 11, 15
     - slices 0 to 3 in turn
     - 2,269
     - inverted
   * - 16 to 19
     - top
     - 2,712
     - equal to what was shifted in

As in the base, the chains of odd length invert. The chains hold 46,868
flip-flops in all (9,005 a slice and 10,848 at the top), and a full load
still takes 2,712 shift cycles.

The project's own checks passed on final-eco-slice-5 and final-top-axi-1
in the release run of release 1.4: the floorplan comparison with the base,
the route checks (0 violations, hold +10.1 ps in the slice and +10.1 ps at
the top at FF), flat timing in 4 of 4 sessions (setup +7.7 ps in func at
SS, hold +10.1 ps at FF), the port clocks (skew between the levels at most
24.2 ps at SS at slice 2 and 18.7 ps at FF at slice 3, against 50 ps), SLVT
share 0%, scan shift through all 20 chains, the reset check, the IR
stand-in, the except lists of the frozen check and the equivalence of both
final netlists with the patched RTL.
