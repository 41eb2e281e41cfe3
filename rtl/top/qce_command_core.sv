// ============================================================================
// qce_command_core.sv -- context command, core side of the handshake
// ============================================================================

module qce_command_core
  import qce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     walks_done,

  // Handshake with the APB block, held data in the APB domain
  input  logic                     request,
  input  logic [QID_W-1:0]         request_qid,
  input  logic                     request_read,
  input  logic [CTX_W-1:0]         request_context,
  output logic                     acknowledge,
  output logic                     busy,
  output logic [CTX_W+PWORD_W-1:0] readback,

  // Launch to the slices
  output logic [SLICES-1:0]        launch_valid,
  output logic [SL_CMD_W-1:0]      launch_data,

  // Markers at the egress
  input  logic                     fetch_marker,
  input  logic                     cqe_marker,
  input  logic                     msix_marker,
  input  logic                     marker_capture,
  input  logic [CTX_W+PWORD_W-1:0] marker_payload
);

  // The request must still be seen this many cycles after the held data was
  // sampled, longer than the synchronizer takes to show an APB reset, so that
  // a reset during sampling cannot start a command with torn data.
  localparam int CONFIRM_CYCLES = 3;
  localparam int CONFIRM_W      = $clog2(CONFIRM_CYCLES + 1);

  typedef enum logic [1:0] {
    IDLE,
    CONFIRM,
    WAIT_MARKERS,
    DONE
  } state_t;

  state_t               state;
  logic                 request_seen;
  logic [CONFIRM_W-1:0] confirm_count;
  logic [SLICE_W-1:0]   command_slice;
  logic [2:0]           markers_seen;
  logic [2:0]           markers_next;

  qce_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign markers_next = markers_seen | {msix_marker, cqe_marker, fetch_marker};

  // Handshake and marker tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      confirm_count <= '0;
      acknowledge   <= 1'b0;
      busy          <= 1'b0;
      launch_valid  <= '0;
      markers_seen  <= '0;
    end else begin
      launch_valid <= '0;
      case (state)
        IDLE: begin
          confirm_count <= '0;
          if (request_seen && walks_done) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (confirm_count == CONFIRM_W'(CONFIRM_CYCLES - 1)) begin
            state         <= WAIT_MARKERS;
            busy          <= 1'b1;
            markers_seen  <= '0;
            launch_valid[command_slice] <= 1'b1;
          end else begin
            confirm_count <= confirm_count + 1'b1;
          end
        end
        WAIT_MARKERS: begin
          markers_seen <= markers_next;
          if (&markers_next) begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
            busy        <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held command, sampled into the launch register when the request is
  // first seen, and launched only after the confirmation cycles
  always_ff @(posedge clk) begin
    if ((state == IDLE) && request_seen) begin
      launch_data   <= {request_context, request_read, request_qid[QID_W-1:SLICE_W]};
      command_slice <= request_qid[2:0] ^ request_qid[7:5];
    end
  end

  // Read-back word, held for the APB block until the next command
  always_ff @(posedge clk) begin
    if ((state == WAIT_MARKERS) && marker_capture && launch_data[SL_CMD_READ_BIT]) begin
      readback <= marker_payload;
    end
  end

endmodule
