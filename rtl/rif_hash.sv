// ============================================================================
// rif_hash.sv : row index of a key in one way
// ============================================================================

module rif_hash import rif_pkg::*; #(
  parameter int WAY = 0
) (
  input  logic [KEY_W-1:0]    key,
  output logic [ROW_BITS-1:0] row
);

  for (genvar i = 0; i < ROW_BITS; i++) begin : g_bit
    localparam logic [KEY_W-1:0] MASK = hash_mask(WAY, i);
    assign row[i] = ^(key & MASK);
  end

endmodule
