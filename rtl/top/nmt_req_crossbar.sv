module nmt_req_crossbar
  import nmt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  input  logic [1:0]                     port_valid,
  input  logic [1:0][4:0]                port_target,
  input  logic [1:0][3:0]                port_op,
  input  logic [1:0]                     port_size,
  input  logic [1:0][OFFSET_W-1:0]       port_offset,
  input  logic [1:0][127:0]              port_data,
  input  logic [1:0][TAG_W-1:0]          port_tag,
  input  logic [1:0][5:0]                port_dest,
  output logic [1:0]                     port_pop,

  input  logic                           net_valid,
  output logic                           net_ready,
  input  logic [3:0]                     net_op,
  input  logic                           net_size,
  input  logic [OFFSET_W-1:0]            net_offset,
  input  logic [127:0]                   net_data,
  input  logic [CTX_W-1:0]               net_ctx,

  output logic [3:0]                     bank_valid,
  input  logic [3:0]                     bank_ready,
  output logic [3:0][3:0]                bank_op,
  output logic [3:0]                     bank_size,
  output logic [3:0][INDEX_W-1:0]        bank_index,
  output logic [3:0][127:0]              bank_data,
  output logic [3:0][1:0]                bank_src,
  output logic [3:0][CTX_W-1:0]          bank_ctx,
  output logic [3:0]                     bank_grant,
  output logic [3:0]                     bank_delivered,
  output logic [3:0]                     bank_atomic,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [3:0]                     out_op,
  output logic                           out_size,
  output logic                           out_port,
  output logic [TAG_W-1:0]               out_tag,
  output logic [5:0]                     out_dest,
  output logic [OFFSET_W-1:0]            out_offset,
  output logic [127:0]                   out_data
);

  // sources are core port 0, core port 1 and the network, in that order
  logic [3:0][2:0]          bank_grants;
  logic [1:0]               engine_grant;
  logic [1:0][INDEX_W-1:0]  port_index;
  logic [INDEX_W-1:0]       net_index;

  // bank index is row, word and half
  assign port_index[0] = {port_offset[0][13:7], port_offset[0][4:2]};
  assign port_index[1] = {port_offset[1][13:7], port_offset[1][4:2]};
  assign net_index = {net_offset[13:7], net_offset[4:2]};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [2:0]          request;
    logic [2:0]          grant;
    logic                can_load;
    logic                load;
    logic                delivery_clk;
    logic                valid;
    logic [3:0]          next_op;
    logic                next_size;
    logic [INDEX_W-1:0]  next_index;
    logic [127:0]        next_data;
    logic [1:0]          next_src;
    logic [CTX_W-1:0]    next_ctx;
    logic [3:0]          op;
    logic                size;
    logic [INDEX_W-1:0]  index;
    logic [127:0]        data;
    logic [1:0]          src;
    logic [CTX_W-1:0]    ctx;

    // the delivery register takes a new request when empty or when the bank takes the old one
    assign can_load = !valid | bank_ready[b];
    assign request[0] = port_valid[0] & port_target[0][b] & can_load;
    assign request[1] = port_valid[1] & port_target[1][b] & can_load;
    assign request[2] = net_valid & (net_offset[6:5] == 2'(b)) & can_load;
    assign load = |request;

    nmt_rr_arbiter #(
      .N (3)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .advance (load),
      .grant   (grant)
    );

    // source select
    assign next_op = ({4{grant[0]}} & port_op[0]) | ({4{grant[1]}} & port_op[1]) | ({4{grant[2]}} & net_op);
    assign next_size = (grant[0] & port_size[0]) | (grant[1] & port_size[1]) | (grant[2] & net_size);
    assign next_index = ({INDEX_W{grant[0]}} & port_index[0]) | ({INDEX_W{grant[1]}} & port_index[1]) | ({INDEX_W{grant[2]}} & net_index);
    assign next_data = ({128{grant[0]}} & port_data[0]) | ({128{grant[1]}} & port_data[1]) | ({128{grant[2]}} & net_data);
    assign next_src = grant[2] ? SRC_NET : (grant[1] ? SRC_CORE1 : SRC_CORE0);
    assign next_ctx = ({CTX_W{grant[0]}} & CTX_W'(port_tag[0])) | ({CTX_W{grant[1]}} & CTX_W'(port_tag[1])) | ({CTX_W{grant[2]}} & net_ctx);

    // delivery register
    nmt_clock_gate u_delivery_gate (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (delivery_clk)
    );

    always_ff @(posedge delivery_clk) begin
      op <= next_op;
      size <= next_size;
      index <= next_index;
      data <= next_data;
      src <= next_src;
      ctx <= next_ctx;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= load | (valid & !bank_ready[b]);
      end
    end

    assign bank_grants[b] = grant & {3{load}};
    assign bank_valid[b] = valid;
    assign bank_op[b] = op;
    assign bank_size[b] = size;
    assign bank_index[b] = index;
    assign bank_data[b] = data;
    assign bank_src[b] = src;
    assign bank_ctx[b] = ctx;
    assign bank_grant[b] = load;
    assign bank_delivered[b] = valid & bank_ready[b];
    assign bank_atomic[b] = valid & bank_ready[b] & (((op >= OP_ADD) & (op <= OP_CAS)) | (op == OP_OR) | (op == OP_AND));
  end

  // remote requests and fences to the engine
  logic [1:0] engine_request;
  logic       engine_take;

  assign engine_request[0] = port_valid[0] & port_target[0][4];
  assign engine_request[1] = port_valid[1] & port_target[1][4];
  assign out_valid = |engine_request;
  assign engine_take = out_valid & out_ready;

  nmt_rr_arbiter #(
    .N (2)
  ) u_engine_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (engine_request),
    .advance (engine_take),
    .grant   (engine_grant)
  );

  assign out_op = engine_grant[1] ? port_op[1] : port_op[0];
  assign out_size = engine_grant[1] ? port_size[1] : port_size[0];
  assign out_port = engine_grant[1];
  assign out_tag = engine_grant[1] ? port_tag[1] : port_tag[0];
  assign out_dest = engine_grant[1] ? port_dest[1] : port_dest[0];
  assign out_offset = engine_grant[1] ? port_offset[1] : port_offset[0];
  assign out_data = engine_grant[1] ? port_data[1] : port_data[0];

  // pops
  assign port_pop[0] = bank_grants[0][0] | bank_grants[1][0] | bank_grants[2][0] | bank_grants[3][0] | (engine_grant[0] & engine_take);
  assign port_pop[1] = bank_grants[0][1] | bank_grants[1][1] | bank_grants[2][1] | bank_grants[3][1] | (engine_grant[1] & engine_take);
  assign net_ready = bank_grants[0][2] | bank_grants[1][2] | bank_grants[2][2] | bank_grants[3][2];

endmodule
