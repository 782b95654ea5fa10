// ============================================================================
// rif_ecc_encode.sv : (128,120) Hsiao check bits of a rule row
// ============================================================================

module rif_ecc_encode import rif_pkg::*; (
  input  logic [DATA_W-1:0] data,
  output logic [CODE_W-1:0] code
);

  assign code[DATA_W-1:0] = data;

  for (genvar c = 0; c < CHECK_W; c++) begin : g_check
    localparam logic [DATA_W-1:0] MASK = ecc_check_mask(c);
    assign code[DATA_W+c] = ^(data & MASK);
  end

endmodule
