// ============================================================================
// qce_ctx_ram.sv -- queue context memory, 256 x 128
// ============================================================================

module qce_ctx_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   index,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic ram_clk;

  qce_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (index),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
