module nmt_msg_rsp_out
  import nmt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_async_n,
  input  logic              test_enable,
  input  logic [2:0]        own_x,
  input  logic [2:0]        own_y,

  input  logic              net_rsp_valid,
  output logic              net_rsp_ready,
  input  logic [BEAT_W-1:0] net_rsp_data,
  input  logic              net_rsp_last,
  input  logic              net_rsp_error,
  input  logic [3:0]        net_rsp_op,
  input  logic              net_rsp_size,
  input  logic [CTX_W-1:0]  net_rsp_ctx,

  output logic              link_out_valid,
  output logic [FLIT_W-1:0] link_out_flit,
  input  logic              link_out_credit,

  output logic              evt_served,
  output logic              evt_flit
);

  logic                accept;
  logic                first_beat;
  logic                second_beat;
  logic                line_start;
  logic [FLIT_W-1:0]   head_flit;
  logic [FLIT_W-1:0]   flit_next;
  logic                flit_load;
  logic                flit_clk;
  logic                out_valid;
  logic                hold_valid;
  logic                hold_valid_next;
  logic                hold_send;
  logic [BEAT_W-1:0]   hold;
  logic                hold_clk;
  logic                expect_second;
  logic                expect_second_next;
  logic                credit_in;
  logic [CREDIT_W-1:0] credits;
  logic                reserve;
  logic [CREDIT_W-1:0] credits_total;
  logic                ready_next;

  assign accept = net_rsp_valid && net_rsp_ready;
  assign second_beat = accept && expect_second;
  assign first_beat = accept && !expect_second;
  assign line_start = first_beat && net_rsp_op == OP_LINE && !net_rsp_last;

  // head flit, payload 0 for a line read
  always_comb begin
    head_flit = '0;
    head_flit[HDR_DEST_X +: 3] = net_rsp_ctx[14:12];
    head_flit[HDR_DEST_Y +: 3] = net_rsp_ctx[11:9];
    head_flit[HDR_SRC_X +: 3] = own_x;
    head_flit[HDR_SRC_Y +: 3] = own_y;
    head_flit[HDR_PORT] = net_rsp_ctx[8];
    head_flit[HDR_TAG +: TAG_W] = net_rsp_ctx[7:0];
    head_flit[HDR_OP +: 4] = net_rsp_op;
    head_flit[HDR_SIZE] = net_rsp_size;
    head_flit[HDR_ERROR] = net_rsp_error;
    head_flit[63:0] = net_rsp_op == OP_LINE ? 64'd0 : net_rsp_data[63:0];
  end

  // a line read's first beat waits in the hold register behind its head flit, and no beat is taken
  // while it waits, so the second beat goes straight to the link register
  assign hold_send = hold_valid && credits_total != '0;
  assign flit_load = hold_send || accept;
  assign flit_next = hold_send ? hold : (expect_second ? net_rsp_data : head_flit);
  assign hold_valid_next = line_start || (hold_valid && !hold_send);
  assign expect_second_next = line_start || (expect_second && !second_beat);

  nmt_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (flit_clk)
  );

  nmt_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (line_start || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge flit_clk) begin
    link_out_flit <= flit_next;
  end

  always_ff @(posedge hold_clk) begin
    hold <= net_rsp_data;
  end

  // one credit for each flit loaded into the link register; it leaves the counter a cycle later
  // to keep the late accept out of the adder
  assign credits_total = credits + CREDIT_W'(credit_in) - CREDIT_W'(reserve);

  // ready is a register, so it asks for a credit that is still free once this cycle's flit has
  // taken its own, and for an empty hold register
  assign ready_next = !hold_valid_next && credits_total > CREDIT_W'(flit_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
      reserve <= 1'b0;
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
      expect_second <= 1'b0;
      net_rsp_ready <= 1'b0;
      evt_served <= 1'b0;
    end else begin
      credit_in <= link_out_credit;
      credits <= credits_total;
      reserve <= flit_load;
      out_valid <= flit_load;
      hold_valid <= hold_valid_next;
      expect_second <= expect_second_next;
      net_rsp_ready <= ready_next;
      evt_served <= first_beat;
    end
  end

  assign link_out_valid = out_valid && rst_async_n;
  assign evt_flit = out_valid;

  no_beat_while_held : assert property (@(posedge clk) disable iff (!rst_n) hold_valid |-> !accept);
  flit_on_credit : assert property (@(posedge clk) disable iff (!rst_n) flit_load |-> credits_total != '0);
  credit_no_wrap : assert property (@(posedge clk) disable iff (!rst_n) credit_in |-> credits != '1);

endmodule
