// ============================================================================
// xreset_tb.sv : control outputs known after both resets, from all X
// ============================================================================

`timescale 1ns / 1ps

module xreset_tb;

  localparam int      PORTS        = 8;
  localparam realtime CORE_PERIOD  = 1.0;
  localparam realtime RING_PERIOD  = 5.0;
  localparam realtime RESET_HOLD   = 100.3;
  localparam int      KNOWN_AFTER  = 0;
  localparam int      READY_LIMIT  = 1000;
  localparam int      TAIL_CYCLES  = 40;

  // Memory read, Fmt 001 and Type 0_0000, in hdr_data[127:120]
  localparam logic [7:0] MEMORY_READ = 8'b001_00000;

  // Read of STATUS at word address 1
  localparam logic [63:0] STATUS_READ = {1'b0, 15'd0, 16'd1, 32'd0};

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_core_n;
  logic rst_ring_n;

  logic         hdr_valid [PORTS];
  logic [159:0] hdr_data  [PORTS];
  wire          hdr_ready [PORTS];
  wire          vrd_valid [PORTS];
  wire          cpl_valid [PORTS];

  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  wire          ring_in_ready;
  wire          ring_out_valid;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  wagga_rif dut (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .ring_clk        (ring_clk),
    .rst_ring_n      (rst_ring_n),
    .hdr0_valid     (hdr_valid[0]),
    .hdr0_data      (hdr_data[0]),
    .hdr0_ready     (hdr_ready[0]),
    .vrd0_valid     (vrd_valid[0]),
    .vrd0_data      (),
    .vrd0_ready     (1'b1),
    .cpl0_valid     (cpl_valid[0]),
    .cpl0_data      (),
    .cpl0_ready     (1'b1),
    .hdr1_valid     (hdr_valid[1]),
    .hdr1_data      (hdr_data[1]),
    .hdr1_ready     (hdr_ready[1]),
    .vrd1_valid     (vrd_valid[1]),
    .vrd1_data      (),
    .vrd1_ready     (1'b1),
    .cpl1_valid     (cpl_valid[1]),
    .cpl1_data      (),
    .cpl1_ready     (1'b1),
    .hdr2_valid     (hdr_valid[2]),
    .hdr2_data      (hdr_data[2]),
    .hdr2_ready     (hdr_ready[2]),
    .vrd2_valid     (vrd_valid[2]),
    .vrd2_data      (),
    .vrd2_ready     (1'b1),
    .cpl2_valid     (cpl_valid[2]),
    .cpl2_data      (),
    .cpl2_ready     (1'b1),
    .hdr3_valid     (hdr_valid[3]),
    .hdr3_data      (hdr_data[3]),
    .hdr3_ready     (hdr_ready[3]),
    .vrd3_valid     (vrd_valid[3]),
    .vrd3_data      (),
    .vrd3_ready     (1'b1),
    .cpl3_valid     (cpl_valid[3]),
    .cpl3_data      (),
    .cpl3_ready     (1'b1),
    .hdr4_valid     (hdr_valid[4]),
    .hdr4_data      (hdr_data[4]),
    .hdr4_ready     (hdr_ready[4]),
    .vrd4_valid     (vrd_valid[4]),
    .vrd4_data      (),
    .vrd4_ready     (1'b1),
    .cpl4_valid     (cpl_valid[4]),
    .cpl4_data      (),
    .cpl4_ready     (1'b1),
    .hdr5_valid     (hdr_valid[5]),
    .hdr5_data      (hdr_data[5]),
    .hdr5_ready     (hdr_ready[5]),
    .vrd5_valid     (vrd_valid[5]),
    .vrd5_data      (),
    .vrd5_ready     (1'b1),
    .cpl5_valid     (cpl_valid[5]),
    .cpl5_data      (),
    .cpl5_ready     (1'b1),
    .hdr6_valid     (hdr_valid[6]),
    .hdr6_data      (hdr_data[6]),
    .hdr6_ready     (hdr_ready[6]),
    .vrd6_valid     (vrd_valid[6]),
    .vrd6_data      (),
    .vrd6_ready     (1'b1),
    .cpl6_valid     (cpl_valid[6]),
    .cpl6_data      (),
    .cpl6_ready     (1'b1),
    .hdr7_valid     (hdr_valid[7]),
    .hdr7_data      (hdr_data[7]),
    .hdr7_ready     (hdr_ready[7]),
    .vrd7_valid     (vrd_valid[7]),
    .vrd7_data      (),
    .vrd7_ready     (1'b1),
    .cpl7_valid     (cpl_valid[7]),
    .cpl7_data      (),
    .cpl7_ready     (1'b1),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (),
    .ring_out_ready  (1'b1),
    .scan_clk0       (1'b0),
    .scan_clk1       (1'b0),
    .scan_clk2       (1'b0),
    .scan_clk3       (1'b0),
    .scan_clk4       (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (20'd0),
    .scan_out        ()
  );

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Both resets are asserted from time 0 and released together between
  // clock edges, long after the four ring cycles that each must be held.
  logic released = 1'b0;

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_HOLD);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released   = 1'b1;
  end

  int core_cycle = -1;
  int ring_cycle = -1;

  always @(posedge core_clk) begin
    if (released) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (released) begin
      ring_cycle <= ring_cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------
  // Outputs are sampled in the low phase, away from the edges that change
  // them. Cycle 0 is the first edge after the release.
  int unknown_core [PORTS];
  int unknown_ring;
  int first_known [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      unknown_core[p] = 0;
      first_known[p]  = -1;
    end
    unknown_ring = 0;
  end

  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown({hdr_ready[p], vrd_valid[p], cpl_valid[p]})) begin
        if (core_cycle >= KNOWN_AFTER) begin
          if (unknown_core[p] < 3) begin
            $display("unknown: port %0d at core cycle %0d, hdr_ready %b vrd_valid %b cpl_valid %b",
                     p, core_cycle, hdr_ready[p], vrd_valid[p], cpl_valid[p]);
          end
          unknown_core[p]++;
        end
      end else if (first_known[p] == -1) begin
        first_known[p] = released ? core_cycle : -2;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= KNOWN_AFTER && $isunknown({ring_in_ready, ring_out_valid})) begin
      if (unknown_ring < 3) begin
        $display("unknown: ring at ring cycle %0d, ring_in_ready %b ring_out_valid %b",
                 ring_cycle, ring_in_ready, ring_out_valid);
      end
      unknown_ring++;
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic in the first ready cycle
  // ---------------------------------------------------------------------------
  // Each port is offered one memory read in the first cycle in which its
  // ready is high, and the ring one read in its first ready cycle.
  int accepted [PORTS];
  int outcome  [PORTS];
  int ring_accepted = -1;
  int ring_answered = -1;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    initial begin
      accepted[p]  = -1;
      outcome[p]   = -1;
      hdr_valid[p] = 1'b0;
      hdr_data[p]  = '0;
      wait (released);
      while (accepted[p] < 0 && core_cycle < READY_LIMIT) begin
        @(negedge core_clk);
        if (hdr_ready[p] === 1'b1 && !hdr_valid[p]) begin
          hdr_data[p]  = {$urandom, $urandom, MEMORY_READ, 24'($urandom), $urandom, $urandom, $urandom};
          hdr_valid[p] = 1'b1;
          @(posedge core_clk);
          accepted[p] = core_cycle + 1;
          @(negedge core_clk);
          hdr_valid[p] = 1'b0;
        end
      end
    end

    always @(negedge core_clk) begin
      if (accepted[p] >= 0 && outcome[p] < 0 && (vrd_valid[p] === 1'b1 || cpl_valid[p] === 1'b1)) begin
        outcome[p] = core_cycle;
      end
    end
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    wait (released);
    while (ring_accepted < 0 && ring_cycle < READY_LIMIT / 5) begin
      @(negedge ring_clk);
      if (ring_in_ready === 1'b1) begin
        ring_in_data  = STATUS_READ;
        ring_in_valid = 1'b1;
        @(posedge ring_clk);
        ring_accepted = ring_cycle + 1;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_accepted >= 0 && ring_answered < 0 && ring_out_valid === 1'b1) begin
      ring_answered = ring_cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  function automatic bit all_answered();
    for (int p = 0; p < PORTS; p++) begin
      if (outcome[p] < 0) begin
        return 1'b0;
      end
    end
    return ring_answered >= 0;
  endfunction

  initial begin
    automatic int failed = 0;

    wait (released);
    do begin
      @(posedge core_clk);
    end while (core_cycle < READY_LIMIT && !all_answered());
    repeat (TAIL_CYCLES) @(posedge core_clk);

    $display("xreset: control outputs checked from cycle %0d after release to core cycle %0d",
             KNOWN_AFTER, core_cycle);
    for (int p = 0; p < PORTS; p++) begin
      if (unknown_core[p] == 0 && accepted[p] >= 0 && outcome[p] >= 0) begin
        $display("PASS port %0d  known %0s, header accepted at cycle %0d, outcome at cycle %0d", p,
                 first_known[p] == -2 ? "before release" : $sformatf("from cycle %0d", first_known[p]),
                 accepted[p], outcome[p]);
      end else begin
        failed++;
        $display("FAIL port %0d  %0d unknown samples, header accepted at cycle %0d, outcome at cycle %0d",
                 p, unknown_core[p], accepted[p], outcome[p]);
      end
    end
    if (unknown_ring == 0 && ring_accepted >= 0 && ring_answered >= 0) begin
      $display("PASS ring    read accepted at ring cycle %0d, answered at ring cycle %0d",
               ring_accepted, ring_answered);
    end else begin
      failed++;
      $display("FAIL ring    %0d unknown samples, read accepted at ring cycle %0d, answered at %0d",
               unknown_ring, ring_accepted, ring_answered);
    end

    $display("xreset: %0d groups, %0d failed", PORTS + 1, failed);
    if (failed) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
