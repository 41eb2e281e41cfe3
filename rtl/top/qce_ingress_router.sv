// ============================================================================
// qce_ingress_router.sv -- pin skid buffer and credit routing to slices
// ============================================================================

module qce_ingress_router
  import qce_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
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
  output logic [WIDTH-1:0]   launch_data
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
  for (genvar s = 0; s < SLICES; s++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !$past(rst_n) || !$past(rst_n, 2) || !(credit[s] && !take[s] && (credit_count[s] == CREDIT_W'(DEPTH))));
  end

endmodule
