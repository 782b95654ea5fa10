// ============================================================================
// rif_update_core.sv : commit capture and broadcast at the centre
// ============================================================================

module rif_update_core import rif_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             quiet,
  input  logic [PORTS-1:0] init_done,
  input  logic             commit_toggle_async,
  input  logic [BC_W-1:0]  commit_data,
  input  logic [PORTS-1:0] commit_ports,
  output logic             ack_toggle,
  output logic             tables_ready,
  output logic [PORTS-1:0] bc_valid,
  output logic [BC_W-1:0]  bc_data
);

  // ---------------------------------------------------------------------------
  // Commit detection
  // ---------------------------------------------------------------------------
  // The toggle passes two synchronizer flops at e1 and e2 and is taken at e3.
  // No commit is taken before every partition has cleared its tables.
  logic commit_sync;
  logic commit_seen;
  logic take;

  rif_sync u_commit_sync (
    .clk      (clk),
    .async_in (commit_toggle_async),
    .sync_out (commit_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_ready <= 1'b0;
    end else begin
      tables_ready <= &init_done;
    end
  end

  assign take = commit_sync != commit_seen && !quiet && tables_ready;

  // Reloaded rather than reset, so that a reset never replays a commit
  always_ff @(posedge clk) begin
    if (quiet || take) begin
      commit_seen <= commit_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (take) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture register
  // ---------------------------------------------------------------------------
  // bc_valid and bc_data run straight to the input registers of all eight
  // partitions, which sit up to half the strip away, so no logic follows
  logic capture_clk;

  rif_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bc_data <= commit_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= take ? commit_ports : '0;
    end
  end

endmodule
