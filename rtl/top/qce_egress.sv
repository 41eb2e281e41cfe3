// ============================================================================
// qce_egress.sv -- bottom-edge output registers and marker removal
// ============================================================================

module qce_egress
  import qce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_open,

  // Return chains from station 0
  input  logic                     chain_fetch_valid,
  output logic                     chain_fetch_ready,
  input  logic [SL_FETCH_W-1:0]    chain_fetch_data,
  input  logic [SLICE_W-1:0]       chain_fetch_slice,
  input  logic                     chain_cqe_valid,
  output logic                     chain_cqe_ready,
  input  logic [SL_CQE_W-1:0]      chain_cqe_data,
  input  logic [SLICE_W-1:0]       chain_cqe_slice,
  input  logic                     chain_msix_valid,
  output logic                     chain_msix_ready,
  input  logic [SL_MSIX_W-1:0]     chain_msix_data,
  input  logic [SLICE_W-1:0]       chain_msix_slice,

  // Output ports
  output logic                     fetch_valid,
  input  logic                     fetch_ready,
  output logic [FETCH_W-1:0]       fetch_data,
  output logic                     cqe_valid,
  input  logic                     cqe_ready,
  output logic [CQE_W-1:0]         cqe_data,
  output logic                     msix_valid,
  input  logic                     msix_ready,
  output logic [MSIX_W-1:0]        msix_data,

  // Markers of the context command in progress
  output logic                     fetch_marker,
  output logic                     cqe_marker,
  output logic                     msix_marker,
  output logic                     marker_capture,
  output logic [CTX_W+PWORD_W-1:0] marker_payload
);

  localparam int FETCH_ITEM_W = 1 + PTR_W + PTR_W + QID_W + ADDR_W;
  localparam int CQE_ITEM_W   = 1 + SLICE_W + 1 + QID_W + ADDR_W + 128;
  localparam int MSIX_ITEM_W  = 6 + VEC_W;
  localparam int STAGE_W      = SLICE_W + SL_MSIX_W;
  localparam int HOLD_DEPTH   = 4;   // a power of two, so the pointers wrap
  localparam int HOLD_PTR_W   = $clog2(HOLD_DEPTH);
  localparam int HOLD_CNT_W   = $clog2(HOLD_DEPTH + 1);

  // Global queue number from a slice's local index: qid[7:5] is index[4:2]
  function automatic logic [QID_W-1:0] queue_number(input logic [IDX_W-1:0] index,
                                                    input logic [SLICE_W-1:0] slice);
    return {index, slice ^ index[4:2]};
  endfunction

  // ==========================================================================
  // Fetch requests
  // ==========================================================================

  logic                    fetch_head_marker;
  logic [QID_W-1:0]        fetch_qid;
  logic [FETCH_ITEM_W-1:0] fetch_item;
  logic                    fetch_held;
  logic [FETCH_ITEM_W-1:0] fetch_out;
  logic                    fetch_out_marker;

  assign fetch_head_marker = chain_fetch_data[SL_FETCH_MARKER_BIT];
  assign fetch_qid         = queue_number(chain_fetch_data[SL_FETCH_IDX_LSB +: IDX_W], chain_fetch_slice);
  assign fetch_item        = {fetch_head_marker,
                              chain_fetch_data[SL_FETCH_COUNT_LSB +: PTR_W],
                              chain_fetch_data[SL_FETCH_FIRST_LSB +: PTR_W],
                              fetch_qid,
                              chain_fetch_data[SL_FETCH_ADDR_LSB +: ADDR_W]};

  // Markers pass through the output registers unseen and are dropped at
  // the head, once every earlier request has been accepted. The chain's
  // ready thus comes from a register and never from the item's contents.
  qce_skid #(
    .WIDTH (FETCH_ITEM_W)
  ) u_fetch_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (chain_fetch_valid),
    .in_ready  (chain_fetch_ready),
    .in_data   (fetch_item),
    .out_valid (fetch_held),
    .out_ready (fetch_out_marker || (fetch_ready && port_open)),
    .out_data  (fetch_out)
  );

  assign fetch_out_marker = fetch_out[FETCH_ITEM_W-1];
  assign fetch_marker     = fetch_held && fetch_out_marker;

  assign fetch_valid = fetch_held && !fetch_out_marker && port_open;
  assign fetch_data  = {20'd0,
                        fetch_out[ADDR_W+QID_W+PTR_W +: PTR_W],
                        4'd0,
                        fetch_out[ADDR_W+QID_W +: PTR_W],
                        5'd0,
                        fetch_out[ADDR_W +: QID_W],
                        16'd0,
                        fetch_out[ADDR_W-1:0]};

  // ==========================================================================
  // Completion queue entries
  // ==========================================================================

  logic                    cqe_head_marker;
  logic [QID_W-1:0]        cqe_qid;
  logic [127:0]            cqe_entry;
  logic [CQE_ITEM_W-1:0]   cqe_item;
  logic                    cqe_held;
  logic [CQE_ITEM_W-1:0]   cqe_out;
  logic                    cqe_out_marker;
  logic                    cqe_out_ien;
  logic [SLICE_W-1:0]      cqe_out_slice;
  logic                    interrupt_entry;
  logic [SLICE_W-1:0]      interrupt_slice;

  assign cqe_head_marker = chain_cqe_data[SL_CQE_MARKER_BIT];
  assign cqe_qid         = queue_number(chain_cqe_data[SL_CQE_IDX_LSB +: IDX_W], chain_cqe_slice);

  // SQ identifier is the queue pair within the function
  always_comb begin
    cqe_entry         = chain_cqe_data[SL_CQE_ENTRY_LSB +: 128];
    cqe_entry[95:80]  = {11'd0, cqe_qid[4:0]};
  end

  assign cqe_item = {cqe_head_marker,
                     chain_cqe_slice,
                     chain_cqe_data[SL_CQE_IEN_BIT],
                     cqe_qid,
                     chain_cqe_data[SL_CQE_ADDR_LSB +: ADDR_W],
                     cqe_entry};

  // A marker's read-back word is taken as it enters the output registers
  assign marker_capture = chain_cqe_valid && chain_cqe_ready && cqe_head_marker;
  assign marker_payload = chain_cqe_data[CTX_W+PWORD_W-1:0];

  qce_skid #(
    .WIDTH (CQE_ITEM_W)
  ) u_cqe_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (chain_cqe_valid),
    .in_ready  (chain_cqe_ready),
    .in_data   (cqe_item),
    .out_valid (cqe_held),
    .out_ready (cqe_out_marker || (cqe_ready && port_open)),
    .out_data  (cqe_out)
  );

  assign cqe_out_marker = cqe_out[CQE_ITEM_W-1];
  assign cqe_marker     = cqe_held && cqe_out_marker;
  assign cqe_out_slice = cqe_out[CQE_ITEM_W-2 -: SLICE_W];
  assign cqe_out_ien   = cqe_out[CQE_ITEM_W-2-SLICE_W];
  assign cqe_valid     = cqe_held && !cqe_out_marker && port_open;
  assign cqe_data      = {53'd0,
                          cqe_out[128+ADDR_W +: QID_W],
                          16'd0,
                          cqe_out[128 +: ADDR_W],
                          cqe_out[127:0]};

  // Accepted entries that ask for an interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interrupt_entry <= 1'b0;
    end else begin
      interrupt_entry <= cqe_valid && cqe_ready && cqe_out_ien;
    end
  end

  always_ff @(posedge clk) begin
    interrupt_slice <= cqe_out_slice;
  end

  // ==========================================================================
  // MSI-X requests
  // ==========================================================================

  // Each slice's requests wait in a buffer of their own until the slice has
  // an accepted entry to spend, so that a request still waiting for its
  // entry never holds up the requests of the other slices behind it.

  logic                                 stage_valid;
  logic                                 stage_pop;
  logic [SLICE_W-1:0]                   stage_slice;
  logic [SL_MSIX_W-1:0]                 stage_data;
  logic                                 stage_marker;
  logic                                 stage_push;
  logic [MSIX_ITEM_W-1:0]               stage_item;
  logic                                 marker_wait;
  logic [SLICES-1:0]                    hold_push;
  logic [SLICES-1:0]                    hold_ready;
  logic [SLICES-1:0]                    hold_valid;
  logic [SLICES-1:0][MSIX_ITEM_W-1:0]   hold_item;
  logic [SLICES-1:0]                    eligible;
  logic [SLICES-1:0]                    after_last;
  logic [SLICES-1:0]                    masked;
  logic [SLICES-1:0]                    chosen;
  logic [SLICES-1:0]                    release_grant;
  logic [MSIX_ITEM_W-1:0]               release_item;
  logic                                 msix_in_ready;
  logic                                 msix_held;
  logic                                 msix_load;
  logic [MSIX_ITEM_W-1:0]               msix_out;
  logic [SLICES-1:0][MSIX_COUNT_W-1:0]  entry_count;
  logic [SLICES-1:0][MSIX_COUNT_W-1:0]  entry_count_next;
  logic [SLICES-1:0]                    entry_waiting;
  logic [SLICES-1:0]                    count_up;
  logic [SLICES-1:0]                    count_down;

  // Stage register ahead of the slice buffers
  qce_skid #(
    .WIDTH (STAGE_W)
  ) u_msix_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (chain_msix_valid),
    .in_ready  (chain_msix_ready),
    .in_data   ({chain_msix_slice, chain_msix_data}),
    .out_valid (stage_valid),
    .out_ready (stage_pop),
    .out_data  ({stage_slice, stage_data})
  );

  assign stage_marker = stage_data[SL_MSIX_MARKER_BIT];
  assign stage_item   = {stage_data[SL_MSIX_IDX_LSB + 2 +: 6], stage_data[SL_MSIX_VEC_LSB +: VEC_W]};
  assign stage_push   = stage_valid && !stage_marker && hold_ready[stage_slice];

  // A marker leaves once its slice's buffer and the output registers are
  // empty, which means that every earlier request of its slice has been
  // accepted. Releases pause meanwhile so that the output drains.
  assign marker_wait = stage_valid && stage_marker && !hold_valid[stage_slice];
  assign msix_marker = marker_wait && !msix_held;
  assign stage_pop   = stage_push || msix_marker;

  // Slice buffers
  for (genvar s = 0; s < SLICES; s++) begin : gen_hold
    logic [MSIX_ITEM_W-1:0]  store [HOLD_DEPTH];
    logic [HOLD_PTR_W-1:0]   write_ptr;
    logic [HOLD_PTR_W-1:0]   read_ptr;
    logic [HOLD_CNT_W-1:0]   count;
    logic [HOLD_CNT_W-1:0]   count_next;

    assign hold_push[s] = stage_push && (stage_slice == SLICE_W'(s));
    assign count_next   = count + HOLD_CNT_W'(hold_push[s]) - HOLD_CNT_W'(release_grant[s]);

    always_ff @(posedge clk) begin
      if (hold_push[s]) begin
        store[write_ptr] <= stage_item;
      end
    end

    // Occupancy flags are registered from the next count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr     <= '0;
        read_ptr      <= '0;
        count         <= '0;
        hold_valid[s] <= 1'b0;
        hold_ready[s] <= 1'b1;
      end else begin
        if (hold_push[s]) begin
          write_ptr <= write_ptr + 1'b1;
        end
        if (release_grant[s]) begin
          read_ptr <= read_ptr + 1'b1;
        end
        count         <= count_next;
        hold_valid[s] <= (count_next != '0);
        hold_ready[s] <= (count_next != HOLD_CNT_W'(HOLD_DEPTH));
      end
    end

    assign hold_item[s] = store[read_ptr];
  end

  // Release in round robin among slices with an accepted entry to spend
  assign eligible      = hold_valid & entry_waiting & {SLICES{msix_in_ready && !marker_wait}};
  assign masked        = eligible & after_last;
  assign chosen        = (masked != '0) ? masked : eligible;
  assign release_grant = chosen & (~chosen + 1'b1);
  assign msix_load     = (eligible != '0);

  always_comb begin
    release_item = '0;
    for (int s = 0; s < SLICES; s++) begin
      release_item = release_item | ({MSIX_ITEM_W{release_grant[s]}} & hold_item[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (msix_load) begin
      after_last <= ~((release_grant << 1) - 1'b1);
    end
  end

  qce_skid #(
    .WIDTH (MSIX_ITEM_W)
  ) u_msix_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (msix_load),
    .in_ready  (msix_in_ready),
    .in_data   (release_item),
    .out_valid (msix_held),
    .out_ready (msix_ready && port_open),
    .out_data  (msix_out)
  );

  assign msix_valid = msix_held && port_open;
  assign msix_data  = {10'd0, msix_out[VEC_W +: 6], 5'd0, msix_out[VEC_W-1:0]};

  // Entries accepted ahead of their MSI-X, per slice. The waiting flags are
  // kept in registers to keep the counters off the release path.
  always_comb begin
    count_up   = '0;
    count_up[interrupt_slice] = interrupt_entry;
    count_down = release_grant;
    for (int s = 0; s < SLICES; s++) begin
      entry_count_next[s] = entry_count[s];
      if (count_down[s] && !count_up[s]) begin
        entry_count_next[s] = entry_count[s] - 1'b1;
      end else if (count_up[s] && !count_down[s]) begin
        entry_count_next[s] = entry_count[s] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count   <= '0;
      entry_waiting <= '0;
    end else begin
      entry_count <= entry_count_next;
      for (int s = 0; s < SLICES; s++) begin
        entry_waiting[s] <= count_up[s] || (count_down[s] ? (entry_count[s] > MSIX_COUNT_W'(1)) : entry_waiting[s]);
      end
    end
  end

  // Checks, quiet until reset has held for two edges
  for (genvar s = 0; s < SLICES; s++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !$past(rst_n) || !$past(rst_n, 2) || !(count_up[s] && !count_down[s] && (entry_count[s] == '1)));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !$past(rst_n) || !$past(rst_n, 2) || !(count_down[s] && (entry_count[s] == '0)));
  end

endmodule
