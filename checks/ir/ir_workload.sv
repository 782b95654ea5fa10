// ============================================================================
// ir_workload.sv : testbench workload traced up to one window edge
// ============================================================================

module ir_workload;

  wagga_rif_tb tb ();

  // The trace counts from time zero, so one run stops where the measured
  // window opens and another where it closes. Their difference is the window.
  string trace_path;
  string stop_at;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) begin
      trace_path = "workload.saif";
    end
    if (!$value$plusargs("stop=%s", stop_at)) begin
      stop_at = "end";
    end
    $dumpfile(trace_path);
    $dumpvars(0, tb.dut);
    @(posedge tb.window_on);
    if (stop_at == "end") begin
      @(negedge tb.window_on);
    end
    $display("ir workload: stopped at the window %s, %0t", stop_at, $time);
    $finish;
  end

endmodule
