// ============================================================================
// wagga_rif.sv : requester ID filter, eight ports and top strip
// ============================================================================

module wagga_rif import rif_pkg::*; (
  input  logic              core_clk,
  input  logic              rst_core_n,
  input  logic              ring_clk,
  input  logic              rst_ring_n,
  input  logic              hdr0_valid,
  input  logic [HDR_W-1:0]  hdr0_data,
  output logic              hdr0_ready,
  output logic              vrd0_valid,
  output logic [VRD_W-1:0]  vrd0_data,
  input  logic              vrd0_ready,
  output logic              cpl0_valid,
  output logic [CPL_W-1:0]  cpl0_data,
  input  logic              cpl0_ready,
  input  logic              hdr1_valid,
  input  logic [HDR_W-1:0]  hdr1_data,
  output logic              hdr1_ready,
  output logic              vrd1_valid,
  output logic [VRD_W-1:0]  vrd1_data,
  input  logic              vrd1_ready,
  output logic              cpl1_valid,
  output logic [CPL_W-1:0]  cpl1_data,
  input  logic              cpl1_ready,
  input  logic              hdr2_valid,
  input  logic [HDR_W-1:0]  hdr2_data,
  output logic              hdr2_ready,
  output logic              vrd2_valid,
  output logic [VRD_W-1:0]  vrd2_data,
  input  logic              vrd2_ready,
  output logic              cpl2_valid,
  output logic [CPL_W-1:0]  cpl2_data,
  input  logic              cpl2_ready,
  input  logic              hdr3_valid,
  input  logic [HDR_W-1:0]  hdr3_data,
  output logic              hdr3_ready,
  output logic              vrd3_valid,
  output logic [VRD_W-1:0]  vrd3_data,
  input  logic              vrd3_ready,
  output logic              cpl3_valid,
  output logic [CPL_W-1:0]  cpl3_data,
  input  logic              cpl3_ready,
  input  logic              hdr4_valid,
  input  logic [HDR_W-1:0]  hdr4_data,
  output logic              hdr4_ready,
  output logic              vrd4_valid,
  output logic [VRD_W-1:0]  vrd4_data,
  input  logic              vrd4_ready,
  output logic              cpl4_valid,
  output logic [CPL_W-1:0]  cpl4_data,
  input  logic              cpl4_ready,
  input  logic              hdr5_valid,
  input  logic [HDR_W-1:0]  hdr5_data,
  output logic              hdr5_ready,
  output logic              vrd5_valid,
  output logic [VRD_W-1:0]  vrd5_data,
  input  logic              vrd5_ready,
  output logic              cpl5_valid,
  output logic [CPL_W-1:0]  cpl5_data,
  input  logic              cpl5_ready,
  input  logic              hdr6_valid,
  input  logic [HDR_W-1:0]  hdr6_data,
  output logic              hdr6_ready,
  output logic              vrd6_valid,
  output logic [VRD_W-1:0]  vrd6_data,
  input  logic              vrd6_ready,
  output logic              cpl6_valid,
  output logic [CPL_W-1:0]  cpl6_data,
  input  logic              cpl6_ready,
  input  logic              hdr7_valid,
  input  logic [HDR_W-1:0]  hdr7_data,
  output logic              hdr7_ready,
  output logic              vrd7_valid,
  output logic [VRD_W-1:0]  vrd7_data,
  input  logic              vrd7_ready,
  output logic              cpl7_valid,
  output logic [CPL_W-1:0]  cpl7_data,
  input  logic              cpl7_ready,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_in_ready,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  input  logic              ring_out_ready,
  input  logic              scan_clk0,
  input  logic              scan_clk1,
  input  logic              scan_clk2,
  input  logic              scan_clk3,
  input  logic              scan_clk4,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [19:0]       scan_in,
  output logic [19:0]       scan_out
);

  // ---------------------------------------------------------------------------
  // Port streams
  // ---------------------------------------------------------------------------
  logic             hdr_valid [PORTS];
  logic [HDR_W-1:0] hdr_data  [PORTS];
  logic             hdr_ready [PORTS];
  logic             vrd_valid [PORTS];
  logic [VRD_W-1:0] vrd_data  [PORTS];
  logic             vrd_ready [PORTS];
  logic             cpl_valid [PORTS];
  logic [CPL_W-1:0] cpl_data  [PORTS];
  logic             cpl_ready [PORTS];

  assign hdr_valid[0] = hdr0_valid;
  assign hdr_data[0]  = hdr0_data;
  assign hdr0_ready   = hdr_ready[0];
  assign vrd0_valid   = vrd_valid[0];
  assign vrd0_data    = vrd_data[0];
  assign vrd_ready[0] = vrd0_ready;
  assign cpl0_valid   = cpl_valid[0];
  assign cpl0_data    = cpl_data[0];
  assign cpl_ready[0] = cpl0_ready;

  assign hdr_valid[1] = hdr1_valid;
  assign hdr_data[1]  = hdr1_data;
  assign hdr1_ready   = hdr_ready[1];
  assign vrd1_valid   = vrd_valid[1];
  assign vrd1_data    = vrd_data[1];
  assign vrd_ready[1] = vrd1_ready;
  assign cpl1_valid   = cpl_valid[1];
  assign cpl1_data    = cpl_data[1];
  assign cpl_ready[1] = cpl1_ready;

  assign hdr_valid[2] = hdr2_valid;
  assign hdr_data[2]  = hdr2_data;
  assign hdr2_ready   = hdr_ready[2];
  assign vrd2_valid   = vrd_valid[2];
  assign vrd2_data    = vrd_data[2];
  assign vrd_ready[2] = vrd2_ready;
  assign cpl2_valid   = cpl_valid[2];
  assign cpl2_data    = cpl_data[2];
  assign cpl_ready[2] = cpl2_ready;

  assign hdr_valid[3] = hdr3_valid;
  assign hdr_data[3]  = hdr3_data;
  assign hdr3_ready   = hdr_ready[3];
  assign vrd3_valid   = vrd_valid[3];
  assign vrd3_data    = vrd_data[3];
  assign vrd_ready[3] = vrd3_ready;
  assign cpl3_valid   = cpl_valid[3];
  assign cpl3_data    = cpl_data[3];
  assign cpl_ready[3] = cpl3_ready;

  assign hdr_valid[4] = hdr4_valid;
  assign hdr_data[4]  = hdr4_data;
  assign hdr4_ready   = hdr_ready[4];
  assign vrd4_valid   = vrd_valid[4];
  assign vrd4_data    = vrd_data[4];
  assign vrd_ready[4] = vrd4_ready;
  assign cpl4_valid   = cpl_valid[4];
  assign cpl4_data    = cpl_data[4];
  assign cpl_ready[4] = cpl4_ready;

  assign hdr_valid[5] = hdr5_valid;
  assign hdr_data[5]  = hdr5_data;
  assign hdr5_ready   = hdr_ready[5];
  assign vrd5_valid   = vrd_valid[5];
  assign vrd5_data    = vrd_data[5];
  assign vrd_ready[5] = vrd5_ready;
  assign cpl5_valid   = cpl_valid[5];
  assign cpl5_data    = cpl_data[5];
  assign cpl_ready[5] = cpl5_ready;

  assign hdr_valid[6] = hdr6_valid;
  assign hdr_data[6]  = hdr6_data;
  assign hdr6_ready   = hdr_ready[6];
  assign vrd6_valid   = vrd_valid[6];
  assign vrd6_data    = vrd_data[6];
  assign vrd_ready[6] = vrd6_ready;
  assign cpl6_valid   = cpl_valid[6];
  assign cpl6_data    = cpl_data[6];
  assign cpl_ready[6] = cpl6_ready;

  assign hdr_valid[7] = hdr7_valid;
  assign hdr_data[7]  = hdr7_data;
  assign hdr7_ready   = hdr_ready[7];
  assign vrd7_valid   = vrd_valid[7];
  assign vrd7_data    = vrd_data[7];
  assign vrd_ready[7] = vrd7_ready;
  assign cpl7_valid   = cpl_valid[7];
  assign cpl7_data    = cpl_data[7];
  assign cpl_ready[7] = cpl7_ready;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic top_core_clk;
  logic top_ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic core_quiet;
  logic ring_core_rst_n;
  logic ring_quiet;

  // The core side needs only the quiet window of a ring reset
  // verilator lint_off UNUSEDSIGNAL
  logic core_ring_rst_n;
  // verilator lint_on UNUSEDSIGNAL

  rif_clock_mux u_core_clock_mux (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk4),
    .test_mode (test_mode),
    .clk       (top_core_clk)
  );

  rif_clock_mux u_ring_clock_mux (
    .core_clk  (ring_clk),
    .scan_clk  (scan_clk4),
    .test_mode (test_mode),
    .clk       (top_ring_clk)
  );

  rif_reset_sync u_core_reset_sync (
    .clk         (top_core_clk),
    .rst_async_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  rif_reset_sync u_ring_reset_sync (
    .clk         (top_ring_clk),
    .rst_async_n (rst_ring_n),
    .rst_n       (ring_rst_n)
  );

  // Each domain sees the other's synchronized reset, which covers the whole
  // time that the other side's toggles are held at their reset values
  rif_reset_cross u_core_reset_cross (
    .clk                (top_core_clk),
    .rst_n              (core_rst_n),
    .remote_rst_async_n (ring_rst_n),
    .remote_rst_n       (core_ring_rst_n),
    .quiet              (core_quiet)
  );

  rif_reset_cross u_ring_reset_cross (
    .clk                (top_ring_clk),
    .rst_n              (ring_rst_n),
    .remote_rst_async_n (core_rst_n),
    .remote_rst_n       (ring_core_rst_n),
    .quiet              (ring_quiet)
  );

  // ---------------------------------------------------------------------------
  // Ring domain
  // ---------------------------------------------------------------------------
  logic             register_write;
  logic [4:0]       register_address;
  logic [31:0]      register_data;
  logic [31:0]      register_read_data;
  logic             stage_hold;
  logic             commit_hold;
  logic             request_toggle;
  logic             request_write;
  logic [8:0]       request_address;
  logic [4:0]       request_data;
  logic             answer_toggle;
  logic [31:0]      answer_data;
  logic             tables_ready;
  logic             ack_toggle;
  logic             commit_toggle;
  logic [BC_W-1:0]  commit_data;
  logic [PORTS-1:0] commit_ports;

  rif_ring_node u_ring_node (
    .clk                 (top_ring_clk),
    .rst_n               (ring_rst_n),
    .core_rst_n          (ring_core_rst_n),
    .quiet               (ring_quiet),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_in_ready       (ring_in_ready),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_ready      (ring_out_ready),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_data       (register_data),
    .register_read_data  (register_read_data),
    .stage_hold          (stage_hold),
    .commit_hold         (commit_hold),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .answer_toggle_async (answer_toggle),
    .answer_data         (answer_data)
  );

  rif_update_ring u_update_ring (
    .clk                (top_ring_clk),
    .rst_n              (ring_rst_n),
    .scan_en            (scan_en),
    .core_rst_n         (ring_core_rst_n),
    .quiet              (ring_quiet),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_data      (register_data),
    .read_data          (register_read_data),
    .stage_hold         (stage_hold),
    .commit_hold        (commit_hold),
    .tables_ready_async (tables_ready),
    .ack_toggle_async   (ack_toggle),
    .commit_toggle      (commit_toggle),
    .commit_data        (commit_data),
    .commit_ports       (commit_ports)
  );

  // ---------------------------------------------------------------------------
  // Centre of the strip
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0] init_done;
  logic [PORTS-1:0] bc_valid;
  logic [BC_W-1:0]  bc_data;
  logic             access_valid;
  logic [2:0]       access_port;
  logic [5:0]       access_offset;
  logic             access_write;
  logic [4:0]       access_data;
  logic             return_valid [PORTS];
  logic [31:0]      return_data  [PORTS];

  rif_update_core u_update_core (
    .clk                 (top_core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .quiet               (core_quiet),
    .init_done           (init_done),
    .commit_toggle_async (commit_toggle),
    .commit_data         (commit_data),
    .commit_ports        (commit_ports),
    .ack_toggle          (ack_toggle),
    .tables_ready        (tables_ready),
    .bc_valid            (bc_valid),
    .bc_data             (bc_data)
  );

  rif_core_access u_core_access (
    .clk                  (top_core_clk),
    .rst_n                (core_rst_n),
    .quiet                (core_quiet),
    .request_toggle_async (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .answer_toggle        (answer_toggle),
    .answer_data          (answer_data),
    .access_valid         (access_valid),
    .access_port          (access_port),
    .access_offset        (access_offset),
    .access_write         (access_write),
    .access_data          (access_data),
    .west_valid           (return_valid[3]),
    .west_data            (return_data[3]),
    .east_valid           (return_valid[4]),
    .east_data            (return_data[4])
  );

  // ---------------------------------------------------------------------------
  // Ports and their slices
  // ---------------------------------------------------------------------------
  // The read-return chain runs from both ends of the strip toward the centre,
  // one register per slice
  logic            ev_valid [PORTS];
  logic [EV_W-1:0] ev_data  [PORTS];
  logic [3:0]      chain_in  [PORTS];
  logic [3:0]      chain_out [PORTS];
  logic [PORTS-1:0] port_rst_n;

  rif_slice #(
    .INDEX (0)
  ) u_slice0 (
    .clk              (top_core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (core_quiet),
    .ev_valid         (ev_valid[0]),
    .ev_data          (ev_data[0]),
    .access_valid     (access_valid),
    .access_port      (access_port),
    .access_offset    (access_offset),
    .access_write     (access_write),
    .access_data      (access_data),
    .return_in_valid  (1'b0),
    .return_in_data   (32'd0),
    .return_out_valid (return_valid[0]),
    .return_out_data  (return_data[0]),
    .port_rst_n       (port_rst_n[0])
  );

  rif_port u_port0 (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain_in[0]),
    .scan_out  (chain_out[0]),
    .rst_n     (port_rst_n[0]),
    .hdr_valid (hdr_valid[0]),
    .hdr_data  (hdr_data[0]),
    .hdr_ready (hdr_ready[0]),
    .vrd_valid (vrd_valid[0]),
    .vrd_data  (vrd_data[0]),
    .vrd_ready (vrd_ready[0]),
    .cpl_valid (cpl_valid[0]),
    .cpl_data  (cpl_data[0]),
    .cpl_ready (cpl_ready[0]),
    .bc_valid  (bc_valid[0]),
    .bc_data   (bc_data),
    .ev_valid  (ev_valid[0]),
    .ev_data   (ev_data[0]),
    .init_done (init_done[0])
  );

  rif_slice #(
    .INDEX (1)
  ) u_slice1 (
    .clk              (top_core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (core_quiet),
    .ev_valid         (ev_valid[1]),
    .ev_data          (ev_data[1]),
    .access_valid     (access_valid),
    .access_port      (access_port),
    .access_offset    (access_offset),
    .access_write     (access_write),
    .access_data      (access_data),
    .return_in_valid  (return_valid[0]),
    .return_in_data   (return_data[0]),
    .return_out_valid (return_valid[1]),
    .return_out_data  (return_data[1]),
    .port_rst_n       (port_rst_n[1])
  );

  rif_port u_port1 (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain_in[1]),
    .scan_out  (chain_out[1]),
    .rst_n     (port_rst_n[1]),
    .hdr_valid (hdr_valid[1]),
    .hdr_data  (hdr_data[1]),
    .hdr_ready (hdr_ready[1]),
    .vrd_valid (vrd_valid[1]),
    .vrd_data  (vrd_data[1]),
    .vrd_ready (vrd_ready[1]),
    .cpl_valid (cpl_valid[1]),
    .cpl_data  (cpl_data[1]),
    .cpl_ready (cpl_ready[1]),
    .bc_valid  (bc_valid[1]),
    .bc_data   (bc_data),
    .ev_valid  (ev_valid[1]),
    .ev_data   (ev_data[1]),
    .init_done (init_done[1])
  );

  rif_slice #(
    .INDEX (2)
  ) u_slice2 (
    .clk              (top_core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (core_quiet),
    .ev_valid         (ev_valid[2]),
    .ev_data          (ev_data[2]),
    .access_valid     (access_valid),
    .access_port      (access_port),
    .access_offset    (access_offset),
    .access_write     (access_write),
    .access_data      (access_data),
    .return_in_valid  (return_valid[1]),
    .return_in_data   (return_data[1]),
    .return_out_valid (return_valid[2]),
    .return_out_data  (return_data[2]),
    .port_rst_n       (port_rst_n[2])
  );

  rif_port u_port2 (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk1),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain_in[2]),
    .scan_out  (chain_out[2]),
    .rst_n     (port_rst_n[2]),
    .hdr_valid (hdr_valid[2]),
    .hdr_data  (hdr_data[2]),
    .hdr_ready (hdr_ready[2]),
    .vrd_valid (vrd_valid[2]),
    .vrd_data  (vrd_data[2]),
    .vrd_ready (vrd_ready[2]),
    .cpl_valid (cpl_valid[2]),
    .cpl_data  (cpl_data[2]),
    .cpl_ready (cpl_ready[2]),
    .bc_valid  (bc_valid[2]),
    .bc_data   (bc_data),
    .ev_valid  (ev_valid[2]),
    .ev_data   (ev_data[2]),
    .init_done (init_done[2])
  );

  rif_slice #(
    .INDEX (3)
  ) u_slice3 (
    .clk              (top_core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (core_quiet),
    .ev_valid         (ev_valid[3]),
    .ev_data          (ev_data[3]),
    .access_valid     (access_valid),
    .access_port      (access_port),
    .access_offset    (access_offset),
    .access_write     (access_write),
    .access_data      (access_data),
    .return_in_valid  (return_valid[2]),
    .return_in_data   (return_data[2]),
    .return_out_valid (return_valid[3]),
    .return_out_data  (return_data[3]),
    .port_rst_n       (port_rst_n[3])
  );

  rif_port u_port3 (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk1),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain_in[3]),
    .scan_out  (chain_out[3]),
    .rst_n     (port_rst_n[3]),
    .hdr_valid (hdr_valid[3]),
    .hdr_data  (hdr_data[3]),
    .hdr_ready (hdr_ready[3]),
    .vrd_valid (vrd_valid[3]),
    .vrd_data  (vrd_data[3]),
    .vrd_ready (vrd_ready[3]),
    .cpl_valid (cpl_valid[3]),
    .cpl_data  (cpl_data[3]),
    .cpl_ready (cpl_ready[3]),
    .bc_valid  (bc_valid[3]),
    .bc_data   (bc_data),
    .ev_valid  (ev_valid[3]),
    .ev_data   (ev_data[3]),
    .init_done (init_done[3])
  );

  rif_slice #(
    .INDEX (4)
  ) u_slice4 (
    .clk              (top_core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (core_quiet),
    .ev_valid         (ev_valid[4]),
    .ev_data          (ev_data[4]),
    .access_valid     (access_valid),
    .access_port      (access_port),
    .access_offset    (access_offset),
    .access_write     (access_write),
    .access_data      (access_data),
    .return_in_valid  (return_valid[5]),
    .return_in_data   (return_data[5]),
    .return_out_valid (return_valid[4]),
    .return_out_data  (return_data[4]),
    .port_rst_n       (port_rst_n[4])
  );

  rif_port u_port4 (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk2),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain_in[4]),
    .scan_out  (chain_out[4]),
    .rst_n     (port_rst_n[4]),
    .hdr_valid (hdr_valid[4]),
    .hdr_data  (hdr_data[4]),
    .hdr_ready (hdr_ready[4]),
    .vrd_valid (vrd_valid[4]),
    .vrd_data  (vrd_data[4]),
    .vrd_ready (vrd_ready[4]),
    .cpl_valid (cpl_valid[4]),
    .cpl_data  (cpl_data[4]),
    .cpl_ready (cpl_ready[4]),
    .bc_valid  (bc_valid[4]),
    .bc_data   (bc_data),
    .ev_valid  (ev_valid[4]),
    .ev_data   (ev_data[4]),
    .init_done (init_done[4])
  );

  rif_slice #(
    .INDEX (5)
  ) u_slice5 (
    .clk              (top_core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (core_quiet),
    .ev_valid         (ev_valid[5]),
    .ev_data          (ev_data[5]),
    .access_valid     (access_valid),
    .access_port      (access_port),
    .access_offset    (access_offset),
    .access_write     (access_write),
    .access_data      (access_data),
    .return_in_valid  (return_valid[6]),
    .return_in_data   (return_data[6]),
    .return_out_valid (return_valid[5]),
    .return_out_data  (return_data[5]),
    .port_rst_n       (port_rst_n[5])
  );

  rif_port u_port5 (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk2),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain_in[5]),
    .scan_out  (chain_out[5]),
    .rst_n     (port_rst_n[5]),
    .hdr_valid (hdr_valid[5]),
    .hdr_data  (hdr_data[5]),
    .hdr_ready (hdr_ready[5]),
    .vrd_valid (vrd_valid[5]),
    .vrd_data  (vrd_data[5]),
    .vrd_ready (vrd_ready[5]),
    .cpl_valid (cpl_valid[5]),
    .cpl_data  (cpl_data[5]),
    .cpl_ready (cpl_ready[5]),
    .bc_valid  (bc_valid[5]),
    .bc_data   (bc_data),
    .ev_valid  (ev_valid[5]),
    .ev_data   (ev_data[5]),
    .init_done (init_done[5])
  );

  rif_slice #(
    .INDEX (6)
  ) u_slice6 (
    .clk              (top_core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (core_quiet),
    .ev_valid         (ev_valid[6]),
    .ev_data          (ev_data[6]),
    .access_valid     (access_valid),
    .access_port      (access_port),
    .access_offset    (access_offset),
    .access_write     (access_write),
    .access_data      (access_data),
    .return_in_valid  (return_valid[7]),
    .return_in_data   (return_data[7]),
    .return_out_valid (return_valid[6]),
    .return_out_data  (return_data[6]),
    .port_rst_n       (port_rst_n[6])
  );

  rif_port u_port6 (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk3),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain_in[6]),
    .scan_out  (chain_out[6]),
    .rst_n     (port_rst_n[6]),
    .hdr_valid (hdr_valid[6]),
    .hdr_data  (hdr_data[6]),
    .hdr_ready (hdr_ready[6]),
    .vrd_valid (vrd_valid[6]),
    .vrd_data  (vrd_data[6]),
    .vrd_ready (vrd_ready[6]),
    .cpl_valid (cpl_valid[6]),
    .cpl_data  (cpl_data[6]),
    .cpl_ready (cpl_ready[6]),
    .bc_valid  (bc_valid[6]),
    .bc_data   (bc_data),
    .ev_valid  (ev_valid[6]),
    .ev_data   (ev_data[6]),
    .init_done (init_done[6])
  );

  rif_slice #(
    .INDEX (7)
  ) u_slice7 (
    .clk              (top_core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (core_quiet),
    .ev_valid         (ev_valid[7]),
    .ev_data          (ev_data[7]),
    .access_valid     (access_valid),
    .access_port      (access_port),
    .access_offset    (access_offset),
    .access_write     (access_write),
    .access_data      (access_data),
    .return_in_valid  (1'b0),
    .return_in_data   (32'd0),
    .return_out_valid (return_valid[7]),
    .return_out_data  (return_data[7]),
    .port_rst_n       (port_rst_n[7])
  );

  rif_port u_port7 (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk3),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain_in[7]),
    .scan_out  (chain_out[7]),
    .rst_n     (port_rst_n[7]),
    .hdr_valid (hdr_valid[7]),
    .hdr_data  (hdr_data[7]),
    .hdr_ready (hdr_ready[7]),
    .vrd_valid (vrd_valid[7]),
    .vrd_data  (vrd_data[7]),
    .vrd_ready (vrd_ready[7]),
    .cpl_valid (cpl_valid[7]),
    .cpl_data  (cpl_data[7]),
    .cpl_ready (cpl_ready[7]),
    .bc_valid  (bc_valid[7]),
    .bc_data   (bc_data),
    .ev_valid  (ev_valid[7]),
    .ev_data   (ev_data[7]),
    .init_done (init_done[7])
  );

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  // Chain k of port 2g continues into chain k of port 2g+1. Chains 16 to 19
  // hold the top's own registers and are stitched in the layout.
  for (genvar g = 0; g < 4; g++) begin : g_chain
    assign chain_in[2 * g]      = scan_in[4 * g +: 4];
    assign chain_in[2 * g + 1]  = chain_out[2 * g];
    assign scan_out[4 * g +: 4] = chain_out[2 * g + 1];
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in     = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

endmodule
