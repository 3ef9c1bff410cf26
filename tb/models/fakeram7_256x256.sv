// ----------------------------------------------------------------------------
// fakeram7_256x256.sv  Behavioural model of the 256-bit kit macro
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:255];
  reg         four_state;
  reg         probe;
  reg [63:0]  noise;

  // A two-state simulator gets changing noise where four states give X
  initial begin
    probe = 1'bx;
    noise = 64'h0123_4567_89AB_CDEF;
    #0 four_state = $isunknown(probe);
  end

  function automatic [255:0] undefined_row(input [63:0] seed);
    reg [255:0] row;
    if (four_state) begin
      row = {256{1'bx}};
    end else begin
      for (int i = 0; i < 256; i += 64) row[i +: 64] = seed ^ (64'h9E37_79B9_7F4A_7C15 * (i + 1));
    end
    return row;
  endfunction

  always @(posedge clk) begin
    noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};

    // Unknown controls spoil the rows they might reach
    if ($isunknown({ce_in, we_in}) || (ce_in === 1'b1 && $isunknown(addr_in))) begin
      rd_out <= undefined_row(noise);
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int i = 0; i < 256; i++) mem[i] <= undefined_row(noise);
        end else begin
          mem[addr_in] <= undefined_row(noise);
        end
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= undefined_row(noise);
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= undefined_row(noise);
    end
  end

endmodule
