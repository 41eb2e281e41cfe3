// ============================================================================
// qce_slice_cpl.sv -- completion park, replay and entry build
// ============================================================================

module qce_slice_cpl
  import qce_pkg::*;
#(
  parameter int CQE_ITEM_W = 166
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Update stage view
  input  logic                        u_live,
  input  logic [2:0]                  u_kind,
  input  logic [IDX_W-1:0]            u_index,
  input  logic [2:0]                  u_slot,
  input  logic                        u_enabled,
  input  logic                        u_full,
  input  logic                        u_cq_applied,
  input  logic [PTR_W-1:0]            u_cq_tail,
  input  logic                        u_phase,
  input  logic [PTR_W-1:0]            u_sq_head,
  input  logic [PAGE_W-1:0]           u_cq_page,
  input  logic [VEC_W-1:0]            u_vector,
  input  logic                        u_ien,
  input  logic                        u_cmd_write,
  input  logic [SL_CPL_PAYLOAD_W-1:0] cplq_payload,
  input  logic                        cplq_stale,

  // Decisions
  output logic                        entry_write,
  output logic                        cplq_commit,
  output logic                        cplq_rewind,
  output logic                        kill_replay,
  output logic                        err_valid,
  output logic [2:0]                  err_code,

  // Replay source for the arbiter
  output logic                        replay_pending,
  output logic                        cpl_hold,
  output logic [IDX_W-1:0]            replay_index,
  output logic [2:0]                  replay_slot,
  input  logic                        replay_take,

  // Entry stage outputs
  output logic                        cqe_push,
  output logic [CQE_ITEM_W-1:0]       cqe_item,
  output logic                        msix_push,
  output logic [SL_MSIX_W-1:0]        msix_item
);

  localparam logic [2:0] OP_CMD    = 3'(SL_OP_CMD);
  localparam logic [2:0] OP_REPLAY = 3'(SL_OP_REPLAY);
  localparam logic [2:0] OP_CPL    = 3'(SL_OP_CPL);

  localparam int DEPTH = SL_PARK_DEPTH;
  localparam int SLOT_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH + 1);

  // ==========================================================================
  // Park state
  // ==========================================================================

  // The park holds completions of one CQ at a time (the owner). A
  // completion to a second full CQ rewinds the input queue instead, which
  // holds the completion input until a parked completion leaves or the held
  // completion's own CQ head doorbell or context command passes the update.
  logic [DEPTH-1:0][SL_CPL_PAYLOAD_W-1:0] park;
  logic [SLOT_W-1:0]                      park_wptr;
  logic [SLOT_W-1:0]                      park_rptr;
  logic [SLOT_W-1:0]                      replay_ptr;
  logic [CNT_W-1:0]                       parked;
  logic [CNT_W-1:0]                       unreplayed;
  logic                                   owner_valid;
  logic [IDX_W-1:0]                       owner_index;
  logic [IDX_W-1:0]                       held_index;
  logic                                   released;
  logic                                   discard;
  logic                                   park_full;

  function automatic logic [SLOT_W-1:0] next_ptr(input logic [SLOT_W-1:0] ptr);
    return (ptr == SLOT_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign owner_valid = (parked != '0);
  assign park_full   = (parked == CNT_W'(DEPTH));

  // ==========================================================================
  // Decisions in the update stage
  // ==========================================================================

  logic is_cpl;
  logic is_replay;
  logic owner_hit;
  logic park_push;
  logic park_pop;
  logic replay_block;
  logic cpl_write;
  logic replay_write;
  logic release_replay;
  logic release_hold;

  assign is_cpl    = u_live & (u_kind == OP_CPL);
  assign is_replay = u_live & (u_kind == OP_REPLAY);
  assign owner_hit = owner_valid & (u_index == owner_index);

  always_comb begin
    park_push    = 1'b0;
    cplq_rewind  = 1'b0;
    cpl_write    = 1'b0;
    err_valid    = 1'b0;
    err_code     = '0;
    if (is_cpl) begin
      if (cplq_stale) begin
        err_valid = 1'b1;
        err_code  = 3'(ERR_CPL_DISABLED);
      end else if (owner_hit) begin
        park_push   = ~park_full & ~discard;
        cplq_rewind = park_full | discard;
      end else if (~u_enabled) begin
        err_valid = 1'b1;
        err_code  = 3'(ERR_CPL_DISABLED);
      end else if (u_full) begin
        park_push   = ~owner_valid;
        cplq_rewind = owner_valid;
      end else begin
        cpl_write = 1'b1;
      end
    end
    if (is_replay & (~u_enabled | discard)) begin
      err_valid = 1'b1;
      err_code  = 3'(ERR_REPLAY_DROP);
    end
  end

  assign replay_block   = is_replay & ~discard & u_enabled & u_full;
  assign replay_write   = is_replay & ~discard & u_enabled & ~u_full;
  assign park_pop       = is_replay & ~replay_block;
  assign entry_write    = cpl_write | replay_write;
  assign cplq_commit    = is_cpl & ~cplq_rewind;
  assign kill_replay    = replay_block;
  assign release_replay = owner_hit & (u_cq_applied | (u_live & (u_kind == OP_CMD)));

  // A hold ends when a parked completion leaves, and also when the held
  // completion's own host frees room, since the park's owner may never do so
  assign release_hold = park_pop | ((u_index == held_index) & (u_cq_applied | (u_live & (u_kind == OP_CMD))));

  // ==========================================================================
  // Park FIFO and replay pointer
  // ==========================================================================

  // Park entries, one clock gate each. The enable comes from the full check
  // of the update stage, the deepest of the slice's gate enables.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_park
    logic load;
    logic park_clk;

    assign load = park_push & (park_wptr == SLOT_W'(slot));

    qce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
      park[slot] <= cplq_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_wptr   <= '0;
      park_rptr   <= '0;
      replay_ptr  <= '0;
      parked      <= '0;
      unreplayed  <= '0;
      owner_index <= '0;
      held_index  <= '0;
      released    <= 1'b0;
      discard     <= 1'b0;
      cpl_hold    <= 1'b0;
    end else begin
      if (park_push) begin
        park_wptr <= next_ptr(park_wptr);
      end
      if (park_push & ~owner_valid) begin
        owner_index <= u_index;
      end
      if (park_pop) begin
        park_rptr <= next_ptr(park_rptr);
      end
      parked <= parked + CNT_W'(park_push) - CNT_W'(park_pop);

      // A replay that finds the CQ still full restarts from the oldest
      // parked completion and waits for the next release.
      if (replay_block) begin
        replay_ptr <= park_rptr;
        unreplayed <= parked;
      end else begin
        if (replay_take) begin
          replay_ptr <= next_ptr(replay_ptr);
        end
        unreplayed <= unreplayed + CNT_W'(park_push) - CNT_W'(replay_take);
      end

      if (replay_block | (park_pop & (parked == CNT_W'(1)))) begin
        released <= 1'b0;
      end else if (release_replay) begin
        released <= 1'b1;
      end

      // A context write to the owner drops its parked completions, so that
      // none reaches a queue created in place of the old one. Completions
      // to that index wait in the input queue until the park is empty.
      if (park_pop & (parked == CNT_W'(1))) begin
        discard <= 1'b0;
      end else if (owner_hit & u_cmd_write) begin
        discard <= 1'b1;
      end

      if (cplq_rewind) begin
        held_index <= u_index;
      end
      if (cplq_rewind) begin
        cpl_hold <= 1'b1;
      end else if (release_hold) begin
        cpl_hold <= 1'b0;
      end
    end
  end

  assign replay_pending = released & (unreplayed != '0);
  assign replay_index   = owner_index;
  assign replay_slot    = 3'(replay_ptr);

  // ==========================================================================
  // Entry build
  // ==========================================================================

  logic                        e_entry;
  logic                        e_marker;
  logic                        e_msix;
  logic [IDX_W-1:0]            e_index;
  logic [PTR_W-1:0]            e_cq_tail;
  logic                        e_phase;
  logic [PTR_W-1:0]            e_sq_head;
  logic [PAGE_W-1:0]           e_cq_page;
  logic [VEC_W-1:0]            e_vector;
  logic                        e_ien;
  logic [SL_CPL_PAYLOAD_W-1:0] e_payload;
  logic                        u_marker;

  assign u_marker = u_live & (u_kind == OP_CMD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_entry  <= 1'b0;
      e_marker <= 1'b0;
      e_msix   <= 1'b0;
    end else begin
      e_entry  <= entry_write;
      e_marker <= u_marker;
      e_msix   <= (entry_write & u_ien) | u_marker;
    end
  end

  logic entry_load;
  logic entry_clk;

  assign entry_load = entry_write | u_marker;

  qce_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    e_index   <= u_index;
    e_cq_tail <= u_cq_tail;
    e_phase   <= u_phase;
    e_sq_head <= u_sq_head;
    e_cq_page <= u_cq_page;
    e_vector  <= u_vector;
    e_ien     <= u_ien & ~u_marker;
    e_payload <= (u_kind == OP_REPLAY) ? park[SLOT_W'(u_slot)] : cplq_payload;
  end

  // Host address: CQ base page plus 16 bytes per entry
  logic [ADDR_W-1:0] e_address;
  logic [15:0]       e_cid;
  logic [14:0]       e_status;
  logic [31:0]       e_result0;
  logic [31:0]       e_result1;

  assign e_address = {e_cq_page + PAGE_W'(e_cq_tail[11:8]), e_cq_tail[7:0], 4'b0};
  assign e_cid     = e_payload[SL_CPL_CID_LSB - IDX_W +: 16];
  assign e_status  = e_payload[SL_CPL_STATUS_LSB - IDX_W +: 15];
  assign e_result0 = e_payload[SL_CPL_RES0_LSB - IDX_W +: 32];
  assign e_result1 = e_payload[SL_CPL_RES1_LSB - IDX_W +: 32];

  assign cqe_push  = e_entry | e_marker;
  assign cqe_item  = e_marker ? {1'b1, 1'b0, e_index, 156'b0}
                              : {1'b0, e_ien, e_index, e_address, e_status, e_phase, e_cid,
                                 e_sq_head, e_result1, e_result0};
  assign msix_push = e_msix;
  assign msix_item = e_marker ? {1'b1, 11'b0, e_index} : {1'b0, e_vector, e_index};

  // Checks, quiet until reset has held for two edges
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || !(park_push && park_full));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || !(is_replay && !owner_hit));

endmodule
