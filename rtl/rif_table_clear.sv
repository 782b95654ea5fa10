// ============================================================================
// rif_table_clear.sv : zero every row after reset
// ============================================================================

module rif_table_clear import rif_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  output logic                busy,
  output logic [ROW_BITS-1:0] row,
  output logic                done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      row  <= '0;
      done <= 1'b0;
    end else if (busy) begin
      row <= row + 1'b1;
      if (&row) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else if (!done) begin
      busy <= 1'b1;
    end
  end

endmodule
