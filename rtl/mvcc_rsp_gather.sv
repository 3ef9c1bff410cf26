// ----------------------------------------------------------------------------
// mvcc_rsp_gather.sv  Response buffers, lane arbitration and port registers
// ----------------------------------------------------------------------------

module mvcc_rsp_gather
  import mvcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SLICES-1:0][1:0]        in_arrive,
  input  logic [1:0][RSP_W-1:0]         in_word,
  output logic [SLICES-1:0][1:0]        rsp_credit,
  output logic [1:0]                    rsp_valid,
  output logic [1:0][RSP_W-1:0]         rsp_data
);

  localparam int BUFFER_DEPTH = 4;

  logic [SLICES-1:0][1:0]             arrive;
  logic [SLICES-1:0][RSP_W-1:0]       arrive_word;
  logic [SLICES-1:0][1:0]             candidate;
  logic [SLICES-1:0][1:0]             picked;
  logic [SLICES-1:0][1:0]             buffer_nonempty;
  logic [SLICES-1:0][1:0][RSP_W-1:0]  buffer_head;
  logic [1:0][1:0]                    first_slice;
  logic [1:0][1:0]                    picked_slice;
  logic [1:0]                         lane_send;

  // Arrivals by slice, from the copy of its pair
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      arrive[s]      = in_arrive[s];
      arrive_word[s] = in_word[s / 2];
    end
  end

  // Buffers per slice and lane
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic [RSP_W-1:0] entries [BUFFER_DEPTH];
      logic [1:0]       wr_ptr;
      logic [1:0]       rd_ptr;
      logic [2:0]       count;
      logic             push;
      logic             pop;

      assign buffer_nonempty[s][l] = (count != 3'd0);
      assign buffer_head[s][l]     = buffer_nonempty[s][l] ? entries[rd_ptr] : arrive_word[s];
      assign candidate[s][l]       = buffer_nonempty[s][l] || arrive[s][l];

      // A response bypasses an empty buffer when its lane takes it at once
      assign pop  = picked[s][l] && buffer_nonempty[s][l];
      assign push = arrive[s][l] && !(picked[s][l] && !buffer_nonempty[s][l]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wr_ptr <= 2'd0;
          rd_ptr <= 2'd0;
          count  <= 3'd0;
        end else begin
          wr_ptr <= wr_ptr + 2'(push);
          rd_ptr <= rd_ptr + 2'(pop);
          count  <= count + 3'(push) - 3'(pop);
        end
      end

      for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
        logic             entry_clk;
        logic [RSP_W-1:0] entry;

        mvcc_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (push && (wr_ptr == 2'(i))),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry <= arrive_word[s];
        end

        assign entries[i] = entry;
      end
    end
  end

  // Round-robin among the slices, per lane
  always_comb begin
    picked       = '0;
    picked_slice = first_slice;
    lane_send    = '0;
    for (int l = 0; l < 2; l++) begin
      logic       taken;
      logic [1:0] slice;
      taken = 1'b0;
      for (int offset = 0; offset < SLICES; offset++) begin
        slice = first_slice[l] + 2'(offset);
        if (!taken && candidate[slice][l]) begin
          picked[slice][l] = 1'b1;
          picked_slice[l]  = slice;
          taken            = 1'b1;
        end
      end
      lane_send[l] = taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_slice <= '0;
      rsp_valid   <= '0;
      rsp_credit  <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (lane_send[l]) begin
          first_slice[l] <= picked_slice[l] + 2'd1;
        end
      end
      rsp_valid  <= lane_send;
      rsp_credit <= picked;
    end
  end

  // Response port registers
  for (genvar l = 0; l < 2; l++) begin : g_port
    logic             port_clk;
    logic [RSP_W-1:0] port_word;
    logic [RSP_W-1:0] port_data;

    assign port_word = buffer_head[picked_slice[l]][l];

    mvcc_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (lane_send[l]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_data <= port_word;
    end

    assign rsp_data[l] = port_data;
  end

endmodule
