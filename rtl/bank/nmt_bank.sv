module nmt_bank
  import nmt_pkg::*;
#(
  parameter int BANK_QUEUE_DEPTH = 24
) (
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [3:0]                  req_op,
  input  logic                        req_size,
  input  logic [INDEX_W-1:0]          req_index,
  input  logic [127:0]                req_data,
  input  logic [1:0]                  req_src,
  input  logic [CTX_W-1:0]            req_ctx,

  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [BEAT_W-1:0]           rsp_data,
  output logic                        rsp_last,
  output logic                        rsp_error,
  output logic [3:0]                  rsp_op,
  output logic                        rsp_size,
  output logic [1:0]                  rsp_src,
  output logic [CTX_W-1:0]            rsp_ctx,

  output logic                        busy
);

  // Issue to response fifo is three stages and a credit returns one cycle
  // after its pop, so four beats keep a response at the head every cycle. The
  // fifth lets a line read wait for its second credit without a gap.
  localparam int RESPONSE_DEPTH = 5;

  logic               head_valid;
  logic               head_line;
  logic               head_reads;
  logic [3:0]         head_op;
  logic               head_size;
  logic [INDEX_W-1:0] head_index;
  logic [127:0]       head_data;
  logic [1:0]         head_src;
  logic [CTX_W-1:0]   head_ctx;
  logic               head_take;

  logic [3:0]         sram_read_enable;
  logic [6:0]         sram_read_row;
  logic [3:0][63:0]   sram_read_data;

  logic               read_valid;
  logic [3:0]         read_op;
  logic               read_size;
  logic [6:0]         read_row;
  logic [1:0]         read_word;
  logic               read_half;
  logic [1:0]         read_src;
  logic [CTX_W-1:0]   read_ctx;
  logic               read_line;
  logic               read_error;
  logic               read_zero_data;
  logic               read_add;
  logic               read_minmax;
  logic               read_max;
  logic               read_signed;
  logic               read_replace;
  logic               read_cas;
  logic [3:0]         read_write_word;
  logic [1:0]         read_mask;
  logic [63:0]        read_operand;
  logic [63:0]        read_swap_value;

  logic [3:0][63:0]   slot_data;
  logic [3:0][1:0]    slot_bypass;

  logic [3:0]         execute_write_word;
  logic [6:0]         execute_row;
  logic [1:0]         execute_mask;

  logic [3:0]         result_write_word;
  logic [6:0]         result_row;
  logic [1:0]         result_mask;
  logic [63:0]        result_data;
  logic [63:0]        result_bit_mask;

  logic               push;
  logic               push_line;
  logic [BEAT_W-1:0]  push_first;
  logic [BEAT_W-1:0]  push_second;
  logic               push_error;
  logic [3:0]         push_op;
  logic               push_size;
  logic [1:0]         push_src;
  logic [CTX_W-1:0]   push_ctx;
  logic               response_pop;

  logic               queue_occupied;
  logic               issue_occupied;
  logic               execute_occupied;
  logic               forward_occupied;
  logic               response_occupied;

  logic               test_enable;

  // local clock gates and srams run freely in scan and test
  assign test_enable = scan_en | test_mode;

  nmt_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_enable   (test_enable),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_size      (req_size),
    .req_index     (req_index),
    .req_data      (req_data),
    .req_src       (req_src),
    .req_ctx       (req_ctx),
    .head_valid    (head_valid),
    .head_line     (head_line),
    .head_reads    (head_reads),
    .head_op       (head_op),
    .head_size     (head_size),
    .head_index    (head_index),
    .head_data     (head_data),
    .head_src      (head_src),
    .head_ctx      (head_ctx),
    .head_take     (head_take),
    .occupied_next (queue_occupied)
  );

  nmt_bank_issue #(
    .RESPONSE_DEPTH (RESPONSE_DEPTH)
  ) u_issue (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .head_valid       (head_valid),
    .head_line        (head_line),
    .head_reads       (head_reads),
    .head_op          (head_op),
    .head_size        (head_size),
    .head_index       (head_index),
    .head_data        (head_data),
    .head_src         (head_src),
    .head_ctx         (head_ctx),
    .head_take        (head_take),
    .response_pop     (response_pop),
    .sram_read_enable (sram_read_enable),
    .sram_read_row    (sram_read_row),
    .read_valid       (read_valid),
    .read_op          (read_op),
    .read_size        (read_size),
    .read_row         (read_row),
    .read_word        (read_word),
    .read_half        (read_half),
    .read_src         (read_src),
    .read_ctx         (read_ctx),
    .read_line        (read_line),
    .read_error       (read_error),
    .read_zero_data   (read_zero_data),
    .read_add         (read_add),
    .read_minmax      (read_minmax),
    .read_max         (read_max),
    .read_signed      (read_signed),
    .read_replace     (read_replace),
    .read_cas         (read_cas),
    .read_write_word  (read_write_word),
    .read_mask        (read_mask),
    .read_operand     (read_operand),
    .read_swap_value  (read_swap_value),
    .occupied_next    (issue_occupied)
  );

  // scratchpad, one sram per word of the line
  assign result_bit_mask = {{32{result_mask[1]}}, {32{result_mask[0]}}};

  for (genvar word = 0; word < 4; word++) begin : g_sram
    nmt_sram_128x64 u_sram (
      .clk          (clk_core),
      .test_enable  (test_enable),
      .read_enable  (sram_read_enable[word]),
      .read_addr    (sram_read_row),
      .read_data    (sram_read_data[word]),
      .write_enable (result_write_word[word]),
      .write_addr   (result_row),
      .write_data   (result_data),
      .write_mask   (result_bit_mask)
    );
  end

  nmt_bank_forward u_forward (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .read_row           (read_row),
    .read_word          (read_word),
    .read_line          (read_line),
    .sram_read_data     (sram_read_data),
    .result_write_word  (result_write_word),
    .result_row         (result_row),
    .result_mask        (result_mask),
    .result_data        (result_data),
    .execute_write_word (execute_write_word),
    .execute_row        (execute_row),
    .execute_mask       (execute_mask),
    .slot_data          (slot_data),
    .slot_bypass        (slot_bypass),
    .occupied_next      (forward_occupied)
  );

  nmt_bank_execute u_execute (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .read_valid         (read_valid),
    .read_op            (read_op),
    .read_size          (read_size),
    .read_row           (read_row),
    .read_half          (read_half),
    .read_src           (read_src),
    .read_ctx           (read_ctx),
    .read_line          (read_line),
    .read_error         (read_error),
    .read_zero_data     (read_zero_data),
    .read_add           (read_add),
    .read_minmax        (read_minmax),
    .read_max           (read_max),
    .read_signed        (read_signed),
    .read_replace       (read_replace),
    .read_cas           (read_cas),
    .read_write_word    (read_write_word),
    .read_mask          (read_mask),
    .read_operand       (read_operand),
    .read_swap_value    (read_swap_value),
    .slot_data          (slot_data),
    .slot_bypass        (slot_bypass),
    .execute_write_word (execute_write_word),
    .execute_row        (execute_row),
    .execute_mask       (execute_mask),
    .result_write_word  (result_write_word),
    .result_row         (result_row),
    .result_mask        (result_mask),
    .result_data        (result_data),
    .push               (push),
    .push_line          (push_line),
    .push_first         (push_first),
    .push_second        (push_second),
    .push_error         (push_error),
    .push_op            (push_op),
    .push_size          (push_size),
    .push_src           (push_src),
    .push_ctx           (push_ctx),
    .occupied_next      (execute_occupied)
  );

  nmt_bank_response #(
    .DEPTH (RESPONSE_DEPTH)
  ) u_response (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_enable   (test_enable),
    .push          (push),
    .push_line     (push_line),
    .push_first    (push_first),
    .push_second   (push_second),
    .push_error    (push_error),
    .push_op       (push_op),
    .push_size     (push_size),
    .push_src      (push_src),
    .push_ctx      (push_ctx),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_last      (rsp_last),
    .rsp_error     (rsp_error),
    .rsp_op        (rsp_op),
    .rsp_size      (rsp_size),
    .rsp_src       (rsp_src),
    .rsp_ctx       (rsp_ctx),
    .pop           (response_pop),
    .occupied_next (response_occupied)
  );

  // busy
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
    end else begin
      busy <= queue_occupied | issue_occupied | execute_occupied | forward_occupied | response_occupied;
    end
  end

  assign scan_out = '0;

endmodule
