// ============================================================================
// qce_top.sv -- Binturong-QCE top level
// ============================================================================

// Speed grade in MHz, 800 unless the build names another
`ifndef QCE_SPEED_GRADE
`define QCE_SPEED_GRADE 800
`endif

module qce_top
  import qce_pkg::*;
#(
  parameter int unsigned SPEED_GRADE = `QCE_SPEED_GRADE
) (
  input  logic                  ref_clk,
  input  logic                  rst_n,
  output logic                  core_clk_out,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  input  logic                  db_valid,
  output logic                  db_ready,
  input  logic [DB_W-1:0]       db_data,
  input  logic                  fd_valid,
  output logic                  fd_ready,
  input  logic [FD_W-1:0]       fd_data,
  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  output logic [FETCH_W-1:0]    fetch_data,
  output logic                  cqe_valid,
  input  logic                  cqe_ready,
  output logic [CQE_W-1:0]      cqe_data,
  output logic                  msix_valid,
  input  logic                  msix_ready,
  output logic [MSIX_W-1:0]     msix_data,
  input  logic                  cpl_valid,
  output logic                  cpl_ready,
  input  logic [CPL_W-1:0]      cpl_data,

  input  logic                  apb_pclk,
  input  logic                  apb_presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  apb_irq
);

  // Clocks and resets
  logic       core_clk;
  logic       pll_lock;
  logic [5:0] pll_divider;
  logic       pll_reset;
  logic       pll_hold;
  logic       core_rst_n;
  logic       port_rst_n;
  logic       apb_rst_n;
  logic       ref_core_rst_n;
  logic       ref_apb_rst_n;
  logic [2:0] release_age;
  logic       walks_done;
  logic       port_open;

  // Ingress and launch buses
  logic                     db_write_valid;
  logic                     db_write_ready;
  logic [QID_W-1:0]         db_write_qid;
  logic                     db_write_is_cq;
  logic [PTR_W-1:0]         db_write_value;
  logic                     db_range_event;
  logic                     db_value_event;
  logic [SLICES-1:0]        db_launch_valid;
  logic [SL_DB_W-1:0]       db_launch_data;
  logic [SLICES-1:0]        fd_launch_valid;
  logic [SL_FD_W-1:0]       fd_launch_data;
  logic [SLICES-1:0]        cpl_launch_valid;
  logic [SL_CPL_SEEN_LSB-1:0] cpl_launch_data;
  logic [1:0]               cpl_launch_seen;
  logic [SLICES-1:0]        cpl_mark_valid;
  logic [SLICES-1:0]        cmd_launch_valid;
  logic [SL_CMD_W-1:0]      cmd_launch_data;
  logic [QID_W-1:0]         fd_qid;
  logic [QID_W-1:0]         cpl_qid;

  // Commands, logged drops and PLL control
  logic                      command_request;
  logic [QID_W-1:0]          command_qid;
  logic                      command_read;
  logic [CTX_W-1:0]          command_context;
  logic                      command_acknowledge;
  logic                      command_busy;
  logic [CTX_W+PWORD_W-1:0]  command_readback;
  logic                      fetch_marker;
  logic                      cqe_marker;
  logic                      msix_marker;
  logic                      marker_capture;
  logic [CTX_W+PWORD_W-1:0]  marker_payload;
  logic                      error_request;
  logic                      error_acknowledge;
  logic [ERR_CMD_ABORT-1:0]  error_flags;
  logic                      error_qid_valid;
  logic [QID_W-1:0]          error_qid;
  logic                      pll_request;
  logic                      pll_acknowledge;
  logic [5:0]                apb_pll_divider;
  logic                      apb_pll_reset;

  // Slice ports and station outputs
  logic [SLICES-1:0]                  slice_rst_n;
  logic [SLICES-1:0]                  slice_ready;
  logic [SLICES-1:0]                  station_ready;
  logic [SLICES-1:0]                  slice_db_valid;
  logic [SLICES-1:0]                  slice_fd_valid;
  logic [SLICES-1:0]                  slice_cpl_valid;
  logic [SLICES-1:0]                  slice_cmd_valid;
  logic [ROWS-1:0][SL_DB_W-1:0]       row_db_data;
  logic [ROWS-1:0][SL_FD_W-1:0]       row_fd_data;
  logic [ROWS-1:0][SL_CPL_W-1:0]      row_cpl_data;
  logic [ROWS-1:0][SL_CMD_W-1:0]      row_cmd_data;
  logic [SLICES-1:0]                  slice_db_sq_credit;
  logic [SLICES-1:0]                  slice_db_cq_credit;
  logic [SLICES-1:0]                  slice_fd_credit;
  logic [SLICES-1:0]                  slice_cpl_credit;
  logic [SLICES-1:0]                  db_sq_credit;
  logic [SLICES-1:0]                  db_cq_credit;
  logic [SLICES-1:0]                  fd_credit;
  logic [SLICES-1:0]                  cpl_credit;
  logic [SLICES-1:0]                  slice_err_valid;
  logic [SLICES-1:0][SL_ERR_W-1:0]    slice_err_data;
  logic [SLICES-1:0]                  err_valid;
  logic [SLICES-1:0][SL_ERR_W-1:0]    err_data;
  logic [SLICES-1:0]                  slice_fetch_valid;
  logic [SLICES-1:0]                  slice_fetch_ready;
  logic [SLICES-1:0][SL_FETCH_W-1:0]  slice_fetch_data;
  logic [SLICES-1:0]                  slice_cqe_valid;
  logic [SLICES-1:0]                  slice_cqe_ready;
  logic [SLICES-1:0][SL_CQE_W-1:0]    slice_cqe_data;
  logic [SLICES-1:0]                  slice_msix_valid;
  logic [SLICES-1:0]                  slice_msix_ready;
  logic [SLICES-1:0][SL_MSIX_W-1:0]   slice_msix_data;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;
  logic [ROWS-1:0]                    row_rst_n;

  // Return chains: index r is the output of station r, index ROWS is empty
  logic [ROWS:0]                      chain_fetch_valid;
  logic [ROWS:0]                      chain_fetch_ready;
  logic [ROWS:0][SL_FETCH_W-1:0]      chain_fetch_data;
  logic [ROWS:0][SLICE_W-1:0]         chain_fetch_slice;
  logic [ROWS:0]                      chain_cqe_valid;
  logic [ROWS:0]                      chain_cqe_ready;
  logic [ROWS:0][SL_CQE_W-1:0]        chain_cqe_data;
  logic [ROWS:0][SLICE_W-1:0]         chain_cqe_slice;
  logic [ROWS:0]                      chain_msix_valid;
  logic [ROWS:0]                      chain_msix_ready;
  logic [ROWS:0][SL_MSIX_W-1:0]       chain_msix_data;
  logic [ROWS:0][SLICE_W-1:0]         chain_msix_slice;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  qce_pll u_pll (
    .ref_clk (ref_clk),
    .clk_out (core_clk),
    .lock    (pll_lock),
    .fb_div  (pll_divider),
    .bypass  (test_mode),
    .reset   (pll_reset)
  );

  assign core_clk_out = core_clk;

  // Core reset: rst_n, lock loss and PLL control changes, asserted at once
  qce_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (rst_n && pll_lock && !pll_hold),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // A second copy gates the ports, away from the core reset tree; it releases
  // within a cycle of the first, long before the walks are done.
  qce_reset_sync u_port_reset_sync (
    .clk       (core_clk),
    .arst_n    (rst_n && pll_lock && !pll_hold),
    .test_mode (test_mode),
    .rst_n     (port_rst_n)
  );

  qce_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .arst_n    (apb_presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  qce_reset_sync u_ref_core_reset_sync (
    .clk       (ref_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (ref_core_rst_n)
  );

  qce_reset_sync u_ref_apb_reset_sync (
    .clk       (ref_clk),
    .arst_n    (apb_presetn),
    .test_mode (test_mode),
    .rst_n     (ref_apb_rst_n)
  );

  qce_pll_control u_pll_control (
    .clk             (ref_clk),
    .core_rst_n      (ref_core_rst_n),
    .apb_rst_n       (ref_apb_rst_n),
    .request         (pll_request),
    .request_divider (apb_pll_divider),
    .request_reset   (apb_pll_reset),
    .acknowledge     (pll_acknowledge),
    .lock            (pll_lock),
    .pll_divider     (pll_divider),
    .pll_reset       (pll_reset),
    .hold            (pll_hold)
  );

  // Walk status: the slices' ready levels are ignored for a few cycles after
  // release, until the registered reset has reached them and cleared them.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_age <= '0;
      walks_done  <= 1'b0;
    end else begin
      release_age <= {release_age[1:0], 1'b1};
      walks_done  <= release_age[2] && (&station_ready);
    end
  end

  // No port takes or offers a transfer while the logic behind it is in reset
  assign port_open = port_rst_n && walks_done;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  qce_db_ingress u_db_ingress (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .port_open   (port_open),
    .db_valid    (db_valid),
    .db_ready    (db_ready),
    .db_data     (db_data),
    .write_valid (db_write_valid),
    .write_ready (db_write_ready),
    .write_qid   (db_write_qid),
    .write_is_cq (db_write_is_cq),
    .write_value (db_write_value),
    .range_event (db_range_event),
    .value_event (db_value_event)
  );

  qce_merge_buffer u_merge_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .write_valid  (db_write_valid),
    .write_ready  (db_write_ready),
    .write_qid    (db_write_qid),
    .write_is_cq  (db_write_is_cq),
    .write_value  (db_write_value),
    .sq_credit    (db_sq_credit),
    .cq_credit    (db_cq_credit),
    .launch_valid (db_launch_valid),
    .launch_data  (db_launch_data)
  );

  assign fd_qid  = fd_data[QID_W-1:0];
  assign cpl_qid = cpl_data[96 +: QID_W];

  qce_ingress_router #(
    .WIDTH (SL_FD_W),
    .DEPTH (SL_FDQ_DEPTH)
  ) u_fd_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .port_open    (port_open),
    .in_valid     (fd_valid),
    .in_ready     (fd_ready),
    .in_slice     (fd_qid[2:0] ^ fd_qid[7:5]),
    .in_data      ({fd_data[16 +: PTR_W], fd_qid[QID_W-1:SLICE_W]}),
    .credit       (fd_credit),
    .launch_valid (fd_launch_valid),
    .launch_data  (fd_launch_data),
    .mark_valid   ('0),
    .mark_index   ('0),
    .launch_seen  ()
  );

  // Context writes as they are launched, for the completions still waiting
  assign cpl_mark_valid = cmd_launch_valid & {SLICES{~cmd_launch_data[SL_CMD_READ_BIT]}};

  qce_ingress_router #(
    .WIDTH (SL_CPL_SEEN_LSB),
    .DEPTH (SL_CPLQ_DEPTH),
    .MARK  (1'b1)
  ) u_cpl_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .port_open    (port_open),
    .in_valid     (cpl_valid),
    .in_ready     (cpl_ready),
    .in_slice     (cpl_qid[2:0] ^ cpl_qid[7:5]),
    .in_data      ({cpl_data[63:32], cpl_data[31:0], cpl_data[94:80], cpl_data[79:64], cpl_qid[QID_W-1:SLICE_W]}),
    .credit       (cpl_credit),
    .launch_valid (cpl_launch_valid),
    .launch_data  (cpl_launch_data),
    .mark_valid   (cpl_mark_valid),
    .mark_index   (cmd_launch_data[SL_CMD_IDX_LSB +: IDX_W]),
    .launch_seen  (cpl_launch_seen)
  );

  // ==========================================================================
  // Context commands and logged drops
  // ==========================================================================

  qce_command_core u_command_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .walks_done      (walks_done),
    .request         (command_request),
    .request_qid     (command_qid),
    .request_read    (command_read),
    .request_context (command_context),
    .acknowledge     (command_acknowledge),
    .busy            (command_busy),
    .readback        (command_readback),
    .launch_valid    (cmd_launch_valid),
    .launch_data     (cmd_launch_data),
    .fetch_marker    (fetch_marker),
    .cqe_marker      (cqe_marker),
    .msix_marker     (msix_marker),
    .marker_capture  (marker_capture),
    .marker_payload  (marker_payload)
  );

  qce_error_core u_error_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .range_event     (db_range_event),
    .value_event     (db_value_event),
    .slice_err_valid (err_valid),
    .slice_err_data  (err_data),
    .request         (error_request),
    .acknowledge     (error_acknowledge),
    .held_flags      (error_flags),
    .held_qid_valid  (error_qid_valid),
    .held_qid        (error_qid)
  );

  // ==========================================================================
  // APB block
  // ==========================================================================

  qce_apb #(
    .MAX_DIVIDER (grade_divider(SPEED_GRADE))
  ) u_apb (
    .clk                 (apb_pclk),
    .rst_n               (apb_rst_n),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .paddr               (apb_paddr),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .irq                 (apb_irq),
    .core_ready          (port_open),
    .pll_lock            (pll_lock),
    .pll_hold            (pll_hold),
    .command_request     (command_request),
    .command_qid         (command_qid),
    .command_read        (command_read),
    .command_context     (command_context),
    .command_acknowledge (command_acknowledge),
    .command_busy        (command_busy),
    .command_readback    (command_readback),
    .pll_request         (pll_request),
    .pll_divider         (apb_pll_divider),
    .pll_reset           (apb_pll_reset),
    .pll_acknowledge     (pll_acknowledge),
    .error_request       (error_request),
    .error_acknowledge   (error_acknowledge),
    .error_flags         (error_flags),
    .error_qid_valid     (error_qid_valid),
    .error_qid           (error_qid)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================

  // Nothing enters the chains above the top row
  assign chain_fetch_valid[ROWS] = 1'b0;
  assign chain_fetch_data[ROWS]  = '0;
  assign chain_fetch_slice[ROWS] = '0;
  assign chain_cqe_valid[ROWS]   = 1'b0;
  assign chain_cqe_data[ROWS]    = '0;
  assign chain_cqe_slice[ROWS]   = '0;
  assign chain_msix_valid[ROWS]  = 1'b0;
  assign chain_msix_data[ROWS]   = '0;
  assign chain_msix_slice[ROWS]  = '0;

  for (genvar r = 0; r < ROWS; r++) begin : gen_station
    qce_station #(
      .ROW (r)
    ) u_station (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .slice_rst_n        (row_rst_n[r]),
      .slice_ready        (slice_ready[2*r +: 2]),
      .ready              (station_ready[2*r +: 2]),
      .db_valid           (db_launch_valid[2*r +: 2]),
      .db_data            (db_launch_data),
      .fd_valid           (fd_launch_valid[2*r +: 2]),
      .fd_data            (fd_launch_data),
      .cpl_valid          (cpl_launch_valid[2*r +: 2]),
      .cpl_data           ({cpl_launch_seen, cpl_launch_data}),
      .cmd_valid          (cmd_launch_valid[2*r +: 2]),
      .cmd_data           (cmd_launch_data),
      .slice_db_valid     (slice_db_valid[2*r +: 2]),
      .slice_db_data      (row_db_data[r]),
      .slice_fd_valid     (slice_fd_valid[2*r +: 2]),
      .slice_fd_data      (row_fd_data[r]),
      .slice_cpl_valid    (slice_cpl_valid[2*r +: 2]),
      .slice_cpl_data     (row_cpl_data[r]),
      .slice_cmd_valid    (slice_cmd_valid[2*r +: 2]),
      .slice_cmd_data     (row_cmd_data[r]),
      .slice_db_sq_credit (slice_db_sq_credit[2*r +: 2]),
      .slice_db_cq_credit (slice_db_cq_credit[2*r +: 2]),
      .slice_fd_credit    (slice_fd_credit[2*r +: 2]),
      .slice_cpl_credit   (slice_cpl_credit[2*r +: 2]),
      .db_sq_credit       (db_sq_credit[2*r +: 2]),
      .db_cq_credit       (db_cq_credit[2*r +: 2]),
      .fd_credit          (fd_credit[2*r +: 2]),
      .cpl_credit         (cpl_credit[2*r +: 2]),
      .slice_err_valid    (slice_err_valid[2*r +: 2]),
      .slice_err_data     (slice_err_data[2*r +: 2]),
      .err_valid          (err_valid[2*r +: 2]),
      .err_data           (err_data[2*r +: 2]),
      .slice_fetch_valid  (slice_fetch_valid[2*r +: 2]),
      .slice_fetch_ready  (slice_fetch_ready[2*r +: 2]),
      .slice_fetch_data   (slice_fetch_data[2*r +: 2]),
      .slice_cqe_valid    (slice_cqe_valid[2*r +: 2]),
      .slice_cqe_ready    (slice_cqe_ready[2*r +: 2]),
      .slice_cqe_data     (slice_cqe_data[2*r +: 2]),
      .slice_msix_valid   (slice_msix_valid[2*r +: 2]),
      .slice_msix_ready   (slice_msix_ready[2*r +: 2]),
      .slice_msix_data    (slice_msix_data[2*r +: 2]),
      .chain_fetch_valid  (chain_fetch_valid[r+1]),
      .chain_fetch_ready  (chain_fetch_ready[r+1]),
      .chain_fetch_data   (chain_fetch_data[r+1]),
      .chain_fetch_slice  (chain_fetch_slice[r+1]),
      .chain_cqe_valid    (chain_cqe_valid[r+1]),
      .chain_cqe_ready    (chain_cqe_ready[r+1]),
      .chain_cqe_data     (chain_cqe_data[r+1]),
      .chain_cqe_slice    (chain_cqe_slice[r+1]),
      .chain_msix_valid   (chain_msix_valid[r+1]),
      .chain_msix_ready   (chain_msix_ready[r+1]),
      .chain_msix_data    (chain_msix_data[r+1]),
      .chain_msix_slice   (chain_msix_slice[r+1]),
      .out_fetch_valid    (chain_fetch_valid[r]),
      .out_fetch_ready    (chain_fetch_ready[r]),
      .out_fetch_data     (chain_fetch_data[r]),
      .out_fetch_slice    (chain_fetch_slice[r]),
      .out_cqe_valid      (chain_cqe_valid[r]),
      .out_cqe_ready      (chain_cqe_ready[r]),
      .out_cqe_data       (chain_cqe_data[r]),
      .out_cqe_slice      (chain_cqe_slice[r]),
      .out_msix_valid     (chain_msix_valid[r]),
      .out_msix_ready     (chain_msix_ready[r]),
      .out_msix_data      (chain_msix_data[r]),
      .out_msix_slice     (chain_msix_slice[r])
    );

    assign slice_rst_n[2*r +: 2] = {2{row_rst_n[r]}};
  end

  // ==========================================================================
  // Egress
  // ==========================================================================

  qce_egress u_egress (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .port_open         (port_open),
    .chain_fetch_valid (chain_fetch_valid[0]),
    .chain_fetch_ready (chain_fetch_ready[0]),
    .chain_fetch_data  (chain_fetch_data[0]),
    .chain_fetch_slice (chain_fetch_slice[0]),
    .chain_cqe_valid   (chain_cqe_valid[0]),
    .chain_cqe_ready   (chain_cqe_ready[0]),
    .chain_cqe_data    (chain_cqe_data[0]),
    .chain_cqe_slice   (chain_cqe_slice[0]),
    .chain_msix_valid  (chain_msix_valid[0]),
    .chain_msix_ready  (chain_msix_ready[0]),
    .chain_msix_data   (chain_msix_data[0]),
    .chain_msix_slice  (chain_msix_slice[0]),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_data        (fetch_data),
    .cqe_valid         (cqe_valid),
    .cqe_ready         (cqe_ready),
    .cqe_data          (cqe_data),
    .msix_valid        (msix_valid),
    .msix_ready        (msix_ready),
    .msix_data         (msix_data),
    .fetch_marker      (fetch_marker),
    .cqe_marker        (cqe_marker),
    .msix_marker       (msix_marker),
    .marker_capture    (marker_capture),
    .marker_payload    (marker_payload)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  qce_slice u_slice_0 (
    .clk          (core_clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CORE_CHAINS + 2 + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[0]),
    .ready        (slice_ready[0]),
    .db_valid     (slice_db_valid[0]),
    .db_data      (row_db_data[0]),
    .db_sq_credit (slice_db_sq_credit[0]),
    .db_cq_credit (slice_db_cq_credit[0]),
    .fd_valid     (slice_fd_valid[0]),
    .fd_data      (row_fd_data[0]),
    .fd_credit    (slice_fd_credit[0]),
    .cpl_valid    (slice_cpl_valid[0]),
    .cpl_data     (row_cpl_data[0]),
    .cpl_credit   (slice_cpl_credit[0]),
    .cmd_valid    (slice_cmd_valid[0]),
    .cmd_data     (row_cmd_data[0]),
    .fetch_valid  (slice_fetch_valid[0]),
    .fetch_ready  (slice_fetch_ready[0]),
    .fetch_data   (slice_fetch_data[0]),
    .cqe_valid    (slice_cqe_valid[0]),
    .cqe_ready    (slice_cqe_ready[0]),
    .cqe_data     (slice_cqe_data[0]),
    .msix_valid   (slice_msix_valid[0]),
    .msix_ready   (slice_msix_ready[0]),
    .msix_data    (slice_msix_data[0]),
    .err_valid    (slice_err_valid[0]),
    .err_data     (slice_err_data[0])
  );

  qce_slice u_slice_1 (
    .clk          (core_clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CORE_CHAINS + 2 + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[1]),
    .ready        (slice_ready[1]),
    .db_valid     (slice_db_valid[1]),
    .db_data      (row_db_data[0]),
    .db_sq_credit (slice_db_sq_credit[1]),
    .db_cq_credit (slice_db_cq_credit[1]),
    .fd_valid     (slice_fd_valid[1]),
    .fd_data      (row_fd_data[0]),
    .fd_credit    (slice_fd_credit[1]),
    .cpl_valid    (slice_cpl_valid[1]),
    .cpl_data     (row_cpl_data[0]),
    .cpl_credit   (slice_cpl_credit[1]),
    .cmd_valid    (slice_cmd_valid[1]),
    .cmd_data     (row_cmd_data[0]),
    .fetch_valid  (slice_fetch_valid[1]),
    .fetch_ready  (slice_fetch_ready[1]),
    .fetch_data   (slice_fetch_data[1]),
    .cqe_valid    (slice_cqe_valid[1]),
    .cqe_ready    (slice_cqe_ready[1]),
    .cqe_data     (slice_cqe_data[1]),
    .msix_valid   (slice_msix_valid[1]),
    .msix_ready   (slice_msix_ready[1]),
    .msix_data    (slice_msix_data[1]),
    .err_valid    (slice_err_valid[1]),
    .err_data     (slice_err_data[1])
  );

  qce_slice u_slice_2 (
    .clk          (core_clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CORE_CHAINS + 2 + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[2]),
    .ready        (slice_ready[2]),
    .db_valid     (slice_db_valid[2]),
    .db_data      (row_db_data[1]),
    .db_sq_credit (slice_db_sq_credit[2]),
    .db_cq_credit (slice_db_cq_credit[2]),
    .fd_valid     (slice_fd_valid[2]),
    .fd_data      (row_fd_data[1]),
    .fd_credit    (slice_fd_credit[2]),
    .cpl_valid    (slice_cpl_valid[2]),
    .cpl_data     (row_cpl_data[1]),
    .cpl_credit   (slice_cpl_credit[2]),
    .cmd_valid    (slice_cmd_valid[2]),
    .cmd_data     (row_cmd_data[1]),
    .fetch_valid  (slice_fetch_valid[2]),
    .fetch_ready  (slice_fetch_ready[2]),
    .fetch_data   (slice_fetch_data[2]),
    .cqe_valid    (slice_cqe_valid[2]),
    .cqe_ready    (slice_cqe_ready[2]),
    .cqe_data     (slice_cqe_data[2]),
    .msix_valid   (slice_msix_valid[2]),
    .msix_ready   (slice_msix_ready[2]),
    .msix_data    (slice_msix_data[2]),
    .err_valid    (slice_err_valid[2]),
    .err_data     (slice_err_data[2])
  );

  qce_slice u_slice_3 (
    .clk          (core_clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CORE_CHAINS + 2 + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[3]),
    .ready        (slice_ready[3]),
    .db_valid     (slice_db_valid[3]),
    .db_data      (row_db_data[1]),
    .db_sq_credit (slice_db_sq_credit[3]),
    .db_cq_credit (slice_db_cq_credit[3]),
    .fd_valid     (slice_fd_valid[3]),
    .fd_data      (row_fd_data[1]),
    .fd_credit    (slice_fd_credit[3]),
    .cpl_valid    (slice_cpl_valid[3]),
    .cpl_data     (row_cpl_data[1]),
    .cpl_credit   (slice_cpl_credit[3]),
    .cmd_valid    (slice_cmd_valid[3]),
    .cmd_data     (row_cmd_data[1]),
    .fetch_valid  (slice_fetch_valid[3]),
    .fetch_ready  (slice_fetch_ready[3]),
    .fetch_data   (slice_fetch_data[3]),
    .cqe_valid    (slice_cqe_valid[3]),
    .cqe_ready    (slice_cqe_ready[3]),
    .cqe_data     (slice_cqe_data[3]),
    .msix_valid   (slice_msix_valid[3]),
    .msix_ready   (slice_msix_ready[3]),
    .msix_data    (slice_msix_data[3]),
    .err_valid    (slice_err_valid[3]),
    .err_data     (slice_err_data[3])
  );

  qce_slice u_slice_4 (
    .clk          (core_clk),
    .rst_n        (slice_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CORE_CHAINS + 2 + 4 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[4]),
    .ready        (slice_ready[4]),
    .db_valid     (slice_db_valid[4]),
    .db_data      (row_db_data[2]),
    .db_sq_credit (slice_db_sq_credit[4]),
    .db_cq_credit (slice_db_cq_credit[4]),
    .fd_valid     (slice_fd_valid[4]),
    .fd_data      (row_fd_data[2]),
    .fd_credit    (slice_fd_credit[4]),
    .cpl_valid    (slice_cpl_valid[4]),
    .cpl_data     (row_cpl_data[2]),
    .cpl_credit   (slice_cpl_credit[4]),
    .cmd_valid    (slice_cmd_valid[4]),
    .cmd_data     (row_cmd_data[2]),
    .fetch_valid  (slice_fetch_valid[4]),
    .fetch_ready  (slice_fetch_ready[4]),
    .fetch_data   (slice_fetch_data[4]),
    .cqe_valid    (slice_cqe_valid[4]),
    .cqe_ready    (slice_cqe_ready[4]),
    .cqe_data     (slice_cqe_data[4]),
    .msix_valid   (slice_msix_valid[4]),
    .msix_ready   (slice_msix_ready[4]),
    .msix_data    (slice_msix_data[4]),
    .err_valid    (slice_err_valid[4]),
    .err_data     (slice_err_data[4])
  );

  qce_slice u_slice_5 (
    .clk          (core_clk),
    .rst_n        (slice_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CORE_CHAINS + 2 + 5 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[5]),
    .ready        (slice_ready[5]),
    .db_valid     (slice_db_valid[5]),
    .db_data      (row_db_data[2]),
    .db_sq_credit (slice_db_sq_credit[5]),
    .db_cq_credit (slice_db_cq_credit[5]),
    .fd_valid     (slice_fd_valid[5]),
    .fd_data      (row_fd_data[2]),
    .fd_credit    (slice_fd_credit[5]),
    .cpl_valid    (slice_cpl_valid[5]),
    .cpl_data     (row_cpl_data[2]),
    .cpl_credit   (slice_cpl_credit[5]),
    .cmd_valid    (slice_cmd_valid[5]),
    .cmd_data     (row_cmd_data[2]),
    .fetch_valid  (slice_fetch_valid[5]),
    .fetch_ready  (slice_fetch_ready[5]),
    .fetch_data   (slice_fetch_data[5]),
    .cqe_valid    (slice_cqe_valid[5]),
    .cqe_ready    (slice_cqe_ready[5]),
    .cqe_data     (slice_cqe_data[5]),
    .msix_valid   (slice_msix_valid[5]),
    .msix_ready   (slice_msix_ready[5]),
    .msix_data    (slice_msix_data[5]),
    .err_valid    (slice_err_valid[5]),
    .err_data     (slice_err_data[5])
  );

  qce_slice u_slice_6 (
    .clk          (core_clk),
    .rst_n        (slice_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CORE_CHAINS + 2 + 6 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[6]),
    .ready        (slice_ready[6]),
    .db_valid     (slice_db_valid[6]),
    .db_data      (row_db_data[3]),
    .db_sq_credit (slice_db_sq_credit[6]),
    .db_cq_credit (slice_db_cq_credit[6]),
    .fd_valid     (slice_fd_valid[6]),
    .fd_data      (row_fd_data[3]),
    .fd_credit    (slice_fd_credit[6]),
    .cpl_valid    (slice_cpl_valid[6]),
    .cpl_data     (row_cpl_data[3]),
    .cpl_credit   (slice_cpl_credit[6]),
    .cmd_valid    (slice_cmd_valid[6]),
    .cmd_data     (row_cmd_data[3]),
    .fetch_valid  (slice_fetch_valid[6]),
    .fetch_ready  (slice_fetch_ready[6]),
    .fetch_data   (slice_fetch_data[6]),
    .cqe_valid    (slice_cqe_valid[6]),
    .cqe_ready    (slice_cqe_ready[6]),
    .cqe_data     (slice_cqe_data[6]),
    .msix_valid   (slice_msix_valid[6]),
    .msix_ready   (slice_msix_ready[6]),
    .msix_data    (slice_msix_data[6]),
    .err_valid    (slice_err_valid[6]),
    .err_data     (slice_err_data[6])
  );

  qce_slice u_slice_7 (
    .clk          (core_clk),
    .rst_n        (slice_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CORE_CHAINS + 2 + 7 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[7]),
    .ready        (slice_ready[7]),
    .db_valid     (slice_db_valid[7]),
    .db_data      (row_db_data[3]),
    .db_sq_credit (slice_db_sq_credit[7]),
    .db_cq_credit (slice_db_cq_credit[7]),
    .fd_valid     (slice_fd_valid[7]),
    .fd_data      (row_fd_data[3]),
    .fd_credit    (slice_fd_credit[7]),
    .cpl_valid    (slice_cpl_valid[7]),
    .cpl_data     (row_cpl_data[3]),
    .cpl_credit   (slice_cpl_credit[7]),
    .cmd_valid    (slice_cmd_valid[7]),
    .cmd_data     (row_cmd_data[3]),
    .fetch_valid  (slice_fetch_valid[7]),
    .fetch_ready  (slice_fetch_ready[7]),
    .fetch_data   (slice_fetch_data[7]),
    .cqe_valid    (slice_cqe_valid[7]),
    .cqe_ready    (slice_cqe_ready[7]),
    .cqe_data     (slice_cqe_data[7]),
    .msix_valid   (slice_msix_valid[7]),
    .msix_ready   (slice_msix_ready[7]),
    .msix_data    (slice_msix_data[7]),
    .err_valid    (slice_err_valid[7]),
    .err_data     (slice_err_data[7])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched at layout; their ports stay at 0 here.
  assign scan_out = {slice_scan_out, {(TOP_CORE_CHAINS + 2){1'b0}}};

endmodule
