// ============================================================================
// qce_fifo.sv -- synchronous FIFO
// ============================================================================

module qce_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic                       empty
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CNT_W = $clog2(DEPTH + 1);

  // Storage is packed so that synthesis keeps every entry as registers on
  // its own clock gate instead of inferring a memory.
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic [CNT_W-1:0]            used;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = push & (write_ptr == PTR_W'(entry));

    qce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[entry] <= push_data;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      used <= used + CNT_W'(push) - CNT_W'(pop);
    end
  end

  // Depths other than a power of two leave pointer codes that never occur;
  // they read entry 0 so that the netlist matches simulation.
  if (DEPTH == (1 << PTR_W)) begin : g_full_range
    assign head_data = storage[read_ptr];
  end else begin : g_part_range
    assign head_data = (read_ptr < PTR_W'(DEPTH)) ? storage[read_ptr] : storage[0];
  end
  assign empty     = (used == '0);

  // Overflow and underflow, quiet until reset has held for two edges
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || !(push && used == CNT_W'(DEPTH) && !pop));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rst_n) || !$past(rst_n, 2) || !(pop && empty));

endmodule
