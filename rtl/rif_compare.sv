// ============================================================================
// rif_compare.sv : key, valid and epoch match of one way
// ============================================================================

module rif_compare import rif_pkg::*; (
  input  logic [DATA_W-1:0]      rule,
  input  logic                   uncorrectable,
  input  logic [KEY_W-1:0]       key,
  input  logic [EPOCH_W-1:0]     epoch,
  output logic                   hit,
  output logic [2:0]             rights,
  output logic [VRD_W-HDR_W-1:0] egress
);

  logic key_match;
  logic epoch_match;

  assign key_match   = rule[R_KEY_LO +: KEY_W] == key;
  assign epoch_match = rule[R_EPOCH_LO +: EPOCH_W] == epoch;
  assign hit         = rule[R_VALID] & ~uncorrectable & key_match & epoch_match;

  assign rights = rule[R_ATOMIC +: 3];
  assign egress = rule[R_EGRESS_LO +: VRD_W-HDR_W];

endmodule
