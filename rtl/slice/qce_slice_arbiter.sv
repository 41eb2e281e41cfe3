// ============================================================================
// qce_slice_arbiter.sv -- round-robin update arbiter
// ============================================================================

module qce_slice_arbiter
  import qce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SL_OPS-1:0] request,
  output logic [SL_OPS-1:0] grant
);

  logic [SL_OPS-1:0] after_last;
  logic [SL_OPS-1:0] masked;
  logic [SL_OPS-1:0] chosen;

  // Requests above the last grant first, then from the bottom
  assign masked = request & after_last;
  assign chosen = (masked != '0) ? masked : request;
  assign grant  = chosen & (~chosen + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (request != '0) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
