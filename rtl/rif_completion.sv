// ============================================================================
// rif_completion.sv : Unsupported Request completion header
// ============================================================================

module rif_completion import rif_pkg::*; (
  input  logic [HDR_W-1:0] header,
  input  logic [15:0]      completer_id,
  output logic [CPL_W-1:0] completion
);

  logic [31:0] dw0;
  logic [31:0] dw1;
  logic [31:0] dw2;

  // Cpl without data, traffic class and attributes of the request
  assign dw0 = {3'b000, 5'b0_1010, header[H_T9], header[H_TC_LO +: 3], header[H_T8], header[H_ATTR2], 4'b0000, header[H_ATTR_LO +: 2], 12'h000};

  // Status UR, byte count 4
  assign dw1 = {completer_id, 3'b001, 1'b0, 12'd4};

  assign dw2 = {header[H_REQID_LO +: 16], header[H_TAG_LO +: 8], 8'h00};

  assign completion = {dw0, dw1, dw2};

endmodule
