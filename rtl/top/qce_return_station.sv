// ============================================================================
// qce_return_station.sv -- one station's merge into a return chain
// ============================================================================

module qce_return_station
  import qce_pkg::*;
#(
  parameter int WIDTH        = 8,
  parameter int FIRST_SLICE  = 0,
  parameter int CHAIN_WEIGHT = 0,
  parameter bit OUTPUT_SKID  = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slice_valid,
  output logic [1:0]            slice_ready,
  input  logic [1:0][WIDTH-1:0] slice_data,
  input  logic                  chain_valid,
  output logic                  chain_ready,
  input  logic [WIDTH-1:0]      chain_data,
  input  logic [SLICE_W-1:0]    chain_slice,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data,
  output logic [SLICE_W-1:0]    out_slice
);

  logic [1:0]            side_valid;
  logic [1:0]            side_pop;
  logic [1:0][WIDTH-1:0] side_data;
  logic [2:0]            grant;
  logic                  merged_valid;
  logic                  merged_ready;
  logic [WIDTH-1:0]      merged_data;
  logic [SLICE_W-1:0]    merged_slice;

  // Boundary registers, one item per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else begin
      side_valid <= (side_valid & ~side_pop) | (slice_valid & slice_ready);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (slice_ready[k]) begin
        side_data[k] <= slice_data[k];
      end
    end
  end

  assign slice_ready = ~side_valid | side_pop;

  // Weighted round robin into the chain
  qce_wrr #(
    .CHAIN_WEIGHT (CHAIN_WEIGHT)
  ) u_wrr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ({chain_valid, side_valid}),
    .advance (merged_valid && merged_ready),
    .grant   (grant)
  );

  assign merged_valid = chain_valid || (|side_valid);
  assign merged_data  = ({WIDTH{grant[0]}} & side_data[0])
                      | ({WIDTH{grant[1]}} & side_data[1])
                      | ({WIDTH{grant[2]}} & chain_data);
  assign merged_slice = ({SLICE_W{grant[0]}} & SLICE_W'(FIRST_SLICE))
                      | ({SLICE_W{grant[1]}} & SLICE_W'(FIRST_SLICE + 1))
                      | ({SLICE_W{grant[2]}} & chain_slice);

  assign side_pop    = grant[1:0] & {2{merged_ready}};
  assign chain_ready = grant[2] && merged_ready;

  // Chain register every second row
  generate
    if (OUTPUT_SKID) begin : gen_register
      qce_skid #(
        .WIDTH (SLICE_W + WIDTH)
      ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (merged_valid),
        .in_ready  (merged_ready),
        .in_data   ({merged_slice, merged_data}),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  ({out_slice, out_data})
      );
    end else begin : gen_through
      assign out_valid    = merged_valid;
      assign out_data     = merged_data;
      assign out_slice    = merged_slice;
      assign merged_ready = out_ready;
    end
  endgenerate

endmodule
