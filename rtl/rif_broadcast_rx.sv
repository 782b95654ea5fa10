// ============================================================================
// rif_broadcast_rx.sv : rule writes, epoch and completer ID
// ============================================================================

module rif_broadcast_rx import rif_pkg::*; #(
  parameter int WAYS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bc_valid,
  input  logic [BC_W-1:0]     bc_data,
  output logic                write_slot,
  output logic [WAYS-1:0]     write_way,
  output logic [ROW_BITS-1:0] write_row,
  output logic [CODE_W-1:0]   write_data,
  output logic [EPOCH_W-1:0]  epoch,
  output logic [15:0]         completer_id
);

  // ---------------------------------------------------------------------------
  // Broadcast register
  // ---------------------------------------------------------------------------
  // held[k] is set k edges after the edge B that captured the broadcast. The
  // data register is loaded only by a broadcast and is read up to B+6, so
  // broadcasts must be at least seven cycles apart, which the commit
  // handshake across the ring crossing guarantees.
  localparam int LAST = 6;

  logic            data_clk;
  logic [BC_W-1:0] data;
  logic [LAST:0]   held;

  rif_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (bc_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data[BC_W-1:CODE_W] <= bc_data[BC_W-1:CODE_W];
  end

  // The payload is cleared by reset because the table clear writes it as the
  // all-zero codeword, which keeps logic off the SRAM data pins
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      data[CODE_W-1:0] <= '0;
    end else begin
      data[CODE_W-1:0] <= bc_data[CODE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= {held[LAST-1:0], bc_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic [1:0] kind;
  logic [2:0] way;
  logic       rule;
  logic       set_epoch;
  logic       set_completer;
  logic       way_present;

  assign kind          = data[BC_KIND_LO +: 2];
  assign way           = data[BC_WAY_LO +: 3];
  assign rule          = kind == BC_RULE;
  assign set_epoch     = kind == BC_EPOCH;
  assign set_completer = kind == BC_CPLID;
  assign way_present   = 32'(way) < WAYS;

  // ---------------------------------------------------------------------------
  // Rule write
  // ---------------------------------------------------------------------------
  // hdr_ready is taken low at B+1, so the HASH slot sampled at B+3 is empty
  // and carries the write. The strobe of each way is a register because it
  // selects the SRAM address.
  logic [WAYS-1:0] write_next;

  assign write_slot = held[0] & rule & way_present;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign write_next[w] = held[1] & rule & (32'(way) == w);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_way <= '0;
    end else begin
      write_way <= write_next;
    end
  end

  assign write_row  = data[BC_ROW_LO +: ROW_BITS];
  assign write_data = data[BC_PAYLOAD_LO +: CODE_W];

  // ---------------------------------------------------------------------------
  // Epoch and completer ID
  // ---------------------------------------------------------------------------
  // A header accepted at B+3 is compared in the cycle after B+6 and builds
  // its completion in the cycle after B+7, so each value is loaded at that
  // edge and every earlier header still sees the old one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch        <= '0;
      completer_id <= '0;
    end else begin
      if (held[5] & set_epoch) begin
        epoch <= data[BC_PAYLOAD_LO +: EPOCH_W];
      end
      if (held[6] & set_completer) begin
        completer_id <= data[BC_PAYLOAD_LO +: 16];
      end
    end
  end

endmodule
