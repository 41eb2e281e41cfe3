// ============================================================================
// qce_slice_walk.sv -- context and pointer reset walk
// ============================================================================

module qce_slice_walk
  import qce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             active,
  output logic [IDX_W-1:0] index,
  output logic             ready
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      index  <= '0;
      ready  <= 1'b0;
    end else if (active) begin
      index <= index + 1'b1;
      if (index == IDX_W'(QP_PER_SLICE - 1)) begin
        active <= 1'b0;
        ready  <= 1'b1;
      end
    end
  end

endmodule
