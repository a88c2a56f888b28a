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
  localparam int TOP_SCAN    = 12;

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

  // checkerboard background: bit b of row r is (r + b) mod 2, inverted for value 1
  function automatic logic [255:0] checkerboard(input logic [7:0] row, input logic value);
    logic [255:0] pattern;
    for (int b = 0; b < 256; b++) begin
      pattern[b] = row[0] ^ b[0] ^ value;
    end
    return pattern;
  endfunction

endpackage
