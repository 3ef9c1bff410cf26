// ----------------------------------------------------------------------------
// mvcc_status_table.sv  Transaction status table, lookups and commit writes
// ----------------------------------------------------------------------------

module mvcc_status_table
  import mvcc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [SLICES-1:0]                   slice_rsp_valid,
  input  logic [SLICES-1:0][SLICE_RSP_W-1:0]  slice_rsp_data,
  input  logic                                push_valid,
  input  logic [SLOT_W-1:0]                   push_slot,
  input  logic [1:0]                          push_state,
  input  logic [TS_W-1:0]                     push_ts,
  output logic                                table_pop,
  output logic [SLICES-1:0]                   issue_hold,
  output logic [SLICES-1:0][1:0]              out_arrive,
  output logic [1:0][RSP_W-1:0]               out_word,
  output logic                                ready
);

  localparam int COPIES      = 2;
  localparam int QUEUE_DEPTH = 8;
  localparam int TABLE_ROW_W = 256;
  localparam int ENTRY_W     = 64;

  // Starvation hold: wait limit and length in cycles
  localparam logic [4:0] HOLD_WAIT   = 5'd23;
  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              aborted;
    logic [TS_W-1:0]   ts;
  } commit_msg_t;

  // Response fields kept after the table address is sent
  typedef struct packed {
    logic                 lane;
    logic [1:0]           entry;
    logic [RTAG_W-1:0]    rtag;
    logic [OUTCOME_W-1:0] outcome;
    logic                 found;
    logic                 lookup;
    logic [PTR_W-1:0]     ptr;
    logic [TS_W-1:0]      wts;
    logic [3:0]           occupancy;
    logic [1:0]           versions;
  } lookup_rsp_t;

  typedef struct packed {
    logic [RTAG_W-1:0]    rtag;
    logic [OUTCOME_W-1:0] outcome;
    logic                 found;
    logic                 lookup;
    logic [PTR_W-1:0]     ptr;
    logic [TS_W-1:0]      wts;
    logic [3:0]           occupancy;
    logic [1:0]           versions;
  } decode_rsp_t;

  typedef struct packed {
    logic [1:0]      state;
    logic [TS_W-1:0] ts;
  } held_entry_t;

  // ==========================================================================
  // Lookup registers beside the slices
  // ==========================================================================

  logic       [SLICES-1:0] lookup_valid;
  logic       [SLICES-1:0] lookup_need;
  slice_rsp_t              lookup_word [SLICES];
  slice_rsp_t              slice_word [SLICES];

  // The copy's read is decided here, so that it does not wait for the pair mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      lookup_need  <= '0;
    end else begin
      lookup_valid <= slice_rsp_valid;
      for (int s = 0; s < SLICES; s++) begin
        lookup_need[s] <= slice_rsp_valid[s] && slice_word[s].found && slice_word[s].lookup;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_lookup
    logic       lookup_clk;
    slice_rsp_t word;

    mvcc_clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      (slice_rsp_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    assign slice_word[s] = slice_rsp_data[s];

    always_ff @(posedge lookup_clk) begin
      word <= slice_rsp_data[s];
    end

    assign lookup_word[s] = word;
  end

  // ==========================================================================
  // Clear after reset
  // ==========================================================================

  logic       clear_done;
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_addr <= 8'd0;
    end else if (!clear_done) begin
      clear_addr <= clear_addr + 8'd1;
      clear_done <= (clear_addr == 8'hFF);
    end
  end

  assign ready = clear_done;

  // ==========================================================================
  // Commit queue
  // ==========================================================================

  commit_msg_t queue [QUEUE_DEPTH];
  commit_msg_t queue_head;
  logic [2:0]  queue_wr_ptr;
  logic [2:0]  queue_rd_ptr;
  logic [3:0]  queue_count;
  logic        queue_pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clk;
    commit_msg_t entry;

    mvcc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_valid && (queue_wr_ptr == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{slot: push_slot, aborted: (push_state == WS_ABORTED), ts: push_ts};
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_ptr <= 3'd0;
      queue_rd_ptr <= 3'd0;
      queue_count  <= 4'd0;
    end else begin
      queue_wr_ptr <= queue_wr_ptr + 3'(push_valid);
      queue_rd_ptr <= queue_rd_ptr + 3'(queue_pop);
      queue_count  <= queue_count + 4'(push_valid) - 4'(queue_pop);
    end
  end

  assign queue_head = queue[queue_rd_ptr];

  // ==========================================================================
  // Copy arbitration
  // ==========================================================================

  slice_rsp_t               pair_word [COPIES];
  logic [COPIES-1:0]        pair_valid;
  logic [COPIES-1:0]        pair_sel;
  logic [COPIES-1:0]        lookup_read;
  logic [COPIES-1:0]        copy_free;
  logic [COPIES-1:0][7:0]   lookup_addr;

  logic                     pending_valid;
  logic [COPIES-1:0]        pending_written;
  logic [7:0]               pending_addr;
  logic [TABLE_ROW_W-1:0]   pending_row;
  logic                     merge_now;
  logic                     merge_copy;
  logic                     commit_read;
  logic                     commit_read_copy;
  logic [COPIES-1:0]        commit_write;
  logic                     commit_done;

  // Slices 2p and 2p+1 issue on opposite phases, so at most one of the pair
  // presents a response in any cycle.
  always_comb begin
    for (int p = 0; p < COPIES; p++) begin
      pair_sel[p]    = lookup_valid[2*p+1];
      pair_valid[p]  = lookup_valid[2*p] || lookup_valid[2*p+1];
      pair_word[p]   = pair_sel[p] ? lookup_word[2*p+1] : lookup_word[2*p];
      lookup_read[p] = lookup_need[2*p] || lookup_need[2*p+1];
      lookup_addr[p] = pair_word[p].writer[SLOT_W-1:2];
      copy_free[p]   = clear_done && !lookup_read[p];
    end
  end

  // One message at a time: read, merge, then one write to each copy
  assign commit_read      = clear_done && !pending_valid && !merge_now && (queue_count != 4'd0) &&
                            (copy_free != 2'b00);
  assign commit_read_copy = !copy_free[0];

  always_comb begin
    for (int p = 0; p < COPIES; p++) begin
      commit_write[p] = pending_valid && !pending_written[p] && copy_free[p];
    end
  end

  assign commit_done = pending_valid && ((pending_written | commit_write) == 2'b11);
  assign queue_pop   = commit_done;

  // ==========================================================================
  // Table copies
  // ==========================================================================

  logic [COPIES-1:0]                  copy_ce;
  logic [COPIES-1:0]                  copy_we;
  logic [COPIES-1:0][7:0]             copy_addr;
  logic [TABLE_ROW_W-1:0]             copy_wd;
  logic [COPIES-1:0][TABLE_ROW_W-1:0] copy_rd;

  always_comb begin
    for (int p = 0; p < COPIES; p++) begin
      copy_ce[p]   = 1'b0;
      copy_we[p]   = 1'b0;
      copy_addr[p] = pending_addr;
      if (!clear_done) begin
        copy_ce[p]   = rst_n;
        copy_we[p]   = 1'b1;
        copy_addr[p] = clear_addr;
      end else if (lookup_read[p]) begin
        copy_ce[p]   = 1'b1;
        copy_addr[p] = lookup_addr[p];
      end else if (commit_read && (commit_read_copy == 1'(p))) begin
        copy_ce[p]   = 1'b1;
        copy_addr[p] = queue_head.slot[SLOT_W-1:2];
      end else if (commit_write[p]) begin
        copy_ce[p]   = 1'b1;
        copy_we[p]   = 1'b1;
      end
    end
  end

  assign copy_wd = clear_done ? pending_row : '0;

  mvcc_sram_256x256 u_copy_a (
    .clk        (clk),
    .enable     (copy_ce[0]),
    .write      (copy_we[0]),
    .address    (copy_addr[0]),
    .write_data (copy_wd),
    .read_data  (copy_rd[0])
  );

  mvcc_sram_256x256 u_copy_b (
    .clk        (clk),
    .enable     (copy_ce[1]),
    .write      (copy_we[1]),
    .address    (copy_addr[1]),
    .write_data (copy_wd),
    .read_data  (copy_rd[1])
  );

  // ==========================================================================
  // Merge and pending row
  // ==========================================================================

  logic [TABLE_ROW_W-1:0] merge_source;
  logic [TABLE_ROW_W-1:0] merged_row;
  logic [1:0]             merge_state;
  logic                   pending_clk;

  assign merge_state = queue_head.aborted ? WS_ABORTED : WS_COMMITTED;

  always_comb begin
    merge_source = copy_rd[merge_copy];
    merged_row   = merge_source;
    for (int e = 0; e < 4; e++) begin
      if (queue_head.slot[1:0] == 2'(e)) begin
        merged_row[e*ENTRY_W +: ENTRY_W] = {22'd0, merge_state, queue_head.ts};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_now       <= 1'b0;
      merge_copy      <= 1'b0;
      pending_valid   <= 1'b0;
      pending_written <= '0;
      table_pop       <= 1'b0;
    end else begin
      merge_now <= commit_read;
      if (commit_read) begin
        merge_copy <= commit_read_copy;
      end
      if (merge_now) begin
        pending_valid   <= 1'b1;
        pending_written <= '0;
      end else if (commit_done) begin
        pending_valid <= 1'b0;
      end else begin
        pending_written <= pending_written | commit_write;
      end
      table_pop <= commit_done;
    end
  end

  mvcc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (merge_now),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_row  <= merged_row;
    pending_addr <= queue_head.slot[SLOT_W-1:2];
  end

  // ==========================================================================
  // Starvation hold
  // ==========================================================================

  logic [4:0] wait_count;
  logic [2:0] hold_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
      hold_count <= 3'd0;
      issue_hold <= '0;
    end else begin
      if ((queue_count == 4'd0) || commit_done) begin
        wait_count <= 5'd0;
      end else if (wait_count == HOLD_WAIT) begin
        wait_count <= 5'd0;
      end else begin
        wait_count <= wait_count + 5'd1;
      end
      if ((queue_count != 4'd0) && !commit_done && (wait_count == HOLD_WAIT)) begin
        hold_count <= HOLD_CYCLES;
      end else if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
      issue_hold <= {SLICES{hold_count != 3'd0}};
    end
  end

  // ==========================================================================
  // Lookup pipeline and writer-state decode
  // ==========================================================================

  logic       [COPIES-1:0] stage1_valid;
  logic       [COPIES-1:0] stage1_sel;
  logic       [COPIES-1:0] stage1_read;
  logic       [COPIES-1:0] stage1_bypass;
  lookup_rsp_t             stage1_word [COPIES];
  logic [SLICES-1:0][1:0]  stage2_arrive;
  decode_rsp_t             stage2_word [COPIES];
  held_entry_t             stage2_entry [COPIES];

  // Arrivals are decoded by slice and lane a stage early for the gather
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid  <= '0;
      stage2_arrive <= '0;
    end else begin
      stage1_valid <= pair_valid;
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < 2; l++) begin
          stage2_arrive[s][l] <= stage1_valid[s / 2] && (stage1_sel[s / 2] == 1'(s % 2)) &&
                                 (stage1_word[s / 2].lane == 1'(l));
        end
      end
    end
  end

  for (genvar p = 0; p < COPIES; p++) begin : g_pipe
    logic         stage1_clk;
    logic         stage2_clk;
    logic         entry_clk;
    logic [1:0]   entry_index;
    table_entry_t read_entry;
    table_entry_t held_entry;
    logic         stage1_sel_q;
    logic         stage1_read_q;
    logic         stage1_bypass_q;
    lookup_rsp_t  stage1_word_q;
    decode_rsp_t  stage2_word_q;
    held_entry_t  stage2_entry_q;

    mvcc_clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (pair_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    // A lookup of the pending row takes its entry from the pending row until
    // this copy has been written.
    always_ff @(posedge stage1_clk) begin
      stage1_sel_q    <= pair_sel[p];
      stage1_word_q   <= '{lane: pair_word[p].lane, entry: pair_word[p].writer[1:0],
                           rtag: pair_word[p].rtag, outcome: pair_word[p].outcome,
                           found: pair_word[p].found, lookup: pair_word[p].lookup,
                           ptr: pair_word[p].ptr, wts: pair_word[p].wts,
                           occupancy: pair_word[p].occupancy, versions: pair_word[p].versions};
      stage1_read_q   <= lookup_read[p];
      stage1_bypass_q <= pending_valid && !pending_written[p] && (pending_addr == lookup_addr[p]);
    end

    assign stage1_sel[p]    = stage1_sel_q;
    assign stage1_word[p]   = stage1_word_q;
    assign stage1_read[p]   = stage1_read_q;
    assign stage1_bypass[p] = stage1_bypass_q;

    mvcc_clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage1_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
      stage2_word_q <= '{rtag: stage1_word[p].rtag, outcome: stage1_word[p].outcome,
                         found: stage1_word[p].found, lookup: stage1_word[p].lookup,
                         ptr: stage1_word[p].ptr, wts: stage1_word[p].wts,
                         occupancy: stage1_word[p].occupancy, versions: stage1_word[p].versions};
    end

    assign stage2_word[p] = stage2_word_q;

    // The macro output is only defined in the cycle after a read
    assign entry_index = stage1_word[p].entry;
    assign read_entry  = copy_rd[p][entry_index*ENTRY_W +: ENTRY_W];
    assign held_entry  = pending_row[entry_index*ENTRY_W +: ENTRY_W];

    mvcc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stage1_valid[p] && stage1_read[p]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stage2_entry_q <= stage1_bypass[p] ? '{state: held_entry.state, ts: held_entry.ts} :
                                           '{state: read_entry.state, ts: read_entry.ts};
    end

    assign stage2_entry[p] = stage2_entry_q;

    // Writer state
    logic [1:0] writer_state;
    rsp_word_t  word;

    always_comb begin
      if (!stage2_word[p].found) begin
        writer_state = WS_NONE;
      end else if (!stage2_word[p].lookup) begin
        writer_state = WS_COMMITTED;
      end else if ((stage2_entry[p].ts == stage2_word[p].wts) && (stage2_entry[p].state != WS_NONE)) begin
        writer_state = stage2_entry[p].state;
      end else if (stage2_entry[p].ts > stage2_word[p].wts) begin
        writer_state = WS_COMMITTED;
      end else begin
        writer_state = WS_ACTIVE;
      end
    end

    always_comb begin
      word.tag          = stage2_word[p].rtag;
      word.outcome      = stage2_word[p].outcome;
      word.ptr          = stage2_word[p].ptr;
      word.wts          = stage2_word[p].wts;
      word.writer_state = writer_state;
      word.occupancy    = stage2_word[p].occupancy;
      word.versions     = stage2_word[p].versions;
    end

    assign out_word[p] = word;
  end

  assign out_arrive = stage2_arrive;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar p = 0; p < COPIES; p++) begin : g_check
    pair_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
      !(lookup_valid[2*p] && lookup_valid[2*p+1]));
  end

endmodule
