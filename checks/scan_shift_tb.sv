// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through a placed netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH and INVERT, from the trace of the placed database
  `include "scan_chains.svh"

  localparam int MARGIN = 64;

  logic              clk = 1'b0;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Resets stay asserted and the functional inputs float, because with
  // scan_en high no flop on a chain takes its D input
`ifdef SCAN_ENGINE
  mvcc_engine dut (
    .clk        (clk),
    .rst_core_n (1'b0),
    .rst_axi_n  (1'b0),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  mvcc_slice dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================

  int cycles;
  bit pattern [CHAINS][];

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // A chain starts all X, so its output must stay X for exactly LENGTH
  // cycles and then repeat its input. Where INVERT is -1 the trace gave no
  // polarity, and the first known bit sets it.
  int  errors   [CHAINS];
  int  checked  [CHAINS];
  int  arrival  [CHAINS];
  int  polarity [CHAINS];
  bit  expected;

  task automatic compare(input int chain, input int cycle);
    logic observed = scan_out[chain];
    if (cycle < LENGTH[chain]) begin
      if (!$isunknown(observed)) begin
        if (arrival[chain] < 0) arrival[chain] = cycle;
        if (errors[chain] < 4)
          $display("scan_shift: chain %0d known (%b) at cycle %0d, before its length %0d",
                   chain, observed, cycle, LENGTH[chain]);
        errors[chain]++;
      end
      return;
    end
    if (arrival[chain] < 0 && !$isunknown(observed)) arrival[chain] = cycle;
    if (polarity[chain] < 0 && !$isunknown(observed))
      polarity[chain] = observed ^ pattern[chain][cycle - LENGTH[chain]];
    expected = pattern[chain][cycle - LENGTH[chain]] ^ polarity[chain][0];
    checked[chain]++;
    if (observed !== expected || polarity[chain] < 0) begin
      if (errors[chain] < 4)
        $display("scan_shift: chain %0d gives %b at cycle %0d, expected %b",
                 chain, observed, cycle, expected);
      errors[chain]++;
    end
  endtask

  initial begin
    automatic int failed = 0;

    cycles = longest() + MARGIN;
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) pattern[chain][cycle] = $urandom_range(1, 0);
      errors[chain]   = 0;
      checked[chain]  = 0;
      arrival[chain]  = -1;
      polarity[chain] = INVERT[chain];
    end

    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    // Output sampled before the next bit is driven, both at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(chain, cycle);
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
    end

    // ========================================================================
    // Summary
    // ========================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d first known %0d polarity %0d%s checked %0d errors %0d",
               chain, LENGTH[chain], arrival[chain], polarity[chain],
               INVERT[chain] < 0 ? " (measured)" : "", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != cycles - LENGTH[chain]) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
