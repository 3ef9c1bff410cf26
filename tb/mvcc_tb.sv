// ----------------------------------------------------------------------------
// mvcc_tb.sv  Self-checking top-level testbench of mvcc_engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package mvcc_tb_pkg;

  import mvcc_pkg::*;
  import mvcc_ref_model_pkg::*;

  localparam int KIND_CHECKED = 0;
  localparam int KIND_PAIR    = 1;
  localparam int KIND_DOWN    = 2;

  class host_txn;
    int                lane;
    logic [SLOT_W-1:0] slot;
    logic [TS_W-1:0]   ts;
    int                ops_left;
    int                outstanding;
    bit                doomed;
    bit                finishing;
    logic [63:0]       written [$];
  endclass

  class bench_op;
    req_word_t         word;
    logic [63:0]       key;
    int                lane;
    int                kind;
    longint            not_before;
    int                expect_outcome = -1;
    int                expect_state = -1;
    int                gap;
    host_txn           owner;
    logic [1:0]        slice;
    logic [7:0]        bucket;
    longint            q;
    longint            s;
    bit                answered;
    rsp_word_t         rsp;
  endclass

  class axi_cmd;
    logic [11:0]       addr;
    logic [31:0]       data;
    logic [3:0]        strb;
    int                order_kind;
    int                lag;
    logic [1:0]        resp;
    bit                done;
    realtime           queued;
  endclass

  class cmt_item;
    cmt_word_t         word;
    longint            not_before;
  endclass

endpackage

module mvcc_tb;

  import mvcc_pkg::*;
  import mvcc_ref_model_pkg::*;
  import mvcc_tb_pkg::*;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real  period_ns;
  real  high_ns;
  real  low_ns;
  real  quarter_ns;
  logic clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              rst_core_n;
  logic              rst_axi_n;
  logic              rst_core_cmd;
  logic              rst_axi_cmd;
  logic              req_valid [2];
  logic [REQ_W-1:0]  req_data [2];
  wire               req0_credit;
  wire               req1_credit;
  wire               req_link_up;
  logic              cmt_valid;
  logic [CMT_W-1:0]  cmt_data;
  wire               cmt_credit;
  wire               cmt_link_up;
  wire               rsp0_valid;
  wire               rsp1_valid;
  wire [RSP_W-1:0]   rsp0_data;
  wire [RSP_W-1:0]   rsp1_data;
  logic              axi_awvalid;
  wire               axi_awready;
  logic [11:0]       axi_awaddr;
  logic              axi_wvalid;
  wire               axi_wready;
  logic [31:0]       axi_wdata;
  logic [3:0]        axi_wstrb;
  wire               axi_bvalid;
  logic              axi_bready;
  wire [1:0]         axi_bresp;
  logic              axi_arvalid;
  wire               axi_arready;
  logic [11:0]       axi_araddr;
  wire               axi_rvalid;
  logic              axi_rready;
  wire [31:0]        axi_rdata;
  wire [1:0]         axi_rresp;
  wire               clk_axi;
  logic              scan_en;
  logic              scan_mode;
  logic [19:0]       scan_in;
  wire [19:0]        scan_out;

  mvcc_engine dut (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .req0_valid  (req_valid[0]),
    .req0_data   (req_data[0]),
    .req0_credit (req0_credit),
    .req1_valid  (req_valid[1]),
    .req1_data   (req_data[1]),
    .req1_credit (req1_credit),
    .req_link_up (req_link_up),
    .cmt_valid   (cmt_valid),
    .cmt_data    (cmt_data),
    .cmt_credit  (cmt_credit),
    .cmt_link_up (cmt_link_up),
    .rsp0_valid  (rsp0_valid),
    .rsp0_data   (rsp0_data),
    .rsp1_valid  (rsp1_valid),
    .rsp1_data   (rsp1_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .clk_axi     (clk_axi),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string           test_name;
  int              seed;
  longint          cycle;
  longint          watchdog_cycles;
  int              errors;
  bit              checks_on;
  bit              axi_checks_on;

  typedef class bench_code;
  bench_code       env;
  mvcc_ref_model   model;
  lane_merge       merge [SLICES];
  logic [63:0]     hash_inverse;

  // Random numbers from the run's own generator, so runs repeat exactly
  logic [63:0] prng_state;

  // ==========================================================================
  // Outputs sampled in the middle of each cycle
  // ==========================================================================

  logic              s_req_credit [2];
  logic              s_req_link_up;
  logic              s_cmt_credit;
  logic              s_rsp_valid [2];
  logic [RSP_W-1:0]  s_rsp_data [2];
  logic              s_awready;
  logic              s_wready;
  logic              s_bvalid;
  logic [1:0]        s_bresp;
  logic              s_arready;
  logic              s_rvalid;
  logic [31:0]       s_rdata;
  logic [1:0]        s_rresp;
  int                core_reset_edges;
  int                axi_reset_edges;
  int                both_reset_edges;
  int                since_either_release;
  int                core_reset_tail;
  int                axi_reset_tail;

  // ==========================================================================
  // clk_axi monitor state
  // ==========================================================================

  realtime last_axi_rise;
  int      axi_rises_total;
  bit      axi_period_strict;
  bit      axi_high_this_cycle;
  bit      axi_high_last_cycle;

  // ==========================================================================
  // Host state
  // ==========================================================================

  bench_op           lane_queue [2][$];
  bench_op           priority_queue [2][$];
  cmt_item           cmt_queue [$];
  bench_op           pending [2][int];
  bench_op           down_sent [2][int];
  longint            last_send [2];
  longint            first_send_after_link [2];
  bit                in_core_reset;
  longint            core_release_cycle;
  bit                link_surely_down;
  int                order [2][SLICES][$];
  int                bucket_users [2][SLICES*BUCKETS];
  int                credits [2];
  int                cmt_credits;
  int                next_tag [2];
  bit                lane_enable [2];
  bit                cmt_enable;
  bit                send_while_down [2];
  bench_op           pair_answer [2];
  longint            cmt_waiting [$];
  int                cmt_credit_limit;
  int                cmt_credit_worst;

  // Link-up and initial credits
  longint            link_rise_cycle;
  int                link_rises;
  int                initial_pulses [3];
  bit                link_prev;

  // Expected counters, since the last core reset or clear
  longint            exp_rsp;
  longint            exp_abort;
  longint            exp_cmt_rsvd;
  longint            exp_req_rsvd;
  longint            commit_events [$];
  longint            counters_cleared_cycle;

  // Statistics
  longint            responses_total;
  longint            cmt_messages_total;
  longint            commit_messages_total;
  int                latency_max;
  longint            last_response [2];
  int                outcome_seen [16];

  // ==========================================================================
  // Transactions and load generator
  // ==========================================================================

  host_txn           txns [2][$];
  int                free_slots [$];
  logic [TS_W-1:0]   ts_counter;
  logic [TS_W-1:0]   w_sent;
  logic [63:0]       pool [2][$];
  bit                lane_side [2];

  typedef struct {
    int              lane;
    logic [63:0]     key;
    logic [TS_W-1:0] ts;
  } gc_entry_t;
  gc_entry_t         gc_list [$];

  bit                gen_on;
  int                gen_read_pct;
  int                gen_reclaim_pct;
  int                gen_reserved_pct;
  int                gen_idle_pct;
  int                gen_ops_min;
  int                gen_ops_max;
  int                gen_abort_pct;
  int                gen_max_active;
  int                gen_wm_interval;
  int                gen_cmt_reserved_pct;
  int                gen_low_wm_pct;
  bit                gen_gc;
  longint            gen_next_wm;

  // ==========================================================================
  // AXI4-Lite addresses and master state
  // ==========================================================================

  localparam logic [11:0] A_ID       = 12'h000;
  localparam logic [11:0] A_STATUS   = 12'h004;
  localparam logic [11:0] A_CONTROL  = 12'h008;
  localparam logic [11:0] A_SCRATCH  = 12'h00C;
  localparam logic [11:0] A_WM_LO    = 12'h010;
  localparam logic [11:0] A_WM_HI    = 12'h014;
  localparam logic [11:0] A_FLOOR    = 12'h020;
  localparam logic [11:0] A_CNT_RSP  = 12'h040;
  localparam logic [11:0] A_CNT_ABRT = 12'h044;
  localparam logic [11:0] A_CNT_CMT  = 12'h048;
  localparam logic [11:0] A_CNT_CRSV = 12'h04C;
  localparam logic [11:0] A_CNT_RRSV = 12'h050;
  localparam logic [31:0] ID_VALUE   = 32'h4D56_4343;
  localparam logic [1:0]  OKAY       = 2'b00;
  localparam logic [1:0]  SLVERR     = 2'b10;

  int     axi_bready_delay;
  int     axi_rready_delay;
  bit     axi_abandon;

  axi_cmd axi_write_queue [$];
  axi_cmd axi_read_queue [$];
  int     axi_release_checks;

  localparam int RESET_MIN = 16;

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  class bench_code;

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= 12) begin
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    function int unsigned rnd();
      prng_state ^= prng_state << 13;
      prng_state ^= prng_state >> 7;
      prng_state ^= prng_state << 17;
      return prng_state[31:0];
    endfunction

    function int rnd_range(int low, int high);
      return low + int'(rnd() % (high - low + 1));
    endfunction

    function logic [63:0] rnd64();
      logic [31:0] high;
      high = rnd();
      return {high, rnd()};
    endfunction

    function void gen_defaults();
      gen_read_pct = 60;
      gen_reclaim_pct = 0;
      gen_reserved_pct = 0;
      gen_idle_pct = 0;
      gen_ops_min = 4;
      gen_ops_max = 12;
      gen_abort_pct = 5;
      gen_max_active = 12;
      gen_wm_interval = 64;
      gen_cmt_reserved_pct = 0;
      gen_low_wm_pct = 0;
      gen_gc = 1;
    endfunction

    function void reset_slots();
      int order_list[$];
      int j;
      int t;
      free_slots.delete();
      for (int i = 0; i < 1024; i++) order_list.push_back(i);
      for (int i = 1023; i > 0; i--) begin
        j = int'(rnd() % (i + 1));
        t = order_list[i];
        order_list[i] = order_list[j];
        order_list[j] = t;
      end
      foreach (order_list[i]) free_slots.push_back(order_list[i]);
    endfunction

    // Keys of a lane lie in the half of every slice that lane_side selects
    function logic [63:0] key_at(int slice, int bucket, logic [53:0] tag);
      return key_for(hash_inverse, 2'(slice), 8'(bucket), tag);
    endfunction

    function logic [53:0] rnd_tag();
      logic [53:0] t;
      t = 54'(rnd64());
      if (t == '0) t = 54'd1;
      return t;
    endfunction

    // Simulators evaluate the arguments of a call in different orders, so
    // every draw goes to a local first. The order is that of the recorded
    // runs: the last argument is drawn first.
    function logic [63:0] rnd_key(int lane);
      logic [53:0] tag;
      logic [6:0]  bucket;
      tag = rnd_tag();
      bucket = 7'(rnd());
      return key_at(rnd_range(0, 3), {lane_side[lane], bucket}, tag);
    endfunction

    function void build_uniform_pool(int lane, int count);
      pool[lane].delete();
      for (int i = 0; i < count; i++)
        pool[lane].push_back(rnd_key(lane));
    endfunction

    function void build_hot_pool(int lane, int buckets_per_slice, int keys_per_bucket,
                                           int cold);
      logic [7:0] b;
      pool[lane].delete();
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < buckets_per_slice; k++) begin
          b = {lane_side[lane], 7'(rnd())};
          for (int n = 0; n < keys_per_bucket; n++) pool[lane].push_back(key_at(s, b, rnd_tag()));
        end
      for (int i = 0; i < cold; i++)
        pool[lane].push_back(rnd_key(lane));
    endfunction

    function logic [TS_W-1:0] new_ts();
      ts_counter += TS_W'(rnd_range(1, 3));
      return ts_counter;
    endfunction

    function bench_op make_op(int lane, logic [1:0] op, logic [63:0] key,
                                        logic [TS_W-1:0] ts, logic [SLOT_W-1:0] slot,
                                        logic [PTR_W-1:0] ptr);
      bench_op b;
      logic [63:0] h;
      b = new();
      b.word.op = op;
      b.word.tag = '0;
      b.word.ptr = ptr;
      b.word.slot = slot;
      b.word.ts = ts;
      b.word.key = key;
      b.key = key;
      b.lane = lane;
      b.kind = KIND_CHECKED;
      b.not_before = 0;
      b.gap = 0;
      h = hash_key(key);
      b.slice = h[1:0];
      b.bucket = h[9:2];
      b.answered = 0;
      return b;
    endfunction

    function logic [PTR_W-1:0] rnd_ptr();
      logic [PTR_W-1:0] p;
      p = PTR_W'(rnd64());
      if (p == '0) p = 46'd1;
      return p;
    endfunction

    function int active_count(int lane);
      return txns[lane].size();
    endfunction

    function bench_op gen_reclaim(int lane);
      logic [63:0] key;
      model_way_t versions[$];
      bench_op b;
      logic [TS_W-1:0] ts;
      logic [SLOT_W-1:0] slot;
      int pick;
      logic [43:0] ptr_high;
      key = pool[lane][rnd() % pool[lane].size()];
      model.key_versions(key, versions);
      slot = SLOT_W'(rnd());
      if (versions.size() > 0 && rnd() % 8 != 0) begin
        pick = int'(rnd() % versions.size());
        ts = versions[pick].wts;
        if (rnd() % 2 == 0) slot = versions[pick].writer;
      end else begin
        ts = ts_counter - TS_W'(rnd() % 4096);
      end
      ptr_high = 44'(rnd());
      b = make_op(lane, OP_RECLAIM, key, ts, slot, {ptr_high, 2'(rnd())});
      return b;
    endfunction

    function bench_op gen_next(int lane);
      host_txn t;
      host_txn open_list[$];
      bench_op b;
      int x;
      logic [63:0] key;
      logic [TS_W-1:0] ts;
      logic [SLOT_W-1:0] slot;
      logic [PTR_W-1:0] ptr;
      if (!gen_on) return null;
      if (gen_idle_pct > 0 && int'(rnd() % 100) < gen_idle_pct) return null;
      if (pool[lane].size() == 0) return null;
      x = int'(rnd() % 100);
      if (x < gen_reserved_pct) begin
        ptr = rnd_ptr();
        slot = SLOT_W'(rnd());
        ts = ts_counter - TS_W'(rnd() % 4096);
        b = make_op(lane, OP_RESERVED, pool[lane][rnd() % pool[lane].size()], ts, slot, ptr);
        return b;
      end
      if (x < gen_reserved_pct + gen_reclaim_pct) return gen_reclaim(lane);

      for (int i = 0; i < $size(txns[lane]); i++) if (txns[lane][i].ops_left > 0) open_list.push_back(txns[lane][i]);
      // The commit port holds the host back: no new transaction while its
      // messages queue up
      if (active_count(lane) < gen_max_active && free_slots.size() > 0 && cmt_queue.size() < 4 &&
          (open_list.size() == 0 || rnd() % 4 == 0)) begin
        t = new();
        t.lane = lane;
        t.slot = SLOT_W'(free_slots.pop_front());
        t.ts = new_ts();
        t.ops_left = rnd_range(gen_ops_min, gen_ops_max);
        t.outstanding = 0;
        t.doomed = 0;
        t.finishing = 0;
        txns[lane].push_back(t);
        open_list.push_back(t);
      end
      if (open_list.size() == 0) return null;
      t = open_list[rnd() % open_list.size()];
      ptr = rnd_ptr();
      key = pool[lane][rnd() % pool[lane].size()];
      b = make_op(lane, (int'(rnd() % 100) < gen_read_pct) ? OP_READ : OP_WRITE, key, t.ts, t.slot,
                  ptr);
      b.owner = t;
      t.ops_left--;
      t.outstanding++;
      return b;
    endfunction

    function void push_cmt(logic [1:0] op, logic [SLOT_W-1:0] slot, logic [TS_W-1:0] ts,
                                     longint not_before);
      cmt_item c;
      c = new();
      c.word.op = op;
      c.word.slot = slot;
      c.word.ts = ts;
      c.not_before = not_before;
      cmt_queue.push_back(c);
    endfunction

    function logic [TS_W-1:0] lowest_open_ts();
      logic [TS_W-1:0] low;
      low = ts_counter + 1;
      for (int l = 0; l < 2; l++) for (int i = 0; i < $size(txns[l]); i++) if (txns[l][i].ts < low) low = txns[l][i].ts;
      return low;
    endfunction

    function bit known_key(logic [63:0] list[$], logic [63:0] key);
      foreach (list[i]) if (list[i] == key) return 1;
      return 0;
    endfunction

    // Transaction ends, watermark and reclaim of superseded versions
    function void host_tick();
      host_txn t;
      bench_op b;
      logic [TS_W-1:0] low;
      logic [TS_W-1:0] message_ts;
      logic [PTR_W-1:0] ptr;
      gc_entry_t g;
      model_way_t versions[$];
      bit newest_present;

      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < txns[l].size(); i++) begin
          t = txns[l][i];
          if (t.ops_left > 0 || t.outstanding > 0) continue;
          if (!t.finishing) begin
            if (t.doomed || int'(rnd() % 100) < gen_abort_pct) begin
              push_cmt(CMT_ABORT, t.slot, t.ts, 0);
              foreach (t.written[k]) begin
                b = make_op(l, OP_RECLAIM, t.written[k], t.ts, t.slot, {44'(rnd()), RECLAIM_RETRACT});
                b.owner = t;
                priority_queue[l].push_back(b);
                t.outstanding++;
              end
              t.finishing = 1;
              if (t.outstanding > 0) continue;
            end else begin
              push_cmt(CMT_COMMIT, t.slot, t.ts, 0);
              if (gen_gc) foreach (t.written[k]) begin
                g.lane = l;
                g.key = t.written[k];
                g.ts = t.ts;
                gc_list.push_back(g);
              end
            end
          end
          free_slots.push_back(int'(t.slot));
          txns[l].delete(i);
          i--;
        end
      end

      if (gen_on && cycle >= gen_next_wm) begin
        gen_next_wm = cycle + gen_wm_interval;
        low = lowest_open_ts();
        if (gen_low_wm_pct > 0 && int'(rnd() % 100) < gen_low_wm_pct && w_sent > 0) begin
          message_ts = TS_W'(rnd() % w_sent);
          push_cmt(CMT_WATERMARK, SLOT_W'(rnd()), message_ts, 0);
        end else if (low > w_sent) begin
          w_sent = low;
          push_cmt(CMT_WATERMARK, SLOT_W'(rnd()), low, 0);
        end
        if (gen_cmt_reserved_pct > 0 && int'(rnd() % 100) < gen_cmt_reserved_pct) begin
          message_ts = TS_W'(rnd64());
          push_cmt(CMT_RESERVED, SLOT_W'(rnd()), message_ts, 0);
        end
      end

      while (gc_list.size() > 0 && gc_list[0].ts < model.watermark) begin
        g = gc_list.pop_front();
        model.key_versions(g.key, versions);
        newest_present = 0;
        foreach (versions[i]) if (versions[i].wts == g.ts) newest_present = 1;
        if (!newest_present) continue;
        foreach (versions[i]) if (versions[i].wts < g.ts) begin
          ptr = {44'(rnd()), RECLAIM_SUPERSEDE};
          b = make_op(g.lane, OP_RECLAIM, g.key, versions[i].wts, SLOT_W'(rnd()), ptr);
          priority_queue[g.lane].push_back(b);
        end
      end
    endfunction

    function void host_answer(bench_op b, logic [3:0] outcome);
      host_txn t;
      t = b.owner;
      if (t == null) return;
      t.outstanding--;
      if (b.word.op == OP_WRITE) begin
        if (outcome == OUT_WRITE_INSTALLED || outcome == OUT_WRITE_REPLACED) begin
          if (!known_key(t.written, b.key)) t.written.push_back(b.key);
        end else begin
          t.doomed = 1;
        end
      end
    endfunction

    function void host_clear();
      for (int l = 0; l < 2; l++) begin
        txns[l].delete();
        lane_queue[l].delete();
        priority_queue[l].delete();
      end
      cmt_queue.delete();
      gc_list.delete();
      reset_slots();
      w_sent = '0;
    endfunction

    // ==========================================================================
    // Scoreboard
    // ==========================================================================

    function string op_text(bench_op b);
      return $sformatf("lane %0d tag %0d op %0d key %h ts %0h slot %0d ptr %0h (slice %0d bucket %0d, sent %0d, answered %0d)",
                       b.lane, b.word.tag, b.word.op, b.word.key, b.word.ts, b.word.slot, b.word.ptr,
                       b.slice, b.bucket, b.q, b.s);
    endfunction

    function string rsp_text(rsp_word_t r);
      return $sformatf("outcome %0d ptr %0h wts %0h state %0d occupancy %0d versions %0d",
                       r.outcome, r.ptr, r.wts, r.writer_state, r.occupancy, r.versions);
    endfunction

    // floor_mode 0: either floor case (the lane merge decides), 1: the model's F
    function bit match_op(mvcc_ref_model m, bench_op b, int floor_mode,
                                    output op_result_t chosen, output int need);
      logic [TS_W-1:0] w_list[$];
      table_event_t entries[$];
      op_result_t r;
      rsp_word_t x;
      bit ok;
      bit floor_exact;
      x = b.rsp;
      floor_exact = m.floor[b.slice] > b.word.ts;
      need = 0;
      m.watermark_candidates(b.q, b.s, w_list);
      foreach (w_list[wi]) begin
        for (int fa = 0; fa < 2; fa++) begin
          if (floor_mode == 1 && fa != int'(floor_exact)) continue;
          r = m.predict(b.word, w_list[wi], fa[0]);
          if (floor_mode == 0 && fa == 1 && !r.floor_used) continue;
          if (x.tag != b.word.tag || x.outcome != r.outcome || x.occupancy != r.occupancy ||
              x.versions != r.versions)
            continue;
          if (x.ptr != (r.found ? r.visible.ptr : '0) || x.wts != (r.found ? r.visible.wts : '0))
            continue;
          ok = 0;
          if (!r.found) begin
            ok = (x.writer_state == WS_NONE);
          end else begin
            m.entry_candidates(r.visible.writer, b.s, entries);
            foreach (entries[ei])
              if (m.decode_writer_state(r, w_list[wi], entries[ei].state, entries[ei].ts) == x.writer_state)
                ok = 1;
          end
          if (!ok) continue;
          chosen = r;
          need = r.floor_used ? (fa ? 1 : 2) : 0;
          return 1;
        end
      end
      return 0;
    endfunction

    function string expected_text(mvcc_ref_model m, bench_op b);
      logic [TS_W-1:0] w_list[$];
      table_event_t entries[$];
      op_result_t r;
      string text;
      m.watermark_candidates(b.q, b.s, w_list);
      r = m.predict(b.word, w_list[0], m.floor[b.slice] > b.word.ts);
      text = $sformatf("outcome %0d ptr %0h wts %0h occupancy %0d versions %0d (W %0h, F %0h",
                       r.outcome, r.found ? r.visible.ptr : 46'h0, r.found ? r.visible.wts : 40'h0,
                       r.occupancy, r.versions, w_list[0], m.floor[b.slice]);
      if (r.found) begin
        m.entry_candidates(r.visible.writer, b.s, entries);
        text = {text, $sformatf(", writer %0d entry %0d/%0h -> state %0d", r.visible.writer,
                                entries[entries.size()-1].state, entries[entries.size()-1].ts,
                                m.decode_writer_state(r, w_list[0], entries[entries.size()-1].state,
                                                      entries[entries.size()-1].ts))};
      end
      return {text, ")"};
    endfunction

    function void check_op(bench_op b);
      op_result_t r;
      int need;
      if (!match_op(model, b, 0, r, need)) begin
        fail($sformatf("wrong response\n    request  %s\n    response %s\n    expected %s",
                       op_text(b), rsp_text(b.rsp), expected_text(model, b)));
        r = model.predict(b.word, model.watermark, model.floor[b.slice] > b.word.ts);
        need = 0;
      end
      if (b.expect_outcome >= 0 && int'(b.rsp.outcome) != b.expect_outcome)
        fail($sformatf("scenario expected outcome %0d\n    request  %s\n    response %s",
                       b.expect_outcome, op_text(b), rsp_text(b.rsp)));
      if (b.expect_state >= 0 && int'(b.rsp.writer_state) != b.expect_state)
        fail($sformatf("scenario expected writer state %0d\n    request  %s\n    response %s",
                       b.expect_state, op_text(b), rsp_text(b.rsp)));
      model.apply(b.word, r);
      if (!merge[b.slice].answered(b.lane, int'(b.word.tag), b.s, r.raises_floor, r.floor_raise,
                                   b.word.ts, need))
        fail($sformatf("slice %0d: %s, at %s", b.slice, merge[b.slice].last_failure, op_text(b)));
      host_answer(b, r.outcome);
    endfunction

    function void retire(int lane, int slice);
      bench_op b;
      while (order[lane][slice].size() > 0 && pending[lane][order[lane][slice][0]].answered) begin
        b = pending[lane][order[lane][slice][0]];
        void'(order[lane][slice].pop_front());
        pending[lane].delete(int'(b.word.tag));
        bucket_users[lane][int'(b.slice) * BUCKETS + int'(b.bucket)]--;
        check_op(b);
      end
    endfunction

    function void take_response(int lane, logic [RSP_W-1:0] data, longint s);
      rsp_word_t r;
      bench_op b;
      r = data;
      if (down_sent[lane].exists(int'(r.tag))) begin
        fail($sformatf("answered a request sent while link-up was low: %s", op_text(down_sent[lane][int'(r.tag)])));
        down_sent[lane].delete(int'(r.tag));
        return;
      end
      if (!pending[lane].exists(int'(r.tag))) begin
        fail($sformatf("lane %0d response for a request never sent or lost in a reset: tag %0d %s",
                       lane, r.tag, rsp_text(r)));
        return;
      end
      b = pending[lane][int'(r.tag)];
      if (b.answered) begin
        fail($sformatf("second response for %s", op_text(b)));
        return;
      end
      b.answered = 1;
      b.rsp = r;
      b.s = s;
      exp_rsp++;
      responses_total++;
      last_response[lane] = s;
      if (r.outcome inside {OUT_WRITE_ABORT_LATE, OUT_WRITE_ABORT_CONFLICT, OUT_WRITE_ABORT_FULL})
        exp_abort++;
      if (r.outcome == OUT_REJECTED) exp_req_rsvd++;
      outcome_seen[r.outcome]++;
      if (int'(s - b.q) > latency_max) latency_max = int'(s - b.q);
      if (b.kind == KIND_PAIR) begin
        pending[lane].delete(int'(r.tag));
        pair_answer[lane] = b;
        return;
      end
      retire(lane, int'(b.slice));
    endfunction

    // Everything in flight is lost
    function void core_reset_host();
      for (int l = 0; l < 2; l++) begin
        pending[l].delete();
        down_sent[l].delete();
        for (int s = 0; s < SLICES; s++) order[l][s].delete();
        for (int i = 0; i < $size(bucket_users[l]); i++) bucket_users[l][i] = 0;
        credits[l] = 0;
        pair_answer[l] = null;
      end
      cmt_credits = 0;
      cmt_waiting.delete();
      model.reset();
      for (int s = 0; s < SLICES; s++) merge[s].reset('0);
      exp_rsp = 0;
      exp_abort = 0;
      exp_cmt_rsvd = 0;
      exp_req_rsvd = 0;
      commit_events.delete();
      counters_cleared_cycle = cycle;
      host_clear();
    endfunction

    // ==========================================================================
    // Drivers and per-cycle checks
    // ==========================================================================

    function bench_op next_item(int lane);
      bench_op b;
      if (lane_queue[lane].size() > 0) begin
        if (lane_queue[lane][0].not_before <= cycle &&
            cycle - last_send[lane] > longint'(lane_queue[lane][0].gap))
          return lane_queue[lane].pop_front();
        return null;
      end
      if (priority_queue[lane].size() > 0) return priority_queue[lane].pop_front();
      return gen_next(lane);
    endfunction

    function void send_request(int lane, bench_op b);
      int other_users;
      b.word.tag = RTAG_W'(next_tag[lane]);
      next_tag[lane] = (next_tag[lane] + 1) % (1 << RTAG_W);
      b.q = cycle;
      if (b.kind == KIND_DOWN) begin
        down_sent[lane][int'(b.word.tag)] = b;
        return;
      end
      if (pending[lane].exists(int'(b.word.tag))) fail("bench reused a tag in flight");
      pending[lane][int'(b.word.tag)] = b;
      last_send[lane] = cycle;
      if (first_send_after_link[lane] < 0) first_send_after_link[lane] = cycle;
      if (b.kind == KIND_CHECKED) begin
        other_users = bucket_users[1 - lane][int'(b.slice) * BUCKETS + int'(b.bucket)];
        if (other_users > 0)
          fail($sformatf("bench put both lanes on slice %0d bucket %0d", b.slice, b.bucket));
        bucket_users[lane][int'(b.slice) * BUCKETS + int'(b.bucket)]++;
        order[lane][b.slice].push_back(int'(b.word.tag));
        merge[b.slice].sent(lane, cycle, int'(b.word.tag));
      end
    endfunction

    // order 0: address and data together, 1: address first, 2: data first
    task axi_write(input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, input int order_kind, input int lag,
                             output logic [1:0] resp);
      axi_cmd c;
      c = new();
      c.addr = addr;
      c.data = data;
      c.strb = strb;
      c.order_kind = order_kind;
      c.lag = lag;
      c.done = 0;
      c.queued = $realtime;
      axi_write_queue.push_back(c);
      while (!c.done) @(posedge clk);
      resp = c.resp;
    endtask

    task axi_read(input logic [11:0] addr, output logic [31:0] data,
                            output logic [1:0] resp);
      axi_cmd c;
      c = new();
      c.addr = addr;
      c.done = 0;
      c.queued = $realtime;
      axi_read_queue.push_back(c);
      while (!c.done) @(posedge clk);
      data = c.data;
      resp = c.resp;
    endtask

    task axi_expect(input logic [11:0] addr, input logic [31:0] value,
                              input logic [1:0] resp_expected);
      logic [31:0] data;
      logic [1:0] resp;
      axi_read(addr, data, resp);
      if (resp !== resp_expected || data !== value)
        fail($sformatf("AXI read %h gave %h resp %0d, expected %h resp %0d", addr, data, resp,
                       value, resp_expected));
    endtask

    task axi_write_expect(input logic [11:0] addr, input logic [31:0] data,
                                    input logic [3:0] strb, input logic [1:0] resp_expected);
      logic [1:0] resp;
      axi_write(addr, data, strb, 0, 0, resp);
      if (resp !== resp_expected)
        fail($sformatf("AXI write %h gave resp %0d, expected %0d", addr, resp, resp_expected));
    endtask

    // A counter or register read that may race with the core is checked
    // against the range of values it held while the read was under way
    task axi_expect_range(input logic [11:0] addr, input longint low, input longint high,
                                    input string name);
      logic [31:0] data;
      logic [1:0] resp;
      axi_read(addr, data, resp);
      if (resp !== OKAY || $isunknown(data) || longint'(data) < low || longint'(data) > high)
        fail($sformatf("AXI %s read %h, expected %0d to %0d", name, data, low, high));
    endtask

    function longint commits_written_low(longint at);
      longint n = 0;
      foreach (commit_events[i])
        if (commit_events[i] > counters_cleared_cycle && commit_events[i] <= at - model.d_cmt - 1) n++;
      return n;
    endfunction

    function longint commits_written_high();
      longint n = 0;
      foreach (commit_events[i]) if (commit_events[i] > counters_cleared_cycle - model.d_cmt - 1) n++;
      return n;
    endfunction

    // Counters, W and F against the model; the core must be quiet
    task check_core_registers();
      longint start;
      start = cycle;
      axi_expect(A_CNT_RSP, 32'(exp_rsp), OKAY);
      axi_expect(A_CNT_ABRT, 32'(exp_abort), OKAY);
      axi_expect_range(A_CNT_CMT, commits_written_low(start), commits_written_high(), "CNT_COMMIT");
      axi_expect(A_CNT_CRSV, 32'(exp_cmt_rsvd), OKAY);
      axi_expect(A_CNT_RRSV, 32'(exp_req_rsvd), OKAY);
      axi_expect(A_WM_LO, model.watermark[31:0], OKAY);
      axi_expect(A_WM_HI, {24'h0, model.watermark[39:32]}, OKAY);
      for (int s = 0; s < SLICES; s++) begin
        axi_expect(A_FLOOR + 12'(8 * s), model.floor[s][31:0], OKAY);
        axi_expect(A_FLOOR + 12'(8 * s + 4), {24'h0, model.floor[s][39:32]}, OKAY);
      end
      axi_expect(A_STATUS, {30'h0, model.watermark >= 40'hF0_0000_0000, 1'b1}, OKAY);
    endtask

    task clear_counters();
      axi_write_expect(A_CONTROL, 32'h1, 4'hF, OKAY);
      exp_rsp = 0;
      exp_abort = 0;
      exp_cmt_rsvd = 0;
      exp_req_rsvd = 0;
      counters_cleared_cycle = cycle;
    endtask

    // ==========================================================================
    // Sequencing helpers
    // ==========================================================================

    task wait_cycles(input int n);
      repeat (n) @(posedge clk);
    endtask

    task wait_link(input int limit);
      int n = 0;
      while (s_req_link_up !== 1'b1) begin
        @(posedge clk);
        n++;
        if (n > limit) begin
          fail("link-up did not rise");
          return;
        end
      end
    endtask

    // A watermark that leaves the commit port makes superseded versions due,
    // and host_tick queues their reclaims only at the next edge, so a quiet
    // point also needs none of them due
    task wait_quiet(input int limit);
      int n = 0;
      while (!(pending[0].size() == 0 && pending[1].size() == 0 && lane_queue[0].size() == 0 &&
               lane_queue[1].size() == 0 && priority_queue[0].size() == 0 &&
               priority_queue[1].size() == 0 && cmt_queue.size() == 0 &&
               txns[0].size() == 0 && txns[1].size() == 0 &&
               !(gc_list.size() > 0 && gc_list[0].ts < model.watermark))) begin
        @(posedge clk);
        n++;
        if (n > limit) begin
          fail($sformatf("no quiet point within %0d cycles (pending %0d %0d)", limit,
                         pending[0].size(), pending[1].size()));
          return;
        end
      end
      wait_cycles(12);
      for (int sl = 0; sl < SLICES; sl++)
        if (!merge[sl].settled()) fail($sformatf("slice %0d: lane order not settled at a quiet point", sl));
    endtask

    task wait_credits_home(input int limit);
      int n = 0;
      while (credits[0] != 8 || credits[1] != 8 || cmt_credits != 8) begin
        @(posedge clk);
        n++;
        if (n > limit) begin
          fail($sformatf("credits not all returned: %0d %0d %0d", credits[0], credits[1], cmt_credits));
          return;
        end
      end
    endtask

    function bench_op send(int lane, logic [1:0] op, logic [63:0] key, logic [TS_W-1:0] ts,
                                     logic [SLOT_W-1:0] slot, logic [PTR_W-1:0] ptr,
                                     int expect_outcome = -1, int expect_state = -1);
      bench_op b;
      b = make_op(lane, op, key, ts, slot, ptr);
      b.expect_outcome = expect_outcome;
      b.expect_state = expect_state;
      lane_queue[lane].push_back(b);
      return b;
    endfunction

    task wait_lane_empty(int lane);
      while (lane_queue[lane].size() > 0) @(posedge clk);
    endtask

    task set_watermark(input logic [TS_W-1:0] value);
      push_cmt(CMT_WATERMARK, '0, value, 0);
      if (value > w_sent) w_sent = value;
      while (cmt_queue.size() > 0) @(posedge clk);
      wait_cycles(10);
    endtask

    task send_message(input logic [1:0] op, input logic [SLOT_W-1:0] slot,
                                input logic [TS_W-1:0] ts);
      push_cmt(op, slot, ts, 0);
      while (cmt_queue.size() > 0) @(posedge clk);
    endtask

    // Low for exactly length clk edges
    task core_reset(input int length);
      @(posedge clk);
      rst_core_cmd = 1'b0;
      wait_cycles(length);
      rst_core_cmd = 1'b1;
    endtask

    // Both resets fall a quarter period before the first edge, as in the
    // power-up run. A reset that is already low at time 0 makes no edge, and
    // the AXI synchronizer, whose clock stops while both resets are
    // asserted, would then keep its start state.
    task power_up();
      #(quarter_ns);
      rst_core_cmd = 1'b0;
      rst_axi_cmd = 1'b0;
      rst_core_n = 1'b0;
      rst_axi_n = 1'b0;
      wait_cycles(18);
      checks_on = 1;
      wait_cycles(4);
      rst_core_cmd = 1'b1;
      rst_axi_cmd = 1'b1;
      wait_cycles(8);
      axi_checks_on = 1;
      wait_link(600);
      wait_cycles(10);
    endtask

    // ==========================================================================
    // Pair of requests of both lanes on one bucket
    // ==========================================================================

    function bit pair_order_ok(bench_op first, bench_op second, output mvcc_ref_model after);
      mvcc_ref_model m;
      op_result_t r;
      int need;
      m = model.clone();
      if (!match_op(m, first, 1, r, need)) return 0;
      m.apply(first.word, r);
      if (!match_op(m, second, 1, r, need)) return 0;
      m.apply(second.word, r);
      after = m;
      return 1;
    endfunction

    task pair(input bench_op a, input bench_op b, input int offset);
      mvcc_ref_model after;
      int n;
      a.kind = KIND_PAIR;
      b.kind = KIND_PAIR;
      a.not_before = cycle + 3;
      b.not_before = cycle + 3 + offset;
      pair_answer[0] = null;
      pair_answer[1] = null;
      lane_queue[0].push_back(a);
      lane_queue[1].push_back(b);
      n = 0;
      while (pair_answer[0] == null || pair_answer[1] == null) begin
        @(posedge clk);
        n++;
        if (n > 400) begin
          fail("pair of requests not answered");
          return;
        end
      end
      if (offset == 0 && a.q != b.q) fail("bench did not send the pair in one cycle");
      if (pair_order_ok(a, b, after) || pair_order_ok(b, a, after)) begin
        model = after;
      end else begin
        fail($sformatf("pair not equal to either serial order\n    lane 0 %s\n    response %s\n    lane 1 %s\n    response %s",
                       op_text(a), rsp_text(a.rsp), op_text(b), rsp_text(b.rsp)));
      end
      merge[a.slice].reset(model.floor[a.slice]);
      wait_cycles(4);
    endtask

    // ==========================================================================
    // Load phases
    // ==========================================================================

    task stop_load_and_drain(input int limit);
      gen_on = 0;
      for (int l = 0; l < 2; l++) for (int i = 0; i < $size(txns[l]); i++) txns[l][i].ops_left = 0;
      wait_quiet(limit);
      gc_list.delete();
    endtask

    task start_load();
      gen_next_wm = cycle + gen_wm_interval;
      gen_on = 1;
    endtask

    // ==========================================================================
    // test=workload
    // ==========================================================================

    task test_workload();
      longint window_start;
      longint window_end;
      longint rsp_start;
      longint cmt_start;
      longint rsp_count;
      longint cmt_count;
      logic [TS_W-1:0] ts;
      bench_op b;

      lane_side[0] = 0;
      lane_side[1] = 1;
      build_uniform_pool(0, 1024);
      build_uniform_pool(1, 1024);
      gen_defaults();
      gen_read_pct = 55;
      gen_ops_min = 2;
      gen_ops_max = 14;
      gen_abort_pct = 3;
      gen_max_active = 16;
      gen_wm_interval = 64;

      // Every key gets a committed first version, so that reads find data
      ts = new_ts();
      for (int l = 0; l < 2; l++)
        for (int i = 0; i < pool[l].size(); i++)
          b = send(l, OP_WRITE, pool[l][i], ts, SLOT_W'(1000 + l), rnd_ptr());
      wait_quiet(4000);
      send_message(CMT_COMMIT, 10'd1000, ts);
      send_message(CMT_COMMIT, 10'd1001, ts);
      set_watermark(ts + 1);
      w_sent = ts + 1;
      start_load();

      wait_cycles(800);
      window_start = cycle;
      rsp_start = responses_total;
      cmt_start = commit_messages_total;
      wait_cycles(6000);
      window_end = cycle;
      rsp_count = responses_total - rsp_start;
      cmt_count = commit_messages_total - cmt_start;
      stop_load_and_drain(4000);
      wait_credits_home(200);
      check_core_registers();

      $display("FIGURE ops_per_kcycle %0d", (rsp_count * 1000) / (window_end - window_start));
      $display("FIGURE commits_per_kcycle %0d", (cmt_count * 1000) / (window_end - window_start));
      note($sformatf("outcomes: hit %0d miss %0d installed %0d replaced %0d late %0d conflict %0d full %0d freed %0d refused %0d",
                     outcome_seen[0], outcome_seen[1], outcome_seen[2], outcome_seen[3], outcome_seen[4],
                     outcome_seen[5], outcome_seen[6], outcome_seen[7], outcome_seen[8]));

      // Isolated requests: every lane, slice and operation, in both issue phases
      latency_max = 0;
      ts = ts_counter + 100;
      set_watermark(ts - 10);
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < SLICES; s++)
          for (int parity = 0; parity < 2; parity++) begin
            logic [63:0] key;
            logic [63:0] absent;
            logic [TS_W-1:0] wts;
            key = key_at(s, {lane_side[l], 7'(3 + parity)}, rnd_tag());
            absent = key_at(s, {lane_side[l], 7'(3 + parity)}, rnd_tag());
            ts += 4;
            wts = ts;
            for (int k = 0; k < 5; k++) begin
              wait_quiet(400);
              while (cycle % 2 != parity) @(posedge clk);
              case (k)
                0: b = send(l, OP_READ, absent, wts, '0, '0, OUT_READ_MISS);
                1: b = send(l, OP_WRITE, key, wts, SLOT_W'(100 + s), rnd_ptr(), OUT_WRITE_INSTALLED);
                2: b = send(l, OP_READ, key, wts + 1, '0, '0, OUT_READ_HIT, WS_ACTIVE);
                3: b = send(l, OP_RECLAIM, key, wts, SLOT_W'(100 + s), {44'h0, RECLAIM_RETRACT},
                            OUT_RECLAIM_FREED);
                default: b = send(l, OP_RESERVED, key, wts, '0, '0, OUT_REJECTED);
              endcase
            end
            wait_quiet(400);
            send_message(CMT_ABORT, SLOT_W'(100 + s), wts);
          end
      wait_quiet(400);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    endtask

    // ==========================================================================
    // test=hazard
    // ==========================================================================

    // Retract every version of a key, W being below them all
    task retract_all(input int lane, input logic [63:0] key);
      model_way_t versions[$];
      bench_op b;
      model.key_versions(key, versions);
      foreach (versions[i])
        b = send(lane, OP_RECLAIM, key, versions[i].wts, versions[i].writer, {44'h0, RECLAIM_RETRACT},
                 OUT_RECLAIM_FREED);
      wait_quiet(300);
    endtask

    task test_hazard();
      logic [63:0] k[6];
      logic [63:0] other_bucket;
      logic [63:0] other_slice;
      logic [TS_W-1:0] ts;
      bench_op b;
      bench_op a;
      int gap;
      logic [63:0] hot[8];

      ts = 40'h5A_F0F0_1000;
      for (int i = 0; i < 6; i++) k[i] = key_at(2, 8'h21, 54'(i + 1));
      other_bucket = key_at(2, 8'h22, 54'h77);
      other_slice = key_at(1, 8'h21, 54'h78);
      b = send(0, OP_WRITE, k[1], 40'd500, 10'd500, rnd_ptr(), OUT_WRITE_INSTALLED);

      // Pairs of one bucket at every spacing, with fillers between
      for (int filler = 0; filler < 4; filler++)
        for (gap = 0; gap < 6; gap++) begin
          ts += 20;
          b = send(0, OP_WRITE, k[0], ts, SLOT_W'(ts), rnd_ptr());
          case (filler)
            1: b = send(0, OP_READ, other_bucket, ts + 1, '0, '0);
            2: b = send(0, OP_READ, other_slice, ts + 1, '0, '0);
            3: begin
              b = send(0, OP_WRITE, other_bucket, ts + 1, SLOT_W'(ts + 1), rnd_ptr());
              b = send(0, OP_READ, other_bucket, ts + 2, '0, '0);
            end
            default: ;
          endcase
          b = send(0, OP_READ, k[0], ts + 3, '0, '0, OUT_READ_HIT);
          b.gap = gap;
          wait_lane_empty(0);
          ts += 10;
          b = send(0, OP_READ, k[1], ts + 5, '0, '0);
          b = send(0, OP_WRITE, k[1], ts + 2, SLOT_W'(ts + 2), rnd_ptr(), OUT_WRITE_ABORT_LATE);
          b.gap = gap;
          b = send(0, OP_RECLAIM, k[0], ts - 10, SLOT_W'(ts - 10), {44'h0, RECLAIM_RETRACT},
                   OUT_RECLAIM_FREED);
          b = send(0, OP_READ, k[0], ts + 6, '0, '0);
          b.gap = gap;
          wait_quiet(300);
        end

      // A bucket filled in consecutive slots, then emptied
      b = send(0, OP_RECLAIM, k[1], 40'd500, 10'd500, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
      ts += 100;
      for (int i = 0; i < 6; i++) b = send(0, OP_WRITE, k[i], ts, SLOT_W'(ts), rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(0, OP_WRITE, other_bucket, ts, SLOT_W'(ts), rnd_ptr());
      b = send(0, OP_WRITE, key_at(2, 8'h21, 54'h100), ts, SLOT_W'(ts), rnd_ptr());
      b = send(0, OP_WRITE, key_at(2, 8'h21, 54'h101), ts, SLOT_W'(ts), rnd_ptr());
      b = send(0, OP_WRITE, key_at(2, 8'h21, 54'h102), ts, SLOT_W'(ts), rnd_ptr(), OUT_WRITE_ABORT_FULL);
      for (int i = 0; i < 6; i++)
        b = send(0, OP_RECLAIM, k[i], ts, SLOT_W'(ts), {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
      b = send(0, OP_WRITE, key_at(2, 8'h21, 54'h102), ts, SLOT_W'(ts), rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(0, OP_WRITE, k[0], ts, SLOT_W'(ts), rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(0, OP_WRITE, k[0], ts, SLOT_W'(ts), rnd_ptr(), OUT_WRITE_REPLACED);
      b = send(0, OP_READ, k[0], ts + 1, '0, '0, OUT_READ_HIT);
      wait_quiet(400);

      // Random single-lane mix on two buckets of one slice and one elsewhere
      for (int i = 0; i < 8; i++) hot[i] = key_at(3, (i < 5) ? 8'h40 : 8'h41, 54'(i + 7));
      for (int n = 0; n < 900; n++) begin
        logic [63:0] key;
        model_way_t versions[$];
        ts += TS_W'(rnd_range(0, 2));
        key = (rnd() % 10 == 0) ? key_at(0, 8'h40, 54'h9) : hot[rnd() % 8];
        case (rnd() % 10)
          0, 1, 2, 3: b = send(0, OP_READ, key, ts - TS_W'(rnd() % 8), '0, '0);
          4, 5, 6: b = send(0, OP_WRITE, key, ts, SLOT_W'(ts), rnd_ptr());
          7, 8: begin
            model.key_versions(key, versions);
            if (versions.size() > 0) begin
              model_way_t v;
              logic [PTR_W-1:0] ptr;
              v = versions[rnd() % versions.size()];
              ptr = {44'h0, 2'(rnd())};
              b = send(0, OP_RECLAIM, key, v.wts, (rnd() % 2) ? v.writer : SLOT_W'(rnd()), ptr);
            end else begin
              b = send(0, OP_RECLAIM, key, ts, SLOT_W'(ts), {44'h0, 2'(rnd())});
            end
          end
          default: b = send(0, OP_RESERVED, key, ts, '0, '0);
        endcase
        b.gap = rnd_range(0, 5);
        if (rnd() % 60 == 0) set_watermark(ts - TS_W'(rnd() % 6));
        while (lane_queue[0].size() > 2) @(posedge clk);
      end
      wait_quiet(600);

      // Both lanes on one key or bucket in one cycle or close together
      for (int offset = 0; offset < 3; offset++)
        for (int combo = 0; combo < 9; combo++) begin
          logic [63:0] kp;
          logic [63:0] kq;
          ts += 10;
          kp = key_at(1, 8'h55, 54'h31);
          kq = (combo >= 6) ? key_at(1, 8'h55, 54'h32) : kp;
          if (combo % 3 == 0) begin
            b = send(0, OP_WRITE, kp, ts - 5, SLOT_W'(ts - 5), rnd_ptr());
            wait_quiet(200);
          end
          case (combo % 3)
            0: begin
              a = make_op(0, OP_READ, kp, ts, '0, '0);
              b = make_op(1, OP_WRITE, kq, ts - 2, SLOT_W'(ts - 2), rnd_ptr());
            end
            1: begin
              a = make_op(0, OP_WRITE, kp, ts, SLOT_W'(ts), rnd_ptr());
              b = make_op(1, OP_WRITE, kq, ts + 1, SLOT_W'(ts + 1), rnd_ptr());
            end
            default: begin
              a = make_op(0, OP_WRITE, kp, ts, SLOT_W'(ts), rnd_ptr());
              b = make_op(1, OP_READ, kq, ts + 2, '0, '0);
            end
          endcase
          pair(a, b, offset);
          wait_quiet(200);
          a = make_op(0, OP_RECLAIM, kp, ts, SLOT_W'(ts), {44'h0, RECLAIM_RETRACT});
          b = make_op(1, OP_READ, kp, ts + 3, '0, '0);
          pair(a, b, offset);
          wait_quiet(200);
          retract_all(0, kp);
          retract_all(0, kq);
        end
      check_core_registers();
    endtask

    // ==========================================================================
    // test=slots
    // ==========================================================================

    // Both lanes read the given keys back to back until the cycle count ends
    task poll(input logic [63:0] keys0[$], input logic [63:0] keys1[$],
                        input logic [TS_W-1:0] ts, input int cycles_to_run);
      bench_op b;
      longint stop;
      int n;
      stop = cycle + cycles_to_run;
      n = 0;
      while (cycle < stop) begin
        for (int l = 0; l < 2; l++) begin
          if (l == 0 && keys0.size() == 0) continue;
          if (l == 1 && keys1.size() == 0) continue;
          if (lane_queue[l].size() < 4)
            b = send(l, OP_READ, (l == 0) ? keys0[n % keys0.size()] : keys1[n % keys1.size()], ts, '0, '0);
        end
        n++;
        @(posedge clk);
      end
    endtask

    task test_slots();
      logic [63:0] k0;
      logic [63:0] k1;
      logic [63:0] k2;
      logic [63:0] keys0[$];
      logic [63:0] keys1[$];
      logic [TS_W-1:0] t0;
      logic [TS_W-1:0] t1;
      logic [TS_W-1:0] t2;
      bench_op b;

      k0 = key_at(0, 8'h11, 54'h1);
      k1 = key_at(1, 8'h91, 54'h2);
      k2 = key_at(2, 8'h12, 54'h3);

      // Slot 5: T0 commits v100 of k0
      t0 = 40'd100;
      b = send(0, OP_WRITE, k0, t0, 10'd5, rnd_ptr(), OUT_WRITE_INSTALLED);
      wait_quiet(200);
      send_message(CMT_COMMIT, 10'd5, t0);

      // T1 reuses slot 5 and writes k1, read on lane 1 while T1 aborts
      t1 = 40'd200;
      b = send(1, OP_WRITE, k1, t1, 10'd5, rnd_ptr(), OUT_WRITE_INSTALLED);
      wait_quiet(200);
      keys0.push_back(k0);
      keys1.push_back(k1);
      fork
        poll(keys0, keys1, 40'd300, 900);
        begin
          wait_cycles(150);
          push_cmt(CMT_ABORT, 10'd5, t1, 0);
        end
      join
      wait_quiet(400);
      b = send(1, OP_READ, k1, 40'd300, '0, '0, OUT_READ_HIT, WS_ABORTED);
      b = send(0, OP_READ, k0, 40'd300, '0, '0, OUT_READ_HIT, WS_COMMITTED);

      // Retract before the slot's next message, with reads in flight
      b = send(1, OP_READ, k1, 40'd300, '0, '0);
      b = send(1, OP_RECLAIM, k1, t1, 10'd5, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
      b = send(1, OP_READ, k1, 40'd300, '0, '0, OUT_READ_MISS);
      wait_quiet(300);

      // T2 reuses slot 5, commits against continuous lookups of its version
      t2 = 40'd400;
      b = send(0, OP_WRITE, k2, t2, 10'd5, rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(1, OP_WRITE, k1, t2, 10'd5, rnd_ptr(), OUT_WRITE_INSTALLED);
      wait_quiet(200);
      keys0.delete();
      keys1.delete();
      keys0.push_back(k2);
      keys0.push_back(k0);
      keys1.push_back(k1);
      fork
        poll(keys0, keys1, 40'd500, 1000);
        begin
          wait_cycles(100);
          push_cmt(CMT_COMMIT, 10'd5, t2, 0);
        end
      join
      wait_quiet(400);
      b = send(0, OP_READ, k2, 40'd500, '0, '0, OUT_READ_HIT, WS_COMMITTED);
      b = send(0, OP_READ, k0, 40'd500, '0, '0, OUT_READ_HIT, WS_COMMITTED);

      // A pending version of slot 6 at the last D_cmt edge, repeated back to back
      for (int i = 0; i < 4; i++) begin
        t2 += 100;
        b = send(0, OP_WRITE, k0, t2, 10'd6, rnd_ptr(), OUT_WRITE_INSTALLED);
        wait_quiet(200);
        keys0.delete();
        keys1.delete();
        keys0.push_back(k0);
        fork
          poll(keys0, keys1, t2 + 1, 600);
          begin
            wait_cycles(20 + 7 * i);
            push_cmt((i % 2 == 0) ? CMT_COMMIT : CMT_ABORT, 10'd6, t2, 0);
          end
        join
        wait_quiet(400);
        if (i % 2 == 1) begin
          b = send(0, OP_RECLAIM, k0, t2, 10'd6, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
          wait_quiet(200);
        end
      end

      // Watermark shortcut against a pending version
      t2 += 100;
      b = send(0, OP_WRITE, k2, t2, 10'd7, rnd_ptr(), OUT_WRITE_INSTALLED);
      wait_quiet(200);
      b = send(0, OP_READ, k2, t2 + 5, '0, '0, OUT_READ_HIT, WS_ACTIVE);
      wait_quiet(200);
      send_message(CMT_COMMIT, 10'd7, t2);
      set_watermark(t2 + 1);
      b = send(0, OP_READ, k2, t2 + 5, '0, '0, OUT_READ_HIT, WS_COMMITTED);
      wait_quiet(200);
      check_core_registers();
    endtask

    // ==========================================================================
    // test=reclaim
    // ==========================================================================

    task test_reclaim();
      logic [63:0] k;
      logic [63:0] full[9];
      bench_op b;
      int lane;

      lane = 1;

      // Supersede
      k = key_at(0, 8'h80, 54'h1);
      b = send(lane, OP_WRITE, k, 40'd10, 10'd1, rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(lane, OP_WRITE, k, 40'd20, 10'd2, rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(lane, OP_READ, k, 40'd15, '0, '0, OUT_READ_HIT);
      wait_quiet(200);
      send_message(CMT_COMMIT, 10'd1, 40'd10);
      send_message(CMT_COMMIT, 10'd2, 40'd20);
      b = send(lane, OP_RECLAIM, k, 40'd10, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
      wait_quiet(200);
      set_watermark(40'd20);
      b = send(lane, OP_RECLAIM, k, 40'd10, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
      wait_quiet(200);
      set_watermark(40'd21);
      b = send(lane, OP_RECLAIM, k, 40'd11, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd10, '0, {44'h0, 2'd3}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd10, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_FREED);
      b = send(lane, OP_RECLAIM, k, 40'd10, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd20, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_WRITE, key_at(0, 8'h81, 54'h2), 40'd14, 10'd3, rnd_ptr(), OUT_WRITE_ABORT_LATE);
      b = send(lane, OP_WRITE, key_at(0, 8'h81, 54'h2), 40'd22, 10'd4, rnd_ptr(), OUT_WRITE_INSTALLED);
      wait_quiet(200);

      // DR-4: a pending version exactly at W
      k = key_at(1, 8'h82, 54'h3);
      b = send(lane, OP_WRITE, k, 40'd40, 10'd8, rnd_ptr(), OUT_WRITE_INSTALLED);
      wait_quiet(200);
      send_message(CMT_COMMIT, 10'd8, 40'd40);
      b = send(lane, OP_WRITE, k, 40'd100, 10'd9, rnd_ptr(), OUT_WRITE_INSTALLED);
      wait_quiet(200);
      set_watermark(40'd100);
      b = send(lane, OP_RECLAIM, k, 40'd40, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_READ, k, 40'd100, '0, '0, OUT_READ_HIT, WS_ACTIVE);
      b = send(lane, OP_READ, k, 40'd99, '0, '0, OUT_READ_HIT, WS_COMMITTED);
      b = send(lane, OP_RECLAIM, k, 40'd100, 10'd8, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd100, 10'd9, {44'h0, RECLAIM_EVICT}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd40, 10'd8, {44'h0, RECLAIM_EVICT}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd100, 10'd9, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
      b = send(lane, OP_READ, k, 40'd100, '0, '0, OUT_READ_HIT, WS_COMMITTED);
      wait_quiet(200);
      send_message(CMT_ABORT, 10'd9, 40'd100);
      b = send(lane, OP_RECLAIM, k, 40'd40, 10'd8, {44'h0, RECLAIM_EVICT}, OUT_RECLAIM_FREED);
      b = send(lane, OP_READ, k, 40'd101, '0, '0, OUT_READ_MISS);
      wait_quiet(200);

      // Retract refused below W, by another slot, and without a target
      k = key_at(2, 8'h83, 54'h4);
      b = send(lane, OP_WRITE, k, 40'd120, 10'd11, rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(lane, OP_RECLAIM, k, 40'd120, 10'd12, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd121, 10'd11, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd121, 10'd11, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd121, 10'd11, {44'h0, RECLAIM_EVICT}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd120, 10'd11, {44'h0, 2'd3}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_READ, k, 40'd130, '0, '0, OUT_READ_HIT, WS_ACTIVE);
      wait_quiet(200);
      send_message(CMT_COMMIT, 10'd11, 40'd120);
      set_watermark(40'd125);

      // SR-2: slot 11 reused, its old committed version below W is kept
      b = send(lane, OP_RECLAIM, k, 40'd120, 10'd11, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_WRITE, key_at(2, 8'h84, 54'h5), 40'd140, 10'd11, rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(lane, OP_RECLAIM, k, 40'd120, 10'd11, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_READ, k, 40'd150, '0, '0, OUT_READ_HIT, WS_COMMITTED);
      wait_quiet(200);
      send_message(CMT_COMMIT, 10'd11, 40'd140);

      // SR-1: eight live keys fill a bucket
      for (int i = 0; i < 9; i++) full[i] = key_at(3, 8'h85, 54'(16 + i));
      for (int i = 0; i < 8; i++)
        b = send(lane, OP_WRITE, full[i], 40'd160 + 40'(i), 10'd20 + 10'(i), rnd_ptr(), OUT_WRITE_INSTALLED);
      wait_quiet(200);
      for (int i = 0; i < 8; i++) send_message(CMT_COMMIT, 10'd20 + 10'(i), 40'd160 + 40'(i));
      set_watermark(40'd200);
      b = send(lane, OP_WRITE, full[8], 40'd210, 10'd30, rnd_ptr(), OUT_WRITE_ABORT_FULL);
      b = send(lane, OP_WRITE, full[2], 40'd211, 10'd31, rnd_ptr(), OUT_WRITE_ABORT_FULL);
      b = send(lane, OP_RECLAIM, full[2], 40'd162, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_READ, full[5], 40'd212, '0, '0, OUT_READ_HIT, WS_COMMITTED);
      b = send(lane, OP_RECLAIM, full[5], 40'd165, '0, {44'h0, RECLAIM_EVICT}, OUT_RECLAIM_FREED);
      b = send(lane, OP_WRITE, full[5], 40'd205, 10'd32, rnd_ptr(), OUT_WRITE_ABORT_LATE);
      b = send(lane, OP_WRITE, full[8], 40'd213, 10'd33, rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(lane, OP_WRITE, full[2], 40'd214, 10'd34, rnd_ptr(), OUT_WRITE_ABORT_FULL);
      b = send(lane, OP_READ, full[5], 40'd230, '0, '0, OUT_READ_MISS);
      wait_quiet(200);
      for (int i = 30; i <= 34; i++) send_message(CMT_ABORT, SLOT_W'(i), 40'd210 + 40'(i - 30));
      b = send(lane, OP_RECLAIM, full[8], 40'd213, 10'd33, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
      wait_quiet(200);

      // Supersede with several versions, lowest first and middle first
      k = key_at(0, 8'h86, 54'h6);
      for (int i = 0; i < 5; i++)
        b = send(lane, OP_WRITE, k, 40'd300 + 40'(10 * i), 10'd40 + 10'(i), rnd_ptr(), OUT_WRITE_INSTALLED);
      wait_quiet(200);
      for (int i = 0; i < 5; i++) send_message(CMT_COMMIT, 10'd40 + 10'(i), 40'd300 + 40'(10 * i));
      set_watermark(40'd335);
      b = send(lane, OP_RECLAIM, k, 40'd310, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_FREED);
      b = send(lane, OP_RECLAIM, k, 40'd330, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd300, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_FREED);
      b = send(lane, OP_RECLAIM, k, 40'd320, '0, {44'h0, RECLAIM_EVICT}, OUT_RECLAIM_REFUSED);
      b = send(lane, OP_RECLAIM, k, 40'd320, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_FREED);
      b = send(lane, OP_READ, k, 40'd305, '0, '0, OUT_READ_MISS);
      b = send(lane, OP_READ, k, 40'd335, '0, '0, OUT_READ_HIT, WS_COMMITTED);
      b = send(lane, OP_RECLAIM, k, 40'd330, '0, {44'h0, RECLAIM_EVICT}, OUT_RECLAIM_REFUSED);
      wait_quiet(200);
      set_watermark(40'd341);
      b = send(lane, OP_RECLAIM, k, 40'd330, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_FREED);
      b = send(lane, OP_RECLAIM, k, 40'd340, '0, {44'h0, RECLAIM_EVICT}, OUT_RECLAIM_FREED);
      b = send(lane, OP_WRITE, k, 40'd339, 10'd50, rnd_ptr(), OUT_WRITE_ABORT_LATE);
      wait_quiet(200);
      check_core_registers();
    endtask

    // ==========================================================================
    // test=links
    // ==========================================================================

    task random_load_setup(input bit hot);
      lane_side[0] = 0;
      lane_side[1] = 1;
      if (hot) begin
        build_hot_pool(0, 2, 5, 16);
        build_hot_pool(1, 2, 5, 16);
      end else begin
        build_uniform_pool(0, 256);
        build_uniform_pool(1, 256);
      end
      gen_defaults();
      gen_reclaim_pct = 5;
      gen_reserved_pct = 2;
      gen_abort_pct = 15;
      gen_idle_pct = 10;
      gen_wm_interval = 40;
    endtask

    // The load keeps a request ready, so each lane sends in the first cycle
    // that a credit allows after link-up
    task check_first_requests();
      wait_cycles(4);
      for (int l = 0; l < 2; l++)
        if (first_send_after_link[l] != link_rise_cycle + 2)
          fail($sformatf("lane %0d first request in cycle %0d, link-up rose in %0d", l,
                         first_send_after_link[l], link_rise_cycle));
    endtask

    task test_links();
      random_load_setup(0);
      gen_idle_pct = 0;
      for (int round = 0; round < 3; round++) begin
        start_load();
        wait_cycles(rnd_range(150, 400));
        send_while_down[0] = (round != 1);
        send_while_down[1] = (round != 2);
        core_reset(16 + round * 7);
        wait_link(600);
        wait_cycles(2);
        if (link_rises != round + 2) fail("link-up did not rise exactly once after the reset");
        send_while_down[0] = 0;
        send_while_down[1] = 0;
        wait_cycles(300);
        check_first_requests();
        stop_load_and_drain(3000);
        wait_credits_home(200);
        check_core_registers();
      end
    endtask

    // ==========================================================================
    // test=resets
    // ==========================================================================

    // Each reset is low from the edge after its start to the edge of its end
    task reset_window(input int core_on, input int core_off, input int axi_on,
                                input int axi_off);
      int last;
      last = (core_off > axi_off) ? core_off : axi_off;
      for (int t = 0; t <= last; t++) begin
        @(posedge clk);
        if (t == core_on) rst_core_cmd = 1'b0;
        if (t == axi_on) begin
          rst_axi_cmd = 1'b0;
          axi_abandon = 1;
        end
        if (t == core_off) rst_core_cmd = 1'b1;
        if (t == axi_off) begin
          rst_axi_cmd = 1'b1;
          axi_abandon = 0;
          axi_release_checks++;
          fork
            begin
              axi_after_release();
              axi_release_checks--;
            end
          join_none
        end
      end
      wait (axi_release_checks == 0);
    endtask

    // AXI access in the first clk_axi cycle after the synchronizer releases
    task axi_after_release();
      logic [31:0] data;
      logic [1:0] resp;
      @(posedge clk_axi);
      if ({s_awready, s_wready, s_arready, s_bvalid, s_rvalid} !== 5'b0)
        fail("AXI slave ready or valid at the first clk_axi edge after its reset release");
      fork
        begin
          // Ready stays low in the two cycles the synchronizer still holds
          repeat (2) begin
            @(posedge clk_axi);
            if ({s_awready, s_wready, s_arready, s_bvalid, s_rvalid} !== 5'b0)
              fail("AXI slave ready or valid within two clk_axi cycles of its reset release");
          end
        end
        axi_write_expect(A_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
      join
      axi_read(A_SCRATCH, data, resp);
      if (resp !== OKAY || data !== 32'h0) fail($sformatf("SCRATCH after AXI reset read %h", data));
      axi_write_expect(A_SCRATCH, 32'hC0DE_0000 | 32'(cycle & 16'hFFFF), 4'hF, OKAY);
      axi_expect(A_ID, ID_VALUE, OKAY);
    endtask

    task test_resets();
      logic [31:0] data;
      logic [1:0] resp;
      int shape_core_on[10];
      int shape_core_off[10];
      int shape_axi_on[10];
      int shape_axi_off[10];

      random_load_setup(0);
      gen_idle_pct = 0;
      axi_period_strict = 1;
      axi_write_expect(A_SCRATCH, 32'h1234_5678, 4'hF, OKAY);

      // Core reset alone in mid-traffic, the AXI port answering throughout
      start_load();
      wait_cycles(300);
      fork
        reset_window(0, RESET_MIN, -1, -1);
        begin
          wait_cycles(4);
          axi_expect(A_ID, ID_VALUE, OKAY);
          axi_expect(A_SCRATCH, 32'h1234_5678, OKAY);
          axi_expect(A_STATUS, 32'h0, OKAY);
          axi_expect(A_CNT_RSP, 32'h0, OKAY);
          axi_expect(A_WM_LO, 32'h0, OKAY);
          axi_expect(A_FLOOR, 32'h0, OKAY);
          axi_expect(A_CONTROL, 32'h0, OKAY);
          axi_expect(A_CNT_ABRT, 32'h0, OKAY);
        end
      join
      wait_link(600);
      check_first_requests();
      wait_cycles(200);

      // AXI reset alone in mid-traffic
      reset_window(-1, -1, 0, RESET_MIN);
      wait_cycles(100);

      // AXI reset in each cycle of a write and of a read
      for (int d = 0; d < 12; d++) begin
        axi_write_expect(A_SCRATCH, 32'hA5A5_0000 + 32'(d), 4'hF, OKAY);
        fork
          begin
            logic [1:0] r;
            axi_write(A_SCRATCH, 32'h5A5A_0000 + 32'(d), 4'hF, d % 3, 1, r);
          end
          begin
            wait_cycles(d);
            reset_window(-1, -1, 0, RESET_MIN);
          end
        join
      end
      for (int d = 0; d < 10; d++) begin
        fork
          axi_read(A_ID, data, resp);
          begin
            wait_cycles(d);
            reset_window(-1, -1, 0, RESET_MIN);
          end
        join
      end

      // Core reset in each cycle of an AXI write and read, which complete
      for (int d = 0; d < 8; d++) begin
        logic [1:0] r;
        fork
          begin
            axi_write(A_SCRATCH, 32'h7700_0000 + 32'(d), 4'hF, d % 3, 1, r);
            if (r !== OKAY) fail("AXI write failed under a core reset");
            axi_expect(A_SCRATCH, 32'h7700_0000 + 32'(d), OKAY);
            axi_expect(A_ID, ID_VALUE, OKAY);
          end
          begin
            wait_cycles(d);
            reset_window(0, RESET_MIN, -1, -1);
          end
        join
        wait_link(600);
        check_first_requests();
        wait_cycles(20 + 4 * d);
      end
      stop_load_and_drain(3000);
      check_core_registers();
      start_load();

      // Both resets in every order and overlap
      shape_core_on  = '{0,  0,  0,  0,  0,  6,  4,  5,  0, 16};
      shape_core_off = '{16, 16, 21, 20, 30, 26, 20, 21, 16, 32};
      shape_axi_on   = '{0,  0,  0,  6,  4,  0,  0,  0, 16,  0};
      shape_axi_off  = '{16, 21, 16, 26, 20, 20, 30, 21, 32, 16};
      for (int shape = 0; shape < 10; shape++) begin
        wait_cycles(120);
        reset_window(shape_core_on[shape], shape_core_off[shape], shape_axi_on[shape],
                     shape_axi_off[shape]);
        wait_link(600);
        check_first_requests();
        wait_cycles(60);
      end
      stop_load_and_drain(3000);
      wait_credits_home(200);
      check_core_registers();

      // Both resets while a read and a write response wait, asserted at
      // four offsets from a clk_axi edge
      for (int offset = 0; offset < 4; offset++) begin
        both_resets_responses_waiting(offset);
        wait_link(600);
        wait_cycles(20);
      end
    endtask

    // The slave is in reset until its synchronizer releases it, so it drops
    // both transfers, holds ready and valid low through the resets and still
    // shows none at the first clk_axi edge after the release
    task both_resets_responses_waiting(input int offset);
      int edges;
      @(posedge clk_axi);
      #(quarter_ns);
      axi_araddr = A_ID;
      axi_awaddr = A_SCRATCH;
      axi_wdata = 32'h0BAD_0000 + 32'(offset);
      axi_wstrb = 4'hF;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_arvalid = 1'b1;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      edges = 0;
      forever begin
        @(posedge clk_axi);
        #(quarter_ns);
        edges++;
        if (axi_arvalid && s_arready === 1'b1) axi_arvalid = 1'b0;
        if (axi_awvalid && s_awready === 1'b1) axi_awvalid = 1'b0;
        if (axi_wvalid && s_wready === 1'b1) axi_wvalid = 1'b0;
        if (!axi_arvalid && !axi_awvalid && !axi_wvalid && s_bvalid === 1'b1 && s_rvalid === 1'b1) break;
        if (edges > 16) begin
          fail("AXI read and write responses not waiting before both resets");
          axi_arvalid = 1'b0;
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          return;
        end
      end

      repeat (offset + 1) @(posedge clk);
      rst_core_cmd = 1'b0;
      rst_axi_cmd = 1'b0;
      for (int t = 0; t < RESET_MIN; t++) begin
        @(posedge clk);
        if (t >= 4 && {s_awready, s_wready, s_arready, s_bvalid, s_rvalid} !== 5'b0)
          fail($sformatf("AXI ready or valid high in cycle %0d of both resets (offset %0d)", t, offset));
      end
      rst_core_cmd = 1'b1;
      rst_axi_cmd = 1'b1;
      #(quarter_ns);
      axi_bready = 1'b1;
      axi_rready = 1'b1;

      @(posedge clk_axi);
      if ({s_awready, s_wready, s_arready, s_bvalid, s_rvalid} !== 5'b0)
        fail($sformatf("AXI slave shows awready %b wready %b arready %b bvalid %b rvalid %b at the first clk_axi edge after both resets (offset %0d)",
                       s_awready, s_wready, s_arready, s_bvalid, s_rvalid, offset));
      repeat (8) begin
        @(posedge clk_axi);
        if (s_bvalid === 1'b1 || s_rvalid === 1'b1)
          fail($sformatf("AXI response to a transfer dropped by both resets (offset %0d)", offset));
      end
      #(quarter_ns);
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_expect(A_SCRATCH, 32'h0, OKAY);
      axi_expect(A_ID, ID_VALUE, OKAY);
    endtask

    // ==========================================================================
    // test=powerup
    // ==========================================================================

    // The outputs before the first edge show whether the simulator filled
    // the flops with noise. All zero or unknown means no random start, and
    // the run fails rather than pass on a start state it did not test.
    function void check_random_start();
      logic [2*RSP_W+31:0] sample;
      sample = {rsp0_data, rsp1_data, axi_rdata};
      note($sformatf("outputs before the first reset: %h", sample));
      if ($isunknown(sample) || sample == '0)
        fail("outputs before the first reset are zero or unknown, so the start state is not random");
    endfunction

    // Core outputs are judged from the first edge after the core reset
    // asserts, AXI outputs from its own reset on
    task arm_checks();
      fork
        begin
          wait (rst_core_n === 1'b0);
          @(posedge clk);
          #(quarter_ns);
          checks_on = 1;
          axi_period_strict = 1;
        end
        begin
          wait (rst_axi_n === 1'b0);
          axi_checks_on = 1;
        end
      join
    endtask

    // One read of every bucket, each lane in its own half
    function void queue_bucket_sweep();
      bench_op b;
      logic [7:0] bucket;
      logic [TS_W-1:0] ts;
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < BUCKETS; k++) begin
          bucket = 8'(k);
          ts = new_ts();
          b = send((lane_side[0] == bucket[7]) ? 0 : 1, OP_READ, key_at(s, k, rnd_tag()), ts,
                   '0, '0, OUT_READ_MISS);
        end
    endfunction

    // Each reset for exactly RESET_MIN edges, alone or with the other, from
    // the state the simulator gave. The resets assert before the first edge,
    // because the status table's pair_exclusive assertion is judged at any
    // edge at which its synchronized reset is high, noise included. For the
    // same reason the core may not run on that state while the AXI reset
    // goes first, so that shape holds the core reset eight edges longer.
    task test_powerup();
      string shape;
      shape = "both";
      void'($value$plusargs("shape=%s", shape));
      if (shape != "both" && shape != "core" && shape != "axi")
        fail($sformatf("unknown shape %s", shape));
      random_load_setup(0);
      gen_idle_pct = 0;
      fork
        arm_checks();
      join_none

      // First resets, asserted a quarter period before the first edge
      #(quarter_ns);
      check_random_start();
      rst_core_cmd = 1'b0;
      rst_core_n = 1'b0;
      if (shape != "core") begin
        rst_axi_cmd = 1'b0;
        rst_axi_n = 1'b0;
        axi_abandon = 1;
      end
      case (shape)
        "core": reset_window(-1, RESET_MIN - 1, -1, -1);
        "axi":  reset_window(-1, RESET_MIN + 7, -1, RESET_MIN - 1);
        default: reset_window(-1, RESET_MIN - 1, -1, RESET_MIN - 1);
      endcase

      // Every bucket must read empty once link-up rises
      queue_bucket_sweep();
      start_load();
      wait_link(600);
      check_first_requests();

      // AXI reset alone, after the core's
      if (shape == "core") begin
        wait_cycles(100);
        reset_window(-1, -1, 0, RESET_MIN);
      end

      wait_lane_empty(0);
      wait_lane_empty(1);
      wait_cycles(300);
      stop_load_and_drain(3000);
      wait_credits_home(200);
      check_core_registers();
    endtask

    // ==========================================================================
    // test=limits
    // ==========================================================================

    task test_limits();
      logic [63:0] k[10];
      logic [63:0] key;
      bench_op b;
      logic [TS_W-1:0] ts;

      // Full bucket from keys and from versions of one key
      for (int i = 0; i < 10; i++) k[i] = key_at(1, 8'h05, 54'(i + 1));
      for (int i = 0; i < 8; i++) b = send(0, OP_WRITE, k[i], 40'd50, 10'd50, rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(0, OP_WRITE, k[8], 40'd50, 10'd50, rnd_ptr(), OUT_WRITE_ABORT_FULL);
      b = send(0, OP_WRITE, k[0], 40'd51, 10'd51, rnd_ptr(), OUT_WRITE_ABORT_FULL);
      b = send(0, OP_WRITE, k[0], 40'd50, 10'd50, rnd_ptr(), OUT_WRITE_REPLACED);
      for (int i = 0; i < 8; i++)
        b = send(0, OP_RECLAIM, k[i], 40'd50, 10'd50, {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
      wait_quiet(300);
      send_message(CMT_ABORT, 10'd50, 40'd50);
      for (int i = 0; i < 8; i++)
        b = send(0, OP_WRITE, k[9], 40'd60 + 40'(i), 10'd60 + 10'(i), rnd_ptr(), OUT_WRITE_INSTALLED);
      b = send(0, OP_WRITE, k[9], 40'd70, 10'd70, rnd_ptr(), OUT_WRITE_ABORT_FULL);
      b = send(0, OP_READ, k[9], 40'd80, '0, '0, OUT_READ_HIT);
      b = send(0, OP_WRITE, k[9], 40'd75, 10'd75, rnd_ptr(), OUT_WRITE_ABORT_LATE);
      b = send(0, OP_READ, k[9], 40'd65, '0, '0, OUT_READ_HIT);
      wait_quiet(300);

      // Write with the timestamp of another slot's version
      b = send(0, OP_WRITE, k[9], 40'd62, 10'd99, rnd_ptr(), OUT_WRITE_ABORT_CONFLICT);
      b = send(0, OP_WRITE, k[9], 40'd62, 10'd62, rnd_ptr(), OUT_WRITE_REPLACED);
      wait_quiet(300);

      // Reserved request and commit opcodes
      b = send(0, OP_RESERVED, k[9], 40'd65, 10'd1, rnd_ptr(), OUT_REJECTED);
      b = send(1, OP_RESERVED, key_at(2, 8'h99, 54'h3), 40'd65, 10'd1, rnd_ptr(), OUT_REJECTED);
      b = send(1, OP_RESERVED, key_at(3, 8'h98, 54'h4), 40'd0, 10'd0, '0, OUT_REJECTED);
      b = send(0, OP_READ, k[9], 40'd66, '0, '0, OUT_READ_HIT, WS_ACTIVE);
      wait_quiet(300);
      send_message(CMT_RESERVED, 10'd61, 40'd61);
      send_message(CMT_RESERVED, 10'd63, 40'd90);
      wait_cycles(450);
      b = send(0, OP_READ, k[9], 40'd61, '0, '0, OUT_READ_HIT, WS_ACTIVE);
      b = send(0, OP_READ, k[9], 40'd63, '0, '0, OUT_READ_HIT, WS_ACTIVE);
      wait_quiet(300);
      check_core_registers();

      // Lower watermark ignored
      for (int i = 0; i < 8; i++) send_message(CMT_COMMIT, 10'd60 + 10'(i), 40'd60 + 40'(i));
      send_message(CMT_ABORT, 10'd70, 40'd70);
      send_message(CMT_ABORT, 10'd75, 40'd75);
      send_message(CMT_ABORT, 10'd99, 40'd62);
      send_message(CMT_ABORT, 10'd51, 40'd51);
      set_watermark(40'd64);
      set_watermark(40'd20);
      b = send(0, OP_READ, k[9], 40'd63, '0, '0, OUT_READ_HIT, WS_COMMITTED);
      b = send(0, OP_RECLAIM, k[9], 40'd62, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_FREED);
      b = send(0, OP_RECLAIM, k[9], 40'd63, '0, {44'h0, RECLAIM_SUPERSEDE}, OUT_RECLAIM_REFUSED);
      wait_quiet(300);
      check_core_registers();

      // Lane FIFOs and slice queues full: both lanes on each slice in turn,
      // then one lane alone
      ts = 40'd1000;
      for (int rep = 0; rep < SLICES + 1; rep++) begin
        lane_enable[0] = 0;
        lane_enable[1] = 0;
        for (int i = 0; i < 32; i++) begin
          ts += 1;
          for (int l = 0; l < 2; l++) begin
            if (rep == SLICES && l == 1) continue;
            key = key_at(rep % SLICES, {l[0], 7'(i % 5)}, 54'(i % 7 + 1));
            case (i % 3)
              0: b = send(l, OP_WRITE, key, ts, SLOT_W'(ts), rnd_ptr());
              1: b = send(l, OP_READ, key, ts, '0, '0);
              default: b = send(l, OP_RECLAIM, key, ts - 3, SLOT_W'(ts - 3), {44'h0, RECLAIM_RETRACT});
            endcase
          end
        end
        lane_enable[0] = 1;
        lane_enable[1] = 1;
        wait_quiet(2000);
        wait_credits_home(100);

        // Round-robin between the lanes: both floods end together
        if (rep < SLICES && (last_response[0] > last_response[1] + 16 ||
                             last_response[1] > last_response[0] + 16))
          fail($sformatf("both lanes flooding slice %0d ended in cycles %0d and %0d", rep,
                         last_response[0], last_response[1]));
      end
      for (int i = 1; i <= 160; i++) send_message(CMT_COMMIT, SLOT_W'(40'd1000 + 40'(i)), 40'd1000 + 40'(i));

      // Commit queue full while both lanes keep the table busy with lookups
      begin
        logic [63:0] keys0[$];
        logic [63:0] keys1[$];
        ts = 40'd5000;
        for (int s = 0; s < SLICES; s++) begin
          keys0.push_back(key_at(s, 8'h10, 54'h21));
          keys1.push_back(key_at(s, 8'h90, 54'h22));
        end
        foreach (keys0[i]) b = send(0, OP_WRITE, keys0[i], ts + 40'(i), 10'd200 + 10'(i), rnd_ptr());
        foreach (keys1[i]) b = send(1, OP_WRITE, keys1[i], ts + 40'(i + 4), 10'd204 + 10'(i), rnd_ptr());
        wait_quiet(300);
        cmt_enable = 0;
        for (int i = 0; i < 4; i++) push_cmt(CMT_COMMIT, 10'd200 + 10'(i), ts + 40'(i), 0);
        for (int i = 0; i < 4; i++) push_cmt(CMT_ABORT, 10'd300 + 10'(i), ts + 40'(i + 20), 0);
        for (int i = 0; i < 4; i++) push_cmt(CMT_COMMIT, 10'd204 + 10'(i), ts + 40'(i + 4), 0);
        push_cmt(CMT_RESERVED, 10'd204, ts, 0);
        push_cmt(CMT_WATERMARK, 10'd0, ts - 1, 0);
        fork
          poll(keys0, keys1, ts + 100, 1200);
          begin
            wait_cycles(30);
            cmt_enable = 1;
          end
        join
        wait_quiet(400);
        wait_credits_home(400);
      end
      check_core_registers();

      // One lane alone on each slice
      ts = 40'd6000;
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < SLICES; s++) slot_rate(l, s, ts + 40'(4 * l + s));
      check_core_registers();

      // Responses of three slices on one lane
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < SLICES; s++) response_burst(l, s, ts + 40'(16 + 4 * l + s));
      check_core_registers();
    endtask

    // In the latency table of the design specification, section 6.1, a request
    // issued in cycle 6 loads the response port register in 15, and its
    // credit returns with it. The slice registers the credit in 16, counts
    // it in 17 and can spend it in the slot of 18, so each of the four
    // credits goes round in twelve cycles and one lane alone gets 4 / 12 =
    // 0.33 operations per cycle from one slice. The floor is 0.30, taken
    // over 39 responses after the first eight.
    task slot_rate(input int lane, input int slice, input logic [TS_W-1:0] ts);
      bench_op ops[$];
      longint span;

      for (int i = 0; i < 48; i++)
        ops.push_back(send(lane, OP_READ, key_at(slice, {lane[0], 7'(i)}, 54'(i + 1)), ts, '0, '0));
      wait_quiet(600);

      span = ops[47].s - ops[8].s;
      note($sformatf("lane %0d alone on slice %0d: 39 responses in %0d cycles", lane, slice, span));
      if (span * 30 > 39 * 100)
        fail($sformatf("lane %0d alone on slice %0d: 39 responses took %0d cycles, floor 0.30 per cycle",
                       lane, slice, span));
    endtask

    // The lane first gives two slices more requests than their credits let
    // them issue, with the other lane taking some of their slots at the
    // start, so that their queues fill. It then sends every second request
    // to a third slice. All three answer on the lane, which sends one
    // response a cycle, so each slice must stop at four responses in flight
    // on the lane, or its four-entry gather buffer overflows and the
    // scoreboard sees responses lost or repeated.
    task response_burst(input int lane, input int slice, input logic [TS_W-1:0] ts);
      int first;
      int second;
      int target;
      bench_op b;

      first = (slice + 1) % SLICES;
      second = (slice + 2) % SLICES;
      for (int i = 0; i < 24; i++) begin
        target = (i % 2 == 0) ? first : second;
        b = send(lane, OP_READ, key_at(target, {lane[0], 7'(i / 2)}, 54'(i + 1)), ts, '0, '0);
        if (i < 8)
          b = send(1 - lane, OP_READ, key_at(target, {!lane[0], 7'(i / 2)}, 54'(i + 1)), ts, '0, '0);
      end

      for (int i = 0; i < 64; i++) begin
        target = (i % 2 == 0) ? slice : (i % 4 == 1) ? first : second;
        b = send(lane, OP_READ, key_at(target, {lane[0], 7'(64 + i / 2)}, 54'(i + 1)), ts, '0, '0);
      end
      wait_quiet(1000);
    endtask

    // ==========================================================================
    // test=axi
    // ==========================================================================

    task test_axi();
      logic [31:0] data;
      logic [1:0] resp;
      logic [31:0] hi0;
      logic [31:0] hi1;
      logic [11:0] bad[10];
      bench_op b;

      // Register map after reset
      axi_expect(A_ID, ID_VALUE, OKAY);
      axi_expect(12'h003, ID_VALUE, OKAY);
      axi_expect(A_STATUS, 32'h1, OKAY);
      axi_expect(A_CONTROL, 32'h0, OKAY);
      axi_expect(A_SCRATCH, 32'h0, OKAY);
      axi_expect(A_WM_LO, 32'h0, OKAY);
      axi_expect(A_WM_HI, 32'h0, OKAY);
      for (int s = 0; s < 8; s++) axi_expect(A_FLOOR + 12'(4 * s), 32'h0, OKAY);
      for (int i = 0; i < 5; i++) axi_expect(A_CNT_RSP + 12'(4 * i), 32'h0, OKAY);

      // Unmapped addresses
      bad = '{12'h018, 12'h01C, 12'h054, 12'h058, 12'h060, 12'h100, 12'h400, 12'h7FC, 12'hFFC, 12'h05C};
      foreach (bad[i]) begin
        axi_expect(bad[i], 32'h0, SLVERR);
        axi_write_expect(bad[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      end

      // SCRATCH byte strobes, in every channel order
      axi_write_expect(A_SCRATCH, 32'h1122_3344, 4'hF, OKAY);
      axi_expect(A_SCRATCH, 32'h1122_3344, OKAY);
      axi_write_expect(A_SCRATCH, 32'hAABB_CCDD, 4'b0101, OKAY);
      axi_expect(A_SCRATCH, 32'h11BB_33DD, OKAY);
      axi_write_expect(A_SCRATCH, 32'hEEEE_EEEE, 4'b0000, OKAY);
      axi_expect(A_SCRATCH, 32'h11BB_33DD, OKAY);
      for (int st = 0; st < 16; st++) begin
        logic [31:0] old_value;
        logic [31:0] value;
        logic [31:0] expect_value;
        axi_read(A_SCRATCH, old_value, resp);
        value = {rnd()};
        for (int by = 0; by < 4; by++)
          expect_value[8*by +: 8] = st[by] ? value[8*by +: 8] : old_value[8*by +: 8];
        axi_write(A_SCRATCH, value, 4'(st), st % 3, st % 4 + 1, resp);
        if (resp !== OKAY) fail("SCRATCH write not OKAY");
        axi_expect(A_SCRATCH, expect_value, OKAY);
      end
      for (int lag = 1; lag < 5; lag++) begin
        axi_write(A_SCRATCH, 32'h0BAD_0000 + 32'(lag), 4'hF, 1, lag, resp);
        axi_expect(A_SCRATCH, 32'h0BAD_0000 + 32'(lag), OKAY);
        axi_write(A_SCRATCH, 32'h0DAD_0000 + 32'(lag), 4'hF, 2, lag, resp);
        axi_expect(A_SCRATCH, 32'h0DAD_0000 + 32'(lag), OKAY);
      end

      // Back-pressure on b and r
      axi_bready_delay = 3;
      axi_rready_delay = 4;
      axi_write_expect(A_SCRATCH, 32'h600D_F00D, 4'hF, OKAY);
      axi_expect(A_SCRATCH, 32'h600D_F00D, OKAY);
      axi_write_expect(12'h018, 32'h1, 4'hF, SLVERR);
      axi_expect(12'h018, 32'h0, SLVERR);
      axi_bready_delay = 0;
      axi_rready_delay = 0;

      // Write and read of SCRATCH in one cycle
      fork
        axi_write(A_SCRATCH, 32'h5555_AAAA, 4'hF, 0, 0, resp);
        begin
          axi_read(A_SCRATCH, data, resp);
          if (data !== 32'h600D_F00D) fail($sformatf("SCRATCH read beside a write gave %h", data));
        end
      join
      axi_expect(A_SCRATCH, 32'h5555_AAAA, OKAY);

      // Read-only registers ignore writes
      axi_write_expect(A_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
      axi_write_expect(A_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
      axi_write_expect(A_WM_LO, 32'hFFFF_FFFF, 4'hF, OKAY);
      axi_write_expect(A_WM_HI, 32'hFFFF_FFFF, 4'hF, OKAY);
      for (int i = 0; i < 8; i++) axi_write_expect(A_FLOOR + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, OKAY);
      for (int i = 0; i < 5; i++) axi_write_expect(A_CNT_RSP + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, OKAY);
      axi_write_expect(A_CONTROL, 32'hFFFF_FFFE, 4'hF, OKAY);
      axi_expect(A_CONTROL, 32'h0, OKAY);
      axi_expect(A_ID, ID_VALUE, OKAY);
      check_core_registers();

      // Counters
      for (int s = 0; s < SLICES; s++)
        b = send(0, OP_READ, key_at(s, 8'h33, 54'h44), 40'h12_3456_7890 + 40'(s) * 40'h11_0000_0001,
                 10'd10 + 10'(s), '0, OUT_READ_MISS);
      wait_quiet(300);
      for (int s = 0; s < SLICES; s++) begin
        b = send(1, OP_WRITE, key_at(s, 8'hB3, 54'h45), 40'h10, 10'd1, rnd_ptr(), OUT_WRITE_ABORT_LATE);
        b = send(1, OP_RESERVED, key_at(s, 8'hB3, 54'h45), 40'h10, 10'd1, rnd_ptr(), OUT_REJECTED);
        b = send(0, OP_WRITE, key_at(s, 8'h34, 54'h46), 40'h60_0000_0000, 10'd2, rnd_ptr(), OUT_WRITE_INSTALLED);
      end
      wait_quiet(300);
      for (int s = 0; s < SLICES; s++)
        send_message(CMT_COMMIT, 10'd10 + 10'(s), 40'h12_3456_7890 + 40'(s) * 40'h11_0000_0001);
      send_message(CMT_ABORT, 10'd1, 40'h10);
      send_message(CMT_COMMIT, 10'd2, 40'h60_0000_0000);
      send_message(CMT_RESERVED, 10'd3, 40'h20_0000_0001);
      send_message(CMT_WATERMARK, 10'd3, 40'h12_8765_4321);
      wait_cycles(20);
      check_core_registers();
      clear_counters();
      for (int i = 0; i < 5; i++) axi_expect(A_CNT_RSP + 12'(4 * i), 32'h0, OKAY);
      axi_expect(A_CONTROL, 32'h0, OKAY);
      b = send(0, OP_READ, key_at(1, 8'h33, 54'h44), 40'h62_9000_0000, '0, '0, OUT_READ_MISS);
      b = send(1, OP_RESERVED, key_at(2, 8'hB3, 54'h45), 40'h10, 10'd1, rnd_ptr(), OUT_REJECTED);
      wait_quiet(300);
      send_message(CMT_RESERVED, 10'd3, 40'h1);
      wait_cycles(450);
      check_core_registers();

      // W read as HI, LO, HI while it rises, then epoch_warn
      fork
        begin
          for (int i = 0; i < 12; i++) begin
            set_watermark(40'h12_FFFF_FFF0 + 40'(i * 8));
          end
        end
        begin
          for (int i = 0; i < 10; i++) begin
            axi_read(A_WM_HI, hi0, resp);
            axi_read(A_WM_LO, data, resp);
            axi_read(A_WM_HI, hi1, resp);
            if (hi0 == hi1 && ({hi0[7:0], data} < 40'h12_8765_4321 || {hi0[7:0], data} > 40'h13_0000_0050))
              fail($sformatf("W read as %h_%h outside the values sent", hi0[7:0], data));
          end
        end
      join
      set_watermark(40'hEF_FFFF_FFFF);
      axi_expect(A_STATUS, 32'h1, OKAY);
      set_watermark(40'hF0_0000_0000);
      axi_expect(A_STATUS, 32'h3, OKAY);
      axi_expect(A_WM_HI, 32'hF0, OKAY);
      axi_expect(A_WM_LO, 32'h0, OKAY);
      check_core_registers();
    endtask

    // ==========================================================================
    // test=starve
    // ==========================================================================

    task test_starve();
      logic [63:0] keys0[$];
      logic [63:0] keys1[$];
      logic [TS_W-1:0] ts;
      bench_op b;

      cmt_credit_limit = model.d_cmt;
      ts = 40'h3C_C3C3_0000;
      for (int round = 0; round < 3; round++) begin
        keys0.delete();
        keys1.delete();
        for (int n = 0; n < 4; n++)
          for (int s = 0; s < SLICES; s++) begin
            keys0.push_back(key_at(s, 8'h20 + 8'(n), 54'(round * 16 + n + 1)));
            keys1.push_back(key_at((s + 2) % SLICES, 8'hA0 + 8'(n), 54'(round * 16 + n + 1)));
          end
        set_watermark(ts);
        foreach (keys0[i])
          b = send(0, OP_WRITE, keys0[i], ts + 40'(i), SLOT_W'(round * 64 + i), rnd_ptr(),
                   OUT_WRITE_INSTALLED);
        foreach (keys1[i])
          b = send(1, OP_WRITE, keys1[i], ts + 40'(i + 32), SLOT_W'(round * 64 + i + 32), rnd_ptr(),
                   OUT_WRITE_INSTALLED);
        wait_quiet(300);
        fork
          poll(keys0, keys1, ts + 100, 1400);
          begin
            wait_cycles(40);
            for (int i = 0; i < 16; i++) begin
              push_cmt((i % 5 == 4) ? CMT_ABORT : CMT_COMMIT, SLOT_W'(round * 64 + i), ts + 40'(i), 0);
              push_cmt((i % 7 == 6) ? CMT_ABORT : CMT_COMMIT, SLOT_W'(round * 64 + i + 32), ts + 40'(i + 32), 0);
              if (i % 4 == 3) push_cmt(CMT_WATERMARK, '0, ts, 0);
            end
          end
        join
        wait_quiet(400);
        for (int i = 0; i < 16; i++) begin
          if (i % 5 == 4)
            b = send(0, OP_RECLAIM, keys0[i], ts + 40'(i), SLOT_W'(round * 64 + i),
                     {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
          if (i % 7 == 6)
            b = send(1, OP_RECLAIM, keys1[i], ts + 40'(i + 32), SLOT_W'(round * 64 + i + 32),
                     {44'h0, RECLAIM_RETRACT}, OUT_RECLAIM_FREED);
        end
        wait_quiet(300);
        ts += 40'd200;
      end
      note($sformatf("worst commit credit return %0d cycles", cmt_credit_worst));
      check_core_registers();
    endtask

    // ==========================================================================
    // test=random
    // ==========================================================================

    task test_random();
      for (int phase = 0; phase < 4; phase++) begin
        lane_side[0] = phase[0];
        lane_side[1] = !phase[0];
        gen_defaults();
        gen_read_pct = rnd_range(30, 70);
        gen_reclaim_pct = rnd_range(3, 15);
        gen_reserved_pct = rnd_range(0, 4);
        gen_idle_pct = (rnd() % 2) ? 0 : rnd_range(5, 60);
        gen_ops_min = 1;
        gen_ops_max = rnd_range(2, 16);
        gen_abort_pct = rnd_range(0, 30);
        gen_max_active = rnd_range(2, 16);
        gen_wm_interval = rnd_range(8, 120);
        gen_cmt_reserved_pct = rnd_range(0, 20);
        gen_low_wm_pct = rnd_range(0, 20);
        gen_gc = rnd() % 4 != 0;
        case (rnd() % 3)
          0: begin
            build_hot_pool(0, 1, rnd_range(6, 12), 4);
            build_hot_pool(1, 1, rnd_range(6, 12), 4);
          end
          1: begin
            build_hot_pool(0, 3, rnd_range(3, 9), 32);
            build_hot_pool(1, 3, rnd_range(3, 9), 32);
          end
          default: begin
            build_uniform_pool(0, rnd_range(64, 512));
            build_uniform_pool(1, rnd_range(64, 512));
          end
        endcase
        note($sformatf("phase %0d: read %0d reclaim %0d reserved %0d idle %0d ops %0d abort %0d active %0d wm %0d",
                       phase, gen_read_pct, gen_reclaim_pct, gen_reserved_pct, gen_idle_pct, gen_ops_max,
                       gen_abort_pct, gen_max_active, gen_wm_interval));
        start_load();
        wait_cycles(rnd_range(1500, 2500));
        stop_load_and_drain(4000);
        wait_credits_home(200);
        check_core_registers();
      end
      note($sformatf("outcomes: hit %0d miss %0d installed %0d replaced %0d late %0d conflict %0d full %0d freed %0d refused %0d rejected %0d",
                     outcome_seen[0], outcome_seen[1], outcome_seen[2], outcome_seen[3], outcome_seen[4],
                     outcome_seen[5], outcome_seen[6], outcome_seen[7], outcome_seen[8], outcome_seen[9]));
    endtask

  endclass

  // ==========================================================================
  // Clock and sampling
  // ==========================================================================

  // Period from +period_ns, split into whole picoseconds
  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    quarter_ns = $floor(period_ns * 250.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Outputs of the ending cycle, and checks of the control outputs
  always @(negedge clk) begin
    s_req_credit[0] = req0_credit;
    s_req_credit[1] = req1_credit;
    s_req_link_up   = req_link_up;
    s_cmt_credit    = cmt_credit;
    s_rsp_valid[0]  = rsp0_valid;
    s_rsp_valid[1]  = rsp1_valid;
    s_rsp_data[0]   = rsp0_data;
    s_rsp_data[1]   = rsp1_data;
    s_awready       = axi_awready;
    s_wready        = axi_wready;
    s_bvalid        = axi_bvalid;
    s_bresp         = axi_bresp;
    s_arready       = axi_arready;
    s_rvalid        = axi_rvalid;
    s_rdata         = axi_rdata;
    s_rresp         = axi_rresp;

    // Control outputs
    if (checks_on) begin
      if ($isunknown({req0_credit, req1_credit, req_link_up, cmt_credit, cmt_link_up,
                      rsp0_valid, rsp1_valid}))
        env.fail("X on a core control output");
      if (rsp0_valid === 1'b1 && $isunknown(rsp0_data)) env.fail("X in rsp0_data");
      if (rsp1_valid === 1'b1 && $isunknown(rsp1_data)) env.fail("X in rsp1_data");
      if (req_link_up !== cmt_link_up) env.fail("req_link_up and cmt_link_up differ");
      if (core_reset_edges > 0) begin
        if (req_link_up !== 1'b0) env.fail("link-up high after a clk edge with rst_core_n low");
        if (rsp0_valid !== 1'b0 || rsp1_valid !== 1'b0)
          env.fail("response sent after a clk edge with rst_core_n low");
      end
    end
    if (axi_checks_on) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        env.fail("X on an AXI control output");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) env.fail("X in axi_bresp");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) env.fail("X in axi_rdata");
      if (axi_reset_edges > 3 && since_either_release >= 8 &&
          {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0)
        env.fail("AXI ready or valid high while rst_axi_n is low");
    end
  end

  // ==========================================================================
  // Reset and clk_axi monitors
  // ==========================================================================

  // Resets change a quarter period after the edge, asynchronously to it
  always @(posedge clk) begin
    #(quarter_ns);
    rst_core_n = rst_core_cmd;
    rst_axi_n = rst_axi_cmd;
  end

  // A reset counts as asserted until its two-stage synchronizer has let go
  always @(posedge clk) begin
    core_reset_edges = (rst_core_n === 1'b0) ? core_reset_edges + 1 : 0;
    axi_reset_edges = (rst_axi_n === 1'b0) ? axi_reset_edges + 1 : 0;
    core_reset_tail = (rst_core_n === 1'b0) ? 3 : (core_reset_tail > 0 ? core_reset_tail - 1 : 0);
    axi_reset_tail = (rst_axi_n === 1'b0) ? 3 : (axi_reset_tail > 0 ? axi_reset_tail - 1 : 0);
    both_reset_edges = (rst_core_n === 1'b0 && rst_axi_n === 1'b0) ? both_reset_edges + 1 : 0;
    since_either_release = (core_reset_tail > 0 && axi_reset_tail > 0) ? 0 : since_either_release + 1;
  end

  // Edge spacing
  always @(posedge clk_axi) begin
    if (checks_on && scan_mode === 1'b0) begin
      if (axi_rises_total > 0 && $realtime - last_axi_rise < 2.0 * period_ns - 0.01)
        env.fail($sformatf("clk_axi rising edges %0.3f ns apart", $realtime - last_axi_rise));
    end
    last_axi_rise = $realtime;
    axi_rises_total++;
  end

  // Level in the high phase of clk: 1 when clk_axi pulsed in this cycle
  always @(posedge clk) begin
    #(quarter_ns);
    axi_high_last_cycle = axi_high_this_cycle;
    axi_high_this_cycle = (clk_axi === 1'b1);
    if (checks_on && axi_period_strict) begin
      if (both_reset_edges >= 3 && clk_axi !== 1'b0)
        env.fail("clk_axi running while both resets are asserted");
      if (since_either_release >= 6) begin
        if (!axi_high_this_cycle && !axi_high_last_cycle)
          env.fail("clk_axi missed an edge outside a double reset");
      end
    end
  end

  always @(negedge clk) begin
    if (checks_on && axi_period_strict && both_reset_edges >= 3 && clk_axi !== 1'b0)
      env.fail("clk_axi high while both resets are asserted");
  end

  // ==========================================================================
  // Cycle process: credits, responses and drivers
  // ==========================================================================

  always @(posedge clk) begin
    bench_op b;
    bench_op open_ops[int];
    cmt_item c;
    bit link;
    logic [TS_W-1:0] down_ts;
    logic [SLOT_W-1:0] down_slot;

    // Run after every other process woken by this edge, so that a request a
    // test thread queues at the edge leaves at it in any simulator
    #0;
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, the run did not end", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // Credits
    link = s_req_link_up === 1'b1;
    if (checks_on) begin
      if (link && !link_prev) begin
        link_rise_cycle = cycle - 1;
        link_rises++;
        initial_pulses[0] = 0;
        initial_pulses[1] = 0;
        initial_pulses[2] = 0;
        first_send_after_link[0] = -1;
        first_send_after_link[1] = -1;
        if (s_req_credit[0] === 1'b1 || s_req_credit[1] === 1'b1 || s_cmt_credit === 1'b1)
          env.fail("credit pulse in the cycle link-up rises");
      end
      if (link && cycle - 1 > link_rise_cycle && cycle - 1 <= link_rise_cycle + 8) begin
        if (s_req_credit[0] === 1'b1) initial_pulses[0]++;
        if (s_req_credit[1] === 1'b1) initial_pulses[1]++;
        if (s_cmt_credit === 1'b1) initial_pulses[2]++;
        if (cycle - 1 == link_rise_cycle + 8 &&
            (initial_pulses[0] != 8 || initial_pulses[1] != 8 || initial_pulses[2] != 8))
          env.fail($sformatf("initial credit pulses %0d %0d %0d in the eight cycles after link-up",
                         initial_pulses[0], initial_pulses[1], initial_pulses[2]));
      end
      link_prev = link;
      for (int l = 0; l < 2; l++) begin
        if (!link) credits[l] = 0;
        else if (s_req_credit[l] === 1'b1) begin
          credits[l]++;
          if (credits[l] > 8) env.fail($sformatf("lane %0d holds more than eight credits", l));
        end
      end
      if (!link) begin
        cmt_credits = 0;
        cmt_waiting.delete();
      end else if (s_cmt_credit === 1'b1) begin
        cmt_credits++;
        if (cmt_credits > 8) env.fail("commit port holds more than eight credits");
        if (cmt_waiting.size() > 0) begin
          if (int'(cycle - 1 - cmt_waiting[0]) > cmt_credit_worst)
            cmt_credit_worst = int'(cycle - 1 - cmt_waiting[0]);
          void'(cmt_waiting.pop_front());
        end
      end
      if (cmt_credit_limit > 0 && cmt_waiting.size() > 0 &&
          cycle - 1 - cmt_waiting[0] > cmt_credit_limit) begin
        env.fail($sformatf("commit credit not returned %0d cycles after the message", cmt_credit_limit));
        void'(cmt_waiting.pop_front());
      end

      // Responses
      for (int l = 0; l < 2; l++)
        if (s_rsp_valid[l] === 1'b1) env.take_response(l, s_rsp_data[l], cycle - 1);

      // Requests unanswered for too long
      if (cycle % 256 == 0) begin
        for (int l = 0; l < 2; l++) begin
          open_ops = pending[l];
          foreach (open_ops[t])
            if (!open_ops[t].answered && cycle - open_ops[t].q > 3000)
              env.fail($sformatf("no response after 3000 cycles: %s", env.op_text(open_ops[t])));
        end
        model.prune(cycle);
      end
    end

    // Everything in flight is lost once an edge has seen the core reset
    if (rst_core_n !== 1'b1) begin
      if (!in_core_reset) env.core_reset_host();
      in_core_reset = 1;
    end else begin
      if (in_core_reset) core_release_cycle = cycle;
      in_core_reset = 0;
      if (checks_on) env.host_tick();
    end

    // Link-up cannot rise before the memories are cleared, so valid pulses
    // sent this early fall in cycles with link-up low
    link_surely_down = !link && (rst_core_n !== 1'b1 || cycle - core_release_cycle < 200);

    // Lanes
    for (int l = 0; l < 2; l++) begin
      req_valid[l] <= 1'b0;
      if (rst_core_n === 1'b1 && link && credits[l] > 0 && lane_enable[l]) begin
        b = env.next_item(l);
        if (b != null) begin
          credits[l]--;
          env.send_request(l, b);
          req_valid[l] <= 1'b1;
          req_data[l] <= b.word;
        end
      end else if (link_surely_down && send_while_down[l] && env.rnd() % 3 == 0 && pool[l].size() > 0) begin
        down_ts = TS_W'(env.rnd());
        b = env.make_op(l, OP_READ, pool[l][env.rnd() % pool[l].size()], down_ts, '0, '0);
        b.kind = KIND_DOWN;
        env.send_request(l, b);
        req_valid[l] <= 1'b1;
        req_data[l] <= b.word;
      end
    end

    // Commit port
    cmt_valid <= 1'b0;
    if (rst_core_n === 1'b1 && link && cmt_credits > 0 && cmt_enable &&
        cmt_queue.size() > 0 && cmt_queue[0].not_before <= cycle) begin
      c = cmt_queue.pop_front();
      cmt_credits--;
      cmt_valid <= 1'b1;
      cmt_data <= c.word;
      cmt_waiting.push_back(cycle);
      cmt_messages_total++;
      case (c.word.op)
        CMT_COMMIT, CMT_ABORT: begin
          model.table_write(cycle, c.word.slot, (c.word.op == CMT_COMMIT) ? WS_COMMITTED : WS_ABORTED,
                            c.word.ts);
          model.prune_slot(c.word.slot, cycle);
          commit_events.push_back(cycle);
          commit_messages_total++;
        end
        CMT_WATERMARK: model.watermark_message(cycle, c.word.ts);
        default: exp_cmt_rsvd++;
      endcase
    end else if (link_surely_down && send_while_down[0] && env.rnd() % 3 == 0) begin
      cmt_valid <= 1'b1;
      down_slot = SLOT_W'(env.rnd());
      cmt_data <= {CMT_COMMIT, down_slot, TS_W'(env.rnd())};
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Channel drivers of the AXI4-Lite master
  task automatic axi_write_drive(input logic [11:0] addr, input logic [31:0] data,
                                 input logic [3:0] strb, input int order_kind, input int lag,
                                 output logic [1:0] resp);
    int edges;
    int both_edge;
    bit aw_done;
    bit w_done;
    int hold;
    logic [1:0] first_resp;
    resp = 2'bxx;
    aw_done = 0;
    w_done = 0;
    both_edge = -1;
    #(quarter_ns);
    axi_awaddr <= addr;
    axi_wdata <= data;
    axi_wstrb <= strb;
    axi_awvalid <= (order_kind != 2);
    axi_wvalid <= (order_kind != 1);
    axi_bready <= (axi_bready_delay == 0);
    edges = 0;
    hold = 0;
    forever begin
      @(posedge clk_axi);
      #(quarter_ns);
      edges++;
      if (axi_abandon) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
        return;
      end
      if (both_edge >= 0) begin
        if (edges == both_edge + 1 && s_bvalid !== 1'b1)
          env.fail($sformatf("AXI write %h: bvalid not raised in the cycle after address and data", addr));
        if (s_bvalid === 1'b1) begin
          if (hold == 0) first_resp = s_bresp;
          else if (s_bresp !== first_resp) env.fail("AXI bresp changed while bvalid was held");
          if (axi_bready) begin
            resp = s_bresp;
            axi_bready <= 1'b0;
            return;
          end
          hold++;
          if (hold >= axi_bready_delay) axi_bready <= 1'b1;
        end
      end else if (s_bvalid === 1'b1) begin
        env.fail($sformatf("AXI write %h: bvalid before address and data were taken", addr));
      end
      if (!aw_done && axi_awvalid && s_awready === 1'b1) begin
        aw_done = 1;
        axi_awvalid <= 1'b0;
      end
      if (!w_done && axi_wvalid && s_wready === 1'b1) begin
        w_done = 1;
        axi_wvalid <= 1'b0;
      end
      if (aw_done && w_done && both_edge < 0) both_edge = edges;
      if (order_kind == 1 && edges == lag && !w_done) axi_wvalid <= 1'b1;
      if (order_kind == 2 && edges == lag && !aw_done) axi_awvalid <= 1'b1;
      if (edges > 64) begin
        env.fail($sformatf("AXI write %h did not complete", addr));
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read_drive(input logic [11:0] addr, output logic [31:0] data,
                                output logic [1:0] resp);
    int edges;
    int taken_edge;
    int hold;
    logic [31:0] first_data;
    data = 'x;
    resp = 2'bxx;
    taken_edge = -1;
    #(quarter_ns);
    axi_araddr <= addr;
    axi_arvalid <= 1'b1;
    axi_rready <= (axi_rready_delay == 0);
    edges = 0;
    hold = 0;
    forever begin
      @(posedge clk_axi);
      #(quarter_ns);
      edges++;
      if (axi_abandon) begin
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        return;
      end
      if (taken_edge >= 0) begin
        if (edges == taken_edge + 1 && s_rvalid !== 1'b1)
          env.fail($sformatf("AXI read %h: rvalid not raised in the cycle after the address", addr));
        if (s_rvalid === 1'b1) begin
          if (hold == 0) first_data = s_rdata;
          else if (s_rdata !== first_data) env.fail("AXI rdata changed while rvalid was held");
          if (axi_rready) begin
            data = s_rdata;
            resp = s_rresp;
            axi_rready <= 1'b0;
            return;
          end
          hold++;
          if (hold >= axi_rready_delay) axi_rready <= 1'b1;
        end
      end else if (s_rvalid === 1'b1) begin
        env.fail($sformatf("AXI read %h: rvalid before the address was taken", addr));
      end
      if (taken_edge < 0 && s_arready === 1'b1) begin
        taken_edge = edges;
                axi_arvalid <= 1'b0;
      end
      if (edges > 64) begin
        env.fail($sformatf("AXI read %h did not complete", addr));
        axi_arvalid <= 1'b0;
        return;
      end
    end
  endtask

  // One agent per direction, so that the tasks calling them stay small. A
  // command queued at a clk_axi edge starts at the next edge, whichever
  // process the simulator wakes first.
  initial begin
    axi_cmd c;
    forever begin
      @(posedge clk_axi);
      if (axi_write_queue.size() > 0 && axi_write_queue[0].queued < $realtime) begin
        c = axi_write_queue.pop_front();
        axi_write_drive(c.addr, c.data, c.strb, c.order_kind, c.lag, c.resp);
        c.done = 1;
      end
    end
  end

  initial begin
    axi_cmd c;
    forever begin
      @(posedge clk_axi);
      if (axi_read_queue.size() > 0 && axi_read_queue[0].queued < $realtime) begin
        c = axi_read_queue.pop_front();
        axi_read_drive(c.addr, c.data, c.resp);
        c.done = 1;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    env = new();
    cycle = 0;
    errors = 0;
    checks_on = 0;
    axi_checks_on = 0;
    watchdog_cycles = 60000;
    core_reset_edges = 0;
    axi_reset_edges = 0;
    both_reset_edges = 0;
    since_either_release = 0;
    core_reset_tail = 0;
    axi_reset_tail = 0;
    axi_rises_total = 0;
    last_axi_rise = 0;
    axi_period_strict = 0;
    axi_high_this_cycle = 0;
    axi_high_last_cycle = 0;
    link_prev = 0;
    link_rises = 0;
    link_rise_cycle = -100;
    responses_total = 0;
    cmt_messages_total = 0;
    commit_messages_total = 0;
    latency_max = 0;
    cmt_credit_limit = 0;
    cmt_credit_worst = 0;
    axi_bready_delay = 0;
    axi_rready_delay = 0;
    axi_abandon = 0;
    axi_release_checks = 0;
    in_core_reset = 0;
    core_release_cycle = 0;
    link_surely_down = 0;
    foreach (outcome_seen[i]) outcome_seen[i] = 0;
    for (int l = 0; l < 2; l++) begin
      req_valid[l] = 1'b0;
      req_data[l] = '0;
      credits[l] = 0;
      next_tag[l] = 0;
      lane_enable[l] = 1;
      send_while_down[l] = 0;
      lane_side[l] = l[0];
      last_send[l] = -1000;
      first_send_after_link[l] = -1;
      last_response[l] = 0;
    end
    foreach (initial_pulses[i]) initial_pulses[i] = 0;
    cmt_valid = 1'b0;
    cmt_data = '0;
    cmt_credits = 0;
    cmt_enable = 1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Every run asserts its resets after time 0, from the start state
    rst_core_cmd = (test_name == "powerup");
    rst_axi_cmd = (test_name == "powerup");
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    gen_on = 0;
    gen_next_wm = 0;
    w_sent = '0;

    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h1000_0000_01B3);
    if (prng_state == 0) prng_state = 64'h1;
    void'(env.rnd());

    env.gen_defaults();
    ts_counter = {2'b01, 38'(env.rnd64())};
    hash_inverse = hash_inverse_constant();
    if (hash_key(64'h1) != 64'h9E37_79B9_7F4A_7C15 ||
        hash_key(64'h0123_4567_89AB_CDEF) != 64'h8CE3_F7D1_9F33_17A2 ||
        hash_key(64'hFFFF_FFFF_FFFF_FFFF) != 64'h1A61_9CE5_AFDF_B722 ||
        hash_key(key_for(hash_inverse, 2'd1, 8'h2A, 54'h3)) != {54'h3, 8'h2A, 2'd1})
      env.fail("reference hash does not match the specification's test vectors");
    model = new();
    for (int s = 0; s < SLICES; s++) merge[s] = new();
    env.reset_slots();

    case (test_name)
      "workload": watchdog_cycles = 40000;
      "resets":   watchdog_cycles = 40000;
      "random":   watchdog_cycles = 40000;
      default:    watchdog_cycles = 30000;
    endcase

    if (test_name != "powerup") env.power_up();

    case (test_name)
      "workload": env.test_workload();
      "hazard":   env.test_hazard();
      "slots":    env.test_slots();
      "reclaim":  env.test_reclaim();
      "links":    env.test_links();
      "resets":   env.test_resets();
      "powerup":  env.test_powerup();
      "limits":   env.test_limits();
      "axi":      env.test_axi();
      "starve":   env.test_starve();
      "random":   env.test_random();
      default:    env.fail($sformatf("unknown test %s", test_name));
    endcase

    env.wait_quiet(2000);
    env.wait_credits_home(400);
    $display("responses %0d, commit port messages %0d", responses_total, cmt_messages_total);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
