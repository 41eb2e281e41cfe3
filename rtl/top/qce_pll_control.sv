// ============================================================================
// qce_pll_control.sv -- PLL control sequencer in the reference domain
// ============================================================================

module qce_pll_control (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       apb_rst_n,

  // Handshake with the APB block, held data in the APB domain
  input  logic       request,
  input  logic [5:0] request_divider,
  input  logic       request_reset,
  output logic       acknowledge,

  // PLL pins and core reset hold
  input  logic       lock,
  output logic [5:0] pll_divider,
  output logic       pll_reset,
  output logic       hold
);

  localparam logic [5:0] RESET_DIVIDER  = 6'd8;
  localparam int         CONFIRM_CYCLES = 2;
  localparam int         HOLD_CYCLES    = 2;
  localparam int         SETTLE_CYCLES  = 4;
  localparam int         COUNT_W        = 3;

  typedef enum logic [1:0] {
    TAKE_IDLE,
    TAKE_CONFIRM,
    TAKE_BUSY,
    TAKE_ACK
  } take_t;

  typedef enum logic [1:0] {
    SEQ_HOLD,
    SEQ_APPLY,
    SEQ_SETTLE,
    SEQ_RUN
  } sequence_t;

  logic               request_seen;
  logic               lock_seen;
  take_t              take_state;
  logic [COUNT_W-1:0] take_count;
  logic [5:0]         sampled_divider;
  logic               sampled_reset;
  logic [5:0]         requested_divider;
  logic               requested_reset;
  sequence_t          sequence_state;
  logic [COUNT_W-1:0] sequence_count;
  logic               settled;

  qce_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  qce_sync u_lock_sync (
    .clk (clk),
    .d   (lock),
    .q   (lock_seen)
  );

  assign settled = (sequence_state == SEQ_RUN)
                && (requested_divider == pll_divider)
                && (requested_reset == pll_reset);

  // ==========================================================================
  // Requested values, reset with the APB registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      take_state        <= TAKE_IDLE;
      take_count        <= '0;
      acknowledge       <= 1'b0;
      requested_divider <= RESET_DIVIDER;
      requested_reset   <= 1'b0;
    end else begin
      case (take_state)
        TAKE_IDLE: begin
          take_count <= '0;
          if (request_seen) begin
            take_state <= TAKE_CONFIRM;
          end
        end
        TAKE_CONFIRM: begin
          if (!request_seen) begin
            take_state <= TAKE_IDLE;
          end else if (take_count == COUNT_W'(CONFIRM_CYCLES - 1)) begin
            take_state        <= TAKE_BUSY;
            requested_divider <= sampled_divider;
            requested_reset   <= sampled_reset;
          end else begin
            take_count <= take_count + 1'b1;
          end
        end
        TAKE_BUSY: begin
          if (settled) begin
            take_state  <= TAKE_ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            take_state  <= TAKE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held values are used only if the request is still seen afterwards
  always_ff @(posedge clk) begin
    if ((take_state == TAKE_IDLE) && request_seen) begin
      sampled_divider <= request_divider;
      sampled_reset   <= request_reset;
    end
  end

  // ==========================================================================
  // Sequencer, reset with the core
  // ==========================================================================

  // Core reset is held from reset until the applied values match the
  // requested ones and the PLL has locked again, or has been put in reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sequence_state <= SEQ_HOLD;
      sequence_count <= '0;
      hold           <= 1'b1;
      pll_divider    <= RESET_DIVIDER;
      pll_reset      <= 1'b0;
    end else begin
      case (sequence_state)
        SEQ_HOLD: begin
          if (sequence_count == COUNT_W'(HOLD_CYCLES - 1)) begin
            sequence_state <= SEQ_APPLY;
          end else begin
            sequence_count <= sequence_count + 1'b1;
          end
        end
        SEQ_APPLY: begin
          sequence_state <= SEQ_SETTLE;
          sequence_count <= '0;
          pll_divider    <= requested_divider;
          pll_reset      <= requested_reset;
        end
        SEQ_SETTLE: begin
          if (sequence_count != COUNT_W'(SETTLE_CYCLES - 1)) begin
            sequence_count <= sequence_count + 1'b1;
          end else if (pll_reset || lock_seen) begin
            sequence_state <= SEQ_RUN;
            hold           <= 1'b0;
          end
        end
        default: begin
          if ((requested_divider != pll_divider) || (requested_reset != pll_reset)) begin
            sequence_state <= SEQ_HOLD;
            sequence_count <= '0;
            hold           <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
