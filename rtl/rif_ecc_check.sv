// ============================================================================
// rif_ecc_check.sv : syndrome and single-bit correction of a row
// ============================================================================

module rif_ecc_check import rif_pkg::*; (
  input  logic [CODE_W-1:0] code,
  output logic [DATA_W-1:0] data,
  output logic              corrected,
  output logic              uncorrectable
);

  logic [CHECK_W-1:0] syndrome;

  // Syndrome
  for (genvar c = 0; c < CHECK_W; c++) begin : g_syndrome
    localparam logic [DATA_W-1:0] MASK = ecc_check_mask(c);
    assign syndrome[c] = code[DATA_W+c] ^ (^(code[DATA_W-1:0] & MASK));
  end

  // Correction
  for (genvar d = 0; d < DATA_W; d++) begin : g_correct
    localparam logic [CHECK_W-1:0] COLUMN = ecc_column(d);
    assign data[d] = code[d] ^ (syndrome == COLUMN);
  end

  // The data and check columns together take every 8-bit value of odd
  // weight, so the syndrome's parity alone tells a single-bit error from a
  // double one
  assign corrected     = ^syndrome;
  assign uncorrectable = (|syndrome) & ~(^syndrome);

endmodule
