// ============================================================================
// rif_key.sv : lookup key of a request header
// ============================================================================

module rif_key import rif_pkg::*; (
  input  logic [HDR_W-1:0] header,
  output logic [KEY_W-1:0] key
);

  localparam int REGION_W = 43;

  logic                four_dw;
  logic [REGION_W-1:0] region;

  // Address bits 63 to 21
  assign four_dw = header[H_FMT_LO];
  assign region  = four_dw ? header[H_DW3_LO+21 +: REGION_W] : {32'h0, header[H_DW2_LO+21 +: 11]};

  assign key = {header[H_REQID_LO +: 16], header[H_PASID_LO +: 20], header[H_PRIV], region};

endmodule
