// ----------------------------------------------------------------------------
// mvcc_commit_ingress.sv  Commit port, credits, watermark and fan-out
// ----------------------------------------------------------------------------

module mvcc_commit_ingress
  import mvcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         link_up,
  input  logic                         link_load,
  input  logic                         cmt_valid,
  input  logic [CMT_W-1:0]             cmt_data,
  output logic                         cmt_credit,
  output logic                         push_valid,
  output logic [SLOT_W-1:0]            push_slot,
  output logic [1:0]                   push_state,
  output logic [TS_W-1:0]              push_ts,
  input  logic                         table_pop,
  output logic [TS_W-1:0]              watermark,
  output logic [SLICES-1:0][TS_W-1:0]  watermark_feed,
  output logic                         reserved_event
);

  cmt_word_t  port_word;
  logic       port_valid;
  logic       is_table_write;
  logic       is_watermark;
  logic       is_reserved;
  logic [1:0] credit_events;
  logic [3:0] credit_pending;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cmt_valid & link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (cmt_valid) begin
      port_word <= cmt_data;
    end
  end

  // Decode
  assign is_table_write = port_valid && (port_word.op == CMT_COMMIT || port_word.op == CMT_ABORT);
  assign is_watermark   = port_valid && (port_word.op == CMT_WATERMARK);
  assign is_reserved    = port_valid && (port_word.op == CMT_RESERVED);

  assign push_valid = is_table_write;
  assign push_slot  = port_word.slot;
  assign push_state = (port_word.op == CMT_ABORT) ? WS_ABORTED : WS_COMMITTED;
  assign push_ts    = port_word.ts;

  // Watermark and fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark      <= '0;
      watermark_feed <= '0;
      reserved_event <= 1'b0;
    end else begin
      if (is_watermark && (port_word.ts > watermark)) begin
        watermark <= port_word.ts;
      end
      for (int s = 0; s < SLICES; s++) begin
        watermark_feed[s] <= watermark;
      end
      reserved_event <= is_reserved;
    end
  end

  // Credit return
  // Watermark and reserved messages return their credit at once, and a
  // table pop can land in the same cycle.
  assign credit_events = 2'(is_watermark || is_reserved) + 2'(table_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 4'd0;
      cmt_credit     <= 1'b0;
    end else begin
      if (link_load) begin
        credit_pending <= 4'd8;
      end else begin
        credit_pending <= credit_pending + 4'(credit_events) - 4'(credit_pending != 4'd0);
      end
      cmt_credit <= (credit_pending != 4'd0);
    end
  end

endmodule
