// ============================================================================
// qce_apb.sv -- APB registers and their clock-domain handshakes
// ============================================================================

module qce_apb
  import qce_pkg::*;
#(
  parameter logic [5:0] MAX_DIVIDER = 6'd8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // APB3 slave
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [11:0]              paddr,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,
  output logic                     irq,

  // Levels from the other domains
  input  logic                     core_ready,
  input  logic                     pll_lock,
  input  logic                     pll_hold,

  // Context command handshake
  output logic                     command_request,
  output logic [QID_W-1:0]         command_qid,
  output logic                     command_read,
  output logic [CTX_W-1:0]         command_context,
  input  logic                     command_acknowledge,
  input  logic                     command_busy,
  input  logic [CTX_W+PWORD_W-1:0] command_readback,

  // PLL control handshake
  output logic                     pll_request,
  output logic [5:0]               pll_divider,
  output logic                     pll_reset,
  input  logic                     pll_acknowledge,

  // Logged drops
  input  logic                     error_request,
  output logic                     error_acknowledge,
  input  logic [ERR_CMD_ABORT-1:0] error_flags,
  input  logic                     error_qid_valid,
  input  logic [QID_W-1:0]         error_qid
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] WORD_ID       = 10'h000;
  localparam logic [9:0] WORD_STATUS   = 10'h001;
  localparam logic [9:0] WORD_PLL_CTRL = 10'h002;
  localparam logic [9:0] WORD_CTX0     = 10'h004;
  localparam logic [9:0] WORD_CTX3     = 10'h007;
  localparam logic [9:0] WORD_CMD      = 10'h008;
  localparam logic [9:0] WORD_RDCTX0   = 10'h00C;
  localparam logic [9:0] WORD_RDCTX3   = 10'h00F;
  localparam logic [9:0] WORD_RDPTR0   = 10'h010;
  localparam logic [9:0] WORD_RDPTR1   = 10'h011;
  localparam logic [9:0] WORD_ERR      = 10'h014;
  localparam logic [9:0] WORD_ERR_QID  = 10'h015;
  localparam logic [9:0] WORD_IRQ_EN   = 10'h016;

  localparam logic [31:0] ID_VALUE      = {ID_PART, ID_RELEASE, 2'd0, MAX_DIVIDER};
  localparam logic [5:0]  RESET_DIVIDER = 6'd8;
  localparam int          FLAGS         = ERR_CMD_ABORT + 1;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    WAITING,
    RELEASE
  } handshake_t;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_ready_seen;
  logic pll_lock_seen;
  logic pll_hold_seen;
  logic command_acknowledge_seen;
  logic command_busy_seen;
  logic pll_acknowledge_seen;
  logic error_request_seen;

  qce_sync u_core_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  qce_sync u_pll_lock_sync (
    .clk (clk),
    .d   (pll_lock),
    .q   (pll_lock_seen)
  );

  qce_sync u_pll_hold_sync (
    .clk (clk),
    .d   (pll_hold),
    .q   (pll_hold_seen)
  );

  qce_sync u_command_acknowledge_sync (
    .clk (clk),
    .d   (command_acknowledge),
    .q   (command_acknowledge_seen)
  );

  qce_sync u_command_busy_sync (
    .clk (clk),
    .d   (command_busy),
    .q   (command_busy_seen)
  );

  qce_sync u_pll_acknowledge_sync (
    .clk (clk),
    .d   (pll_acknowledge),
    .q   (pll_acknowledge_seen)
  );

  qce_sync u_error_request_sync (
    .clk (clk),
    .d   (error_request),
    .q   (error_request_seen)
  );

  // ==========================================================================
  // State
  // ==========================================================================

  handshake_t        command_state;
  handshake_t        pll_state;
  logic [FLAGS-1:0]  err_flags;
  logic              err_done;
  logic [FLAGS-1:0]  irq_enable;
  logic              irq_enable_done;
  logic [QID_W-1:0]  err_qid;
  logic [CTX_W-1:0]  read_context;
  logic [PWORD_W-1:0] read_pointers;
  logic [31:0]       read_data;
  logic              write_allowed;
  logic              write_allowed_q;
  logic              mapped;
  logic              command_busy_status;
  logic              pll_busy_status;
  logic              command_done;
  logic              command_abort;
  logic              error_take;
  logic              decode;
  logic              reset_done;
  logic [31:0]       prdata_q;
  logic              pslverr_q;
  logic              access_write;
  logic [9:0]        word;
  logic              aligned;
  logic              size_refused;
  logic [FLAGS-1:0]  set_flags;
  logic [FLAGS-1:0]  clear_flags;
  logic              clear_done;
  logic              drops_held;

  assign decode       = psel && (!penable || !pready);
  assign access_write = psel && penable && pready && pwrite && write_allowed_q;
  assign word         = paddr[11:2];
  assign aligned      = (paddr[1:0] == 2'b00);

  // A context command is busy from its write until done, and also while a
  // command that the core took before an APB reset is still running.
  assign command_busy_status = (command_state == ARMED)
                            || (command_state == WAITING)
                            || ((command_state == IDLE) && core_ready_seen
                                && (command_busy_seen || command_acknowledge_seen));
  assign pll_busy_status     = (pll_state == ARMED) || (pll_state == WAITING) || pll_hold_seen;

  assign size_refused = !pwdata[12]
                     && command_context[CTX_EN_BIT]
                     && ((command_context[CTX_SQ_SIZE_LSB +: PTR_W] == '0)
                      || (command_context[CTX_CQ_SIZE_LSB +: PTR_W] == '0));

  // ==========================================================================
  // Decode and read data, registered ahead of the access phase
  // ==========================================================================

  // An access phase that waits on pready is decoded again in each waiting
  // cycle, so an access begun during the APB reset completes with the data
  // and error of an ordinary access.

  always_comb begin
    read_data     = '0;
    mapped        = aligned;
    write_allowed = 1'b0;
    case (word)
      WORD_ID: begin
        read_data = ID_VALUE;
      end
      WORD_STATUS: begin
        read_data = {28'd0, pll_busy_status, command_busy_status, pll_lock_seen, core_ready_seen};
      end
      WORD_PLL_CTRL: begin
        read_data     = {23'd0, pll_reset, 2'd0, pll_divider};
        write_allowed = !pll_busy_status && (pwdata[5:0] != 6'd0) && (pwdata[5:0] <= MAX_DIVIDER);
      end
      WORD_CTX0,
      WORD_CTX0 + 10'd1,
      WORD_CTX0 + 10'd2,
      WORD_CTX3: begin
        read_data     = command_context[32*word[1:0] +: 32];
        write_allowed = !command_busy_status;
      end
      WORD_CMD: begin
        read_data     = {19'd0, command_read, 1'b0, command_qid};
        write_allowed = !command_busy_status && core_ready_seen && !size_refused;
      end
      WORD_RDCTX0,
      WORD_RDCTX0 + 10'd1,
      WORD_RDCTX0 + 10'd2,
      WORD_RDCTX3: begin
        read_data = read_context[32*word[1:0] +: 32];
      end
      WORD_RDPTR0,
      WORD_RDPTR1: begin
        read_data = read_pointers[32*word[0] +: 32];
      end
      WORD_ERR: begin
        read_data     = {err_done, 22'd0, err_flags};
        write_allowed = 1'b1;
      end
      WORD_ERR_QID: begin
        read_data = {21'd0, err_qid};
      end
      WORD_IRQ_EN: begin
        read_data     = {irq_enable_done, 22'd0, irq_enable};
        write_allowed = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata_q        <= '0;
      pslverr_q       <= 1'b0;
      write_allowed_q <= 1'b0;
    end else begin
      prdata_q        <= (decode && !pwrite && mapped) ? read_data : '0;
      pslverr_q       <= decode && (pwrite ? !(mapped && write_allowed) : !mapped);
      write_allowed_q <= decode && pwrite && mapped && write_allowed;
    end
  end

  // Ready rises one cycle after the reset release, once the decode
  // registers have had an edge out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // Outputs fall at once with the reset
  assign pready  = rst_n && reset_done;
  assign prdata  = prdata_q & {32{rst_n}};
  assign pslverr = pslverr_q && rst_n;
  assign irq     = rst_n && ((|(err_flags & irq_enable)) || (err_done && irq_enable_done));

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_context <= '0;
      command_qid     <= '0;
      command_read    <= 1'b0;
      irq_enable      <= '0;
      irq_enable_done <= 1'b0;
    end else if (access_write) begin
      // Each staging word is written through a constant slice. An indexed
      // write becomes a shift in synthesis that the simulator misreads.
      if (word == WORD_CTX0) begin
        command_context[31:0] <= pwdata;
      end
      if (word == WORD_CTX0 + 10'd1) begin
        command_context[63:32] <= pwdata;
      end
      if (word == WORD_CTX0 + 10'd2) begin
        command_context[95:64] <= pwdata;
      end
      if (word == WORD_CTX3) begin
        command_context[127:96] <= pwdata;
      end
      if (word == WORD_CMD) begin
        command_qid  <= pwdata[QID_W-1:0];
        command_read <= pwdata[12];
      end
      if (word == WORD_IRQ_EN) begin
        irq_enable      <= pwdata[FLAGS-1:0];
        irq_enable_done <= pwdata[ERR_CMD_DONE];
      end
    end
  end

  // ==========================================================================
  // Context command handshake
  // ==========================================================================

  // A new request is raised only after the core has dropped both its
  // acknowledge and its busy level of the previous command.
  assign command_done  = (command_state == WAITING) && command_acknowledge_seen;
  assign command_abort = (command_state == WAITING) && !command_acknowledge_seen && !core_ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state   <= IDLE;
      command_request <= 1'b0;
    end else begin
      case (command_state)
        ARMED: begin
          if (!command_acknowledge_seen && !command_busy_seen) begin
            command_state   <= WAITING;
            command_request <= 1'b1;
          end
        end
        WAITING: begin
          if (command_done || command_abort) begin
            command_state   <= RELEASE;
            command_request <= 1'b0;
          end
        end
        default: begin
          if (access_write && (word == WORD_CMD)) begin
            command_state <= ARMED;
          end else if ((command_state == RELEASE) && !command_acknowledge_seen && !command_busy_seen) begin
            command_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Read-back words, held by the core while its acknowledge is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_context  <= '0;
      read_pointers <= '0;
    end else if (command_done && command_read) begin
      read_context  <= command_readback[CTX_W-1:0];
      read_pointers <= command_readback[CTX_W +: PWORD_W];
    end
  end

  // ==========================================================================
  // PLL control handshake
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_state   <= IDLE;
      pll_request <= 1'b0;
      pll_divider <= RESET_DIVIDER;
      pll_reset   <= 1'b0;
    end else begin
      case (pll_state)
        ARMED: begin
          if (!pll_acknowledge_seen) begin
            pll_state   <= WAITING;
            pll_request <= 1'b1;
          end
        end
        WAITING: begin
          if (pll_acknowledge_seen) begin
            pll_state   <= RELEASE;
            pll_request <= 1'b0;
          end
        end
        default: begin
          if (access_write && (word == WORD_PLL_CTRL)
              && ((pwdata[5:0] != pll_divider) || (pwdata[8] != pll_reset))) begin
            pll_state   <= ARMED;
            pll_divider <= pwdata[5:0];
            pll_reset   <= pwdata[8];
          end else if ((pll_state == RELEASE) && !pll_acknowledge_seen) begin
            pll_state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Error flags
  // ==========================================================================

  assign error_take = error_request_seen && !error_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_acknowledge <= 1'b0;
    end else if (error_take) begin
      error_acknowledge <= 1'b1;
    end else if (!error_request_seen) begin
      error_acknowledge <= 1'b0;
    end
  end

  always_comb begin
    set_flags                = '0;
    set_flags[FLAGS-2:0]     = error_take ? error_flags : '0;
    set_flags[ERR_CMD_ABORT] = command_abort;
    clear_flags              = (access_write && (word == WORD_ERR)) ? pwdata[FLAGS-1:0] : '0;
    clear_done               = access_write && (word == WORD_ERR) && pwdata[ERR_CMD_DONE];
  end

  // A drop flag that stays set past this cycle's write holds ERR_QID
  assign drops_held = |(err_flags[ERR_REPLAY_DROP:ERR_DB_DISABLED] & ~clear_flags[ERR_REPLAY_DROP:ERR_DB_DISABLED]);

  // A flag set in the cycle of its clearing write stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_flags <= '0;
      err_done  <= 1'b0;
      err_qid   <= '0;
    end else begin
      err_flags <= (err_flags & ~clear_flags) | set_flags;
      err_done  <= (err_done && !clear_done) || command_done;
      if (error_take && error_qid_valid && !drops_held) begin
        err_qid <= error_qid;
      end
    end
  end

endmodule
