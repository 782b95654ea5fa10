// ============================================================================
// rif_outcome_queue.sv : in-order outcome queue and output registers
// ============================================================================

module rif_outcome_queue import rif_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic             push_cpl,
  input  logic [VRD_W-1:0] push_data,
  input  logic             vrd_ready,
  input  logic             cpl_ready,
  output logic             vrd_valid,
  output logic             cpl_valid,
  output logic [VRD_W-1:0] out_data,
  output logic [CPL_W-1:0] cpl_data,
  output logic [3:0]       held
);

  localparam int PTR_W = 3;
  localparam int DEPTH = 1 << PTR_W;

  // ---------------------------------------------------------------------------
  // Output register state
  // ---------------------------------------------------------------------------
  logic out_busy;
  logic taken;
  logic out_free;
  logic stored;
  logic load;

  assign out_busy = vrd_valid | cpl_valid;
  assign taken    = (vrd_valid & vrd_ready) | (cpl_valid & cpl_ready);
  assign out_free = ~out_busy | taken;
  assign load     = out_free & (stored | push_valid);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The slot at write_ptr is always free when an outcome arrives, because
  // hdr_ready never lets more outcomes exist than the entries and the output
  // register hold. It is written on every arrival, and write_ptr moves only
  // when the outcome really stays in the queue, so the entry enables do not
  // wait for the ready inputs.
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [VRD_W:0]   entry [DEPTH];
  logic [VRD_W:0]   next;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic           entry_clk;
    logic [VRD_W:0] value;

    rif_clock_gate u_gate (
      .clk     (clk),
      .enable  (push_valid & (write_ptr == PTR_W'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_cpl, push_data};
    end

    assign entry[i] = value;
  end

  assign next = stored ? entry[read_ptr] : {push_cpl, push_data};

  // ---------------------------------------------------------------------------
  // Pointers and output valid
  // ---------------------------------------------------------------------------
  // The ready inputs arrive late, so each next state is formed for a busy
  // and for a free output register and out_free picks one at the end
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_busy;
  logic [PTR_W:0]   count_free;
  logic [PTR_W-1:0] write_busy;
  logic [PTR_W-1:0] write_free;
  logic [PTR_W-1:0] read_free;
  logic             vrd_free;
  logic             cpl_free;
  logic             head_only;

  assign stored = count != 0;

  // Busy: an arrival stays in the queue
  assign count_busy = count + (PTR_W+1)'(push_valid);
  assign write_busy = write_ptr + PTR_W'(push_valid);

  // Free: the head leaves, and an arrival stays only behind a stored outcome
  assign head_only  = stored & ~push_valid;
  assign count_free = count - (PTR_W+1)'(head_only);
  assign write_free = write_ptr + PTR_W'(push_valid & stored);
  assign read_free  = read_ptr + PTR_W'(stored);
  assign vrd_free   = (stored | push_valid) & ~next[VRD_W];
  assign cpl_free   = (stored | push_valid) & next[VRD_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      vrd_valid <= 1'b0;
      cpl_valid <= 1'b0;
    end else if (out_free) begin
      write_ptr <= write_free;
      read_ptr  <= read_free;
      count     <= count_free;
      vrd_valid <= vrd_free;
      cpl_valid <= cpl_free;
    end else begin
      write_ptr <= write_busy;
      count     <= count_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Output data
  // ---------------------------------------------------------------------------
  logic out_clk;

  rif_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // The completion has its own copy of the low bits, so that each port group
  // on the north edge is driven by registers placed beside it
  always_ff @(posedge out_clk) begin
    out_data <= next[VRD_W-1:0];
    cpl_data <= next[CPL_W-1:0];
  end

  assign held = 4'(count) + 4'(out_busy);

endmodule
