// ============================================================================
// rif_verdict.sv : hit count, rights check, outcome and event
// ============================================================================

module rif_verdict import rif_pkg::*; #(
  parameter int WAYS = 4
) (
  input  logic                             valid,
  input  logic [HDR_W-1:0]                 header,
  input  logic [2:0]                       need,
  input  logic                             posted,
  input  logic [WAYS-1:0]                  hit,
  input  logic [WAYS-1:0][2:0]             rights,
  input  logic [WAYS-1:0][VRD_W-HDR_W-1:0] egress,
  input  logic                             corrected,
  input  logic                             uncorrectable,
  input  logic [15:0]                      completer_id,
  output logic                             entry_valid,
  output logic                             entry_cpl,
  output logic [VRD_W-1:0]                 entry_data,
  output logic                             event_valid,
  output logic [EV_W-1:0]                  event_data
);

  localparam int EGRESS_W = VRD_W - HDR_W;

  logic                any_hit;
  logic                multi_hit;
  logic [2:0]          rights_and;
  logic [EGRESS_W-1:0] egress_and;
  logic                type_ok;
  logic                right_ok;
  logic                allowed;
  logic                drop;
  logic                unsupported;
  logic [2:0]          reason;
  logic [CPL_W-1:0]    completion;
  logic [4:0]          flags;
  logic [61:0]         address;

  // Hitting ways
  always_comb begin
    any_hit    = 1'b0;
    multi_hit  = 1'b0;
    rights_and = '1;
    egress_and = '1;
    for (int w = 0; w < WAYS; w++) begin
      multi_hit  = multi_hit | (any_hit & hit[w]);
      any_hit    = any_hit | hit[w];
      rights_and = rights_and & (rights[w] | {3{~hit[w]}});
      egress_and = egress_and & (egress[w] | {EGRESS_W{~hit[w]}});
    end
  end

  // Rights against type
  assign type_ok  = |need;
  assign right_ok = |(need & rights_and);
  assign allowed  = type_ok & ~uncorrectable & any_hit & right_ok;

  always_comb begin
    if (!type_ok) begin
      reason = REASON_TYPE;
    end else if (uncorrectable) begin
      reason = REASON_ECC;
    end else if (!any_hit) begin
      reason = REASON_MISS;
    end else if (!right_ok) begin
      reason = REASON_RIGHTS;
    end else begin
      reason = REASON_NONE;
    end
  end

  // Outcome
  assign drop        = ~allowed & posted;
  assign unsupported = ~allowed & ~posted;

  rif_completion u_completion (
    .header       (header),
    .completer_id (completer_id),
    .completion   (completion)
  );

  // A completion shares the low bits of the entry with the header, and the
  // upper bits are left as they are because cpl_data does not carry them
  assign entry_valid = valid & ~drop;
  assign entry_cpl   = unsupported;
  assign entry_data  = {egress_and, header[HDR_W-1:CPL_W], unsupported ? completion : header[CPL_W-1:0]};

  // Event
  assign flags = {uncorrectable, corrected, multi_hit, unsupported, drop};

  assign address = header[H_FMT_LO] ? {header[H_DW2_LO +: 32], header[H_DW3_LO+2 +: 30]} : {32'h0, header[H_DW2_LO+2 +: 30]};

  assign event_valid = valid & (|flags);
  assign event_data  = {address, header[H_PRIV], header[H_PASID_LO +: 20], header[H_REQID_LO +: 16], header[H_TYPE_LO +: 8], reason, flags};

endmodule
