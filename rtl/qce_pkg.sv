// ============================================================================
// qce_pkg.sv -- widths and field positions
// ============================================================================

package qce_pkg;

  // Sizes
  localparam int SLICES         = 8;
  localparam int QP_PER_SLICE   = 256;
  localparam int QID_W          = 11;
  localparam int IDX_W          = 8;
  localparam int PTR_W          = 12;
  localparam int PAGE_W         = 36;
  localparam int ADDR_W         = 48;
  localparam int VEC_W          = 11;
  localparam int CTX_W          = 128;
  localparam int PWORD_W        = 64;
  localparam int MERGE_ENTRIES  = 16;

  // Identification: part number and release; the grade is the highest divider
  localparam logic [15:0] ID_PART    = 16'h51CE;
  localparam logic [7:0]  ID_RELEASE = 8'h14;

  // Speed grade: core clock in MHz from the 100 MHz reference
  function automatic logic [5:0] grade_divider(int unsigned grade);
    return 6'(grade / 100);
  endfunction

  // Scan chains
  localparam int TOP_CORE_CHAINS = 8;
  localparam int SLICE_CHAINS    = 8;
  localparam int TOP_CHAINS      = TOP_CORE_CHAINS + 2 + SLICES * SLICE_CHAINS;

  // Top-level payload widths
  localparam int DB_W    = 64;
  localparam int FD_W    = 32;
  localparam int FETCH_W = 128;
  localparam int CQE_W   = 256;
  localparam int MSIX_W  = 32;
  localparam int CPL_W   = 128;

  // Context word fields
  localparam int CTX_SQ_PAGE_LSB = 0;
  localparam int CTX_CQ_PAGE_LSB = 36;
  localparam int CTX_SQ_SIZE_LSB = 72;
  localparam int CTX_CQ_SIZE_LSB = 84;
  localparam int CTX_VEC_LSB     = 96;
  localparam int CTX_EN_BIT      = 107;
  localparam int CTX_IEN_BIT     = 108;

  // Pointer word fields
  localparam int PW_SQ_TAIL_LSB  = 0;
  localparam int PW_SQ_FETCH_LSB = 12;
  localparam int PW_SQ_HEAD_LSB  = 24;
  localparam int PW_CQ_HEAD_LSB  = 36;
  localparam int PW_CQ_TAIL_LSB  = 48;
  localparam int PW_PHASE_BIT    = 60;

  // Error bit numbers in ERR
  localparam int ERR_DB_RANGE     = 0;
  localparam int ERR_DB_VALUE     = 1;
  localparam int ERR_DB_DISABLED  = 2;
  localparam int ERR_DB_SIZE      = 3;
  localparam int ERR_FD_DISABLED  = 4;
  localparam int ERR_FD_COUNT     = 5;
  localparam int ERR_CPL_DISABLED = 6;
  localparam int ERR_REPLAY_DROP  = 7;
  localparam int ERR_CMD_ABORT    = 8;
  localparam int ERR_CMD_DONE     = 31;

  // Slice doorbell input: {has_old, old, new, is_cq, index}
  localparam int SL_DB_W          = 34;
  localparam int SL_DB_IDX_LSB    = 0;
  localparam int SL_DB_IS_CQ_BIT  = 8;
  localparam int SL_DB_NEW_LSB    = 9;
  localparam int SL_DB_OLD_LSB    = 21;
  localparam int SL_DB_HAS_OLD_BIT = 33;

  // Slice fetch-done input: {count, index}
  localparam int SL_FD_W          = 20;
  localparam int SL_FD_IDX_LSB    = 0;
  localparam int SL_FD_COUNT_LSB  = 8;

  // Slice completion input: {seen, result1, result0, status, cid, index}
  localparam int SL_CPL_W          = 105;
  localparam int SL_CPL_IDX_LSB    = 0;
  localparam int SL_CPL_CID_LSB    = 8;
  localparam int SL_CPL_STATUS_LSB = 24;
  localparam int SL_CPL_RES0_LSB   = 39;
  localparam int SL_CPL_RES1_LSB   = 71;
  localparam int SL_CPL_SEEN_LSB   = 103;

  // Slice command input: {context, read, index}
  localparam int SL_CMD_W         = 137;
  localparam int SL_CMD_IDX_LSB   = 0;
  localparam int SL_CMD_READ_BIT  = 8;
  localparam int SL_CMD_CTX_LSB   = 9;

  // Slice fetch output: {marker, count, first, index, address}
  localparam int SL_FETCH_W          = 81;
  localparam int SL_FETCH_ADDR_LSB   = 0;
  localparam int SL_FETCH_IDX_LSB    = 48;
  localparam int SL_FETCH_FIRST_LSB  = 56;
  localparam int SL_FETCH_COUNT_LSB  = 68;
  localparam int SL_FETCH_MARKER_BIT = 80;

  // Slice entry output: {marker, ien, index, payload}
  // payload of an entry: address in 175:128, entry in 127:0, 191:176 zero
  // payload of a marker: pointer word in 191:128, context word in 127:0
  localparam int SL_CQE_W          = 202;
  localparam int SL_CQE_ENTRY_LSB  = 0;
  localparam int SL_CQE_ADDR_LSB   = 128;
  localparam int SL_CQE_PWORD_LSB  = 128;
  localparam int SL_CQE_IDX_LSB    = 192;
  localparam int SL_CQE_IEN_BIT    = 200;
  localparam int SL_CQE_MARKER_BIT = 201;

  // Slice MSI-X output: {marker, vector, index}
  localparam int SL_MSIX_W          = 20;
  localparam int SL_MSIX_IDX_LSB    = 0;
  localparam int SL_MSIX_VEC_LSB    = 8;
  localparam int SL_MSIX_MARKER_BIT = 19;

  // Slice error output: {error bit number, index}
  localparam int SL_ERR_W        = 11;
  localparam int SL_ERR_IDX_LSB  = 0;
  localparam int SL_ERR_CODE_LSB = 8;

  // Slice input queue depths, which are the spine's initial credits
  localparam int SL_DBQ_DEPTH  = 8;
  localparam int SL_FDQ_DEPTH  = 4;
  localparam int SL_CPLQ_DEPTH = 8;

  // Completion FIFO depth, set from the first synthesis within 4 to 16
  localparam int CPL_FIFO_DEPTH = 9;

  // Top-level internals
  localparam int SLICE_W      = 3;   // slice number on the return chains
  localparam int ROWS         = 4;   // spine stations, two slices each
  localparam int MSIX_COUNT_W = 8;   // accepted entries waiting for their MSI-X

  // ==========================================================================
  // Slice internals
  // ==========================================================================

  // Update operations, also the arbiter's request order
  localparam int SL_OPS       = 7;
  localparam int SL_OP_CMD    = 0;
  localparam int SL_OP_CQDB   = 1;
  localparam int SL_OP_SQDB   = 2;
  localparam int SL_OP_FD     = 3;
  localparam int SL_OP_REPLAY = 4;
  localparam int SL_OP_CPL    = 5;
  localparam int SL_OP_PICK   = 6;

  // Internal queue depths
  localparam int SL_FETCH_FIFO_DEPTH = 6;
  localparam int SL_PARK_DEPTH       = 8;

  // Doorbell queue entry: the doorbell input without its SQ or CQ bit
  localparam int SL_DBQ_W = SL_DB_W - 1;

  // Completion payload: the completion input without its index and count
  localparam int SL_CPL_PAYLOAD_W = SL_CPL_SEEN_LSB - IDX_W;

  // Pointer word written by a context write and by the reset walk
  localparam logic [PWORD_W-1:0] PW_INIT = PWORD_W'(1) << PW_PHASE_BIT;

endpackage
