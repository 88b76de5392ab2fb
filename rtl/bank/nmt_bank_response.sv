module nmt_bank_response
  import nmt_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              push,
  input  logic              push_line,
  input  logic [BEAT_W-1:0] push_first,
  input  logic [BEAT_W-1:0] push_second,
  input  logic              push_error,
  input  logic [3:0]        push_op,
  input  logic              push_size,
  input  logic [1:0]        push_src,
  input  logic [CTX_W-1:0]  push_ctx,

  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [BEAT_W-1:0] rsp_data,
  output logic              rsp_last,
  output logic              rsp_error,
  output logic [3:0]        rsp_op,
  output logic              rsp_size,
  output logic [1:0]        rsp_src,
  output logic [CTX_W-1:0]  rsp_ctx,

  output logic              pop,
  output logic              occupied_next
);

  // the head is a register of its own, so the store is a power of two and
  // its pointers wrap by themselves
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE_DEPTH);
  localparam int COUNT_W = $clog2(STORE_DEPTH + 1);
  localparam int ENTRY_W = BEAT_W + CTX_W + 1 + 1 + 4 + 1 + 2;

  logic                 head_valid;
  logic [ENTRY_W-1:0]   head_entry;
  logic                 head_free;
  logic                 head_load;
  logic                 from_store;
  logic                 direct;

  logic [ENTRY_W-1:0]   entries [STORE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic                 store_empty;

  logic [ENTRY_W-1:0]   first_entry;
  logic [ENTRY_W-1:0]   second_entry;

  // a line read gives two beats, the second marked last
  assign first_entry = {push_first, push_ctx, ~push_line, push_error, push_op, push_size, push_src};
  assign second_entry = {push_second, push_ctx, 1'b1, push_error, push_op, push_size, push_src};

  // head
  // rsp_ready only decides whether the head reloads, and its data select
  // comes from registers.
  assign pop = head_valid & rsp_ready;
  assign store_empty = (count == '0);
  assign head_free = ~head_valid | pop;
  assign from_store = head_free & ~store_empty;
  assign direct = head_free & store_empty & push;
  assign head_load = from_store | direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= store_empty ? first_entry : entries[read_pointer];
    end
  end

  assign {rsp_data, rsp_ctx, rsp_last, rsp_error, rsp_op, rsp_size, rsp_src} = head_entry;
  assign rsp_valid = head_valid;

  // store, one gate per entry, opened by either beat's write
  // Every pushed beat is written whether or not the head takes it at once,
  // so the writes do not wait on rsp_ready. A beat that goes straight to the
  // head is skipped by moving the read pointer past it. The head itself
  // stays on the free clock because its load follows rsp_ready late in the
  // cycle.
  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_store
    logic               first_here;
    logic               second_here;
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    assign first_here = push & (write_pointer == POINTER_W'(slot));
    assign second_here = push_line & (write_pointer + 1'b1 == POINTER_W'(slot));

    nmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here | second_here | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= first_here ? first_entry : second_entry;
    end

    assign entries[slot] = entry;
  end

  assign count_next = count + COUNT_W'(push) + COUNT_W'(push_line) - COUNT_W'(head_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push) + POINTER_W'(push_line);
      read_pointer <= read_pointer + POINTER_W'(head_load);
      count <= count_next;
    end
  end

  // busy may stay up one cycle after the last pop, which keeps rsp_ready off it
  assign occupied_next = head_valid | ~store_empty | push;

  response_room: assert property (@(posedge clk) disable iff (!rst_n) count_next <= COUNT_W'(STORE_DEPTH));
  response_store_behind_head: assert property (@(posedge clk) disable iff (!rst_n) head_valid || store_empty);

endmodule
