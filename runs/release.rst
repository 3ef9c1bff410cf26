.. ----------------------------------------------------------------------------
.. release.rst  Releases 1.0 to 1.4, make signoff from a clean checkout
.. ----------------------------------------------------------------------------

======================================
Releases 1.0 to 1.4: make signoff
======================================

1 Run
=====

Release 1.0 is commit 2b2a69f. It was cloned into an empty folder, build/
was made a link to an empty folder, and ``make signoff`` ran from
15:16:32 to 17:05:01 UTC on 2026-12-23 (1 hour 48 minutes, beside a CI run
for its first 47 minutes). The target routed each level of both revisions
from nothing and ran the sign-off command once on each, one whole run at a
time, then the project's own scripts. The runs are named release-1-slice,
release-1-engine, release-1-final-slice and release-1-final-engine.

2 Verdicts
==========

The target prints the four verdicts below.

.. code-block:: text

   mvcc_slice           SIGNOFF PASS mvcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mvcc_engine          SIGNOFF OPEN mvcc_engine (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   mvcc_slice_final     SIGNOFF PASS mvcc_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mvcc_engine_final    SIGNOFF OPEN mvcc_engine_final (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

Every own script of the target passed (route checks, flat timing, clock
arrival at the port registers, SLVT share, scan shift through all 20 chains,
the four-state reset check, equivalence of each final netlist, floorplan
checks with the comparison of the final with the base, bump sources and the
IR spread check). Of the self-tests, the target runs only those of the IR
spread check and of the final's floorplan comparison, and both passed. The
target then exits 1, as it must while a verdict is not SIGNOFF PASS.
``signoff run --release`` was not run, since both tops stay open.

The open item at both tops is the static IR drop under its tool row in
signoff/pending:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1285 s
           fail drop/VDD: 2.8833 % (at most 2), 20.2 mV at g_slice[3].u_slice (197.451, 80.817)
   CHECK drop_top/VDD PASS 0.525 % (at most 2), 3.68 mV at M6 (204.336, 200.697) in g_slice[2].u_slice
   CHECK drop_sum/VDD PASS 1.190 % (at most 3): top 0.525 + slice 0.665

The first line is the sign-off command's (base top), and the others are the
own check ir-spread on the same layout.

3 Figures
=========

The table gives the main figures of the four whole runs. Each equals the
figure of the run of record named in runs.rst (slice-signoff-6,
engine-signoff-7, final-slice-signoff-1, final-engine-signoff-1), since the
flow repeats exactly at its fixed thread count, and the record check of each
run passed against signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Final slice
     - Final top
   * - Verdict
     - PASS
     - OPEN (ir)
     - PASS
     - OPEN (ir)
   * - Setup slack, SS (ps)
     - +61.9
     - +29.0
     - +20.1
     - +30.1
   * - Hold slack, FF (ps)
     - +8.9
     - +6.8
     - +2.4
     - +3.7
   * - Port-register skew (ps)
     - 19.9
     - 41.0
     - 36.8
     - 37.9
   * - Static IR drop, VDD (%)
     - 0.66
     - 2.88
     - 0.39
     - 2.80
   * - Utilization, routed (%)
     - 54.2
     - 72.3
     - 54.9
     - 72.3
   * - Power, sustained workload, TT (mW)
     - 114.7
     - 492.4
     - 111.2
     - 471.3
   * - Operations per 1,000 cycles
     - 1,553
     - 1,553
     - 1,545
     - 1,545
   * - Idle latency (cycles)
     - 16
     - 16
     - 16
     - 16
   * - Standard cells, final netlist
     - 35,862
     - 39,840
     - 38,511
     - 39,351
   * - Whole run (s)
     - 548
     - 2,076
     - 556
     - 1,998

4 Since the release
===================

The commits after 2b2a69f change no input of a layout. They make the bench
draw its stimulus in one order in any simulator, add the
first-watermark run to the final bench, prove the final's hint-load mutant
survivor equivalent (make hint-mutant-proof), and record the IR check's
retry and this run. The final bench's lock, design, bench, coverage and
mutant checks were run again at both levels at commit 628cb29 with the same
figures (eco/README.rst, section 4), and those of all four
configurations at commit 18b3f25 with the same figures and survivors. The
gate-level bench runs (``--only gatesim``) passed on all four routed
netlists with that bench. ``make signoff`` was run again in a clean clone of commit 8f09081 from
18:26:54 to 20:15:06 UTC (1 hour 48 minutes, partly beside CI), as run release-2. It gave
the same four verdicts and the same figures as the table above, and every
own script passed, the hint-mutant proof and its self-test included.

5 Release 1.0.1
===============

Release 1.0.1 is commit cda62a8. It mends the final bench's failing workload
seeds, adds assertions over past cycles in every slice with a mutant for
each, adds the run sweep_dr9, checks the sweep's turn count in every slice,
runs CI in three lanes and corrects the documents against the runs. None of
it changes an input of a layout: the assertions stand outside synthesis,
and both synthesized slice netlists are byte-identical to release 1.0's, so
no layout stage after synthesis runs again.

It was cloned into an empty folder with build/ empty, and ``make signoff``
ran from 02:15:28 to 04:04:29 UTC on 2026-12-24 (1 hour 49 minutes), beside
the ECO trials of runs/final_eco.rst, as runs release-101-slice,
release-101-engine, release-101-final-slice and release-101-final-engine.
The target printed the verdicts below.

.. code-block:: text

   mvcc_slice           SIGNOFF PASS mvcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mvcc_engine          SIGNOFF OPEN mvcc_engine (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   mvcc_slice_final     SIGNOFF PASS mvcc_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mvcc_engine_final    SIGNOFF OPEN mvcc_engine_final (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

Every own script of the target passed, the hint-mutant proof and its
self-test included, and the own IR check gave the same stand-in figures as
release 1.0 (0.525% and 0.559% at the base top, 1.190% and 1.047% with the
slice's drop; 0.522% and 0.548%, 0.912% and 0.919% in the final).

Every figure of the table of section 3 is the same in this run: setup
+61.9, +29.0, +20.1 and +30.1 ps, hold +8.9, +6.8, +2.4 and +3.7 ps, port
skew 19.9, 41.0, 36.8 and 37.9 ps, IR drop 0.66, 2.88, 0.39 and 2.80%,
utilization 54.2, 72.3, 54.9 and 72.3%, power 114.7, 492.4, 111.2 and 471.3
mW, 1,553 and 1,545 operations per 1,000 cycles and a latency of 16. The
mutant and coverage figures are the same too (93.3% and 100%, 96.7% and 95%,
93.3% and 100%, 93.3% and 95%; coverage 100%), with the survivors of release
1.0 (base slice 2 and 10, engine 2 and 91, final slice 2 and 11, final top
2, 30 and 92), although the draw of the final top changed with the patched
RTL's new lines. Its mutant 90, of the sweep's turn count in slice 1, lived
in the CI run of fc0117d and is caught since sweep_hint checks the count in
every slice.

The port skew of the final top in the table, 37.9 ps, is the largest over
its modes, and it is that of shift mode, whose limit is 500 ps. In
functional mode, against the limit of 45.45 ps, the final top's skew is
29.8 ps at SS, 26.2 at TT and 26.8 at FF, as the integration datasheet
gives it (sign-off report of release-101-final-engine, port_skew/func).
The base top's 41.0 ps is its functional figure.

6 Release 1.1
=============

Release 1.1 is commit 0889c3f. It builds the final revision of both levels
as an ECO of the base's routed databases (run record Final drop as an ECO
of the base, both levels), keeps the base's placement and clock tree in the
final configurations' [frozen] checks with the listed exceptions, and
mends the two bench faults of the random runs outside the lists. The base's
layouts are unchanged.

It was cloned into an empty folder with build/ empty, and ``make signoff``
ran from 07:08:42 to 08:47:11 UTC on 2026-12-24 (1 hour 38 minutes), as
runs release-11-slice, release-11-engine, release-11-final-slice and
release-11-final-engine. The target printed the verdicts below.

.. code-block:: text

   mvcc_slice           SIGNOFF PASS mvcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mvcc_engine          SIGNOFF OPEN mvcc_engine (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   mvcc_slice_final     SIGNOFF PASS mvcc_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mvcc_engine_final    SIGNOFF OPEN mvcc_engine_final (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

Every own script of the target passed, the ECO's except-list checks of
both final levels and their self-test included, and the target exits 1
because the tops are not SIGNOFF PASS. The final layouts of the release
run are the same files as those of final-slice-signoff-2 and
final-engine-signoff-2 (final DEF compared, the date line aside), and the
committed except lists equal the ones written from them.

The base's figures are those of release 1.0.1 (setup +61.9 and +29.0 ps,
hold +8.9 and +6.8 ps, 1,553 operations per 1,000 cycles, latency 16). The
final's are: setup +7.1 ps (slice) and +51.0 ps (top), hold +4.3 and
+7.2 ps, clk port skew 27.7 and 40.0 ps at SS, clock slew 51.4 and
30.3 ps, power 111.8 and 474.1 mW, IR drop 0.754% in the slice and 2.81%
at the top as the command reads it (own stand-in 0.52% and 0.55%, 1.28%
and 1.17% with the slice's drop), 1,545 operations per 1,000 cycles and a
latency of 16. The frozen figures are cells_added 7,395 and 126,
cells_removed 1,260 and 12, cells_resized 364 and 30, cells_moved 361 and
31, nets_rerouted 17,169 and 375. The mutant figures are 93.3% and 100%,
96.7% and 95%, 93.3% and 100%, 93.3% and 95%, with the survivors of
release 1.0.1 (base slice 2 and 10, engine 2 and 91, final slice 2 and 11,
final top 2, 30 and 92), and coverage is 100%.

CI ran on a clean clone of commit df69ca7 in 1,162 s (19 minutes), alone on
the machine after the release run, with 57 steps passed and none failed.


7 Release 1.2
=============

Release 1.2 is commit e290589. It lays the base top out again from its
floorplan on the grid of the slices' centre line, with the bump map that
goes with it (design specification, section 10), and remakes the final top
from it as an ECO. The slices and their scripts are unchanged.

It was cloned into an empty folder with build/ empty, and ``make signoff``
ran from 17:21:35 to 19:28:52 UTC on 2026-12-24 (2 hours 7 minutes, beside a CI run
for its first 28 minutes), as runs release-12-slice, release-12-engine,
release-12-final-slice and release-12-final-engine. The target printed the
verdicts below.

.. code-block:: text

   mvcc_slice           SIGNOFF PASS mvcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mvcc_engine          SIGNOFF PASS mvcc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   mvcc_slice_final     SIGNOFF PASS mvcc_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mvcc_engine_final    SIGNOFF PASS mvcc_engine_final: 31 passed; not applicable: antenna, rebuilt, faults

Every own script of the target passed, the bump check, the IR spread
check with its self-test and the ECO's except-list checks with their
self-test among them, and the target exited 0. The base top's ir check
passes (30 checks where release 1.1 had 29 and an open ir), and the final
top passes all 31, its frozen check included.

The slices of both revisions are those of release 1.1. Their final DEF,
database, netlist, abstract LEF and Liberty views at SS, TT and FF are
byte-identical to release 1.1's (sha256 compared with the files of
final-slice-signoff-2 and slice-signoff-6). Their GDS files differ only in
the date fields of the library and structure records (BGNLIB, BGNSTR): a
record-by-record comparison by a scratch script, not in the repository,
found every other record of the 6,722,245 (base) and 8,889,329 (final)
equal. Their sign-off figures are those of release 1.1.

The tops' sign-off IR lines are:

.. code-block:: text

   mvcc_engine        PASS  drop/VDD 1.011 % (at most 2), 7.08 mV at g_slice[3].u_slice (197.451, 80.817)
                            drop/VSS 1.1027 % (at most 2), 7.72 mV at g_slice[3].u_slice (197.451, 80.433)
   mvcc_engine_final  PASS  drop/VDD 0.98586 % (at most 2), 6.9 mV at g_slice[3].u_slice (197.451, 80.817)
                            drop/VSS 1.0753 % (at most 2), 7.53 mV at g_slice[3].u_slice (197.451, 80.433)

The tops' figures are: setup +9.1 ps (base) and +43.4 ps (final), hold
+4.9 and +4.8 ps, clk port skew 36.4 and 36.8 ps at SS, register clock
skew 119.3 and 119.0 ps, clock slew 36.5 ps, power 492.2 and 473.9 mW,
signal wire 694,436 and 697,020 um, 1,553 and 1,545 operations per 1,000
cycles and a latency of 16 cycles. The skew between the levels
(make port-clocks and port-clocks-final) is at worst 31.6 and 30.1 ps at
SS and 33.4 and 27.6 ps at FF, against 50 ps. The own stand-in gives
0.475% and 0.529% at the base top (1.139% and 1.017% with the slice's
drop) and 0.470% and 0.520% at the final (1.224% and 1.137%). The final
top's frozen figures are cells_added 92, cells_removed 11, cells_resized
17, cells_moved 17 and nets_rerouted 425. The mutant figures are those of
release 1.1 (93.3% and 100%, 96.7% and 95%, 93.3% and 100%, 93.3% and
95%), with the same survivors (base slice 2 and 10, engine 2 and 91, final
slice 2 and 11, final top 2, 30 and 92), and coverage is 100%. The
changes against release 1.1 and their causes are in the run record Top IR
drop, by layer (section 9.3).

CI ran on a clean clone of commit e290589 beside the release run, with 57
steps passed and none failed in 1,695 s (28 minutes).

After the release run, ``signoff run --release`` ran on each of the four
configurations in the same clean clone, one whole run at a time, from
19:44:24 to 21:20:23 UTC, each with its own output folder. Each passed the
release bars:

.. code-block:: text

   mvcc_slice           SIGNOFF PASS mvcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mvcc_slice_final     SIGNOFF PASS mvcc_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mvcc_engine          SIGNOFF PASS mvcc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   mvcc_engine_final    SIGNOFF PASS mvcc_engine_final: 31 passed; not applicable: antenna, rebuilt, faults


8 Release 1.3
=============

Release 1.3 is commit 04f0284. It gives the base top the clock structure of
the design specification (section 8.1), designed from its data flow, and
remakes the final top from it as an ECO. The placement, grid, bumps and
slices are release 1.2's. The trial runs that led to it are in the
clock-tree record (sections 8 and 9).

It was cloned into an empty folder with build/ empty, and ``make signoff``
ran from 04:34:26 to 06:19:49 UTC on 2026-12-25 (1 hour 45 minutes, beside a CI run
for its first 21 minutes), as runs release-13-slice, release-13-engine,
release-13-final-slice and release-13-final-engine. The target printed the
verdicts below.

.. code-block:: text

   mvcc_slice           SIGNOFF PASS mvcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mvcc_engine          SIGNOFF PASS mvcc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   mvcc_slice_final     SIGNOFF PASS mvcc_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mvcc_engine_final    SIGNOFF PASS mvcc_engine_final: 31 passed; not applicable: antenna, rebuilt, faults

Every own script of the target passed, and the target exited 0. Among
them are the clock-role report and its self-test, the fold of the gate
copies with its self-test, the equivalence of both tops with their gate
copies folded, the port clocks of both revisions (skew between the levels
at most 47.8 ps at SS and 15.2 ps at FF in the base, 41.1 and 20.5 ps in
the final), the IR spread check with its self-test, and the ECO's
except-list checks of both final levels with their self-test. The final
top's frozen check passes with the list that make eco-except wrote from
final-top-clock-9.

The slices of both revisions are release 1.2's (and so release 1.1's).
Their final DEF, database, netlist, abstract LEF and Liberty views at SS, TT
and FF are byte-identical to those of release 1.2's release run (sha256
compared with the files of that run's clean build). Their GDS files differ
only in the date fields of the library and structure records: a
record-by-record comparison by a scratch script, not in the repository,
found every other record of the 6,722,245 (base) and 8,889,329 (final)
equal. Their sign-off figures equal release 1.2's.

The tops' DEF files are byte-identical to those of the working layouts
top-clock-9 and final-top-clock-9, whose partial sign-off runs wrote the
record in runs/signoff.csv, and the record check of each whole run passed
against it.

The tops' figures against release 1.2's are listed below (sign-off, at SS
for setup and FF for hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, base / final
     - Release 1.3, base / final
   * - setup slack
     - +9.1 / +43.4 ps
     - +34.2 / +52.7 ps
   * - hold slack, worst mode
     - +4.9 / +4.8 ps
     - +4.2 / +6.1 ps
   * - register clock skew (clock_skew_ns)
     - 119.3 / 119.0 ps
     - 63.9 / 64.0 ps
   * - clk port skew, func at SS
     - 36.4 / 36.8 ps
     - 30.7 / 30.6 ps
   * - clock slew at the registers
     - 36.5 ps
     - 31.8 / 31.8 ps
   * - skew between the levels, SS / FF (make port-clocks, port-clocks-final)
     - 31.6 / 33.4 and 30.1 / 27.6 ps
     - 47.8 / 15.2 and 41.1 / 20.5 ps
   * - hold buffers (instances hold<N>)
     - 4,748 / 4,751
     - 4,712 / 4,716
   * - static IR drop, VDD / VSS
     - 1.011 / 1.103% and 0.986 / 1.075%
     - 1.011 / 1.103% and 0.986 / 1.075%
   * - power, workload at TT
     - 492.2 / 473.9 mW
     - 492.7 / 474.4 mW
   * - signal wire
     - 694,436 / 697,020 um
     - 672,764 / 675,537 um

The tops' main sign-off items read as below (report.json of
release-13-engine, then of release-13-final-engine).

.. code-block:: text

   slack   setup/func/SS   0.034233 ns, count[1] of slice 1 lane 0 to g_port[0].port_data
   slack   hold/func/FF    0.008107 ns
   slack   hold/shift/FF   0.004159 ns, axi_wdata[2] to u_axi_regs.w_data_q[2]
   clocks  port_skew/func/SS/clk  0.030725 ns (at most 0.04545), mean 0.5985
   clocks  slew/func/TT    31.761 ps (at most 60)
   ir      drop/VDD 1.011 %, drop/VSS 1.1027 % (at most 2)

   slack   setup/func/SS   0.052712 ns, count[2] of slice 2 lane 0 to g_port[0].port_data
   slack   hold/func/FF    0.008184 ns
   slack   hold/shift/FF   0.006073 ns, axi_wdata[14] to u_axi_regs.w_data_q[14]
   clocks  port_skew/func/SS/clk  0.030628 ns (at most 0.04545), mean 0.5986
   clocks  slew/func/TT    31.782 ps (at most 60)
   frozen  pins, pin_order, outline, placement, clock_tree: 0 changes;
           0 except names that match no change
   ir      drop/VDD 0.98586 %, drop/VSS 1.0753 % (at most 2)

The mutant figures and survivors are release 1.2's (base slice 2 and 10,
engine 2 and 91, final slice 2 and 11, final top 2, 30 and 92), and coverage is
100%. The final top's frozen figures are cells_added 91, cells_removed 12,
cells_resized 63 and cells_moved 30.

CI ran on a clean clone of commit 04f0284 beside the release run, with 60
steps passed and none failed in 1,245 s (21 minutes).

After the release run, ``signoff run --release`` ran on each of the four
configurations in the same clean clone, one whole run at a time, from
06:25:20 to 07:40:56 UTC, each with its own output folder. Each passed the
release bars:

.. code-block:: text

   mvcc_slice           SIGNOFF PASS mvcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mvcc_slice_final     SIGNOFF PASS mvcc_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mvcc_engine          SIGNOFF PASS mvcc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   mvcc_engine_final    SIGNOFF PASS mvcc_engine_final: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then wrote the views of both revisions in the same clone,
from which the integration datasheet's clock figures were read.

9 Release 1.4
=============

Release 1.4 is commit 747e9bf. Its AXI4-Lite slave drives awready, wready,
arready, bvalid and rvalid as its registers gated with the synchronized AXI
reset, whose synchronizer asserts asynchronously. With both resets
asserted the divider stops clk_axi, and when its phase stood at 0 the
slave had shown its registers' old or power-up values through the reset
and at the first clk_axi edge after the release. Both tops were laid out
again from the changed RTL by the same scripts (top-axi-1), and the final
top was remade from the new base as an ECO (final-top-axi-1). The slices,
grid, bumps and floorplan are release 1.3's.

The final top's first ECO failed its frozen clock-tree check: the base's
three rounds of stronger drives had left the status table's macro clock
buffer (macro_clkbuf7500) with an 86 ps edge, and the final's clock
balance gave it one drive more. An ECO of a signed-off base now resizes
none of the base's tree cells (commit 35f8fe7), which leaves the base's
layout byte-identical and lets the frozen check pass.

It was cloned into an empty folder with build/ empty, and ``make signoff``
ran from 17:09:25 to 19:14:47 UTC on 2026-12-25 (2 hours 5 minutes, beside a CI run
for its first 5 minutes and the build of the hand-off views for its last
hour), as runs
release-14-slice, release-14-engine, release-14-final-slice and
release-14-final-engine. The target printed the verdicts below.

.. code-block:: text

   mvcc_slice           SIGNOFF PASS mvcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mvcc_engine          SIGNOFF PASS mvcc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   mvcc_slice_final     SIGNOFF PASS mvcc_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mvcc_engine_final    SIGNOFF PASS mvcc_engine_final: 31 passed; not applicable: antenna, rebuilt, faults

Every own script of the target passed, and the target exited 0. The
four-state reset check passed from all three starts of the divider's phase
register (unknown, 0 and 1) in both revisions. The port clocks give a skew
between the levels of at most 35.1 ps at SS and 22.0 ps at FF in the base
(both at slice 2), and 24.2 ps at SS (slice 2) and 18.7 ps at FF (slice 3)
in the final. The final top's frozen check passes with the list that make
eco-except wrote from final-top-axi-1.

The slices' sign-off figures equal release 1.3's (setup +61.9 and +7.1 ps,
hold +8.9 and +4.3 ps, power 114.66 and 111.8 mW, the same mutant
survivors). Their databases could not be compared byte for byte with
release 1.3's, whose build is not on this machine. The tops' DEF files are
byte-identical to those of the working layouts top-axi-1 and
final-top-axi-1 (sha256).

The tops' figures against release 1.3's are listed below (sign-off, at SS
for setup and FF for hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, base / final
     - Release 1.4, base / final
   * - setup slack
     - +34.2 / +52.7 ps
     - +34.5 / +52.3 ps
   * - hold slack, worst mode
     - +4.2 / +6.1 ps
     - +9.1 / +9.2 ps
   * - register clock skew (clock_skew_ns)
     - 63.9 / 64.0 ps
     - 63.2 / 63.2 ps
   * - clk port skew, func at SS
     - 30.7 / 30.6 ps
     - 19.8 / 19.8 ps
   * - clock slew at the registers
     - 31.8 / 31.8 ps
     - 31.9 / 31.9 ps
   * - skew between the levels, SS / FF (make port-clocks, port-clocks-final)
     - 47.8 / 15.2 and 41.1 / 20.5 ps
     - 35.1 / 22.0 and 24.2 / 18.7 ps
   * - hold buffers (instances hold<N>)
     - 4,712 / 4,716
     - 5,038 / 5,036
   * - static IR drop, VDD / VSS
     - 1.011 / 1.103% and 0.986 / 1.075%
     - 1.011 / 1.103% and 0.986 / 1.075%
   * - power, workload at TT
     - 492.7 / 474.4 mW
     - 492.8 / 474.5 mW
   * - signal wire
     - 672,764 / 675,537 um
     - 679,893 / 682,647 um
   * - global-route overflow of the top
     - 1 edge
     - 1 edge, vertical at (371.9, 345.1)

The tops' main sign-off items read as below (report.json of
release-14-engine, then of release-14-final-engine).

.. code-block:: text

   slack   setup/func/SS   0.034475 ns, cmt_data[40] to u_commit_ingress.port_word[40]
   slack   hold/func/FF    0.009113 ns, slice_ready_q[0] to u_axi_regs.cnt_req_rsvd[26]/SI
   slack   hold/shift/FF   0.009113 ns, the same path
   clocks  port_skew/func/SS/clk  0.019791 ns (at most 0.04545), mean 0.591
   clocks  slew/func/TT    31.925 ps (at most 60)
   ir      drop/VDD 1.011 %, drop/VSS 1.1027 % (at most 2)

   slack   setup/func/SS   0.052269 ns, g_slice[0].u_slice/rsp_data[109] to u_status_table.g_lookup[0].word[109]
   slack   hold/func/FF    0.009246 ns, u_rsp_gather entry[46] of slice 0 to entry[70] of slice 1 (SI)
   slack   hold/shift/FF   0.009246 ns, the same path
   clocks  port_skew/func/SS/clk  0.019788 ns (at most 0.04545), mean 0.591
   clocks  slew/func/TT    31.925 ps (at most 60)
   frozen  pins, pin_order, outline, placement, clock_tree: 0 changes;
           0 except names that match no change
   ir      drop/VDD 0.98586 %, drop/VSS 1.0753 % (at most 2)

The mutant figures and survivors are release 1.3's (base slice 2 and 10,
engine 2 and 91, final slice 2 and 11, final top 2, 30 and 92), and coverage is
100%. The final top's frozen figures are cells_added 89, cells_removed 15,
cells_resized 17, cells_moved 22 and nets_rerouted 361.

Two earlier starts in the same folder were stopped. The second failed its
slice sign-off at once ("holds files that signoff did not write"), because
a simulation of the first start, still running, had written into the
slice's sign-off folder after the folder was emptied. Only the third start,
above, is the release run.

CI ran on a clean clone of commit 747e9bf from 16:51 to 17:14 UTC, beside
the stopped starts and the first minutes of the release run, with 60 steps
passed and none failed in 1,392 s (23 minutes).

After the release run, ``signoff run --release`` ran on both tops in the
same clean clone, one whole run at a time, each with its own output folder:
mvcc_engine from 19:19:04 to 20:00:15 UTC and mvcc_engine_final from
20:03:05 to 20:36:32 UTC. Each passed the release bars:

.. code-block:: text

   mvcc_engine          SIGNOFF PASS mvcc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   mvcc_engine_final    SIGNOFF PASS mvcc_engine_final: 31 passed; not applicable: antenna, rebuilt, faults

It was not run on the two slices, whose layouts and sign-off figures are
release 1.3's, where it passed. Beside these runs, partial runs of slack,
power, routing, size and constrained with ``--record`` renewed both tops'
figures in runs/signoff.csv. ``make handoff`` wrote the views of both
revisions in the same clone, from which the integration datasheet's clock
figures and pin positions were read.

