// ============================================================================
// rif_sram.sv : one 256x128 rule way
// ============================================================================

module rif_sram import rif_pkg::*; (
  input  logic                clk,
  input  logic                enable,
  input  logic                write,
  input  logic [ROW_BITS-1:0] addr,
  input  logic [CODE_W-1:0]   wdata,
  output logic [CODE_W-1:0]   rdata
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
