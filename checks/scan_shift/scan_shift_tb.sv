// ============================================================================
// scan_shift_tb.sv : random pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD  = 10.0;
  localparam realtime STAGGER = 2.0;
  localparam realtime START   = 20.0;
  localparam int      SHIFTS  = 2 * LONGEST + 64;

  logic [CLOCKS-1:0] scan_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic              test_mode;
  logic              scan_en;

  logic pattern  [CHAINS][SHIFTS];
  logic captured [CHAINS][SHIFTS];

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
`ifdef SCAN_TOP
  wagga_rif dut (
    .core_clk   (1'b0),
    .rst_core_n (1'b0),
    .ring_clk   (1'b0),
    .rst_ring_n (1'b0),
    .scan_clk0  (scan_clk[0]),
    .scan_clk1  (scan_clk[1]),
    .scan_clk2  (scan_clk[2]),
    .scan_clk3  (scan_clk[3]),
    .scan_clk4  (scan_clk[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  rif_port dut (
    .core_clk  (1'b0),
    .scan_clk  (scan_clk[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rst_n     (1'b0),
    .hdr_valid (1'b0),
    .hdr_data  ('0),
    .vrd_ready (1'b0),
    .cpl_ready (1'b0),
    .bc_valid  (1'b0),
    .bc_data   ('0)
  );
`endif

  // ---------------------------------------------------------------------------
  // Shift clocks
  // ---------------------------------------------------------------------------
  // Clock c rises at START + c * STAGGER and every PERIOD after
  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    initial begin
      scan_clk[c] = 1'b0;
      #(START + c * STAGGER);
      forever begin
        scan_clk[c] = 1'b1;
        #(PERIOD / 2);
        scan_clk[c] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drive and sample
  // ---------------------------------------------------------------------------
  // Bit k enters ahead of the chain's rising edge k. The output is sampled
  // 1 ns before each rising edge, once the lockup latch has passed the last
  // flop's value in the low phase.
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    initial begin
      scan_in[i] = 1'b0;
      #(START + CHAIN_CLOCK[i] * STAGGER - 4.0);
      for (int k = 0; k < SHIFTS; k++) begin
        scan_in[i] = pattern[i][k];
        #3.0;
        captured[i][k] = scan_out[i];
        #(PERIOD - 3.0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  // Bit k must come out before edge k + length, inverted where the chain has
  // an odd number of flops. A chain that fails is searched for the delay and
  // polarity that do fit, to tell a short or long chain from a broken one.
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int k = delay; k < SHIFTS; k++) begin
      if (captured[chain][k] !== (pattern[chain][k - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string fitting(int chain);
    for (int delay = 1; delay < SHIFTS - 64; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (mismatches(chain, delay, invert) == 0) begin
          return $sformatf("output fits a chain of %0d, %0s", delay, invert ? "inverting" : "not inverting");
        end
      end
    end
    return "output fits no chain length";
  endfunction

  initial begin
    automatic int failed = 0;

    for (int i = 0; i < CHAINS; i++) begin
      for (int k = 0; k < SHIFTS; k++) begin
        pattern[i][k] = $urandom_range(0, 1);
      end
    end
    test_mode = 1'b1;
    scan_en   = 1'b1;

    #(START + (CLOCKS - 1) * STAGGER + SHIFTS * PERIOD);

    for (int i = 0; i < CHAINS; i++) begin
      automatic int length  = CHAIN_LENGTH[i];
      automatic int wrong   = mismatches(i, length, CHAIN_INVERTS[i]);
      automatic int unknown = 0;
      for (int k = length; k < SHIFTS; k++) begin
        if ($isunknown(captured[i][k])) begin
          unknown++;
        end
      end
      if (wrong == 0) begin
        $display("PASS chain %0d  length %0d, clock %0d, %0d bits compared, %0s", i, length,
                 CHAIN_CLOCK[i], SHIFTS - length, CHAIN_INVERTS[i] ? "inverting" : "not inverting");
      end else begin
        failed++;
        $display("FAIL chain %0d  length %0d, clock %0d, %0d of %0d bits wrong, %0d unknown, %0s", i,
                 length, CHAIN_CLOCK[i], wrong, SHIFTS - length, unknown, fitting(i));
      end
    end

    $display("scan shift: %0d chains, %0d failed", CHAINS, failed);
    if (failed) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
