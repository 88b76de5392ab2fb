module nmt_port_stage
  import nmt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [3:0]          req_op,
  input  logic                req_size,
  input  logic [ADDR_W-1:0]   req_addr,
  input  logic [63:0]         req_data,
  input  logic [TAG_W-1:0]    req_tag,

  input  logic [2:0]          own_x,
  input  logic [2:0]          own_y,
  input  logic [4:0]          field_pos,

  input  logic                rsp_done,
  input  logic [TAG_W-1:0]    rsp_done_tag,

  output logic                head_valid,
  output logic [4:0]          head_target,
  output logic [3:0]          head_op,
  output logic                head_size,
  output logic [OFFSET_W-1:0] head_offset,
  output logic [127:0]        head_data,
  output logic [TAG_W-1:0]    head_tag,
  output logic [5:0]          head_dest,
  input  logic                head_pop
);

  typedef struct packed {
    logic [4:0]          target;
    logic [3:0]          op;
    logic                size;
    logic [OFFSET_W-1:0] offset;
    logic [127:0]        data;
    logic [TAG_W-1:0]    tag;
    logic [5:0]          dest;
  } request_t;

  // pin transfers
  logic accept;
  logic accept_first;
  logic accept_second;
  logic expect_second;
  logic expect_second_next;

  assign accept = req_valid & req_ready;
  assign accept_first = accept & !expect_second;
  assign accept_second = accept & expect_second;

  // a 64-bit compare-and-swap is followed by its swap value
  assign expect_second_next = expect_second ? !accept : (accept & (req_op == OP_CAS) & (req_size == SIZE_64));

  // input register
  logic                in_valid;
  logic                in_valid_next;
  logic [3:0]          in_op;
  logic                in_size;
  logic [ADDR_W-1:0]   in_addr;
  logic [63:0]         in_data_low;
  logic [63:0]         in_data_high;
  logic [TAG_W-1:0]    in_tag;
  logic                in_clk;
  logic                in_high_clk;

  nmt_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept_first | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  nmt_clock_gate u_in_high_gate (
    .clk         (clk),
    .enable      (accept_second | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (in_high_clk)
  );

  always_ff @(posedge in_clk) begin
    in_op <= req_op;
    in_size <= req_size;
    in_addr <= req_addr;
    in_data_low <= req_data;
    in_tag <= req_tag;
  end

  always_ff @(posedge in_high_clk) begin
    in_data_high <= req_data;
  end

  // decode
  logic [5:0]  field;
  logic        local_hit;
  logic        is_fence;
  logic        is_reserved;
  logic        is_cas;
  logic        to_engine;
  request_t    decoded;

  // field bits above the address read as zero
  assign field = 6'({6'b0, in_addr[ADDR_W-1:14]} >> field_pos);
  assign local_hit = (field == {own_y, own_x});
  assign is_fence = (in_op == OP_FENCE);
  assign is_reserved = (in_op > OP_AND);
  assign is_cas = (in_op == OP_CAS);
  assign to_engine = is_fence | (!is_reserved & !local_hit);

  always_comb begin
    decoded.target = to_engine ? 5'b10000 : {1'b0, 4'b0001 << in_addr[6:5]};
    decoded.op = in_op;
    decoded.size = in_size;
    decoded.offset = in_addr[OFFSET_W-1:0];
    decoded.tag = in_tag;
    decoded.dest = field;
    if (is_cas && in_size == SIZE_64) begin
      decoded.data = {in_data_high, in_data_low};
    end else if (is_cas) begin
      decoded.data = {32'b0, in_data_low[63:32], 32'b0, in_data_low[31:0]};
    end else begin
      decoded.data = {64'b0, in_data_low};
    end
  end

  // skid buffer, head in entry 0
  logic     valid0;
  logic     valid1;
  logic     valid0_next;
  logic     valid1_next;
  logic     after_pop_valid0;
  logic     move;
  logic     load0_from1;
  logic     load0_new;
  logic     load1;
  logic     entry0_clk;
  logic     entry1_clk;
  request_t entry0;
  request_t entry1;

  assign move = in_valid & !expect_second & (!valid1 | head_pop);
  assign after_pop_valid0 = head_pop ? valid1 : valid0;
  assign load0_from1 = head_pop & valid1;
  assign load0_new = move & !after_pop_valid0;
  assign load1 = move & after_pop_valid0;
  assign valid0_next = after_pop_valid0 | move;
  assign valid1_next = (valid1 & !head_pop) | load1;
  assign in_valid_next = accept_first | (in_valid & !move);

  nmt_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load0_from1 | load0_new | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  nmt_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load1 | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (entry1_clk)
  );

  // entry 0 takes entry 1 whenever that is full, so the late pop only reaches the gate
  always_ff @(posedge entry0_clk) begin
    entry0 <= valid1 ? entry1 : decoded;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= decoded;
  end

  // fence stall until its response is delivered
  logic             fence_block;
  logic             fence_block_next;
  logic [TAG_W-1:0] fence_tag;

  assign fence_block_next = (accept_first & (req_op == OP_FENCE)) | (fence_block & !(rsp_done & (rsp_done_tag == fence_tag)));

  always_ff @(posedge clk) begin
    if (accept_first && req_op == OP_FENCE) begin
      fence_tag <= req_tag;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      expect_second <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      fence_block <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      expect_second <= expect_second_next;
      valid0 <= valid0_next;
      valid1 <= valid1_next;
      fence_block <= fence_block_next;
      req_ready <= !(in_valid_next & valid0_next & valid1_next) & !fence_block_next;
    end
  end

  assign head_valid = valid0;
  assign head_target = entry0.target;
  assign head_op = entry0.op;
  assign head_size = entry0.size;
  assign head_offset = entry0.offset;
  assign head_data = entry0.data;
  assign head_tag = entry0.tag;
  assign head_dest = entry0.dest;

endmodule
