// ============================================================================
// rif_ring_node.sv : register ring access, one at a time
// ============================================================================

module rif_ring_node import rif_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_rst_n,
  input  logic              quiet,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_in_ready,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  input  logic              ring_out_ready,
  output logic              register_write,
  output logic [4:0]        register_address,
  output logic [31:0]       register_data,
  input  logic [31:0]       register_read_data,
  input  logic              stage_hold,
  input  logic              commit_hold,
  output logic              request_toggle,
  output logic              request_write,
  output logic [8:0]        request_address,
  output logic [4:0]        request_data,
  input  logic              answer_toggle_async,
  input  logic [31:0]       answer_data
);

  // ---------------------------------------------------------------------------
  // Offered access
  // ---------------------------------------------------------------------------
  // Bits 62 to 48 are zero by format and are not decoded
  // verilator lint_off UNUSEDSIGNAL
  logic [14:0] spare;
  // verilator lint_on UNUSEDSIGNAL
  logic        write;
  logic [15:0] address;
  logic [31:0] data;
  logic        ring_register;
  logic        core_register;
  logic        staging;
  logic        commit;

  assign spare         = ring_in_data[62:48];
  assign write         = ring_in_data[63];
  assign address       = ring_in_data[47:32];
  assign data          = ring_in_data[31:0];
  assign ring_register = address[15:5] == 11'd0;
  assign core_register = address[15:10] == 6'd0 && address[9] != address[8];
  assign staging       = address[15:4] == 12'h001;
  assign commit        = address == 16'h001F && data[1:0] != 2'd3;

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  // A staging write waits while a commit is pending, a commit waits for the
  // tables, and a core access waits out the settling cycles after a reset.
  // A core access during a core reset is taken at once and fails.
  logic waiting;
  logic responding;
  logic idle;
  logic hold;
  logic accept;

  assign idle = ~waiting & ~responding;

  assign hold = (write && staging && stage_hold) || (write && commit && commit_hold) || (core_register && core_rst_n && quiet);

  // Gated with rst_n, so no transfer happens at the edge where reset takes hold
  assign ring_in_ready = rst_n & idle & ~hold;
  assign accept        = ring_in_valid & ring_in_ready;

  assign register_write   = accept & write & ring_register;
  assign register_address = address[4:0];
  assign register_data    = data;

  // ---------------------------------------------------------------------------
  // Core-domain request
  // ---------------------------------------------------------------------------
  logic start;
  logic answer_sync;
  logic answer_seen;
  logic answer_event;

  assign start = accept & core_register & core_rst_n;

  always_ff @(posedge clk) begin
    if (start) begin
      request_write   <= write;
      request_address <= {address[9], address[7:0]};
      request_data    <= data[4:0];
    end
  end

  rif_sync u_answer_sync (
    .clk      (clk),
    .async_in (answer_toggle_async),
    .sync_out (answer_sync)
  );

  always_ff @(posedge clk) begin
    answer_seen <= answer_sync;
  end

  assign answer_event = answer_sync != answer_seen && !quiet;

  // ---------------------------------------------------------------------------
  // Access state
  // ---------------------------------------------------------------------------
  logic pending_read;
  logic local_read;
  logic failed_read;
  logic core_done;
  logic core_failed;

  assign local_read  = accept & ~write & ~core_register;
  assign failed_read = accept & ~write & core_register & ~core_rst_n;
  assign core_failed = waiting & ~core_rst_n;
  assign core_done   = waiting & core_rst_n & answer_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
      pending_read   <= 1'b0;
      responding     <= 1'b0;
    end else begin
      if (start) begin
        request_toggle <= ~request_toggle;
        waiting        <= 1'b1;
        pending_read   <= ~write;
      end else if (core_failed || core_done) begin
        waiting <= 1'b0;
      end

      if (local_read || failed_read || ((core_failed || core_done) && pending_read)) begin
        responding <= 1'b1;
      end else if (ring_out_ready) begin
        responding <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (accept) begin
      ring_out_data[62:32] <= {15'd0, address};
    end

    if (local_read) begin
      ring_out_data[63]   <= 1'b0;
      ring_out_data[31:0] <= ring_register ? register_read_data : 32'd0;
    end else if (failed_read || core_failed) begin
      ring_out_data[63]   <= 1'b1;
      ring_out_data[31:0] <= 32'd0;
    end else if (core_done) begin
      ring_out_data[63]   <= 1'b0;
      ring_out_data[31:0] <= answer_data;
    end
  end

  assign ring_out_valid = responding & rst_n;

endmodule
