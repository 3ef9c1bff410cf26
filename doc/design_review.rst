.. ----------------------------------------------------------------------------
.. design_review.rst  Findings against the plan and their cover
.. ----------------------------------------------------------------------------

=====================================
Backstay-MVCC engine: design review
=====================================

1 Scope
=======

The plan was reviewed twice against the requirements alone, before design
work, by working concrete cases through it. The first review gave DR-1 to
DR-8, and the second gave SR-1 to SR-5. The table below gives each failing
case, its severity, the change made, and the test or run that covers it. Test
names are runs of the top-level testbench (tb/README.rst), and models are the
protocol models (models/README.rst).

The final drop's plan (spec 12) was reviewed in the same way before its RTL,
against the requirements, the rest of the specification and the interface
datasheet, and gave DR-9 to DR-14. Their fixes are in spec 12 and the
interface datasheet. The tests named for them are specified in spec 12.8 and
have not been written or run, and no timing run of the final drop exists yet.
The cases that were worked through without showing a fault are listed in
section 3.

The top's power grid and bump map were changed for release 1.2, so that the
grid meets every slice pin strap at its centre, where sign-off draws the
slice's current. That change was reviewed in the same way against the
specification (section 10) and the routed top, and gave GR-1 to GR-4.

The top's clock structure was changed for release 1.3 (spec 8.1). That
change was reviewed against the specification and the routed base and final
tops of its trial run top-clock-5, by the worst paths between the timing
roles at SS and FF in both modes, the skew between the levels at each
slice, the AXI clock's phase at its port registers, scan shift on the new
branches and the final drop's new cells. It gave CR-1 and CR-2, which were
fixed ahead of run top-clock-6. After the review, the run final-top-clock-8
showed two faults of the eco stage's routed repair rather than of the
structure (a base clock leaf moved by its legalization, and a shift-mode
hold round whose slew buffers cost the final's functional setup). They were
not found by the review; the clock-tree record (section 9) gives them and
their fix, which run final-top-clock-9 covers.

2 Findings
==========

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Write A issues at t and is written at the end of t+6. Operation C on
       the same bucket issues at t+4 and reads at the end of t+5, so a rule
       that forwards only unwritten rows misses A at C's S stage, and C can
       erase A's version or miss it.
     - high
     - S forwards from the new rows of the two preceding slots, written or
       not, the newer winning (spec 4.4).
     - pipeline model; test=hazard
   * - DR-2
     - Two response credits per slice and lane give a credit loop of eight
       cycles that caps a slice at two operations of one lane per four slots,
       about 1.1 operations per cycle.
     - high
     - Four gather entries and four response credits per slice and lane.
     - test=workload (ops_per_kcycle)
   * - DR-3
     - T1 (slot 5) aborts with a retraction outstanding, T2 reuses slot 5 and
       aborts, and a read of T1's version decodes entry ts above wts as
       committed. A lookup made after buffering can see a later commit of the
       slot.
     - high
     - Host retracts before the slot's next commit or abort; every lookup
       happens at a fixed delay after U and before buffering.
     - messages model; test=slots
   * - DR-4
     - A reclaim or sweep frees v40 because a pending v100 has wts equal to W;
       v100 then aborts and the key has no version.
     - high
     - The newer version must be strictly below W.
     - messages model; test=reclaim
   * - DR-5
     - A sender keeps three credits across a core reset and then holds eleven
       against an eight-entry FIFO.
     - high
     - Link-up outputs fall with the core reset; the sender clears its
       credits and the engine ignores valid while they are low.
     - messages model; test=links
   * - DR-6
     - With the divider gated while both resets are asserted and restarted only
       by the core reset, an AXI reset inside a core reset never reaches the
       AXI registers.
     - high
     - The divider restarts when either reset is released, so the AXI domain
       gets edges while its reset is still asserted (also SR-4). The
       slave's readies and valids are gated with the synchronized AXI
       reset, so they are low also while clk_axi makes no edge under both
       resets, which the first fix left open.
     - test=resets; four-state reset check from the phase register at 0
   * - DR-7
     - A commit costs three table accesses; short transactions at 1.5
       operations per cycle need 2.25 accesses a cycle from two single-port
       copies before any lookup.
     - medium
     - Lookups only at or above W, watermarks bypass the commit queue, the
       sustained workload is stated, and the limit for short transactions is
       a documented property (spec 6.2).
     - test=workload (commits_per_kcycle); test=starve
   * - DR-8
     - 16,854 + 8,000 um^2 over 300 x 150 um is 55.2%, not 57%.
     - medium
     - The outline is derived at RTL freeze from the measured cell area after
       the final drop.
     - floorplan check (utilization) on the final drop's placement; open
       until RTL freeze
   * - SR-1
     - Eight keys of one bucket each hold one committed version below W.
       Writes abort as full, reclaim needs a newer version, so the bucket is
       read-only until a core reset.
     - high
     - Reclaim kind evict frees a key's only version below W and raises F
       (interface 4.3).
     - test=reclaim; messages model
   * - SR-2
     - T100 reuses slot 5, whose earlier transaction committed v10, and asks to
       reclaim v10. The writer-slot test takes it as a retraction and frees a
       committed version that a reader at ts 60 still needs.
     - high
     - Retraction is an explicit reclaim kind, and it is refused below W
       (interface 4.3).
     - test=reclaim; messages model
   * - SR-3
     - Polled versions at or above W give a lookup in every cycle of both
       copies, so no commit is written, the commit credits run out, and no
       D_cmt exists.
     - high
     - After 24 cycles at the head, a commit holds every slice's issue for
       two slots; D_cmt = 400 is derived in spec 5.3.
     - test=starve; test=slots
   * - SR-4
     - With the divider's gate held open while both resets are asserted,
       clk_axi runs at 1.1 GHz into a neighbour timed at 550 MHz.
     - high
     - The divider stops low while both resets are asserted and restarts
       when either is released; the gate is held open only in scan mode.
     - test=resets (clk_axi period monitor in every run)
   * - SR-5
     - At the planned commit rate the 40-bit timestamps last about 88 minutes,
       and the plan gives neither wrap-around nor a changeover.
     - medium
     - STATUS.epoch_warn at W >= 0xF0_0000_0000 and a changeover procedure in
       the host obligations (interface 4.6); the engine has no wrap-around.
     - test=axi (epoch_warn)
   * - DR-9
     - A request on bucket b issues at t and a sweep slot on b at t+2. In S
       (t+5) the sweep slot takes the request's row through the forwarding
       select, compares with L, makes the all-pairs compare, and then has to
       pick its newest freed way, the candidate with exactly one newer
       candidate, for the rts gather and floor compare in U (t+6). That pick
       is deeper than the pick of V and sits on the S half of the loop of
       spec 4.4, which has no spare cycle. Spec 12.9 did not list it.
     - medium
     - S registers the candidate vector and the all-pairs compare. U picks
       the newest freed way and gathers its rts into a floor candidate
       register, and F takes the raise at the end of the cycle after U. Only
       a write below W in the following slot can tell (spec 12.5, interface
       4.7 and 8).
     - test=sweep_dr9 (read miss and write without V in the slot after a
       sweep slot that raises F; F ends at the maximum and the write
       installs), the assertions sweep_floor_raise, sweep_floor_read_miss
       and sweep_floor_write; setup timing of the final slice
   * - DR-10
     - Key A holds committed versions at 70 and 80, and W is 100. An evict
       of 80 is RECLAIM_REFUSED in the base, because 70 is still valid. In
       the final revision the sweep frees 70, and the same evict is
       RECLAIM_FREED and raises F to the rts of 80. The host view of
       interface 4.7 did not list the change, so a testbench written from it
       expects the refusal.
     - medium
     - Interface 4.7 and 8 give both outcomes and when each can occur.
     - test=sweep_rule (after D_sweep the evict of A at 80 is freed and
       raises F, and the evict of B at 90, below B's pending 100, is refused)
   * - DR-11
     - Spec 4.5 sends a pulse on req_credit in the cycle after each issue,
       and spec 12 says that sweep slots issue. After a raise of W an idle
       slice issues at least 256 pointer slots, and pulses tied to the issue
       strobe would give the crossbar 256 credits that the queue never
       granted. The next burst then overfills the eight-entry queue and
       requests are lost.
     - low
     - A sweep slot holds no queue entry, pops nothing and sends no pulse on
       req_credit (spec 12.2).
     - test=sweep_latency (after a round, 16 requests from each lane to one
       slice are all answered in lane order); slice assertion that the
       req_credit pulses equal the issued requests
   * - DR-12
     - Spec 12.6 placed a sweep slot's write-back in the cycle between two
       issue cycles, and spec 12.1 in the cycle after U. For a slot issued at
       t that is t+5, the M cycle of the operation issued at t+4, whose read
       the macros take at the end of t+5. Spec 4.3 writes every slot at the
       end of t+6.
     - low
     - Both sentences give the base's timing, the write-back address at the
       end of t+5 and the write at the end of t+6 (spec 12.1 and 12.6).
     - test=sweep_hazard (same-bucket requests 0 to 5 cycles after sweep
       slots equal serial execution)
   * - DR-13
     - The hint test counted the key's valid versions with wts below W. S
       compares each way with ts only, so the test needs eight more 40-bit
       compares with W, about 400 cells, which the 115 cells that spec 12.9
       gives the picks and the hint test do not hold.
     - low
     - The test uses V.wts < W, the compare behind lookup, and a second
       candidate from the all-pairs compare (spec 12.4). A key with a version
       between W and the request's ts leaves no hint, and the pointer frees
       its versions.
     - test=sweep_hint (the key of bucket 255 is freed through its hint, and
       the key of bucket 254, with a version between W and ts, leaves none)
   * - DR-14
     - T1 (ts 85) sends a read of key k on lane 0, where it waits behind
       requests to a busy slice. The host counts T1 finished once it has
       sent T1's commit, and raises W to 100. A read of k by T2 on lane 1
       leaves a hint, and the hint slot frees k's version at 80, which the
       committed 90 supersedes. T1's read then gets READ_MISS and raises F to
       85, where the base returns READ_HIT at 80.
     - low
     - For obligation 2 a transaction stays active until the responses to
       all its requests have been received (interface 4.6).
     - test=sweep_commit, with a host assertion in every final-drop run that
       W never exceeds the ts of a transaction with a response outstanding
   * - GR-1
     - Sign-off's worst VDD strap, in slice 3 at (197.451, 80.817) um,
       lies 1.75 um and 2.27 um of M7 from the two nearest V7 arrays of
       VDD, 0.728 ohm in parallel, so its M7 part is 4.16 mV at the
       strap's 5.71 mA (sign-off's own segment currents give 3.99 and
       4.45 mV on the two branches). The specification's derivation gave
       1.93 mV from the average over all straps, and its M8, V8 and M9 row
       was what remained of sign-off's figure, not a derivation.
     - medium
     - Specification section 10 derives each part at that strap, gives the
       range of the M7 part over all straps, and names the last row as the
       remainder of sign-off's figure.
     - Sign-off's ir check of the release run, whose figure the derivation
       sums to (run record Top IR drop, by layer, section 9)
   * - GR-2
     - The specification counted 28 M6 pin straps a rail. The slice LEF has
       27 (local y = 1.833 to 142.233 um for VDD), and sign-off draws
       163.80 mA a slice over 27 centre nodes, 6.07 mA a strap and not
       5.85 mA.
     - low
     - 27 straps and 6.07 mA in section 10, as in the integration datasheet.
     - The slice LEF, read by flow/mvcc_engine/pdn.tcl and bumps.py, which
       stop where the straps have more than one centre line
   * - GR-3
     - Section 10 said that every strap on the line lies at most 25 um from
       a bump of its rail. The lowest VSS straps of slice 3, at y = 10.2,
       15.6 and 21.0 um, lie 39.8, 34.4 and 29.0 um from the first VSS bump
       at (197.451, 50).
     - low
     - Section 10 states the exception. The rows are kept: moving them
       changed the stand-in's drop by less than the spread between its
       models, and sign-off's worst VSS node lies at y = 80.4 um.
     - Run record Top IR drop, by layer, section 9.1 (ideas 1b to 1d)
   * - GR-4
     - The integration datasheet still gave the old bump map, 84 VSS bumps,
       two M9 straps under each pad and 68 VSS supply pins. The new top has
       96 VSS bumps on columns at x = 47.451 + 50i um, two or three straps
       of its net under each pad, and 67 VSS pins.
     - medium
     - Integration datasheet section 6 rewritten from the routed top's DEF
       and the bump script's output.
     - make bumps-check, which compares the committed feed points with the
       routed top's straps
   * - CR-1
     - The specification gives every gate copy at least 16 registers, but
       the split only bounded the mean: 48 of the 277 gates of top-clock-5
       clocked fewer, the status pipe's stage-1 gate of lane 1 was split
       67, 5 and 46, and the lookup gate copy ``g_lookup[1]..._r1`` with 10
       registers needed a delay of its own in the final drop.
     - low
     - The split joins any group under 16 registers to the group with the
       nearest centre, prints each group's size and stops if one is still
       under 16 (clock_gates.tcl).
     - the tree stage of top-clock-6, whose log lists every group
   * - CR-2
     - In the final drop's ECO the balance tried to take out two of the
       base's delays, was refused, and put them back under new names
       (``balance_delay17546`` became ``balance_delay17895``, same cell,
       place and nets). The except list then gave two base clock cells as
       removed gates whose outputs the patch leaves unread, and the except
       check passes a removed base clock cell.
     - medium
     - A delay put back keeps its instance and net names, the final's ECO
       takes out only delays that it added itself (CTS_BALANCE_OWN_ONLY),
       and the except script refuses a removed clock tree cell of the base.
     - make eco-except-selftest (a removed clock buffer case), eco-except-check
       on final-top-clock-6, and sign-off's frozen check

3 Cases without a fault
=======================

The cases below were worked through against the final drop's plan and showed
no fault. Each is listed with the reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Reason
   * - A request that reaches an idle slice while a sweep slot holds the
       macros leaves after more than 17 cycles.
     - The request's valid is on the port in cycle 0, in the slice port
       register at 5 and at the queue head at 6. A pointer slot issued at 4
       is read at the end of 5, passes S at 7 and U at 8, and is written at
       the end of 10. At 6 the request's issue condition holds, and it takes
       order 1 of spec 12.2 from registered inputs. The address register
       loads its bucket at the end of 6, the macros read it at the end of 7,
       the request passes U at 10, and its response is on the port at 15, or
       16 when 6 is not an issue cycle. The sweep's write at the end of 10
       uses the edge that the base gives that slot, and a request on the
       same bucket takes its row by forwarding. The worst case stays 16
       against 17.
   * - The sweep takes the sustained workload below 1,500 operations per
       1,000 cycles.
     - A sweep slot takes no queue entry, credit, table lookup or gather
       entry, and never a slot in which a request can issue. For the same
       arrivals requests issue in the same cycles as in the base, and the
       table sees the same lookups and starvation holds. The 1,553 of the
       base can move only through different outcomes, mainly more
       WRITE_ABORT_FULL when versions are written faster than the 0.11 sweep
       slots a cycle that each slice keeps at that rate. That figure is
       reported without a goal.
   * - W rises between a sweep slot's issue and its S stage.
     - The slot keeps the lower L of its issue cycle and frees a subset of
       what the new L allows. W does not fall between core resets.
   * - A commit or abort arrives while a round runs.
     - The slice never sees it. A pending version is at or above W
       (obligation 2), and an aborted one is retracted before W passes it
       (obligation 3).
   * - A core reset in the middle of a sweep slot, and the first access
       after it.
     - W is 0 at the slice before the slice's own reset, which comes through
       the three-stage pipeline, and W = 0 stops the sweep. Slots in flight
       are lost, the memory clear overwrites any partial write-back, and the
       sweep's registers, the floor candidate included, are reset. The first
       request after link-up issues in its first issue cycle at the head.
   * - L follows W one cycle late, so in the first cycle with W above 0
       after a reset L is still 2^40 - 1.
     - Only the probe of bucket 0 can issue in that cycle, and a probe frees
       nothing. A hint needs a request whose S stage saw W above 0, so the
       first hint slot issues at least two cycles later.
   * - A visit skips the way of an eligible version x.
     - The way of x stays valid with wts <= L through the visit, so the
       visit takes it as an anchor or passes over it in a slot whose key is
       that of x, and that slot frees x while its newer version is present.
   * - The sweep raises F above what supersede reclaims of the same
       versions would give.
     - For valid versions a and b of one key with a.wts < b.wts, a.rts <=
       b.wts holds under interface 4.2, so the newest freed version has the
       largest rts, and that rts is at most K.wts < W.
   * - Requests queued in the slice when the watermark arrives delay the
       sweep past D_sweep.
     - At most about ten queued or issued requests and the hints that they
       leave take pointer-slot turns, about 30 cycles in all, inside the 39
       cycles between the derived 27,661 and D_sweep.
   * - A hint loaded by a request's U stage in the cycle in which the
       pending hint issues is lost.
     - A hint only brings a key forward. The pointer still reaches it.
   * - Pointer slots could issue every second slot.
     - That would shorten rounds but is a choice of rate, not a fault, and
       D_sweep is derived from the rate that spec 12.3 states.
   * - The anchor tag gather adds 54 bits across the macro columns on M5 and
       M6.
     - Spec 12.9 lists it. No route of the final drop exists, so no failing
       case can be shown yet.
   * - The M7 pair on the centre line, two 0.544 um straps 0.072 um apart,
       breaks the M7 or cut rules.
     - 0.544 um is in M7's width table, the spacing table asks 0.072 um at
       that width, and the end-of-line rule applies only to edges under
       0.0375 um. The V6 cuts of the two nets lie 0.116 um apart (rule
       0.034 um), and their V7 arrays lie on different M8 straps, at least
       1.0 um apart.
   * - The grid takes more of the M7 tracks over the slices, where M7 is the
       top's only signal layer.
     - Of 4,577 M7 tracks over a slice's width, a 0.032 um wire within the
       0.072 um spacing of a strap is lost on 567 with the new grid (21 a
       pair) and 594 with release 1.1's (22 a pair): the change frees 27.
   * - A bump pad lands on the other rail, outside the die, or off a 50 um
       grid.
     - All 200 pads lie inside the die, the east column 0.74 um from the
       edge, each rail on a regular 50 x 50 um grid, and all 4,842 feed
       points on straps of the pad's own net.
   * - The final top does not keep the base's grid.
     - The final top's special nets, via definitions and supply pins are
       byte-identical to the base top's.
   * - The worst paths between the timing roles of the new structure.
     - Every leaf clocks one role (615 leaves in the base and the final), and
       every balance delay sits ahead of registers of one role. At SS the
       flow's worst setup path runs from a lookup word into the table
       macro's address (+15.0 ps, +37.6 ps at sign-off), at FF the worst
       hold path is a scan link at the 10 ps margin, in both modes.
   * - The skew between the levels at each slice.
     - The own port-clock check gave at most +36.0 ps (slice 0, SS) in the
       base and -28.3 ps in the final, against 50 ps. The balance takes a
       fixed insertion inside the slice (352.5 ps), and slice 1's two pin
       delays make it 346.1 ps, about 6 ps off.
   * - The AXI clock's phase at its port registers.
     - The AXI port registers sit 20 ps before the core clock's mean at SS
       and 9 ps after it at FF. Paths between the clocks keep at least
       172.9 ps of setup and 15.8 ps of hold at FF. In shift mode, where
       sign-off times the AXI inputs against clk, the input path
       ``axi_wdata[15]`` to ``w_data_q[15]`` holds by 1.3 ps (base) and
       0.56 ps (final) at sign-off, while the flow reads 10.3 ps; this is a
       thin margin, not a miss, and is listed as open in the README.
   * - Scan shift on the gate copies and role leaves.
     - Every copy takes its test enable from scan_en through buffers, and
       the divider's gate from scan_mode. 856 of 10,844 scan links join
       registers on different leaves, since the role leaves are split after
       the chains are ordered by leaf; shift hold other than the AXI inputs
       is 8.1 ps at sign-off.
   * - The final drop's new cells on the new structure.
     - The final adds 116 cells and no register. Its only changed endpoint,
       ``axi_rdata[2]``, stays on its leaf of the divider's branch. Twelve
       new delays sit ahead of leaves facing slices 0 and 1, for the final
       slice's later insertion (+10.9 ps at SS).

