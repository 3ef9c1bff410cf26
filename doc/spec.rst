.. ----------------------------------------------------------------------------
.. spec.rst  Backstay-MVCC engine specification and plan
.. ----------------------------------------------------------------------------

==========================================
Backstay-MVCC engine: design specification
==========================================

1 Design
========

mvcc_engine is the multiversion timestamp-ordering (MVTO) concurrency-control
engine of one host link of an OLTP offload accelerator. It is built in ASAP7
for 1.1 GHz (909 ps) as four hardened copies of one slice partition,
mvcc_slice, under a top level, with 66 SRAM macros. What is seen at the ports
and registers is specified in the interface datasheet (doc/interface.rst),
which the testbench checks. This document gives the implementation: units,
pipelines, memories, clocks, partitions, floorplan, power grid and budgets.

Keys are hashed at the top into a slice, a bucket and an exact tag. Each slice
holds 256 buckets of eight ways and processes one operation every two cycles,
as a read of the bucket row followed by a write-back. Same-bucket updates are
forwarded inside the slice, so that its results equal serial execution in
issue order. Responses pass through the transaction status table at the top,
which adds the writer's state.

2 Hash
======

The key k is read as the polynomial k(x) = sum of k[i] x^i over GF(2), and
h = k(x) C(x) mod P(x) with P(x) = x^64 + x^4 + x^3 + x + 1, which is
irreducible, and C = 0x9E37_79B9_7F4A_7C15 (bit i is the coefficient of x^i).
The multiply and the reduction by a pentanomial follow "Optimization
Techniques for Finite Field Operations at Algorithm Levels" (S. Moon), sections
II and III, and the constant multiplier of "Low Complexity Architecture for
Fast-Serial Multiplier in GF(2^m)", section II. Because C is nonzero and P is
irreducible, the map is a bijection, so h[63:10] is an exact tag within the
bucket h[9:2] of slice h[1:0].

Each bit of h is the XOR of a fixed set of key bits, so the unit is a single
level of XOR trees, at most 64 inputs deep, with no carry. The test vectors
below were computed by a bit-serial multiply and reduction.

.. list-table::
   :header-rows: 1

   * - Key
     - Hash
   * - 0x0000_0000_0000_0001
     - 0x9E37_79B9_7F4A_7C15
   * - 0x0123_4567_89AB_CDEF
     - 0x8CE3_F7D1_9F33_17A2
   * - 0xFFFF_FFFF_FFFF_FFFF
     - 0x1A61_9CE5_AFDF_B722

3 Units
=======

The units are listed below, each in its own file under rtl/.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - mvcc_pkg
     - both
     - widths, WAYS, codes and word layouts
   * - mvcc_engine
     - top
     - top level, strips, slice instances
   * - mvcc_lane_ingress (x2)
     - top
     - port register, hash, eight-entry lane FIFO, credit return
   * - mvcc_hash (x2)
     - top
     - GF(2^64) constant multiply, one cycle
   * - mvcc_req_xbar
     - top
     - head-of-lane steering, round-robin per slice, queue credits, feed
       registers beside each slice
   * - mvcc_rsp_gather
     - top
     - four-entry buffer per slice and lane, lane arbitration, response
       credits, response port registers
   * - mvcc_status_table
     - top
     - two table copies, lookup slots, commit queue and read-modify-write,
       bypass, starvation hold, writer-state decode
   * - mvcc_commit_ingress
     - top
     - commit port register, credits, W register and fan-out
   * - mvcc_axi_regs
     - top
     - AXI4-Lite slave, registers and counters
   * - mvcc_clock_reset
     - top
     - clock divider, reset synchronizers, reset distribution, issue phase
   * - mvcc_slice
     - partition
     - one slice
   * - mvcc_slice_queue
     - partition
     - eight-entry request queue and queue credit return
   * - mvcc_slice_issue
     - partition
     - slot arbitration, response credits, macro address and enables,
       memory clear
   * - mvcc_way_bank (x WAYS)
     - partition
     - one way: row register, forwarding, compares, write-back data
   * - mvcc_version_select
     - partition
     - all-pairs wts compare, one-hot pick of V, target and free way
   * - mvcc_slice_update
     - partition
     - outcome, rts and floor update, new row, response word
   * - mvcc_sram_256x128, mvcc_sram_256x64, mvcc_sram_256x256
     - both
     - macro wrappers
   * - mvcc_clock_gate, mvcc_sync
     - both
     - clock-gate cell and synchronizer wrappers

4 Slice
=======

4.1 Ports
---------

The slice ports are listed below. Every input is registered at the slice's
edge, and every output leaves a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - clk
     - in
     - 1
     - west
     - core clock
   * - rst_n
     - in
     - 1
     - west
     - core reset from the top's distribution pipeline, synchronous
   * - req_valid, req_data
     - in
     - 1, 175
     - west
     - request from the feed register
   * - req_credit
     - out
     - 1
     - west
     - queue credit pulse, one per issued request
   * - watermark
     - in
     - 40
     - west
     - W from the fan-out register
   * - issue_phase
     - in
     - 1
     - west
     - 1 in the slice's issue cycles, toggling every cycle
   * - issue_hold
     - in
     - 1
     - west
     - withhold the issue slot (status-table starvation hold)
   * - scan_en, scan_in
     - in
     - 1, 4
     - west
     - scan enable and chain inputs
   * - rsp_valid, rsp_data
     - out
     - 1, 123
     - east
     - response to the lookup register at the top
   * - rsp_credit
     - in
     - 2
     - east
     - response credit pulse for lane 0 and lane 1
   * - floor
     - out
     - 40
     - east
     - eviction floor F
   * - ready
     - out
     - 1
     - east
     - the bucket rows are cleared after reset
   * - scan_out
     - out
     - 4
     - east
     - chain outputs

The slice request word is {lane, op[1:0], bucket[7:0], tag[53:0], ts[39:0],
slot[9:0], ptr[45:0], rtag[13:0]} (175 bits). The slice response word is
{lane, rtag[13:0], outcome[3:0], found, lookup, writer[9:0], ptr[45:0],
wts[39:0], occupancy[3:0], versions[1:0]} (123 bits). found says that V
exists, and lookup that V.wts >= W, so that the top must read the writer's
table entry.

4.2 Way layout
--------------

A way is 192 bits, split over one 256x128 and one 256x64 macro at the bucket's
address. The field layout is given below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 191:190
     - state (0 free, 1 valid, 2 and 3 unused)
   * - 189:180
     - writer slot
   * - 179:134
     - ptr
   * - 133:94
     - rts
   * - 93:54
     - wts
   * - 53:0
     - tag

4.3 Pipeline
------------

Each slice stage takes one cycle. The stages are listed below for an operation
issued in cycle t.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - P
     - t-1 or earlier
     - port register, then the queue
   * - I
     - t
     - issue the queue head if issue_phase is high, issue_hold is low and a
       response credit for its lane is held; load the macro address register
   * - M
     - t+1
     - the address register drives the sixteen macros, which capture it at the
       end of the cycle
   * - R
     - t+2
     - the row (1,536 bits) leaves the macros and is captured in the row
       registers beside their pins
   * - S
     - t+3
     - forwarding select, tag match, wts <= ts, wts = ts, all-pairs wts
       compare, one-hot pick of V, of the reclaim target and of the lowest
       free way
   * - U
     - t+4
     - outcome, rts and floor update, new row, response word; the new row is
       the newest forwarding source and the write-back data

The macro address register alternates. At the end of an issue cycle it takes
the read address of the issued operation, and at the end of the other cycle it
takes the write-back address of the newest new row, if that row is not yet
written. The macros therefore read at the end of M cycles and write at the end
of the cycles between them. An operation issued at t is written at the end of
t+6.

4.4 Forwarding
--------------

An operation reads the macros at the end of t+1, before the write-backs of the
operations issued at t-2 and t-4. S therefore takes each way from the new rows
of the two preceding slots when their bucket matches, the newer one winning,
and from the row registers otherwise. The two sources are the new-row registers
of the preceding slots, shifted once per slot whether the slot issued or not,
so an idle slot or an operation on another bucket between them changes
nothing. A new row stays a source for two slots whether or not it has been
written. The operation issued at t-6 was written at the end of t, before the
read.

The loop from the forwarding select in S through the update in U spans the
two-cycle slot exactly. It is the slice's critical loop and has no multicycle
exception. The bucket compares that drive the select are made in R, from the
buckets of the two preceding slots, so that S starts from registered selects.

4.5 Queue, credits and clear
----------------------------

The queue holds eight requests in arrival order, and the top's crossbar holds
eight queue credits for it. A credit pulse leaves on req_credit in the cycle
after each issue. Requests are issued from the head only, so a head without a
response credit for its lane stalls the slice.

The slice holds four response credits per lane, takes one at issue and gets it
back from the gather buffer on rsp_credit.

After reset the slice writes zeros to all 256 buckets, one a cycle, and then
raises ready. It issues nothing before that.

5 Top
=====

5.1 Request path
----------------

Each lane ingress registers the request at the port, hashes the key in the
next cycle, and writes the hashed request into its eight-entry FIFO. The
crossbar looks at the head of each lane and steers it to the feed register of
slice h[1:0] when that slice has a queue credit and its feed register is free.
When both heads want one slice in one cycle, a round-robin arbiter of that
slice picks one. The FIFO returns a lane credit when its head leaves. The feed
registers stand beside the slices, so the lane buses cross the top in one
cycle each.

5.2 Response path and status table
----------------------------------

Each slice response is registered beside the slice in a lookup register. The
table copy of the slice's pair (copy A for slices 0 and 1, copy B for 2 and 3)
reads the writer's row in the next cycle when the response needs a lookup. The
row and the response are registered, the writer state is decoded as the
interface datasheet gives it (section 4.5), and the response enters the
four-entry buffer of its slice and lane, or goes straight to the response port
register when the lane's buffers are empty. Each response lane sends one
response a cycle, round-robin among the slices, and returns the response
credit to the slice as its buffer entry leaves.

Slices 0 and 2 issue on even cycles and slices 1 and 3 on odd ones, so a copy
serves at most one lookup in each cycle, at a fixed delay after the slice's U
stage and before any buffering. A table row holds four 64-bit entries,
{22'b0, state[1:0], ts[39:0]}, at row slot[9:2], entry slot[1:0].

A commit or abort is written in the cycles that no lookup takes. The head of
the eight-entry commit queue reads its row from either copy, the row is merged
with the new entry into a pending row register, and the pending row is written
to each copy in a free cycle of that copy. The message then leaves the queue
and returns its commit credit. A lookup of the pending row's row takes the
entry from the pending row register until both copies are written. One message
is in progress at a time.

5.3 Starvation hold and D_cmt
-----------------------------

Lookups may take every cycle of both copies, for example when hosts poll
pending versions. So when the head commit message has waited 24 cycles without
completing, the table raises issue_hold towards all four slices for four
cycles. Each slice then skips two issue slots, which frees four consecutive
cycles of each copy about seven cycles later, enough for the read, the merge
and both writes.

A commit accepted in cycle c is therefore written by c + 2 + 8 x (24 + 4 + 8 +
3) = c + 314, with seven messages ahead of it in the queue. A response whose
lookup follows the write shows the commit. A response can wait in a gather
buffer for at most 16 cycles (four slices with four credits each ahead of it),
and leaves the port three cycles after its lookup. D_cmt = 400 covers
314 + 16 + 3 with margin, and the testbench checks it.

5.4 Watermark
-------------

The commit ingress keeps W, raises it to a watermark message's ts when that is
larger, and sends it through a fan-out register beside each slice to the
slice's port register. A watermark accepted in cycle c is in W at c + 2, in
the fan-out register at c + 3 and in the slice at c + 4. An operation issued at
t compares with W in S (t + 3), so every operation issued after c + 4 sees it,
and D_wm = 4.

5.5 AXI4-Lite, clocks and resets
--------------------------------

mvcc_axi_regs runs on axi_clk. It reads core state (W, F, counters, link-up)
directly, since axi_clk edges coincide with clk edges and those paths are
timed as synchronous. clear_counters is a one-cycle pulse of axi_clk, so the
core sees it for two cycles, which clears the counters the same way.

mvcc_clock_reset holds the divider. A phase register toggles every cycle and
drives the enable of a clock-gate cell on clk, whose output is axi_clk and
leaves on clk_axi. The phase register is cleared while both resets, as
synchronized to clk, are asserted, so axi_clk stops low then and restarts with
a full low phase when either is released. In scan mode the gate's test enable
holds it open.

rst_core_n is synchronized to clk by a two-stage synchronizer with
asynchronous assertion. Its output resets the top's units and enters a
three-stage pipeline whose last stage stands beside each slice. rst_axi_n is
synchronized to axi_clk for the AXI registers, and separately to clk for the
divider. The AXI slave's awready, wready, arready, bvalid and rvalid are its
registers gated with the output of the axi_clk synchronizer. That synchronizer
asserts asynchronously, so the five outputs fall as rst_axi_n falls, also
while axi_clk is stopped under both resets or has not yet made an edge after
power-up, and they stay low until it releases. The registers behind them take
their reset at the axi_clk edges of that release. The other axi_clk registers
act only through a handshake, except the clear_counters pulse, which can act
only while the core is in reset or in the first core cycles after its release,
before any event is counted. All other flip-flops have synchronous resets,
because no ASAP7 scan flop has an asynchronous one. The issue phase comes from
one register that toggles every cycle, cleared by the core reset, and is
inverted for slices 1 and 3.

6 Latency and throughput
========================

6.1 Latency
-----------

The table below follows an isolated request from the cycle in which its valid
is on the port to the cycle in which the response is on the port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register holding the request or response
   * - 0
     - request on the port
   * - 1
     - ingress port register
   * - 2
     - hash register
   * - 3
     - lane FIFO head
   * - 4
     - feed register beside the slice
   * - 5
     - slice port register
   * - 6 (or 7)
     - queue head, stage I (one more cycle when the issue phase is wrong)
   * - 7 to 10
     - stages M, R, S and U
   * - 11
     - slice response register
   * - 12
     - lookup register (table address on the macro pins)
   * - 13
     - table macro output
   * - 14
     - table row register and lookup data register
   * - 15
     - response port register, rsp*_valid high

The worst case is 16 cycles against the limit of 17, so one cycle remains for
a pipeline register that wire lengths may demand.

6.2 Throughput
--------------

Four slices issue one operation every two cycles each, so the peak is two
operations a cycle. Each lane keeps its order, so a blocked head stalls its
lane. A queueing model of this structure (two in-order lanes of eight credits,
eight-entry slice queues with a three-cycle credit loop, two-cycle slots, and
an eight-cycle response credit loop with four credits per slice and lane)
sustains about 1.66 operations per cycle on uniform keys, and with two
response credits about 1.1. The required 1.5 operations per cycle hold on
uniform keys, for any mix of reads and writes, and the sustained workload of
the testbench measures the design itself against them.

The design's response credit loop is twelve cycles, not the eight of that
model. A credit is taken at issue in cycle 6 of the table in section 6.1,
returns with the response in cycle 15 and can be taken again at the issue
slot of cycle 18. One lane alone on one slice therefore reaches 4 / 12
operations per cycle instead of the slot rate of 0.5, and the testbench
measures 0.34. On uniform keys the lanes spread over four slices, so the
loop binds less: the sustained workload measures 1.553 operations per cycle
against the required 1.5. The margin is 3.5%, and a workload that keeps
one lane on one slice falls to a third of an operation per cycle.

A commit message costs three table accesses. The sustained workload uses
transactions of eight operations on average with W advanced every 64 cycles,
which needs about 0.19 commits per cycle against a capacity above 0.5. Short
transactions with a lagging W can still saturate the table, and the commit
credits then hold the host back, which is a property of the design.

7 Memories
==========

The memories are single-port ASAP7 macros of the flow platform, each behind a
wrapper. They are listed below.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Power (specification)
   * - way bits 127:0
     - fakeram_256x128
     - 16.72 x 84.0
     - 8 per slice, 32
     - 4 mW each
   * - way bits 191:128
     - fakeram_256x64
     - 16.72 x 42.0
     - 8 per slice, 32
     - 2.5 mW each
   * - status table copies
     - fakeram7_256x256
     - 33.25 x 84.0
     - 2
     - 6 mW each

Their Liberty views are typical only, so their timing carries a 10% derate,
and figures that rest on them are estimates. A read presents the row about
218 ps after the edge (240 ps with the derate). Their pins lie on M4 along one
long edge, and their obstructions cover M1 to M4. The macros have no bit mask,
so every write writes the whole row. Their output is undefined after a cycle
without a read, so every row register loads only in the cycle after a read.

The sizing parameter WAYS (4 to 8, planned 8) is in mvcc_pkg, with two macros
per way. The first synthesis (run trial-synth in runs/) gave 23,733 cells for
the slice at WAYS = 8, far below the 65,000 of the original estimate, so WAYS
stays 8 and the planned size is corrected to about 24,000 cells a slice after
synthesis and 30,000 after placement with scan and repair. The top's own logic
gave 23,809 cells against the estimated 35,000. No logic is added to reach the
old estimates.

8 Clocks, modes and scan
========================

The clocks and modes are listed below.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - axi_clk
     - scan_mode, scan_en
   * - func
     - 909 ps
     - 1,818 ps, generated from clk by the divider's gate
     - 0, 0
   * - shift
     - 10 ns
     - equal to clk (gate held open)
     - 1, 1

Each slice has four scan chains and the top has four, and each chain has its
own scan_in and scan_out bit at the top (chains 4s to 4s+3 in slice s, 16 to
19 at the top). The RTL declares the scan ports and ties scan_out low. The
layout flow swaps flip-flops for scan flip-flops after the floorplan and
stitches the chains by location after global placement. The synchronizers'
flip-flops stay off the chains. Clock gates are the ASAP7 ICG cell behind
mvcc_clock_gate, with scan_en on the test enable, except the divider's gate,
which takes scan_mode.

8.1 Top clock structure
-----------------------

The top's clock is laid out from its data flow. The clock port clk, at the
west edge, feeds one ungated tree that the tree builder balances to every
region of the east and west strips. That tree ends on three kinds of
branch: the slices' clock pins, leaf buffers that clock registers directly,
and regional copies of the clock gates. Each leaf clocks registers of one
timing role only. The roles are listed below, with the budget that each
branch is held to at SS and FF.

.. list-table::
   :header-rows: 1

   * - Branch
     - Feeds
     - Budget
     - Reason
   * - slice pin
     - the clock pin of slice s
     - the slice's port registers within 50 ps of the top registers that
       face it
     - the slice port budgets of section 11.3 leave the top 50 ps of skew
       between the levels
   * - slice-facing leaves
     - top registers that launch into slice s or capture from it
     - as for the slice pin
     - as for the slice pin
   * - port leaves
     - port registers of req0, req1, req, cmt, rsp0 and rsp1 (clk), and of
       the AXI4-Lite port (axi_clk, behind the divider's gate)
     - each register within 45.45 ps (5% of 909 ps) of its clock's mean
     - the port budgets of section 11.2 count from that mean
   * - regional gates
     - the registers of one clock gate within one region
     - part of the register spread below
     - a gate's registers spread up to 230 um along a strip
   * - every other leaf
     - the rest of the registers
     - part of the register spread below
     - the register clock skew below

Every register of the top, on both clocks, is held within 80 ps of every
other (the register clock skew). A register that faces a slice and is also
a port register is clocked as a slice-facing register. The response
gather's counters and pointers, which feed the response port registers, are
core registers and share no leaf with a port register.

The gate copies follow from the routed clock of release 1.2. Below a gate,
the tree builder carried the clock along the gate's whole strip, and the
placement estimate priced those gated nets 45% below their extracted delay,
while the ungated tree matched within 1%. Every gate whose registers span
more than 50 um is therefore copied into the regions of its registers
before the tree is built, with groups of at least 16 registers, and each
copy takes the gate's enable and test enable. The ungated tree then carries
the clock across the strips, and only short local branches lie below a
gate. The divider's gate, which makes axi_clk, is not copied.

Delay buffers balance the branches after the tree is built, and again on
the routed layout's extracted wires. Each delay has one of the reasons
below, and goes ahead of a leaf or a slice pin of that reason's role only.

.. list-table::
   :header-rows: 1

   * - Delay ahead of
     - Reason
   * - a slice's clock pin
     - the top registers that face the slice are late against its port
       registers, since the tree builder times the pin by the latest
       register of the slice's view (352.5 ps inside the slice at SS,
       196.7 ps at FF for the port registers)
   * - a slice-facing leaf
     - its registers are early against the slice's port registers
   * - a port leaf
     - its port registers are early against their clock's mean
   * - the earliest leaves
     - the registers spread more than 64 ps (80% of the 80 ps budget)

On the routed layout, every tree buffer or inverter whose extracted output
edge is slower than 60 ps at SS first gets the next stronger drive. The
balance may then take a delay out where its registers became the latest,
or where it stands at a slice's clock pin and the registers facing that
slice became early, or give a stronger drive to the slowest cell on the
latest register's own branch. The final drop's ECO takes out only delays
that it added itself, so the base's clock cells stay in place. The routed
repair that follows the balance, at both revisions, holds every cell of the
tree where it stands and only sizes and adds data cells, and its hold
rounds in the scan shift mode make no slew repair, whose buffers that mode
cannot price against the functional setup. The scripts find every group
by query (flow/mvcc_engine, clock_gates.tcl and cts_balance.tcl), so the
structure is rebuilt the same way on any placement.

9 Partitions and floorplan
==========================

9.1 Slice
---------

The slice is about 2:1, long side east-west, and routes on M1 to M6. Requests,
W, issue phase and hold, clock, reset and scan inputs, and the queue credit are
on the west edge. Responses, response credits, floor, ready and scan outputs
are on the east edge.

Each way's two macros stand in one column, 84 + 42 um high. The eight columns
form four pairs, mirrored so that each pair's pins face a shared vertical
channel, and that channel holds both ways' banks (row register, forwarding,
compares and write-back data). The 1,536-bit row therefore never leaves its
channels. A west zone holds the port registers, queue, issue and the address
drivers, and an east zone holds version select, update and the response
register. Only match vectors, the timestamps for the all-pairs compare, and
control cross the macros, on M5 and M6. Hold buffers at the macros' data
inputs (about 1,700 pins a slice) are budgeted in the channels.

Version select stands in the third channel, between the columns of ways 4 and
5, where the placer puts it by its connections, and not in the east zone. It
gathers the match vectors and timestamps of all sixteen ways, and the middle
channel is their shortest meeting point. Held in the east zone by a placement
region, it lost 185 ps of setup slack at global routing (-173.7 ps against
+11.5 ps at SS) and the routing overflow doubled (135 against 61 gcell
edges), for 0.3% less wire length (runs slice-fp-a and slice-fp-b).

The trial outline was 295 x 148 um, from 16,854 um^2 of macros and an
estimate of 8,000 um^2 of cells after the final drop at 57% utilization. The
outline fixed at RTL freeze is given in section 9.3.

The room for the final drop's logic is kept by the placement density, not by
a blockage. A global placement density of 0.50 spreads each zone's cells over
its rows, so that the west zone and every channel keep at least half their
rows free. The floorplan check holds each zone to that and the slice to 57%
with 8% more cells. A partial blockage was not used, since the taps and end
caps in those rows are fixed and the detailed placer refuses fixed cells under
one.

9.2 Top
-------

The four slices stand in one column from north to south, on the grid of
2.16 um in y and 0.432 um in x that the top's rows, sites and M4 and M5 tracks
share with the slice's, so that the slices' pins lie on the top's tracks.
They repeat every 157.68 um, the largest multiple of 2.16 um that leaves a
channel of at most 12 um, which makes the channels 10.26 um wide. A west strip holds the lane ingress, hash units, crossbar and the
feed registers beside each slice. An east strip holds the lookup registers
beside each slice, the two table macros at mid-height with their pins facing
west, the table controller and gather buffers beside the macros, and the
response ports at mid-height. The AXI block and clock divider sit at the north
end of the east strip. Commit messages reach the table through the middle
channel, registered at both ends. The top routes to M7, and M7 over the slices
carries north-south buses where the strips are full. The trial outline is
about 410 x 640 um.

9.3 Outlines at RTL freeze
--------------------------

The RTL is frozen at commit f7228db. Later RTL changes need a reason from a
report, a review or a failing test. The slice's outline for the final drop
is sized from the routed base of sign-off run slice-signoff-2 (layout of
commit ae6238b), whose cells take 6,504.6 um^2 with the hold buffers and
197.5 um^2 of taps. No patch of the reclaim sweep exists yet, so the drop is
taken as 8% of the slice's cell area. The derivation is given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um^2)
   * - macros, 16 of them
     - 16,853.8
   * - cells of the routed base, hold buffers included
     - 6,504.6
   * - final drop, 8% of the cells
     - 520.4
   * - taps
     - 197.5
   * - total
     - 24,076.3
   * - core at 57% utilization
     - 42,239

At 2:1 with the long side east-west, the core is 538 rows (145.26 um) high
and 5,385 sites (290.79 um) wide, 42,240 um^2, which gives 57.0%. With the
1.08 um margin on every side the slice's outline is 292.95 x 147.42 um,
against the trial's 297.16 x 150.12 um. The macro columns (126 um) keep
19 um of rows above and below them.

The top is sized from four such slices in one column with three 12 um
channels (625.7 um), 4.7 um of rows at each end, the 49.68 um west strip
and the 61.4 um east strip of the trial layout. Its core is then 404.03 x
635.04 um (7,482 sites by 2,352 rows) and its outline 406.19 x 637.20 um,
against the trial's 410.4 x 648.0 um. The slices stand on the 2.16 um grid
that both the rows and the M4 tracks share.

10 Power grid
=============

Each slice has M1 and M2 rails, M5 and M6 straps, and a macro grid from the
macros' M4 pins to M5. Its supply pins are its M6 straps, 27 of each rail,
0.288 um wide, which span the slice's width. Their centres therefore lie on
one north-south line through the column of slices (x = 197.451 um on the
frozen floorplan). The top adds M7, M8 and M9 straps and is fed from a
micro-bump array, each rail on a 50 um grid, modelled as sources on M9. The
static IR-drop limit of 3% per rail is shared as 1.0% in the slice, fed at
its pins, and 2.0% at the top, from the bumps to the slice pins. The
estimate is 220 mW in macros and 150 to 250 mW in logic.

Sign-off draws each slice's whole current at the centres of its pin straps,
joined at one terminal, so the top's grid meets every strap beside its
centre and the bumps of both rails stand on that line. The grid layers are
listed below. Every layer from M6 up has a sheet resistance of about
0.4 ohm, so M8 and M9, which carry no signals, are made dense.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (width, pitch for each net)
     - Joins
   * - M7
     - 0.544 um, 10.8 um, north-south, the two nets 0.072 um apart; one
       pair stands on the slices' centre line, VSS to the west and VDD to
       the east
     - the slices' M6 straps and the top's M6
   * - M8
     - 2.0 um, 6.0 um, east-west
     - M7 below, M9 above
   * - M9
     - 2.0 um, 6.0 um, north-south; one pair either side of the centre
       line, VSS at x - 1.5 um and VDD at x + 1.5 um
     - the bumps

The bump columns of both rails stand on the centre line and every 50 um
from it (x = 47.451 to 397.451 um). VDD rows are at y = 25 + 50j um and VSS
rows half a pitch above, at y = 50 + 50j um, so that on each column the
rails alternate every 25 um, with 9 um between the 16 um pads. That gives
104 VDD and 96 VSS bumps on the 406.19 x 637.2 um die. Each pad covers two
or three M9 straps of its net, three on the centre line, and sign-off feeds
those straps at points 2 um apart under the pad. A strap on the line lies
at most 25 um from a bump of its rail, except the lowest VSS straps of the
south slice, which lie 29 to 40 um from the first VSS row.

The drop at the top follows from the slice's current, 163.8 mA a rail
(114.7 mW at 0.7 V), shared by its 27 straps of the rail (6.07 mA on
average). The table derives each part at sign-off's worst VDD strap, in
the south slice at y = 80.817 um, which takes 5.71 mA. VSS differs only in
its strap lying on the other side of the line.

.. list-table::
   :header-rows: 1

   * - Part
     - Derivation
     - Drop
   * - M6 stub
     - the first V6 cut lies 0.058 um from the centre (0.036 um to the M7
       strap and 0.022 um of array margin), at 1.32 ohm/um: 0.077 ohm
     - 0.44 mV
   * - V6
     - 28 cuts (4 x 7) at 8.2 ohm: 0.293 ohm
     - 1.67 mV
   * - M7
     - the strap meets an M8 strap of its net over 2.0 um of every 6.0 um.
       This pin strap lies 1.75 um and 2.27 um of M7 (0.737 ohm/um) from
       the two nearest V7 arrays, 0.728 ohm in parallel. Over all straps
       the M7 part averages 0.29 to 0.37 ohm, since a strap that lands on
       an array has none.
     - 4.16 mV
   * - V7
     - 182 cuts (26 x 7) at 8.2 ohm: 0.045 ohm, one array every 6 um of the
       line, 24.6 of them beside each slice, 6.67 mA each
     - 0.30 mV
   * - M8, V8 and M9
     - the line's current rises at every crossing into the M9 pair on the
       line and reaches bumps of its rail on that pair, so M8 carries
       little of it sideways
     - about 0.5 mV
   * - Sum
     - against 14.0 mV (2.0%)
     - 7.08 mV (1.01%)

The sum is sign-off's figure for the routed top (release 1.2), and the last
part is what remains of it after the four parts above. VSS reads 7.72 mV
(1.10%). The
slice's own drop (0.66% at most) adds to the top's within the 3% per rail.

11 Timing
=========

11.1 Corners and margins
------------------------

Setup is closed at SS 0.63 V 100 C and hold at SS and FF, with 5% OCV derates
early and late on cells and nets, 10% on the typical-only macros, and 27 ps
setup and 10 ps hold uncertainty. Every path of one clock is single-cycle.

11.2 Top port budgets
---------------------

The specification's port budgets, against the mean clock arrival at the port
registers, are listed below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - req*
     - clk
     - 410 ps
     - 455 ps (credits, link-up)
   * - cmt*
     - clk
     - 360 ps
     - 455 ps (credit, link-up)
   * - rsp*
     - clk
     - none
     - 455 ps
   * - axi_*
     - axi_clk
     - 910 ps
     - 910 ps

11.3 Slice port budgets
-----------------------

Every slice port is registered on both sides of the boundary: a top register
beside the slice launches each input, and a top register beside it captures
each output. Of the 909 ps period, less 27 ps of uncertainty and 5% derate
(45 ps), the top's share is its clock-to-output (about 60 ps at SS), the wire
across the 12 um channel and a buffer, about 150 ps together, and the clock
skew between the levels, which the top's tree holds to 50 ps. The slice
therefore gets its inputs at 300 ps and must deliver its outputs 300 ps before
the next edge, which leaves it about 500 ps from its pin to its port register.
The minimum delay of both is 0 ps, so that hold at the port registers is
closed inside the slice.

12 Final drop
=============

The final drop adds a reclaim sweep to each slice. In issue slots that no
request takes, the slice reads a bucket, frees the versions that a newer
version below W supersedes, and writes the bucket back. Each freed version
leaves the state that a supersede reclaim of it would leave (interface
datasheet, section 4.3), but no request or response is involved, so the host
no longer sends supersede reclaims. What the host sees is given in the
interface datasheet, section 4.7. The drop adds no pins and keeps the base
outline, pins, macro placement and power grid. Its RTL is a patch to a copy of
the frozen tree (section 12.9).

12.1 Sweep slot
---------------

A sweep slot carries a bucket, a key tag T and a limit L, and passes through
stages I to U as a request does (section 4.3). L is W - 1. It comes from a
limit register that follows the slice's W register one cycle later, and a slot
takes the value of its issue cycle. While W is 0, W - 1 is all ones, and L
keeps that value for one cycle after W first rises. No sweep slot issues while
L is all ones, because such a slot would take every version of T, pending ones
included, as a candidate. A gate on W alone lets a slot issue in that cycle. In S
the slot takes the forwarded row as any operation does, and its candidates are
the valid ways with tag T and wts <= L. These are the candidates of a read of
T at timestamp L, so the existing compares and the all-pairs pick of V give
the newest candidate K. In U every candidate other than K is freed. K, the
versions of T above L and the ways of other keys are left as they are, and no
rts changes. A slot with fewer than two candidates frees nothing. Its new row
is a forwarding source for the next two slots and is written back as a
request's row is. For a slot issued at t, the address register takes the
write-back address at the end of t+5 and the macros write the row at the end
of t+6 (section 4.3, DR-12).

A freed version x has x.wts < K.wts <= L < W, and W only rises between core
resets, so K supersedes x and is below W at every later cycle. The slice
cannot see the status table, so it takes a version below W as committed, as
the writer-state shortcut does (interface datasheet, section 4.5). Host
obligations 2 and 3 of the interface datasheet (section 4.6) make that true:
an active transaction is at or above W, and an aborted version is retracted
before W passes it. The sweep therefore frees only a committed version x for
which a newer committed version of the same key with a wts strictly below W
exists. The cases that it never frees are listed below with the reason.

.. list-table::
   :header-rows: 1

   * - Version
     - Why it is not freed
   * - pending, or committed at or above W
     - its wts is above L, so it is not a candidate
   * - the only version of a key
     - it is the newest candidate K
   * - the newest version below W, superseded by one at exactly W
     - the newer version is not a candidate, so the older one is K (DR-4)
   * - one that a transaction at or above W can read
     - such a transaction reads K or a newer version, because K.wts <= L < W
       <= ts

12.2 Slot arbitration
---------------------

Sweep slots come from two sources. Pointer slots walk the buckets (section
12.3), and hint slots serve a key that a request has just found with
superseded versions (section 12.4). In each issue cycle with ready high, the
slice takes the first choice in the table below whose condition holds. A
pointer slot may issue when L is not all ones (section 12.1), a round is in
progress and the previous pointer slot has left U.

.. list-table::
   :header-rows: 1

   * - Order
     - Slot
     - Condition
   * - 1
     - request
     - the issue condition of section 4.3 (head valid, issue_hold low and a
       response credit for the head's lane), unchanged
   * - 2
     - pointer slot
     - a pointer slot may issue and three hint slots have issued since the
       last pointer slot
   * - 3
     - hint slot
     - a hint is pending
   * - 4
     - pointer slot
     - a pointer slot may issue
   * - 5
     - idle
     - otherwise

The choice is made in the issue cycle from the same registered inputs as the
request's issue, so a request at the head with its credit always takes the
slot (section 12.6). A sweep slot needs no response credit and sends no
response, so it takes no table lookup and no gather buffer entry. It holds no
queue entry either. It pops nothing and sends no pulse on req_credit, which
counts issued requests only (section 4.5, DR-11). It may
therefore take a slot that issue_hold withholds from requests, since the hold
only has to keep lookups away from the table copies (section 5.3). Commit
messages keep every table cycle that the hold frees, so D_cmt is unchanged.
No sweep slot issues during the memory clear after reset.

12.3 Bucket pointer and rounds
------------------------------

Pointer slots visit the buckets in rounds, in the order 0 to 255. The visit of
a bucket begins with a probe, a pointer slot without a key, which frees
nothing. In S every pointer slot picks the next key of the visit. It is the
tag of the lowest way above the current anchor way (any way for the probe)
that is valid, has wts <= L and a tag other than T. U stores that tag and way
as the anchor of the next pointer slot, whose T it becomes. A slot that finds
no such way ends the visit, and the pointer moves to the next bucket. Anchors
move to higher ways only, so a visit takes at most nine slots. The anchor is
used as a tag only. If its way changes before the next pointer slot reaches S,
that slot acts on the row as it then is, and frees only what section 12.1
allows.

A pointer slot needs the anchor that the previous one stores at the end of U,
so pointer slots issue at most once in three slots, or every six cycles. Hint
slots can take the slots between them. On a slice that takes no request, a
round therefore takes 6 x (256 + a) cycles, where a is the number of pointer
slots with a key. That is 1,536 cycles for a slice without versions below W
and at most 6 x 256 x 9 = 13,824 cycles.

The slice sets a round flag whenever L takes a new value. A round begins only
at bucket 0, only while the flag is set and only while L is not all ones, and
beginning a round clears the flag, unless L changes in that cycle. Without the
last condition, a limit register that resets to 0 sets the flag when it first
loads all ones after a core reset, a round begins during the memory clear
with L0 all ones, and its probe issues with that limit. After bucket 255 the pointer wraps to
bucket 0. A new round then begins at once if W changed during the last round,
and otherwise the sweep waits at bucket 0 until W changes, which keeps the
macros quiet in an idle engine. The wait loses nothing, for the reason below.
After a core reset the pointer stands at bucket 0 with the flag clear. Hint
slots do not depend on rounds.

A round that begins with limit L0 frees every version that is eligible under
L0 (x.wts < y.wts <= L0 for versions x and y of one key) and still present at
the end of the round. Under obligation 2 no version with wts <= L0 is
installed once the round has begun, so x and y stay in their ways through the
visit of their bucket, unless the host frees one of them. Let j be the lower
of their two ways. Way j stays valid with wts <= L for every slot of the
round, so the visit either takes way j as an anchor or passes over it in a
slot whose own key is that of x and y. Either way some pointer slot of the
visit has that key and a limit of at least L0, and it frees x.

A watermark accepted in cycle c is in the slice's W register at c + 4 (section
5.4) and in L at c + 5, where it sets the round flag. On a slice that takes no
request, the round in progress then ends within 13,824 cycles, and the round
that follows frees every version eligible under the new W within 13,824 more.
With one pending hint slot and the write-back of the last slot, c + 5 + 27,648
+ 8 stays below c + 27,700, which is D_sweep of the interface datasheet,
section 4.7.

12.4 Hints
----------

Requests find superseded keys for the sweep. A request leaves its bucket and
tag in the hint register at the end of its U stage when its visible version V
is below W and its key has a second candidate, an older valid version at or
below its ts, unless a hint is already pending. V.wts < W is the compare that
clears lookup (section 4.1), and the second candidate comes from the all-pairs
compare, so the test needs no compare with W in each way (DR-13). The older
version is then eligible. A key with a version between W and the request's ts
leaves no hint, and the pointer frees its versions. The hint slot carries that
bucket and tag and the limit of its own issue cycle, and clears the hint when
it issues. For a request issued in cycle t, the hint slot can issue at t + 6 at
the earliest. A hint is a tag only, like an anchor, and a stale hint frees
nothing that section 12.1 does not allow. Sweep slots leave no hint, so a slice
without requests has no hint slots.

Under load the idle slots are few and far apart, and the pointer would then
reach a bucket only after many thousands of cycles. Hints let the sweep free
the keys that are in use first, while the pointer still gets at least every
fourth sweep slot (section 12.2), so every bucket is still visited.

12.5 Eviction floor
-------------------

F is the read timestamp that a slice assumes for every key without a visible
version. A write without a visible version aborts late when F is above its ts
(interface datasheet, section 4.2). F is 0 after a core reset and only rises.
The base raises it to ts on a read miss and to the target's rts on a freed
reclaim. In the final drop, a sweep slot that frees at least one version also
raises F to the rts of the newest version that it frees, when that is higher.

That value is the largest rts among the versions freed by the slot. For two
valid versions a and b of one key with a.wts < b.wts, a.rts <= b.wts holds
under the rules of the interface datasheet, section 4.2, because a read raises
only the rts of its visible version, and a write aborts when the rts of its
visible version is above its ts. F therefore ends where supersede reclaims of
the same versions would leave it, and the testbench of the final drop must
check the inequality in its reference model. Every freed rts is at most K.wts
<= L < W, so the sweep never raises F to W or above, and a write of a host
that keeps obligation 2 never aborts on F because of the sweep.

The newest freed way is the candidate with exactly one newer candidate. That
pick is a gate level or two deeper than the pick of V, so it is kept out of
the loop of section 4.4 (DR-9). In S the sweep slot registers its candidate
vector and the all-pairs compare. U picks the newest freed way from those
registers and gathers its rts into a floor candidate register. F takes the
maximum of itself and that register at the end of the cycle after U. The slot
that follows the sweep slot therefore compares with the old F in S, and every
later slot compares with the new one. In serial execution the raise takes
effect after the operation of the following slot. Only a write below W
without a visible version can tell the difference, and such a write is outside
obligation 2, because every raise by the sweep is below W. Every update of F
in U takes the maximum with the value that F holds in that cycle, so no raise
is lost and F still only rises.

12.6 Latency and throughput
---------------------------

A sweep slot adds no delay to a request. The slot decision of section 12.2 is
taken in the issue cycle, and the request's condition does not depend on the
sweep, so a request that reaches the queue head in an issue cycle with its
credit issues in that cycle, and one that reaches the head in the other cycle
issues in the next cycle, as in the base. A sweep slot uses the macros at the
same two edges that the base gives every slot, the read at the end of M (t+1)
and the write at the end of t+6, so it never holds them into a later slot. A
request on the same bucket in either of the next two slots takes the sweep's
new row by forwarding (section 4.4), without a stall. The worst case of a
request that reaches an idle slice while a sweep slot holds the macros is
therefore the 16 cycles of section 6.1, against the limit of 17.

The decision must stay in the issue cycle. A sweep decision registered one
cycle earlier, for example to ease the path from the queue head to the macro
address register, would let a sweep slot take an issue cycle in which a
request had just reached the head. That request would issue one slot later, at
18 cycles.

For the same arrivals, requests issue in the same cycles as in the base,
because a sweep slot takes no queue entry, credit, table lookup or gather
entry, so the queue, the credit counts, the table's free cycles and the
starvation hold evolve as in the base. The slice's request rate is therefore
unchanged, and the sustained workload must measure
at least 1,500 operations per 1,000 cycles as the base does (1,553 measured,
section 6.2). At that rate each slice issues about 0.39 of its 0.5 slots a
cycle, which leaves the sweep about 0.11 slots a cycle per slice. In the final
workload the host's former supersede reclaims become transaction operations.
When versions are written faster than about 0.11 a cycle per slice, each sweep
slot must free more than one version on average, so the buckets hold more
superseded versions than with a host that reclaims as soon as W passes them,
and more writes may abort as full. The host may still send supersede reclaims,
for example for a bucket that reports full.

Sweep slots raise the macro activity of an idle or lightly loaded slice up to
that of a full one, but only while a round or a hint is pending. The static
IR-drop analysis uses the fixed macro powers of section 7 and does not change.
The logic's share of the workload power is measured on the final netlist.

12.7 Special cases
------------------

Same-bucket operations and updates in flight. A sweep slot is one operation of
its slice for section 4.4. It takes each way from the new rows of the two
preceding slots when their bucket matches, and its own new row is a source for
the two slots after it. Results therefore equal serial execution in issue order
with each sweep slot at its place, except that its raise of F takes effect
after the following operation (section 12.5). A write that issues right after a
sweep slot on its bucket sees the ways that the sweep freed, and a supersede
reclaim of a version that a sweep slot has freed finds no target and is
refused. The anchor and the hint hold only a tag and a bucket, so an update of
their way before the sweep slot's S stage makes the slot act on the new row.

Watermark change. Each slot uses the L of its own issue cycle. A change of W
between a slot's issue and its S stage leaves the slot with the older, lower
limit, which frees no more than the newer one would. A lower watermark message
does not change W (interface datasheet, section 4.5), so L never falls once
it has left all ones, which is the only fall and is covered by the gate of
section 12.1. A change sets the round flag (section 12.3) and is used by every sweep slot
issued from c + 5 on.

Commit or abort. Commit and abort messages only reach the status table, and
the slice never sees them. A version committed at or above W stays until W
passes a newer committed version of its key, whatever the commit's timing. A
version of an aborted transaction is above W until its retraction (host
obligation 3), so it is never a candidate, and its retraction is freed as in
the base.

Core reset. The core reset clears the slice's stage valids, so sweep slots in
flight are lost, and the memory clear then writes every bucket. The reset also
clears the pointer (bucket 0), the anchor, the hint, the turn count, the round
flag and the floor candidate, so no raise of F from before the reset reaches
the cleared F, and W is 0 at the top before the slice's own reset ends (section
5.5), so the sweep starts waiting. The minimum core reset of 16 cycles is
unchanged, because every control register of the sweep has a synchronous reset.
The first request after link-up issues as in the base. If the host raises W in
the same cycle, a round begins from bucket 0, but the request still takes every
issue cycle in which it is at the head.

12.8 Models and tests
---------------------

The message model (section 13) already frees live versions below W at any time
through its collector's supersede reclaims, which covers the sweep's effect at
the level of messages, so it is not changed. The base pipeline model is kept
as it is, and a sweep model extends it with sections 12.1 to 12.5. It steps
the slice cycle by cycle with a queue head of one entry, issue_hold as a free
input, the limit register, the round flag, the pointer with its anchor, the
hint register, the turn count and the floor candidate register. Its host keeps
obligations 1 to 3 and 6 of the interface datasheet (section 4.6). Each
timestamp is one transaction, a transaction commits or aborts only once its
responses are back, an aborted one retracts its versions before its slot
starts the next, and W rises in any issue cycle up to the bound of
obligations 2 and 3. A core reset can fire while a sweep slot is in flight or
a round or hint is pending, and one request may follow it. Serial execution
runs every operation at its U stage in issue order, with the W of its S
stage, the L of its issue cycle and each sweep raise of F after the operation
of the following slot.

The checks of the sweep model are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Property
   * - serial
     - every response, new row and F equal serial execution, and the macros
       equal it once drained
   * - freeing
     - a freed version is committed, a newer committed version of its key
       below W stays, and no request in flight can read the freed version
   * - floor
     - the raise is the largest freed rts and is below W
   * - round
     - a round that begins with L0 leaves no version eligible under L0, the
       sweep waits at bucket 0 only with nothing eligible under L, and a
       visit takes at most one probe and one slot per way
   * - requests
     - a request at the head with issue_hold low issues in that issue cycle,
       and every retraction is freed

The model runs in the five configurations below, each in a few minutes on
two threads.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Slot sources
     - Size
   * - pointer
     - pointer and hints
     - two buckets of two ways, three requests, one core reset
   * - free
     - any bucket and stored tag, at most two slots
     - two buckets of two ways, three requests
   * - ways
     - pointer and hints
     - one bucket of three ways, four requests
   * - floor
     - any bucket and stored tag, one slot
     - one bucket of three ways, four requests
   * - reclaim
     - pointer and hints, host supersede and evict reclaims
     - one bucket of two ways, three requests

Every configuration has two tags, two writer slots and timestamps 1 to 3. The
model leaves out the D_sweep bound and round lengths beyond two buckets,
visits of more than four slots, the turn count at 3 (reached only with more
hints than the requests allow), credits and a queue deeper than one entry,
the status table, the D_wm delay (W changes reach the slice directly, and
only before issue edges), pointers, a memory clear longer than one cycle per
bucket and a second core reset. Host reclaims race the sweep only in one
bucket.

With the gate on W alone the model failed twice. A limit register that resets
to 0 loads all ones after a core reset and sets the round flag, a round began
during the memory clear with L0 all ones, and it ended with two versions of
one key, the newer one pending, that its limit made eligible. In the
configuration with free slots, versions at 2 and 3 of one key were installed
and the one at 2 committed, W rose from 0 to 1 just before an issue edge, and
a sweep slot in that edge took L all ones and freed the version at 2, keeping
the pending version at 3 as K. The gate on L of sections 12.1 to 12.3 removes
both.

The testbench of the final drop checks every response against the rule of the
interface datasheet, section 4.7, which lets each eligible version be present
or freed, and every base run passes with it. The directed runs that the final
drop adds are listed below with their pass criteria.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Sequence
     - Pass criteria
   * - +test=sweep_rule
     - In every slice, with W = 100 at the end: key A with committed
       versions at 60, 70 and 80; key B at 90, committed, and 100, pending
       (DR-4); key C with one version at 50; key D at 50 and a pending
       version at 120; key E with five versions from 10 to 50; key G at 98
       and 99; a bucket of four keys with two versions each below W, then
       four installs. Wait D_sweep, then read every key at W. Then evict
       A at 80 and B at 90 (DR-10).
     - versions and occupancy equal the model with exactly the eligible
       versions freed (60, 70, four of E, 98 and one of each pair); no
       other version is ever missing from a response; supersede reclaims
       of freed versions are refused; the four installs succeed; the
       evict of A at 80 is freed and raises F to its rts, the evict of B
       at 90 is refused
   * - +test=sweep_floor
     - Reads at several timestamps raise the rts of versions that become
       eligible; F below and above W beforehand; one slot that frees three
       versions; in the slot right after a sweep slot that raises F, a read
       miss at a ts at or above W, and in another run a write at or above W
       to a key without a visible version (DR-9)
     - after D_sweep every FLOOR register equals the maximum of its value
       before and the rts of every version freed; F is unchanged in a slice
       where nothing was eligible; the read miss leaves F at the larger of
       its ts and the raise, and the write installs
   * - +test=sweep_dr9
     - With W held, 64 keys in each slice with two versions below W, the
       older one's rts rising from key to key. Each step reads a key to
       leave a hint, fills the issue slots around one free slot, in which
       only the hint slot can issue, and sends in the slot right after it a
       read miss or a write to an absent key with ts between the old F and
       the raise (DR-9)
     - the last write of a step is late exactly when the raise came in the
       free slot, and each slice reaches the case at least 16 times with
       read misses and 16 times with writes; every write right after a
       raise installs; after every 16 steps FLOOR equals the last raise
       exactly and every key of the burst shows one version
   * - +test=sweep_hazard
     - With rounds running in every slice, same-bucket requests at gaps of 0
       to 5 cycles on buckets with eligible versions; writes to a full bucket
       holding eligible versions; supersede reclaims racing the sweep for
       one target; the hazard run's two-lane cases
     - every response equals serial execution with sweep steps between the
       operations; each version is freed once (one RECLAIM_FREED at most);
       a write aborts as full only if the bucket is full without any
       eligible version freed
   * - +test=sweep_watermark
     - W raised at 16 times spread over a round of an idle slice, while the
       sweep waits at bucket 0, and by 1 in consecutive messages, with lower
       watermarks between
     - no version is freed before the watermark that makes it eligible has
       been accepted; every eligible version is freed by D_sweep after the
       last raise
   * - +test=sweep_first_watermark
     - After a core reset, in bucket 0 and again in bucket 255 of every
       slice: key A with committed versions at 1 and 2 and a pending
       version at 4, and key B with a committed version at 1 and a pending
       version at 3. A round's time at W = 0, then the first watermark
       after link-up raises W from 0 to 3. It is sent at each of six
       consecutive cycle offsets from the release of the reset, so that the
       slice's W changes before each phase of the issue cycles. The same
       with the limit register forced to 0 at the end of the reset is not
       run (below)
     - no sweep slot with a key issues while L is all ones (it would free A
       at 2 and B at 1); no version is freed at W = 0; a round after W
       reaches 3 in the slice, and after D_sweep at the last offset, only A
       at 1 is missing, F equals its rts (1), and B at 1 stays because B's
       pending version is at W
   * - +test=sweep_commit
     - Commits and aborts of writers at and above W, retractions and slot
       reuse while rounds run; then W raised past the commits
     - no version at or above W and no aborted version is freed by the
       sweep; every retraction is freed; superseded committed versions are
       freed once W has passed their successors; the host never raises W
       above the ts of a transaction with a response outstanding (DR-14)
   * - +test=sweep_reset
     - A core reset of 16 cycles, asserted at each of 12 consecutive cycle
       offsets after a raise of W that starts a round on a slice full of
       eligible versions, so that it meets every stage of a sweep slot, with
       requests in flight; then W raised and a request sent in the first
       cycle that link-up and the credits allow; eligible versions built
       again
     - the checks of the links run pass (no response from before the reset,
       credits from zero); the first response within 17 cycles; every FLOOR
       reads 0 at link-up and reads miss; eligible versions freed by D_sweep
       after the new W
   * - +test=sweep_hint
     - The pointer waits at bucket 0, then W rises and makes a key in bucket
       255 eligible; the key is read once, and read again after the first
       response. A key in bucket 254 with two versions below W and one
       between W and the read's ts is read once (DR-13).
     - the second response shows the key without its superseded versions,
       where the pointer alone needs at least 1,530 cycles to reach bucket
       255; the read in bucket 254 leaves no hint
   * - +test=sweep_latency
     - Every slice kept sweeping by eligible versions in many buckets and W
       raised every 64 cycles; isolated requests on every lane, slice and
       operation, in both issue phases, each at six consecutive cycle
       offsets so that it meets every phase of the six-cycle rhythm of the
       pointer slots. After a round, both lanes send 16 requests each to
       one slice (DR-11).
     - every latency equals the base latency for its phase and is at most
       17 cycles; every request of the burst is answered in lane order, and
       the slice queue never holds more than eight requests
   * - +test=workload
     - The sustained workload of the base without supersede reclaims from
       the host, then isolated requests; after the drain, D_sweep without
       requests
     - the goals below; every version eligible at the end is freed

The first-watermark run sees a sweep slot only through what it frees. A
probe issued while L is all ones frees nothing, and a round that begins
while L is all ones starts with such a probe when its slots wait for W, so
the run sees neither. Forcing the limit register needs access inside the
design, which the sign-off's rules for a testbench do not give, so that
part is not run.

In RTL runs two assertions of the sweep's own RTL are judged in each slice:
a sweep slot issues only in a cycle in which no request issues and the
slice is ready (sweep_exclusive), and a pointer slot issues only in an
active round, with the sweep enabled and no pointer slot in flight
(no_wait_issue). Both judge the current cycle only. The testbench binds no
assertions over past cycles to the slices, so the spacing of pointer slots,
the wait at bucket 0, the gate on L and the credit pulses are checked only
through what reaches the ports. The sign-off mutant check of the final slice
covers the sweep's logic, and a surviving mutant gets a better test.

The sustained-workload goals of the final drop are listed below. They are the
figures of the testbench's workload run on the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
   * - FIGURE ops_per_kcycle
     - at least 1,500 operations per 1,000 cycles
   * - FIGURE latency_max_cycles
     - at most 17 cycles, idle engine, sweep running
   * - FIGURE full_per_kwrite
     - reported, no goal (WRITE_ABORT_FULL per 1,000 writes)

12.9 Plan
---------

The units that change are listed below. All but the last are in the slice.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - mvcc_slice_sweep (new)
     - limit register, round flag, pointer, anchor tag and way, hint
       register, turn count, sweep word for the M stage
   * - mvcc_slice_issue
     - slot choice of section 12.2, sweep bucket on the macro address
   * - mvcc_slice
     - sweep and probe flags from M to U, sweep word into the M stage,
       response valid held low for sweep slots
   * - mvcc_version_select
     - candidate vector, next anchor way, second candidate for the hint
       test, candidate and all-pairs registers at the end of S
   * - mvcc_way_bank
     - anchor tag gather, rts gather of the newest freed way
   * - mvcc_slice_update
     - free vector of a sweep slot, pick of the newest freed way, floor
       candidate register and its raise of F, hint test and load
   * - mvcc_axi_regs (top)
     - STATUS bit 2 reads 1 (interface datasheet, section 6)

The added logic is estimated below from the widths of section 4.1, in cells
after synthesis. It has not been synthesized.

.. list-table::
   :header-rows: 1

   * - Addition
     - Cells (estimate)
   * - sweep registers (175 flip-flops with scan)
     - 175
   * - L = W - 1 and the compare that sets the round flag
     - 130
   * - slot choice, sweep word and macro address multiplexers
     - 190
   * - flags from M to U
     - 20
   * - picks and hint test in version select
     - 115
   * - anchor tag gather, 54 bits over eight ways
     - 450
   * - free vector, floor select, hint load, response valid
     - 40
   * - candidate and all-pairs registers (36 flip-flops), floor candidate
       register (40 flip-flops) and its compare with F
     - 130
   * - total
     - about 1,250

That is about 5.3% of the 23,733 cells of the slice's first synthesis. At that
synthesis's mean cell area it is about 200 um^2, and with the growth from
synthesis to the routed base (3,771 to 6,504.6 um^2) about 340 um^2, inside
the 520.4 um^2 that section 9.3 reserves for the drop. No logic is added to
reach the 8% of the plan.

Three paths need care. The free vector of a sweep slot joins the forwarding
loop of section 4.4 in U with one more gate, and only registered signals feed
the sweep's term. The anchor tag gather adds 54 bits to the traffic that
crosses the macro columns on M5 and M6, where the base routed with 31
overflowing tracks before detailed routing. The sweep word and the slot choice
add one multiplexer between the queue head and the macro address register. The
pick of the newest freed way would be a fourth path, on the loop, so section
12.5 moves it out of S and takes the raise of F that it feeds a cycle later.

Synthesis of the final slice gave 25,124 cells (234 flip-flops more), against
23,733 for the base, so the drop adds 1,391 cells or 5.9%, and the routed
slice grew from 5,855.1 to 6,079.2 um^2 of cells (runs slice-route-3 and
final-slice-route-1).

eco/ holds the final drop as two patches against the frozen tree, one for
rtl/ and one for tb/. ``make final-tree`` copies rtl/, tb/, designs/ and
constraints/ into build/final/ and applies both there, and
``make route-final-mvcc_slice`` and ``route-final-mvcc_engine`` lay out that
copy into build/final_mvcc_slice and build/final_mvcc_engine with the base's
floorplan, pin, macro placement, power grid and stage scripts unchanged. The
layout is therefore built again on the frozen floorplan rather than patched
into the base's placed cells. The base keeps building from rtl/ as before.
The final drop has its own sign-off configuration with the same limits, a
frozen table that holds the base's outline, pins and pin order, and the goals
of section 12.8, and the floorplan check compares its macro placement, pins
and power grid with the base's.

13 Protocol models
==================

The protocol models check sections 4.3 and 4.4 and the interface datasheet at
reduced size. Forwarding equals serial execution for every sequence of up to
four operations on two buckets, and a host that keeps the interface datasheet
(section 4.6) sees no write conflict and no refused retraction. The cases that
fail once their rule is removed are listed below with their test sequences.

.. list-table::
   :header-rows: 1

   * - Case
     - Counterexample
     - Testbench sequence
   * - DR-1
     - write at ts 2 installs, idle slot, read at ts 1 sees occupancy 0, not 1
     - write A in bucket b, one idle or other-bucket slot, then any operation
       on b, whose response must count A's way
   * - DR-3
     - lookup when the response leaves shows T1's aborted version committed
     - T1 (slot 0) writes k and aborts, T2 reads k while its response waits in
       the gather buffer, T1 retracts k, T3 (slot 0) commits, and the read must
       not show committed
   * - DR-4
     - supersede by a pending version at exactly W frees the committed one
     - T1 writes k at ts 1 and commits, T2 writes k at ts 2, W = 2, supersede
       of ts 1 must be refused, T2 aborts and retracts, a read at ts 3 hits ts 1
   * - DR-5
     - a sender that keeps its credits over a core reset exceeds the limit
     - reset with credits held, and check that the sender counts at most eight
   * - sweep gate
     - a sweep slot in the cycle after W leaves 0 takes L all ones and frees
       a version below a pending one
     - +test=sweep_first_watermark (section 12.8)

The models settled three rules that the plan left open, and the interface
datasheet now states them. A retract is refused only below W, so a later
transaction of the same slot could free a committed version at or above W
(T1, slot 0, ts 1, writes k, W rises to 1, T1 commits, and T3, slot 0,
retracts ts 1). A host obligation now forbids that retract (interface 4.6,
item 6), and the model keeps the host action behind a switch that is off.
DR-3 rests on every lookup being made before the response of any later
operation of its slice leaves, which section 5.2 gives and interface section
8 now states. DR-5 assumes that the sender samples link-up while it is low,
and link-up now stays low for at least 272 cycles.

The models leave out, to finish in minutes: more than three timestamps per
epoch, more than two operations per transaction, eight credits (two are
modelled), a second bucket in the message model, the queue, credits, issue
hold, clear and W changes in the pipeline model, and more than two ways.
The sweep model of the final drop, its checks and what it leaves out are
given in section 12.8.
