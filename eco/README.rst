.. ----------------------------------------------------------------------------
.. README.rst  Final drop: reclaim sweep patch of the frozen tree
.. ----------------------------------------------------------------------------

=====================================
Backstay-MVCC engine: final drop ECO
=====================================

1 Design
========

The final drop adds the reclaim sweep of the design specification, section
12, to every slice. It is kept as two unified patches against the frozen
tree, so that the base still builds from rtl/ and tb/ unchanged. No pin is
added, and the slice keeps its ports, macros and pipeline timing.

The RTL patch changes the units listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Change
   * - mvcc_slice_sweep (new)
     - limit register L = W - 1, round flag and round state, bucket
       pointer, anchor tag and way, hint register, turn count, sweep word
       and the choice between pointer and hint slots
   * - mvcc_slice_issue
     - sweep slot in an issue cycle with ready high and no request issued,
       sweep bucket on the macro address register
   * - mvcc_slice
     - sweep and pointer flags from M to U, sweep word (op 3, bucket, tag,
       L) into the M stage, anchor gather
   * - mvcc_version_select
     - next-anchor candidates, candidate vector and all-pairs compare
       registered at the end of S; lowest next anchor and newest freed way
       picked in U
   * - mvcc_way_bank
     - anchor tag gather, rts gather of the newest freed way in a sweep slot
   * - mvcc_slice_update
     - free vector of a sweep slot, raise of F by the newest freed way a
       cycle after U, read miss raising F to the larger of F and ts, hint
       test, no response for a sweep slot
   * - mvcc_axi_regs
     - STATUS bit 2 reads 1

A sweep slot carries op 3 through the pipeline, so the request effects of
the update unit stay off without more gating. Its candidates are the ways
that a read of its tag at L would see, the newest of them is kept, and the
rest are freed in U. The newest freed way is registered at the end of U.
In the next cycle, in which no U stage of the slice is active, the rts
gather of the way banks reads that way from the S row register, which still
holds the sweep slot's row, and F takes the larger of F and that rts
through the comparator that a freed reclaim uses. The slot that follows
therefore compares with the old F in S, and a read miss in its U stage
compares ts with F again, so that F keeps the larger value.

The next anchor of a pointer slot is chosen from compares registered at the
end of S, and the lowest of them is picked in U, where its tag is gathered.
At most one pointer slot is in flight, so the anchor register is read
directly in S and U instead of being carried along the pipeline.

The assertions in the patched RTL check that a sweep slot never issues with
a request or before ready, and that a pointer slot issues only in a round,
while W is above 0 and with no other pointer slot in flight. The hazards
that the bench cannot see at the ports have concurrent assertions over past
cycles, listed below. They stand in an ``ifndef SYNTHESIS`` block, which
synthesis and the sign-off's RTL reader skip, so the netlists do not change
(both synthesized slices are byte-identical to those without them). The
slice runs on its start state for a few edges until its reset arrives
through the top's reset pipeline, so each unit holds a flag that starts at 0
and is set at the first edge with its reset low, and every assertion is
judged only once the flag is set. The sweep unit's flag also drops when W
falls, since at a core reset the slice's W reaches 0 two edges before its
own reset. The base slice's assertions (same-bucket forwarding within the
two-cycle slot, the response credit counters and the queue's req_credit
pulse) are in rtl/ and hold in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Assertion
     - Unit
     - Property
   * - sweep_floor_raise
     - mvcc_slice_update
     - in the cycle after a sweep slot's raise, F is the larger of F before
       and the rts of the newest freed way (DR-9)
   * - sweep_floor_read_miss
     - mvcc_slice_update
     - a read miss in the U stage right after the raise leaves F at the
       largest of F before the raise, the raise and its ts (DR-9)
   * - sweep_floor_write
     - mvcc_slice_update
     - a write without a visible version in that U stage is late exactly
       when the F that its S stage saw is above its ts, and leaves F as it
       is (DR-9)
   * - limit_follows
     - mvcc_slice_sweep
     - L is W - 1 of the cycle before
   * - sweep_gate
     - mvcc_slice_sweep
     - a sweep slot issues only with W above 0 and L not all ones
   * - round_flag_set
     - mvcc_slice_sweep
     - the round flag rises only after a cycle with W above 0 in which L
       was about to change
   * - round_limit
     - mvcc_slice_sweep
     - no round flag and no active round while L is all ones
   * - first_slot_wait
     - mvcc_slice_sweep
     - a sweep slot issues only if W was above 0 one and two cycles before,
       the second part of the first-watermark run of section 12.8
   * - forward_newest, forward_older
     - mvcc_slice (each way)
     - an operation whose bucket equals that of the slot one or two ahead
       sees that slot's new row in S (DR-1)
   * - credit_bound, credit_taken_held, credit_count
     - mvcc_slice_issue (each lane)
     - the response credits never exceed four, are taken only when held,
       and move by returns minus takes
   * - req_credit_pulse
     - mvcc_slice
     - one req_credit pulse for each issued request and none otherwise,
       so none for a sweep slot (DR-11)

``make assert-mutants`` builds a mutant of the RTL for each assertion from
tests/cases/assert_NAME.patch (the base's on rtl/, the sweep's on the
patched tree), runs the bench run that reaches it, and passes only when
that run fails on the assertion NAME and the unchanged design passes the
same runs. Its results are in section 4.3.

2 Bench changes
===============

The bench patch keeps every base run and adds the directed runs of section
12.8, in mvcc_sweep_tests.svh, which the bench includes. The reference
model keeps, for each bucket, every state that the responses so far leave
possible. Before each operation, each state may lose any eligible versions
of each key, oldest first, under the W that was accepted at least 14 cycles
before the response (five cycles to reach L, nine from issue to the port).
A response must match one of these states, and the states after the
operation that match are kept. Per slice, the model also keeps the largest
rts of a version the sweep may have freed. FLOOR must lie between the
model's F and that bound, and a write below the bound without a visible
version may abort late or not. After D_sweep without requests the model
frees every eligible version and takes the bound into F, so that every
later response and FLOOR is exact.

A scenario's expected outcome is waived, with a note in the log, only when
no state without the sweep's frees explains the response and the change is
one that the interface datasheet, sections 4.7 and 8, allows (a reclaim
freed or refused the other way, a write installed instead of full, a read
below W that misses). The workload no longer sends supersede reclaims,
prints ``FIGURE full_per_kwrite``, and ends with D_sweep and a read of
every key. When a watermark message is sent, the bench fails if W passes
the timestamp of a load-generator transaction with a response outstanding
(DR-14). Directed operations outside a transaction are not held to it.

Without supersede reclaims the load's buckets stay full until the sweep
frees them, and D_sweep is 27,700 cycles. The workload's isolated step
therefore writes, reads, retracts and sends a reserved op in buckets of the
lane's side that no key of the load maps to, the first two such buckets
from bucket 3 in each slice, so that its install is checked exactly.

The directed runs and what each checks in the bench are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - +test=sweep_rule
     - keys A to G and a full bucket of four keys in every slice; after
       D_sweep each key shows exactly the counts of section 12.8; freed
       versions refused, the evict of A at 80 freed and of B at 90 refused,
       four installs in the formerly full bucket
   * - +test=sweep_floor
     - rts raised by reads, F below and above W, one slot that frees three
       versions; FLOOR after D_sweep is 35, 500, 7 and 35 in slices 0 to 3
   * - +test=sweep_hazard
     - rounds running while same-bucket writes, reads, supersede reclaims
       and retracts follow at gaps of 0 to 5 cycles; writes racing the
       sweep into a full bucket that holds eligible versions
   * - +test=sweep_commit
     - six rounds of commits, aborts, retractions and slot reuse at and
       above W while W rises; every retraction freed, D_sweep at the end
   * - +test=sweep_reset
     - a core reset at 12 consecutive offsets after a raise of W with
       eligible versions in buckets 0 to 9 and a request in flight; the
       first request after link-up answered within 17 cycles, FLOOR 0;
       then W and a request at link-up, and D_sweep; then a reset in the
       middle of a visit of a full bucket 0, after which the first visit
       of bucket 0 must be a probe that frees a key in ways 0 and 1
   * - +test=sweep_watermark
     - sixteen raises of W over a round, the first while the sweep waits at
       bucket 0, each key read before the raise that makes it eligible must
       show both versions; eight raises by one with lower watermarks
       between; every key with one version after D_sweep
   * - +test=sweep_hint
     - the pointer waiting at bucket 0, then a key of bucket 255 read twice
       must show one version well before the pointer could reach it; a key
       of bucket 254 with a version between W and ts keeps three; a key of
       bucket 2 is freed at once, because the round starts at bucket 0; a
       hint while the sweep waits (versions written below W after the
       round) frees its key; with a hint pending in every free slot of
       one slice, each slice in turn, bucket 20 is reached and bucket 18 is
       not reached within 380 cycles, as one sweep slot in four goes to the
       pointer; on idle
       slices a round through 251 buckets that each free a version keeps
       one pointer slot every six cycles, so no sweep slot leaves a hint
   * - +test=sweep_latency
     - eligible versions in 24 buckets of every slice and W raised every 64
       cycles; every lane, slice and operation at 12 cycle offsets, each
       latency at most 17 and equal for both offsets of one phase; then 16
       requests from each lane to one slice
   * - +test=sweep_first_watermark
     - six core resets, each followed by the first watermark after link-up
       (W from 0 to 3) at its own one of six consecutive cycle offsets from
       the release; in every slice, key A (committed at 1 and 2, pending at
       4) and key B (committed at 1, pending at 3) in bucket 0 and again in
       bucket 255; every version still present after a round's time at
       W = 0; 1,700 cycles after the watermark, A at 1 gone in both buckets,
       B at 1 kept and FLOOR exactly 1 (rts of A at 1) in every slice; the
       same after D_sweep at the last offset
   * - +test=sweep_dr9
     - with W held after one idle round, 64 keys in each slice with two
       versions below W whose older rts rises from key to key; in each step
       a read leaves a hint, and the slots around one free slot are filled
       so that only the hint slot takes it; in the slot right after it a
       read miss or a write to an absent key with ts between the old F and
       the raise (DR-9); the last write of the step is late exactly when
       the raise came in the free slot, so the case is counted at the
       ports, and each slice must reach it at least 16 times with read
       misses and 16 with writes (all 64 steps of every slice reached it in
       both simulators); every write right after a raise installs, and
       FLOOR equals the last raise after every 16 steps

The raises of W in sweep_latency run in a forked process. The sign-off
simulator hands that process its own copy of the task's variables, so the
flag that ends the raises is a member of the bench class. With a local flag
the raises went on after sweep_latency, which no run saw while it was the
last of its list, and sweep_first_watermark, which now follows it, needs W
at 0 until its own watermark.

3 Use
=====

``make -f eco/eco.mk final-tree`` copies rtl/, tb/, designs/ and
constraints/ into build/final/ and applies both patches there, failing on
any reject. ``make -f eco/eco.mk bench-final-mvcc_slice`` and
``bench-final-mvcc_engine`` build that tree and run lock, design, bench,
mutants and coverage of signoff/mvcc_slice_final.toml and
signoff/mvcc_engine_final.toml into build/signoff_bench_final_LEVEL. The
design files designs/mvcc_slice_final.json and mvcc_engine_final.json name
the patched copy. The design's own bench list holds ten base runs and the
ten sweep runs, four and six to a run
(``+test=sweep_rule,sweep_floor,sweep_watermark,sweep_commit`` and
``+test=sweep_hazard,sweep_reset,sweep_hint,sweep_latency,sweep_first_watermark,sweep_dr9``,
each part started from a core reset), at the limit of twelve runs. Each
configuration's extra bench holds the random runs with seeds 2 and 3 and
the base's seven runs from a random start (powerup in its three shapes on
two seeds each, and resets with bench seed 2), with the simulator's random
start as in the base configurations, and the workload with bench seeds 4
and 7. Every sweep run can also be run alone
by its own name.

The patches are made against the working files of rtl/ and tb/, and the
tb/mvcc_tb.sv patch holds only small hunks, so that changes to the base
bench elsewhere in that file still let it apply.

``make route-final-mvcc_slice`` and ``route-final-mvcc_engine`` build the
final levels as ECOs of the base's routed databases into
build/final_LEVEL: the patched tree is synthesized, its changed cones are
copied into the base's database and the base's eco and final stages
follow (run record Final drop as an ECO of the base, both levels).
``make eco-except`` writes the [frozen] except lists of both final
configurations from those layouts.

4 Results
=========

Both levels were run with ``make -f eco/eco.mk bench-final-mvcc_slice`` and
``bench-final-mvcc_engine`` on 2026-12-23, into
build/signoff_bench_final_mvcc_slice (report written at 08:32 UTC) and
build/signoff_bench_final_mvcc_engine (08:40 UTC). The lock, design, bench,
mutant and coverage checks passed at both levels. The figures of the two
runs are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Goal
     - Slice
     - Top
   * - bench, design's own list
     - every run passes
     - 12 of 12
     - 12 of 12
   * - extra bench, run by the mutant check
     - every run passes
     - 9 of 9
     - 9 of 9
   * - bench_ops_per_kcycle
     - at least 1,500
     - 1,545
     - 1,545
   * - bench_latency_max_cycles
     - at most 17
     - 16
     - 16
   * - bench_full_per_kwrite
     - none
     - 52
     - 52
   * - mutants, all modules
     - 26 of 30
     - 28 of 30
     - 28 of 30, one more proved equivalent
   * - mutants, control logic
     - 14 of 20
     - 20 of 20
     - 19 of 20
   * - line coverage
     - at least 90%
     - 100% (305 of 305)
     - 100% (761 of 761)
   * - branch coverage
     - at least 90%
     - 100% (120 of 120)
     - 100% (278 of 278)

The throughput and latency come from the workload run, which is the same at
both levels. The sweep_latency run also prints a largest latency of 16.
The base measured 1,553 operations per 1,000 cycles with a workload that
still sent supersede reclaims, so the two figures are not of the same load.
The figures are from RTL simulation. The gate-level runs were made later,
in the whole sign-off runs of both final levels on their layouts, and
passed (run record Final drop, both levels).

The sign-off bench check judges only the design's own list. The nine runs
of the extra bench ran in the mutant check, from zeros and from all ones
with no mutant, and all 18 passed (mutants/bench1 of each folder). The
seven runs from a random start therefore pass with the sweep at both
levels, as do the random runs with seeds 2 and 3. Each level's own list
alone gives the same mutant and coverage figures.

These runs were made before the first-watermark run and the change to
sweep_latency of section 2. With both in the bench, ``make
bench-final-mvcc_slice`` and ``make bench-final-mvcc_engine`` (lock, design,
bench, coverage and mutants) were run again on 2026-12-23 at commit 628cb29.
Both passed with the same figures: line and branch coverage 100% at both
levels, mutants 93.3% (all) and 100% (slice) or 95% (top) for control, and
the same survivors (slice 2 and 11, top 2, 30 and 92).

4.1 Surviving mutants
---------------------

No stimulus that keeps the rules of the interface datasheet tells the five
survivors below from the design at the top's ports. Four of them survive in
the base too (top testbench, section 7, where they are top 2 and 91 and
slice 2 and 10), and the reasons given there still hold with the sweep, as
added below. The third is new.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - mvcc_slice_issue in slice 2, ready held at 1 (top, 2)
     - As in the base. The memory clear ends in the same cycle in all four
       slices, and issue stays low during it. A sweep slot needs W above 0,
       and W is 0 from the core reset until the host sends a watermark
       after link-up, so no sweep slot issues during the clear either.
   * - mvcc_status_table, hold_count without its reset (top, 92)
     - As in the base (the status table is not changed by the drop). The
       count reaches zero within eight cycles, before the shortest legal
       reset ends. A sweep slot does not depend on issue_hold.
   * - mvcc_slice_sweep in slice 1, hint bucket and tag loaded in every
       cycle without a pending hint (top, 30)
     - The hint's bucket and tag are read only by a hint slot, which needs
       hint_valid high. When no hint is pending, every sweep slot is a
       pointer slot. hint_valid rises only in a cycle with hint_load high
       and no hint pending, and in that cycle the design and the mutant
       load the same U stage bucket and tag. While a hint is pending,
       neither loads. The extra loads are therefore never read, and the
       mutant is equivalent at every output. The sign-off's proof of this
       did not finish within its time, and ``make hint-mutant-proof``
       proves it at the unit's ports (below).
   * - mvcc_slice_queue entry 6, clock gate on the inverted clock (slice,
       2)
     - As in the base. A sweep slot takes op, bucket, tag and limit from
       the sweep word and the other request fields from the queue head,
       which this mutant changes half a cycle early. Op 3 keeps every
       request effect off in U and a sweep slot sends no response, so those
       fields reach only the slice's rsp_data while rsp_valid is low.
   * - mvcc_way_bank of way 4, row register gate enabled in every cycle
       (slice, 11)
     - As in the base. A sweep slot, too, issues only in an issue cycle, so
       the extra load still reaches only the compares of an empty S stage.
       The sweep's registers of that stage (candidates, all-pairs compare,
       next anchor) then load that value too, but the newest freed way and
       the anchor are taken only in the U stage of a sweep slot, which
       reads the registers of its own S stage. The S row register itself
       keeps its gate, so the raise of F a cycle after U reads the sweep
       slot's row.

The hint survivor is proved equivalent by ``make hint-mutant-proof``. It
builds the mutant from the patched unit by one exact text change, and fails
unless the changed text occurs exactly once. Two proofs then run, and the
target passes only if both prove. In the first, a miter holds the unit and
the mutant side by side on the same inputs. Both start from one arbitrary
state, and every input, the reset included, is free in every cycle. The
model checker proves by k-induction at depth 4 the properties listed below.

* Every register of the unit but the hint's bucket and tag is equal in every
  cycle, and those two are equal in every cycle with hint_valid high.
* sweep_valid, sweep_pointer, sweep_limit, anchor_valid and anchor_way are
  equal in every cycle.
* sweep_bucket and sweep_tag are equal in every cycle with sweep_valid high.

In the second, the mutant is synthesized and the equivalence checker proves
its netlist equal to the unit's RTL, with registers free and each power-up
of the netlist acting as one of the RTL, as in the checks of the laid-out
levels. Both sides are seen through a view that reads sweep_bucket and
sweep_tag as 0 while sweep_valid is low. The target passed
on 2026-12-23 (build/own_checks_final/hint_mutant), with 13 of 13
assertions proved and each proof done in about a second.

Both proofs stop at the unit's ports, where the mutant does differ. In a
cycle with sweep_valid low, sweep_bucket and sweep_tag show the hint
register, which the mutant has loaded. That the slice takes them only in a
cycle with sweep_issue (the sweep word of the M stage and the macro address
of the issue unit), and that sweep_issue needs sweep_valid, is read from the
RTL of mvcc_slice and mvcc_slice_issue and is not proved.
``make hint-mutant-proof-selftest`` runs both proofs on a mutant that loads
the bucket and tag while a hint is pending, and the model check on the
survivor with sweep_bucket and sweep_tag compared in every cycle. It passes
only if each ends in a counterexample (at step 1 of the model check, and at
sweep_tag for the equivalence checker) and the survivor itself passes.

4.2 First-watermark run
-----------------------

With the run in the list, both levels were run with lock, design and bench
only, on 2026-12-23 (reports written at 15:58 and 15:59 UTC):

.. code-block:: sh

   signoff run signoff/mvcc_engine_final.toml --only lock,design,bench -j 4 \
     --out build/signoff_fw_bench_engine
   signoff run signoff/mvcc_slice_final.toml --only lock,design,bench -j 4 \
     --out build/signoff_fw_bench_slice

At both levels lock had nothing to compare (no lock file), design passed 14
of 14 items and bench 15 of 15, so every run of the list passed. The second
sweep run takes 131,130 cycles instead of 78,908, and the whole list 6.7 s
of simulation at each level (rtl_simulation_s). The workload figures are
unchanged (1,545, 16 and 52). In the team's simulator, with each level's
file list, the bench's memory models and the kit's sequential cells, 11 of
12 runs passed at both levels. The workload run failed there on a scenario
expectation, because the two simulators drew the load's keys in different
orders. The bench now draws them in one order in both (top testbench,
section 8), and the workload run passes in the team's simulator too. The first-watermark run
alone takes 52,226 cycles in both simulators, 1.7 s in the sign-off
simulator's build and 2.0 s in the team's.

The run was checked on the bad inputs below, each in a scratch copy of the
patched tree. The first three change mvcc_slice_sweep, the last two the
run's own expectation.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Change
     - sweep_first_watermark
     - Rest of the list
   * - limit register reset to 0 and the gate on W tied high, so that a
       round begins at the end of the reset and its slots issue at W = 0
       with L all ones
     - fails in both simulators at its first read after a round at W = 0
       (``ERROR cycle 2119: wrong response``, a read of A at 3 in slice 0,
       bucket 255 misses with occupancy 2 and 1 version, where 5 and 3 are
       expected)
     - both sweep runs fail too (team's simulator)
   * - gate on W tied high alone
     - passes
     - passes (team's simulator, workload aside)
   * - limit register reset to 0 and the round flag set without the gate
       on W, so that a round begins in the memory clear with L all ones
     - passes
     - sweep_hint fails in both simulators (``ERROR cycle 47947: expected
       occupancy 2 versions 1``), where a key of bucket 2 must be freed at
       once after a raise of W that finds the sweep waiting at bucket 0
   * - A expected with 3 versions, not 2, after the watermark
     - fails in both simulators (``ERROR cycle 3900: expected occupancy 4
       versions 3``)
     - not run
   * - FLOOR expected at 2, not 1
     - fails in the team's simulator (``ERROR cycle 3906: AXI read 020
       gave 00000001 resp 0, expected 00000002 resp 0``)
     - not run

Every failing run prints ``BENCH FAIL (12 errors)``. The second change is
seen only through the second part of the run, which is not in the bench
(section 5). With the four limit registers forced to 0 from the core reset
until one edge after the slices' reset ends, a trial copy of the run passed
on the design and failed on the gate on W tied high in both simulators. It
still passed on the third change (team's simulator), whose round waits for
W. The sign-off simulator gives a released register its driven value at
once, and the team's keeps the forced value until the next edge, so the
force has to last that extra edge. A probe of the slices' sweep signals in
a scratch copy (not kept, for the same reason) showed the first sweep slot
of every slice 2 cycles (12 cases) or 3 cycles (12 cases) after W reached
it, always with L = 2, and no slot with L all ones.

4.3 Workload seeds
------------------

With bench seeds 4 and 7 the workload's isolated step used to fail. Its
write to bucket 4 of slice 0 (seed 4) and bucket 3 of slice 1 (seed 7)
answered full with occupancy 8, and the read and retract after it missed
and were refused. Every way of those buckets held a version of the load
that the sweep had not yet reached, and the model accepted each response.
The expectation was wrong, not the design. With the step on buckets that
no key of the load maps to (section 2), the workload was run at bench seeds
1 to 9 in the sign-off simulator and 2 to 9 in the team's, on 2026-12-23,
and every run passed. Both simulators printed the same figures at every
seed, listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - Operations per 1,000 cycles
     - Largest latency (cycles)
     - Full answers per 1,000 writes
   * - 1
     - 1,545
     - 16
     - 52
   * - 2
     - 1,563
     - 16
     - 46
   * - 3
     - 1,554
     - 16
     - 53
   * - 4
     - 1,530
     - 16
     - 57
   * - 5
     - 1,544
     - 16
     - 49
   * - 6
     - 1,557
     - 16
     - 51
   * - 7
     - 1,547
     - 16
     - 48
   * - 8
     - 1,581
     - 16
     - 57
   * - 9
     - 1,555
     - 16
     - 54

The base workload, which the change does not touch, was run once at the
same seeds 2 to 9 in both simulators, and every run passed with 1,526 to
1,564 operations per 1,000 cycles and a largest latency of 16 (seed 1, the
default, gives 1,553). The extra bench of both final configurations holds
the workload with seeds 4 and 7.

4.4 Assertion mutants
---------------------

``make assert-mutants`` passed on 2026-12-24 in 226 s with 14 mutants, in
the CI run of commit fc0117d from a clean clone, and in 265 s with the 16
of today's list (the two of sweep_dr9 added) in the CI run of 7e44ec6.
Every mutant failed on its own assertion, and the unchanged base and final
trees passed the same runs.
Three of the mutants pass the bench itself and are seen only by their
assertion: the sweep's raise of F dropped, the gate on W tied high and a
round begun by the change of L itself. The gate on W tied high is not
equivalent, as section 4.2 had taken it to be. At a core reset the slice's
W is 0 for two cycles before its own reset, and with the gate tied high a
pointer slot issues there. The slot is lost in the reset, so no port shows
it. The round begun by the change of L is the third change of section 4.2,
which only sweep_hint saw before.

With the assertions in, lock, design, bench, mutants and coverage of all
four configurations passed in the CI run of commit fc0117d, with line and
branch coverage of 100%. The survivors were those of before (base slice 2
and 10, engine 2 and 91, final slice 2 and 11) but for the final top, where
2, 30 and 92 were joined by 90, a mutant of the sweep's turn count that the
bench then checked in slice 0 only (section 5). Every run of the design's own lists and the extra
benches passed with no failed assertion in both simulators.

5 Open points
=============

* sweep_dr9 places the read miss and the write right after a sweep slot
  that raises F only behind hint slots, not pointer slots, and relies on
  the hint slot issuing at the earliest cycle that section 12 allows; a
  later one would fail its count of reached steps rather than pass. F is
  checked exactly at the end of each burst of 16 steps. Before it, no run
  placed such a request below the raise, and two mutants that break DR-9
  alone (the read miss judged by the S stage's flag as in the base, the
  write judged by F in U) passed every run; both now fail in sweep_dr9 on
  their assertions and at the ports (make assert-mutants).
* The turn count of the sweep was checked in slice 0 only, and the mutant
  check of the top, whose draw changed with the assertions, left a mutant
  of the count in slice 1 ('turns != 2'd3' stuck at 0) alive in the CI run
  of commit fc0117d. sweep_hint now checks the count in every slice in
  turn, which adds 16,320 cycles to its list entry.
* Rounds are not checked for completeness on their own; the D_sweep reads
  of sweep_rule, sweep_floor, sweep_commit, sweep_reset and workload check
  that every eligible version is gone after D_sweep on an idle engine.
* The bound on F that the sweep may reach is per slice and only grows, so a
  write below W without a visible version is not checked while it stays
  below that bound.
* sweep_first_watermark sees a sweep slot only through what it frees. A
  slot with a key and L all ones frees A at 1 and 2 (A at 4 becomes its
  newest candidate) and B at 1, and the run fails on it. A probe frees
  nothing and only picks the next key, so a probe issued while L is all
  ones is not seen, nor is a round that begins while L is all ones if its
  slots wait for W, since its first slot is such a probe. The one such
  change tried is caught by sweep_hint and by round_limit. The run's second
  part, the limit register forced to 0 at the end of the reset, needs a
  force inside dut, which the sign-off's rules for a bench forbid. The
  assertions round_limit, sweep_gate and first_slot_wait stand in for it
  inside the RTL (section 1).
* That nothing is freed before W reaches the slice is checked through the
  scoreboard's rule (a free needs a W accepted at least 14 cycles before
  the response) and the reads after a round's time at W = 0, not at the
  cycle W reaches the slice. The state after the watermark is read after
  1,700 cycles, one round of an idle slice, at all six offsets, and after
  D_sweep only at the last, which keeps the run at 52,226 cycles.
* The sign-off bench check judges only the design's own list of twelve
  runs. The extra bench (the random start, the random runs with seeds 2 and
  3 and the workload with seeds 4 and 7) is judged only through the mutant
  check, which fails when one of its runs fails without a mutant. That
  check simulates a netlist that Yosys writes from the RTL, without the
  assertions, so the extra bench's runs with the assertions on were made
  only by hand (section 4.4).
* Outside the lists, the bench of both revisions failed ``+test=random
  +seed=4`` ("lane order not settled at a quiet point") and ``+test=resets
  +seed=20`` from a random start ("AXI write 00c: bvalid before address and
  data were taken"). Both were faults of the bench, traced and mended in
  the testbench (its document, sections 2.1 and 3). Neither run was added
  to a list.
* The final drop is an ECO of the base's routed databases at both levels
  (build/final_mvcc_slice and build/final_mvcc_engine, run record Final
  drop as an ECO). The floorplan, macros, pins, clock tree and the cells
  that the patch leaves alone keep their places, and the [frozen] check of
  each final configuration keeps pins, pin order, outline, placement and
  clock tree with the except list in signoff/LEVEL_final.eco.toml.
