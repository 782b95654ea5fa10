{
 "top": "rif_port",
 "files": [
  "rtl/rif_pkg.sv",
  "rtl/rif_clock_gate.sv",
  "rtl/rif_clock_mux.sv",
  "rtl/rif_sram.sv",
  "rtl/rif_decode.sv",
  "rtl/rif_key.sv",
  "rtl/rif_hash.sv",
  "rtl/rif_ecc_check.sv",
  "rtl/rif_compare.sv",
  "rtl/rif_completion.sv",
  "rtl/rif_verdict.sv",
  "rtl/rif_outcome_queue.sv",
  "rtl/rif_broadcast_rx.sv",
  "rtl/rif_table_clear.sv",
  "rtl/rif_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.832,
   "target_ns": 0.832
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "wagga_rif_tb",
  "files": [
   "rtl/rif_sync.sv",
   "rtl/rif_reset_sync.sv",
   "rtl/rif_reset_cross.sv",
   "rtl/rif_ecc_encode.sv",
   "rtl/rif_ring_node.sv",
   "rtl/rif_update_ring.sv",
   "rtl/rif_update_core.sv",
   "rtl/rif_core_access.sv",
   "rtl/rif_slice.sv",
   "rtl/wagga_rif.sv",
   "tb/rif_model.sv",
   "tb/wagga_rif_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=rule_latency",
   "+test=backpressure",
   "+test=deny",
   "+test=ecc",
   "+test=multihit",
   "+test=epoch",
   "+test=log",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=scan"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/rif_model.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rif_port/setup.tcl",
  "sdc": [
   "constraints/rif_port_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_header_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
