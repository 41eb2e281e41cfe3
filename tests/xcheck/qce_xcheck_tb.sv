// ============================================================================
// qce_xcheck_tb.sv -- control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module qce_xcheck_tb;

  import qce_pkg::*;

  logic                  ref_clk;
  logic                  rst_n;
  logic                  core_clk_out;
  logic                  test_mode;
  logic                  scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;
  logic                  db_valid;
  logic                  db_ready;
  logic [DB_W-1:0]       db_data;
  logic                  fd_valid;
  logic                  fd_ready;
  logic [FD_W-1:0]       fd_data;
  logic                  fetch_valid;
  logic                  fetch_ready;
  logic [FETCH_W-1:0]    fetch_data;
  logic                  cqe_valid;
  logic                  cqe_ready;
  logic [CQE_W-1:0]      cqe_data;
  logic                  msix_valid;
  logic                  msix_ready;
  logic [MSIX_W-1:0]     msix_data;
  logic                  cpl_valid;
  logic                  cpl_ready;
  logic [CPL_W-1:0]      cpl_data;
  logic                  apb_pclk;
  logic                  apb_presetn;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [11:0]           apb_paddr;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  apb_irq;

  qce_top dut (.*);

  // Clocks
  initial ref_clk = 1'b0;
  always #5 ref_clk = ~ref_clk;
  initial apb_pclk = 1'b0;
  always #5.3 apb_pclk = ~apb_pclk;

  // Stimulus: inputs held at known values, resets pulsed once. The bad
  // case leaves both resets high from the start, so nothing clears the
  // design and the check must fail.
  logic apply_reset;

  initial begin
    apply_reset = !$test$plusargs("no_reset");
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    db_valid    = 1'b0;
    db_data     = '0;
    fd_valid    = 1'b0;
    fd_data     = '0;
    cpl_valid   = 1'b0;
    cpl_data    = '0;
    fetch_ready = 1'b1;
    cqe_ready   = 1'b1;
    msix_ready  = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    rst_n       = apply_reset ? 1'b0 : 1'b1;
    apb_presetn = apply_reset ? 1'b0 : 1'b1;
    #40;
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
  end

  // Check every control output once the walks are done
  int unknown;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("unknown: %s", name);
      unknown++;
    end
  endtask

  initial begin
    unknown = 0;
    #3000;
    check("db_ready", db_ready);
    check("fd_ready", fd_ready);
    check("cpl_ready", cpl_ready);
    check("fetch_valid", fetch_valid);
    check("cqe_valid", cqe_valid);
    check("msix_valid", msix_valid);
    check("apb_pready", apb_pready);
    check("apb_pslverr", apb_pslverr);
    check("apb_irq", apb_irq);
    check("core_clk_out", core_clk_out);
    if (unknown == 0 && db_ready === 1'b1 && cpl_ready === 1'b1) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs, db_ready %b, cpl_ready %b", unknown, db_ready, cpl_ready);
    end
    $finish;
  end

endmodule
