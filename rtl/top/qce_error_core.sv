// ============================================================================
// qce_error_core.sv -- logged drops, core side of the handshake
// ============================================================================

module qce_error_core
  import qce_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           range_event,
  input  logic                           value_event,
  input  logic [SLICES-1:0]              slice_err_valid,
  input  logic [SLICES-1:0][SL_ERR_W-1:0] slice_err_data,

  // Handshake with the APB block, held data in the core domain
  output logic                           request,
  input  logic                           acknowledge,
  output logic [ERR_CMD_ABORT-1:0]       held_flags,
  output logic                           held_qid_valid,
  output logic [QID_W-1:0]               held_qid
);

  localparam int FLAGS = ERR_CMD_ABORT;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t             state;
  logic               acknowledge_seen;
  logic [FLAGS-1:0]   new_flags;
  logic               new_qid_valid;
  logic [QID_W-1:0]   new_qid;
  logic [FLAGS-1:0]   pending_flags;
  logic               pending_qid_valid;
  logic [QID_W-1:0]   pending_qid;
  logic               send;

  qce_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Events of this cycle, with the queue of the highest slice that logged one
  always_comb begin
    new_flags                 = '0;
    new_flags[ERR_DB_RANGE]   = range_event;
    new_flags[ERR_DB_VALUE]   = value_event;
    new_qid_valid             = 1'b0;
    new_qid                   = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic [IDX_W-1:0] index;
      index = slice_err_data[s][SL_ERR_IDX_LSB +: IDX_W];
      if (slice_err_valid[s]) begin
        new_flags[slice_err_data[s][SL_ERR_CODE_LSB +: 3]] = 1'b1;
        new_qid_valid = 1'b1;
        new_qid       = {index, SLICE_W'(s) ^ index[4:2]};
      end
    end
  end

  assign send = (state == IDLE) && !acknowledge_seen && ((pending_flags != '0) || pending_qid_valid);

  // Pending events, ORed while a transfer is under way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_flags     <= '0;
      pending_qid_valid <= 1'b0;
    end else if (send) begin
      pending_flags     <= new_flags;
      pending_qid_valid <= new_qid_valid;
    end else begin
      pending_flags     <= pending_flags | new_flags;
      pending_qid_valid <= pending_qid_valid || new_qid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (new_qid_valid) begin
      pending_qid <= new_qid;
    end
  end

  // Held copy for the APB block
  always_ff @(posedge clk) begin
    if (send) begin
      held_flags     <= pending_flags;
      held_qid_valid <= pending_qid_valid;
      held_qid       <= pending_qid;
    end
  end

  // Four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (send) begin
            state   <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_seen) begin
            state   <= WAIT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
