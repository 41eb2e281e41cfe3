// ============================================================================
// qce_slice_err.sv -- drop report register
// ============================================================================

module qce_slice_err
  import qce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                update_valid,
  input  logic [2:0]          update_code,
  input  logic                completion_valid,
  input  logic [2:0]          completion_code,
  input  logic [IDX_W-1:0]    index,
  output logic                err_valid,
  output logic [SL_ERR_W-1:0] err_data
);

  // Both sources judge the one operation in the update stage, so at most
  // one of them reports in a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_data  <= '0;
    end else begin
      err_valid <= update_valid | completion_valid;
      if (update_valid | completion_valid) begin
        err_data[SL_ERR_IDX_LSB +: IDX_W] <= index;
        err_data[SL_ERR_CODE_LSB +: 3]    <= update_valid ? update_code : completion_code;
      end
    end
  end

  // Check, quiet until reset has held for two edges
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || !(update_valid && completion_valid));

endmodule
