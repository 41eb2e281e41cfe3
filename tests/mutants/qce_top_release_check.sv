// ============================================================================
// qce_top_release_check.sv -- core reset release, original against mutant
// ============================================================================

module qce_top_release_check
  import qce_pkg::*;
(
  input  logic                  ref_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  input  logic                  db_valid,
  input  logic [DB_W-1:0]       db_data,
  input  logic                  fd_valid,
  input  logic [FD_W-1:0]       fd_data,
  input  logic                  fetch_ready,
  input  logic                  cqe_ready,
  input  logic                  msix_ready,
  input  logic                  cpl_valid,
  input  logic [CPL_W-1:0]      cpl_data,
  input  logic                  apb_pclk,
  input  logic                  apb_presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata
);

  logic core_clk;

  // Both copies in the functional mode
  // test_mode holds core reset released, so a reset can start neither copy.
  qce_top original (
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .core_clk_out (core_clk),
    .test_mode    (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (),
    .db_valid     (db_valid),
    .db_ready     (),
    .db_data      (db_data),
    .fd_valid     (fd_valid),
    .fd_ready     (),
    .fd_data      (fd_data),
    .fetch_valid  (),
    .fetch_ready  (fetch_ready),
    .fetch_data   (),
    .cqe_valid    (),
    .cqe_ready    (cqe_ready),
    .cqe_data     (),
    .msix_valid   (),
    .msix_ready   (msix_ready),
    .msix_data    (),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (),
    .cpl_data     (cpl_data),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .apb_irq      ()
  );

  qce_top_mutant mutant (
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .core_clk_out (),
    .test_mode    (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (),
    .db_valid     (db_valid),
    .db_ready     (),
    .db_data      (db_data),
    .fd_valid     (fd_valid),
    .fd_ready     (),
    .fd_data      (fd_data),
    .fetch_valid  (),
    .fetch_ready  (fetch_ready),
    .fetch_data   (),
    .cqe_valid    (),
    .cqe_ready    (cqe_ready),
    .cqe_data     (),
    .msix_valid   (),
    .msix_ready   (msix_ready),
    .msix_data    (),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (),
    .cpl_data     (cpl_data),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .apb_irq      ()
  );

  // Signals shared up to the first difference
  // The mutant's clock, core reset and station ready levels are cut to free
  // signals and taken equal to the original's. Up to the first cycle in
  // which walks_done differs, both copies run the same logic on the same
  // inputs, and these come from the PLL, from registers and from the inputs
  // without a combinational path from walks_done, so they are equal there. A difference in walks_done is therefore found on the traces that
  // these assumptions leave.
  always_comb begin
    assume (mutant.core_clk == original.core_clk);
    assume (mutant.core_rst_n == original.core_rst_n);
    assume (mutant.station_ready == original.station_ready);
  end

  // Start from reset
  // rst_n is low at the first three core clock edges and free afterwards.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge core_clk) begin
    if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (reset_edges != 2'd3) begin
      assume (!rst_n);
    end
  end

  // Walk status, the only reader of release_age
  always_comb begin
    if (reset_edges == 2'd3) begin
      assert (mutant.walks_done == original.walks_done);
    end
  end

endmodule
