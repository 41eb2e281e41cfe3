// ============================================================================
// qce_slice_outq.sv -- output FIFOs, markers, credits and port registers
// ============================================================================

module qce_slice_outq
  import qce_pkg::*;
#(
  parameter int FETCH_ITEM_W = 69,
  parameter int CQE_ITEM_W   = 166
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Fetch requests: the hold register is older than the update stage
  input  logic                    fetch_push,
  input  logic [FETCH_ITEM_W-1:0] fetch_item,
  input  logic                    hold_push,
  input  logic [FETCH_ITEM_W-1:0] hold_item,

  // Entries and MSI-X requests from the entry stage
  input  logic                    cqe_push,
  input  logic [CQE_ITEM_W-1:0]   cqe_item,
  input  logic                    msix_push,
  input  logic [SL_MSIX_W-1:0]    msix_item,

  // Read command marker payload
  input  logic                    marker_load,
  input  logic [191:0]            marker_payload,

  // Credits: claims at grant, fetch use in the update stage, returns in the
  // entry stage
  input  logic                    claim_cqe,
  input  logic                    claim_msix,
  input  logic [1:0]              claim_fetch,
  input  logic [1:0]              use_fetch,
  input  logic                    return_cqe,
  input  logic                    return_msix,
  input  logic [1:0]              return_fetch,
  output logic                    cqe_room,
  output logic                    msix_room,
  output logic                    fetch_room1,
  output logic                    fetch_room2,
  output logic                    fetch_room3,
  output logic                    fetch_room4,

  // Slice outputs
  output logic                    fetch_valid,
  input  logic                    fetch_ready,
  output logic [SL_FETCH_W-1:0]   fetch_data,
  output logic                    cqe_valid,
  input  logic                    cqe_ready,
  output logic [SL_CQE_W-1:0]     cqe_data,
  output logic                    msix_valid,
  input  logic                    msix_ready,
  output logic [SL_MSIX_W-1:0]    msix_data
);

  localparam int FDEPTH  = SL_FETCH_FIFO_DEPTH;
  localparam int FPTR_W  = $clog2(FDEPTH);
  localparam int FCNT_W  = $clog2(FDEPTH + 1);
  localparam int CCNT_W  = $clog2(CPL_FIFO_DEPTH + 1);

  // ==========================================================================
  // Fetch request FIFO, two write ports
  // ==========================================================================

  logic [FDEPTH-1:0][FETCH_ITEM_W-1:0] fetch_store;
  logic [FPTR_W-1:0]                   fetch_wptr;
  logic [FPTR_W-1:0]                   fetch_wptr_second;
  logic [FPTR_W-1:0]                   fetch_rptr;
  logic [FCNT_W-1:0]                   fetch_count;
  logic                                fetch_pop;
  logic [FETCH_ITEM_W-1:0]             fetch_head;
  logic [35:0]                         fetch_page;
  logic [11:0]                         fetch_first;
  logic [35:0]                         fetch_page_sum;

  function automatic logic [FPTR_W-1:0] fetch_next(input logic [FPTR_W-1:0] ptr);
    return (ptr == FPTR_W'(FDEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign fetch_wptr_second = hold_push ? fetch_next(fetch_wptr) : fetch_wptr;

  // Entries, one clock gate each. An entry takes the update stage's request
  // when that port writes it, otherwise the hold register's.
  for (genvar entry = 0; entry < FDEPTH; entry++) begin : g_fetch_entry
    logic from_update;
    logic load;
    logic entry_clk;

    assign from_update = fetch_push & (fetch_wptr_second == FPTR_W'(entry));
    assign load        = from_update | (hold_push & (fetch_wptr == FPTR_W'(entry)));

    qce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fetch_store[entry] <= from_update ? fetch_item : hold_item;
    end
  end

  if (FDEPTH == (1 << FPTR_W)) begin : g_fetch_full_range
    assign fetch_head = fetch_store[fetch_rptr];
  end else begin : g_fetch_part_range
    assign fetch_head = (fetch_rptr < FPTR_W'(FDEPTH)) ? fetch_store[fetch_rptr] : fetch_store[0];
  end
  assign fetch_pop  = (fetch_count != '0) & (~fetch_valid | fetch_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_wptr  <= '0;
      fetch_rptr  <= '0;
      fetch_count <= '0;
    end else begin
      if (fetch_push) begin
        fetch_wptr <= fetch_next(fetch_wptr_second);
      end else if (hold_push) begin
        fetch_wptr <= fetch_next(fetch_wptr);
      end
      if (fetch_pop) begin
        fetch_rptr <= fetch_next(fetch_rptr);
      end
      fetch_count <= fetch_count + FCNT_W'(hold_push) + FCNT_W'(fetch_push) - FCNT_W'(fetch_pop);
    end
  end

  // Host address: SQ base page plus 64 bytes per entry
  assign fetch_page     = fetch_head[35:0];
  assign fetch_first    = fetch_head[55:44];
  assign fetch_page_sum = fetch_page + 36'(fetch_first[11:6]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (fetch_pop) begin
      fetch_valid <= 1'b1;
    end else if (fetch_ready) begin
      fetch_valid <= 1'b0;
    end
  end

  // Entries are 64 bytes, so the low address bits are constant
  logic [SL_FETCH_W-1:6] fetch_out;
  logic                  fetch_out_clk;

  // The consumer's ready arrives late from the port and reaches each output
  // register's gate through one OR and one AND.
  qce_clock_gate u_fetch_out_gate (
    .clk         (clk),
    .enable      (fetch_pop),
    .test_enable (scan_en),
    .gated_clk   (fetch_out_clk)
  );

  always_ff @(posedge fetch_out_clk) begin
    fetch_out[SL_FETCH_ADDR_LSB + 6 +: ADDR_W - 6] <= {fetch_page_sum, fetch_first[5:0]};
    fetch_out[SL_FETCH_IDX_LSB +: IDX_W]           <= fetch_head[43:36];
    fetch_out[SL_FETCH_FIRST_LSB +: PTR_W]         <= fetch_first;
    fetch_out[SL_FETCH_COUNT_LSB +: PTR_W]         <= fetch_head[67:56];
    fetch_out[SL_FETCH_MARKER_BIT]                 <= fetch_head[68];
  end

  assign fetch_data = {fetch_out, 6'b0};

  // ==========================================================================
  // Entry FIFO
  // ==========================================================================

  logic                  cqe_pop;
  logic                  cqe_empty;
  logic [CQE_ITEM_W-1:0] cqe_head;
  logic [191:0]          marker_store;
  logic [191:0]          cqe_payload;
  logic                  cqe_marker;

  qce_fifo #(
    .WIDTH (CQE_ITEM_W),
    .DEPTH (CPL_FIFO_DEPTH)
  ) u_cqe_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (cqe_push),
    .push_data (cqe_item),
    .pop       (cqe_pop),
    .head_data (cqe_head),
    .empty     (cqe_empty)
  );

  // One command is in flight at a time, so one payload register serves
  logic marker_clk;

  qce_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_load),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    marker_store <= marker_payload;
  end

  // Entry item: {marker, ien, index, address, status, phase, cid, SQ head,
  // dword 1, dword 0}
  assign cqe_marker  = cqe_head[165];
  assign cqe_payload = cqe_marker ? marker_store
                                  : {16'b0,
                                     cqe_head[155:108],
                                     cqe_head[107:93],
                                     cqe_head[92],
                                     cqe_head[91:76],
                                     16'b0,
                                     4'b0,
                                     cqe_head[75:64],
                                     cqe_head[63:0]};
  assign cqe_pop     = ~cqe_empty & (~cqe_valid | cqe_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cqe_valid <= 1'b0;
    end else if (cqe_pop) begin
      cqe_valid <= 1'b1;
    end else if (cqe_ready) begin
      cqe_valid <= 1'b0;
    end
  end

  logic cqe_out_clk;

  qce_clock_gate u_cqe_out_gate (
    .clk         (clk),
    .enable      (cqe_pop),
    .test_enable (scan_en),
    .gated_clk   (cqe_out_clk)
  );

  always_ff @(posedge cqe_out_clk) begin
    cqe_data[191:0]                      <= cqe_payload;
    cqe_data[SL_CQE_IDX_LSB +: IDX_W]    <= cqe_head[163:156];
    cqe_data[SL_CQE_IEN_BIT]             <= cqe_head[164];
    cqe_data[SL_CQE_MARKER_BIT]          <= cqe_marker;
  end

  // ==========================================================================
  // MSI-X FIFO
  // ==========================================================================

  logic                 msix_pop;
  logic                 msix_empty;
  logic [SL_MSIX_W-1:0] msix_head;

  qce_fifo #(
    .WIDTH (SL_MSIX_W),
    .DEPTH (CPL_FIFO_DEPTH)
  ) u_msix_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (msix_push),
    .push_data (msix_item),
    .pop       (msix_pop),
    .head_data (msix_head),
    .empty     (msix_empty)
  );

  assign msix_pop = ~msix_empty & (~msix_valid | msix_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msix_valid <= 1'b0;
    end else if (msix_pop) begin
      msix_valid <= 1'b1;
    end else if (msix_ready) begin
      msix_valid <= 1'b0;
    end
  end

  logic msix_out_clk;

  qce_clock_gate u_msix_out_gate (
    .clk         (clk),
    .enable      (msix_pop),
    .test_enable (scan_en),
    .gated_clk   (msix_out_clk)
  );

  always_ff @(posedge msix_out_clk) begin
    msix_data <= msix_head;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [CCNT_W-1:0] cqe_credit;
  logic [CCNT_W-1:0] cqe_credit_next;
  logic [CCNT_W-1:0] msix_credit;
  logic [CCNT_W-1:0] msix_credit_next;
  logic [FCNT_W-1:0] fetch_credit;
  logic [FCNT_W-1:0] fetch_credit_next;

  assign cqe_credit_next   = cqe_credit - CCNT_W'(claim_cqe) + CCNT_W'(cqe_pop) + CCNT_W'(return_cqe);
  assign msix_credit_next  = msix_credit - CCNT_W'(claim_msix) + CCNT_W'(msix_pop) + CCNT_W'(return_msix);
  assign fetch_credit_next = fetch_credit - FCNT_W'(claim_fetch) - FCNT_W'(use_fetch)
                           + FCNT_W'(fetch_pop) + FCNT_W'(return_fetch);

  // Room flags are registered from the next count to keep the counters off
  // the arbitration path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cqe_credit   <= CCNT_W'(CPL_FIFO_DEPTH);
      msix_credit  <= CCNT_W'(CPL_FIFO_DEPTH);
      fetch_credit <= FCNT_W'(FDEPTH);
      cqe_room     <= 1'b1;
      msix_room    <= 1'b1;
      fetch_room1  <= 1'b1;
      fetch_room2  <= 1'b1;
      fetch_room3  <= 1'b1;
      fetch_room4  <= 1'b1;
    end else begin
      cqe_credit   <= cqe_credit_next;
      msix_credit  <= msix_credit_next;
      fetch_credit <= fetch_credit_next;
      cqe_room     <= (cqe_credit_next != '0);
      msix_room    <= (msix_credit_next != '0);
      fetch_room1  <= (fetch_credit_next >= FCNT_W'(1));
      fetch_room2  <= (fetch_credit_next >= FCNT_W'(2));
      fetch_room3  <= (fetch_credit_next >= FCNT_W'(3));
      fetch_room4  <= (fetch_credit_next >= FCNT_W'(4));
    end
  end

  // Checks, quiet until reset has held for two edges
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || (fetch_count <= FCNT_W'(FDEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || (cqe_credit <= CCNT_W'(CPL_FIFO_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || (msix_credit <= CCNT_W'(CPL_FIFO_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || (fetch_credit <= FCNT_W'(FDEPTH)));

endmodule
