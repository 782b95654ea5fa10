// ============================================================================
// rif_core_access.sv : ring accesses to the port counters and logs
// ============================================================================

module rif_core_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiet,
  input  logic        request_toggle_async,
  input  logic        request_write,
  input  logic [8:0]  request_address,
  input  logic [4:0]  request_data,
  output logic        answer_toggle,
  output logic [31:0] answer_data,
  output logic        access_valid,
  output logic [2:0]  access_port,
  output logic [5:0]  access_offset,
  output logic        access_write,
  output logic [4:0]  access_data,
  input  logic        west_valid,
  input  logic [31:0] west_data,
  input  logic        east_valid,
  input  logic [31:0] east_data
);

  // ---------------------------------------------------------------------------
  // Request detection
  // ---------------------------------------------------------------------------
  logic request_sync;
  logic request_seen;
  logic busy;
  logic start;

  rif_sync u_request_sync (
    .clk      (clk),
    .async_in (request_toggle_async),
    .sync_out (request_sync)
  );

  assign start = request_sync != request_seen && !quiet && !busy;

  // Reloaded rather than reset, so that a reset never replays a request
  always_ff @(posedge clk) begin
    if (quiet || start) begin
      request_seen <= request_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Strip request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_port   <= request_address[8:6];
      access_offset <= request_address[5:0];
      access_write  <= request_write;
      access_data   <= request_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------
  // An answer that returns inside the reset window is dropped without a
  // toggle, since the ring side has already given up on it
  logic returned;

  assign returned = west_valid | east_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (returned) begin
        busy <= 1'b0;
      end

      if (returned && busy && !quiet) begin
        answer_toggle <= ~answer_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (returned) begin
      answer_data <= west_data | east_data;
    end
  end

endmodule
