// ----------------------------------------------------------------------------
// mvcc_clock_reset.sv  Clock divider, reset synchronizers and issue phase
// ----------------------------------------------------------------------------

module mvcc_clock_reset
  import mvcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              rst_axi_n,
  input  logic              scan_mode,
  output logic              axi_clk,
  output logic              core_rst_n,
  output logic              axi_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic [SLICES-1:0] issue_phase
);

  logic axi_rst_clk_n;
  logic divider_phase;
  logic issue_phase_q;
  logic core_rst_pipe1;
  logic core_rst_pipe2;

  // Synchronizers
  mvcc_sync u_sync_core (
    .clk         (clk),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_rst_n)
  );

  mvcc_sync u_sync_axi_clk (
    .clk         (clk),
    .rst_async_n (rst_axi_n),
    .rst_sync_n  (axi_rst_clk_n)
  );

  mvcc_sync u_sync_axi (
    .clk         (axi_clk),
    .rst_async_n (rst_axi_n),
    .rst_sync_n  (axi_rst_n)
  );

  // Divider
  // The phase only stops while both resets are asserted, so either reset
  // alone leaves the AXI clock running on the same edges.
  always_ff @(posedge clk) begin
    if (!core_rst_n && !axi_rst_clk_n) begin
      divider_phase <= 1'b0;
    end else begin
      divider_phase <= ~divider_phase;
    end
  end

  mvcc_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (divider_phase),
    .test_enable (scan_mode),
    .gated_clk   (axi_clk)
  );

  // Core reset pipeline to the slices
  always_ff @(posedge clk) begin
    core_rst_pipe1 <= core_rst_n;
    core_rst_pipe2 <= core_rst_pipe1;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      slice_rst_n[s] <= core_rst_pipe2;
    end
  end

  // Issue phase, inverted for slices 1 and 3
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_phase_q <= 1'b0;
    end else begin
      issue_phase_q <= ~issue_phase_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      issue_phase[s] <= issue_phase_q ^ s[0];
    end
  end

endmodule
