// ============================================================================
// rif_port.sv : port partition, lookup pipeline and outcome queue
// ============================================================================

module rif_port import rif_pkg::*; #(
  parameter int WAYS = DEFAULT_WAYS
) (
  input  logic             core_clk,
  input  logic             scan_clk,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [3:0]       scan_in,
  output logic [3:0]       scan_out,
  input  logic             rst_n,
  input  logic             hdr_valid,
  input  logic [HDR_W-1:0] hdr_data,
  output logic             hdr_ready,
  output logic             vrd_valid,
  output logic [VRD_W-1:0] vrd_data,
  input  logic             vrd_ready,
  output logic             cpl_valid,
  output logic [CPL_W-1:0] cpl_data,
  input  logic             cpl_ready,
  input  logic             bc_valid,
  input  logic [BC_W-1:0]  bc_data,
  output logic             ev_valid,
  output logic [EV_W-1:0]  ev_data,
  output logic             init_done
);

  localparam int EGRESS_W = VRD_W - HDR_W;

  // ---------------------------------------------------------------------------
  // Clock and scan
  // ---------------------------------------------------------------------------
  logic clk;

  rif_clock_mux u_clock_mux (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  // Chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ---------------------------------------------------------------------------
  // Broadcasts and table clear
  // ---------------------------------------------------------------------------
  logic                write_slot;
  logic [WAYS-1:0]     write_way;
  logic [ROW_BITS-1:0] write_row;
  logic [CODE_W-1:0]   write_data;
  logic [EPOCH_W-1:0]  epoch;
  logic [15:0]         completer_id;
  logic                clear_busy;
  logic [ROW_BITS-1:0] clear_row;
  logic [ROW_BITS-1:0] table_row;

  rif_broadcast_rx #(
    .WAYS (WAYS)
  ) u_broadcast_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .write_slot   (write_slot),
    .write_way    (write_way),
    .write_row    (write_row),
    .write_data   (write_data),
    .epoch        (epoch),
    .completer_id (completer_id)
  );

  rif_table_clear u_table_clear (
    .clk   (clk),
    .rst_n (rst_n),
    .busy  (clear_busy),
    .row   (clear_row),
    .done  (init_done)
  );

  // One write row for every way, and write_data is zero during the clear
  assign table_row = clear_busy ? clear_row : write_row;

  // ---------------------------------------------------------------------------
  // IN: input register
  // ---------------------------------------------------------------------------
  logic             ready_q;
  logic             accept;
  logic             in_valid;
  logic             in_clk;
  logic [HDR_W-1:0] in_header;

  assign accept = hdr_valid & ready_q;

  rif_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_header <= hdr_data;
  end

  // ---------------------------------------------------------------------------
  // HASH: decode, row hashes to the SRAM pins
  // ---------------------------------------------------------------------------
  logic [KEY_W-1:0] in_key;
  logic [2:0]       in_need;
  logic             in_posted;
  logic             hash_valid;
  logic             hash_clk;
  logic [HDR_W-1:0] hash_header;
  logic [2:0]       hash_need;
  logic             hash_posted;

  rif_key u_in_key (
    .header (in_header),
    .key    (in_key)
  );

  rif_decode u_decode (
    .fmt    (in_header[H_FMT_LO+1 +: 2]),
    .kind   (in_header[H_TYPE_LO +: 5]),
    .need   (in_need),
    .posted (in_posted)
  );

  rif_clock_gate u_hash_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_header <= in_header;
    hash_need   <= in_need;
    hash_posted <= in_posted;
  end

  // ---------------------------------------------------------------------------
  // READ, ECC and CMP stages of each way
  // ---------------------------------------------------------------------------
  logic                           read_valid;
  logic                           ecc_valid;
  logic [KEY_W-1:0]               ecc_key;
  logic [WAYS-1:0]                way_hit;
  logic [WAYS-1:0][2:0]           way_rights;
  logic [WAYS-1:0][EGRESS_W-1:0]  way_egress;
  logic [WAYS-1:0]                way_corrected;
  logic [WAYS-1:0]                way_uncorrectable;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [ROW_BITS-1:0] lookup_row;
    logic                table_write;
    logic                ram_enable;
    logic [ROW_BITS-1:0] ram_addr;
    logic [CODE_W-1:0]   ram_rdata;
    logic                read_clk;
    logic [CODE_W-1:0]   read_row;
    logic [DATA_W-1:0]   fixed_rule;
    logic                fixed_corrected;
    logic                fixed_uncorrectable;
    logic                ecc_clk;
    logic [DATA_W-1:0]   ecc_rule;
    logic                ecc_corrected;
    logic                ecc_uncorrectable;

    // Address and slot use
    rif_hash #(
      .WAY (w)
    ) u_hash (
      .key (in_key),
      .row (lookup_row)
    );

    // Every SRAM stays disabled while the chains shift
    assign table_write = clear_busy | write_way[w];
    assign ram_enable  = (table_write | in_valid) & ~scan_en;
    assign ram_addr    = table_write ? table_row : lookup_row;

    rif_sram u_sram (
      .clk    (clk),
      .enable (ram_enable),
      .write  (table_write),
      .addr   (ram_addr),
      .wdata  (write_data),
      .rdata  (ram_rdata)
    );

    // Raw row, loaded only after a lookup read
    rif_clock_gate u_read_gate (
      .clk     (clk),
      .enable  (hash_valid),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_row <= ram_rdata;
    end

    // Correction
    rif_ecc_check u_ecc_check (
      .code          (read_row),
      .data          (fixed_rule),
      .corrected     (fixed_corrected),
      .uncorrectable (fixed_uncorrectable)
    );

    rif_clock_gate u_ecc_gate (
      .clk     (clk),
      .enable  (read_valid),
      .scan_en (scan_en),
      .gclk    (ecc_clk)
    );

    always_ff @(posedge ecc_clk) begin
      ecc_rule          <= fixed_rule;
      ecc_corrected     <= fixed_corrected;
      ecc_uncorrectable <= fixed_uncorrectable;
    end

    // Compare
    rif_compare u_compare (
      .rule          (ecc_rule),
      .uncorrectable (ecc_uncorrectable),
      .key           (ecc_key),
      .epoch         (epoch),
      .hit           (way_hit[w]),
      .rights        (way_rights[w]),
      .egress        (way_egress[w])
    );

    assign way_corrected[w]     = ecc_corrected;
    assign way_uncorrectable[w] = ecc_uncorrectable;
  end

  // Header copies beside the rows
  logic             read_header_clk;
  logic [HDR_W-1:0] read_header;
  logic [2:0]       read_need;
  logic             read_posted;
  logic             ecc_header_clk;
  logic [HDR_W-1:0] ecc_header;
  logic [2:0]       ecc_need;
  logic             ecc_posted;

  rif_clock_gate u_read_header_gate (
    .clk     (clk),
    .enable  (hash_valid),
    .scan_en (scan_en),
    .gclk    (read_header_clk)
  );

  always_ff @(posedge read_header_clk) begin
    read_header <= hash_header;
    read_need   <= hash_need;
    read_posted <= hash_posted;
  end

  rif_clock_gate u_ecc_header_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (ecc_header_clk)
  );

  always_ff @(posedge ecc_header_clk) begin
    ecc_header <= read_header;
    ecc_need   <= read_need;
    ecc_posted <= read_posted;
  end

  rif_key u_ecc_key (
    .header (ecc_header),
    .key    (ecc_key)
  );

  // CMP register
  logic                          cmp_valid;
  logic                          cmp_clk;
  logic [HDR_W-1:0]              cmp_header;
  logic [2:0]                    cmp_need;
  logic                          cmp_posted;
  logic [WAYS-1:0]               cmp_hit;
  logic [WAYS-1:0][2:0]          cmp_rights;
  logic [WAYS-1:0][EGRESS_W-1:0] cmp_egress;
  logic                          cmp_corrected;
  logic                          cmp_uncorrectable;

  rif_clock_gate u_cmp_gate (
    .clk     (clk),
    .enable  (ecc_valid),
    .scan_en (scan_en),
    .gclk    (cmp_clk)
  );

  always_ff @(posedge cmp_clk) begin
    cmp_header        <= ecc_header;
    cmp_need          <= ecc_need;
    cmp_posted        <= ecc_posted;
    cmp_hit           <= way_hit;
    cmp_rights        <= way_rights;
    cmp_egress        <= way_egress;
    cmp_corrected     <= |way_corrected;
    cmp_uncorrectable <= |way_uncorrectable;
  end

  // ---------------------------------------------------------------------------
  // VERDICT
  // ---------------------------------------------------------------------------
  logic             entry_valid;
  logic             entry_cpl;
  logic [VRD_W-1:0] entry_data;
  logic             event_valid;
  logic [EV_W-1:0]  event_data;
  logic             verdict_valid;
  logic             verdict_clk;
  logic             verdict_cpl;
  logic [VRD_W-1:0] verdict_data;
  logic             ev_valid_q;
  logic             event_clk;

  rif_verdict #(
    .WAYS (WAYS)
  ) u_verdict (
    .valid         (cmp_valid),
    .header        (cmp_header),
    .need          (cmp_need),
    .posted        (cmp_posted),
    .hit           (cmp_hit),
    .rights        (cmp_rights),
    .egress        (cmp_egress),
    .corrected     (cmp_corrected),
    .uncorrectable (cmp_uncorrectable),
    .completer_id  (completer_id),
    .entry_valid   (entry_valid),
    .entry_cpl     (entry_cpl),
    .entry_data    (entry_data),
    .event_valid   (event_valid),
    .event_data    (event_data)
  );

  rif_clock_gate u_verdict_gate (
    .clk     (clk),
    .enable  (cmp_valid),
    .scan_en (scan_en),
    .gclk    (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_cpl  <= entry_cpl;
    verdict_data <= entry_data;
  end

  // Event register loads only for an event, so ev_data is quiet otherwise
  rif_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (event_valid),
    .scan_en (scan_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk) begin
    ev_data <= event_data;
  end

  // ---------------------------------------------------------------------------
  // OUT: outcome queue and output registers
  // ---------------------------------------------------------------------------
  logic       vrd_valid_q;
  logic       cpl_valid_q;
  logic [3:0] queue_held;

  rif_outcome_queue u_outcome_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (verdict_valid),
    .push_cpl   (verdict_cpl),
    .push_data  (verdict_data),
    .vrd_ready  (vrd_ready),
    .cpl_ready  (cpl_ready),
    .vrd_valid  (vrd_valid_q),
    .cpl_valid  (cpl_valid_q),
    .out_data   (vrd_data),
    .cpl_data   (cpl_data),
    .held       (queue_held)
  );

  // ---------------------------------------------------------------------------
  // Stage valid bits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      hash_valid    <= 1'b0;
      read_valid    <= 1'b0;
      ecc_valid     <= 1'b0;
      cmp_valid     <= 1'b0;
      verdict_valid <= 1'b0;
      ev_valid_q    <= 1'b0;
    end else begin
      in_valid      <= accept;
      hash_valid    <= in_valid;
      read_valid    <= hash_valid;
      ecc_valid     <= read_valid;
      cmp_valid     <= ecc_valid;
      verdict_valid <= entry_valid;
      ev_valid_q    <= event_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Header credit
  // ---------------------------------------------------------------------------
  // Every header in a stage, every stored outcome and a header that may be
  // accepted at the coming edge are counted against the nine places of the
  // queue and the output register. Taking the ready inputs as low keeps the
  // ready register free of input pins, and still gives full rate, where the
  // count settles at eight.
  localparam int PLACES = QUEUE_DEPTH + 1;

  logic [4:0] in_flight;
  logic       ready_next;

  assign in_flight = 5'(in_valid) + 5'(hash_valid) + 5'(read_valid) + 5'(ecc_valid) + 5'(cmp_valid) + 5'(verdict_valid) + 5'(queue_held) + 5'(ready_q);

  assign ready_next = init_done & ~write_slot & (in_flight < 5'(PLACES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Port handshakes
  // ---------------------------------------------------------------------------
  // Gated with rst_n, so no transfer happens at the edge where reset takes hold
  assign hdr_ready = ready_q & rst_n;
  assign vrd_valid = vrd_valid_q & rst_n;
  assign cpl_valid = cpl_valid_q & rst_n;
  assign ev_valid  = ev_valid_q & rst_n;

endmodule
