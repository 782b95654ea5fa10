// ============================================================================
// rif_reset_cross.sv : view of the other domain's reset
// ============================================================================

module rif_reset_cross (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_rst_async_n,
  output logic remote_rst_n,
  output logic quiet
);

  logic [1:0] hold_count;

  rif_reset_sync u_remote_sync (
    .clk         (clk),
    .rst_async_n (remote_rst_async_n),
    .rst_n       (remote_rst_n)
  );

  // Toggle receivers stay quiet through either reset and three cycles after
  // it, so that their synchronizers have settled before they act again
  always_ff @(posedge clk) begin
    if (!rst_n || !remote_rst_n) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign quiet = !rst_n || !remote_rst_n || hold_count != 2'd0;

endmodule
