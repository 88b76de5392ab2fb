package nmt_tb_pkg;

  import nmt_pkg::*;

  // fetch-and-or and fetch-and-and, as the interface specification numbers them
  localparam logic [3:0] OP_FETCH_OR  = 4'd11;
  localparam logic [3:0] OP_FETCH_AND = 4'd12;

  // scoreboard sources of one word
  localparam int SOURCE_CORE0   = 0;
  localparam int SOURCE_CORE1   = 1;
  localparam int SOURCE_NETWORK = 2;

  localparam int WORDS         = 2048;
  localparam int INBOUND_DEPTH = 64;
  localparam int CREDIT_DELAY  = 32;
  localparam int CREDIT_EARLY  = CREDIT_DELAY - 1;
  localparam int CREDIT_LATE   = CREDIT_DELAY + 4;
  localparam int STALE_TAG     = 248;

  // register offsets
  localparam logic [7:0] REG_OWNER_MAP     = 8'h00;
  localparam logic [7:0] REG_THRESHOLDS    = 8'h04;
  localparam logic [7:0] REG_FENCE_STATUS  = 8'h08;
  localparam logic [7:0] REG_IRQ_STATUS    = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE    = 8'h10;
  localparam logic [7:0] REG_SNAPSHOT      = 8'h14;
  localparam logic [7:0] REG_BANK_REQUESTS = 8'h20;
  localparam logic [7:0] REG_REMOTE_SENT   = 8'h30;
  localparam logic [7:0] REG_REMOTE_SERVED = 8'h34;
  localparam logic [7:0] REG_FLITS_IN      = 8'h38;
  localparam logic [7:0] REG_FLITS_OUT     = 8'h3C;
  localparam logic [7:0] REG_ATOMICS       = 8'h40;
  localparam logic [7:0] REG_DROPPED       = 8'h44;

  // directed case records
  localparam int RECORD_W     = 512;
  localparam int KIND_END     = 0;
  localparam int KIND_CORE    = 1;
  localparam int KIND_NETWORK = 2;
  localparam int KIND_WRITE   = 3;
  localparam int KIND_READ    = 4;
  localparam int KIND_BARRIER = 5;
  localparam int KIND_ALU     = 6;

  typedef struct {
    logic [3:0]   op;
    logic         size;
    logic [39:0]  addr;
    logic [63:0]  data;
    logic [63:0]  swap;
    int           tag;
    int           gap;
    int           note;
    bit           has_expect;
    logic [255:0] expect_data;
    bit           expect_error;
    bit           expect_remote;
  } core_request_t;

  typedef struct {
    bit               valid;
    int               serial;
    core_request_t    req;
    bit               remote;
    bit               fence;
    bit               reserved;
    logic [5:0]       dest;
    logic [5:0]       own;
    longint           accept;
    longint           first_beat;
    int               beats;
    logic [3:0][10:0] words;
    int               nwords;
    bit               sent;
    bit               injected;
    int               answer_flits;
    logic [255:0]     rdata;
    bit               rerror;
  } core_record_t;

  typedef struct {
    int          serial;
    int          source;
    logic [3:0]  op;
    logic        size;
    logic        half;
    logic [63:0] operand;
    logic [63:0] swap;
    longint      accept;
    bit          responded;
    logic [63:0] rsp;
    longint      done;
  } word_op_t;

  typedef struct {
    int          index0;
    int          index1;
    int          index2;
    logic [63:0] value;
    logic [1:0]  known;
  } word_state_t;

  typedef struct {
    bit           valid;
    int           serial;
    logic [5:0]   source;
    logic         port;
    logic [7:0]   tag;
    logic [3:0]   op;
    logic         size;
    logic [13:0]  offset;
    logic [63:0]  payload;
    logic [63:0]  swap;
    longint       accept;
    bit           injected;
    bit           has_expect;
    logic [255:0] expect_data;
    bit           expect_error;
  } net_record_t;

  // kind: 0 network request, 1 answer to an outstanding remote request, 2 unexpected answer
  typedef struct {
    logic [383:0] flits;
    int           count;
    longint       ready;
    int           kind;
    int           key;
    int           port;
    int           tag;
    int           serial;
  } packet_t;

  typedef struct {
    int w_load;
    int w_store;
    int w_line;
    int w_atomic;
    int w_cas32;
    int w_cas64;
    int w_fence;
    int w_reserved;
    int remote_pct;
    int bank_mask;
    int hot_pct;
    int size64_pct;
    int gap_pct;
  } profile_t;

  typedef struct {
    bit          write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          other;
    int          id;
    int          gap;
  } ahb_request_t;

  typedef struct {
    bit          done;
    bit          error;
    bit          cut;
    logic [31:0] rdata;
  } ahb_result_t;

  function automatic bit is_reserved(input logic [3:0] op);
    return op > OP_FETCH_AND;
  endfunction

  function automatic bit is_atomic(input logic [3:0] op);
    return (op >= OP_ADD && op <= OP_CAS) || op == OP_FETCH_OR || op == OP_FETCH_AND;
  endfunction

  // one of the single-flit atomics, or and and among them
  function automatic logic [3:0] random_atomic();
    int pick;
    pick = $urandom_range(0, 7);
    if (pick == 6)
      return OP_FETCH_OR;
    if (pick == 7)
      return OP_FETCH_AND;
    return 4'(OP_ADD + pick);
  endfunction

  // one operation on one 64-bit word
  function automatic void execute(input logic [63:0] old, input logic [3:0] op, input logic size,
                                  input logic half, input logic [63:0] operand, input logic [63:0] swap,
                                  output logic [63:0] new_value, output logic [63:0] response);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] s;
    logic [63:0] r;
    logic        less_signed;
    logic        less_unsigned;

    a = size ? old : {32'd0, (half ? old[63:32] : old[31:0])};
    b = size ? operand : {32'd0, operand[31:0]};
    s = size ? swap : {32'd0, swap[31:0]};
    less_signed   = size ? ($signed(a) < $signed(b)) : ($signed(a[31:0]) < $signed(b[31:0]));
    less_unsigned = a < b;

    response = a;
    r = a;
    case (op)
      OP_LOAD, OP_LINE: r = a;
      OP_STORE: begin
        r = b;
        response = 64'd0;
      end
      OP_ADD:  r = a + b;
      OP_MIN:  r = less_signed ? a : b;
      OP_MAX:  r = less_signed ? b : a;
      OP_MINU: r = less_unsigned ? a : b;
      OP_MAXU: r = less_unsigned ? b : a;
      OP_SWAP: r = b;
      OP_CAS:  r = (a == b) ? s : a;
      OP_FETCH_OR:  r = a | b;
      OP_FETCH_AND: r = a & b;
      default: response = 64'd0;
    endcase

    if (!size)
      r = {32'd0, r[31:0]};
    if (size)
      new_value = r;
    else if (half)
      new_value = {r[31:0], old[31:0]};
    else
      new_value = {old[63:32], r[31:0]};
  endfunction

  // contents of the memory of another tile before any write
  function automatic logic [63:0] remote_initial(input logic [5:0] tile, input logic [10:0] word);
    logic [63:0] key;
    key = {47'd0, tile, word};
    return (key * 64'h9E37_79B9_7F4A_7C15) ^ 64'hA5A5_5A5A_0F0F_F0F0;
  endfunction

  // owner field {y, x} of an address under OWNER_MAP
  function automatic logic [5:0] owner_field(input logic [39:0] addr, input logic [4:0] field_pos);
    logic [45:0] wide;
    int          low;
    wide = {6'd0, addr};
    low = 14 + int'(field_pos);
    return wide[low +: 6];
  endfunction

  // address whose owner field holds tile {y, x}, other upper bits from filler
  function automatic logic [39:0] place_tile(input logic [13:0] offset, input logic [5:0] tile,
                                             input logic [4:0] field_pos, input logic [39:0] filler);
    logic [45:0] wide;
    int          low;
    wide = {6'd0, filler};
    low = 14 + int'(field_pos);
    wide[low +: 6] = tile;
    wide[13:0] = offset;
    return wide[39:0];
  endfunction

  function automatic logic [127:0] header(input logic [5:0] dest, input logic [5:0] source,
                                          input logic port, input logic [7:0] tag, input logic [3:0] op,
                                          input logic size, input logic [13:0] offset, input logic error);
    logic [127:0] flit;
    flit = '0;
    flit[HDR_DEST_X +: 3] = dest[2:0];
    flit[HDR_DEST_Y +: 3] = dest[5:3];
    flit[HDR_SRC_X +: 3] = source[2:0];
    flit[HDR_SRC_Y +: 3] = source[5:3];
    flit[HDR_PORT] = port;
    flit[HDR_TAG +: 8] = tag;
    flit[HDR_OP +: 4] = op;
    flit[HDR_SIZE] = size;
    flit[HDR_OFFSET +: 14] = offset;
    flit[HDR_ERROR] = error;
    return flit;
  endfunction

  function automatic logic [5:0] flit_dest(input logic [127:0] flit);
    return {flit[HDR_DEST_Y +: 3], flit[HDR_DEST_X +: 3]};
  endfunction

  function automatic logic [5:0] flit_source(input logic [127:0] flit);
    return {flit[HDR_SRC_Y +: 3], flit[HDR_SRC_X +: 3]};
  endfunction

  // flits of a request packet
  function automatic int request_flits(input logic [3:0] op);
    return (op == OP_CAS) ? 2 : 1;
  endfunction

  // flits of a response packet
  function automatic int response_flits(input logic [3:0] op);
    return (op == OP_LINE) ? 3 : 1;
  endfunction

endpackage
