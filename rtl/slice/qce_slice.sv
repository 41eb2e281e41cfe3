// ============================================================================
// qce_slice.sv -- queue context slice of 256 queue pairs
// ============================================================================

module qce_slice
  import qce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  output logic                    ready,

  // Inputs from the spine
  input  logic                    db_valid,
  input  logic [SL_DB_W-1:0]      db_data,
  output logic                    db_sq_credit,
  output logic                    db_cq_credit,
  input  logic                    fd_valid,
  input  logic [SL_FD_W-1:0]      fd_data,
  output logic                    fd_credit,
  input  logic                    cpl_valid,
  input  logic [SL_CPL_W-1:0]     cpl_data,
  output logic                    cpl_credit,
  input  logic                    cmd_valid,
  input  logic [SL_CMD_W-1:0]     cmd_data,

  // Outputs to the spine
  output logic                    fetch_valid,
  input  logic                    fetch_ready,
  output logic [SL_FETCH_W-1:0]   fetch_data,
  output logic                    cqe_valid,
  input  logic                    cqe_ready,
  output logic [SL_CQE_W-1:0]     cqe_data,
  output logic                    msix_valid,
  input  logic                    msix_ready,
  output logic [SL_MSIX_W-1:0]    msix_data,
  output logic                    err_valid,
  output logic [SL_ERR_W-1:0]     err_data
);

  localparam int FETCH_ITEM_W = 69;
  localparam int CQE_ITEM_W   = 166;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Reset walk
  // ==========================================================================

  logic             walk_active;
  logic [IDX_W-1:0] walk_index;

  qce_slice_walk u_walk (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (walk_active),
    .index  (walk_index),
    .ready  (ready)
  );

  // ==========================================================================
  // Input queues
  // ==========================================================================

  logic [SL_OPS-1:0]           grant;
  logic                        sq_pending;
  logic [SL_DBQ_W-1:0]         sq_head;
  logic                        cq_pending;
  logic [SL_DBQ_W-1:0]         cq_head;
  logic                        fd_pending;
  logic [SL_FD_W-1:0]          fd_head;
  logic                        cmd_pending;
  logic [SL_CMD_W-1:0]         cmd_head;
  logic                        cpl_pending;
  logic [IDX_W-1:0]            cpl_index;
  logic [2:0]                  cpl_slot;
  logic [SL_CPL_PAYLOAD_W-1:0] cplq_payload;
  logic                        cplq_commit;
  logic                        cplq_rewind;
  logic                        cplq_stale;
  logic                        write_arrive;

  qce_slice_inq u_inq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (ready),
    .db_valid     (db_valid),
    .db_data      (db_data),
    .fd_valid     (fd_valid),
    .fd_data      (fd_data),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .db_sq_credit (db_sq_credit),
    .db_cq_credit (db_cq_credit),
    .fd_credit    (fd_credit),
    .sq_pending   (sq_pending),
    .sq_head      (sq_head),
    .cq_pending   (cq_pending),
    .cq_head      (cq_head),
    .fd_pending   (fd_pending),
    .fd_head      (fd_head),
    .cmd_pending  (cmd_pending),
    .cmd_head     (cmd_head),
    .sq_take      (grant[SL_OP_SQDB]),
    .cq_take      (grant[SL_OP_CQDB]),
    .fd_take      (grant[SL_OP_FD]),
    .cmd_take     (grant[SL_OP_CMD])
  );

  logic [2:0]       u_slot;
  logic [IDX_W-1:0] u_index;
  logic             u_cmd_write;

  assign write_arrive = ready & cmd_valid & ~cmd_data[SL_CMD_READ_BIT];

  qce_slice_cplq u_cplq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (ready),
    .cpl_valid    (cpl_valid),
    .cpl_data     (cpl_data),
    .cpl_credit   (cpl_credit),
    .pending      (cpl_pending),
    .head_index   (cpl_index),
    .head_slot    (cpl_slot),
    .take         (grant[SL_OP_CPL]),
    .read_slot    (u_slot),
    .read_payload (cplq_payload),
    .commit       (cplq_commit),
    .rewind       (cplq_rewind),
    .read_stale   (cplq_stale),
    .write_arrive (write_arrive),
    .write_apply  (u_cmd_write),
    .write_index  (u_index)
  );

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic              cqe_room;
  logic              msix_room;
  logic              fetch_room1;
  logic              fetch_room2;
  logic              fetch_room3;
  logic              fetch_room4;
  logic              replay_pending;
  logic              cpl_hold;
  logic              pick_valid;
  logic [IDX_W-1:0]  pick_index;
  logic [SL_OPS-1:0] request;
  logic              entry_room;

  // Only entries wait on output space. A command needs a slot in all three
  // FIFOs, and fetch room keeps two slots for a doorbell in the update stage.
  assign entry_room = cqe_room & msix_room;

  assign request[SL_OP_CMD]    = ready & cmd_pending & entry_room & fetch_room3;
  assign request[SL_OP_CQDB]   = ready & cq_pending;
  assign request[SL_OP_SQDB]   = ready & sq_pending;
  assign request[SL_OP_FD]     = ready & fd_pending;
  assign request[SL_OP_REPLAY] = ready & replay_pending & entry_room;
  assign request[SL_OP_CPL]    = ready & cpl_pending & ~cpl_hold & entry_room;
  assign request[SL_OP_PICK]   = ready & pick_valid & fetch_room4;

  qce_slice_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic                 ctx_enable;
  logic                 ctx_write;
  logic [IDX_W-1:0]     ctx_index;
  logic [CTX_W-1:0]     ctx_write_data;
  logic [CTX_W-1:0]     ctx_read_data;
  logic                 ptr_read_enable;
  logic [IDX_W-1:0]     ptr_read_index;
  logic                 ptr_write_enable;
  logic [IDX_W-1:0]     ptr_write_index;
  logic [PWORD_W-1:0]   ptr_write_data;
  logic [PWORD_W-1:0]   ptr_read_data;

  qce_ctx_ram u_ctx_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ctx_enable),
    .write      (ctx_write),
    .index      (ctx_index),
    .write_data (ctx_write_data),
    .read_data  (ctx_read_data)
  );

  qce_ptr_ram u_ptr_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ptr_read_enable),
    .read_index   (ptr_read_index),
    .write_enable (ptr_write_enable),
    .write_index  (ptr_write_index),
    .write_data   (ptr_write_data),
    .read_data    (ptr_read_data)
  );

  // ==========================================================================
  // Update pipeline
  // ==========================================================================

  logic                    kill_replay;
  logic                    u_live;
  logic [2:0]              u_kind;
  logic                    u_enabled;
  logic                    u_full;
  logic                    u_cq_applied;
  logic [PTR_W-1:0]        u_cq_tail;
  logic                    u_phase;
  logic [PTR_W-1:0]        u_sq_head;
  logic [PAGE_W-1:0]       u_cq_page;
  logic [VEC_W-1:0]        u_vector;
  logic                    u_ien;
  logic                    entry_write;
  logic [IDX_W-1:0]        replay_index;
  logic [2:0]              replay_slot;
  logic                    fetch_push;
  logic [FETCH_ITEM_W-1:0] fetch_item;
  logic                    hold_load;
  logic [PTR_W-1:0]        hold_count;
  logic [PAGE_W-1:0]       hold_page;
  logic                    hold_valid;
  logic [FETCH_ITEM_W-1:0] hold_data;
  logic                    pending_mark;
  logic                    pending_unmark;
  logic [1:0]              fetch_use;
  logic                    marker_load;
  logic [191:0]            marker_payload;
  logic                    return_cqe;
  logic                    return_msix;
  logic [1:0]              return_fetch;
  logic                    update_err_valid;
  logic [2:0]              update_err_code;
  logic                    cpl_err_valid;
  logic [2:0]              cpl_err_code;

  qce_slice_update #(
    .FETCH_ITEM_W (FETCH_ITEM_W)
  ) u_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .walk_active      (walk_active),
    .walk_index       (walk_index),
    .grant            (grant),
    .cmd_head         (cmd_head),
    .cq_head          (cq_head),
    .sq_head          (sq_head),
    .fd_head          (fd_head),
    .replay_index     (replay_index),
    .replay_slot      (replay_slot),
    .cpl_index        (cpl_index),
    .cpl_slot         (cpl_slot),
    .pick_index       (pick_index),
    .ctx_enable       (ctx_enable),
    .ctx_write        (ctx_write),
    .ctx_index        (ctx_index),
    .ctx_write_data   (ctx_write_data),
    .ctx_read_data    (ctx_read_data),
    .ptr_read_enable  (ptr_read_enable),
    .ptr_read_index   (ptr_read_index),
    .ptr_write_enable (ptr_write_enable),
    .ptr_write_index  (ptr_write_index),
    .ptr_write_data   (ptr_write_data),
    .ptr_read_data    (ptr_read_data),
    .kill_cpl         (cplq_rewind),
    .kill_replay      (kill_replay),
    .fetch_room1      (fetch_room1),
    .fetch_room2      (fetch_room2),
    .u_live           (u_live),
    .u_kind           (u_kind),
    .u_index          (u_index),
    .u_slot           (u_slot),
    .u_enabled        (u_enabled),
    .u_full           (u_full),
    .u_cq_applied     (u_cq_applied),
    .u_cq_tail        (u_cq_tail),
    .u_phase          (u_phase),
    .u_sq_head        (u_sq_head),
    .u_cq_page        (u_cq_page),
    .u_vector         (u_vector),
    .u_ien            (u_ien),
    .u_cmd_write      (u_cmd_write),
    .entry_write      (entry_write),
    .fetch_push       (fetch_push),
    .fetch_item       (fetch_item),
    .hold_load        (hold_load),
    .hold_count       (hold_count),
    .hold_page        (hold_page),
    .pending_mark     (pending_mark),
    .pending_unmark   (pending_unmark),
    .fetch_use        (fetch_use),
    .marker_load      (marker_load),
    .marker_payload   (marker_payload),
    .return_cqe       (return_cqe),
    .return_msix      (return_msix),
    .return_fetch     (return_fetch),
    .err_valid        (update_err_valid),
    .err_code         (update_err_code)
  );

  // ==========================================================================
  // Fetch scheduler
  // ==========================================================================

  qce_slice_fetch #(
    .ITEM_W (FETCH_ITEM_W)
  ) u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mark            (pending_mark),
    .unmark          (pending_unmark),
    .update_index    (u_index),
    .candidate_valid (pick_valid),
    .candidate_index (pick_index),
    .take            (grant[SL_OP_PICK]),
    .hold_load       (hold_load),
    .hold_count      (hold_count),
    .hold_index      (u_index),
    .hold_page       (hold_page),
    .hold_valid      (hold_valid),
    .hold_data       (hold_data)
  );

  // ==========================================================================
  // Completion path
  // ==========================================================================

  logic                  cqe_push;
  logic [CQE_ITEM_W-1:0] cqe_item;
  logic                  msix_push;
  logic [SL_MSIX_W-1:0]  msix_item;

  qce_slice_cpl #(
    .CQE_ITEM_W (CQE_ITEM_W)
  ) u_cpl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .u_live         (u_live),
    .u_kind         (u_kind),
    .u_index        (u_index),
    .u_slot         (u_slot),
    .u_enabled      (u_enabled),
    .u_full         (u_full),
    .u_cq_applied   (u_cq_applied),
    .u_cq_tail      (u_cq_tail),
    .u_phase        (u_phase),
    .u_sq_head      (u_sq_head),
    .u_cq_page      (u_cq_page),
    .u_vector       (u_vector),
    .u_ien          (u_ien),
    .u_cmd_write    (u_cmd_write),
    .cplq_payload   (cplq_payload),
    .cplq_stale     (cplq_stale),
    .entry_write    (entry_write),
    .cplq_commit    (cplq_commit),
    .cplq_rewind    (cplq_rewind),
    .kill_replay    (kill_replay),
    .err_valid      (cpl_err_valid),
    .err_code       (cpl_err_code),
    .replay_pending (replay_pending),
    .cpl_hold       (cpl_hold),
    .replay_index   (replay_index),
    .replay_slot    (replay_slot),
    .replay_take    (grant[SL_OP_REPLAY]),
    .cqe_push       (cqe_push),
    .cqe_item       (cqe_item),
    .msix_push      (msix_push),
    .msix_item      (msix_item)
  );

  // ==========================================================================
  // Output queues
  // ==========================================================================

  logic       claim_entry;
  logic [1:0] claim_fetch;

  assign claim_entry = grant[SL_OP_CMD] | grant[SL_OP_CPL] | grant[SL_OP_REPLAY];
  assign claim_fetch = grant[SL_OP_PICK] ? 2'd2 : {1'b0, grant[SL_OP_CMD]};

  qce_slice_outq #(
    .FETCH_ITEM_W (FETCH_ITEM_W),
    .CQE_ITEM_W   (CQE_ITEM_W)
  ) u_outq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fetch_push     (fetch_push),
    .fetch_item     (fetch_item),
    .hold_push      (hold_valid),
    .hold_item      (hold_data),
    .cqe_push       (cqe_push),
    .cqe_item       (cqe_item),
    .msix_push      (msix_push),
    .msix_item      (msix_item),
    .marker_load    (marker_load),
    .marker_payload (marker_payload),
    .claim_cqe      (claim_entry),
    .claim_msix     (claim_entry),
    .claim_fetch    (claim_fetch),
    .use_fetch      (fetch_use),
    .return_cqe     (return_cqe),
    .return_msix    (return_msix),
    .return_fetch   (return_fetch),
    .cqe_room       (cqe_room),
    .msix_room      (msix_room),
    .fetch_room1    (fetch_room1),
    .fetch_room2    (fetch_room2),
    .fetch_room3    (fetch_room3),
    .fetch_room4    (fetch_room4),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .cqe_valid      (cqe_valid),
    .cqe_ready      (cqe_ready),
    .cqe_data       (cqe_data),
    .msix_valid     (msix_valid),
    .msix_ready     (msix_ready),
    .msix_data      (msix_data)
  );

  // ==========================================================================
  // Drop report
  // ==========================================================================

  qce_slice_err u_err (
    .clk              (clk),
    .rst_n            (rst_n),
    .update_valid     (update_err_valid),
    .update_code      (update_err_code),
    .completion_valid (cpl_err_valid),
    .completion_code  (cpl_err_code),
    .index            (u_index),
    .err_valid        (err_valid),
    .err_data         (err_data)
  );

endmodule
