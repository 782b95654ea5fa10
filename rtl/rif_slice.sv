// ============================================================================
// rif_slice.sv : deny counters and violation log of one port
// ============================================================================

module rif_slice import rif_pkg::*; #(
  parameter int INDEX = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            quiet,
  input  logic            ev_valid,
  input  logic [EV_W-1:0] ev_data,
  input  logic            access_valid,
  input  logic [2:0]      access_port,
  input  logic [5:0]      access_offset,
  input  logic            access_write,
  input  logic [4:0]      access_data,
  input  logic            return_in_valid,
  input  logic [31:0]     return_in_data,
  output logic            return_out_valid,
  output logic [31:0]     return_out_data,
  output logic            port_rst_n
);

  localparam int COUNTERS = 5;
  localparam int ENTRIES  = 4;
  localparam int HEAD_W   = 24;
  localparam int TAIL_W   = 118;
  localparam int ENTRY_W  = HEAD_W + TAIL_W;

  // ---------------------------------------------------------------------------
  // Partition reset
  // ---------------------------------------------------------------------------
  // The partition gates its ready and valid outputs with this register, so
  // it is placed right above the partition and not at the centre of the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rst_n <= 1'b0;
    end else begin
      port_rst_n <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Forgotten reads
  // ---------------------------------------------------------------------------
  // A ring reset may drop the response of a read that has already acted
  // here, so through the core side's quiet window of a reset every read is
  // forgotten: each counter's last-read value returns to 0 and every loss is
  // unread again. The window lasts far longer than an access takes to reach
  // the slice, and a new access starts only after it.
  logic forget;

  always_ff @(posedge clk) begin
    forget <= quiet;
  end

  // ---------------------------------------------------------------------------
  // Event register
  // ---------------------------------------------------------------------------
  logic            event_valid;
  logic            event_clk;
  logic [EV_W-1:0] event_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= ev_valid;
    end
  end

  rif_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (ev_valid),
    .scan_en (scan_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data <= ev_data;
  end

  // ---------------------------------------------------------------------------
  // Access register
  // ---------------------------------------------------------------------------
  // The clear and free masks are decoded ahead of the register, because a
  // clear feeds the subtract and increment of every counter in one cycle
  logic                addressed;
  logic                selected;
  logic [5:0]          offset;
  logic                write;
  logic [COUNTERS-1:0] counter_clear;
  logic [ENTRIES-1:0]  log_free;
  logic                status_clear;

  assign addressed = access_valid && access_port == 3'(INDEX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected      <= 1'b0;
      counter_clear <= '0;
      log_free      <= '0;
      status_clear  <= 1'b0;
    end else begin
      selected      <= addressed;
      counter_clear <= addressed && access_write && access_offset == 6'h06 ? access_data[COUNTERS-1:0] : '0;
      log_free      <= addressed && access_write && access_offset == 6'h07 ? access_data[ENTRIES-1:0] : '0;
      status_clear  <= addressed && access_write && access_offset == 6'h07 && access_data[4];
    end
  end

  always_ff @(posedge clk) begin
    if (addressed) begin
      offset <= access_offset;
      write  <= access_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  logic                read_now;
  logic [1:0]          entry_index;
  logic [2:0]          word_index;
  logic                log_word;
  logic [COUNTERS-1:0] counter_read;
  logic [ENTRIES-1:0]  snapshot;
  logic                status_read;

  assign read_now    = selected & ~write;
  assign entry_index = 2'(offset[5:3] - 3'd1);
  assign word_index  = offset[2:0];
  assign log_word    = offset >= 6'h08 && offset < 6'h28 && word_index < 3'd5;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter_decode
    assign counter_read[k] = read_now && offset == 6'(k);
  end

  assign status_read = read_now && offset == 6'h05;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_decode
    assign snapshot[e] = read_now && offset == 6'(8 + 8 * e);
  end

  // ---------------------------------------------------------------------------
  // Deny counters
  // ---------------------------------------------------------------------------
  // A clear subtracts the value returned by the last read of that counter and
  // then zeroes it, so only events that software has read are removed. A
  // counter never falls below its last-read value, so the difference needs
  // no floor. A forgotten read leaves nothing to subtract.
  logic [COUNTERS-1:0] events;
  logic [31:0]         count     [COUNTERS];
  logic [31:0]         last_read [COUNTERS];

  assign events = {event_data[EV_UNCORR], event_data[EV_CORRECTED], event_data[EV_MULTI], event_data[EV_UR], event_data[EV_DROP]};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        increment;
    logic        hold;
    logic [31:0] subtrahend;
    logic [1:0]  carry;
    logic [31:0] sum;

    // A clear adds the complement of the last-read value and a carry, so the
    // subtraction and the increment share one adder in the cycle
    assign increment  = event_valid & events[k];
    assign subtrahend = counter_clear[k] ? ~last_read[k] : 32'd0;
    assign carry      = 2'(counter_clear[k]) + 2'(increment);
    assign sum        = count[k] + subtrahend + 32'(carry);
    assign hold       = (&count[k]) & increment & (~counter_clear[k] | ~(|last_read[k]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k]     <= '0;
        last_read[k] <= '0;
      end else begin
        count[k] <= hold ? count[k] : sum;
        if (counter_clear[k] || forget) begin
          last_read[k] <= '0;
        end else if (counter_read[k]) begin
          last_read[k] <= count[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timestamp
  // ---------------------------------------------------------------------------
  logic [31:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Violation log
  // ---------------------------------------------------------------------------
  // A freed entry can take a denial on the freeing edge itself
  logic               denial;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] kept;
  logic [ENTRIES-1:0] fill;
  logic [ENTRY_W-1:0] new_entry;
  logic [ENTRY_W-1:0] entry    [ENTRIES];
  logic [TAIL_W-1:0]  snap;
  logic [1:0]         snap_entry;
  logic               snap_valid;
  logic               snap_now;
  logic               snap_clk;

  assign snap_now = |snapshot;

  assign denial = event_valid & (event_data[EV_DROP] | event_data[EV_UR]);
  assign kept   = entry_valid & ~log_free;

  always_comb begin
    fill = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!kept[e]) begin
        fill = ENTRIES'(1) << e;
      end
    end
    fill = denial ? fill : '0;
  end

  assign new_entry = {event_data[EV_REASON_LO +: 3],
                      event_data[EV_PRIV],
                      event_data[EV_PASID_LO +: 20],
                      event_data[EV_REQID_LO +: 16],
                      event_data[EV_FMTTYPE_LO +: 8],
                      event_data[EV_ADDR_LO +: 62],
                      stamp};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      snap_valid  <= 1'b0;
      snap_entry  <= 2'd0;
    end else begin
      entry_valid <= kept | fill;
      if (snap_now) begin
        snap_valid <= entry_valid[entry_index];
        snap_entry <= entry_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lost denials
  // ---------------------------------------------------------------------------
  // A clear keeps every loss that no LOG_STATUS read has returned, and a loss
  // on the read's own edge is not in the value that the read returns. A
  // forgotten read makes every kept loss unread again.
  logic loss;
  logic lost;
  logic lost_next;
  logic unread;

  assign loss      = denial & (&kept);
  assign lost_next = (status_clear ? unread : lost) | loss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost   <= 1'b0;
      unread <= 1'b0;
    end else begin
      lost   <= lost_next;
      unread <= forget ? lost_next : (status_read ? 1'b0 : unread) | loss;
    end
  end

  // One snapshot serves the port, because software reads an entry's words
  // in order and word 0 of another entry replaces it
  rif_clock_gate u_snap_gate (
    .clk     (clk),
    .enable  (snap_now),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap <= entry[entry_index][TAIL_W-1:0];
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    rif_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (fill[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= new_entry;
    end

    assign entry[e] = stored;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // An entry that is not valid reads as zero in every word, so entries never
  // written since reset return no unknown data
  logic [HEAD_W-1:0] head;
  logic [TAIL_W-1:0] tail;
  logic              head_valid;
  logic              tail_valid;
  logic [31:0]       log_data;
  logic [31:0]       read_data;

  assign head       = entry[entry_index][ENTRY_W-1 -: HEAD_W];
  assign tail       = snap;
  assign head_valid = entry_valid[entry_index];
  assign tail_valid = snap_valid && snap_entry == entry_index;

  always_comb begin
    case (word_index)
      3'd0:    log_data = head_valid ? {1'b1, head[23:21], 7'd0, head[20:0]} : 32'd0;
      3'd1:    log_data = tail_valid ? {tail[117:102], tail[101:94], 8'd0} : 32'd0;
      3'd2:    log_data = tail_valid ? tail[93:62] : 32'd0;
      3'd3:    log_data = tail_valid ? {tail[61:32], 2'b00} : 32'd0;
      default: log_data = tail_valid ? tail[31:0] : 32'd0;
    endcase
  end

  always_comb begin
    case (offset)
      6'h00:   read_data = count[0];
      6'h01:   read_data = count[1];
      6'h02:   read_data = count[2];
      6'h03:   read_data = count[3];
      6'h04:   read_data = count[4];
      default: read_data = log_word ? log_data : 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Read-return chain
  // ---------------------------------------------------------------------------
  // Only one access is in flight, so idle hops carry zero and an OR merges
  // this slice's answer into the chain. A write is answered with zero data.
  // LOG_STATUS is merged the same way, since every other read returns 0 at
  // offset 0x05.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_out_valid <= 1'b0;
    end else begin
      return_out_valid <= return_in_valid | selected;
    end
  end

  always_ff @(posedge clk) begin
    return_out_data <= return_in_data | (read_now ? read_data : 32'd0) | (status_read ? {27'd0, lost, entry_valid} : 32'd0);
  end

endmodule
