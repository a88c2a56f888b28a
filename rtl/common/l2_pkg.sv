// Monchiquite-L2 shared sizes and encodings

package l2_pkg;

  // address split
  localparam int ADDR_W      = 40;
  localparam int LINE_W      = 31;
  localparam int TAG_W       = 25;
  localparam int SET_W       = 6;
  localparam int SETS        = 64;
  localparam int WAYS        = 8;
  localparam int BEAT_W      = 256;
  localparam int STRB_W      = 32;
  localparam int LINE_BITS   = 512;

  // port fields
  localparam int REQ_ID_W    = 6;
  localparam int SNP_ID_W    = 4;
  localparam int BUF_ID_W    = 3;
  localparam int SLICE_W     = 3;
  localparam int SLICES      = 8;
  localparam int SLICE_SCAN  = 20;
  localparam int TOP_SCAN    = 32;

  // encoded tag entry: 25-bit tag with 7 SEC-DED bits
  localparam int TAG_CODE_W  = 32;

  // data row and check row
  localparam int DATA_ROW_W  = 128;
  localparam int CHECK_ROW_W = 64;
  localparam int DATA_ROWS   = 256;

  // line states
  localparam logic [1:0] ST_INVALID = 2'b00;
  localparam logic [1:0] ST_CLEAN   = 2'b01;
  localparam logic [1:0] ST_DIRTY   = 2'b11;

  // scheduler commands
  localparam logic [2:0] CMD_LOCK     = 3'd0;
  localparam logic [2:0] CMD_DRAIN    = 3'd1;
  localparam logic [2:0] CMD_MARCH    = 3'd2;
  localparam logic [2:0] CMD_RELEASE  = 3'd3;
  localparam logic [2:0] CMD_EVACUATE = 3'd4;
  localparam logic [2:0] CMD_PRODTEST = 3'd5;

  // error event kinds
  localparam logic [2:0] ERR_TAG_CORR   = 3'd0;
  localparam logic [2:0] ERR_TAG_UNCORR = 3'd1;
  localparam logic [2:0] ERR_DATA_CORR  = 3'd2;
  localparam logic [2:0] ERR_DATA_UNCORR= 3'd3;
  localparam logic [2:0] ERR_STATE_PAR  = 3'd4;
  localparam logic [2:0] ERR_FILL_DROP  = 3'd5;
  localparam logic [2:0] ERR_LRU_PAR    = 3'd6;
  localparam logic [2:0] ERR_LOST       = 3'd7;

  // checkerboard background: bit b of row r is (r + b) mod 2, inverted for value 1
  function automatic logic [255:0] checkerboard(input logic [7:0] row, input logic value);
    logic [255:0] pattern;
    for (int b = 0; b < 256; b++) begin
      pattern[b] = row[0] ^ b[0] ^ value;
    end
    return pattern;
  endfunction

  // SEC-DED codes
  localparam int TAG_CHECK_W  = 7;
  localparam int DATA_W       = 64;
  localparam int DATA_CHECK_W = 8;

  // A poisoned word is stored with two check bits inverted, which decodes as a double error.
  localparam logic [7:0] POISON_FLIP = 8'h03;

  // The columns of both parity-check matrices are rotations of a few odd-weight seeds. Whole
  // rotation classes keep the check bits' XOR trees nearly equal.
  function automatic logic [6:0] tag_ecc_column(input int index);
    logic [6:0] seed;
    int         shift;
    case (index / 7)
      0:       seed = 7'b0000111;
      1:       seed = 7'b0001011;
      2:       seed = 7'b0001101;
      default: seed = 7'b0010101;
    endcase
    shift = index % 7;
    return (seed << shift) | (seed >> (7 - shift));
  endfunction

  function automatic logic [7:0] data_ecc_column(input int index);
    logic [7:0] seed;
    int         shift;
    case (index / 8)
      0:       seed = 8'b00000111;
      1:       seed = 8'b00001011;
      2:       seed = 8'b00001101;
      3:       seed = 8'b00010011;
      4:       seed = 8'b00010101;
      5:       seed = 8'b00011001;
      6:       seed = 8'b00100101;
      default: seed = 8'b00011111;
    endcase
    shift = index % 8;
    return (seed << shift) | (seed >> (8 - shift));
  endfunction

  // tag bits covered by one check bit
  function automatic logic [24:0] tag_ecc_row(input int check_index);
    logic [24:0] row;
    logic [6:0]  column;
    for (int j = 0; j < 25; j++) begin
      column = tag_ecc_column(j);
      row[j] = column[check_index];
    end
    return row;
  endfunction

  // data bits covered by one check bit
  function automatic logic [63:0] data_ecc_row(input int check_index);
    logic [63:0] row;
    logic [7:0]  column;
    for (int j = 0; j < 64; j++) begin
      column = data_ecc_column(j);
      row[j] = column[check_index];
    end
    return row;
  endfunction

  // state row: {parity, state} of way w at bits [3w+2:3w], then the pseudo-LRU bits and their parity
  localparam int STATE_FIELD_W = 3;
  localparam int LRU_LSB       = 24;
  localparam int LRU_W         = 7;
  localparam int LRU_PARITY    = 31;

endpackage
