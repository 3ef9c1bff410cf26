// ----------------------------------------------------------------------------
// mvcc_req_xbar.sv  Lane-to-slice steering, queue credits, feed registers
// ----------------------------------------------------------------------------

module mvcc_req_xbar
  import mvcc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [1:0]                          head_valid,
  input  logic [1:0][1:0]                     head_slice,
  input  logic [1:0][SLICE_REQ_W-1:0]         head_data,
  output logic [1:0]                          pop,
  input  logic [SLICES-1:0]                   slice_req_credit,
  output logic [SLICES-1:0]                   feed_valid,
  output logic [SLICES-1:0][SLICE_REQ_W-1:0]  feed_data
);

  localparam logic [3:0] QUEUE_CREDITS = 4'd8;

  logic [SLICES-1:0]      credit_return;
  logic [SLICES-1:0][3:0] credits;
  logic [SLICES-1:0]      priority_lane1;
  logic [SLICES-1:0][1:0] want;
  logic [SLICES-1:0][1:0] grant;

  // Slice credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= slice_req_credit;
    end
  end

  // Round-robin per slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < 2; l++) begin
        want[s][l] = head_valid[l] && (head_slice[l] == 2'(s)) && (credits[s] != 4'd0);
      end
      grant[s][0] = want[s][0] && !(want[s][1] && priority_lane1[s]);
      grant[s][1] = want[s][1] && !(want[s][0] && !priority_lane1[s]);
    end
  end

  always_comb begin
    pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      pop = pop | grant[s];
    end
  end

  // Queue credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits        <= {SLICES{QUEUE_CREDITS}};
      priority_lane1 <= '0;
      feed_valid     <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= credits[s] + 4'(credit_return[s]) - 4'(grant[s] != 2'b00);
        if (want[s] == 2'b11) begin
          priority_lane1[s] <= grant[s][0];
        end
        feed_valid[s] <= (grant[s] != 2'b00);
      end
    end
  end

  // Feed registers beside the slices
  for (genvar s = 0; s < SLICES; s++) begin : g_feed
    logic                   feed_clk;
    logic [SLICE_REQ_W-1:0] feed_word;

    mvcc_clock_gate u_feed_gate (
      .clk         (clk),
      .enable      (grant[s] != 2'b00),
      .test_enable (scan_en),
      .gated_clk   (feed_clk)
    );

    always_ff @(posedge feed_clk) begin
      feed_word <= grant[s][1] ? head_data[1] : head_data[0];
    end

    assign feed_data[s] = feed_word;
  end

endmodule
