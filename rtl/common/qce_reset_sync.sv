// ============================================================================
// qce_reset_sync.sv -- reset synchronizer, asynchronous assertion
// ============================================================================

module qce_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  // Both stages stay out of the scan chains, and test_mode holds them
  // released so that scan controls every other flop.
  assign clear_n = arst_n || test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = second_stage || test_mode;

endmodule
