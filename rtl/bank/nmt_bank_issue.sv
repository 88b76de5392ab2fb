module nmt_bank_issue
  import nmt_pkg::*;
#(
  parameter int RESPONSE_DEPTH = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               head_valid,
  input  logic               head_line,
  input  logic               head_reads,
  input  logic [3:0]         head_op,
  input  logic               head_size,
  input  logic [INDEX_W-1:0] head_index,
  input  logic [127:0]       head_data,
  input  logic [1:0]         head_src,
  input  logic [CTX_W-1:0]   head_ctx,
  output logic               head_take,

  input  logic               response_pop,

  output logic [3:0]         sram_read_enable,
  output logic [6:0]         sram_read_row,

  output logic               read_valid,
  output logic [3:0]         read_op,
  output logic               read_size,
  output logic [6:0]         read_row,
  output logic [1:0]         read_word,
  output logic               read_half,
  output logic [1:0]         read_src,
  output logic [CTX_W-1:0]   read_ctx,
  output logic               read_line,
  output logic               read_error,
  output logic               read_zero_data,
  output logic               read_add,
  output logic               read_minmax,
  output logic               read_max,
  output logic               read_signed,
  output logic               read_replace,
  output logic               read_cas,
  output logic [3:0]         read_write_word,
  output logic [1:0]         read_mask,
  output logic [63:0]        read_operand,
  output logic [63:0]        read_swap_value,

  output logic               occupied_next
);

  localparam int CREDITS_W = $clog2(RESPONSE_DEPTH + 1);
  localparam logic [CREDITS_W-1:0] CREDITS_FULL = CREDITS_W'(RESPONSE_DEPTH);

  logic [6:0]           head_row;
  logic [1:0]           head_word;
  logic                 head_half;
  logic                 is_store;
  logic                 is_atomic;
  logic                 is_error;
  logic                 writes_word;
  logic [3:0]           word_select;
  logic [1:0]           head_mask;
  logic [63:0]          head_operand;
  logic [63:0]          head_swap_value;

  logic [CREDITS_W-1:0] credits;
  logic [CREDITS_W-1:0] credits_next;
  logic [CREDITS_W-1:0] credits_taken;
  logic                 credits_ok;

  assign {head_row, head_word, head_half} = head_index;

  // decode, line and reads come decoded from the queue
  assign is_store = (head_op == OP_STORE);
  assign is_atomic = ((head_op >= OP_ADD) & (head_op <= OP_CAS)) | (head_op == OP_OR) | (head_op == OP_AND);
  assign is_error = (head_op == OP_FENCE) | (head_op > OP_AND);
  assign writes_word = is_store | is_atomic;

  always_comb begin
    word_select = 4'b0000;
    word_select[head_word] = 1'b1;
  end

  // a 32-bit value is copied into both halves, and the write mask picks one
  assign head_mask = head_size ? 2'b11 : {head_half, ~head_half};
  assign head_operand = head_size ? head_data[63:0] : {2{head_data[31:0]}};
  assign head_swap_value = head_size ? head_data[127:64] : {2{head_data[95:64]}};

  // response credits, two for a line read
  assign credits_ok = head_line ? (credits >= CREDITS_W'(2)) : (credits != '0);
  assign head_take = head_valid & credits_ok;
  assign credits_taken = head_take ? (head_line ? CREDITS_W'(2) : CREDITS_W'(1)) : '0;
  assign credits_next = credits - credits_taken + CREDITS_W'(response_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS_FULL;
    end else begin
      credits <= credits_next;
    end
  end

  // sram read
  assign sram_read_enable = head_take ? ({4{head_line}} | ({4{head_reads}} & word_select)) : 4'b0000;
  assign sram_read_row = head_row;

  // read stage register
  // Atomics always write, the old value when the compare leaves the word
  // alone, so the write and the forwarding never wait on the compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_write_word <= 4'b0000;
    end else begin
      read_valid <= head_take;
      read_write_word <= (head_take & writes_word) ? word_select : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    read_op <= head_op;
    read_size <= head_size;
    read_row <= head_row;
    read_word <= head_word;
    read_half <= head_half;
    read_src <= head_src;
    read_ctx <= head_ctx;
    read_line <= head_line;
    read_error <= is_error;
    read_zero_data <= is_store | is_error;
    read_add <= (head_op == OP_ADD);
    // or and and take the spare codes of the compare controls: max alone for or, signed alone for and
    read_minmax <= (head_op >= OP_MIN) & (head_op <= OP_MAXU);
    read_max <= (head_op == OP_MAX) | (head_op == OP_MAXU) | (head_op == OP_OR);
    read_signed <= (head_op == OP_MIN) | (head_op == OP_MAX) | (head_op == OP_AND);
    read_replace <= is_store | (head_op == OP_SWAP);
    read_cas <= (head_op == OP_CAS);
    read_mask <= head_mask;
    read_operand <= head_operand;
    read_swap_value <= head_swap_value;
  end

  assign occupied_next = head_take;

  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDITS_FULL);

endmodule
