// ----------------------------------------------------------------------------
// hint_mutant_view.sv  Sweep unit as the slice reads its word
// ----------------------------------------------------------------------------

// The slice takes the sweep word's bucket and tag only in a cycle with
// sweep_issue, which needs sweep_valid, so both read as 0 in other cycles.
module hint_mutant_view
  import mvcc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [TS_W-1:0]     watermark,
  input  logic                sweep_issue,
  input  logic                pointer_busy,
  output logic                sweep_valid,
  output logic                sweep_pointer,
  output logic [BUCKET_W-1:0] sweep_bucket,
  output logic [TAG_W-1:0]    sweep_tag,
  output logic [TS_W-1:0]     sweep_limit,
  output logic                anchor_valid,
  output logic [2:0]          anchor_way,
  input  logic                pointer_done,
  input  logic                anchor_found,
  input  logic [2:0]          anchor_way_next,
  input  logic [TAG_W-1:0]    anchor_tag_next,
  input  logic                hint_load,
  input  logic [BUCKET_W-1:0] hint_bucket_next,
  input  logic [TAG_W-1:0]    hint_tag_next
);

  logic [BUCKET_W-1:0] unit_bucket;
  logic [TAG_W-1:0]    unit_tag;

  mvcc_slice_sweep u_sweep (
    .clk              (clk),
    .rst_n            (rst_n),
    .watermark        (watermark),
    .sweep_issue      (sweep_issue),
    .pointer_busy     (pointer_busy),
    .sweep_valid      (sweep_valid),
    .sweep_pointer    (sweep_pointer),
    .sweep_bucket     (unit_bucket),
    .sweep_tag        (unit_tag),
    .sweep_limit      (sweep_limit),
    .anchor_valid     (anchor_valid),
    .anchor_way       (anchor_way),
    .pointer_done     (pointer_done),
    .anchor_found     (anchor_found),
    .anchor_way_next  (anchor_way_next),
    .anchor_tag_next  (anchor_tag_next),
    .hint_load        (hint_load),
    .hint_bucket_next (hint_bucket_next),
    .hint_tag_next    (hint_tag_next)
  );

  assign sweep_bucket = sweep_valid ? unit_bucket : '0;
  assign sweep_tag    = sweep_valid ? unit_tag : '0;

endmodule
