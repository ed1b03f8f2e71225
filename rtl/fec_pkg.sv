// Mannheim-FEC shared definitions

package fec_pkg;

  // link and code widths
  localparam int DATA_W = 128;
  localparam int GF_W = 10;
  localparam int SYNDROME_W = 3 * GF_W;
  localparam int SLOT_W = 32;
  localparam int ROW_W = 8;
  localparam int POSITION_W = 9;
  localparam int SEQ_W = 4;

  // buffers and window
  localparam int BUFFERS = 7;
  localparam int PAIRS = 5;
  localparam int DATA_MACROS = 2 * BUFFERS;
  localparam int SYNDROME_MACROS = 10;
  localparam int SLOT_WORDS_PER_PAIR = 128;
  localparam int DATA_ADDR_W = 8;
  localparam int SYNDROME_ADDR_W = 6;

  // slot layout
  localparam int SLOT_ROW_IN = 30;
  localparam int SLOT_COLUMN_IN = 31;

  // field polynomial x^10 + x^3 + 1, and the code's generator (degree 30)
  localparam logic [GF_W:0] FIELD_POLY = 11'h409;
  localparam logic [SYNDROME_W:0] GENERATOR = 31'h50a91113;

  // operating modes
  typedef enum logic [1:0] {
    MODE_M256 = 2'd0,
    MODE_M192 = 2'd1,
    MODE_M128 = 2'd2
  } mode_t;

  localparam logic [1:0] MODE_RESERVED = 2'd3;
  localparam logic [1:0] MODE_DEFAULT = MODE_M256;

  function automatic logic [8:0] block_width(input logic [1:0] mode);
    case (mode)
      MODE_M192: block_width = 9'd192;
      MODE_M128: block_width = 9'd128;
      default: block_width = 9'd256;
    endcase
  endfunction

  function automatic logic [9:0] words_per_block(input logic [1:0] mode);
    case (mode)
      MODE_M192: words_per_block = 10'd288;
      MODE_M128: words_per_block = 10'd128;
      default: words_per_block = 10'd512;
    endcase
  endfunction

  function automatic logic [9:0] block_period(input logic [1:0] mode);
    case (mode)
      MODE_M192: block_period = 10'd384;
      MODE_M128: block_period = 10'd256;
      default: block_period = 10'd512;
    endcase
  endfunction

  function automatic logic [8:0] payload_words(input logic [1:0] mode);
    case (mode)
      MODE_M192: payload_words = 9'd243;
      MODE_M128: payload_words = 9'd98;
      default: payload_words = 9'd452;
    endcase
  endfunction

endpackage
