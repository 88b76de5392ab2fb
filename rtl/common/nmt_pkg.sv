package nmt_pkg;

  // request operations
  localparam logic [3:0] OP_LOAD  = 4'd0;
  localparam logic [3:0] OP_STORE = 4'd1;
  localparam logic [3:0] OP_LINE  = 4'd2;
  localparam logic [3:0] OP_ADD   = 4'd3;
  localparam logic [3:0] OP_MIN   = 4'd4;
  localparam logic [3:0] OP_MAX   = 4'd5;
  localparam logic [3:0] OP_MINU  = 4'd6;
  localparam logic [3:0] OP_MAXU  = 4'd7;
  localparam logic [3:0] OP_SWAP  = 4'd8;
  localparam logic [3:0] OP_CAS   = 4'd9;
  localparam logic [3:0] OP_FENCE = 4'd10;
  localparam logic [3:0] OP_OR    = 4'd11;
  localparam logic [3:0] OP_AND   = 4'd12;

  // access size
  localparam logic SIZE_32 = 1'b0;
  localparam logic SIZE_64 = 1'b1;

  // request sources and response targets
  localparam logic [1:0] SRC_CORE0 = 2'd0;
  localparam logic [1:0] SRC_CORE1 = 2'd1;
  localparam logic [1:0] SRC_NET   = 2'd2;

  // sizes
  localparam int ADDR_W    = 40;
  localparam int OFFSET_W  = 14;
  localparam int INDEX_W   = 10;
  localparam int TAG_W     = 8;
  localparam int CTX_W     = 15;
  localparam int FLIT_W    = 128;
  localparam int BEAT_W    = 128;
  localparam int CREDIT_W  = 7;
  localparam int PENDING_W = 9;

  // scan chains per level
  localparam int BANK_SCAN_CHAINS   = 16;
  localparam int MSG_SCAN_CHAINS    = 16;
  localparam int TOP_CORE_CHAINS    = 8;
  localparam int TOP_FABRIC_CHAINS  = 2;
  localparam int SCAN_CHAINS        = 4 * BANK_SCAN_CHAINS + MSG_SCAN_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // head flit header fields, bit positions within the flit
  localparam int HDR_DEST_X = 125;
  localparam int HDR_DEST_Y = 122;
  localparam int HDR_SRC_X  = 119;
  localparam int HDR_SRC_Y  = 116;
  localparam int HDR_PORT   = 115;
  localparam int HDR_TAG    = 107;
  localparam int HDR_OP     = 103;
  localparam int HDR_SIZE   = 102;
  localparam int HDR_OFFSET = 88;
  localparam int HDR_ERROR  = 87;

endpackage
