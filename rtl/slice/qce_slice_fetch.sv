// ============================================================================
// qce_slice_fetch.sv -- pending fetch map, pick and wrap hold
// ============================================================================

module qce_slice_fetch
  import qce_pkg::*;
#(
  parameter int ITEM_W = 69
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Map updates from the update stage
  input  logic              mark,
  input  logic              unmark,
  input  logic [IDX_W-1:0]  update_index,

  // Candidate for the arbiter
  output logic              candidate_valid,
  output logic [IDX_W-1:0]  candidate_index,
  input  logic              take,

  // Second request of a wrapped range
  input  logic              hold_load,
  input  logic [PTR_W-1:0]  hold_count,
  input  logic [IDX_W-1:0]  hold_index,
  input  logic [PAGE_W-1:0] hold_page,
  output logic              hold_valid,
  output logic [ITEM_W-1:0] hold_data
);

  localparam int GROUPS = QP_PER_SLICE / 16;

  logic [QP_PER_SLICE-1:0] pending;
  logic [QP_PER_SLICE-1:0] set_mask;
  logic [QP_PER_SLICE-1:0] clear_mask;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0]       group_after;
  logic [GROUPS-1:0]       group_masked;
  logic [GROUPS-1:0]       group_chosen;
  logic [GROUPS-1:0]       group_onehot;
  logic [3:0]              group_code;
  logic [3:0]              group_sel;
  logic                    group_sel_valid;
  logic [3:0]              last_group;
  logic [3:0]              last_bit;
  logic [15:0]             bits;
  logic [15:0]             bits_after;
  logic [15:0]             bits_masked;
  logic [15:0]             bits_chosen;
  logic [15:0]             bits_onehot;
  logic [3:0]              bit_code;

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] code;
    code = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        code = code | 4'(i);
      end
    end
    return code;
  endfunction

  // Pending map
  always_comb begin
    set_mask   = '0;
    clear_mask = '0;
    set_mask[update_index] = mark;
    clear_mask[update_index] = unmark;
    clear_mask[candidate_index] = clear_mask[candidate_index] | take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= set_mask | (pending & ~clear_mask);
    end
  end

  // First level: groups with a pending queue, one cycle behind the map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |pending[g*16 +: 16];
      end
    end
  end

  // Next group after the last pick, round robin
  assign group_after  = ~((GROUPS'(1) << last_group << 1) - 1'b1);
  assign group_masked = group_any & group_after;
  assign group_chosen = (group_masked != '0) ? group_masked : group_any;
  assign group_onehot = group_chosen & (~group_chosen + 1'b1);
  assign group_code   = encode16(group_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_sel       <= '0;
      group_sel_valid <= 1'b0;
    end else begin
      group_sel       <= group_code;
      group_sel_valid <= (group_any != '0);
    end
  end

  // Second level: a queue of the chosen group, read from the current map so
  // that a cleared bit is never picked
  assign bits        = pending[group_sel*16 +: 16];
  assign bits_after  = (group_sel == last_group) ? ~((16'(1) << last_bit << 1) - 1'b1) : '1;
  assign bits_masked = bits & bits_after;
  assign bits_chosen = (bits_masked != '0) ? bits_masked : bits;
  assign bits_onehot = bits_chosen & (~bits_chosen + 1'b1);
  assign bit_code    = encode16(bits_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_index <= '0;
      last_group      <= '1;
      last_bit        <= '1;
    end else if (candidate_valid) begin
      if (take) begin
        candidate_valid <= 1'b0;
        last_group      <= candidate_index[7:4];
        last_bit        <= candidate_index[3:0];
      end else if (unmark && update_index == candidate_index) begin
        candidate_valid <= 1'b0;
      end
    end else begin
      candidate_valid <= group_sel_valid & (bits != '0);
      candidate_index <= {group_sel, bit_code};
    end
  end

  // Hold register, a request from index 0
  logic [PTR_W-1:0]  held_count;
  logic [IDX_W-1:0]  held_index;
  logic [PAGE_W-1:0] held_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  logic held_clk;

  qce_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_count <= hold_count;
    held_index <= hold_index;
    held_page  <= hold_page;
  end

  assign hold_data = {1'b0, held_count, 12'b0, held_index, held_page};

endmodule
