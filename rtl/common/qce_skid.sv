// ============================================================================
// qce_skid.sv -- two-entry skid buffer
// ============================================================================

module qce_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             pop;

  assign in_ready  = !tail_valid;
  assign out_valid = head_valid;
  assign out_data  = head_data;
  assign push      = in_valid && !tail_valid;
  assign pop       = head_valid && out_ready;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= push || tail_valid || (head_valid && !pop);
      tail_valid <= tail_valid ? !pop : (push && head_valid && !pop);
    end
  end

  // The head loads whenever it is empty or popped, so the consumer's late
  // ready drives a single enable and never the data select.
  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_data <= tail_valid ? tail_data : in_data;
    end
    if (head_valid && !tail_valid) begin
      tail_data <= in_data;
    end
  end

endmodule
