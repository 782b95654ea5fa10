// ============================================================================
// rif_update_ring.sv : ring registers, rule encode and commit send
// ============================================================================

module rif_update_ring import rif_pkg::*; #(
  parameter int WAYS = DEFAULT_WAYS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_rst_n,
  input  logic              quiet,
  input  logic              register_write,
  input  logic [4:0]        register_address,
  input  logic [31:0]       register_data,
  output logic [31:0]       read_data,
  output logic              stage_hold,
  output logic              commit_hold,
  input  logic              tables_ready_async,
  input  logic              ack_toggle_async,
  output logic              commit_toggle,
  output logic [BC_W-1:0]   commit_data,
  output logic [PORTS-1:0]  commit_ports
);

  localparam logic [31:0] ID_VALUE = 32'h5249_4601;

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------
  logic [KEY_W-1:0]   key;
  logic [14:0]        rule;
  logic [EPOCH_W-1:0] epoch;
  logic [PORTS-1:0]   ports;
  logic [15:0]        completer_id;
  logic [CODE_W-1:0]  inject;
  logic               commit_write;
  logic               commit_send;
  logic               commit_cancel;
  logic [1:0]         kind;

  assign kind          = register_data[1:0];
  assign commit_write  = register_write && register_address == 5'h1F && kind != 2'd3;
  assign commit_send   = commit_write & core_rst_n;
  assign commit_cancel = commit_write & ~core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key          <= '0;
      rule         <= '0;
      epoch        <= '0;
      ports        <= '0;
      completer_id <= '0;
      inject       <= '0;
    end else if (register_write) begin
      case (register_address)
        5'h10: key[31:0]      <= register_data;
        5'h11: key[63:32]     <= register_data;
        5'h12: key[79:64]     <= register_data[15:0];
        5'h13: rule           <= register_data[14:0];
        5'h14: epoch          <= register_data[EPOCH_W-1:0];
        5'h15: ports          <= register_data[PORTS-1:0];
        5'h16: completer_id   <= register_data[15:0];
        5'h18: inject[31:0]   <= register_data;
        5'h19: inject[63:32]  <= register_data;
        5'h1A: inject[95:64]  <= register_data;
        5'h1B: inject[127:96] <= register_data;
        5'h1F: begin
          if (kind == BC_RULE) begin
            inject <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Row index and codeword
  // ---------------------------------------------------------------------------
  logic [2:0]          way;
  logic [ROW_BITS-1:0] way_row [WAYS];
  logic [ROW_BITS-1:0] row;
  logic [DATA_W-1:0]   row_data;
  logic [CODE_W-1:0]   code;

  assign way = rule[14:12];

  for (genvar w = 0; w < WAYS; w++) begin : g_hash
    rif_hash #(
      .WAY (w)
    ) u_hash (
      .key (key),
      .row (way_row[w])
    );
  end

  always_comb begin
    row = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (32'(way) == w) begin
        row = way_row[w];
      end
    end
  end

  assign row_data[R_VALID]               = rule[11];
  assign row_data[R_KEY_LO +: KEY_W]     = key;
  assign row_data[R_EGRESS_LO +: 8]      = rule[7:0];
  assign row_data[R_READ]                = rule[8];
  assign row_data[R_WRITE]               = rule[9];
  assign row_data[R_ATOMIC]              = rule[10];
  assign row_data[R_EPOCH_LO +: EPOCH_W] = epoch;

  rif_ecc_encode u_encode (
    .data (row_data),
    .code (code)
  );

  // ---------------------------------------------------------------------------
  // Held commit
  // ---------------------------------------------------------------------------
  // Loaded only by a commit transfer and then stable until the core side has
  // acknowledged it, because stage_hold blocks every staging write meanwhile
  logic              held_clk;
  logic [BC_W-1:0]   held_word;
  logic [CODE_W-1:0] payload;

  always_comb begin
    case (kind)
      BC_RULE:  payload = code ^ inject;
      BC_EPOCH: payload = CODE_W'(epoch);
      default:  payload = CODE_W'(completer_id);
    endcase
  end

  assign held_word[BC_KIND_LO +: 2]         = kind;
  assign held_word[BC_WAY_LO +: 3]          = kind == BC_RULE ? way : 3'd0;
  assign held_word[BC_ROW_LO +: ROW_BITS]   = kind == BC_RULE ? row : '0;
  assign held_word[BC_PAYLOAD_LO +: CODE_W] = payload;

  rif_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (commit_send),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    commit_data  <= held_word;
    commit_ports <= ports;
  end

  // ---------------------------------------------------------------------------
  // Commit handshake
  // ---------------------------------------------------------------------------
  logic tables_ready;
  logic ack_sync;
  logic ack_seen;
  logic ack_event;
  logic pending;
  logic failed;
  logic status_clear;

  rif_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .async_in ({tables_ready_async, ack_toggle_async}),
    .sync_out ({tables_ready, ack_sync})
  );

  // The last-seen acknowledge follows the synchronizer every cycle, and a
  // change counts only outside the reset window
  always_ff @(posedge clk) begin
    ack_seen <= ack_sync;
  end

  assign ack_event    = ack_sync != ack_seen && !quiet;
  assign status_clear = register_write && register_address == 5'h02 && register_data[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_toggle <= 1'b0;
      pending       <= 1'b0;
      failed        <= 1'b0;
    end else begin
      if (commit_send) begin
        commit_toggle <= ~commit_toggle;
      end

      if (!core_rst_n) begin
        pending <= 1'b0;
      end else if (commit_send) begin
        pending <= 1'b1;
      end else if (ack_event) begin
        pending <= 1'b0;
      end

      if (commit_cancel || (!core_rst_n && pending)) begin
        failed <= 1'b1;
      end else if (status_clear) begin
        failed <= 1'b0;
      end
    end
  end

  assign stage_hold  = pending;
  assign commit_hold = core_rst_n & (quiet | ~tables_ready);

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------
  always_comb begin
    case (register_address)
      5'h00:   read_data = ID_VALUE;
      5'h01:   read_data = {28'd0, ~core_rst_n, failed, pending, tables_ready & core_rst_n};
      5'h10:   read_data = key[31:0];
      5'h11:   read_data = key[63:32];
      5'h12:   read_data = {16'd0, key[79:64]};
      5'h13:   read_data = {17'd0, rule};
      5'h14:   read_data = {4'd0, epoch};
      5'h15:   read_data = {24'd0, ports};
      5'h16:   read_data = {16'd0, completer_id};
      5'h18:   read_data = inject[31:0];
      5'h19:   read_data = inject[63:32];
      5'h1A:   read_data = inject[95:64];
      5'h1B:   read_data = inject[127:96];
      default: read_data = 32'd0;
    endcase
  end

endmodule
