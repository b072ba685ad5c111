package mtt_pkg;

  // slice sizing
  localparam int QUEUE_DEPTH = 16;

  localparam int NUM_SLICES = 4;
  localparam int NUM_REGIONS = 1024;
  localparam int BLOCKS_PER_SLICE = 64;
  localparam int EXTENTS_PER_BLOCK = 32;
  localparam int MAX_BLOCKS = 8;
  localparam int MAX_EXTENTS = 256;
  localparam int PAYLOAD_WIDTH = 1088;

  // segment status codes
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_KEY = 3'd1;
  localparam logic [2:0] STATUS_RIGHTS = 3'd2;
  localparam logic [2:0] STATUS_RANGE = 3'd3;
  localparam logic [2:0] STATUS_LENGTH = 3'd4;
  localparam logic [2:0] STATUS_FILL = 3'd5;

  // request port word
  typedef struct packed {
    logic [3:0] access;
    logic [11:0] tag;
    logic [31:0] length;
    logic [47:0] offset;
    logic [31:0] key;
  } request_t;

  // segment port word
  typedef struct packed {
    logic [15:0] reserved;
    logic [2:0] status;
    logic last;
    logic [11:0] tag;
    logic [31:0] length;
    logic [63:0] address;
  } segment_t;

  // descriptor row
  typedef struct packed {
    logic [20:0] reserved;
    logic [57:0] list_address;
    logic [3:0] rights;
    logic [8:0] extent_count;
    logic [3:0] block_count;
    logic [5:0] first_block;
    logic [1:0] slice;
    logic [21:0] key_tag;
    logic resident;
    logic valid;
  } descriptor_t;

  // extent row, also its layout in host memory
  typedef struct packed {
    logic [63:0] physical_base;
    logic [31:0] page_count;
    logic [31:0] start_page;
  } extent_t;

  // dispatch channel, top to slice
  typedef struct packed {
    logic [8:0] extent_count;
    logic [5:0] first_block;
    logic [31:0] length;
    logic [43:0] offset;
    logic [11:0] tag;
    logic [2:0] status;
  } dispatch_t;

  localparam int DISPATCH_WIDTH = $bits(dispatch_t);

  // fill channel kinds
  localparam logic [1:0] FILL_EXTENTS = 2'd0;
  localparam logic [1:0] FILL_GROUP_FENCE = 2'd1;
  localparam logic [1:0] FILL_ROOT_FENCE = 2'd2;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_DESC_WORD0 = 12'h010;
  localparam logic [11:0] REG_DESC_WORD1 = 12'h014;
  localparam logic [11:0] REG_DESC_WORD2 = 12'h018;
  localparam logic [11:0] REG_DESC_WORD3 = 12'h01c;
  localparam logic [11:0] REG_DESC_WRITE = 12'h020;
  localparam logic [11:0] REG_INVALIDATE = 12'h024;
  localparam logic [11:0] REG_FILL_ERROR = 12'h030;
  localparam logic [11:0] REG_THERM_TEMP = 12'h040;
  localparam logic [11:0] REG_THERM_CONTROL = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h4d54_5401;

endpackage
