// ----------------------------------------------------------------------------
// mvcc_ref_model.sv  Operation-level reference model of mvcc_engine
// ----------------------------------------------------------------------------

package mvcc_ref_model_pkg;

  import mvcc_pkg::*;

  // ==========================================================================
  // Hash
  // ==========================================================================

  localparam logic [63:0] POLY_LOW = 64'h0000_0000_0000_001B;

  function automatic logic [63:0] gf_mul(logic [63:0] a, logic [63:0] b);
    logic [63:0] product;
    product = '0;
    for (int i = 63; i >= 0; i--) begin
      product = {product[62:0], 1'b0} ^ (product[63] ? POLY_LOW : 64'h0);
      if (b[i]) product ^= a;
    end
    return product;
  endfunction

  function automatic logic [63:0] hash_key(logic [63:0] key);
    return gf_mul(key, HASH_CONSTANT);
  endfunction

  // C^(2^64 - 2) is the inverse of C
  function automatic logic [63:0] hash_inverse_constant();
    logic [63:0] result;
    result = 64'h1;
    for (int i = 63; i >= 0; i--) begin
      result = gf_mul(result, result);
      if (i != 0) result = gf_mul(result, HASH_CONSTANT);
    end
    return result;
  endfunction

  function automatic logic [63:0] key_for(logic [63:0] inverse, logic [1:0] slice,
                                          logic [7:0] bucket, logic [53:0] tag);
    return gf_mul({tag, bucket, slice}, inverse);
  endfunction

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic              valid;
    logic [SLOT_W-1:0] writer;
    logic [PTR_W-1:0]  ptr;
    logic [TS_W-1:0]   rts;
    logic [TS_W-1:0]   wts;
    logic [TAG_W-1:0]  tag;
  } model_way_t;

  typedef struct {
    logic [1:0]        slice;
    logic [7:0]        bucket;
    logic [TAG_W-1:0]  tag;
    logic [3:0]        outcome;
    bit                found;
    model_way_t        visible;
    int                visible_way;
    int                target_way;
    int                free_way;
    logic [3:0]        occupancy;
    logic [1:0]        versions;
    bit                raises_floor;
    logic [TS_W-1:0]   floor_raise;
    bit                floor_used;
  } op_result_t;

  typedef struct {
    longint            cycle;
    logic [1:0]        state;
    logic [TS_W-1:0]   ts;
  } table_event_t;

  typedef struct {
    longint            cycle;
    logic [TS_W-1:0]   value;
  } watermark_event_t;

  // ==========================================================================
  // Engine state at operation level
  // ==========================================================================

  class mvcc_ref_model;

    model_way_t        ways [SLICES][BUCKETS][WAYS];
    logic [TS_W-1:0]   floor [SLICES];
    logic [TS_W-1:0]   watermark;
    logic [1:0]        entry_state [1024];
    logic [TS_W-1:0]   entry_ts [1024];

    // Accepted messages, for the D_cmt and D_wm windows
    table_event_t      table_history [1024][$];
    watermark_event_t  watermark_history [$];
    logic [TS_W-1:0]   watermark_before_history;

    int                d_cmt = 400;
    int                d_wm  = 4;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (ways[s, b, w]) ways[s][b][w] = '0;
      foreach (floor[s]) floor[s] = '0;
      watermark = '0;
      watermark_before_history = '0;
      watermark_history.delete();
      for (int i = 0; i < 1024; i++) begin
        entry_state[i] = WS_NONE;
        entry_ts[i] = '0;
        table_history[i].delete();
      end
    endfunction

    function mvcc_ref_model clone();
      mvcc_ref_model copy;
      copy = new();
      for (int s = 0; s < SLICES; s++) begin
        copy.floor[s] = floor[s];
        for (int b = 0; b < BUCKETS; b++)
          for (int w = 0; w < WAYS; w++) copy.ways[s][b][w] = ways[s][b][w];
      end
      copy.watermark = watermark;
      for (int i = 0; i < 1024; i++) begin
        copy.entry_state[i] = entry_state[i];
        copy.entry_ts[i] = entry_ts[i];
        copy.table_history[i] = table_history[i];
      end
      copy.watermark_history = watermark_history;
      copy.watermark_before_history = watermark_before_history;
      return copy;
    endfunction

    // ------------------------------------------------------------------------
    // Operations, section 4.2 and 4.3
    // ------------------------------------------------------------------------

    function op_result_t predict(req_word_t req, logic [TS_W-1:0] w, bit floor_above);
      op_result_t r;
      logic [63:0] h;
      int key_ways;
      int occupied;
      model_way_t way;
      model_way_t target;
      bit condition;

      h = hash_key(req.key);
      r.slice = h[1:0];
      r.bucket = h[9:2];
      r.tag = h[63:10];
      r.found = 0;
      r.visible = '0;
      r.visible_way = -1;
      r.target_way = -1;
      r.free_way = -1;
      r.raises_floor = 0;
      r.floor_raise = '0;
      r.floor_used = 0;
      key_ways = 0;
      occupied = 0;

      // Way scan
      for (int i = 0; i < WAYS; i++) begin
        way = ways[r.slice][r.bucket][i];
        if (!way.valid) begin
          if (r.free_way < 0) r.free_way = i;
          continue;
        end
        occupied++;
        if (way.tag != r.tag) continue;
        key_ways++;
        if (way.wts <= req.ts && (!r.found || way.wts > r.visible.wts)) begin
          r.found = 1;
          r.visible = way;
          r.visible_way = i;
        end
        if (way.wts == req.ts) r.target_way = i;
      end

      // Outcome
      case (req.op)
        OP_READ: begin
          if (r.found) begin
            r.outcome = OUT_READ_HIT;
          end else begin
            r.outcome = OUT_READ_MISS;
            r.raises_floor = 1;
            r.floor_raise = req.ts;
          end
        end

        OP_WRITE: begin
          r.floor_used = !r.found;
          if ((r.found && r.visible.rts > req.ts) || (!r.found && floor_above)) begin
            r.outcome = OUT_WRITE_ABORT_LATE;
          end else if (r.found && r.visible.wts == req.ts && r.visible.writer == req.slot) begin
            r.outcome = OUT_WRITE_REPLACED;
          end else if (r.found && r.visible.wts == req.ts) begin
            r.outcome = OUT_WRITE_ABORT_CONFLICT;
          end else if (r.free_way >= 0) begin
            r.outcome = OUT_WRITE_INSTALLED;
            occupied++;
            key_ways++;
          end else begin
            r.outcome = OUT_WRITE_ABORT_FULL;
          end
        end

        OP_RECLAIM: begin
          condition = 0;
          if (r.target_way >= 0) begin
            target = ways[r.slice][r.bucket][r.target_way];
            case (req.ptr[1:0])
              RECLAIM_SUPERSEDE: begin
                for (int i = 0; i < WAYS; i++) begin
                  way = ways[r.slice][r.bucket][i];
                  if (i != r.target_way && way.valid && way.tag == r.tag &&
                      target.wts < way.wts && way.wts < w)
                    condition = 1;
                end
              end
              RECLAIM_RETRACT: condition = (target.writer == req.slot) && (target.wts >= w);
              RECLAIM_EVICT:   condition = (key_ways == 1) && (target.wts < w);
              default:         condition = 0;
            endcase
          end
          if (condition) begin
            r.outcome = OUT_RECLAIM_FREED;
            r.raises_floor = 1;
            r.floor_raise = target.rts;
            occupied--;
            key_ways--;
          end else begin
            r.outcome = OUT_RECLAIM_REFUSED;
          end
        end

        default: r.outcome = OUT_REJECTED;
      endcase

      r.occupancy = 4'(occupied);
      r.versions = (key_ways > 3) ? 2'd3 : 2'(key_ways);
      return r;
    endfunction

    function void apply(req_word_t req, op_result_t r);
      case (r.outcome)
        OUT_READ_HIT: begin
          if (ways[r.slice][r.bucket][r.visible_way].rts < req.ts)
            ways[r.slice][r.bucket][r.visible_way].rts = req.ts;
        end
        OUT_WRITE_INSTALLED: begin
          ways[r.slice][r.bucket][r.free_way] = '{valid: 1'b1, writer: req.slot, ptr: req.ptr,
                                                 rts: req.ts, wts: req.ts, tag: r.tag};
        end
        OUT_WRITE_REPLACED: ways[r.slice][r.bucket][r.visible_way].ptr = req.ptr;
        OUT_RECLAIM_FREED:  ways[r.slice][r.bucket][r.target_way] = '0;
        default: ;
      endcase
      if (r.raises_floor && r.floor_raise > floor[r.slice]) floor[r.slice] = r.floor_raise;
    endfunction

    // ------------------------------------------------------------------------
    // Writer state, section 4.5
    // ------------------------------------------------------------------------

    function logic [1:0] decode_writer_state(op_result_t r, logic [TS_W-1:0] w,
                                             logic [1:0] state, logic [TS_W-1:0] ts);
      if (!r.found) return WS_NONE;
      if (r.visible.wts < w) return WS_COMMITTED;
      if (ts == r.visible.wts && state != WS_NONE) return state;
      if (ts > r.visible.wts) return WS_COMMITTED;
      return WS_ACTIVE;
    endfunction

    // ------------------------------------------------------------------------
    // Commit port
    // ------------------------------------------------------------------------

    function void table_write(longint cycle, logic [SLOT_W-1:0] slot, logic [1:0] state,
                              logic [TS_W-1:0] ts);
      table_event_t e;
      entry_state[slot] = state;
      entry_ts[slot] = ts;
      e.cycle = cycle;
      e.state = state;
      e.ts = ts;
      table_history[slot].push_back(e);
    endfunction

    function void watermark_message(longint cycle, logic [TS_W-1:0] value);
      watermark_event_t e;
      if (value > watermark) watermark = value;
      e.cycle = cycle;
      e.value = watermark;
      watermark_history.push_back(e);
    endfunction

    // Table entries a response leaving in cycle s may show: the newest
    // entry accepted by s - D_cmt - 1 and every later one
    function void entry_candidates(logic [SLOT_W-1:0] slot, longint s,
                                   ref table_event_t list[$]);
      table_event_t oldest;
      list.delete();
      oldest.cycle = -1;
      oldest.state = WS_NONE;
      oldest.ts = '0;
      for (int i = 0; i < table_history[slot].size(); i++) begin
        if (table_history[slot][i].cycle <= s - d_cmt - 1) oldest = table_history[slot][i];
        else if (table_history[slot][i].cycle < s) list.push_back(table_history[slot][i]);
      end
      list.push_front(oldest);
    endfunction

    // Watermarks an operation requested in cycle q and answered in cycle s
    // may have used: every message accepted by q - D_wm is seen
    function void watermark_candidates(longint q, longint s, ref logic [TS_W-1:0] list[$]);
      logic [TS_W-1:0] seen;
      list.delete();
      seen = watermark_before_history;
      foreach (watermark_history[i]) begin
        if (watermark_history[i].cycle <= q - d_wm) seen = watermark_history[i].value;
        else if (watermark_history[i].cycle < s && watermark_history[i].value != seen &&
                 (list.size() == 0 || list[$] != watermark_history[i].value))
          list.push_back(watermark_history[i].value);
      end
      list.push_front(seen);
    endfunction

    // Drop history that no response can still reach
    function void prune(longint now);
      while (watermark_history.size() > 1 && watermark_history[1].cycle < now - 4000) begin
        watermark_before_history = watermark_history[0].value;
        void'(watermark_history.pop_front());
      end
    endfunction

    function void prune_slot(logic [SLOT_W-1:0] slot, longint now);
      while (table_history[slot].size() > 1 && table_history[slot][1].cycle < now - 4000)
        void'(table_history[slot].pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // Host queries
    // ------------------------------------------------------------------------

    // Versions of a key, in way order
    function void key_versions(logic [63:0] key, ref model_way_t list[$]);
      logic [63:0] h;
      h = hash_key(key);
      list.delete();
      for (int i = 0; i < WAYS; i++)
        if (ways[h[1:0]][h[9:2]][i].valid && ways[h[1:0]][h[9:2]][i].tag == h[63:10])
          list.push_back(ways[h[1:0]][h[9:2]][i]);
    endfunction

  endclass

  // ==========================================================================
  // Lane order of one slice
  // ==========================================================================

  // The two lanes of a slice are merged in an order that the bench cannot
  // see. With the lanes on disjoint buckets they meet only through F, so a
  // merge is a lattice path and F at each point is the larger of the prefix
  // maxima of the raises of both lanes. The live set holds the points that
  // some consistent merge can still pass through.
  class lane_merge;

    typedef struct {
      longint          q;
      longint          s;
      bit              known;
      logic [TS_W-1:0] raise_max;
      logic [TS_W-1:0] ts;
      int              need;
      int              tag;
    } merge_op_t;

    merge_op_t         ops [2][$];
    longint            first [2];
    logic [TS_W-1:0]   dropped_max [2];
    longint            dropped_q [2];
    logic [TS_W-1:0]   base;
    bit                live [longint];
    string             last_failure;

    function new();
      reset('0);
    endfunction

    function void reset(logic [TS_W-1:0] floor_now);
      for (int l = 0; l < 2; l++) begin
        ops[l].delete();
        first[l] = 0;
        dropped_max[l] = '0;
        dropped_q[l] = -1_000_000;
      end
      base = floor_now;
      live.delete();
      live[0] = 1;
    endfunction

    // Once everything sent is answered, one point must remain: the end
    function bit settled();
      longint last;
      last = ((first[0] + ops[0].size()) << 32) | (first[1] + ops[1].size());
      return live.size() == 1 && live.exists(last);
    endfunction

    function void sent(int lane, longint q, int tag);
      merge_op_t op;
      op.q = q;
      op.s = 0;
      op.known = 0;
      op.raise_max = '0;
      op.ts = '0;
      op.need = 0;
      op.tag = tag;
      ops[lane].push_back(op);
    endfunction

    local function logic [TS_W-1:0] prefix_max(int lane, longint index);
      if (index == first[lane]) return dropped_max[lane];
      return ops[lane][index - first[lane] - 1].raise_max;
    endfunction

    local function longint last_q(int lane, longint index);
      if (index == first[lane]) return dropped_q[lane];
      return ops[lane][index - first[lane] - 1].q;
    endfunction

    // need: 0 none, 1 F > ts, 2 F <= ts
    function bit answered(int lane, int tag, longint s, bit raises, logic [TS_W-1:0] raise,
                          logic [TS_W-1:0] ts, int need);
      int index = -1;
      logic [TS_W-1:0] previous;
      for (int i = 0; i < ops[lane].size(); i++) if (!ops[lane][i].known) begin
        index = i;
        break;
      end
      if (index < 0 || ops[lane][index].tag != tag) begin
        last_failure = $sformatf("lane %0d answer for tag %0d is not the oldest open operation",
                                 lane, tag);
        return 0;
      end
      previous = (index == 0) ? dropped_max[lane] : ops[lane][index - 1].raise_max;
      ops[lane][index].known = 1;
      ops[lane][index].s = s;
      ops[lane][index].ts = ts;
      ops[lane][index].need = need;
      ops[lane][index].raise_max = (raises && raise > previous) ? raise : previous;
      return expand(lane, first[lane] + index);
    endfunction

    // Returns 1 when the direction is settled for this point
    local function bit step(int lane, longint x, longint y, ref longint next_points[$]);
      int other = 1 - lane;
      longint position = x - first[lane];
      longint other_position = y - first[other];
      merge_op_t op;
      logic [TS_W-1:0] f;
      bit ok;

      if (position < ops[lane].size()) begin
        op = ops[lane][position];
        if (!op.known) return 0;
        ok = last_q(other, y) < op.s;
        if (other_position < ops[other].size() && ops[other][other_position].known &&
            !(op.q < ops[other][other_position].s))
          ok = 0;
        f = base;
        if (prefix_max(lane, x) > f) f = prefix_max(lane, x);
        if (prefix_max(other, y) > f) f = prefix_max(other, y);
        if (op.need == 1 && !(f > op.ts)) ok = 0;
        if (op.need == 2 && !(f <= op.ts)) ok = 0;
        if (ok) next_points.push_back((lane == 0) ? (((x + 1) << 32) | y) : ((y << 32) | (x + 1)));
        return 1;
      end

      // A later request of this lane is sent after every answer seen so far,
      // so it can only go ahead of an unanswered operation of the other lane
      if (other_position < ops[other].size() && ops[other][other_position].known) return 1;
      return 0;
    endfunction

    // Moves the live points whose operation on this lane has just become
    // known, and whatever those moves enable in turn
    function bit expand(int lane, longint index);
      longint work[$];
      longint next_points[$];
      longint point;
      longint i;
      longint j;
      bit settled0;
      bit settled1;
      longint imin;
      longint jmin;

      foreach (live[k]) begin
        i = k >> 32;
        j = k & 64'hFFFF_FFFF;
        if ((lane == 0 ? i : j) == index) work.push_back(k);
      end
      while (work.size() > 0) begin
        point = work.pop_front();
        if (!live.exists(point)) continue;
        i = point >> 32;
        j = point & 64'hFFFF_FFFF;
        next_points.delete();
        settled0 = step(0, i, j, next_points);
        settled1 = step(1, j, i, next_points);
        foreach (next_points[m]) if (!live.exists(next_points[m])) begin
          live[next_points[m]] = 1;
          work.push_back(next_points[m]);
        end
        if (settled0 && settled1) live.delete(point);
      end

      if (live.size() == 0) begin
        last_failure = "no order of the two lanes explains the floor outcomes";
        return 0;
      end

      // Forget operations that every live point has passed
      imin = 64'h7FFF_FFFF_FFFF_FFFF;
      jmin = 64'h7FFF_FFFF_FFFF_FFFF;
      foreach (live[k]) begin
        i = k >> 32;
        j = k & 64'hFFFF_FFFF;
        if (i < imin) imin = i;
        if (j < jmin) jmin = j;
      end
      while (first[0] < imin) begin
        dropped_max[0] = ops[0][0].raise_max;
        dropped_q[0] = ops[0][0].q;
        void'(ops[0].pop_front());
        first[0]++;
      end
      while (first[1] < jmin) begin
        dropped_max[1] = ops[1][0].raise_max;
        dropped_q[1] = ops[1][0].q;
        void'(ops[1].pop_front());
        first[1]++;
      end
      return 1;
    endfunction

  endclass

endpackage
