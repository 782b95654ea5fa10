// ============================================================================
// rif_clock_mux.sv : clock entry, shift clock in test mode
// ============================================================================

module rif_clock_mux (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  // test_mode is static, so the select never switches under a running clock
  assign clk = test_mode ? scan_clk : core_clk;

endmodule
