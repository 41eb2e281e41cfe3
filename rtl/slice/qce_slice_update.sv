// ============================================================================
// qce_slice_update.sv -- read-modify-write pipeline with forwarding
// ============================================================================

module qce_slice_update
  import qce_pkg::*;
#(
  parameter int FETCH_ITEM_W = 69
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Reset walk
  input  logic                    walk_active,
  input  logic [IDX_W-1:0]        walk_index,

  // Grant and source heads
  input  logic [SL_OPS-1:0]       grant,
  input  logic [SL_CMD_W-1:0]     cmd_head,
  input  logic [SL_DBQ_W-1:0]     cq_head,
  input  logic [SL_DBQ_W-1:0]     sq_head,
  input  logic [SL_FD_W-1:0]      fd_head,
  input  logic [IDX_W-1:0]        replay_index,
  input  logic [2:0]              replay_slot,
  input  logic [IDX_W-1:0]        cpl_index,
  input  logic [2:0]              cpl_slot,
  input  logic [IDX_W-1:0]        pick_index,

  // Context memory
  output logic                    ctx_enable,
  output logic                    ctx_write,
  output logic [IDX_W-1:0]        ctx_index,
  output logic [CTX_W-1:0]        ctx_write_data,
  input  logic [CTX_W-1:0]        ctx_read_data,

  // Pointer memory
  output logic                    ptr_read_enable,
  output logic [IDX_W-1:0]        ptr_read_index,
  output logic                    ptr_write_enable,
  output logic [IDX_W-1:0]        ptr_write_index,
  output logic [PWORD_W-1:0]      ptr_write_data,
  input  logic [PWORD_W-1:0]      ptr_read_data,

  // Squash of younger completions
  input  logic                    kill_cpl,
  input  logic                    kill_replay,

  // Fetch room for doorbells in the update stage
  input  logic                    fetch_room1,
  input  logic                    fetch_room2,

  // Update stage view for the completion path
  output logic                    u_live,
  output logic [2:0]              u_kind,
  output logic [IDX_W-1:0]        u_index,
  output logic [2:0]              u_slot,
  output logic                    u_enabled,
  output logic                    u_full,
  output logic                    u_cq_applied,
  output logic [PTR_W-1:0]        u_cq_tail,
  output logic                    u_phase,
  output logic [PTR_W-1:0]        u_sq_head,
  output logic [PAGE_W-1:0]       u_cq_page,
  output logic [VEC_W-1:0]        u_vector,
  output logic                    u_ien,
  output logic                    u_cmd_write,
  input  logic                    entry_write,

  // Fetch requests and pending map
  output logic                    fetch_push,
  output logic [FETCH_ITEM_W-1:0] fetch_item,
  output logic                    hold_load,
  output logic [PTR_W-1:0]        hold_count,
  output logic [PAGE_W-1:0]       hold_page,
  output logic                    pending_mark,
  output logic                    pending_unmark,
  output logic [1:0]              fetch_use,

  // Read command marker payload
  output logic                    marker_load,
  output logic [191:0]            marker_payload,

  // Credit returns, one cycle after the update stage
  output logic                    return_cqe,
  output logic                    return_msix,
  output logic [1:0]              return_fetch,

  // Drops
  output logic                    err_valid,
  output logic [2:0]              err_code
);

  localparam logic [2:0] OP_CMD    = 3'(SL_OP_CMD);
  localparam logic [2:0] OP_CQDB   = 3'(SL_OP_CQDB);
  localparam logic [2:0] OP_SQDB   = 3'(SL_OP_SQDB);
  localparam logic [2:0] OP_FD     = 3'(SL_OP_FD);
  localparam logic [2:0] OP_REPLAY = 3'(SL_OP_REPLAY);
  localparam logic [2:0] OP_CPL    = 3'(SL_OP_CPL);
  localparam logic [2:0] OP_PICK   = 3'(SL_OP_PICK);

  localparam int PAYLOAD_W = 25;

  // ==========================================================================
  // Arbitration and memory addresses
  // ==========================================================================

  logic                 a_valid;
  logic [2:0]           a_kind;
  logic [IDX_W-1:0]     a_index;
  logic [PAYLOAD_W-1:0] a_payload;
  logic                 a_ctx_write;

  always_comb begin
    a_kind    = '0;
    a_index   = '0;
    a_payload = '0;
    for (int i = 0; i < SL_OPS; i++) begin
      if (grant[i]) begin
        a_kind = a_kind | 3'(i);
      end
    end
    if (grant[SL_OP_CMD]) begin
      a_index   = a_index | cmd_head[SL_CMD_IDX_LSB +: IDX_W];
      a_payload = a_payload | PAYLOAD_W'(cmd_head[SL_CMD_READ_BIT]);
    end
    if (grant[SL_OP_CQDB]) begin
      a_index   = a_index | cq_head[IDX_W-1:0];
      a_payload = a_payload | cq_head[SL_DBQ_W-1:IDX_W];
    end
    if (grant[SL_OP_SQDB]) begin
      a_index   = a_index | sq_head[IDX_W-1:0];
      a_payload = a_payload | sq_head[SL_DBQ_W-1:IDX_W];
    end
    if (grant[SL_OP_FD]) begin
      a_index   = a_index | fd_head[SL_FD_IDX_LSB +: IDX_W];
      a_payload = a_payload | PAYLOAD_W'(fd_head[SL_FD_COUNT_LSB +: PTR_W]);
    end
    if (grant[SL_OP_REPLAY]) begin
      a_index   = a_index | replay_index;
      a_payload = a_payload | PAYLOAD_W'(replay_slot);
    end
    if (grant[SL_OP_CPL]) begin
      a_index   = a_index | cpl_index;
      a_payload = a_payload | PAYLOAD_W'(cpl_slot);
    end
    if (grant[SL_OP_PICK]) begin
      a_index = a_index | pick_index;
    end
  end

  assign a_valid     = (grant != '0);
  assign a_ctx_write = grant[SL_OP_CMD] & ~cmd_head[SL_CMD_READ_BIT];

  // A context write stores its word here, so every later operation reads
  // the new context without forwarding.
  assign ctx_enable      = a_valid | walk_active;
  assign ctx_write       = a_ctx_write | walk_active;
  assign ctx_index       = walk_active ? walk_index : a_index;
  assign ctx_write_data  = walk_active ? '0 : cmd_head[SL_CMD_CTX_LSB +: CTX_W];
  assign ptr_read_enable = a_valid;
  assign ptr_read_index  = a_index;

  // ==========================================================================
  // Memory read
  // ==========================================================================

  logic                 r_valid;
  logic                 r_squashed;
  logic [2:0]           r_kind;
  logic [IDX_W-1:0]     r_index;
  logic [PAYLOAD_W-1:0] r_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= a_valid;
    end
  end

  // The arbiter's grant reaches this enable as it reaches both memories' gates
  logic r_clk;

  qce_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_squashed <= (grant[SL_OP_CPL] & kill_cpl) | (grant[SL_OP_REPLAY] & kill_replay);
    r_kind     <= a_kind;
    r_index    <= a_index;
    r_payload  <= a_payload;
  end

  // Doorbell value checks need only the context, which is never forwarded
  logic [PTR_W-1:0] r_size_m1;
  logic [PTR_W-1:0] r_new;
  logic [PTR_W-1:0] r_old;
  logic             r_has_old;
  logic             r_new_ok;
  logic             r_old_ok;
  logic             r_enabled;

  assign r_enabled = ctx_read_data[CTX_EN_BIT];
  assign r_size_m1 = (r_kind == OP_CQDB) ? ctx_read_data[CTX_CQ_SIZE_LSB +: PTR_W]
                                         : ctx_read_data[CTX_SQ_SIZE_LSB +: PTR_W];
  assign r_new     = r_payload[11:0];
  assign r_old     = r_payload[23:12];
  assign r_has_old = r_payload[24];
  assign r_new_ok  = (r_new <= r_size_m1);
  assign r_old_ok  = r_has_old & (r_old <= r_size_m1);

  // ==========================================================================
  // Update
  // ==========================================================================

  logic                 u_valid;
  logic                 u_squashed;
  logic [PTR_W-1:0]     u_payload;
  logic [CTX_W-1:0]     u_ctx;
  logic [PWORD_W-1:0]   u_ptr_ram;
  logic                 u_near;
  logic                 u_far;
  logic [PTR_W-1:0]     u_value;
  logic                 u_applied;
  logic                 u_size_err;

  logic                 w1_wrote;
  logic [IDX_W-1:0]     w1_index;
  logic [PWORD_W-1:0]   w1_word;
  logic [PWORD_W-1:0]   w2_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= r_valid;
    end
  end

  logic u_clk;

  qce_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (u_clk)
  );

  // Forwarding: an operation one or two ahead on the same queue pair wrote
  // after, or at the same edge as, this read.
  always_ff @(posedge u_clk) begin
    u_squashed <= r_squashed | (r_kind == OP_CPL && kill_cpl) | (r_kind == OP_REPLAY && kill_replay);
    u_kind     <= r_kind;
    u_index    <= r_index;
    u_payload  <= r_payload[PTR_W-1:0];
    u_ctx      <= ctx_read_data;
    u_ptr_ram  <= ptr_read_data;
    u_near     <= u_live & (r_index == u_index);
    u_far      <= w1_wrote & (r_index == w1_index);
    u_value    <= r_new_ok ? r_new : r_old;
    u_applied  <= r_enabled & (r_new_ok | r_old_ok);
    u_size_err <= ~r_new_ok | (r_has_old & ~r_old_ok);
  end

  assign u_live = u_valid & ~u_squashed;

  // Current pointer word
  logic [PWORD_W-1:0] word;
  logic [PTR_W-1:0]   sq_tail;
  logic [PTR_W-1:0]   sq_fetch;
  logic [PTR_W-1:0]   sq_head_ptr;
  logic [PTR_W-1:0]   cq_head_ptr;
  logic [PTR_W-1:0]   cq_tail;
  logic               phase;

  assign word        = (u_near & w1_wrote) ? w1_word : (u_far ? w2_word : u_ptr_ram);
  assign sq_tail     = word[PW_SQ_TAIL_LSB +: PTR_W];
  assign sq_fetch    = word[PW_SQ_FETCH_LSB +: PTR_W];
  assign sq_head_ptr = word[PW_SQ_HEAD_LSB +: PTR_W];
  assign cq_head_ptr = word[PW_CQ_HEAD_LSB +: PTR_W];
  assign cq_tail     = word[PW_CQ_TAIL_LSB +: PTR_W];
  assign phase       = word[PW_PHASE_BIT];

  // Context fields
  logic [PAGE_W-1:0] sq_page;
  logic [PTR_W-1:0]  sq_size_m1;
  logic [PTR_W-1:0]  cq_size_m1;

  assign sq_page    = u_ctx[CTX_SQ_PAGE_LSB +: PAGE_W];
  assign sq_size_m1 = u_ctx[CTX_SQ_SIZE_LSB +: PTR_W];
  assign cq_size_m1 = u_ctx[CTX_CQ_SIZE_LSB +: PTR_W];
  assign u_enabled  = u_ctx[CTX_EN_BIT];
  assign u_cq_page  = u_ctx[CTX_CQ_PAGE_LSB +: PAGE_W];
  assign u_vector   = u_ctx[CTX_VEC_LSB +: VEC_W];
  assign u_ien      = u_ctx[CTX_IEN_BIT];
  assign u_slot     = u_payload[2:0];
  assign u_cq_tail  = cq_tail;
  assign u_phase    = phase;
  assign u_sq_head  = sq_head_ptr;

  logic is_cmd;
  logic is_cqdb;
  logic is_sqdb;
  logic is_fd;
  logic is_pick;
  logic is_entry_op;
  logic cmd_read;

  assign is_cmd      = u_live & (u_kind == OP_CMD);
  assign is_cqdb     = u_live & (u_kind == OP_CQDB);
  assign is_sqdb     = u_live & (u_kind == OP_SQDB);
  assign is_fd       = u_live & (u_kind == OP_FD);
  assign is_pick     = u_live & (u_kind == OP_PICK);
  assign is_entry_op = u_valid & ((u_kind == OP_CMD) | (u_kind == OP_CPL) | (u_kind == OP_REPLAY));
  assign cmd_read    = u_payload[0];
  assign u_cmd_write = is_cmd & ~cmd_read;

  // Fetch range: from the fetch pointer up to the entry before the target
  logic [PTR_W-1:0] target;
  logic             sq_active;
  logic             issue;
  logic             wraps;
  logic             split;
  logic             room;
  logic             fire;
  logic [PTR_W-1:0] first_count;

  assign target      = is_pick ? sq_tail : u_value;
  assign sq_active   = (is_sqdb & u_applied) | (is_pick & u_enabled);
  assign issue       = sq_active & (target != sq_fetch);
  assign wraps       = (target < sq_fetch);
  assign split       = wraps & (target != '0);
  assign room        = is_pick | (split ? fetch_room2 : fetch_room1);
  assign fire        = issue & room;
  assign first_count = wraps ? (sq_size_m1 - sq_fetch + 1'b1) : (target - sq_fetch);

  // Fetch-done: the count may not pass the fetch pointer. The sums are
  // formed side by side so that the check is one compare deep.
  logic [PTR_W:0]   sq_size;
  logic [PTR_W:0]   head_sum;
  logic [PTR_W:0]   fetch_limit;
  logic [PTR_W-1:0] fd_count;
  logic             fd_ok;
  logic [PTR_W-1:0] fd_head_next;

  assign sq_size      = {1'b0, sq_size_m1} + 1'b1;
  assign fd_count     = u_payload[PTR_W-1:0];
  assign head_sum     = {1'b0, sq_head_ptr} + {1'b0, fd_count};
  assign fetch_limit  = (sq_fetch < sq_head_ptr) ? ({1'b0, sq_fetch} + sq_size) : {1'b0, sq_fetch};
  assign fd_ok        = u_enabled & (fd_count != '0) & (head_sum <= fetch_limit);
  assign fd_head_next = (head_sum > {1'b0, sq_size_m1}) ? PTR_W'(head_sum - sq_size) : head_sum[PTR_W-1:0];

  // Completion: full when the head equals the wrapped next tail
  logic             cq_at_end;
  logic [PTR_W-1:0] cq_tail_next;

  assign cq_at_end    = (cq_tail == cq_size_m1);
  assign cq_tail_next = cq_at_end ? '0 : cq_tail + 1'b1;
  assign u_full       = (cq_head_ptr == cq_tail_next);
  assign u_cq_applied = is_cqdb & u_applied;

  // New pointer word
  logic               wrote;
  logic [PWORD_W-1:0] word_next;

  always_comb begin
    word_next = word;
    if (is_sqdb & u_applied) begin
      word_next[PW_SQ_TAIL_LSB +: PTR_W] = u_value;
    end
    if (fire) begin
      word_next[PW_SQ_FETCH_LSB +: PTR_W] = target;
    end
    if (is_fd & fd_ok) begin
      word_next[PW_SQ_HEAD_LSB +: PTR_W] = fd_head_next;
    end
    if (is_cqdb & u_applied) begin
      word_next[PW_CQ_HEAD_LSB +: PTR_W] = u_value;
    end
    if (entry_write) begin
      word_next[PW_CQ_TAIL_LSB +: PTR_W] = cq_tail_next;
      word_next[PW_PHASE_BIT]            = phase ^ cq_at_end;
    end
    if (is_cmd & ~cmd_read) begin
      word_next = PW_INIT;
    end
  end

  // Every live operation writes its word back, unchanged where nothing
  // applies, so that no check sits on the write enable.
  assign wrote = u_live;

  assign ptr_write_enable = wrote | walk_active;
  assign ptr_write_index  = walk_active ? walk_index : u_index;
  assign ptr_write_data   = walk_active ? PW_INIT : word_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_wrote <= 1'b0;
    end else begin
      w1_wrote <= wrote;
    end
  end

  // Forwarding registers
  logic w1_clk;
  logic w2_clk;

  qce_clock_gate u_w1_gate (
    .clk         (clk),
    .enable      (wrote),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  qce_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (w1_wrote),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_index <= u_index;
    w1_word  <= word_next;
  end

  always_ff @(posedge w2_clk) begin
    w2_word <= w1_word;
  end

  // Fetch item: {marker, count, first, index, page}
  assign fetch_push     = fire | is_cmd;
  assign fetch_item     = is_cmd ? {1'b1, 24'b0, u_index, 36'b0}
                                 : {1'b0, first_count, sq_fetch, u_index, sq_page};
  assign hold_load      = fire & split;
  assign hold_count     = target;
  assign hold_page      = sq_page;
  assign pending_mark   = issue & ~room;
  assign pending_unmark = (is_sqdb & fire) | (is_cmd & ~cmd_read);
  assign fetch_use      = (is_sqdb & fire) ? (split ? 2'd2 : 2'd1) : 2'd0;

  // Read marker payload
  assign marker_load    = is_cmd;
  assign marker_payload = cmd_read ? {word, u_ctx} : '0;

  // Credit returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_cqe   <= 1'b0;
      return_msix  <= 1'b0;
      return_fetch <= '0;
    end else begin
      return_cqe   <= is_entry_op & ~is_cmd & ~entry_write;
      return_msix  <= is_entry_op & ~is_cmd & ~(entry_write & u_ien);
      return_fetch <= is_pick ? (fire ? (split ? 2'd0 : 2'd1) : 2'd2) : 2'd0;
    end
  end

  // Drops
  always_comb begin
    err_valid = 1'b0;
    err_code  = '0;
    if (is_sqdb | is_cqdb) begin
      if (~u_enabled) begin
        err_valid = 1'b1;
        err_code  = 3'(ERR_DB_DISABLED);
      end else if (u_size_err) begin
        err_valid = 1'b1;
        err_code  = 3'(ERR_DB_SIZE);
      end
    end
    if (is_fd & ~fd_ok) begin
      err_valid = 1'b1;
      err_code  = u_enabled ? 3'(ERR_FD_COUNT) : 3'(ERR_FD_DISABLED);
    end
  end

endmodule
