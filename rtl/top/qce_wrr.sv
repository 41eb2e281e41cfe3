// ============================================================================
// qce_wrr.sv -- weighted round robin over two slices and a chain
// ============================================================================

module qce_wrr #(
  parameter int CHAIN_WEIGHT = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] request,
  input  logic       advance,
  output logic [2:0] grant
);

  // Slot 0 belongs to the first slice, slot 1 to the second and every
  // further slot to the chain, which carries CHAIN_WEIGHT slices from above.
  localparam int SLOTS     = 2 + CHAIN_WEIGHT;
  localparam int POINTER_W = $clog2(SLOTS);

  logic [POINTER_W-1:0] slot;
  logic [POINTER_W-1:0] next_slot;
  logic                 at_first;
  logic                 at_second;

  assign at_first  = (slot == POINTER_W'(0));
  assign at_second = (slot == POINTER_W'(1));

  // Grant: first request in slot order from the current slot
  always_comb begin
    grant = 3'b000;
    if (at_first) begin
      if (request[0]) begin
        grant = 3'b001;
      end else if (request[1]) begin
        grant = 3'b010;
      end else if (request[2]) begin
        grant = 3'b100;
      end
    end else if (at_second) begin
      if (request[1]) begin
        grant = 3'b010;
      end else if (request[2]) begin
        grant = 3'b100;
      end else if (request[0]) begin
        grant = 3'b001;
      end
    end else begin
      if (request[2]) begin
        grant = 3'b100;
      end else if (request[0]) begin
        grant = 3'b001;
      end else if (request[1]) begin
        grant = 3'b010;
      end
    end
  end

  // Next slot after the granted one
  generate
    if (CHAIN_WEIGHT == 0) begin : gen_pair
      always_comb begin
        next_slot = slot;
        if (grant[0]) begin
          next_slot = 1'b1;
        end else if (grant[1]) begin
          next_slot = 1'b0;
        end
      end
    end else begin : gen_chain
      always_comb begin
        next_slot = slot;
        if (grant[0]) begin
          next_slot = POINTER_W'(1);
        end else if (grant[1]) begin
          next_slot = POINTER_W'(2);
        end else if (grant[2]) begin
          if (at_first || at_second) begin
            next_slot = POINTER_W'(3);
          end else if (slot == POINTER_W'(SLOTS - 1)) begin
            next_slot = POINTER_W'(0);
          end else begin
            next_slot = slot + POINTER_W'(1);
          end
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (advance) begin
      slot <= next_slot;
    end
  end

endmodule
