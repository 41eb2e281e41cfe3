// ============================================================================
// qce_merge_buffer.sv -- doorbell merge buffer and launch
// ============================================================================

module qce_merge_buffer
  import qce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write_valid,
  output logic               write_ready,
  input  logic [QID_W-1:0]   write_qid,
  input  logic               write_is_cq,
  input  logic [PTR_W-1:0]   write_value,
  input  logic [SLICES-1:0]  sq_credit,
  input  logic [SLICES-1:0]  cq_credit,
  output logic [SLICES-1:0]  launch_valid,
  output logic [SL_DB_W-1:0] launch_data
);

  localparam int ENTRIES  = MERGE_ENTRIES;
  localparam int PAIRS    = ENTRIES * (ENTRIES - 1) / 2;
  localparam int TARGETS  = 2 * SLICES;
  localparam int CREDIT_W = $clog2(SL_DBQ_DEPTH + 1);

  // Bit of the age triangle for two entries, lower number first
  function automatic int pair_index(input int lower, input int upper);
    return lower * ENTRIES - (lower * (lower + 1)) / 2 + (upper - lower - 1);
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_newest;
  logic [ENTRIES-1:0]                entry_has_old;
  logic [ENTRIES-1:0][QID_W-1:0]     entry_qid;
  logic [ENTRIES-1:0]                entry_is_cq;
  logic [ENTRIES-1:0][SLICE_W-1:0]   entry_slice;
  logic [ENTRIES-1:0][PTR_W-1:0]     entry_newer;
  logic [ENTRIES-1:0][PTR_W-1:0]     entry_older;

  // Set when the entry with the lower number is the older of the pair
  logic [PAIRS-1:0]                  lower_first;

  logic [TARGETS-1:0]                credit_nonzero;
  logic [TARGETS-1:0][CREDIT_W-1:0]  credit_count;
  logic [TARGETS-1:0]                credit_return;
  logic [TARGETS-1:0]                credit_take;

  logic [ENTRIES-1:0]                eligible;
  logic [ENTRIES-1:0]                leaving;
  logic [ENTRIES-1:0]                match;
  logic [ENTRIES-1:0]                hit;
  logic [ENTRIES-1:0]                free;
  logic [ENTRIES-1:0]                allocate;
  logic [ENTRIES-1:0]                merge;
  logic [ENTRIES-1:0]                youngest;
  logic [ENTRIES-1:0]                retire;
  logic                              any_hit;
  logic                              accept;
  logic [SLICE_W-1:0]                write_slice;

  logic [SLICES-1:0]                 next_launch_valid;
  logic [SL_DB_W-1:0]                next_launch_data;

  // ==========================================================================
  // Drain: oldest entry whose slice has a credit
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = entry_valid[i] && credit_nonzero[{entry_is_cq[i], entry_slice[i]}];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < i; j++) begin
        blocked = blocked || (eligible[j] && lower_first[pair_index(j, i)]);
      end
      for (int j = i + 1; j < ENTRIES; j++) begin
        blocked = blocked || (eligible[j] && !lower_first[pair_index(i, j)]);
      end
      leaving[i] = eligible[i] && !blocked;
    end
  end

  always_comb begin
    next_launch_valid = '0;
    next_launch_data  = '0;
    credit_take       = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (leaving[i]) begin
        next_launch_valid[entry_slice[i]]                  = 1'b1;
        next_launch_data[SL_DB_IDX_LSB +: IDX_W]           = entry_qid[i][QID_W-1:SLICE_W];
        next_launch_data[SL_DB_IS_CQ_BIT]                  = entry_is_cq[i];
        next_launch_data[SL_DB_NEW_LSB +: PTR_W]           = entry_newer[i];
        next_launch_data[SL_DB_OLD_LSB +: PTR_W]           = entry_older[i];
        next_launch_data[SL_DB_HAS_OLD_BIT]                = entry_has_old[i];
        credit_take[{entry_is_cq[i], entry_slice[i]}]      = 1'b1;
      end
    end
  end

  // Launch register, driving every station without a further stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= next_launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|leaving) begin
      launch_data <= next_launch_data;
    end
  end

  // ==========================================================================
  // Write: merge into the newest entry of the key, or take a new one
  // ==========================================================================

  assign write_slice = write_qid[2:0] ^ write_qid[7:5];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i]
              && entry_newest[i]
              && (entry_qid[i] == write_qid)
              && (entry_is_cq[i] == write_is_cq);
      hit[i]   = match[i] && !entry_has_old[i];
      free[i]  = !entry_valid[i];
    end
  end

  assign allocate    = free & (~free + 1'b1);
  assign any_hit     = |hit;
  assign write_ready = any_hit || (|free);
  assign accept      = write_valid && write_ready;

  // A hit on the entry that leaves in this cycle renews that entry in place
  // as the youngest one, which is the new entry that the ordering rules ask
  // for, and keeps the leaving decision out of the write-ready path.
  assign merge    = {ENTRIES{accept}} & hit & ~leaving;
  assign youngest = {ENTRIES{accept}} & ((hit & leaving) | ({ENTRIES{!any_hit}} & allocate));
  assign retire   = {ENTRIES{accept && !any_hit}} & match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (youngest[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (leaving[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (youngest[i]) begin
        entry_qid[i]     <= write_qid;
        entry_is_cq[i]   <= write_is_cq;
        entry_slice[i]   <= write_slice;
        entry_newer[i]   <= write_value;
        entry_has_old[i] <= 1'b0;
        entry_newest[i]  <= 1'b1;
      end else if (merge[i]) begin
        entry_older[i]   <= entry_newer[i];
        entry_newer[i]   <= write_value;
        entry_has_old[i] <= 1'b1;
      end else if (retire[i]) begin
        entry_newest[i]  <= 1'b0;
      end
    end
  end

  // Age order
  always_ff @(posedge clk) begin
    for (int lower = 0; lower < ENTRIES; lower++) begin
      for (int upper = lower + 1; upper < ENTRIES; upper++) begin
        if (youngest[upper]) begin
          lower_first[pair_index(lower, upper)] <= 1'b1;
        end else if (youngest[lower]) begin
          lower_first[pair_index(lower, upper)] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Slice credits, SQ doorbells in the low half, CQ in the high half
  // ==========================================================================

  assign credit_return = {cq_credit, sq_credit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < TARGETS; k++) begin
        credit_count[k]   <= CREDIT_W'(SL_DBQ_DEPTH);
        credit_nonzero[k] <= 1'b1;
      end
    end else begin
      for (int k = 0; k < TARGETS; k++) begin
        if (credit_take[k] && !credit_return[k]) begin
          credit_count[k] <= credit_count[k] - 1'b1;
        end else if (credit_return[k] && !credit_take[k]) begin
          credit_count[k] <= credit_count[k] + 1'b1;
        end
        credit_nonzero[k] <= credit_return[k]
                          || (credit_count[k] > CREDIT_W'(1))
                          || ((credit_count[k] == CREDIT_W'(1)) && !credit_take[k]);
      end
    end
  end

  // Checks, quiet until reset has held for two edges
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || ((hit & (hit - 1'b1)) == '0));

  for (genvar k = 0; k < TARGETS; k++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !$past(rst_n) || !$past(rst_n, 2) || !(credit_return[k] && !credit_take[k] && (credit_count[k] == CREDIT_W'(SL_DBQ_DEPTH))));
  end

endmodule
