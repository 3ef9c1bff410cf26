// ----------------------------------------------------------------------------
// reset_x_tb.sv  Unknown control outputs after the power-up reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;
  import mvcc_pkg::*;

  localparam realtime PERIOD       = 0.909ns;
  localparam int      RESET_CYCLES = 16;
  localparam int      LINK_TIMEOUT = 2000;
  localparam int      AFTER_LINK   = 32;

  // Both resets are low from power-up. They start unknown and fall a
  // quarter period after time 0, so that the synchronizers' asynchronous
  // reset sees the edge that a four-state simulator needs.
  logic clk = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_axi_n  = 1'bx;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
  end

  // Power-up value of the divider's phase register: +phase=x leaves it
  // unknown, +phase=0 and +phase=1 set it before the first clk edge. At 0
  // the AXI clock makes no edge while both resets are asserted.
  string phase_start;

  initial begin
    if (!$value$plusargs("phase=%s", phase_start)) phase_start = "x";
    case (phase_start)
      "x": ;
      "0": force dut.u_clock_reset.divider_phase = 1'b0;
      "1": force dut.u_clock_reset.divider_phase = 1'b1;
      default: $fatal(1, "RESET_X FAIL unknown +phase=%s", phase_start);
    endcase
    #(PERIOD / 8);
    if (phase_start != "x") release dut.u_clock_reset.divider_phase;
  end

  // ==========================================================================
  // Design with an idle host
  // ==========================================================================

  logic              req0_credit, req1_credit, req_link_up;
  logic              cmt_credit, cmt_link_up;
  logic              rsp0_valid, rsp1_valid;
  logic [RSP_W-1:0]  rsp0_data, rsp1_data;
  logic              axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  logic [1:0]        axi_bresp, axi_rresp;
  logic [31:0]       axi_rdata;
  logic              clk_axi;
  logic [19:0]       scan_out;

  mvcc_engine dut (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .req0_valid  (1'b0),
    .req0_data   ('0),
    .req0_credit (req0_credit),
    .req1_valid  (1'b0),
    .req1_data   ('0),
    .req1_credit (req1_credit),
    .req_link_up (req_link_up),
    .cmt_valid   (1'b0),
    .cmt_data    ('0),
    .cmt_credit  (cmt_credit),
    .cmt_link_up (cmt_link_up),
    .rsp0_valid  (rsp0_valid),
    .rsp0_data   (rsp0_data),
    .rsp1_valid  (rsp1_valid),
    .rsp1_data   (rsp1_data),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  ('0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .clk_axi     (clk_axi),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int  cycle;
  bit  judging;
  int  failures;
  int  samples;

  // Narrower values are padded with zeros, which are known
  task automatic judge(input string name, input logic [127:0] value);
    samples++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("reset_x: %s is %0h at cycle %0d (%s)", name, value, cycle,
                 clk ? "clk high" : "clk low");
    end
  endtask

  task automatic judge_all();
    judge("req_link_up", req_link_up);
    judge("cmt_link_up", cmt_link_up);
    judge("req0_credit", req0_credit);
    judge("req1_credit", req1_credit);
    judge("cmt_credit",  cmt_credit);
    judge("rsp0_valid",  rsp0_valid);
    judge("rsp1_valid",  rsp1_valid);
    judge("clk_axi",     clk_axi);
    judge("axi_awready", axi_awready);
    judge("axi_wready",  axi_wready);
    judge("axi_arready", axi_arready);
    judge("axi_bvalid",  axi_bvalid);
    judge("axi_rvalid",  axi_rvalid);
    if (rsp0_valid === 1'b1) judge("rsp0_data", rsp0_data);
    if (rsp1_valid === 1'b1) judge("rsp1_data", rsp1_data);
    if (axi_bvalid === 1'b1) judge("axi_bresp", axi_bresp);
    if (axi_rvalid === 1'b1) judge("axi_rdata", {axi_rresp, axi_rdata});
  endtask

  // A quarter period after each edge, so that clk_axi is seen high and low
  always @(clk) begin
    #(PERIOD / 4);
    if (judging) judge_all();
  end

  // ==========================================================================
  // Power-up
  // ==========================================================================

  int link_cycle = -1;
  int credits [3] = '{0, 0, 0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (link_cycle >= 0) begin
      credits[0] <= credits[0] + (req0_credit === 1'b1);
      credits[1] <= credits[1] + (req1_credit === 1'b1);
      credits[2] <= credits[2] + (cmt_credit === 1'b1);
    end
  end

  // Judged from the last cycle of the reset on, when the specified 16 cycles
  // have cleared every port and pipeline register
  initial begin
    cycle = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    judging = 1'b1;
    @(negedge clk);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;

    while (req_link_up !== 1'b1 && cycle < RESET_CYCLES + LINK_TIMEOUT) @(posedge clk);
    if (req_link_up === 1'b1) link_cycle = cycle;
    repeat (AFTER_LINK) @(posedge clk);
    @(negedge clk);

    $display("reset_x: phase register at power-up %s, link-up at cycle %0d, credits %0d %0d %0d, %0d samples, %0d unknown",
             phase_start, link_cycle, credits[0], credits[1], credits[2], samples, failures);
    if (link_cycle < 0) begin
      $error("RESET_X FAIL link-up did not rise within %0d cycles", LINK_TIMEOUT);
    end else if (failures != 0) begin
      $error("RESET_X FAIL %0d unknown samples of control outputs (phase %s)", failures, phase_start);
    end else begin
      $display("RESET_X PASS phase %s, %0d cycles judged", phase_start, cycle - RESET_CYCLES + 1);
    end
    $finish;
  end

endmodule
