diff -Naur a/tb/bench.f b/tb/bench.f
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -17,6 +17,7 @@
 rtl/mvcc_clock_reset.sv
 rtl/mvcc_slice_queue.sv
 rtl/mvcc_slice_issue.sv
+rtl/mvcc_slice_sweep.sv
 rtl/mvcc_way_bank.sv
 rtl/mvcc_version_select.sv
 rtl/mvcc_slice_update.sv
diff -Naur a/tb/mvcc_ref_model.sv b/tb/mvcc_ref_model.sv
--- a/tb/mvcc_ref_model.sv
+++ b/tb/mvcc_ref_model.sv
@@ -83,6 +83,11 @@
     logic [TS_W-1:0]   value;
   } watermark_event_t;
 
+  // One bucket's ways, as the reclaim sweep may have left them
+  class bucket_state;
+    model_way_t        ways [WAYS];
+  endclass
+
   // ==========================================================================
   // Engine state at operation level
   // ==========================================================================
@@ -103,6 +108,12 @@
     int                d_cmt = 400;
     int                d_wm  = 4;
 
+    // Reclaim sweep: every state of a bucket that the responses so far
+    // allow, and per slice the largest rts of a version it may have freed
+    bucket_state       alternatives [int][$];
+    logic [TS_W-1:0]   sweep_bound [SLICES];
+    int                alternatives_limit = 512;
+
     function new();
       reset();
     endfunction
@@ -110,6 +121,8 @@
     function void reset();
       foreach (ways[s, b, w]) ways[s][b][w] = '0;
       foreach (floor[s]) floor[s] = '0;
+      foreach (sweep_bound[s]) sweep_bound[s] = '0;
+      alternatives.delete();
       watermark = '0;
       watermark_before_history = '0;
       watermark_history.delete();
@@ -136,6 +149,8 @@
       end
       copy.watermark_history = watermark_history;
       copy.watermark_before_history = watermark_before_history;
+      foreach (sweep_bound[s]) copy.sweep_bound[s] = sweep_bound[s];
+      foreach (alternatives[k]) copy.alternatives[k] = alternatives[k];
       return copy;
     endfunction
 
@@ -302,6 +317,16 @@
       e.cycle = cycle;
       e.value = watermark;
       watermark_history.push_back(e);
+      for (int s = 0; s < SLICES; s++)
+        for (int b = 0; b < BUCKETS; b++) sweep_scan(s, b);
+    endfunction
+
+    // W as accepted by the end of a cycle
+    function logic [TS_W-1:0] watermark_at(longint c);
+      logic [TS_W-1:0] value;
+      value = watermark_before_history;
+      foreach (watermark_history[i]) if (watermark_history[i].cycle <= c) value = watermark_history[i].value;
+      return value;
     endfunction
 
     // Table entries a response leaving in cycle s may show: the newest
@@ -349,6 +374,165 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Reclaim sweep, interface datasheet section 4.7
+    // ------------------------------------------------------------------------
+
+    function bucket_state save_bucket(int s, int b);
+      bucket_state state;
+      state = new();
+      for (int i = 0; i < WAYS; i++) state.ways[i] = ways[s][b][i];
+      return state;
+    endfunction
+
+    function void load_bucket(int s, int b, bucket_state state);
+      for (int i = 0; i < WAYS; i++) ways[s][b][i] = state.ways[i];
+    endfunction
+
+    // The states of a bucket that the responses so far leave possible
+    function void bucket_states(int s, int b, ref bucket_state list[$]);
+      list.delete();
+      if (alternatives.exists(s * BUCKETS + b)) list = alternatives[s * BUCKETS + b];
+      else list.push_back(save_bucket(s, b));
+    endfunction
+
+    // Eligible versions of a state below w: for every key, the versions
+    // below w but the newest, oldest first
+    function void eligible_ways(bucket_state state, logic [TS_W-1:0] w, ref int list[$]);
+      int below[$];
+      int newest;
+      bit seen [WAYS];
+      list.delete();
+      foreach (seen[i]) seen[i] = 0;
+      for (int i = 0; i < WAYS; i++) begin
+        if (seen[i] || !state.ways[i].valid) continue;
+        below.delete();
+        for (int j = i; j < WAYS; j++)
+          if (state.ways[j].valid && state.ways[j].tag == state.ways[i].tag) begin
+            seen[j] = 1;
+            if (state.ways[j].wts < w) below.push_back(j);
+          end
+        if (below.size() < 2) continue;
+        below.sort() with (state.ways[item].wts);
+        newest = below.pop_back();
+        foreach (below[k]) list.push_back(below[k]);
+      end
+    endfunction
+
+    // Every state that sweep slots with limits below w can make of a state:
+    // for each key, its eligible versions freed oldest first. The state
+    // itself comes first.
+    function void sweep_choices(bucket_state state, logic [TS_W-1:0] w, ref bucket_state list[$]);
+      int eligible[$];
+      bucket_state grown[$];
+      bucket_state next;
+      int key_first;
+      list.delete();
+      list.push_back(state);
+      eligible_ways(state, w, eligible);
+      key_first = 0;
+      while (key_first < eligible.size()) begin
+        int key_last;
+        key_last = key_first;
+        while (key_last + 1 < eligible.size() &&
+               state.ways[eligible[key_last + 1]].tag == state.ways[eligible[key_first]].tag)
+          key_last++;
+        grown.delete();
+        foreach (list[n]) begin
+          next = list[n];
+          for (int k = key_first; k <= key_last; k++) begin
+            bucket_state freed;
+            freed = new();
+            freed.ways = next.ways;
+            freed.ways[eligible[k]] = '0;
+            grown.push_back(freed);
+            next = freed;
+          end
+        end
+        foreach (grown[n]) list.push_back(grown[n]);
+        key_first = key_last + 1;
+      end
+    endfunction
+
+    // F may rise to the rts of any version that is eligible now
+    function void sweep_scan(int s, int b);
+      bucket_state states[$];
+      int eligible[$];
+      bucket_states(s, b, states);
+      foreach (states[n]) begin
+        eligible_ways(states[n], watermark, eligible);
+        foreach (eligible[k])
+          if (states[n].ways[eligible[k]].rts > sweep_bound[s]) sweep_bound[s] = states[n].ways[eligible[k]].rts;
+      end
+    endfunction
+
+    function string signature(bucket_state state);
+      string items[$];
+      string text;
+      for (int i = 0; i < WAYS; i++) if (state.ways[i].valid) items.push_back($sformatf("%h", state.ways[i]));
+      items.sort();
+      text = "";
+      foreach (items[i]) text = {text, items[i], "/"};
+      return text;
+    endfunction
+
+    // Keeps the distinct states, and the first as the bucket's ways;
+    // returns 0 when there are too many to follow
+    function bit set_states(int s, int b, bucket_state list[$]);
+      bit seen [string];
+      bucket_state kept[$];
+      string key;
+      foreach (list[i]) begin
+        key = signature(list[i]);
+        if (seen.exists(key)) continue;
+        seen[key] = 1;
+        kept.push_back(list[i]);
+      end
+      load_bucket(s, b, kept[0]);
+      if (kept.size() == 1) alternatives.delete(s * BUCKETS + b);
+      else alternatives[s * BUCKETS + b] = kept;
+      sweep_scan(s, b);
+      return kept.size() <= alternatives_limit;
+    endfunction
+
+    // D_sweep after the last change of W on idle slices: every eligible
+    // version is freed, and F has taken every raise
+    function void sweep_settle();
+      bucket_state states[$];
+      bucket_state choices[$];
+      bucket_state done[$];
+      for (int s = 0; s < SLICES; s++) begin
+        for (int b = 0; b < BUCKETS; b++) begin
+          sweep_scan(s, b);
+          bucket_states(s, b, states);
+          done.delete();
+          foreach (states[n]) begin
+            sweep_choices(states[n], watermark, choices);
+            done.push_back(choices[choices.size() - 1]);
+          end
+          void'(set_states(s, b, done));
+        end
+        if (sweep_bound[s] > floor[s]) floor[s] = sweep_bound[s];
+      end
+    endfunction
+
+    // Eligible versions left anywhere
+    function int eligible_count();
+      bucket_state states[$];
+      int eligible[$];
+      int n;
+      n = 0;
+      for (int s = 0; s < SLICES; s++)
+        for (int b = 0; b < BUCKETS; b++) begin
+          bucket_states(s, b, states);
+          foreach (states[k]) begin
+            eligible_ways(states[k], watermark, eligible);
+            n += eligible.size();
+          end
+        end
+      return n;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Host queries
     // ------------------------------------------------------------------------
 
diff -Naur a/tb/mvcc_sweep_tests.svh b/tb/mvcc_sweep_tests.svh
--- a/tb/mvcc_sweep_tests.svh
+++ b/tb/mvcc_sweep_tests.svh
@@ -0,0 +1,750 @@
+// ----------------------------------------------------------------------------
+// mvcc_sweep_tests.svh  Reclaim sweep scoreboard and directed runs
+// ----------------------------------------------------------------------------
+
+    // ==========================================================================
+    // Reclaim sweep scoreboard
+    // ==========================================================================
+
+    localparam int D_SWEEP = 27700;
+
+    // A sweep slot that acts before an operation issues at least five cycles
+    // after the watermark it uses is accepted, and the operation issues at
+    // least nine cycles before its response leaves
+    localparam int SWEEP_LEAD = 14;
+
+    // Matches a response against every state that the sweep may have left in
+    // its bucket, and keeps each matching state as it is after the operation.
+    // swept is set when only a state with the sweep's frees explains it.
+    function bit sweep_match(mvcc_ref_model m, bench_op b, int floor_mode,
+                             output op_result_t chosen, output int need, output bit swept);
+      bucket_state starts[$];
+      bucket_state choices[$];
+      bucket_state results[$];
+      logic [TS_W-1:0] floor_before;
+      logic [TS_W-1:0] w;
+      op_result_t r;
+      int n;
+      bit found;
+      bit plain;
+      m.bucket_states(int'(b.slice), int'(b.bucket), starts);
+      w = m.watermark_at(b.s - SWEEP_LEAD);
+      floor_before = m.floor[b.slice];
+      found = 0;
+      plain = 0;
+      swept = 0;
+      need = 0;
+      foreach (starts[i]) begin
+        m.sweep_choices(starts[i], w, choices);
+        foreach (choices[j]) begin
+          m.load_bucket(int'(b.slice), int'(b.bucket), choices[j]);
+          if (!match_op(m, b, floor_mode, r, n)) continue;
+          if (!found || (j == 0 && !plain)) begin
+            chosen = r;
+            need = n;
+          end
+          if (j == 0) plain = 1;
+          found = 1;
+          m.apply(b.word, r);
+          results.push_back(m.save_bucket(int'(b.slice), int'(b.bucket)));
+          m.floor[b.slice] = floor_before;
+        end
+      end
+      if (!found) begin
+        m.load_bucket(int'(b.slice), int'(b.bucket), starts[0]);
+        return 0;
+      end
+      swept = !plain;
+      if (chosen.raises_floor && chosen.floor_raise > floor_before) m.floor[b.slice] = chosen.floor_raise;
+      if (!m.set_states(int'(b.slice), int'(b.bucket), results))
+        fail($sformatf("slice %0d bucket %0d: more sweep states than the bench follows", b.slice, b.bucket));
+      return 1;
+    endfunction
+
+    // Outcomes that the sweep's frees may change from a scenario's
+    // expectation (interface datasheet, sections 4.7 and 8)
+    function bit sweep_outcome(int expected, int got);
+      if (expected < 0 || expected == got) return 0;
+      return (expected == OUT_RECLAIM_FREED && got == OUT_RECLAIM_REFUSED) ||
+             (expected == OUT_RECLAIM_REFUSED && got == OUT_RECLAIM_FREED) ||
+             (expected == OUT_WRITE_ABORT_FULL && got == OUT_WRITE_INSTALLED) ||
+             (expected == OUT_READ_HIT && got == OUT_READ_MISS);
+    endfunction
+
+    // F lies between the model's F and the largest raise the sweep may have made
+    task check_floor(input int s);
+      logic [31:0] high;
+      logic [31:0] low;
+      logic [31:0] again;
+      logic [1:0] resp;
+      logic [TS_W-1:0] f;
+      logic [TS_W-1:0] top;
+      do begin
+        axi_read(A_FLOOR + 12'(8 * s + 4), high, resp);
+        axi_read(A_FLOOR + 12'(8 * s), low, resp);
+        axi_read(A_FLOOR + 12'(8 * s + 4), again, resp);
+      end while (high != again);
+      f = {high[7:0], low};
+      top = (model.sweep_bound[s] > model.floor[s]) ? model.sweep_bound[s] : model.floor[s];
+      if ($isunknown(f) || f < model.floor[s] || f > top)
+        fail($sformatf("FLOOR(%0d) reads %0h, expected %0h to %0h", s, f, model.floor[s], top));
+    endtask
+
+    function longint full_per_kwrite();
+      longint writes;
+      writes = 0;
+      for (int o = OUT_WRITE_INSTALLED; o <= OUT_WRITE_ABORT_FULL; o++) writes += outcome_seen[o];
+      return (writes == 0) ? 0 : (longint'(outcome_seen[OUT_WRITE_ABORT_FULL]) * 1000) / writes;
+    endfunction
+
+    // Waits D_sweep, then every eligible version must be gone and F must
+    // hold every raise
+    task sweep_wait();
+      watchdog_cycles += D_SWEEP;
+      wait_cycles(D_SWEEP);
+      model.sweep_settle();
+      if (model.eligible_count() != 0) fail("model keeps eligible versions after settling");
+    endtask
+
+    // Reads every key at W after D_sweep
+    task sweep_drained(input logic [63:0] keys[2][$]);
+      bench_op b;
+      logic [TS_W-1:0] ts;
+      sweep_wait();
+      ts = ts_counter + 1;
+      for (int l = 0; l < 2; l++)
+        foreach (keys[l][i]) begin
+          b = send(l, OP_READ, keys[l][i], ts, '0, '0);
+          while (lane_queue[l].size() > 4) @(posedge clk);
+        end
+      wait_quiet(6000);
+      check_core_registers();
+    endtask
+
+    // DR-14: W never passes a transaction with a response outstanding.
+    // Directed operations outside a transaction are not held to it.
+    function void watermark_host_check(logic [TS_W-1:0] value);
+      for (int l = 0; l < 2; l++)
+        foreach (pending[l][tag])
+          if (pending[l][tag].owner != null && pending[l][tag].owner.ts < value && value > model.watermark)
+            fail($sformatf("host raises W to %0h over an open transaction: %s", value, op_text(pending[l][tag])));
+    endfunction
+
+    function void expect_counts(bench_op b, int occupancy, int versions);
+      if (!b.answered) fail($sformatf("no response yet: %s", op_text(b)));
+      else if (int'(b.rsp.occupancy) != occupancy || int'(b.rsp.versions) != versions)
+        fail($sformatf("expected occupancy %0d versions %0d\n    request  %s\n    response %s",
+                       occupancy, versions, op_text(b), rsp_text(b.rsp)));
+    endfunction
+
+    // Committed versions of one key, one transaction slot each
+    task committed(input int lane, input logic [63:0] key, input logic [TS_W-1:0] list[$],
+                   input int slot_base);
+      bench_op b;
+      foreach (list[i])
+        b = send(lane, OP_WRITE, key, list[i], SLOT_W'(slot_base + i), rnd_ptr(), OUT_WRITE_INSTALLED);
+      wait_quiet(400);
+      foreach (list[i]) send_message(CMT_COMMIT, SLOT_W'(slot_base + i), list[i]);
+    endtask
+
+    // ==========================================================================
+    // test=sweep_rule
+    // ==========================================================================
+
+    task test_sweep_rule();
+      logic [63:0] key [SLICES][16];
+      logic [TS_W-1:0] list[$];
+      bench_op b;
+      bench_op reads[$];
+      int slot;
+      for (int s = 0; s < SLICES; s++) begin
+        for (int k = 0; k < 7; k++) key[s][k] = key_at(s, 8'h20 + 8'(k), rnd_tag());
+        key[s][1] = key_at(s, 8'h27, rnd_tag());
+        for (int k = 7; k < 15; k++) key[s][k] = key_at(s, 8'h30, rnd_tag());
+        slot = 16 * s;
+
+        // B's versions take ways 6 and 7 of its bucket, behind six other keys
+        for (int n = 0; n < 6; n++) begin
+          list = '{40'(200 + 8 * s + n)};
+          committed(0, key_at(s, 8'h27, 54'(n + 1)), list, 300 + 8 * s + n);
+        end
+        list = '{40'd60, 40'd70, 40'd80};                        committed(0, key[s][0], list, slot);
+        list = '{40'd90};                                        committed(0, key[s][1], list, slot + 3);
+        b = send(0, OP_WRITE, key[s][1], 40'd100, SLOT_W'(slot + 4), rnd_ptr(), OUT_WRITE_INSTALLED);
+        list = '{40'd50};                                        committed(0, key[s][2], list, slot + 5);
+        list = '{40'd51};                                        committed(0, key[s][3], list, slot + 6);
+        b = send(0, OP_WRITE, key[s][3], 40'd120, SLOT_W'(slot + 7), rnd_ptr(), OUT_WRITE_INSTALLED);
+        list = '{40'd10, 40'd20, 40'd30, 40'd40, 40'd52};        committed(0, key[s][4], list, slot + 8);
+        list = '{40'd98, 40'd99};                                committed(0, key[s][5], list, slot + 13);
+        for (int k = 7; k < 11; k++) begin
+          list = '{40'(k + 34), 40'(k - 6)};
+          committed(0, key[s][k], list, 100 + 8 * s + 2 * (k - 7));
+        end
+        wait_quiet(400);
+      end
+      set_watermark(40'd100);
+      sweep_wait();
+
+      // The older version of each key of the full bucket stands in the odd way
+
+      // Every key read at W against the settled model
+      for (int s = 0; s < SLICES; s++) begin
+        b = send(0, OP_READ, key[s][0], 40'd100, '0, '0, OUT_READ_HIT);   reads.push_back(b);
+        b = send(0, OP_READ, key[s][1], 40'd100, '0, '0, OUT_READ_HIT);   reads.push_back(b);
+        b = send(0, OP_READ, key[s][2], 40'd100, '0, '0, OUT_READ_HIT);   reads.push_back(b);
+        b = send(0, OP_READ, key[s][3], 40'd100, '0, '0, OUT_READ_HIT);   reads.push_back(b);
+        b = send(0, OP_READ, key[s][4], 40'd100, '0, '0, OUT_READ_HIT);   reads.push_back(b);
+        b = send(0, OP_READ, key[s][5], 40'd100, '0, '0, OUT_READ_HIT);   reads.push_back(b);
+        for (int k = 7; k < 11; k++) begin
+          b = send(0, OP_READ, key[s][k], 40'd100, '0, '0, OUT_READ_HIT);
+          reads.push_back(b);
+        end
+      end
+      wait_quiet(1000);
+      for (int s = 0; s < SLICES; s++) begin
+        expect_counts(reads[10 * s + 0], 1, 1);
+        expect_counts(reads[10 * s + 1], 8, 2);
+        expect_counts(reads[10 * s + 2], 1, 1);
+        expect_counts(reads[10 * s + 3], 2, 2);
+        expect_counts(reads[10 * s + 4], 1, 1);
+        expect_counts(reads[10 * s + 5], 1, 1);
+        for (int k = 0; k < 4; k++) expect_counts(reads[10 * s + 6 + k], 4, 1);
+      end
+
+      // Freed versions are refused, A at 80 is now alone, B at 90 is not
+      for (int s = 0; s < SLICES; s++) begin
+        b = send(0, OP_RECLAIM, key[s][0], 40'd60, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
+        b = send(0, OP_RECLAIM, key[s][4], 40'd10, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
+        b = send(0, OP_RECLAIM, key[s][0], 40'd80, '0, {44'h0, RECLAIM_EVICT}, OUT_RECLAIM_FREED);
+        b = send(0, OP_RECLAIM, key[s][1], 40'd90, '0, {44'h0, RECLAIM_EVICT}, OUT_RECLAIM_REFUSED);
+        for (int k = 11; k < 15; k++)
+          b = send(0, OP_WRITE, key[s][k], 40'd130 + 40'(k), SLOT_W'(200 + 8 * s + k), rnd_ptr(),
+                   OUT_WRITE_INSTALLED);
+      end
+      wait_quiet(1000);
+      for (int s = 0; s < SLICES; s++) send_message(CMT_ABORT, SLOT_W'(16 * s + 4), 40'd100);
+      check_core_registers();
+    endtask
+
+    // ==========================================================================
+    // test=sweep_hint
+    // ==========================================================================
+
+    task test_sweep_hint();
+      logic [63:0] hinted [SLICES];
+      logic [63:0] between [SLICES];
+      logic [63:0] early [SLICES];
+      logic [63:0] waiting [SLICES];
+      logic [63:0] witness;
+      logic [63:0] beyond;
+      bench_op early_read;
+      logic [63:0] load [$];
+      logic [TS_W-1:0] list[$];
+      bench_op first [SLICES];
+      bench_op second [SLICES];
+      bench_op plain [SLICES];
+      bench_op again [SLICES];
+      bench_op restart [SLICES];
+      bench_op b;
+      logic [63:0] paced [SLICES];
+      longint raised;
+
+      // A pointer slot leaves no hint, so on idle slices the pointer keeps
+      // one slot every six cycles through 251 buckets that each free a
+      // version: 501 slots end near 3,010 cycles after W, and 250 hint slots
+      // would push that past 3,500
+      for (int k = 0; k < 128; k++)
+        for (int s = 0; s < SLICES; s++)
+          for (int l = 0; l < 2; l++) begin
+            logic [63:0] key;
+            if (k + 128 * l > 250) continue;
+            key = key_at(s, k + 128 * l, rnd_tag());
+            if (k + 128 * l == 250) paced[s] = key;
+            b = send(l, OP_WRITE, key, 40'd1, 10'd900, rnd_ptr(), OUT_WRITE_INSTALLED);
+            b = send(l, OP_WRITE, key, 40'd2, 10'd901, rnd_ptr(), OUT_WRITE_INSTALLED);
+            while (lane_queue[l].size() > 16) @(posedge clk);
+          end
+      wait_quiet(4000);
+      send_message(CMT_COMMIT, 10'd900, 40'd1);
+      send_message(CMT_COMMIT, 10'd901, 40'd2);
+      set_watermark(40'd3);
+      wait_cycles(3233);
+      for (int s = 0; s < SLICES; s++) first[s] = send(1, OP_READ, paced[s], 40'd5, '0, '0, OUT_READ_HIT);
+      wait_quiet(400);
+      for (int s = 0; s < SLICES; s++) expect_counts(first[s], 1, 1);
+      wait_cycles(400);
+
+      for (int s = 0; s < SLICES; s++) begin
+        hinted[s] = key_at(s, 8'hFF, rnd_tag());
+        between[s] = key_at(s, 8'hFE, rnd_tag());
+        early[s] = key_at(s, 8'h02, rnd_tag());
+        waiting[s] = key_at(s, 8'hFC, rnd_tag());
+        list = '{40'd10, 40'd20};
+        committed(1, hinted[s], list, 10 * s);
+        list = '{40'd11, 40'd21, 40'd31};
+        committed(1, between[s], list, 10 * s + 2);
+        list = '{40'd12, 40'd22};
+        committed(0, early[s], list, 10 * s + 5);
+      end
+
+      // A round with nothing eligible, then the pointer waits at bucket 0
+      set_watermark(40'd5);
+      wait_cycles(3600);
+      set_watermark(40'd30);
+      raised = cycle;
+      for (int s = 0; s < SLICES; s++) begin
+        first[s] = send(1, OP_READ, hinted[s], 40'd40, '0, '0, OUT_READ_HIT);
+        plain[s] = send(1, OP_READ, between[s], 40'd40, '0, '0, OUT_READ_HIT);
+      end
+      wait_quiet(400);
+      for (int s = 0; s < SLICES; s++) begin
+        second[s] = send(1, OP_READ, hinted[s], 40'd40, '0, '0, OUT_READ_HIT);
+        again[s] = send(1, OP_READ, between[s], 40'd40, '0, '0, OUT_READ_HIT);
+        restart[s] = send(0, OP_READ, early[s], 40'd40, '0, '0, OUT_READ_HIT);
+      end
+      wait_quiet(400);
+      if (cycle - raised >= 1530) fail("hint reads took as long as the pointer");
+      for (int s = 0; s < SLICES; s++) begin
+        expect_counts(second[s], 1, 1);
+        expect_counts(again[s], 3, 3);
+        expect_counts(restart[s], 2, 1);
+      end
+
+      // A hint while the pointer waits: versions below W written after the round
+      wait_cycles(3600);
+      for (int s = 0; s < SLICES; s++) begin
+        list = '{40'd23, 40'd24};
+        committed(1, waiting[s], list, 10 * s + 7);
+        first[s] = send(1, OP_READ, waiting[s], 40'd40, '0, '0, OUT_READ_HIT);
+      end
+      wait_quiet(400);
+      for (int s = 0; s < SLICES; s++) second[s] = send(1, OP_READ, waiting[s], 40'd40, '0, '0, OUT_READ_HIT);
+      wait_quiet(400);
+      for (int s = 0; s < SLICES; s++) expect_counts(second[s], 1, 1);
+
+      // Hints pending in every free slot of slice 0 still leave every fourth
+      // sweep slot to the pointer, which must pass bucket 20
+      witness = key_at(0, 8'h14, rnd_tag());
+      beyond = key_at(0, 8'h12, rnd_tag());
+      list = '{40'd25, 40'd26};
+      committed(0, witness, list, 100);
+      committed(0, beyond, list, 104);
+      for (int k = 0; k < 88; k++)
+        for (int n = 0; n < 3; n++) begin
+          load.push_back(key_at(0, 8'(40 + k), rnd_tag()));
+          b = send(0, OP_WRITE, load[$], 40'd27, 10'd102, rnd_ptr(), OUT_WRITE_INSTALLED);
+          b = send(0, OP_WRITE, load[$], 40'd28, 10'd103, rnd_ptr(), OUT_WRITE_INSTALLED);
+          while (lane_queue[0].size() > 8) @(posedge clk);
+        end
+      wait_quiet(2000);
+      send_message(CMT_COMMIT, 10'd102, 40'd27);
+      send_message(CMT_COMMIT, 10'd103, 40'd28);
+      set_watermark(40'd31);
+      raised = cycle;
+      early_read = null;
+      for (int i = 0; i < load.size(); i++) begin
+        if (early_read == null && cycle - raised >= 380) begin
+          early_read = send(0, OP_READ, beyond, 40'd40, '0, '0, OUT_READ_HIT);
+          early_read.gap = 3;
+        end
+        b = send(0, OP_READ, load[i], 40'd40, '0, '0, OUT_READ_HIT);
+        b.gap = 3;
+        while (lane_queue[0].size() > 2) @(posedge clk);
+      end
+      b = send(0, OP_READ, witness, 40'd40, '0, '0, OUT_READ_HIT);
+      wait_quiet(400);
+      expect_counts(b, 2, 1);
+
+      // One pointer slot in four keeps bucket 18 out of reach for 380 cycles
+      expect_counts(early_read, 3, 2);
+    endtask
+
+    // ==========================================================================
+    // test=sweep_latency
+    // ==========================================================================
+
+    // Eligible versions in many buckets of every slice
+    task sweep_fill(input logic [TS_W-1:0] base, input int first, input int buckets);
+      bench_op b;
+      for (int s = 0; s < SLICES; s++)
+        for (int k = 0; k < buckets; k++)
+          for (int l = 0; l < 2; l++) begin
+            logic [63:0] key;
+            key = key_at(s, {l[0], 7'(first + 3 * k)}, rnd_tag());
+            for (int v = 0; v < 3; v++)
+              b = send(l, OP_WRITE, key, base + TS_W'(v), SLOT_W'(900 + v), rnd_ptr(), OUT_WRITE_INSTALLED);
+          end
+      wait_quiet(4000);
+      for (int v = 0; v < 3; v++) send_message(CMT_COMMIT, SLOT_W'(900 + v), base + TS_W'(v));
+    endtask
+
+    task test_sweep_latency();
+      logic [TS_W-1:0] ts;
+      logic [TS_W-1:0] w;
+      bench_op b;
+      int seen [SLICES][2];
+      int latency;
+      bit raising;
+
+      ts = 40'd1000;
+      sweep_fill(40'd100, 8, 24);
+      w = 40'd200;
+      raising = 1;
+      fork
+        while (raising) begin
+          w += 1;
+          push_cmt(CMT_WATERMARK, '0, w, 0);
+          if (w > w_sent) w_sent = w;
+          wait_cycles(64);
+        end
+      join_none
+
+      foreach (seen[s, p]) seen[s][p] = -1;
+      latency_max = 0;
+      for (int l = 0; l < 2; l++)
+        for (int s = 0; s < SLICES; s++)
+          for (int op = 0; op < 4; op++)
+            for (int offset = 0; offset < 12; offset++) begin
+              logic [63:0] key;
+              key = key_at(s, {l[0], 7'(100 + op)}, rnd_tag());
+              wait_quiet(400);
+              while (cycle % 12 != offset) @(posedge clk);
+              ts += 2;
+              case (op)
+                0: b = send(l, OP_READ, key, ts, '0, '0, OUT_READ_MISS);
+                1: b = send(l, OP_WRITE, key, ts, SLOT_W'(300 + offset), rnd_ptr(), OUT_WRITE_INSTALLED);
+                2: b = send(l, OP_RECLAIM, key, ts, '0, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_REFUSED);
+                default: b = send(l, OP_RESERVED, key, ts, '0, '0, OUT_REJECTED);
+              endcase
+              wait_quiet(400);
+              latency = int'(b.s - b.q);
+              if (latency > 17) fail($sformatf("latency %0d over 17: %s", latency, op_text(b)));
+              if (seen[s][b.q % 2] < 0) seen[s][b.q % 2] = latency;
+              else if (seen[s][b.q % 2] != latency)
+                fail($sformatf("latency %0d, %0d for the same phase: %s", latency, seen[s][b.q % 2], op_text(b)));
+              if (op == 1) begin
+                b = send(l, OP_RECLAIM, key, ts, SLOT_W'(300 + offset), {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
+                wait_quiet(400);
+              end
+            end
+      raising = 0;
+      $display("FIGURE latency_max_cycles %0d", latency_max);
+
+      // Both lanes burst into one slice after a round
+      wait_cycles(1700);
+      for (int n = 0; n < 16; n++)
+        for (int l = 0; l < 2; l++)
+          b = send(l, OP_READ, key_at(2, {l[0], 7'(n)}, rnd_tag()), ts + 10, '0, '0, OUT_READ_MISS);
+      wait_quiet(1000);
+    endtask
+
+    // ==========================================================================
+    // test=sweep_reset
+    // ==========================================================================
+
+    task test_sweep_reset();
+      logic [TS_W-1:0] w;
+      bench_op b;
+      w = 40'd200;
+      for (int offset = 0; offset < 12; offset++) begin
+        sweep_fill(40'd100 + 40'(offset * 8), 0, 4);
+        w += 20;
+        fork
+          begin
+            push_cmt(CMT_WATERMARK, '0, w, 0);
+            w_sent = w;
+          end
+        join
+        while (cmt_queue.size() > 0) @(posedge clk);
+        wait_cycles(4 + offset);
+        b = send(0, OP_READ, key_at(0, 8'h08, rnd_tag()), w + 1, '0, '0);
+        core_reset(16);
+        wait_link(600);
+        b = send(0, OP_READ, key_at(0, 8'h08, rnd_tag()), 40'd0, '0, '0, OUT_READ_MISS);
+        wait_quiet(400);
+        if (int'(b.s - b.q) > 17) fail($sformatf("first response after %0d cycles", b.s - b.q));
+        for (int s = 0; s < SLICES; s++) begin
+          axi_expect(A_FLOOR + 12'(8 * s), 32'h0, OKAY);
+          axi_expect(A_FLOOR + 12'(8 * s + 4), 32'h0, OKAY);
+        end
+        w = 40'd200;
+      end
+
+      // W and a request in the first cycle after link-up, then the sweep again
+      core_reset(16);
+      wait_link(600);
+      fork
+        set_watermark(40'd50);
+        b = send(0, OP_READ, key_at(1, 8'h09, rnd_tag()), 40'd60, '0, '0, OUT_READ_MISS);
+      join
+      wait_quiet(400);
+      if (int'(b.s - b.q) > 17) fail($sformatf("first response after %0d cycles", b.s - b.q));
+      sweep_fill(40'd100, 0, 8);
+      set_watermark(40'd300);
+      sweep_wait();
+      check_core_registers();
+
+      // A reset in the middle of a visit, with the anchor at a high way, must
+      // leave the next visit of bucket 0 a probe that finds ways 0 and 1
+      for (int s = 0; s < SLICES; s++)
+        for (int n = 0; n < 7; n++)
+          b = send(0, OP_WRITE, key_at(s, 8'h00, 54'(n + 1)), 40'd400, 10'd950, rnd_ptr(), OUT_WRITE_INSTALLED);
+      wait_quiet(400);
+      send_message(CMT_COMMIT, 10'd950, 40'd400);
+      set_watermark(40'd410);
+      wait_cycles(20);
+      core_reset(RESET_MIN);
+      wait_link(600);
+      wait_cycles(10);
+      for (int s = 0; s < SLICES; s++) begin
+        b = send(0, OP_WRITE, key_at(s, 8'h00, 54'h77), 40'd10, 10'd951, rnd_ptr(), OUT_WRITE_INSTALLED);
+        b = send(0, OP_WRITE, key_at(s, 8'h00, 54'h77), 40'd20, 10'd952, rnd_ptr(), OUT_WRITE_INSTALLED);
+      end
+      wait_quiet(400);
+      send_message(CMT_COMMIT, 10'd951, 40'd10);
+      send_message(CMT_COMMIT, 10'd952, 40'd20);
+      set_watermark(40'd30);
+      wait_cycles(200);
+      for (int s = 0; s < SLICES; s++) begin
+        b = send(0, OP_READ, key_at(s, 8'h00, 54'h77), 40'd40, '0, '0, OUT_READ_HIT);
+        wait_quiet(200);
+        expect_counts(b, 1, 1);
+      end
+    endtask
+
+    // ==========================================================================
+    // test=sweep_hazard
+    // ==========================================================================
+
+    task test_sweep_hazard();
+      logic [TS_W-1:0] ts;
+      logic [63:0] keys [8];
+      model_way_t versions[$];
+      bench_op b;
+      sweep_fill(40'd100, 8, 16);
+      ts = 40'd1000;
+      set_watermark(40'd200);
+      for (int i = 0; i < 8; i++) keys[i] = key_at(i % SLICES, {1'b0, 7'(8 + 3 * (i / SLICES))}, rnd_tag());
+
+      // Same-bucket pairs at gaps 0 to 5 against rounds in progress
+      for (int round = 0; round < 3; round++)
+        for (int gap = 0; gap < 6; gap++)
+          for (int i = 0; i < 8; i++) begin
+            ts += 4;
+            b = send(0, OP_WRITE, keys[i], ts, SLOT_W'(ts), rnd_ptr());
+            b = send(0, OP_READ, keys[i], ts + 1, '0, '0);
+            b.gap = gap;
+            model.key_versions(keys[i], versions);
+            if (versions.size() > 0) begin
+              b = send(0, OP_RECLAIM, keys[i], versions[0].wts, '0, {44'h0, RECLAIM_SUPERSEDE});
+              b.gap = gap;
+            end
+            b = send(0, OP_RECLAIM, keys[i], ts, SLOT_W'(ts), {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
+            b.gap = gap;
+            wait_lane_empty(0);
+          end
+      wait_quiet(1000);
+
+      // A full bucket that holds eligible versions
+      for (int v = 0; v < 8; v++)
+        b = send(0, OP_WRITE, key_at(3, 8'h60, 54'(7 + v / 2)), ts + 40'(10 + v), SLOT_W'(400 + v), rnd_ptr(),
+                 OUT_WRITE_INSTALLED);
+      wait_quiet(400);
+      for (int v = 0; v < 8; v++) send_message(CMT_COMMIT, SLOT_W'(400 + v), ts + 40'(10 + v));
+      set_watermark(ts + 40'd20);
+      for (int n = 0; n < 6; n++) begin
+        b = send(0, OP_WRITE, key_at(3, 8'h60, 54'(100 + n)), ts + 40'(30 + n), SLOT_W'(500 + n), rnd_ptr());
+        b.gap = n;
+      end
+      wait_quiet(400);
+      check_core_registers();
+    endtask
+
+    // ==========================================================================
+    // test=sweep_commit
+    // ==========================================================================
+
+    task test_sweep_commit();
+      logic [63:0] keys [16];
+      logic [TS_W-1:0] ts;
+      bench_op b;
+      for (int i = 0; i < 16; i++) keys[i] = key_at(i % SLICES, {1'b0, 7'(20 + i)}, rnd_tag());
+      ts = 40'd100;
+      set_watermark(40'd50);
+      for (int round = 0; round < 6; round++) begin
+        // Writers at and above W, half committed, half aborted and retracted
+        for (int i = 0; i < 16; i++)
+          b = send(0, OP_WRITE, keys[i], ts + 40'(i), SLOT_W'(i + 16 * (round % 2)), rnd_ptr(), OUT_WRITE_INSTALLED);
+        wait_quiet(400);
+        for (int i = 0; i < 16; i++)
+          send_message((i % 2 == 0) ? CMT_COMMIT : CMT_ABORT, SLOT_W'(i + 16 * (round % 2)), ts + 40'(i));
+        for (int i = 1; i < 16; i += 2)
+          b = send(0, OP_RECLAIM, keys[i], ts + 40'(i), SLOT_W'(i + 16 * (round % 2)), {44'h0, RECLAIM_RETRACT},
+                   OUT_RECLAIM_FREED);
+        wait_quiet(400);
+        for (int i = 0; i < 16; i++) b = send(0, OP_READ, keys[i], ts + 40, '0, '0);
+        wait_quiet(400);
+        ts += 100;
+        set_watermark(ts - 60);
+      end
+      sweep_wait();
+      for (int i = 0; i < 16; i++) b = send(0, OP_READ, keys[i], ts, '0, '0);
+      wait_quiet(400);
+      check_core_registers();
+    endtask
+
+    // ==========================================================================
+    // test=sweep_watermark
+    // ==========================================================================
+
+    task test_set_watermark();
+      logic [63:0] keys [16];
+      logic [63:0] close [8];
+      logic [TS_W-1:0] list[$];
+      bench_op b;
+
+      // Each key of slice 1 becomes eligible at its own watermark
+      for (int i = 0; i < 16; i++) begin
+        keys[i] = key_at(1, 8'(8 * i + 1), rnd_tag());
+        list = '{40'(100 + 10 * i), 40'(105 + 10 * i)};
+        committed(0, keys[i], list, 2 * i);
+      end
+      for (int i = 0; i < 8; i++) begin
+        close[i] = key_at(2, 8'(8 * i + 3), rnd_tag());
+        list = '{40'(230 + i), 40'(259 + i)};
+        committed(0, close[i], list, 40 + 2 * i);
+      end
+
+      // A round with nothing eligible, then sixteen raises over the next one,
+      // the first while the sweep waits at bucket 0
+      set_watermark(40'd50);
+      wait_cycles(1700);
+      for (int i = 0; i < 16; i++) begin
+        b = send(0, OP_READ, keys[i], 40'd400, '0, '0, OUT_READ_HIT);
+        wait_quiet(200);
+        expect_counts(b, 2, 2);
+        set_watermark(40'(106 + 10 * i));
+        wait_cycles(60);
+      end
+
+      // Raises by one in consecutive messages, lower ones between
+      for (int i = 0; i < 8; i++) begin
+        push_cmt(CMT_WATERMARK, '0, 40'(260 + i), 0);
+        push_cmt(CMT_WATERMARK, '0, 40'(200 + i), 0);
+      end
+      w_sent = 40'd267;
+      while (cmt_queue.size() > 0) @(posedge clk);
+      for (int i = 0; i < 8; i++) b = send(0, OP_READ, close[i], 40'd400, '0, '0, OUT_READ_HIT);
+      wait_quiet(400);
+
+      // Every eligible version is gone D_sweep after the last raise
+      sweep_wait();
+      for (int i = 0; i < 16; i++) begin
+        b = send(0, OP_READ, keys[i], 40'd400, '0, '0, OUT_READ_HIT);
+        wait_quiet(200);
+        expect_counts(b, 1, 1);
+      end
+      for (int i = 0; i < 8; i++) begin
+        b = send(0, OP_READ, close[i], 40'd400, '0, '0, OUT_READ_HIT);
+        wait_quiet(200);
+        expect_counts(b, 1, 1);
+      end
+      check_core_registers();
+    endtask
+
+    // ==========================================================================
+    // test=sweep_floor
+    // ==========================================================================
+
+    task test_sweep_floor();
+      logic [63:0] key [SLICES];
+      logic [TS_W-1:0] list[$];
+      logic [TS_W-1:0] expected [SLICES];
+      bench_op b;
+      for (int s = 0; s < SLICES; s++) key[s] = key_at(s, (s == 3) ? 8'h42 : 8'h40, rnd_tag());
+      list = '{40'd10, 40'd20, 40'd30, 40'd40};
+      committed(0, key[0], list, 0);
+      list = '{40'd11, 40'd21};
+      committed(0, key[1], list, 4);
+      list = '{40'd12};
+      committed(0, key[2], list, 6);
+
+      // Slice 3: the two freed versions stand in ways 4 and 5, the newer in 4
+      for (int n = 0; n < 4; n++) begin
+        list = '{40'(1 + n)};
+        committed(0, key_at(3, 8'h42, 54'(n + 1)), list, 8 + n);
+      end
+      list = '{40'd30, 40'd20, 40'd40};
+      committed(0, key[3], list, 12);
+
+      // rts raised on the versions that become eligible, F set below and above W
+      b = send(0, OP_READ, key[0], 40'd15, '0, '0, OUT_READ_HIT);
+      b = send(0, OP_READ, key[0], 40'd25, '0, '0, OUT_READ_HIT);
+      b = send(0, OP_READ, key[0], 40'd35, '0, '0, OUT_READ_HIT);
+      b = send(0, OP_READ, key_at(0, 8'h41, rnd_tag()), 40'd5, '0, '0, OUT_READ_MISS);
+      b = send(0, OP_READ, key_at(1, 8'h41, rnd_tag()), 40'd500, '0, '0, OUT_READ_MISS);
+      b = send(0, OP_READ, key_at(2, 8'h41, rnd_tag()), 40'd7, '0, '0, OUT_READ_MISS);
+      b = send(0, OP_READ, key[3], 40'd25, '0, '0, OUT_READ_HIT);
+      b = send(0, OP_READ, key[3], 40'd35, '0, '0, OUT_READ_HIT);
+      wait_quiet(400);
+      expected = '{40'd35, 40'd500, 40'd7, 40'd35};
+      set_watermark(40'd50);
+      sweep_wait();
+      for (int s = 0; s < SLICES; s++) begin
+        axi_expect(A_FLOOR + 12'(8 * s), expected[s][31:0], OKAY);
+        if (model.floor[s] != expected[s]) fail($sformatf("model F of slice %0d is %0h", s, model.floor[s]));
+      end
+      b = send(0, OP_READ, key[0], 40'd60, '0, '0, OUT_READ_HIT);
+      wait_quiet(400);
+      expect_counts(b, 1, 1);
+      b = send(0, OP_READ, key[3], 40'd60, '0, '0, OUT_READ_HIT);
+      wait_quiet(400);
+      expect_counts(b, 5, 1);
+      check_core_registers();
+    endtask
+
+    // ==========================================================================
+    // Dispatch
+    // ==========================================================================
+
+    task test_sweep_one(input string name);
+      case (name)
+        "sweep_rule":      test_sweep_rule();
+        "sweep_hint":      test_sweep_hint();
+        "sweep_latency":   test_sweep_latency();
+        "sweep_reset":     test_sweep_reset();
+        "sweep_hazard":    test_sweep_hazard();
+        "sweep_commit":    test_sweep_commit();
+        "sweep_floor":     test_sweep_floor();
+        "sweep_watermark": test_set_watermark();
+        default:           fail($sformatf("unknown test %s", name));
+      endcase
+    endtask
+
+    // Several runs in one, separated by commas, each from a core reset, so
+    // that the design's own list of twelve runs holds all of them
+    task test_sweep(input string names);
+      string part;
+      int first;
+      first = 1;
+      part = "";
+      watchdog_cycles = 200000;
+      for (int i = 0; i <= names.len(); i++) begin
+        if (i < names.len() && names[i] != ",") begin
+          part = {part, names.substr(i, i)};
+          continue;
+        end
+        if (!first) begin
+          wait_quiet(2000);
+          wait_credits_home(400);
+          core_reset(RESET_MIN);
+          wait_link(600);
+          wait_cycles(10);
+          watchdog_cycles = cycle + 200000;
+        end
+        note($sformatf("run %s", part));
+        test_sweep_one(part);
+        first = 0;
+        part = "";
+      end
+    endtask
diff -Naur a/tb/mvcc_tb.sv b/tb/mvcc_tb.sv
--- a/tb/mvcc_tb.sv
+++ b/tb/mvcc_tb.sv
@@ -316,6 +316,7 @@
   localparam logic [11:0] A_CNT_CRSV = 12'h04C;
   localparam logic [11:0] A_CNT_RRSV = 12'h050;
   localparam logic [31:0] ID_VALUE   = 32'h4D56_4343;
+  localparam logic [31:0] STATUS_SWEEP = 32'h4;
   localparam logic [1:0]  OKAY       = 2'b00;
   localparam logic [1:0]  SLVERR     = 2'b10;
 
@@ -647,6 +648,8 @@
     // Scoreboard
     // ==========================================================================
 
+`include "mvcc_sweep_tests.svh"
+
     function string op_text(bench_op b);
       return $sformatf("lane %0d tag %0d op %0d key %h ts %0h slot %0d ptr %0h (slice %0d bucket %0d, sent %0d, answered %0d)",
                        b.lane, b.word.tag, b.word.op, b.word.key, b.word.ts, b.word.slot, b.word.ptr,
@@ -667,13 +670,15 @@
       rsp_word_t x;
       bit ok;
       bit floor_exact;
+      bit floor_either;
       x = b.rsp;
       floor_exact = m.floor[b.slice] > b.word.ts;
+      floor_either = !floor_exact && m.sweep_bound[b.slice] > b.word.ts;
       need = 0;
       m.watermark_candidates(b.q, b.s, w_list);
       foreach (w_list[wi]) begin
         for (int fa = 0; fa < 2; fa++) begin
-          if (floor_mode == 1 && fa != int'(floor_exact)) continue;
+          if (floor_mode == 1 && fa != int'(floor_exact) && !floor_either) continue;
           r = m.predict(b.word, w_list[wi], fa[0]);
           if (floor_mode == 0 && fa == 1 && !r.floor_used) continue;
           if (x.tag != b.word.tag || x.outcome != r.outcome || x.occupancy != r.occupancy ||
@@ -692,7 +697,7 @@
           end
           if (!ok) continue;
           chosen = r;
-          need = r.floor_used ? (fa ? 1 : 2) : 0;
+          need = (r.floor_used && !(floor_mode == 0 && m.sweep_bound[b.slice] > b.word.ts)) ? (fa ? 1 : 2) : 0;
           return 1;
         end
       end
@@ -722,19 +727,25 @@
     function void check_op(bench_op b);
       op_result_t r;
       int need;
-      if (!match_op(model, b, 0, r, need)) begin
+      bit swept;
+      bit waived;
+      if (!sweep_match(model, b, 0, r, need, swept)) begin
         fail($sformatf("wrong response\n    request  %s\n    response %s\n    expected %s",
                        op_text(b), rsp_text(b.rsp), expected_text(model, b)));
         r = model.predict(b.word, model.watermark, model.floor[b.slice] > b.word.ts);
+        model.apply(b.word, r);
         need = 0;
+        swept = 0;
       end
-      if (b.expect_outcome >= 0 && int'(b.rsp.outcome) != b.expect_outcome)
+      waived = swept && sweep_outcome(b.expect_outcome, int'(b.rsp.outcome));
+      if (waived)
+        note($sformatf("outcome changed by the sweep's frees: %s %s", op_text(b), rsp_text(b.rsp)));
+      else if (b.expect_outcome >= 0 && int'(b.rsp.outcome) != b.expect_outcome)
         fail($sformatf("scenario expected outcome %0d\n    request  %s\n    response %s",
                        b.expect_outcome, op_text(b), rsp_text(b.rsp)));
-      if (b.expect_state >= 0 && int'(b.rsp.writer_state) != b.expect_state)
+      if (!waived && b.expect_state >= 0 && int'(b.rsp.writer_state) != b.expect_state)
         fail($sformatf("scenario expected writer state %0d\n    request  %s\n    response %s",
                        b.expect_state, op_text(b), rsp_text(b.rsp)));
-      model.apply(b.word, r);
       if (!merge[b.slice].answered(b.lane, int'(b.word.tag), b.s, r.raises_floor, r.floor_raise,
                                    b.word.ts, need))
         fail($sformatf("slice %0d: %s, at %s", b.slice, merge[b.slice].last_failure, op_text(b)));
@@ -934,11 +945,8 @@
       axi_expect(A_CNT_RRSV, 32'(exp_req_rsvd), OKAY);
       axi_expect(A_WM_LO, model.watermark[31:0], OKAY);
       axi_expect(A_WM_HI, {24'h0, model.watermark[39:32]}, OKAY);
-      for (int s = 0; s < SLICES; s++) begin
-        axi_expect(A_FLOOR + 12'(8 * s), model.floor[s][31:0], OKAY);
-        axi_expect(A_FLOOR + 12'(8 * s + 4), {24'h0, model.floor[s][39:32]}, OKAY);
-      end
-      axi_expect(A_STATUS, {30'h0, model.watermark >= 40'hF0_0000_0000, 1'b1}, OKAY);
+      for (int s = 0; s < SLICES; s++) check_floor(s);
+      axi_expect(A_STATUS, {30'h0, model.watermark >= 40'hF0_0000_0000, 1'b1} | STATUS_SWEEP, OKAY);
     endtask
 
     task clear_counters();
@@ -1059,11 +1067,10 @@
       mvcc_ref_model m;
       op_result_t r;
       int need;
+      bit swept;
       m = model.clone();
-      if (!match_op(m, first, 1, r, need)) return 0;
-      m.apply(first.word, r);
-      if (!match_op(m, second, 1, r, need)) return 0;
-      m.apply(second.word, r);
+      if (!sweep_match(m, first, 1, r, need, swept)) return 0;
+      if (!sweep_match(m, second, 1, r, need, swept)) return 0;
       after = m;
       return 1;
     endfunction
@@ -1140,6 +1147,7 @@
       gen_abort_pct = 3;
       gen_max_active = 16;
       gen_wm_interval = 64;
+      gen_gc = 0;
 
       // Every key gets a committed first version, so that reads find data
       ts = new_ts();
@@ -1202,6 +1210,8 @@
           end
       wait_quiet(400);
       $display("FIGURE latency_max_cycles %0d", latency_max);
+      $display("FIGURE full_per_kwrite %0d", full_per_kwrite());
+      sweep_drained(pool);
     endtask
 
     // ==========================================================================
@@ -1723,7 +1733,7 @@
           wait_cycles(4);
           axi_expect(A_ID, ID_VALUE, OKAY);
           axi_expect(A_SCRATCH, 32'h1234_5678, OKAY);
-          axi_expect(A_STATUS, 32'h0, OKAY);
+          axi_expect(A_STATUS, STATUS_SWEEP, OKAY);
           axi_expect(A_CNT_RSP, 32'h0, OKAY);
           axi_expect(A_WM_LO, 32'h0, OKAY);
           axi_expect(A_FLOOR, 32'h0, OKAY);
@@ -2103,7 +2113,7 @@
       // Register map after reset
       axi_expect(A_ID, ID_VALUE, OKAY);
       axi_expect(12'h003, ID_VALUE, OKAY);
-      axi_expect(A_STATUS, 32'h1, OKAY);
+      axi_expect(A_STATUS, 32'h1 | STATUS_SWEEP, OKAY);
       axi_expect(A_CONTROL, 32'h0, OKAY);
       axi_expect(A_SCRATCH, 32'h0, OKAY);
       axi_expect(A_WM_LO, 32'h0, OKAY);
@@ -2223,9 +2233,9 @@
         end
       join
       set_watermark(40'hEF_FFFF_FFFF);
-      axi_expect(A_STATUS, 32'h1, OKAY);
+      axi_expect(A_STATUS, 32'h1 | STATUS_SWEEP, OKAY);
       set_watermark(40'hF0_0000_0000);
-      axi_expect(A_STATUS, 32'h3, OKAY);
+      axi_expect(A_STATUS, 32'h3 | STATUS_SWEEP, OKAY);
       axi_expect(A_WM_HI, 32'hF0, OKAY);
       axi_expect(A_WM_LO, 32'h0, OKAY);
       check_core_registers();
@@ -2584,7 +2594,10 @@
           commit_events.push_back(cycle);
           commit_messages_total++;
         end
-        CMT_WATERMARK: model.watermark_message(cycle, c.word.ts);
+        CMT_WATERMARK: begin
+          env.watermark_host_check(c.word.ts);
+          model.watermark_message(cycle, c.word.ts);
+        end
         default: exp_cmt_rsvd++;
       endcase
     end else if (link_surely_down && send_while_down[0] && env.rnd() % 3 == 0) begin
@@ -2866,7 +2879,7 @@
       "axi":      env.test_axi();
       "starve":   env.test_starve();
       "random":   env.test_random();
-      default:    env.fail($sformatf("unknown test %s", test_name));
+      default:    env.test_sweep(test_name);
     endcase
 
     env.wait_quiet(2000);
