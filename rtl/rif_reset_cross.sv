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

  // Both edges of the other reset are synchronized, so that no decision of
  // this domain sees an asynchronous edge. The view still falls before a
  // toggle that the other reset clears can pass its own synchronizer, since
  // that toggle changes a clock-to-output delay after the reset.
  rif_sync u_remote_sync (
    .clk      (clk),
    .async_in (remote_rst_async_n),
    .sync_out (remote_rst_n)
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
