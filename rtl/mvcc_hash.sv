// ----------------------------------------------------------------------------
// mvcc_hash.sv  GF(2^64) constant multiply of the request key
// ----------------------------------------------------------------------------

module mvcc_hash
  import mvcc_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  output logic [KEY_W-1:0] hash
);

  // Reduction polynomial below x^64
  localparam logic [63:0] POLY_LOW = 64'h1B;

  // Bit j of the hash is the parity of key & HASH_MASK[j]. Column i of the
  // matrix is x^i * C mod P, built by repeated multiplication by x.
  function automatic logic [63:0][63:0] hash_matrix();
    logic [63:0] column;
    logic [63:0][63:0] mask;
    mask   = '0;
    column = HASH_CONSTANT;
    for (int i = 0; i < 64; i++) begin
      for (int j = 0; j < 64; j++) begin
        mask[j][i] = column[j];
      end
      column = {column[62:0], 1'b0} ^ (column[63] ? POLY_LOW : 64'h0);
    end
    return mask;
  endfunction

  localparam logic [63:0][63:0] HASH_MASK = hash_matrix();

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      hash[j] = ^(key & HASH_MASK[j]);
    end
  end

endmodule
