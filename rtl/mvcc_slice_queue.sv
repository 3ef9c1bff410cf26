// ----------------------------------------------------------------------------
// mvcc_slice_queue.sv  Eight-entry request queue and credit return
// ----------------------------------------------------------------------------

module mvcc_slice_queue
  import mvcc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  slice_req_t push_data,
  input  logic       pop,
  output logic       head_valid,
  output slice_req_t head,
  output logic       credit
);

  localparam int DEPTH = 8;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  slice_req_t entry [DEPTH];

  // Entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       load;
    logic       entry_clk;
    slice_req_t data;

    assign load = push && write_pointer == 3'(i);

    mvcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // Pointers and credit pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      case ({push, pop})
        2'b10:   count <= count + 4'd1;
        2'b01:   count <= count - 4'd1;
        default: count <= count;
      endcase
      credit <= pop;
    end
  end

  // Head
  assign head_valid = count != 4'd0;
  assign head       = entry[read_pointer];

endmodule
