// ----------------------------------------------------------------------------
// mvcc_version_select.sv  All-pairs wts compare and one-hot way picks
// ----------------------------------------------------------------------------

module mvcc_version_select
  import mvcc_pkg::*;
(
  input  logic                      clk,
  input  logic [WAYS-1:0]           way_valid,
  input  logic [WAYS-1:0]           key_match,
  input  logic [WAYS-1:0]           wts_not_above,
  input  logic [WAYS-1:0]           wts_equal,
  input  logic [WAYS-1:0]           wts_below_watermark,
  input  logic [WAYS-1:0]           rts_above,
  input  logic [WAYS-1:0]           writer_equal,
  input  logic [WAYS-1:0][TS_W-1:0] wts,
  output logic [WAYS-1:0]           visible_q,
  output logic [WAYS-1:0]           free_lowest_q,
  output logic                      free_any_q,
  output logic [3:0]                occupancy_q,
  output logic [3:0]                versions_q,
  output logic [WAYS-1:0]           match_q,
  output logic [WAYS-1:0]           equal_q,
  output logic [WAYS-1:0]           below_q,
  output logic [WAYS-1:0]           rts_above_q,
  output logic [WAYS-1:0]           writer_equal_q,
  output logic                      superseded_q
);

  logic [WAYS-1:0]           candidate;
  logic [WAYS-1:0][WAYS-1:0] outranked_by;
  logic [WAYS-1:0]           visible;
  logic [WAYS-1:0]           free;
  logic [WAYS-1:0]           free_lowest;
  logic [3:0]                occupancy;
  logic [3:0]                versions;

  assign candidate = key_match & wts_not_above;
  assign free      = ~way_valid;

  // All-pairs compare, the lower way wins a tie
  for (genvar i = 0; i < WAYS; i++) begin : g_row
    for (genvar j = 0; j < WAYS; j++) begin : g_column
      if (i < j) begin : g_lower
        logic not_below;
        assign not_below          = wts[i] >= wts[j];
        assign outranked_by[j][i] = not_below;
        assign outranked_by[i][j] = !not_below;
      end else if (i == j) begin : g_self
        assign outranked_by[i][i] = 1'b0;
      end
    end
  end

  // One-hot picks
  for (genvar w = 0; w < WAYS; w++) begin : g_pick
    localparam logic [WAYS-1:0] LOWER = WAYS'((1 << w) - 1);

    assign visible[w]     = candidate[w] && (candidate & outranked_by[w]) == '0;
    assign free_lowest[w] = free[w] && (free & LOWER) == '0;
  end

  // Counts before the operation
  always_comb begin
    occupancy = '0;
    versions  = '0;
    for (int w = 0; w < WAYS; w++) begin
      occupancy = occupancy + 4'(way_valid[w]);
      versions  = versions + 4'(key_match[w]);
    end
  end

  // S to U register
  always_ff @(posedge clk) begin
    visible_q      <= visible;
    free_lowest_q  <= free_lowest;
    free_any_q     <= free != '0;
    occupancy_q    <= occupancy;
    versions_q     <= versions;
    match_q        <= key_match;
    equal_q        <= wts_equal;
    below_q        <= wts_below_watermark;
    rts_above_q    <= rts_above;
    writer_equal_q <= writer_equal;
    superseded_q   <= (key_match & ~wts_not_above & wts_below_watermark) != '0;
  end

endmodule
