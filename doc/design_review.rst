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
       gets edges while its reset is still asserted (also SR-4).
     - test=resets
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
