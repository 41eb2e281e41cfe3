// ============================================================================
// qce_ingress_router.sv -- pin skid buffer and credit routing to slices
// ============================================================================

module qce_ingress_router
  import qce_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit MARK  = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_open,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [SLICE_W-1:0] in_slice,
  input  logic [WIDTH-1:0]   in_data,
  input  logic [SLICES-1:0]  credit,
  output logic [SLICES-1:0]  launch_valid,
  output logic [WIDTH-1:0]   launch_data,

  // Context writes launched to the slices, counted against waiting items
  input  logic [SLICES-1:0]  mark_valid,
  input  logic [IDX_W-1:0]   mark_index,
  output logic [1:0]         launch_seen
);

  localparam int CREDIT_W = $clog2(DEPTH + 1);

  logic                              skid_in_ready;
  logic                              head_valid;
  logic                              head_ready;
  logic [SLICE_W-1:0]                head_slice;
  logic [WIDTH-1:0]                  head_data;
  logic [SLICES-1:0]                 take;
  logic [SLICES-1:0]                 credit_nonzero;
  logic [SLICES-1:0][CREDIT_W-1:0]   credit_count;

  // Pin skid buffer
  qce_skid #(
    .WIDTH (SLICE_W + WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid && port_open),
    .in_ready  (skid_in_ready),
    .in_data   ({in_slice, in_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_slice, head_data})
  );

  assign in_ready = skid_in_ready && port_open;

  // One item per cycle to a slice with a free slot
  assign head_ready = credit_nonzero[head_slice];

  always_comb begin
    take = '0;
    take[head_slice] = head_valid && credit_nonzero[head_slice];
  end

  // Launch register, driving every station without a further stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (|take) begin
      launch_data <= head_data;
    end
  end

  // Write count of the waiting items
  //
  // An item that waits here for a slot of its slice can be passed by
  // context writes to its own queue pair. Each write launched while the
  // item waits here, up to the cycle in which it is taken, is counted, up
  // to two, and the count travels with the item, so the slice can drop an
  // item that two writes have passed. A write launched in the cycle in
  // which the item sits in the launch register reaches the slice together
  // with it and is counted there.
  if (MARK) begin : gen_mark
    logic                     tail_valid;
    logic [SLICE_W-1:0]       tail_slice;
    logic [IDX_W-1:0]         tail_index;
    logic [1:0]               head_seen;
    logic [1:0]               tail_seen;
    logic                     head_hit;
    logic                     tail_hit;
    logic [1:0]               head_next;
    logic [1:0]               tail_next;

    assign tail_valid = !skid_in_ready;
    assign head_hit   = head_valid && mark_valid[head_slice] && (head_data[IDX_W-1:0] == mark_index);
    assign tail_hit   = tail_valid && mark_valid[tail_slice] && (tail_index == mark_index);
    assign head_next  = head_seen + 2'(head_hit && !head_seen[1]);
    assign tail_next  = tail_seen + 2'(tail_hit && !tail_seen[1]);

    // The counts move with the skid buffer's head and tail
    always_ff @(posedge clk) begin
      if (head_ready || !head_valid) begin
        head_seen <= tail_valid ? tail_next : 2'd0;
      end else begin
        head_seen <= head_next;
      end
      if (head_valid && !tail_valid) begin
        tail_seen  <= 2'd0;
        tail_slice <= in_slice;
        tail_index <= in_data[IDX_W-1:0];
      end else begin
        tail_seen  <= tail_next;
      end
    end

    always_ff @(posedge clk) begin
      if (|take) begin
        launch_seen <= head_next;
      end
    end
  end else begin : gen_no_mark
    assign launch_seen = 2'd0;
  end

  // Slice credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s]   <= CREDIT_W'(DEPTH);
        credit_nonzero[s] <= 1'b1;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (take[s] && !credit[s]) begin
          credit_count[s] <= credit_count[s] - 1'b1;
        end else if (credit[s] && !take[s]) begin
          credit_count[s] <= credit_count[s] + 1'b1;
        end
        credit_nonzero[s] <= credit[s]
                          || (credit_count[s] > CREDIT_W'(1))
                          || ((credit_count[s] == CREDIT_W'(1)) && !take[s]);
      end
    end
  end

  // Checks, quiet until reset has held for two edges
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || $onehot0(mark_valid));
  for (genvar s = 0; s < SLICES; s++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !$past(rst_n) || !$past(rst_n, 2) || !(credit[s] && !take[s] && (credit_count[s] == CREDIT_W'(DEPTH))));
  end

endmodule
