// ----------------------------------------------------------------------------
// mvcc_slice_update.sv  Outcome, floor, new-row controls, response word
// ----------------------------------------------------------------------------

module mvcc_slice_update
  import mvcc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // S stage
  input  logic [TS_W-1:0]             select_ts,

  // U stage
  input  logic                        update_valid,
  input  logic                        update_lane,
  input  logic [RTAG_W-1:0]           update_rtag,
  input  logic [1:0]                  update_op,
  input  logic [TS_W-1:0]             update_ts,
  input  logic [1:0]                  update_kind,
  input  logic [WAYS-1:0]             visible,
  input  logic [WAYS-1:0]             free_lowest,
  input  logic                        free_any,
  input  logic [3:0]                  occupancy_before,
  input  logic [3:0]                  versions_before,
  input  logic [WAYS-1:0]             key_match,
  input  logic [WAYS-1:0]             wts_equal,
  input  logic [WAYS-1:0]             wts_below_watermark,
  input  logic [WAYS-1:0]             rts_above,
  input  logic [WAYS-1:0]             writer_equal,
  input  logic                        superseded,
  input  logic [WAYS-1:0][SLOT_W-1:0] visible_writer,
  input  logic [WAYS-1:0][PTR_W-1:0]  visible_ptr,
  input  logic [WAYS-1:0][TS_W-1:0]   visible_wts,
  input  logic [WAYS-1:0][TS_W-1:0]   visible_rts,
  output logic [WAYS-1:0]             install,
  output logic [WAYS-1:0]             replace,
  output logic [WAYS-1:0]             bump,
  output logic [WAYS-1:0]             free,

  // Response and floor
  output logic                        rsp_valid,
  output slice_rsp_t                  rsp_data,
  output logic [TS_W-1:0]             floor
);

  logic                 floor_above_q;
  logic                 is_read;
  logic                 is_write;
  logic                 is_reclaim;
  logic                 found;
  logic                 target;
  logic                 late;
  logic                 writer_match;
  logic                 below;
  logic                 alone;
  logic                 reclaim_allowed;
  logic                 installed;
  logic                 replaced;
  logic                 freed;
  logic [OUTCOME_W-1:0] outcome;
  logic [SLOT_W-1:0]    writer;
  logic [PTR_W-1:0]     ptr;
  logic [TS_W-1:0]      wts;
  logic [TS_W-1:0]      rts;
  logic [3:0]           occupancy;
  logic [3:0]           versions;

  // Floor against the S stage timestamp
  always_ff @(posedge clk) begin
    floor_above_q <= floor > select_ts;
  end

  // Visible version and reclaim target
  assign is_read      = update_op == OP_READ;
  assign is_write     = update_op == OP_WRITE;
  assign is_reclaim   = update_op == OP_RECLAIM;
  assign found        = visible != '0;
  assign target       = (visible & wts_equal) != '0;
  assign writer_match = (visible & writer_equal) != '0;
  assign below        = (visible & wts_below_watermark) != '0;
  assign alone        = (key_match & ~visible) == '0;
  assign late         = found ? (visible & rts_above) != '0 : floor_above_q;

  // Reclaim kinds
  always_comb begin
    case (update_kind)
      RECLAIM_SUPERSEDE: reclaim_allowed = superseded;
      RECLAIM_RETRACT:   reclaim_allowed = writer_match && !below;
      RECLAIM_EVICT:     reclaim_allowed = alone && below;
      default:           reclaim_allowed = 1'b0;
    endcase
  end

  // Effects
  assign installed = is_write && !late && !target && free_any;
  assign replaced  = is_write && !late && target && writer_match;
  assign freed     = is_reclaim && target && reclaim_allowed;

  assign install = installed ? free_lowest : '0;
  assign replace = replaced ? visible : '0;
  assign bump    = is_read ? visible & ~rts_above : '0;
  assign free    = freed ? visible : '0;

  // Outcome
  always_comb begin
    case (update_op)
      OP_READ: begin
        outcome = found ? OUT_READ_HIT : OUT_READ_MISS;
      end
      OP_WRITE: begin
        if (late) begin
          outcome = OUT_WRITE_ABORT_LATE;
        end else if (target && writer_match) begin
          outcome = OUT_WRITE_REPLACED;
        end else if (target) begin
          outcome = OUT_WRITE_ABORT_CONFLICT;
        end else if (free_any) begin
          outcome = OUT_WRITE_INSTALLED;
        end else begin
          outcome = OUT_WRITE_ABORT_FULL;
        end
      end
      OP_RECLAIM: begin
        outcome = freed ? OUT_RECLAIM_FREED : OUT_RECLAIM_REFUSED;
      end
      default: begin
        outcome = OUT_REJECTED;
      end
    endcase
  end

  // Fields of V before the operation
  always_comb begin
    writer = '0;
    ptr    = '0;
    wts    = '0;
    rts    = '0;
    for (int w = 0; w < WAYS; w++) begin
      writer = writer | visible_writer[w];
      ptr    = ptr | visible_ptr[w];
      wts    = wts | visible_wts[w];
      rts    = rts | visible_rts[w];
    end
  end

  // Counts after the operation
  always_comb begin
    if (installed) begin
      occupancy = occupancy_before + 4'd1;
      versions  = versions_before + 4'd1;
    end else if (freed) begin
      occupancy = occupancy_before - 4'd1;
      versions  = versions_before - 4'd1;
    end else begin
      occupancy = occupancy_before;
      versions  = versions_before;
    end
  end

  // Eviction floor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor <= '0;
    end else if (update_valid && is_read && !found && !floor_above_q) begin
      floor <= update_ts;
    end else if (update_valid && freed && rts > floor) begin
      floor <= rts;
    end
  end

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data.lane      <= update_lane;
    rsp_data.rtag      <= update_rtag;
    rsp_data.outcome   <= outcome;
    rsp_data.found     <= found;
    rsp_data.lookup    <= found && !below;
    rsp_data.writer    <= writer;
    rsp_data.ptr       <= ptr;
    rsp_data.wts       <= wts;
    rsp_data.occupancy <= occupancy;
    rsp_data.versions  <= versions > 4'd3 ? 2'd3 : versions[1:0];
  end

endmodule
