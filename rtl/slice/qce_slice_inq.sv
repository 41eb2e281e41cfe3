// ============================================================================
// qce_slice_inq.sv -- doorbell, report and command input queues
// ============================================================================

module qce_slice_inq
  import qce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 accept,

  // Slice inputs
  input  logic                 db_valid,
  input  logic [SL_DB_W-1:0]   db_data,
  input  logic                 fd_valid,
  input  logic [SL_FD_W-1:0]   fd_data,
  input  logic                 cmd_valid,
  input  logic [SL_CMD_W-1:0]  cmd_data,

  // Credit returns
  output logic                 db_sq_credit,
  output logic                 db_cq_credit,
  output logic                 fd_credit,

  // Queue heads
  output logic                 sq_pending,
  output logic [SL_DBQ_W-1:0]  sq_head,
  output logic                 cq_pending,
  output logic [SL_DBQ_W-1:0]  cq_head,
  output logic                 fd_pending,
  output logic [SL_FD_W-1:0]   fd_head,
  output logic                 cmd_pending,
  output logic [SL_CMD_W-1:0]  cmd_head,

  // Grants
  input  logic                 sq_take,
  input  logic                 cq_take,
  input  logic                 fd_take,
  input  logic                 cmd_take
);

  logic                sq_push;
  logic                cq_push;
  logic                fd_push;
  logic [SL_DBQ_W-1:0] db_entry;
  logic                sq_empty;
  logic                cq_empty;
  logic                fd_empty;

  // Doorbell split
  assign db_entry = {db_data[SL_DB_W-1:SL_DB_IS_CQ_BIT+1], db_data[SL_DB_IS_CQ_BIT-1:0]};
  assign sq_push  = accept & db_valid & ~db_data[SL_DB_IS_CQ_BIT];
  assign cq_push  = accept & db_valid & db_data[SL_DB_IS_CQ_BIT];
  assign fd_push  = accept & fd_valid;

  // Queues
  qce_fifo #(
    .WIDTH (SL_DBQ_W),
    .DEPTH (SL_DBQ_DEPTH)
  ) u_sq_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (sq_push),
    .push_data (db_entry),
    .pop       (sq_take),
    .head_data (sq_head),
    .empty     (sq_empty)
  );

  qce_fifo #(
    .WIDTH (SL_DBQ_W),
    .DEPTH (SL_DBQ_DEPTH)
  ) u_cq_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (cq_push),
    .push_data (db_entry),
    .pop       (cq_take),
    .head_data (cq_head),
    .empty     (cq_empty)
  );

  qce_fifo #(
    .WIDTH (SL_FD_W),
    .DEPTH (SL_FDQ_DEPTH)
  ) u_fd_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fd_push),
    .push_data (fd_data),
    .pop       (fd_take),
    .head_data (fd_head),
    .empty     (fd_empty)
  );

  assign sq_pending = ~sq_empty;
  assign cq_pending = ~cq_empty;
  assign fd_pending = ~fd_empty;

  // Command register, one command at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
    end else if (accept & cmd_valid) begin
      cmd_pending <= 1'b1;
    end else if (cmd_take) begin
      cmd_pending <= 1'b0;
    end
  end

  logic cmd_load;
  logic cmd_clk;

  assign cmd_load = accept & cmd_valid;

  qce_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_load),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_head <= cmd_data;
  end

  // Credit returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_sq_credit <= 1'b0;
      db_cq_credit <= 1'b0;
      fd_credit    <= 1'b0;
    end else begin
      db_sq_credit <= sq_take;
      db_cq_credit <= cq_take;
      fd_credit    <= fd_take;
    end
  end

endmodule
