diff -Naur a/rtl/mvcc_axi_regs.sv b/rtl/mvcc_axi_regs.sv
--- a/rtl/mvcc_axi_regs.sv
+++ b/rtl/mvcc_axi_regs.sv
@@ -239,7 +239,7 @@
     read_data  = '0;
     case (read_addr)
       ADDR_ID:           read_data = ENGINE_ID;
-      ADDR_STATUS:       read_data = {30'd0, watermark_q >= EPOCH_LIMIT, link_up_q};
+      ADDR_STATUS:       read_data = {29'd0, 1'b1, watermark_q >= EPOCH_LIMIT, link_up_q};
       ADDR_CONTROL:      read_data = '0;
       ADDR_SCRATCH:      read_data = scratch;
       ADDR_WM_LO:        read_data = watermark_q[31:0];
diff -Naur a/rtl/mvcc_slice.sv b/rtl/mvcc_slice.sv
--- a/rtl/mvcc_slice.sv
+++ b/rtl/mvcc_slice.sv
@@ -68,6 +68,20 @@
   logic                head_valid;
   slice_req_t          head;
   logic                issue;
+  logic                sweep_issue;
+  logic                sweep_valid;
+  logic                sweep_pointer;
+  logic [BUCKET_W-1:0] sweep_bucket;
+  logic [TAG_W-1:0]    sweep_tag;
+  logic [TS_W-1:0]     sweep_limit;
+  logic                anchor_valid;
+  logic [2:0]          anchor_way;
+  logic                pointer_busy;
+  logic                pointer_done;
+  logic                anchor_found;
+  logic [2:0]          anchor_way_next;
+  logic [TAG_W-1:0]    anchor_tag_next;
+  logic                hint_load;
   logic                macro_enable;
   logic                macro_write;
   logic                macro_wipe;
@@ -96,9 +110,12 @@
     .head_lane     (head.lane),
     .head_bucket   (head.bucket),
     .rsp_credit    (rsp_credit_q),
+    .sweep_valid   (sweep_valid),
+    .sweep_bucket  (sweep_bucket),
     .write_valid   (newest_valid),
     .write_bucket  (newest_bucket),
     .issue         (issue),
+    .sweep_issue   (sweep_issue),
     .ready         (ready),
     .macro_enable  (macro_enable),
     .macro_write   (macro_write),
@@ -106,6 +123,28 @@
     .macro_address (macro_address)
   );
 
+  mvcc_slice_sweep u_reclaim_sweep (
+    .clk              (clk),
+    .rst_n            (rst_n_q),
+    .watermark        (watermark_q),
+    .sweep_issue      (sweep_issue),
+    .pointer_busy     (pointer_busy),
+    .sweep_valid      (sweep_valid),
+    .sweep_pointer    (sweep_pointer),
+    .sweep_bucket     (sweep_bucket),
+    .sweep_tag        (sweep_tag),
+    .sweep_limit      (sweep_limit),
+    .anchor_valid     (anchor_valid),
+    .anchor_way       (anchor_way),
+    .pointer_done     (pointer_done),
+    .anchor_found     (anchor_found),
+    .anchor_way_next  (anchor_way_next),
+    .anchor_tag_next  (anchor_tag_next),
+    .hint_load        (hint_load),
+    .hint_bucket_next (u_req.bucket),
+    .hint_tag_next    (u_req.tag)
+  );
+
   // ==========================================================================
   // Stages M, R, S and U
   // ==========================================================================
@@ -118,11 +157,26 @@
   logic       r_valid;
   logic       s_valid;
   logic       u_valid;
+  logic       m_sweep;
+  logic       r_sweep;
+  logic       s_sweep;
+  logic       u_sweep;
+  logic       m_pointer;
+  logic       r_pointer;
+  logic       s_pointer;
+  logic       u_pointer;
   logic       newest_load;
   logic       older_load;
 
+  // Sweep word in place of the queue head
   always_ff @(posedge clk) begin
     m_req <= head;
+    if (sweep_issue) begin
+      m_req.op     <= OP_RESERVED;
+      m_req.bucket <= sweep_bucket;
+      m_req.tag    <= sweep_tag;
+      m_req.ts     <= sweep_limit;
+    end
     r_req <= m_req;
     s_req <= r_req;
     u_req <= s_req;
@@ -134,14 +188,34 @@
       r_valid <= 1'b0;
       s_valid <= 1'b0;
       u_valid <= 1'b0;
+      m_sweep   <= 1'b0;
+      r_sweep   <= 1'b0;
+      s_sweep   <= 1'b0;
+      u_sweep   <= 1'b0;
+      m_pointer <= 1'b0;
+      r_pointer <= 1'b0;
+      s_pointer <= 1'b0;
+      u_pointer <= 1'b0;
     end else begin
-      m_valid <= issue;
+      m_valid <= issue || sweep_issue;
       r_valid <= m_valid;
       s_valid <= r_valid;
       u_valid <= s_valid;
+      m_sweep   <= sweep_issue;
+      r_sweep   <= m_sweep;
+      s_sweep   <= r_sweep;
+      u_sweep   <= s_sweep;
+      m_pointer <= sweep_issue && sweep_pointer;
+      r_pointer <= m_pointer;
+      s_pointer <= r_pointer;
+      u_pointer <= s_pointer;
     end
   end
 
+  // One pointer slot in flight, so the anchor is stable from its I to its U
+  assign pointer_busy = m_pointer || r_pointer || s_pointer || u_pointer;
+  assign pointer_done = u_pointer;
+
   // New-row history, shifted once per slot
   assign newest_load = issue_phase_q && u_valid;
   assign older_load  = issue_phase_q && newest_valid;
@@ -181,6 +255,9 @@
   logic [WAYS-1:0][PTR_W-1:0]  visible_ptr;
   logic [WAYS-1:0][TS_W-1:0]   visible_wts;
   logic [WAYS-1:0][TS_W-1:0]   visible_rts;
+  logic [WAYS-1:0]             rts_pick;
+  logic [WAYS-1:0]             anchor_pick;
+  logic [WAYS-1:0][TAG_W-1:0]  anchor_tag;
 
   for (genvar w = 0; w < WAYS; w++) begin : g_way
     way_t read_way;
@@ -228,6 +305,8 @@
       .writer_equal        (writer_equal[w]),
       .wts                 (wts[w]),
       .visible             (visible[w]),
+      .rts_pick            (rts_pick[w]),
+      .anchor_pick         (anchor_pick[w]),
       .install             (install[w]),
       .replace             (replace[w]),
       .bump                (bump[w]),
@@ -240,6 +319,7 @@
       .visible_ptr         (visible_ptr[w]),
       .visible_wts         (visible_wts[w]),
       .visible_rts         (visible_rts[w]),
+      .anchor_tag          (anchor_tag[w]),
       .newest_load         (newest_load),
       .older_load          (older_load),
       .wipe                (macro_wipe),
@@ -261,6 +341,8 @@
   logic [WAYS-1:0] rts_above_u;
   logic [WAYS-1:0] writer_equal_u;
   logic            superseded;
+  logic [WAYS-1:0] candidate_u;
+  logic [WAYS-1:0] freed_newest;
   slice_rsp_t      rsp_word;
 
   mvcc_version_select u_select (
@@ -273,6 +355,8 @@
     .rts_above           (rts_above),
     .writer_equal        (writer_equal),
     .wts                 (wts),
+    .probe               (!anchor_valid),
+    .anchor_way          (anchor_way),
     .visible_q           (visible),
     .free_lowest_q       (free_lowest),
     .free_any_q          (free_any),
@@ -283,7 +367,10 @@
     .below_q             (below_u),
     .rts_above_q         (rts_above_u),
     .writer_equal_q      (writer_equal_u),
-    .superseded_q        (superseded)
+    .superseded_q        (superseded),
+    .candidate_q         (candidate_u),
+    .freed_newest        (freed_newest),
+    .anchor_pick         (anchor_pick)
   );
 
   mvcc_slice_update u_update (
@@ -291,6 +378,8 @@
     .rst_n               (rst_n_q),
     .select_ts           (s_req.ts),
     .update_valid        (u_valid),
+    .update_sweep        (u_sweep),
+    .update_probe        (u_pointer && !anchor_valid),
     .update_lane         (u_req.lane),
     .update_rtag         (u_req.rtag),
     .update_op           (u_req.op),
@@ -307,6 +396,8 @@
     .rts_above           (rts_above_u),
     .writer_equal        (writer_equal_u),
     .superseded          (superseded),
+    .candidate           (candidate_u),
+    .freed_newest        (freed_newest),
     .visible_writer      (visible_writer),
     .visible_ptr         (visible_ptr),
     .visible_wts         (visible_wts),
@@ -315,6 +406,8 @@
     .replace             (replace),
     .bump                (bump),
     .free                (free),
+    .rts_pick            (rts_pick),
+    .hint_load           (hint_load),
     .rsp_valid           (rsp_valid),
     .rsp_data            (rsp_word),
     .floor               (floor)
@@ -322,6 +415,18 @@
 
   assign rsp_data = rsp_word;
 
+  // Next anchor of a pointer slot, gathered in U
+  always_comb begin
+    anchor_tag_next = '0;
+    anchor_way_next = '0;
+    for (int w = 0; w < WAYS; w++) begin
+      anchor_tag_next = anchor_tag_next | anchor_tag[w];
+      anchor_way_next = anchor_way_next | (anchor_pick[w] ? 3'(w) : 3'd0);
+    end
+  end
+
+  assign anchor_found = anchor_pick != '0;
+
   // ==========================================================================
   // Assertions
   // ==========================================================================
diff -Naur a/rtl/mvcc_slice_issue.sv b/rtl/mvcc_slice_issue.sv
--- a/rtl/mvcc_slice_issue.sv
+++ b/rtl/mvcc_slice_issue.sv
@@ -13,9 +13,12 @@
   input  logic                head_lane,
   input  logic [BUCKET_W-1:0] head_bucket,
   input  logic [1:0]          rsp_credit,
+  input  logic                sweep_valid,
+  input  logic [BUCKET_W-1:0] sweep_bucket,
   input  logic                write_valid,
   input  logic [BUCKET_W-1:0] write_bucket,
   output logic                issue,
+  output logic                sweep_issue,
   output logic                ready,
   output logic                macro_enable,
   output logic                macro_write,
@@ -31,8 +34,9 @@
   logic                clear_busy;
   logic [BUCKET_W-1:0] clear_bucket;
 
-  // Slot arbitration
-  assign issue = issue_phase && !issue_hold && ready && head_valid && credit_held[head_lane];
+  // Slot arbitration, a sweep slot only where no request issues
+  assign issue       = issue_phase && !issue_hold && ready && head_valid && credit_held[head_lane];
+  assign sweep_issue = issue_phase && ready && !issue && sweep_valid;
 
   // Response credits per lane
   for (genvar lane = 0; lane < 2; lane++) begin : g_lane
@@ -69,7 +73,7 @@
       macro_write  <= 1'b1;
       macro_wipe   <= 1'b1;
     end else if (issue_phase) begin
-      macro_enable <= issue;
+      macro_enable <= issue || sweep_issue;
       macro_write  <= 1'b0;
       macro_wipe   <= 1'b0;
     end else begin
@@ -83,6 +87,8 @@
   always_ff @(posedge clk) begin
     if (clear_busy) begin
       macro_address <= clear_bucket;
+    end else if (sweep_issue) begin
+      macro_address <= sweep_bucket;
     end else if (issue_phase) begin
       macro_address <= head_bucket;
     end else begin
@@ -115,4 +121,7 @@
   end
 `endif
 
+  sweep_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
+    sweep_issue |-> !issue && ready);
+
 endmodule
diff -Naur a/rtl/mvcc_slice_sweep.sv b/rtl/mvcc_slice_sweep.sv
--- a/rtl/mvcc_slice_sweep.sv
+++ b/rtl/mvcc_slice_sweep.sv
@@ -0,0 +1,180 @@
+// ----------------------------------------------------------------------------
+// mvcc_slice_sweep.sv  Reclaim sweep: limit, rounds, pointer, anchor, hint
+// ----------------------------------------------------------------------------
+
+module mvcc_slice_sweep
+  import mvcc_pkg::*;
+(
+  input  logic                clk,
+  input  logic                rst_n,
+  input  logic [TS_W-1:0]     watermark,
+
+  // Slot choice
+  input  logic                sweep_issue,
+  input  logic                pointer_busy,
+  output logic                sweep_valid,
+  output logic                sweep_pointer,
+  output logic [BUCKET_W-1:0] sweep_bucket,
+  output logic [TAG_W-1:0]    sweep_tag,
+  output logic [TS_W-1:0]     sweep_limit,
+
+  // Anchor of the pointer slot in S and U
+  output logic                anchor_valid,
+  output logic [2:0]          anchor_way,
+  input  logic                pointer_done,
+  input  logic                anchor_found,
+  input  logic [2:0]          anchor_way_next,
+  input  logic [TAG_W-1:0]    anchor_tag_next,
+
+  // Hint from a request's U stage
+  input  logic                hint_load,
+  input  logic [BUCKET_W-1:0] hint_bucket_next,
+  input  logic [TAG_W-1:0]    hint_tag_next
+);
+
+  logic [TS_W-1:0]     limit_next;
+  logic [TS_W-1:0]     limit_q;
+  logic                limit_change;
+  logic                enable;
+  logic                round_flag;
+  logic                round_active;
+  logic                round_start;
+  logic                wrap;
+  logic [BUCKET_W-1:0] pointer;
+  logic [TAG_W-1:0]    anchor_tag;
+  logic                hint_valid;
+  logic [BUCKET_W-1:0] hint_bucket;
+  logic [TAG_W-1:0]    hint_tag;
+  logic [1:0]          turns;
+  logic                pointer_ready;
+  logic                pointer_first;
+  logic                pointer_issue;
+  logic                hint_issue;
+
+  // Limit L = W - 1, one cycle behind W
+  assign limit_next   = watermark - TS_W'(1);
+  assign limit_change = limit_next != limit_q;
+  assign enable       = watermark != '0;
+
+  always_ff @(posedge clk) begin
+    limit_q <= limit_next;
+  end
+
+  // Rounds, from bucket 0 only and only after a change of L
+  assign wrap        = pointer_done && !anchor_found && pointer == 8'hFF;
+  assign round_start = round_flag && (!round_active || wrap);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      round_flag   <= 1'b0;
+      round_active <= 1'b0;
+    end else begin
+      round_flag   <= (limit_change && enable) || (round_flag && !round_start);
+      round_active <= round_start || (round_active && !wrap);
+    end
+  end
+
+  // Bucket pointer and anchor, moved by the pointer slot's U stage
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pointer      <= '0;
+      anchor_valid <= 1'b0;
+    end else if (pointer_done) begin
+      anchor_valid <= anchor_found;
+      if (!anchor_found) begin
+        pointer <= pointer + 8'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (pointer_done) begin
+      anchor_way <= anchor_way_next;
+      anchor_tag <= anchor_tag_next;
+    end
+  end
+
+  // Hint register, one pending at a time
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hint_valid <= 1'b0;
+    end else if (hint_issue) begin
+      hint_valid <= 1'b0;
+    end else if (hint_load) begin
+      hint_valid <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (hint_load && !hint_valid) begin
+      hint_bucket <= hint_bucket_next;
+      hint_tag    <= hint_tag_next;
+    end
+  end
+
+  // Turn count: every fourth sweep slot goes to the pointer when it waits
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      turns <= '0;
+    end else if (pointer_issue) begin
+      turns <= '0;
+    end else if (hint_issue && turns != 2'd3) begin
+      turns <= turns + 2'd1;
+    end
+  end
+
+  // Sweep word for the M stage
+  assign pointer_ready = enable && round_active && !pointer_busy;
+  assign pointer_first = pointer_ready && (turns == 2'd3 || !hint_valid);
+  assign pointer_issue = sweep_issue && pointer_first;
+  assign hint_issue    = sweep_issue && !pointer_first;
+
+  assign sweep_valid   = pointer_ready || (enable && hint_valid);
+  assign sweep_pointer = pointer_first;
+  assign sweep_bucket  = pointer_first ? pointer : hint_bucket;
+  assign sweep_tag     = pointer_first ? anchor_tag : hint_tag;
+  assign sweep_limit   = limit_q;
+
+  // ==========================================================================
+  // Assertions
+  // ==========================================================================
+
+  no_wait_issue: assert property (@(posedge clk) disable iff (!rst_n)
+    pointer_issue |-> round_active && enable && !pointer_busy);
+
+`ifndef SYNTHESIS
+  // Judged from a reset until W falls. The slice runs on its start state
+  // until its reset arrives through the top's pipeline, and W reaches 0 at
+  // a core reset two cycles before the slice's reset does, with a round
+  // that may still begin in between.
+  logic            armed = 1'b0;
+  logic [TS_W-1:0] watermark_last;
+
+  always_ff @(posedge clk) begin
+    watermark_last <= watermark;
+    armed          <= !rst_n || (armed && watermark >= watermark_last);
+  end
+
+  // L follows W one cycle later
+  limit_follows: assert property (@(posedge clk) disable iff (!rst_n)
+    armed |=> limit_q == $past(watermark) - TS_W'(1));
+
+  // Gate on W: a sweep slot only while W is above 0 and L not all ones
+  sweep_gate: assert property (@(posedge clk) disable iff (!rst_n)
+    armed && sweep_issue |-> watermark != '0 && limit_q != '1);
+
+  // The round flag rises only where L is about to change and W is above 0
+  round_flag_set: assert property (@(posedge clk) disable iff (!rst_n)
+    armed && $past(armed) && $rose(round_flag)
+    |-> $past(watermark) != '0 && $past(limit_q) != $past(watermark) - TS_W'(1));
+
+  // First watermark: no flag or round while L is all ones, and no sweep
+  // slot before the second cycle after W reaches the slice
+  round_limit: assert property (@(posedge clk) disable iff (!rst_n)
+    armed && (round_flag || round_active) |-> limit_q != '1);
+
+  first_slot_wait: assert property (@(posedge clk) disable iff (!rst_n)
+    armed && $past(armed, 2) && sweep_issue |-> $past(watermark, 1) != '0 && $past(watermark, 2) != '0);
+`endif
+
+endmodule
diff -Naur a/rtl/mvcc_slice_update.sv b/rtl/mvcc_slice_update.sv
--- a/rtl/mvcc_slice_update.sv
+++ b/rtl/mvcc_slice_update.sv
@@ -13,6 +13,8 @@
 
   // U stage
   input  logic                        update_valid,
+  input  logic                        update_sweep,
+  input  logic                        update_probe,
   input  logic                        update_lane,
   input  logic [RTAG_W-1:0]           update_rtag,
   input  logic [1:0]                  update_op,
@@ -29,6 +31,8 @@
   input  logic [WAYS-1:0]             rts_above,
   input  logic [WAYS-1:0]             writer_equal,
   input  logic                        superseded,
+  input  logic [WAYS-1:0]             candidate,
+  input  logic [WAYS-1:0]             freed_newest,
   input  logic [WAYS-1:0][SLOT_W-1:0] visible_writer,
   input  logic [WAYS-1:0][PTR_W-1:0]  visible_ptr,
   input  logic [WAYS-1:0][TS_W-1:0]   visible_wts,
@@ -37,6 +41,8 @@
   output logic [WAYS-1:0]             replace,
   output logic [WAYS-1:0]             bump,
   output logic [WAYS-1:0]             free,
+  output logic [WAYS-1:0]             rts_pick,
+  output logic                        hint_load,
 
   // Response and floor
   output logic                        rsp_valid,
@@ -65,6 +71,10 @@
   logic [TS_W-1:0]      rts;
   logic [3:0]           occupancy;
   logic [3:0]           versions;
+  logic                 sweep_free;
+  logic                 older;
+  logic                 sweep_raise_q;
+  logic [WAYS-1:0]      freed_newest_q;
 
   // Floor against the S stage timestamp
   always_ff @(posedge clk) begin
@@ -100,7 +110,18 @@
   assign install = installed ? free_lowest : '0;
   assign replace = replaced ? visible : '0;
   assign bump    = is_read ? visible & ~rts_above : '0;
-  assign free    = freed ? visible : '0;
+
+  // A sweep slot frees every candidate but the newest, a probe nothing
+  assign sweep_free = update_sweep && !update_probe;
+  assign free       = freed ? visible : sweep_free ? candidate & ~visible : '0;
+
+  // rts of V in U, and of the newest freed way in the cycle after a sweep
+  // slot's U, while the S row register still holds that slot's row
+  assign rts_pick = sweep_raise_q ? freed_newest_q : visible;
+
+  // Hint: V below W with an older candidate behind it
+  assign older     = (candidate & ~visible) != '0;
+  assign hint_load = update_valid && !update_sweep && below && older;
 
   // Outcome
   always_comb begin
@@ -158,23 +179,36 @@
     end
   end
 
-  // Eviction floor
+  // Eviction floor. The sweep's raise comes a cycle after its U stage, so
+  // a read miss in the next U compares with F again and keeps the larger.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sweep_raise_q <= 1'b0;
+    end else begin
+      sweep_raise_q <= update_valid && sweep_free;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    freed_newest_q <= freed_newest;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       floor <= '0;
-    end else if (update_valid && is_read && !found && !floor_above_q) begin
+    end else if (update_valid && is_read && !found && update_ts > floor) begin
       floor <= update_ts;
-    end else if (update_valid && freed && rts > floor) begin
+    end else if (((update_valid && freed) || sweep_raise_q) && rts > floor) begin
       floor <= rts;
     end
   end
 
-  // Response register
+  // Response register, none for a sweep slot
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rsp_valid <= 1'b0;
     end else begin
-      rsp_valid <= update_valid;
+      rsp_valid <= update_valid && !update_sweep;
     end
   end
 
@@ -191,4 +225,38 @@
     rsp_data.versions  <= versions > 4'd3 ? 2'd3 : versions[1:0];
   end
 
+  // ==========================================================================
+  // Assertions
+  // ==========================================================================
+
+`ifndef SYNTHESIS
+  // Judged only once a reset has been seen, because the slice runs on its
+  // start state until its reset arrives through the top's pipeline
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_seen <= reset_seen || !rst_n;
+  end
+
+  function automatic logic [TS_W-1:0] larger(input logic [TS_W-1:0] a, input logic [TS_W-1:0] b);
+    return a > b ? a : b;
+  endfunction
+
+  // Raise by a sweep slot in the cycle after its U stage
+  sweep_floor_raise: assert property (@(posedge clk) disable iff (!rst_n)
+    reset_seen && sweep_raise_q |=> floor == larger($past(floor), $past(rts)));
+
+  // DR-9: a read miss in the U stage right after the raise leaves F at the
+  // largest of F before the raise, the raise and its own ts
+  sweep_floor_read_miss: assert property (@(posedge clk) disable iff (!rst_n)
+    reset_seen && $past(sweep_raise_q) && update_valid && is_read && !found
+    |=> floor == larger(larger($past(floor, 2), $past(rts, 2)), $past(update_ts)));
+
+  // DR-9: a write without a visible version in that U stage is late by the
+  // F of its S stage, which the raise has not reached, and leaves F alone
+  sweep_floor_write: assert property (@(posedge clk) disable iff (!rst_n)
+    reset_seen && $past(sweep_raise_q) && update_valid && is_write && !found
+    |=> $past(late) == ($past(floor, 2) > $past(update_ts)) && floor == $past(floor));
+`endif
+
 endmodule
diff -Naur a/rtl/mvcc_version_select.sv b/rtl/mvcc_version_select.sv
--- a/rtl/mvcc_version_select.sv
+++ b/rtl/mvcc_version_select.sv
@@ -14,6 +14,8 @@
   input  logic [WAYS-1:0]           rts_above,
   input  logic [WAYS-1:0]           writer_equal,
   input  logic [WAYS-1:0][TS_W-1:0] wts,
+  input  logic                      probe,
+  input  logic [2:0]                anchor_way,
   output logic [WAYS-1:0]           visible_q,
   output logic [WAYS-1:0]           free_lowest_q,
   output logic                      free_any_q,
@@ -24,7 +26,10 @@
   output logic [WAYS-1:0]           below_q,
   output logic [WAYS-1:0]           rts_above_q,
   output logic [WAYS-1:0]           writer_equal_q,
-  output logic                      superseded_q
+  output logic                      superseded_q,
+  output logic [WAYS-1:0]           candidate_q,
+  output logic [WAYS-1:0]           freed_newest,
+  output logic [WAYS-1:0]           anchor_pick
 );
 
   logic [WAYS-1:0]           candidate;
@@ -34,6 +39,10 @@
   logic [WAYS-1:0]           free_lowest;
   logic [3:0]                occupancy;
   logic [3:0]                versions;
+  logic [WAYS-1:0]           anchor_next;
+  logic [WAYS-1:0]           anchor_next_q;
+  logic [WAYS-1:0][WAYS-1:0] outranked_q;
+  logic [WAYS-1:0]           freed;
 
   assign candidate = key_match & wts_not_above;
   assign free      = ~way_valid;
@@ -43,11 +52,20 @@
     for (genvar j = 0; j < WAYS; j++) begin : g_column
       if (i < j) begin : g_lower
         logic not_below;
+        logic not_below_q;
         assign not_below          = wts[i] >= wts[j];
         assign outranked_by[j][i] = not_below;
         assign outranked_by[i][j] = !not_below;
+
+        always_ff @(posedge clk) begin
+          not_below_q <= not_below;
+        end
+
+        assign outranked_q[j][i] = not_below_q;
+        assign outranked_q[i][j] = !not_below_q;
       end else if (i == j) begin : g_self
         assign outranked_by[i][i] = 1'b0;
+        assign outranked_q[i][i]  = 1'b0;
       end
     end
   end
@@ -58,6 +76,18 @@
 
     assign visible[w]     = candidate[w] && (candidate & outranked_by[w]) == '0;
     assign free_lowest[w] = free[w] && (free & LOWER) == '0;
+    assign anchor_next[w] = way_valid[w] && wts_not_above[w] && (probe || (!key_match[w] && w > anchor_way));
+  end
+
+  // Picks of a sweep slot in U, from registered compares: the next anchor,
+  // the lowest way in reach, and the newest way that it frees
+  assign freed = candidate_q & ~visible_q;
+
+  for (genvar w = 0; w < WAYS; w++) begin : g_sweep_pick
+    localparam logic [WAYS-1:0] LOWER = WAYS'((1 << w) - 1);
+
+    assign anchor_pick[w]  = anchor_next_q[w] && (anchor_next_q & LOWER) == '0;
+    assign freed_newest[w] = freed[w] && (freed & outranked_q[w]) == '0;
   end
 
   // Counts before the operation
@@ -83,6 +113,8 @@
     rts_above_q    <= rts_above;
     writer_equal_q <= writer_equal;
     superseded_q   <= (key_match & ~wts_not_above & wts_below_watermark) != '0;
+    candidate_q    <= candidate;
+    anchor_next_q  <= anchor_next;
   end
 
 endmodule
diff -Naur a/rtl/mvcc_way_bank.sv b/rtl/mvcc_way_bank.sv
--- a/rtl/mvcc_way_bank.sv
+++ b/rtl/mvcc_way_bank.sv
@@ -34,6 +34,8 @@
 
   // U stage
   input  logic                visible,
+  input  logic                rts_pick,
+  input  logic                anchor_pick,
   input  logic                install,
   input  logic                replace,
   input  logic                bump,
@@ -46,6 +48,7 @@
   output logic [PTR_W-1:0]    visible_ptr,
   output logic [TS_W-1:0]     visible_wts,
   output logic [TS_W-1:0]     visible_rts,
+  output logic [TAG_W-1:0]    anchor_tag,
 
   // New-row history and write-back
   input  logic                newest_load,
@@ -116,11 +119,14 @@
     forwarded_q <= forwarded;
   end
 
-  // Visible version fields
+  // Visible version fields, rts also of the way a sweep slot frees
   assign visible_writer = visible ? forwarded_q.writer : '0;
   assign visible_ptr    = visible ? forwarded_q.ptr    : '0;
   assign visible_wts    = visible ? forwarded_q.wts    : '0;
-  assign visible_rts    = visible ? forwarded_q.rts    : '0;
+  assign visible_rts    = rts_pick ? forwarded_q.rts   : '0;
+
+  // Next anchor of a pointer slot
+  assign anchor_tag = anchor_pick ? forwarded_q.tag : '0;
 
   // New row
   always_comb begin
