// ============================================================================
// qce_pll_box.sv -- PLL as a black box for the proofs
// ============================================================================

(* blackbox *)
module qce_pll #(
  parameter int unsigned LOCK_CYCLES = 20
) (
  input  logic       ref_clk,
  output logic       clk_out,
  output logic       lock,
  input  logic [5:0] fb_div,
  input  logic       bypass,
  input  logic       reset
);
endmodule
