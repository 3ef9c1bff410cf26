// ----------------------------------------------------------------------------
// mvcc_lane_ingress.sv  Request port, hash and eight-entry lane FIFO
// ----------------------------------------------------------------------------

module mvcc_lane_ingress
  import mvcc_pkg::*;
#(
  parameter bit LANE = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   link_up,
  input  logic                   link_load,
  input  logic                   req_valid,
  input  logic [REQ_W-1:0]       req_data,
  output logic                   req_credit,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [1:0]             head_slice,
  output logic [SLICE_REQ_W-1:0] head_data
);

  // The head register is the eighth entry
  localparam int STORE_DEPTH = 7;
  localparam int REQ_BODY_W  = SLICE_REQ_W - 1;

  typedef struct packed {
    logic [1:0]            slice;
    logic [REQ_BODY_W-1:0] body;
  } lane_entry_t;

  req_word_t   port_word;
  logic        port_valid;
  logic        port_clk;
  logic [63:0] key_hash;
  lane_entry_t hash_entry;
  logic        hash_valid;
  logic        hash_clk;

  lane_entry_t store [STORE_DEPTH];
  lane_entry_t store_head;
  logic [2:0]  store_wr_ptr;
  logic [2:0]  store_rd_ptr;
  logic [2:0]  store_count;
  logic        store_write;
  logic        store_take;
  logic        head_bypass;
  logic        head_load;
  logic        head_clk;
  lane_entry_t head_entry;
  logic        head_valid_q;

  logic [3:0]  credit_pending;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid & link_up;
    end
  end

  mvcc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= req_data;
  end

  // Hash stage
  mvcc_hash u_hash (
    .key  (port_word.key),
    .hash (key_hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= port_valid;
    end
  end

  mvcc_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_entry.slice <= key_hash[1:0];
    hash_entry.body  <= {port_word.op, key_hash[9:2], key_hash[63:10], port_word.ts,
                         port_word.slot, port_word.ptr, port_word.tag};
  end

  // FIFO control
  assign head_load   = !head_valid_q || pop;
  assign store_take  = head_load && (store_count != 3'd0);
  assign head_bypass = head_load && (store_count == 3'd0) && hash_valid;
  assign store_write = hash_valid && !head_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_wr_ptr <= 3'd0;
      store_rd_ptr <= 3'd0;
      store_count  <= 3'd0;
      head_valid_q <= 1'b0;
    end else begin
      if (store_write) begin
        store_wr_ptr <= (store_wr_ptr == 3'(STORE_DEPTH - 1)) ? 3'd0 : store_wr_ptr + 3'd1;
      end
      if (store_take) begin
        store_rd_ptr <= (store_rd_ptr == 3'(STORE_DEPTH - 1)) ? 3'd0 : store_rd_ptr + 3'd1;
      end
      store_count  <= store_count + 3'(store_write) - 3'(store_take);
      head_valid_q <= store_take || head_bypass || (head_valid_q && !pop);
    end
  end

  // FIFO storage
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    logic        entry_clk;
    lane_entry_t entry;

    mvcc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_write && (store_wr_ptr == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= hash_entry;
    end

    assign store[i] = entry;
  end

  // Head register
  mvcc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (store_take || head_bypass),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Pointers stop at 6, so the mux is written out for every pointer value
  always_comb begin
    store_head = store[0];
    for (int i = 1; i < STORE_DEPTH; i++) begin
      if (store_rd_ptr == 3'(i)) begin
        store_head = store[i];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head_entry <= store_take ? store_head : hash_entry;
  end

  assign head_valid = head_valid_q;
  assign head_slice = head_entry.slice;
  assign head_data  = {LANE, head_entry.body};

  // Credit return
  // Initial credits and returned ones can overlap, so they are counted and
  // sent one a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 4'd0;
      req_credit     <= 1'b0;
    end else begin
      if (link_load) begin
        credit_pending <= 4'd8;
      end else begin
        credit_pending <= credit_pending + 4'(pop) - 4'(credit_pending != 4'd0);
      end
      req_credit <= (credit_pending != 4'd0);
    end
  end

endmodule
