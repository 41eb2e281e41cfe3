// ============================================================================
// qce_ptr_ram.sv -- queue pointer memory, two banks by index bit 0
// ============================================================================

module qce_ptr_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_index,
  input  logic        write_enable,
  input  logic [7:0]  write_index,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [1:0]  read_clk;
  logic [1:0]  write_clk;
  logic [63:0] bank_data [2];
  logic        read_bank_q;

  // Bank enables
  assign bank_read[0]  = read_enable & ~read_index[0];
  assign bank_read[1]  = read_enable & read_index[0];
  assign bank_write[0] = write_enable & ~write_index[0];
  assign bank_write[1] = write_enable & write_index[0];

  // Banks
  for (genvar b = 0; b < 2; b++) begin : g_bank

    qce_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (bank_read[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[b])
    );

    qce_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[b])
    );

    fakeregfile_128x64 u_macro (
      .wclk      (write_clk[b]),
      .rclk      (read_clk[b]),
      .wen_in    (bank_write[b]),
      .ren_in    (bank_read[b]),
      .waddr_in  (write_index[7:1]),
      .raddr_in  (read_index[7:1]),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (bank_data[b])
    );

  end

  // Read bank select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
    end else if (read_enable) begin
      read_bank_q <= read_index[0];
    end
  end

  assign read_data = read_bank_q ? bank_data[1] : bank_data[0];

endmodule
