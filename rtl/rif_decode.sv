// ============================================================================
// rif_decode.sv : request type, right needed and posted flag
// ============================================================================

module rif_decode (
  input  logic [2:1] fmt,
  input  logic [4:0] kind,
  output logic [2:0] need,
  output logic       posted
);

  logic       no_data;
  logic       with_data;
  logic       memory_read;
  logic       memory_write;
  logic       atomic;
  logic       message;

  assign no_data      = fmt[2:1] == 2'b00;
  assign with_data    = fmt[2:1] == 2'b01;
  assign memory_read  = no_data & (kind == 5'b0_0000);
  assign memory_write = with_data & (kind == 5'b0_0000);
  assign atomic       = with_data & ((kind == 5'b0_1100) | (kind == 5'b0_1101) | (kind == 5'b0_1110));
  assign message      = kind[4:3] == 2'b10;

  // Same order as the rights field of a rule: read, write, atomic
  assign need   = {memory_read, memory_write, atomic};
  assign posted = memory_write | message;

endmodule
