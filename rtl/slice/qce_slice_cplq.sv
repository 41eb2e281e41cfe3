// ============================================================================
// qce_slice_cplq.sv -- completion input queue with rewind
// ============================================================================

module qce_slice_cplq
  import qce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        accept,

  // Slice input
  input  logic                        cpl_valid,
  input  logic [SL_CPL_W-1:0]         cpl_data,
  output logic                        cpl_credit,

  // Arbitration side
  output logic                        pending,
  output logic [IDX_W-1:0]            head_index,
  output logic [2:0]                  head_slot,
  input  logic                        take,

  // Update side
  input  logic [2:0]                  read_slot,
  output logic [SL_CPL_PAYLOAD_W-1:0] read_payload,
  input  logic                        commit,
  input  logic                        rewind,
  output logic                        read_stale,

  // Context writes, as taken in and as applied
  input  logic                        write_arrive,
  input  logic                        write_apply,
  input  logic [IDX_W-1:0]            write_index
);

  localparam int DEPTH = SL_CPLQ_DEPTH;
  localparam int SLOT_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][SL_CPL_SEEN_LSB-1:0] storage;
  logic [SLOT_W-1:0]                     write_ptr;
  logic [SLOT_W-1:0]                     commit_ptr;
  logic [SLOT_W-1:0]                     read_ptr;
  logic [CNT_W-1:0]                      held;
  logic [CNT_W-1:0]                      unread;
  logic                                  push;

  function automatic logic [SLOT_W-1:0] next_ptr(input logic [SLOT_W-1:0] ptr);
    return (ptr == SLOT_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign push = accept & cpl_valid;

  // Storage, one clock gate per entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = push & (write_ptr == SLOT_W'(slot));

    qce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[slot] <= cpl_data[SL_CPL_SEEN_LSB-1:0];
    end
  end

  // Pointers. An entry is read at grant and freed only once the update
  // stage has taken it, so a rewind can restart from the oldest entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      commit_ptr <= '0;
      read_ptr   <= '0;
      held       <= '0;
      unread     <= '0;
    end else begin
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (commit) begin
        commit_ptr <= next_ptr(commit_ptr);
      end
      held <= held + CNT_W'(push) - CNT_W'(commit);
      if (rewind) begin
        read_ptr <= commit_ptr;
        unread   <= held + CNT_W'(push);
      end else begin
        if (take) begin
          read_ptr <= next_ptr(read_ptr);
        end
        unread <= unread + CNT_W'(push) - CNT_W'(take);
      end
    end
  end

  // Context writes passed
  //
  // A completion accepted before two context writes to its queue pair must
  // not meet the second one's context. Each entry counts, up to two, the
  // writes to its queue pair that it has waited through: the count from the
  // spine, and each write applied here that found the entry in the queue
  // when it arrived. An entry with a count of two is dropped.
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_next;
  logic [DEPTH-1:0] pushed;
  logic [DEPTH-1:0] covered;
  logic [1:0]       seen [DEPTH];

  always_comb begin
    pushed        = '0;
    occupied_next = occupied;
    if (commit) begin
      occupied_next[commit_ptr] = 1'b0;
    end
    if (push) begin
      pushed[write_ptr]        = 1'b1;
      occupied_next[write_ptr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      covered  <= '0;
    end else begin
      occupied <= occupied_next;
      if (write_arrive) begin
        covered <= occupied_next;
      end else if (write_apply) begin
        covered <= '0;
      end else begin
        covered <= covered & ~pushed;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (pushed[slot]) begin
        seen[slot] <= cpl_data[SL_CPL_SEEN_LSB +: 2];
      end else if (write_apply && covered[slot] && occupied[slot] && !seen[slot][1] &&
                   (storage[slot][SL_CPL_IDX_LSB +: IDX_W] == write_index)) begin
        seen[slot] <= seen[slot] + 1'b1;
      end
    end
  end

  assign read_stale = seen[SLOT_W'(read_slot)][1];

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_credit <= 1'b0;
    end else begin
      cpl_credit <= commit;
    end
  end

  assign pending      = (unread != '0);
  assign head_index   = storage[read_ptr][SL_CPL_IDX_LSB +: IDX_W];
  assign head_slot    = 3'(read_ptr);
  assign read_payload = storage[SLOT_W'(read_slot)][SL_CPL_SEEN_LSB-1:IDX_W];

  // Checks, quiet until reset has held for two edges
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || !(push && held == CNT_W'(DEPTH) && !commit));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || !(commit && rewind));

  // One write at a time between its arrival and its update
  logic write_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_open <= 1'b0;
    end else if (write_arrive) begin
      write_open <= 1'b1;
    end else if (write_apply) begin
      write_open <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || !(write_arrive && (write_open || write_apply)));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || !(write_apply && !write_open));

endmodule
