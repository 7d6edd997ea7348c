// ----------------------------------------------------------------------------
// sf_pkg.sv  Snoop filter field widths, codes and sizes
// ----------------------------------------------------------------------------

// Each unit reads only part of the package, and the field functions take
// the whole line address to pick a few bits of it.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
package sf_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int TRACKER_ENTRIES   = 20;
  localparam int SLICES            = 8;
  localparam int REQ_QUEUE_DEPTH   = 6;
  localparam int DEC_CREDITS       = 4;
  localparam int DEC_QUEUE_DEPTH   = 4;
  localparam int WRITE_QUEUE_DEPTH = 4;
  localparam int BC_CREDITS        = 1;
  localparam int CMP_DEPTH         = 8;

  // ==========================================================================
  // Field widths
  // ==========================================================================

  localparam int LINE_W   = 46;
  localparam int CORE_W   = 6;
  localparam int OPCODE_W = 4;
  localparam int TXN_W    = 8;
  localparam int KIND_W   = 3;
  localparam int SLICE_W  = 3;
  localparam int ENTRY_W  = 6;
  localparam int HANDLE_W = SLICE_W + ENTRY_W;
  localparam int STATUS_W = 6;

  localparam int REQ_W = LINE_W + CORE_W + OPCODE_W + TXN_W;
  localparam int DEC_W = LINE_W + CORE_W + KIND_W + TXN_W + HANDLE_W;
  localparam int CMP_W = KIND_W + HANDLE_W + CORE_W + STATUS_W;
  localparam int BC_W  = 1 + LINE_W + CORE_W + TXN_W + ENTRY_W;

  localparam logic [ENTRY_W-1:0] NO_ENTRY = '1;

  // ==========================================================================
  // Tag array geometry
  // ==========================================================================

  localparam int SETS       = 512;
  localparam int SET_W      = 9;
  localparam int WAYS       = 8;
  localparam int WAY_W      = 3;
  localparam int TAG_W      = 37;
  localparam int WAY_DATA_W = TAG_W + CORE_W + 1;
  localparam int CHECK_W    = 7;
  localparam int WAY_BITS   = WAY_DATA_W + CHECK_W;
  localparam int HALF_W     = 64;
  localparam int WORD_W     = 2 * HALF_W;
  localparam int BANK_W     = WAYS * HALF_W;

  // Way half word layout
  localparam int HALF_OWNER_LSB = TAG_W;
  localparam int HALF_VALID     = TAG_W + CORE_W;
  localparam int HALF_CHECK_LSB = WAY_DATA_W;

  // ==========================================================================
  // Request opcodes
  // ==========================================================================

  localparam logic [OPCODE_W-1:0] OP_READ    = 4'd0;
  localparam logic [OPCODE_W-1:0] OP_WRITE   = 4'd1;
  localparam logic [OPCODE_W-1:0] OP_RELEASE = 4'd2;

  // ==========================================================================
  // Decision kinds
  // ==========================================================================

  localparam logic [KIND_W-1:0] KIND_MEM_READ     = 3'd0;
  localparam logic [KIND_W-1:0] KIND_SNOOP_SHARED = 3'd1;
  localparam logic [KIND_W-1:0] KIND_SNOOP_UNIQUE = 3'd2;
  localparam logic [KIND_W-1:0] KIND_BCAST_INV    = 3'd3;
  localparam logic [KIND_W-1:0] KIND_GRANT        = 3'd4;
  localparam logic [KIND_W-1:0] KIND_BACK_INV     = 3'd5;
  localparam logic [KIND_W-1:0] KIND_WRITEBACK    = 3'd6;
  localparam logic [KIND_W-1:0] KIND_NONE         = 3'd7;

  // ==========================================================================
  // Completion kinds
  // ==========================================================================

  localparam logic [KIND_W-1:0] CMP_DONE    = 3'd0;
  localparam logic [KIND_W-1:0] CMP_INV_ACK = 3'd1;

  // ==========================================================================
  // Tracker entry states
  // ==========================================================================

  localparam logic [2:0] ENTRY_FREE           = 3'd0;
  localparam logic [2:0] ENTRY_ACTIVE         = 3'd1;
  localparam logic [2:0] ENTRY_WAITING        = 3'd2;
  localparam logic [2:0] ENTRY_WAIT_SET       = 3'd3;
  localparam logic [2:0] ENTRY_READY          = 3'd4;
  localparam logic [2:0] ENTRY_REPLAYING      = 3'd5;
  localparam logic [2:0] ENTRY_WAIT_BROADCAST = 3'd6;

  // ==========================================================================
  // Event bits
  // ==========================================================================

  localparam int EVT_LOOKUP          = 0;
  localparam int EVT_HIT             = 1;
  localparam int EVT_MISS            = 2;
  localparam int EVT_EVICTION        = 3;
  localparam int EVT_ECC_CORRECTED   = 4;
  localparam int EVT_ECC_UNCORRECTED = 5;
  localparam int EVT_PROTOCOL_ERROR  = 6;
  localparam int EVT_DONE_ERROR      = 7;
  localparam int EVT_W               = 8;

  // ==========================================================================
  // Line address fields
  // ==========================================================================

  function automatic logic [SLICE_W-1:0] line_slice(input logic [LINE_W-1:0] line);
    return line[2:0] ^ line[14:12] ^ line[23:21];
  endfunction

  function automatic logic [SET_W-1:0] line_set(input logic [LINE_W-1:0] line);
    return line[11:3];
  endfunction

  function automatic logic [TAG_W-1:0] line_tag(input logic [LINE_W-1:0] line);
    return {line[45:12], line[2:0]};
  endfunction

  function automatic logic [LINE_W-1:0] tag_line(input logic [TAG_W-1:0] tag,
                                                 input logic [SET_W-1:0] set);
    return {tag[36:3], set, tag[2:0]};
  endfunction

  // ==========================================================================
  // SEC-DED code
  // ==========================================================================

  // Odd-weight column code: 35 columns of weight 3 and 9 of weight 5 for the
  // 44 data bits, unit columns for the check bits. Row r selects the data
  // bits that check bit r covers. All-zero data encodes to all-zero checks.
  localparam logic [CHECK_W-1:0][WAY_DATA_W-1:0] SECDED_ROWS = '{
    44'hfa769a46910,
    44'hf56d5525488,
    44'hecdb2c93244,
    44'he3b8e388e22,
    44'h9f87e0781e1,
    44'h5f801ff801f,
    44'h3f800007fff
  };

  function automatic logic [CHECK_W-1:0] secded_encode(input logic [WAY_DATA_W-1:0] data);
    logic [CHECK_W-1:0] check;
    for (int r = 0; r < CHECK_W; r++) begin
      check[r] = ^(data & SECDED_ROWS[r]);
    end
    return check;
  endfunction

  function automatic logic [CHECK_W-1:0] secded_column(input int bit_index);
    logic [CHECK_W-1:0] column;
    for (int r = 0; r < CHECK_W; r++) begin
      column[r] = SECDED_ROWS[r][bit_index];
    end
    return column;
  endfunction

endpackage
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
