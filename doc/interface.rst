.. ----------------------------------------------------------------------------
.. interface.rst  Ports, words, registers and ordering of mvcc_engine
.. ----------------------------------------------------------------------------

=========================================
Backstay-MVCC engine: interface datasheet
=========================================

1 Overview
==========

mvcc_engine is the multiversion timestamp-ordering engine of one host link. A
host sends reads, writes and reclaims on two request lanes, and commits, aborts
and the low watermark on the commit port. Every request receives exactly one
response on the response lane of the same number, unless a core reset removes
it first. AXI4-Lite gives access to status and counters. The engine is
delivered in two revisions. The final revision adds the reclaim sweep of
section 4.7, and everything else in this datasheet holds for both.

All ports are synchronous to ``clk`` (1.1 GHz) except the AXI4-Lite port, which
is synchronous to the divided clock that the engine drives on ``clk_axi``
(550 MHz, rising edges on rising edges of ``clk``). Every data port is
registered inside the engine. Throughout this document a cycle is a ``clk``
cycle, and a signal is sampled at the rising edge that ends the cycle.

2 Ports
=======

The ports are listed below by interface.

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
     - core clock, 909 ps
   * - rst_core_n
     - in
     - 1
     - west
     - core reset, low active, asynchronous assertion
   * - rst_axi_n
     - in
     - 1
     - west
     - AXI4-Lite reset, low active, asynchronous assertion
   * - req0_valid, req1_valid
     - in
     - 1
     - west
     - request word valid on the lane
   * - req0_data, req1_data
     - in
     - 176
     - west
     - request word (section 3.1)
   * - req0_credit, req1_credit
     - out
     - 1
     - west
     - one-cycle pulse that returns one lane credit
   * - req_link_up
     - out
     - 1
     - west
     - both request lanes accept requests
   * - cmt_valid
     - in
     - 1
     - west
     - commit word valid
   * - cmt_data
     - in
     - 52
     - west
     - commit word (section 3.3)
   * - cmt_credit
     - out
     - 1
     - west
     - one-cycle pulse that returns one commit credit
   * - cmt_link_up
     - out
     - 1
     - west
     - the commit port accepts messages
   * - rsp0_valid, rsp1_valid
     - out
     - 1
     - east
     - response word valid, no back-pressure
   * - rsp0_data, rsp1_data
     - out
     - 112
     - east
     - response word (section 3.2)
   * - axi_awvalid, axi_awready, axi_awaddr[11:0]
     - in, out, in
     -
     - north
     - write address channel
   * - axi_wvalid, axi_wready, axi_wdata[31:0], axi_wstrb[3:0]
     - in, out, in, in
     -
     - north
     - write data channel
   * - axi_bvalid, axi_bready, axi_bresp[1:0]
     - out, in, out
     -
     - north
     - write response channel
   * - axi_arvalid, axi_arready, axi_araddr[11:0]
     - in, out, in
     -
     - north
     - read address channel
   * - axi_rvalid, axi_rready, axi_rdata[31:0], axi_rresp[1:0]
     - out, in, out, out
     -
     - north
     - read data channel
   * - clk_axi
     - out
     - 1
     - north
     - divided clock of the AXI4-Lite port
   * - scan_en, scan_mode
     - in
     - 1
     - west
     - scan shift enable and scan test mode, 0 in functional use
   * - scan_in
     - in
     - 20
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 20
     - east
     - scan chain outputs

3 Words
=======

3.1 Request word
----------------

The request word is 176 bits wide. Its fields are listed below from the most
significant end.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 175:174
     - op
     - 0 read, 1 write, 2 reclaim, 3 reserved
   * - 173:160
     - tag
     - request tag, returned in the response
   * - 159:114
     - ptr
     - new-version pointer of a write; reclaim kind of a reclaim (bits 1:0)
   * - 113:104
     - slot
     - transaction slot (0 to 1,023)
   * - 103:64
     - ts
     - transaction timestamp
   * - 63:0
     - key
     - record key

3.2 Response word
-----------------

The response word is 112 bits wide. Its fields are listed below from the most
significant end.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 111:98
     - tag
     - the request's tag
   * - 97:94
     - outcome
     - section 4.4
   * - 93:48
     - ptr
     - pointer of the visible version V, 0 if there is none
   * - 47:8
     - wts
     - write timestamp of V, 0 if there is none
   * - 7:6
     - writer_state
     - 0 no V, 1 active, 2 committed, 3 aborted (section 4.5)
   * - 5:2
     - occupancy
     - valid ways of the bucket after the operation (0 to 8)
   * - 1:0
     - versions
     - valid ways of the key after the operation, saturating at 3

V is the visible version as it was before the operation (section 4.1), for
every operation.

3.3 Commit word
---------------

The commit word is 52 bits wide. Its fields are listed below from the most
significant end.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 51:50
     - op
     - 0 commit, 1 abort, 2 watermark, 3 reserved
   * - 49:40
     - slot
     - transaction slot (ignored by watermark)
   * - 39:0
     - ts
     - transaction timestamp, or the new watermark

4 Function
==========

4.1 Keys, buckets and versions
------------------------------

The key k is hashed to h = k * C mod P in GF(2^64), polynomial basis, with
P(x) = x^64 + x^4 + x^3 + x + 1 and C = 0x9E37_79B9_7F4A_7C15. The
specification gives the bit order and a test vector. The slice is h[1:0], the
bucket h[9:2] and the stored tag h[63:10]. The hash is a bijection, so two keys
share a way only if they are equal.

Each of the four slices holds 256 buckets of eight ways. A valid way holds one
version of one key: tag, write timestamp wts, read timestamp rts, pointer,
writer slot and a valid state. Each slice keeps an eviction floor F, 40 bits,
0 after a core reset. The engine keeps one low watermark W, 40 bits, 0 after a
core reset.

For an operation with timestamp ts, the visible version V is the valid way of
the key with the largest wts that is not above ts.

4.2 Operations
--------------

The operations act as the following table gives, in the order of its rows
within each operation.

.. list-table::
   :header-rows: 1

   * - Operation
     - Condition
     - Effect
     - Outcome
   * - read
     - V exists
     - V.rts = max(V.rts, ts)
     - READ_HIT
   * - read
     - no V
     - F = max(F, ts)
     - READ_MISS
   * - write
     - V exists and V.rts > ts, or no V and F > ts
     - none
     - WRITE_ABORT_LATE
   * - write
     - V.wts = ts and V.writer = slot
     - V.ptr = ptr
     - WRITE_REPLACED
   * - write
     - V.wts = ts and V.writer /= slot
     - none
     - WRITE_ABORT_CONFLICT
   * - write
     - a free way exists
     - the lowest free way gets {tag, wts = ts, rts = ts, ptr, writer = slot}
     - WRITE_INSTALLED
   * - write
     - no free way
     - none
     - WRITE_ABORT_FULL
   * - reclaim
     - section 4.3
     - the target way is freed and F = max(F, target.rts)
     - RECLAIM_FREED or RECLAIM_REFUSED
   * - reserved (op 3)
     - always
     - none
     - REJECTED

A write never waits for a pending version, and a read returns a pending version
with its writer's state.

4.3 Reclaim kinds
-----------------

A reclaim names its target, the way of the key with wts = ts, and its kind in
ptr[1:0]. The target is freed when the condition of its kind holds, and the
reclaim is refused otherwise or when there is no target.

.. list-table::
   :header-rows: 1

   * - ptr[1:0]
     - Kind
     - Condition
   * - 0
     - supersede
     - another valid way of the key has target.wts < wts < W
   * - 1
     - retract
     - target.writer = slot and target.wts >= W
   * - 2
     - evict
     - the target is the only valid way of the key and target.wts < W
   * - 3
     - reserved
     - never (refused)

Retract removes the version of an aborted write. Evict removes the last
committed version of a key, so that a bucket full of live keys can take new
versions again. The host then serves that key's misses from its own store, and
later writes below the freed version's read timestamp abort against F.

4.4 Outcomes
------------

The outcome codes are listed below. Codes 10 to 15 are never sent.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Code
     - Name
   * - 0
     - READ_HIT
     - 5
     - WRITE_ABORT_CONFLICT
   * - 1
     - READ_MISS
     - 6
     - WRITE_ABORT_FULL
   * - 2
     - WRITE_INSTALLED
     - 7
     - RECLAIM_FREED
   * - 3
     - WRITE_REPLACED
     - 8
     - RECLAIM_REFUSED
   * - 4
     - WRITE_ABORT_LATE
     - 9
     - REJECTED

4.5 Commit port and writer state
--------------------------------

Commit and abort write the slot's entry E = {state, ts} of the transaction
status table, with state committed (2) or aborted (3). A watermark message
sets W = max(W, ts). Opcode 3 is ignored and counted. Every entry is
{0, 0} after a core reset.

The writer_state of a response is decided as follows. Without V it is 0. If
V.wts < W it is committed, without a table lookup. Otherwise E is the entry of
V's writer slot, and the state is E.state if E.ts = V.wts and E.state is
nonzero, committed if E.ts > V.wts, and active in every other case.

4.6 Host obligations
--------------------

The tables of sections 4.2 and 4.3 hold for every request, whether or not
the host keeps the rules below, except where section 4.7 says otherwise. The
testbench host keeps them, and the engine does not check them.

1. Timestamps are unique across transactions and rise per slot.
2. W never exceeds the timestamp of an active transaction.
3. An aborted transaction's versions are retracted, and the retract responses
   received, before W passes its timestamp and before any later commit or
   abort message of its slot is sent.
4. The host sends a request or commit message only while it holds a credit for
   that port and its link-up output is high.
5. Both resets are asserted together at power-up.
6. A retract names only a version that the slot's own aborted transaction
   wrote. The engine cannot tell an earlier committed transaction of the same
   slot from the aborted one, so a retract of a committed version at or above
   W would free it.
7. Timestamps stay below 2^40. STATUS.epoch_warn rises when W reaches
   0xF0_0000_0000, which leaves 2^36 timestamps, about five minutes at the
   planned commit rate. The host then quiesces, reads the live versions
   through its own store, asserts the core reset, and installs them again
   with restarted timestamps. The engine has no wrap-around.

In the final revision obligations 2 and 3 also protect the reclaim sweep,
which takes every valid version below W as committed (section 4.7). For
obligation 2 a transaction then stays active until the responses to all its
requests have been received. A request still in flight when W passes its ts
can otherwise find that the sweep has freed the version it would read.

4.7 Reclaim sweep (final revision)
----------------------------------

In the final revision each slice frees superseded versions by itself, in
issue slots that no request takes. A version x of key k is eligible when
another valid version y of k has x.wts < y.wts < W. The sweep frees only
eligible versions, and each version x that it frees leaves the state that a
supersede reclaim of x would leave (section 4.3). Its way becomes free and
F = max(F, x.rts). The sweep sends no response and changes no counter.
Because y is visible at every timestamp at or above W, no transaction that
obligation 2 allows can read x. The newest version of a key below W, every
version at or above W and the only version of a key are never freed by the
sweep.

A version is freed only after the watermark that makes it eligible has been
accepted. On a slice that receives no request, every version that is
eligible under a watermark accepted in cycle c is freed by c + D_sweep, with
D_sweep = 27,700 cycles, so every request sent from that cycle on finds it
freed. Under load the sweep uses only the slots that requests leave and has
no time bound. The design specification derives D_sweep (section 12.3).

The host sees the sweep in the fields and outcomes listed below. Everything
else is as in the base.

.. list-table::
   :header-rows: 1

   * - Field or outcome
     - In the final revision
   * - occupancy, versions
     - lower than the base's after the same requests by the eligible
       versions freed so far
   * - WRITE_ABORT_FULL
     - only when the bucket is full with the sweep's frees so far
   * - supersede reclaim of a version that the sweep has freed
     - RECLAIM_REFUSED, since there is no target
   * - FLOOR(s)
     - also raised by the sweep, to a value below W
   * - read below W
     - may miss or return an older version where the sweep has freed the
       version it would see (outside obligation 2)
   * - evict of the newest version below W of a key that has eligible
       versions
     - RECLAIM_REFUSED while an older version of the key is valid, as in
       the base, and RECLAIM_FREED once the sweep has freed them all
   * - write below W without V, in the operation right after a sweep step
       of its slice
     - compares with F as it was before that step's raise, so it may
       install where serial execution aborts it late (outside obligation 2)
   * - V, its wts, ptr and writer_state for ts at or above W
     - as in the base

The host no longer has to send supersede reclaims. It may still send them,
for example for a bucket that reports WRITE_ABORT_FULL, and receives
RECLAIM_FREED or RECLAIM_REFUSED as section 8 gives. Retractions
(obligation 3) and evictions stay with the host, because the sweep frees
neither an aborted version nor the only version of a key. STATUS.sweep reads
1 in the final revision and 0 in the base, so that host software can tell
whether supersede reclaims are its task.

A core reset stops the sweep and clears its state. The sweep starts again
once W is raised above 0 after the memory clear. The latency limit of
section 5 holds while the sweep runs.

5 Credits and link-up
=====================

Each request lane and the commit port hold eight credits. A sender starts with
none. After a core reset ends and the engine has cleared its memories, the
engine raises ``req_link_up`` and ``cmt_link_up`` in one cycle and sends eight
credit pulses on each of ``req0_credit``, ``req1_credit`` and ``cmt_credit`` in
the eight cycles that follow. Afterwards one pulse returns each credit as the
engine frees the entry that the transfer took. A sender spends one credit for
each cycle in which it raises a valid.

Both link-up outputs fall at the first ``clk`` edge at which ``rst_core_n`` is
low, and stay low until the memories are cleared, which is at least 272 cycles
(16 of reset and 256 of clearing), so a sender that samples them every cycle
always sees them low. They rise 264 cycles after ``rst_core_n`` is released.
While a link-up output is low the sender clears its credit count, and the
engine ignores that interface's valid. Operations in flight when the core
reset is asserted are lost without a response.

Responses have no back-pressure. A response leaves within 17 cycles of its
request when no other request is in flight and no commit message is waiting,
counted from the cycle in which req*_valid is high to the cycle in which
rsp*_valid is high. The reclaim sweep of the final revision (section 4.7) does not count as a request in flight here.

6 AXI4-Lite registers
=====================

The register map is listed below. Addresses are byte addresses, all registers
are 32 bits wide, and the engine decodes axi_awaddr[11:2] and axi_araddr[11:2].

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4D56_4343
     - engine identifier
   * - 0x004
     - STATUS
     - RO
     - 0, except bit 2
     - bit 0 ready (link-up high), bit 1 epoch_warn (W >= 0xF0_0000_0000),
       bit 2 sweep (constant, 1 in the final revision and 0 in the base)
   * - 0x008
     - CONTROL
     - RW
     - 0
     - bit 0 clear_counters, self-clearing, reads 0; other bits read 0;
       byte strobes honoured
   * - 0x00C
     - SCRATCH
     - RW
     - 0
     - free for software, byte strobes honoured
   * - 0x010
     - WM_LO
     - RO
     - 0
     - W[31:0]
   * - 0x014
     - WM_HI
     - RO
     - 0
     - W[39:32] in bits 7:0
   * - 0x020 + 8s
     - FLOOR_LO(s)
     - RO
     - 0
     - F[31:0] of slice s (0 to 3)
   * - 0x024 + 8s
     - FLOOR_HI(s)
     - RO
     - 0
     - F[39:32] of slice s in bits 7:0
   * - 0x040
     - CNT_RSP
     - RO
     - 0
     - responses sent on both lanes
   * - 0x044
     - CNT_ABORT
     - RO
     - 0
     - responses with outcome 4, 5 or 6
   * - 0x048
     - CNT_COMMIT
     - RO
     - 0
     - commit and abort messages written to the table
   * - 0x04C
     - CNT_CMT_RSVD
     - RO
     - 0
     - commit messages with opcode 3
   * - 0x050
     - CNT_REQ_RSVD
     - RO
     - 0
     - responses with outcome REJECTED

Counters are 32 bits and wrap. The core reset and clear_counters set them to
0. W and F only rise, so software reads HI, LO and HI again and repeats when
the two HI values differ.

An access to any other address completes with SLVERR, reads return 0, and
writes change nothing. A write to a read-only register completes with OKAY and
changes nothing. The slave takes one write and one read at a time. It accepts
the write address and data in either order or together, and raises bvalid in
the clk_axi cycle after the handshake that completes the address and data. It
raises rvalid in the cycle after it accepts the read address. CONTROL, SCRATCH
and the slave's own state are cleared by the AXI reset. ID, STATUS, WM, FLOOR
and the counters show core state, which the core reset clears.

7 Resets
========

7.1 Lengths and power-up
------------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The minimum lengths are listed below, in
``clk`` cycles with ``clk`` running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - rst_core_n
     - 16 cycles
     - synchronizer (2), distribution pipeline to the slices (3), slice port
       register (1), and every port and slice pipeline register cleared
   * - rst_axi_n
     - 16 cycles
     - synchronizers in both clocks (2 clk_axi cycles), and every AXI register
       cleared (under both resets, at the clk_axi edges of the release,
       section 7.4)

At power-up both resets are asserted together for at least 16 cycles.

7.2 Core reset alone
--------------------

A core reset clears every core register: lane FIFOs, crossbar credits, slice
queues and pipelines, F, W, the commit queue, the gather buffers and the
counters. Both link-up outputs fall and the engine ignores req*_valid and
cmt_valid. Operations in flight are lost without a response. After the release
the engine clears all bucket rows and both status table copies (256 cycles),
then raises the link-up outputs and returns credits (section 5).

The AXI4-Lite port keeps working throughout. clk_axi neither stops nor moves.
Reads of ID, CONTROL and SCRATCH are unchanged, and reads of STATUS, WM, FLOOR
and the counters return their reset values until the core writes them again.

7.3 AXI reset alone
-------------------

An AXI reset clears CONTROL, SCRATCH and the slave's channel state. The slave
holds awready, wready and arready low and bvalid and rvalid low while it is in
reset: they fall as rst_axi_n is asserted, without waiting for a clk_axi
edge, and stay low until its synchronizer has released the slave, which
shows them low at the first three clk_axi edges after rst_axi_n is released.
A transfer under way when the reset is asserted is dropped without a
response, and a bvalid or rvalid that was high falls without a handshake,
as AXI4 allows during a reset. The core is not affected, and clk_axi neither
stops nor moves.

7.4 Both resets
---------------

While both resets are asserted, clk_axi stops low, so the AXI4-Lite neighbour
never sees a clock faster than 550 MHz. When the divider's phase is 0 as they
are asserted, and at power-up, clk_axi makes no edge at all until one of them
is released. The slave's ready and valid outputs still fall as rst_axi_n is
asserted and stay low (section 7.3). The divider restarts when either reset
is released, so the AXI domain receives clk_axi edges while its synchronizer
still holds it in reset, and its registers take their reset values at those
edges before the slave shows a ready or a valid. The slave therefore leaves
reset in the same way whichever reset is released first.

8 Ordering and collisions
=========================

Requests and messages can meet on one key, bucket, slot or register. Each case
is listed below with its outcome, or with a statement that the order is free.
A slice is the unit of ordering, so that operations on one bucket take effect
in the order in which its slice issues them.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two requests of one lane to one slice
     - executed and answered in arrival order
   * - requests of both lanes to one slice, same key or not, in one cycle or
       not
     - the order between the lanes is free, since a blocked lane head can hold
       a request back and both lanes in one cycle are ordered round-robin;
       each request is executed atomically in the slice's order, and both
       responses equal one serial order of the two
   * - requests of different slices
     - independent; their responses may leave in any order
   * - same bucket in consecutive issue slots of a slice (two cycles apart), or
       two slots apart (four cycles apart), with idle or other-bucket slots
       between
     - equal to serial execution in issue order
   * - commit or abort of slot s against a lookup of slot s
     - a commit accepted in cycle c is seen by every response that leaves after
       c + D_cmt, D_cmt = 400; earlier responses may show either state. The
       writer state of a response is looked up before the response of any
       later operation of the same slice leaves, so a response never shows a
       commit or abort that was sent after a later response of its slice was
       received
   * - watermark against a reclaim, a write or a writer-state shortcut
     - a watermark accepted in cycle c is seen by every slice operation issued
       after c + D_wm, D_wm = 4; earlier operations may use the old W. At
       the ports, a watermark whose cmt_valid is high in cycle c is used by
       every request whose req*_valid is high in cycle c - 1 or later;
       earlier requests may use the old W
   * - two watermark messages
     - W takes the larger; a lower value is ignored
   * - a request and the reclaim sweep on one bucket (final revision)
     - each sweep step takes effect atomically between two operations of the
       slice, and every response equals serial execution with the steps in
       their places. Which operations a step falls between is free. The
       raise of F by a step takes effect after the operation that follows
       the step in its slice (section 4.7).
   * - evict against the sweep on one key (final revision)
     - an evict of the key's newest version below W is RECLAIM_REFUSED
       while an older version is valid and RECLAIM_FREED after the sweep
       has freed the older versions. Until the sweep reaches the key either
       outcome can occur, and section 4.7 bounds that time on an idle slice.
   * - supersede reclaim of an eligible version against the sweep (final
       revision)
     - RECLAIM_FREED when the reclaim comes first and RECLAIM_REFUSED
       otherwise. The version is freed once, and F rises the same way in
       both cases.
   * - write to a full bucket that holds eligible versions (final revision)
     - WRITE_INSTALLED or WRITE_ABORT_FULL, depending on whether the sweep
       has freed a way of the bucket first
   * - watermark against the sweep (final revision)
     - no version is freed before the watermark that makes it eligible has
       been accepted. On an idle slice it is freed by c + D_sweep (section
       4.7).
   * - commit or abort against the sweep (final revision)
     - no effect, since the sweep uses only W
   * - commit message against a later commit of the same slot
     - written in arrival order
   * - core reset against operations or messages in flight
     - they are lost without a response, and credits restart from zero
   * - AXI read of WM, FLOOR or a counter against a core update in the same
       cycle
     - the read returns the value that the core registered at the last clk
       edge before the clk_axi edge of the read address handshake; an update
       registered at that edge or later is not seen
   * - clear_counters against a counted event in the same cycle
     - the counters are set to 0 at the two clk edges that follow the
       clk_axi edge of the handshake that completes the write; an event
       counted at either of those edges is lost, and one counted at a later
       edge is kept
   * - AXI write and read of SCRATCH in one cycle
     - the read returns the old value
