// ----------------------------------------------------------------------------
// mvcc_axi_regs.sv  AXI4-Lite slave, status registers and counters
// ----------------------------------------------------------------------------

module mvcc_axi_regs
  import mvcc_pkg::*;
(
  input  logic                         axi_clk,
  input  logic                         axi_rst_n,
  input  logic                         clk,
  input  logic                         core_rst_n,

  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  input  logic [11:0]                  axi_awaddr,
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  input  logic [31:0]                  axi_wdata,
  input  logic [3:0]                   axi_wstrb,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  output logic [1:0]                   axi_bresp,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  input  logic [11:0]                  axi_araddr,
  output logic                         axi_rvalid,
  input  logic                         axi_rready,
  output logic [31:0]                  axi_rdata,
  output logic [1:0]                   axi_rresp,

  input  logic                         link_up,
  input  logic [TS_W-1:0]              watermark,
  input  logic [SLICES-1:0][TS_W-1:0]  floor,
  input  logic [1:0]                   rsp_valid,
  input  logic [1:0][OUTCOME_W-1:0]    rsp_outcome,
  input  logic                         commit_event,
  input  logic                         reserved_event
);

  // Word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_STATUS       = 10'h001;
  localparam logic [9:0] ADDR_CONTROL      = 10'h002;
  localparam logic [9:0] ADDR_SCRATCH      = 10'h003;
  localparam logic [9:0] ADDR_WM_LO        = 10'h004;
  localparam logic [9:0] ADDR_WM_HI        = 10'h005;
  localparam logic [9:0] ADDR_FLOOR_FIRST  = 10'h008;
  localparam logic [9:0] ADDR_FLOOR_LAST   = 10'h00F;
  localparam logic [9:0] ADDR_CNT_RSP      = 10'h010;
  localparam logic [9:0] ADDR_CNT_ABORT    = 10'h011;
  localparam logic [9:0] ADDR_CNT_COMMIT   = 10'h012;
  localparam logic [9:0] ADDR_CNT_CMT_RSVD = 10'h013;
  localparam logic [9:0] ADDR_CNT_REQ_RSVD = 10'h014;

  localparam logic [31:0]     ENGINE_ID   = 32'h4D56_4343;
  localparam logic [TS_W-1:0] EPOCH_LIMIT = 40'hF0_0000_0000;
  localparam logic [1:0]      RESP_OKAY   = 2'b00;
  localparam logic [1:0]      RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Core state and counters (clk)
  // ==========================================================================

  logic                        clear_counters;
  logic                        link_up_q;
  logic [TS_W-1:0]             watermark_q;
  logic [SLICES-1:0][TS_W-1:0] floor_q;
  logic [1:0]                  rsp_event;
  logic [1:0]                  abort_event;
  logic [1:0]                  rejected_event;
  logic                        commit_event_q;
  logic                        reserved_event_q;
  logic [31:0]                 cnt_rsp;
  logic [31:0]                 cnt_abort;
  logic [31:0]                 cnt_commit;
  logic [31:0]                 cnt_cmt_rsvd;
  logic [31:0]                 cnt_req_rsvd;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_up_q   <= 1'b0;
      watermark_q <= '0;
      floor_q     <= '0;
    end else begin
      link_up_q   <= link_up;
      watermark_q <= watermark;
      floor_q     <= floor;
    end
  end

  // Counted events
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rsp_event        <= '0;
      abort_event      <= '0;
      rejected_event   <= '0;
      commit_event_q   <= 1'b0;
      reserved_event_q <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        rsp_event[l]      <= rsp_valid[l];
        abort_event[l]    <= rsp_valid[l] && (rsp_outcome[l] == OUT_WRITE_ABORT_LATE ||
                                              rsp_outcome[l] == OUT_WRITE_ABORT_CONFLICT ||
                                              rsp_outcome[l] == OUT_WRITE_ABORT_FULL);
        rejected_event[l] <= rsp_valid[l] && (rsp_outcome[l] == OUT_REJECTED);
      end
      commit_event_q   <= commit_event;
      reserved_event_q <= reserved_event;
    end
  end

  // The clear pulse lasts one AXI cycle, so the counters see it for two
  always_ff @(posedge clk) begin
    if (!core_rst_n || clear_counters) begin
      cnt_rsp      <= '0;
      cnt_abort    <= '0;
      cnt_commit   <= '0;
      cnt_cmt_rsvd <= '0;
      cnt_req_rsvd <= '0;
    end else begin
      cnt_rsp      <= cnt_rsp + 32'(rsp_event[0]) + 32'(rsp_event[1]);
      cnt_abort    <= cnt_abort + 32'(abort_event[0]) + 32'(abort_event[1]);
      cnt_commit   <= cnt_commit + 32'(commit_event_q);
      cnt_cmt_rsvd <= cnt_cmt_rsvd + 32'(reserved_event_q);
      cnt_req_rsvd <= cnt_req_rsvd + 32'(rejected_event[0]) + 32'(rejected_event[1]);
    end
  end

  // ==========================================================================
  // Write channels (axi_clk)
  // ==========================================================================

  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_have;
  logic        w_have;
  logic        write_fire;
  logic        bvalid_next;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_known;
  logic [31:0] scratch;
  logic        write_error;
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;

  // Each ready and valid is its register gated with the synchronized AXI
  // reset. The synchronizer asserts asynchronously, so they drop as rst_axi_n
  // falls, also while clk_axi makes no edge under both resets, and stay low
  // until it releases. The registers behind them are reset at the clk_axi
  // edges of that release, before the gate opens.
  assign axi_awready = awready_q && axi_rst_n;
  assign axi_wready  = wready_q && axi_rst_n;
  assign axi_bvalid  = bvalid_q && axi_rst_n;

  assign axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;

  assign aw_have     = aw_held || (axi_awvalid && axi_awready);
  assign w_have      = w_held || (axi_wvalid && axi_wready);
  assign write_fire  = aw_have && w_have;
  assign bvalid_next = write_fire || (axi_bvalid && !axi_bready);
  assign write_addr  = aw_held ? aw_addr_q : axi_awaddr[11:2];
  assign write_data  = w_held ? w_data_q : axi_wdata;
  assign write_strb  = w_held ? w_strb_q : axi_wstrb;

  always_comb begin
    case (write_addr)
      ADDR_ID, ADDR_STATUS, ADDR_CONTROL, ADDR_SCRATCH, ADDR_WM_LO, ADDR_WM_HI,
      ADDR_CNT_RSP, ADDR_CNT_ABORT, ADDR_CNT_COMMIT, ADDR_CNT_CMT_RSVD, ADDR_CNT_REQ_RSVD: begin
        write_known = 1'b1;
      end
      default: begin
        write_known = (write_addr >= ADDR_FLOOR_FIRST) && (write_addr <= ADDR_FLOOR_LAST);
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      awready_q   <= 1'b0;
      wready_q    <= 1'b0;
      bvalid_q    <= 1'b0;
      write_error <= 1'b0;
    end else begin
      aw_held     <= aw_have && !write_fire;
      w_held      <= w_have && !write_fire;
      awready_q   <= !(aw_have && !write_fire) && !bvalid_next;
      wready_q    <= !(w_have && !write_fire) && !bvalid_next;
      bvalid_q    <= bvalid_next;
      if (write_fire) begin
        write_error <= !write_known;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr_q <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  // CONTROL and SCRATCH
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      scratch        <= '0;
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= write_fire && (write_addr == ADDR_CONTROL) && write_strb[0] && write_data[0];
      if (write_fire && (write_addr == ADDR_SCRATCH)) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strb[b]) begin
            scratch[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Read channels (axi_clk)
  // ==========================================================================

  logic [9:0]  read_addr;
  logic [31:0] read_data;
  logic        read_known;
  logic        read_take;
  logic        rvalid_next;
  logic [1:0]  floor_index;
  logic        read_error;
  logic        arready_q;
  logic        rvalid_q;

  assign axi_arready = arready_q && axi_rst_n;
  assign axi_rvalid  = rvalid_q && axi_rst_n;

  assign axi_rresp = read_error ? RESP_SLVERR : RESP_OKAY;

  assign read_addr   = axi_araddr[11:2];
  assign read_take   = axi_arvalid && axi_arready;
  assign rvalid_next = read_take || (axi_rvalid && !axi_rready);
  assign floor_index = read_addr[2:1];

  always_comb begin
    read_known = 1'b1;
    read_data  = '0;
    case (read_addr)
      ADDR_ID:           read_data = ENGINE_ID;
      ADDR_STATUS:       read_data = {30'd0, watermark_q >= EPOCH_LIMIT, link_up_q};
      ADDR_CONTROL:      read_data = '0;
      ADDR_SCRATCH:      read_data = scratch;
      ADDR_WM_LO:        read_data = watermark_q[31:0];
      ADDR_WM_HI:        read_data = {24'd0, watermark_q[TS_W-1:32]};
      ADDR_CNT_RSP:      read_data = cnt_rsp;
      ADDR_CNT_ABORT:    read_data = cnt_abort;
      ADDR_CNT_COMMIT:   read_data = cnt_commit;
      ADDR_CNT_CMT_RSVD: read_data = cnt_cmt_rsvd;
      ADDR_CNT_REQ_RSVD: read_data = cnt_req_rsvd;
      default: begin
        if ((read_addr >= ADDR_FLOOR_FIRST) && (read_addr <= ADDR_FLOOR_LAST)) begin
          read_data = read_addr[0] ? {24'd0, floor_q[floor_index][TS_W-1:32]} : floor_q[floor_index][31:0];
        end else begin
          read_known = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      arready_q   <= 1'b0;
      rvalid_q    <= 1'b0;
      axi_rdata   <= '0;
      read_error  <= 1'b0;
    end else begin
      arready_q   <= !rvalid_next;
      rvalid_q    <= rvalid_next;
      if (read_take) begin
        axi_rdata <= read_data;
        read_error <= !read_known;
      end
    end
  end

endmodule
