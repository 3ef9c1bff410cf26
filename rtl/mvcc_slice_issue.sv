// ----------------------------------------------------------------------------
// mvcc_slice_issue.sv  Slot arbitration, response credits, macro control
// ----------------------------------------------------------------------------

module mvcc_slice_issue
  import mvcc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                issue_phase,
  input  logic                issue_hold,
  input  logic                head_valid,
  input  logic                head_lane,
  input  logic [BUCKET_W-1:0] head_bucket,
  input  logic [1:0]          rsp_credit,
  input  logic                write_valid,
  input  logic [BUCKET_W-1:0] write_bucket,
  output logic                issue,
  output logic                ready,
  output logic                macro_enable,
  output logic                macro_write,
  output logic                macro_wipe,
  output logic [BUCKET_W-1:0] macro_address
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic [1:0][2:0]     credits;
  logic [1:0]          credit_held;
  logic [1:0]          credit_taken;
  logic                clear_busy;
  logic [BUCKET_W-1:0] clear_bucket;

  // Slot arbitration
  assign issue = issue_phase && !issue_hold && ready && head_valid && credit_held[head_lane];

  // Response credits per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign credit_held[lane]  = credits[lane] != 3'd0;
    assign credit_taken[lane] = issue && head_lane == 1'(lane);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[lane] <= CREDITS;
      end else begin
        case ({rsp_credit[lane], credit_taken[lane]})
          2'b10:   credits[lane] <= credits[lane] + 3'd1;
          2'b01:   credits[lane] <= credits[lane] - 3'd1;
          default: credits[lane] <= credits[lane];
        endcase
      end
    end
  end

  // Memory clear and macro enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy   <= 1'b1;
      clear_bucket <= '0;
      ready        <= 1'b0;
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      macro_wipe   <= 1'b0;
    end else if (clear_busy) begin
      clear_bucket <= clear_bucket + 8'd1;
      clear_busy   <= clear_bucket != 8'hFF;
      ready        <= clear_bucket == 8'hFF;
      macro_enable <= 1'b1;
      macro_write  <= 1'b1;
      macro_wipe   <= 1'b1;
    end else if (issue_phase) begin
      macro_enable <= issue;
      macro_write  <= 1'b0;
      macro_wipe   <= 1'b0;
    end else begin
      macro_enable <= write_valid;
      macro_write  <= 1'b1;
      macro_wipe   <= 1'b0;
    end
  end

  // Macro address, read after an issue cycle and write-back after the other
  always_ff @(posedge clk) begin
    if (clear_busy) begin
      macro_address <= clear_bucket;
    end else if (issue_phase) begin
      macro_address <= head_bucket;
    end else begin
      macro_address <= write_bucket;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Judged only once a reset has been seen, because the slice runs on its
  // start state until its reset arrives through the top's pipeline
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_credit_check
    credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen |-> credits[lane] <= CREDITS);

    credit_taken_held: assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen && credit_taken[lane] |-> credits[lane] != 3'd0);

    credit_count: assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen |=> credits[lane] == $past(credits[lane]) + 3'($past(rsp_credit[lane])) - 3'($past(credit_taken[lane])));
  end
`endif

endmodule
