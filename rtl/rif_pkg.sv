// ============================================================================
// rif_pkg.sv : shared widths, field positions, hash and ECC tables
// ============================================================================

package rif_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int PORTS      = 8;

  // Ways per port, 3 to 6. The partition is hardened with this value, so
  // it is set here and no instance overrides it.
  localparam int DEFAULT_WAYS = 4;

  localparam int ROW_BITS   = 8;
  localparam int HDR_W      = 160;
  localparam int VRD_W      = 168;
  localparam int CPL_W      = 96;
  localparam int KEY_W      = 80;
  localparam int EPOCH_W    = 28;
  localparam int DATA_W     = 120;
  localparam int CHECK_W    = 8;
  localparam int CODE_W     = 128;
  localparam int RING_W     = 64;
  localparam int QUEUE_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Header fields (hdr_data), prefix DW on top
  // ---------------------------------------------------------------------------
  localparam int H_PASID_LO = 128;   // prefix[19:0]
  localparam int H_PRIV     = 149;   // prefix[21]
  localparam int H_FMT_LO   = 125;   // DW0[31:29]
  localparam int H_TYPE_LO  = 120;   // DW0[28:24]
  localparam int H_T9       = 119;   // DW0[23]
  localparam int H_TC_LO    = 116;   // DW0[22:20]
  localparam int H_T8       = 115;   // DW0[19]
  localparam int H_ATTR2    = 114;   // DW0[18]
  localparam int H_ATTR_LO  = 108;   // DW0[13:12]
  localparam int H_REQID_LO = 80;    // DW1[31:16]
  localparam int H_TAG_LO   = 72;    // DW1[15:8]
  localparam int H_DW2_LO   = 32;
  localparam int H_DW3_LO   = 0;

  // ---------------------------------------------------------------------------
  // Rule row data bits (below the 8 check bits)
  // ---------------------------------------------------------------------------
  localparam int R_EPOCH_LO  = 0;    // [27:0]
  localparam int R_ATOMIC    = 28;
  localparam int R_WRITE     = 29;
  localparam int R_READ      = 30;
  localparam int R_EGRESS_LO = 31;   // [38:31]
  localparam int R_KEY_LO    = 39;   // [118:39]
  localparam int R_VALID     = 119;

  // ---------------------------------------------------------------------------
  // Broadcast from the top strip (bc_data)
  // ---------------------------------------------------------------------------
  localparam int BC_W          = 141;
  localparam int BC_KIND_LO    = 139; // [140:139]
  localparam int BC_WAY_LO     = 136; // [138:136]
  localparam int BC_ROW_LO     = 128; // [135:128]
  localparam int BC_PAYLOAD_LO = 0;   // [127:0]

  localparam logic [1:0] BC_RULE   = 2'd0;
  localparam logic [1:0] BC_EPOCH  = 2'd1;
  localparam logic [1:0] BC_CPLID  = 2'd2;

  // ---------------------------------------------------------------------------
  // Events to the top strip (ev_data)
  // ---------------------------------------------------------------------------
  localparam int EV_W          = 115;
  localparam int EV_DROP       = 0;
  localparam int EV_UR         = 1;
  localparam int EV_MULTI      = 2;
  localparam int EV_CORRECTED  = 3;
  localparam int EV_UNCORR     = 4;
  localparam int EV_REASON_LO  = 5;   // [7:5]
  localparam int EV_FMTTYPE_LO = 8;   // [15:8]
  localparam int EV_REQID_LO   = 16;  // [31:16]
  localparam int EV_PASID_LO   = 32;  // [51:32]
  localparam int EV_PRIV       = 52;
  localparam int EV_ADDR_LO    = 53;  // [114:53], address[63:2]

  localparam logic [2:0] REASON_NONE   = 3'd0;
  localparam logic [2:0] REASON_MISS   = 3'd1;
  localparam logic [2:0] REASON_RIGHTS = 3'd2;
  localparam logic [2:0] REASON_TYPE   = 3'd3;
  localparam logic [2:0] REASON_ECC    = 3'd4;

  // ---------------------------------------------------------------------------
  // Hash matrices
  // ---------------------------------------------------------------------------
  // Bit j of output bit i of way w is bit 31 of a mixed 32-bit integer, so
  // every way gets its own dense GF(2) matrix of about 40 taps per bit.
  function automatic logic hash_tap(int way, int bit_index, int key_bit);
    logic [31:0] mix;
    mix = 32'((way * ROW_BITS + bit_index) * KEY_W + key_bit + 1);
    mix = mix * 32'h9E3779B1;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h85EBCA77;
    mix = mix ^ (mix >> 13);
    return mix[31];
  endfunction

  function automatic logic [KEY_W-1:0] hash_mask(int way, int bit_index);
    logic [KEY_W-1:0] mask;
    for (int j = 0; j < KEY_W; j++) begin
      mask[j] = hash_tap(way, bit_index, j);
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // (128,120) Hsiao code
  // ---------------------------------------------------------------------------
  // Data columns are every 8-bit value of weight 3, then of weight 5, then of
  // weight 7, each group in increasing order. Check bit c has column 1 << c.
  function automatic logic [CHECK_W-1:0] ecc_column(int data_bit);
    int count;
    count = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value) == weight) begin
          if (count == data_bit) begin
            return CHECK_W'(value);
          end
          count++;
        end
      end
    end
    return '0;
  endfunction

  function automatic logic [DATA_W-1:0] ecc_check_mask(int check_bit);
    logic [DATA_W-1:0] mask;
    logic [CHECK_W-1:0] column;
    for (int d = 0; d < DATA_W; d++) begin
      column  = ecc_column(d);
      mask[d] = column[check_bit % CHECK_W];
    end
    return mask;
  endfunction

endpackage
