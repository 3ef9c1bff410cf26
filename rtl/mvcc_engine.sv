// ----------------------------------------------------------------------------
// mvcc_engine.sv  Top level of the MVTO concurrency-control engine
// ----------------------------------------------------------------------------

module mvcc_engine
  import mvcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              rst_axi_n,

  input  logic              req0_valid,
  input  logic [REQ_W-1:0]  req0_data,
  output logic              req0_credit,
  input  logic              req1_valid,
  input  logic [REQ_W-1:0]  req1_data,
  output logic              req1_credit,
  output logic              req_link_up,

  input  logic              cmt_valid,
  input  logic [CMT_W-1:0]  cmt_data,
  output logic              cmt_credit,
  output logic              cmt_link_up,

  output logic              rsp0_valid,
  output logic [RSP_W-1:0]  rsp0_data,
  output logic              rsp1_valid,
  output logic [RSP_W-1:0]  rsp1_data,

  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [11:0]       axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [11:0]       axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,
  output logic              clk_axi,

  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [19:0]       scan_in,
  output logic [19:0]       scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic              axi_clk;
  logic              core_rst_n;
  logic              axi_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] issue_phase;

  mvcc_clock_reset u_clock_reset (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .scan_mode   (scan_mode),
    .axi_clk     (axi_clk),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .slice_rst_n (slice_rst_n),
    .issue_phase (issue_phase)
  );

  assign clk_axi = axi_clk;

  // ==========================================================================
  // Slice-side nets
  // ==========================================================================

  logic [SLICES-1:0]                  feed_valid;
  logic [SLICES-1:0][SLICE_REQ_W-1:0] feed_data;
  logic [SLICES-1:0]                  slice_req_credit;
  logic [SLICES-1:0][TS_W-1:0]        watermark_feed;
  logic [SLICES-1:0]                  issue_hold;
  logic [SLICES-1:0]                  slice_rsp_valid;
  logic [SLICES-1:0][SLICE_RSP_W-1:0] slice_rsp_data;
  logic [SLICES-1:0][1:0]             rsp_credit;
  logic [SLICES-1:0][TS_W-1:0]        slice_floor;
  logic [SLICES-1:0]                  slice_ready;
  logic [SLICES-1:0][TS_W-1:0]        floor_q;
  logic [SLICES-1:0]                  slice_ready_q;

  // ==========================================================================
  // Link-up
  // ==========================================================================

  logic table_ready;
  logic link_ready;
  logic link_up;
  logic link_load;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_ready_q <= '0;
      floor_q       <= '0;
      link_up       <= 1'b0;
    end else begin
      slice_ready_q <= slice_ready;
      floor_q       <= slice_floor;
      link_up       <= link_ready;
    end
  end

  // Initial credits are loaded on the edge that raises link-up
  assign link_ready  = (&slice_ready_q) && table_ready;
  assign link_load   = link_ready && !link_up;
  assign req_link_up = link_up;
  assign cmt_link_up = link_up;

  // ==========================================================================
  // Request path
  // ==========================================================================

  logic [1:0]                  head_valid;
  logic [1:0][1:0]             head_slice;
  logic [1:0][SLICE_REQ_W-1:0] head_data;
  logic [1:0]                  head_pop;

  mvcc_lane_ingress #(.LANE(1'b0)) u_lane0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .link_up    (link_up),
    .link_load  (link_load),
    .req_valid  (req0_valid),
    .req_data   (req0_data),
    .req_credit (req0_credit),
    .pop        (head_pop[0]),
    .head_valid (head_valid[0]),
    .head_slice (head_slice[0]),
    .head_data  (head_data[0])
  );

  mvcc_lane_ingress #(.LANE(1'b1)) u_lane1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .link_up    (link_up),
    .link_load  (link_load),
    .req_valid  (req1_valid),
    .req_data   (req1_data),
    .req_credit (req1_credit),
    .pop        (head_pop[1]),
    .head_valid (head_valid[1]),
    .head_slice (head_slice[1]),
    .head_data  (head_data[1])
  );

  mvcc_req_xbar u_req_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_slice       (head_slice),
    .head_data        (head_data),
    .pop              (head_pop),
    .slice_req_credit (slice_req_credit),
    .feed_valid       (feed_valid),
    .feed_data        (feed_data)
  );

  // ==========================================================================
  // Commit path
  // ==========================================================================

  logic              push_valid;
  logic [SLOT_W-1:0] push_slot;
  logic [1:0]        push_state;
  logic [TS_W-1:0]   push_ts;
  logic              table_pop;
  logic [TS_W-1:0]   watermark;
  logic              reserved_event;

  mvcc_commit_ingress u_commit_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .link_up        (link_up),
    .link_load      (link_load),
    .cmt_valid      (cmt_valid),
    .cmt_data       (cmt_data),
    .cmt_credit     (cmt_credit),
    .push_valid     (push_valid),
    .push_slot      (push_slot),
    .push_state     (push_state),
    .push_ts        (push_ts),
    .table_pop      (table_pop),
    .watermark      (watermark),
    .watermark_feed (watermark_feed),
    .reserved_event (reserved_event)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    mvcc_slice u_slice (
      .clk         (clk),
      .rst_n       (slice_rst_n[s]),
      .req_valid   (feed_valid[s]),
      .req_data    (feed_data[s]),
      .req_credit  (slice_req_credit[s]),
      .watermark   (watermark_feed[s]),
      .issue_phase (issue_phase[s]),
      .issue_hold  (issue_hold[s]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[4*s +: 4]),
      .rsp_valid   (slice_rsp_valid[s]),
      .rsp_data    (slice_rsp_data[s]),
      .rsp_credit  (rsp_credit[s]),
      .floor       (slice_floor[s]),
      .ready       (slice_ready[s]),
      .scan_out    (scan_out[4*s +: 4])
    );
  end

  // The top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'b0000;

  // ==========================================================================
  // Response path
  // ==========================================================================

  logic [SLICES-1:0][1:0] table_out_arrive;
  logic [1:0][RSP_W-1:0]  table_out_word;
  logic [1:0]            rsp_valid;
  logic [1:0][RSP_W-1:0] rsp_data;

  mvcc_status_table u_status_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_data  (slice_rsp_data),
    .push_valid      (push_valid),
    .push_slot       (push_slot),
    .push_state      (push_state),
    .push_ts         (push_ts),
    .table_pop       (table_pop),
    .issue_hold      (issue_hold),
    .out_arrive      (table_out_arrive),
    .out_word        (table_out_word),
    .ready           (table_ready)
  );

  mvcc_rsp_gather u_rsp_gather (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_arrive  (table_out_arrive),
    .in_word    (table_out_word),
    .rsp_credit (rsp_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data)
  );

  assign rsp0_valid = rsp_valid[0];
  assign rsp0_data  = rsp_data[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp1_data  = rsp_data[1];

  // ==========================================================================
  // AXI4-Lite registers
  // ==========================================================================

  logic [1:0][OUTCOME_W-1:0] rsp_outcome;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      rsp_word_t word;
      word           = rsp_data[l];
      rsp_outcome[l] = word.outcome;
    end
  end

  mvcc_axi_regs u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .link_up        (link_up),
    .watermark      (watermark),
    .floor          (floor_q),
    .rsp_valid      (rsp_valid),
    .rsp_outcome    (rsp_outcome),
    .commit_event   (table_pop),
    .reserved_event (reserved_event)
  );

endmodule
