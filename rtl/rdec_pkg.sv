// ----------------------------------------------------------------------------
// rdec_pkg.sv
// Shared sizes, register map and status codes
// ----------------------------------------------------------------------------

package rdec_pkg;

  // --------------------------------------------------------------------------
  // Code geometry
  // --------------------------------------------------------------------------

  localparam int ROWS          = 8;                 // rows per cycle, one per lane
  localparam int Z             = 96;                // circulant size
  localparam int GROUPS        = Z / ROWS;          // groups per block row
  localparam int BANKS         = 5;
  localparam int BANK_COLS     = 4;                 // block columns per bank
  localparam int BLOCK_COLS    = BANKS * BANK_COLS;
  localparam int POSITIONS     = 5;                 // edges per LT source row
  localparam int LT_ROWS_MAX   = 36;                // LT block rows that fit the message memory
  localparam int PRE_ROWS      = 2;
  localparam int PRE_SUBS      = 3;                 // circulants per bank in a precode row
  localparam int TABLE_ROWS    = PRE_ROWS * PRE_SUBS + LT_ROWS_MAX;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------

  localparam int LLR_W         = 6;
  localparam int MSG_W         = 6;
  localparam int POST_W        = 8;
  localparam int BETA_W        = 4;
  localparam int BETA_DEFAULT  = 1;

  // --------------------------------------------------------------------------
  // Frame
  // --------------------------------------------------------------------------

  localparam int N_LT_W             = 13;
  localparam int N_LT_MIN           = 2160;
  localparam int N_LT_MAX           = 4937;
  localparam int SEED_W             = 32;
  localparam int TAG_W              = 8;
  localparam int LLR_PER_BEAT       = 21;
  localparam int ITER_W             = 6;
  localparam int ITER_LIMIT_DEFAULT = 20;
  localparam int STALL_W            = 16;
  localparam int OUT_DATA_BEATS     = 27;
  localparam int PARTITION_ENTRIES  = 64;
  localparam int PARTITION_W        = 4;

  // Header beat
  localparam logic [1:0] HDR_MARKER     = 2'b01;
  localparam int         HDR_MARKER_LSB = 126;
  localparam int         HDR_N_LT_LSB   = 0;
  localparam int         HDR_SEED_LSB   = 16;
  localparam int         HDR_TAG_LSB    = 48;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  localparam int POST_ADDR_W   = 6;
  localparam int POST_WORDS    = BANK_COLS * GROUPS;       // 48 of 64 used
  localparam int POST_WORD_W   = ROWS * POST_W;
  localparam int MSG_MACROS    = 2;
  localparam int MSG_ADDR_W    = 8;
  localparam int MSG_WORD_W    = 256;
  localparam int MSG_USED_W    = ROWS * BANKS * MSG_W;     // 240
  localparam int MSG_INDEX_W   = 9;                        // word index within an iteration
  localparam int LLR_ADDR_W    = 8;
  localparam int LLR_WORD_W    = 128;
  localparam int LLR_USED_W    = LLR_PER_BEAT * LLR_W;     // 126

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  localparam int LOOP_LT        = 11;              // read edge to write edge
  localparam int LOOP_PRE       = 13;
  localparam int PRE_ISSUES     = PRE_ROWS * GROUPS * PRE_SUBS;
  localparam int PRE_TO_LT_IDLE = 2;
  localparam int DRAIN_IDLE     = 12;
  localparam int WINDOW_CAP     = 64;              // LLRs held or in flight
  localparam int LLR_CYCLE      = 4;               // issue cycle in which LLRs are valid

  // --------------------------------------------------------------------------
  // AXI4-Lite register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_ITER_LIMIT = 12'h004;
  localparam logic [11:0] REG_OFFSET     = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_FRAMES     = 12'h010;
  localparam logic [11:0] REG_ERRORS     = 12'h014;
  localparam logic [11:0] REG_DISCARDED  = 12'h018;
  localparam logic [11:0] REG_ID         = 12'h01C;
  localparam logic [11:0] REG_REVISION   = 12'h020;
  localparam logic [11:0] REG_PARTITION  = 12'h100;

  localparam logic [31:0] ID_VALUE       = 32'h5244_4543;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;

  localparam int CTRL_ENABLE_BIT     = 0;
  localparam int CTRL_EARLY_STOP_BIT = 1;
  localparam int OFFSET_BETA_LT_LSB  = 0;
  localparam int OFFSET_BETA_PRE_LSB = 8;
  localparam int STATUS_BUSY_BIT     = 0;
  localparam int STATUS_RESET_BIT    = 1;

  // --------------------------------------------------------------------------
  // Error codes
  // --------------------------------------------------------------------------

  localparam logic [3:0] ERR_NONE        = 4'd0;
  localparam logic [3:0] ERR_HEADER      = 4'd1;
  localparam logic [3:0] ERR_TLAST_EARLY = 4'd2;
  localparam logic [3:0] ERR_TLAST_LATE  = 4'd3;
  localparam logic [3:0] ERR_CAPACITY    = 4'd4;
  localparam logic [3:0] ERR_ABORT       = 4'd5;

  // --------------------------------------------------------------------------
  // Status beat
  // --------------------------------------------------------------------------

  localparam int STATUS_ITER_LSB      = 0;
  localparam int STATUS_CONVERGED_BIT = 8;
  localparam int STATUS_TAG_LSB       = 16;
  localparam int STATUS_ERROR_LSB     = 24;
  localparam int STATUS_N_LT_LSB      = 32;
  localparam int STATUS_STALL_LSB     = 48;

  function automatic logic [63:0] status_word(
    input logic [ITER_W-1:0]  iterations,
    input logic               converged,
    input logic [TAG_W-1:0]   tag,
    input logic [3:0]         error,
    input logic [N_LT_W-1:0]  n_lt,
    input logic [STALL_W-1:0] stalls
  );
    logic [63:0] word;
    word                               = '0;
    word[STATUS_ITER_LSB +: ITER_W]    = iterations;
    word[STATUS_CONVERGED_BIT]         = converged;
    word[STATUS_TAG_LSB +: TAG_W]      = tag;
    word[STATUS_ERROR_LSB +: 4]        = error;
    word[STATUS_N_LT_LSB +: N_LT_W]    = n_lt;
    word[STATUS_STALL_LSB +: STALL_W]  = stalls;
    return word;
  endfunction

endpackage
