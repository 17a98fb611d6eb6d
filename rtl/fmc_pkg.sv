package fmc_pkg;

  // sizes
  localparam int TRACKER_ENTRIES = 8;
  localparam int ENTRY_W = $clog2(TRACKER_ENTRIES);
  localparam int ID_W = 6;
  localparam int MESH_ID_W = 8;
  localparam int LINE_W = 30;
  localparam int NEAR_LINE_W = 28;
  localparam int FAR_LINE_W = 30;
  localparam int SET_W = 22;
  localparam int INDEX_W = 8;
  localparam int GROUP_TAG_W = 14;
  localparam int WAYS = 4;

  // near and far request ids: entry number, or the swap engine's own
  localparam logic ID_SWAP = 1'b1;

  // remap word fields
  localparam int WORD_VALID = 55;
  localparam int WORD_TAG_LSB = 41;
  localparam int WORD_VECTOR_LSB = 17;

  // remap table base, near line address of set 0's word
  localparam logic [NEAR_LINE_W-1:0] TABLE_BASE_LINE = 28'(27'h7F8_0000);

  // link
  localparam logic [3:0] OP_READ_REQ = 4'd1;
  localparam logic [3:0] OP_WRITE_REQ = 4'd2;
  localparam logic [3:0] OP_READ_RSP = 4'd3;
  localparam logic [3:0] OP_WRITE_RSP = 4'd4;
  localparam logic [31:0] FLUSH_WORD = 32'hF1A5_C0DE;
  localparam logic [31:0] FLUSH_ACK_WORD = 32'hAC4E_C0DE;
  localparam logic [23:0] FLUSH_PREFIX = 24'hF1A5C0;
  localparam logic [23:0] FLUSH_ACK_PREFIX = 24'hAC4EC0;
  localparam int FLUSH_GAP = 8;

  // destinations
  typedef enum logic [1:0] {
    DEST_NEAR = 2'd0,
    DEST_FAR = 2'd1,
    DEST_BUFFER = 2'd2,
    DEST_ERROR = 2'd3
  } dest_t;

endpackage
