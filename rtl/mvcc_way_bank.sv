// ----------------------------------------------------------------------------
// mvcc_way_bank.sv  One way: row, forwarding, compares, write-back
// ----------------------------------------------------------------------------

module mvcc_way_bank
  import mvcc_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // R stage
  input  logic                row_load,
  input  way_t                read_way,
  input  logic [BUCKET_W-1:0] read_bucket,
  input  logic                update_valid,
  input  logic [BUCKET_W-1:0] update_bucket,
  input  logic                newest_valid,
  input  logic [BUCKET_W-1:0] newest_bucket,

  // S stage
  input  logic                select_load,
  input  logic [TAG_W-1:0]    select_tag,
  input  logic [TS_W-1:0]     select_ts,
  input  logic [SLOT_W-1:0]   select_slot,
  input  logic [TS_W-1:0]     watermark,
  output logic                way_valid,
  output logic                key_match,
  output logic                wts_not_above,
  output logic                wts_equal,
  output logic                wts_below_watermark,
  output logic                rts_above,
  output logic                writer_equal,
  output logic [TS_W-1:0]     wts,

  // U stage
  input  logic                visible,
  input  logic                install,
  input  logic                replace,
  input  logic                bump,
  input  logic                free,
  input  logic [TAG_W-1:0]    update_tag,
  input  logic [TS_W-1:0]     update_ts,
  input  logic [SLOT_W-1:0]   update_slot,
  input  logic [PTR_W-1:0]    update_ptr,
  output logic [SLOT_W-1:0]   visible_writer,
  output logic [PTR_W-1:0]    visible_ptr,
  output logic [TS_W-1:0]     visible_wts,
  output logic [TS_W-1:0]     visible_rts,

  // New-row history and write-back
  input  logic                newest_load,
  input  logic                older_load,
  input  logic                wipe,
  output way_t                write_way
);

  way_t row_q;
  logic newest_hit;
  logic older_hit;
  logic take_row;
  logic take_newest;
  logic take_older;
  way_t forwarded;
  way_t forwarded_q;
  way_t updated;
  way_t newest_q;
  way_t older_q;
  logic row_clk;
  logic forwarded_clk;
  logic newest_clk;
  logic older_clk;

  // Row register beside the macros
  mvcc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= read_way;
  end

  // Forwarding selects, made in R as one-hot, newer source first
  assign newest_hit = update_valid && update_bucket == read_bucket;
  assign older_hit  = newest_valid && newest_bucket == read_bucket;

  always_ff @(posedge clk) begin
    take_newest <= newest_hit;
    take_older  <= !newest_hit && older_hit;
    take_row    <= !newest_hit && !older_hit;
  end

  assign forwarded = (newest_q & {WAY_W{take_newest}}) | (older_q & {WAY_W{take_older}}) | (row_q & {WAY_W{take_row}});

  // S stage compares
  assign way_valid           = forwarded.state == WAY_VALID;
  assign key_match           = way_valid && forwarded.tag == select_tag;
  assign wts_not_above       = forwarded.wts <= select_ts;
  assign wts_equal           = forwarded.wts == select_ts;
  assign wts_below_watermark = forwarded.wts < watermark;
  assign rts_above           = forwarded.rts > select_ts;
  assign writer_equal        = forwarded.writer == select_slot;
  assign wts                 = forwarded.wts;

  // S stage row
  mvcc_clock_gate u_forwarded_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (forwarded_clk)
  );

  always_ff @(posedge forwarded_clk) begin
    forwarded_q <= forwarded;
  end

  // Visible version fields
  assign visible_writer = visible ? forwarded_q.writer : '0;
  assign visible_ptr    = visible ? forwarded_q.ptr    : '0;
  assign visible_wts    = visible ? forwarded_q.wts    : '0;
  assign visible_rts    = visible ? forwarded_q.rts    : '0;

  // New row
  always_comb begin
    updated = forwarded_q;
    if (install) begin
      updated.state  = WAY_VALID;
      updated.writer = update_slot;
      updated.ptr    = update_ptr;
      updated.rts    = update_ts;
      updated.wts    = update_ts;
      updated.tag    = update_tag;
    end
    if (replace) begin
      updated.ptr = update_ptr;
    end
    if (bump) begin
      updated.rts = update_ts;
    end
    if (free) begin
      updated.state = WAY_FREE;
    end
  end

  // New rows of the two preceding slots
  mvcc_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (newest_load),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  mvcc_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (older_load),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest_q <= updated;
  end

  always_ff @(posedge older_clk) begin
    older_q <= newest_q;
  end

  // Write-back data, zeros while the memory is cleared
  assign write_way = wipe ? '0 : newest_q;

endmodule
