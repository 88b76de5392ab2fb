module nmt_bank_queue
  import nmt_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               req_valid,
  output logic               req_ready,
  input  logic [3:0]         req_op,
  input  logic               req_size,
  input  logic [INDEX_W-1:0] req_index,
  input  logic [127:0]       req_data,
  input  logic [1:0]         req_src,
  input  logic [CTX_W-1:0]   req_ctx,

  output logic               head_valid,
  output logic               head_line,
  output logic               head_reads,
  output logic [3:0]         head_op,
  output logic               head_size,
  output logic [INDEX_W-1:0] head_index,
  output logic [127:0]       head_data,
  output logic [1:0]         head_src,
  output logic [CTX_W-1:0]   head_ctx,
  input  logic               head_take,

  output logic               occupied_next
);

  // the head register is one of the queue's entries
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int ENTRY_W = 2 + 4 + 1 + INDEX_W + 128 + 2 + CTX_W;
  localparam int POINTER_W = $clog2(STORE_DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 2);
  localparam int READ_SLOTS = 2 ** POINTER_W;
  localparam logic [POINTER_W-1:0] LAST_SLOT = POINTER_W'(STORE_DEPTH - 1);
  localparam logic [COUNT_W-1:0] READY_LIMIT = COUNT_W'(DEPTH);

  logic                 input_valid;
  logic                 input_valid_next;
  logic                 input_line;
  logic                 input_reads;
  logic [ENTRY_W-1:0]   input_entry;

  logic [ENTRY_W-1:0]   entries [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] entry_clk;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic                 store_empty;
  logic [ENTRY_W-1:0]   read_table [READ_SLOTS];
  logic [ENTRY_W-1:0]   store_head;
  logic                 push;
  logic                 pop;

  logic                 held_valid;
  logic                 held_valid_next;
  logic [ENTRY_W-1:0]   held_entry;
  logic                 held_free;
  logic                 held_clk;
  logic                 input_direct;
  logic                 input_to_held;
  logic [COUNT_W-1:0]   occupancy_next;

  // input register
  // It always moves on in the cycle after the transfer, so it loads every
  // cycle without a hold path. Line reads and reading operations are decoded
  // here to keep the decode off the issue path.
  assign input_valid_next = req_valid & req_ready;
  assign input_line = (req_op == OP_LINE);
  assign input_reads = (req_op == OP_LOAD) | ((req_op >= OP_ADD) & (req_op <= OP_CAS)) | (req_op == OP_OR)
                       | (req_op == OP_AND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    input_entry <= {input_line, input_reads, req_op, req_size, req_index, req_data, req_src, req_ctx};
  end

  // head: the head register, else the input register
  // An empty head register implies an empty store, so the input register is
  // then the oldest request.
  assign head_valid = held_valid | input_valid;
  assign {head_line, head_reads, head_op, head_size, head_index, head_data, head_src, head_ctx} = held_valid ? held_entry : input_entry;

  assign held_free = ~held_valid | head_take;
  assign input_direct = ~held_valid & head_take;
  assign store_empty = (count == '0);
  assign pop = held_free & ~store_empty;
  assign input_to_held = held_free & store_empty & input_valid & ~input_direct;
  assign push = input_valid & ~input_direct & ~input_to_held;

  // head register
  assign held_valid_next = held_valid ? (~head_take | ~store_empty | input_valid) : input_to_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  // The store need not be a power of two, so it is read through a
  // power-of-two table whose slots past the store read 0.
  always_comb begin
    for (int slot = 0; slot < STORE_DEPTH; slot++) begin
      read_table[slot] = entries[slot];
    end
    for (int slot = STORE_DEPTH; slot < READ_SLOTS; slot++) begin
      read_table[slot] = '0;
    end
  end

  assign store_head = read_table[read_pointer];

  // Every local gate is opened by reset, so the gated registers see the same
  // edges in reset as the ungated ones; their contents are unused until written.
  nmt_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (pop | input_to_held),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_entry <= pop ? store_head : input_entry;
  end

  // store, one gate per entry, opened in the cycle that writes it
  // The push term follows the issue stage's take, so this path ends at the
  // gate's enable.
  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_store
    logic [ENTRY_W-1:0] entry;

    nmt_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == POINTER_W'(slot))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      entry <= input_entry;
    end

    assign entries[slot] = entry;
  end

  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // ready for one more only if it fits without any issue in between
  assign occupancy_next = count_next + COUNT_W'(held_valid_next) + COUNT_W'(input_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= (occupancy_next < READY_LIMIT);
    end
  end

  assign occupied_next = (occupancy_next != '0);

  store_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !push || pop || (count != COUNT_W'(STORE_DEPTH)));
  head_before_store: assert property (@(posedge clk) disable iff (!rst_n) held_valid || store_empty);

endmodule
