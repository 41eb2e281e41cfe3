// ============================================================================
// qce_station.sv -- spine station for one row of two slices
// ============================================================================

module qce_station
  import qce_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Reset and walk status of the row
  output logic                         slice_rst_n,
  input  logic [1:0]                   slice_ready,
  output logic [1:0]                   ready,

  // Downward buses from the launch registers
  input  logic [1:0]                   db_valid,
  input  logic [SL_DB_W-1:0]           db_data,
  input  logic [1:0]                   fd_valid,
  input  logic [SL_FD_W-1:0]           fd_data,
  input  logic [1:0]                   cpl_valid,
  input  logic [SL_CPL_W-1:0]          cpl_data,
  input  logic [1:0]                   cmd_valid,
  input  logic [SL_CMD_W-1:0]          cmd_data,
  output logic [1:0]                   slice_db_valid,
  output logic [SL_DB_W-1:0]           slice_db_data,
  output logic [1:0]                   slice_fd_valid,
  output logic [SL_FD_W-1:0]           slice_fd_data,
  output logic [1:0]                   slice_cpl_valid,
  output logic [SL_CPL_W-1:0]          slice_cpl_data,
  output logic [1:0]                   slice_cmd_valid,
  output logic [SL_CMD_W-1:0]          slice_cmd_data,

  // Credits and logged drops
  input  logic [1:0]                   slice_db_sq_credit,
  input  logic [1:0]                   slice_db_cq_credit,
  input  logic [1:0]                   slice_fd_credit,
  input  logic [1:0]                   slice_cpl_credit,
  output logic [1:0]                   db_sq_credit,
  output logic [1:0]                   db_cq_credit,
  output logic [1:0]                   fd_credit,
  output logic [1:0]                   cpl_credit,
  input  logic [1:0]                   slice_err_valid,
  input  logic [1:0][SL_ERR_W-1:0]     slice_err_data,
  output logic [1:0]                   err_valid,
  output logic [1:0][SL_ERR_W-1:0]     err_data,

  // Return streams of the two slices
  input  logic [1:0]                   slice_fetch_valid,
  output logic [1:0]                   slice_fetch_ready,
  input  logic [1:0][SL_FETCH_W-1:0]   slice_fetch_data,
  input  logic [1:0]                   slice_cqe_valid,
  output logic [1:0]                   slice_cqe_ready,
  input  logic [1:0][SL_CQE_W-1:0]     slice_cqe_data,
  input  logic [1:0]                   slice_msix_valid,
  output logic [1:0]                   slice_msix_ready,
  input  logic [1:0][SL_MSIX_W-1:0]    slice_msix_data,

  // Return chains from the row above
  input  logic                         chain_fetch_valid,
  output logic                         chain_fetch_ready,
  input  logic [SL_FETCH_W-1:0]        chain_fetch_data,
  input  logic [SLICE_W-1:0]           chain_fetch_slice,
  input  logic                         chain_cqe_valid,
  output logic                         chain_cqe_ready,
  input  logic [SL_CQE_W-1:0]          chain_cqe_data,
  input  logic [SLICE_W-1:0]           chain_cqe_slice,
  input  logic                         chain_msix_valid,
  output logic                         chain_msix_ready,
  input  logic [SL_MSIX_W-1:0]         chain_msix_data,
  input  logic [SLICE_W-1:0]           chain_msix_slice,

  // Return chains toward the row below
  output logic                         out_fetch_valid,
  input  logic                         out_fetch_ready,
  output logic [SL_FETCH_W-1:0]        out_fetch_data,
  output logic [SLICE_W-1:0]           out_fetch_slice,
  output logic                         out_cqe_valid,
  input  logic                         out_cqe_ready,
  output logic [SL_CQE_W-1:0]          out_cqe_data,
  output logic [SLICE_W-1:0]           out_cqe_slice,
  output logic                         out_msix_valid,
  input  logic                         out_msix_ready,
  output logic [SL_MSIX_W-1:0]         out_msix_data,
  output logic [SLICE_W-1:0]           out_msix_slice
);

  localparam int FIRST_SLICE    = 2 * ROW;
  localparam int CHAIN_WEIGHT   = 2 * (ROWS - 1 - ROW);
  localparam bit CHAIN_REGISTER = (ROW % 2 == 0) && (ROW > 0);

  // ==========================================================================
  // Reset distribution and walk status
  // ==========================================================================

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    ready       <= slice_ready;
  end

  // ==========================================================================
  // Downward registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_db_valid  <= '0;
      slice_fd_valid  <= '0;
      slice_cpl_valid <= '0;
      slice_cmd_valid <= '0;
    end else begin
      slice_db_valid  <= db_valid;
      slice_fd_valid  <= fd_valid;
      slice_cpl_valid <= cpl_valid;
      slice_cmd_valid <= cmd_valid;
    end
  end

  // The launch registers hold their data between items, so these load
  // every cycle without an enable and still toggle only on a launch.
  always_ff @(posedge clk) begin
    slice_db_data  <= db_data;
    slice_fd_data  <= fd_data;
    slice_cpl_data <= cpl_data;
    slice_cmd_data <= cmd_data;
  end

  // ==========================================================================
  // Credit and drop registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_sq_credit <= '0;
      db_cq_credit <= '0;
      fd_credit    <= '0;
      cpl_credit   <= '0;
      err_valid    <= '0;
    end else begin
      db_sq_credit <= slice_db_sq_credit;
      db_cq_credit <= slice_db_cq_credit;
      fd_credit    <= slice_fd_credit;
      cpl_credit   <= slice_cpl_credit;
      err_valid    <= slice_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    err_data <= slice_err_data;
  end

  // ==========================================================================
  // Return chains
  // ==========================================================================

  qce_return_station #(
    .WIDTH        (SL_FETCH_W),
    .FIRST_SLICE  (FIRST_SLICE),
    .CHAIN_WEIGHT (CHAIN_WEIGHT),
    .OUTPUT_SKID  (CHAIN_REGISTER)
  ) u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_valid (slice_fetch_valid),
    .slice_ready (slice_fetch_ready),
    .slice_data  (slice_fetch_data),
    .chain_valid (chain_fetch_valid),
    .chain_ready (chain_fetch_ready),
    .chain_data  (chain_fetch_data),
    .chain_slice (chain_fetch_slice),
    .out_valid   (out_fetch_valid),
    .out_ready   (out_fetch_ready),
    .out_data    (out_fetch_data),
    .out_slice   (out_fetch_slice)
  );

  qce_return_station #(
    .WIDTH        (SL_CQE_W),
    .FIRST_SLICE  (FIRST_SLICE),
    .CHAIN_WEIGHT (CHAIN_WEIGHT),
    .OUTPUT_SKID  (CHAIN_REGISTER)
  ) u_cqe (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_valid (slice_cqe_valid),
    .slice_ready (slice_cqe_ready),
    .slice_data  (slice_cqe_data),
    .chain_valid (chain_cqe_valid),
    .chain_ready (chain_cqe_ready),
    .chain_data  (chain_cqe_data),
    .chain_slice (chain_cqe_slice),
    .out_valid   (out_cqe_valid),
    .out_ready   (out_cqe_ready),
    .out_data    (out_cqe_data),
    .out_slice   (out_cqe_slice)
  );

  qce_return_station #(
    .WIDTH        (SL_MSIX_W),
    .FIRST_SLICE  (FIRST_SLICE),
    .CHAIN_WEIGHT (CHAIN_WEIGHT),
    .OUTPUT_SKID  (CHAIN_REGISTER)
  ) u_msix (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_valid (slice_msix_valid),
    .slice_ready (slice_msix_ready),
    .slice_data  (slice_msix_data),
    .chain_valid (chain_msix_valid),
    .chain_ready (chain_msix_ready),
    .chain_data  (chain_msix_data),
    .chain_slice (chain_msix_slice),
    .out_valid   (out_msix_valid),
    .out_ready   (out_msix_ready),
    .out_data    (out_msix_data),
    .out_slice   (out_msix_slice)
  );

endmodule
