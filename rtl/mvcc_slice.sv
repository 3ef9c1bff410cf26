// ----------------------------------------------------------------------------
// mvcc_slice.sv  Slice partition: queue, bucket pipeline, response
// ----------------------------------------------------------------------------

module mvcc_slice
  import mvcc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   req_valid,
  input  logic [SLICE_REQ_W-1:0] req_data,
  output logic                   req_credit,
  input  logic [TS_W-1:0]        watermark,
  input  logic                   issue_phase,
  input  logic                   issue_hold,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic                   rsp_valid,
  output logic [SLICE_RSP_W-1:0] rsp_data,
  input  logic [1:0]             rsp_credit,
  output logic [TS_W-1:0]        floor,
  output logic                   ready,
  output logic [3:0]             scan_out
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic            rst_n_q;
  logic            req_valid_q;
  slice_req_t      req_q;
  logic [TS_W-1:0] watermark_q;
  logic            issue_phase_q;
  logic            issue_hold_q;
  logic [1:0]      rsp_credit_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_valid_q   <= 1'b0;
      issue_phase_q <= 1'b0;
      issue_hold_q  <= 1'b0;
      rsp_credit_q  <= '0;
    end else begin
      req_valid_q   <= req_valid;
      issue_phase_q <= issue_phase;
      issue_hold_q  <= issue_hold;
      rsp_credit_q  <= rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    req_q       <= req_data;
    watermark_q <= watermark;
  end

  // Chains are stitched by the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Queue and issue
  // ==========================================================================

  logic                head_valid;
  slice_req_t          head;
  logic                issue;
  logic                macro_enable;
  logic                macro_write;
  logic                macro_wipe;
  logic [BUCKET_W-1:0] macro_address;
  logic                newest_valid;
  logic [BUCKET_W-1:0] newest_bucket;

  mvcc_slice_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .push       (req_valid_q),
    .push_data  (req_q),
    .pop        (issue),
    .head_valid (head_valid),
    .head       (head),
    .credit     (req_credit)
  );

  mvcc_slice_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .issue_phase   (issue_phase_q),
    .issue_hold    (issue_hold_q),
    .head_valid    (head_valid),
    .head_lane     (head.lane),
    .head_bucket   (head.bucket),
    .rsp_credit    (rsp_credit_q),
    .write_valid   (newest_valid),
    .write_bucket  (newest_bucket),
    .issue         (issue),
    .ready         (ready),
    .macro_enable  (macro_enable),
    .macro_write   (macro_write),
    .macro_wipe    (macro_wipe),
    .macro_address (macro_address)
  );

  // ==========================================================================
  // Stages M, R, S and U
  // ==========================================================================

  slice_req_t m_req;
  slice_req_t r_req;
  slice_req_t s_req;
  slice_req_t u_req;
  logic       m_valid;
  logic       r_valid;
  logic       s_valid;
  logic       u_valid;
  logic       newest_load;
  logic       older_load;

  always_ff @(posedge clk) begin
    m_req <= head;
    r_req <= m_req;
    s_req <= r_req;
    u_req <= s_req;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      m_valid <= 1'b0;
      r_valid <= 1'b0;
      s_valid <= 1'b0;
      u_valid <= 1'b0;
    end else begin
      m_valid <= issue;
      r_valid <= m_valid;
      s_valid <= r_valid;
      u_valid <= s_valid;
    end
  end

  // New-row history, shifted once per slot
  assign newest_load = issue_phase_q && u_valid;
  assign older_load  = issue_phase_q && newest_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      newest_valid <= 1'b0;
    end else if (issue_phase_q) begin
      newest_valid <= u_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (newest_load) begin
      newest_bucket <= u_req.bucket;
    end
  end

  // ==========================================================================
  // Ways
  // ==========================================================================

  logic [WAYS-1:0]             way_valid;
  logic [WAYS-1:0]             key_match;
  logic [WAYS-1:0]             wts_not_above;
  logic [WAYS-1:0]             wts_equal;
  logic [WAYS-1:0]             wts_below_watermark;
  logic [WAYS-1:0]             rts_above;
  logic [WAYS-1:0]             writer_equal;
  logic [WAYS-1:0][TS_W-1:0]   wts;
  logic [WAYS-1:0]             visible;
  logic [WAYS-1:0]             install;
  logic [WAYS-1:0]             replace;
  logic [WAYS-1:0]             bump;
  logic [WAYS-1:0]             free;
  logic [WAYS-1:0][SLOT_W-1:0] visible_writer;
  logic [WAYS-1:0][PTR_W-1:0]  visible_ptr;
  logic [WAYS-1:0][TS_W-1:0]   visible_wts;
  logic [WAYS-1:0][TS_W-1:0]   visible_rts;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    way_t read_way;
    way_t write_way;

    mvcc_sram_256x128 u_sram_low (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (write_way[127:0]),
      .read_data  (read_way[127:0])
    );

    mvcc_sram_256x64 u_sram_high (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (write_way[WAY_W-1:128]),
      .read_data  (read_way[WAY_W-1:128])
    );

    mvcc_way_bank u_bank (
      .clk                 (clk),
      .scan_en             (scan_en),
      .row_load            (r_valid),
      .read_way            (read_way),
      .read_bucket         (r_req.bucket),
      .update_valid        (u_valid),
      .update_bucket       (u_req.bucket),
      .newest_valid        (newest_valid),
      .newest_bucket       (newest_bucket),
      .select_load         (s_valid),
      .select_tag          (s_req.tag),
      .select_ts           (s_req.ts),
      .select_slot         (s_req.slot),
      .watermark           (watermark_q),
      .way_valid           (way_valid[w]),
      .key_match           (key_match[w]),
      .wts_not_above       (wts_not_above[w]),
      .wts_equal           (wts_equal[w]),
      .wts_below_watermark (wts_below_watermark[w]),
      .rts_above           (rts_above[w]),
      .writer_equal        (writer_equal[w]),
      .wts                 (wts[w]),
      .visible             (visible[w]),
      .install             (install[w]),
      .replace             (replace[w]),
      .bump                (bump[w]),
      .free                (free[w]),
      .update_tag          (u_req.tag),
      .update_ts           (u_req.ts),
      .update_slot         (u_req.slot),
      .update_ptr          (u_req.ptr),
      .visible_writer      (visible_writer[w]),
      .visible_ptr         (visible_ptr[w]),
      .visible_wts         (visible_wts[w]),
      .visible_rts         (visible_rts[w]),
      .newest_load         (newest_load),
      .older_load          (older_load),
      .wipe                (macro_wipe),
      .write_way           (write_way)
    );
  end

  // ==========================================================================
  // Version select and update
  // ==========================================================================

  logic [WAYS-1:0] free_lowest;
  logic            free_any;
  logic [3:0]      occupancy_u;
  logic [3:0]      versions_u;
  logic [WAYS-1:0] match_u;
  logic [WAYS-1:0] equal_u;
  logic [WAYS-1:0] below_u;
  logic [WAYS-1:0] rts_above_u;
  logic [WAYS-1:0] writer_equal_u;
  logic            superseded;
  slice_rsp_t      rsp_word;

  mvcc_version_select u_select (
    .clk                 (clk),
    .way_valid           (way_valid),
    .key_match           (key_match),
    .wts_not_above       (wts_not_above),
    .wts_equal           (wts_equal),
    .wts_below_watermark (wts_below_watermark),
    .rts_above           (rts_above),
    .writer_equal        (writer_equal),
    .wts                 (wts),
    .visible_q           (visible),
    .free_lowest_q       (free_lowest),
    .free_any_q          (free_any),
    .occupancy_q         (occupancy_u),
    .versions_q          (versions_u),
    .match_q             (match_u),
    .equal_q             (equal_u),
    .below_q             (below_u),
    .rts_above_q         (rts_above_u),
    .writer_equal_q      (writer_equal_u),
    .superseded_q        (superseded)
  );

  mvcc_slice_update u_update (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .select_ts           (s_req.ts),
    .update_valid        (u_valid),
    .update_lane         (u_req.lane),
    .update_rtag         (u_req.rtag),
    .update_op           (u_req.op),
    .update_ts           (u_req.ts),
    .update_kind         (u_req.ptr[1:0]),
    .visible             (visible),
    .free_lowest         (free_lowest),
    .free_any            (free_any),
    .occupancy_before    (occupancy_u),
    .versions_before     (versions_u),
    .key_match           (match_u),
    .wts_equal           (equal_u),
    .wts_below_watermark (below_u),
    .rts_above           (rts_above_u),
    .writer_equal        (writer_equal_u),
    .superseded          (superseded),
    .visible_writer      (visible_writer),
    .visible_ptr         (visible_ptr),
    .visible_wts         (visible_wts),
    .visible_rts         (visible_rts),
    .install             (install),
    .replace             (replace),
    .bump                (bump),
    .free                (free),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_word),
    .floor               (floor)
  );

  assign rsp_data = rsp_word;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Judged only once a reset has been seen, because the slice runs on its
  // start state until its reset arrives through the top's pipeline
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n_q;
  end

  // One queue credit pulse per issued request, in the next cycle
  req_credit_pulse: assert property (@(posedge clk) disable iff (!rst_n_q)
    reset_seen |=> req_credit == $past(issue));

  // An operation in R takes in S the new row of the slot ahead when that
  // slot is in U on its bucket, else the new row of the slot before it
  for (genvar w = 0; w < WAYS; w++) begin : g_forward_check
    forward_newest: assert property (@(posedge clk) disable iff (!rst_n_q)
      reset_seen && r_valid && u_valid && u_req.bucket == r_req.bucket
      |=> g_way[w].u_bank.forwarded == $past(g_way[w].u_bank.updated));

    forward_older: assert property (@(posedge clk) disable iff (!rst_n_q)
      reset_seen && r_valid && !(u_valid && u_req.bucket == r_req.bucket)
      && $past(u_valid, 2) && $past(u_req.bucket, 2) == r_req.bucket
      |=> g_way[w].u_bank.forwarded == $past(g_way[w].u_bank.updated, 3));
  end
`endif

endmodule
