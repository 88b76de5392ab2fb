module gunwale_nmt
  import nmt_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   rst_core_n,
  input  logic                   rst_fabric_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   core0_req_valid,
  output logic                   core0_req_ready,
  input  logic [3:0]             core0_req_op,
  input  logic                   core0_req_size,
  input  logic [ADDR_W-1:0]      core0_req_addr,
  input  logic [63:0]            core0_req_data,
  input  logic [TAG_W-1:0]       core0_req_tag,
  output logic                   core0_rsp_valid,
  input  logic                   core0_rsp_ready,
  output logic [63:0]            core0_rsp_data,
  output logic [TAG_W-1:0]       core0_rsp_tag,
  output logic                   core0_rsp_last,
  output logic                   core0_rsp_error,

  input  logic                   core1_req_valid,
  output logic                   core1_req_ready,
  input  logic [3:0]             core1_req_op,
  input  logic                   core1_req_size,
  input  logic [ADDR_W-1:0]      core1_req_addr,
  input  logic [63:0]            core1_req_data,
  input  logic [TAG_W-1:0]       core1_req_tag,
  output logic                   core1_rsp_valid,
  input  logic                   core1_rsp_ready,
  output logic [63:0]            core1_rsp_data,
  output logic [TAG_W-1:0]       core1_rsp_tag,
  output logic                   core1_rsp_last,
  output logic                   core1_rsp_error,

  output logic                   link_req_out_valid,
  output logic [FLIT_W-1:0]      link_req_out_flit,
  input  logic                   link_req_out_credit,
  input  logic                   link_req_in_valid,
  input  logic [FLIT_W-1:0]      link_req_in_flit,
  output logic                   link_req_in_credit,

  output logic                   link_rsp_out_valid,
  output logic [FLIT_W-1:0]      link_rsp_out_flit,
  input  logic                   link_rsp_out_credit,
  input  logic                   link_rsp_in_valid,
  input  logic [FLIT_W-1:0]      link_rsp_in_flit,
  output logic                   link_rsp_in_credit,

  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  output logic                   irq
);

  // resets and test controls
  logic rst_core_sync_n;
  logic rst_fabric_sync_n;
  logic test_enable;

  nmt_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  nmt_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fabric_sync_n)
  );

  assign test_enable = scan_en | test_mode;

  // owner map
  logic [2:0] own_x;
  logic [2:0] own_y;
  logic [4:0] field_pos;

  // core port stages
  logic [1:0]                port_ready;
  logic [1:0]                head_valid;
  logic [1:0][4:0]           head_target;
  logic [1:0][3:0]           head_op;
  logic [1:0]                head_size;
  logic [1:0][OFFSET_W-1:0]  head_offset;
  logic [1:0][127:0]         head_data;
  logic [1:0][TAG_W-1:0]     head_tag;
  logic [1:0][5:0]           head_dest;
  logic [1:0]                head_pop;
  logic [1:0]                rsp_done;
  logic [1:0][TAG_W-1:0]     rsp_done_tag;

  nmt_port_stage u_port0 (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .test_enable  (test_enable),
    .req_valid    (core0_req_valid),
    .req_ready    (port_ready[0]),
    .req_op       (core0_req_op),
    .req_size     (core0_req_size),
    .req_addr     (core0_req_addr),
    .req_data     (core0_req_data),
    .req_tag      (core0_req_tag),
    .own_x        (own_x),
    .own_y        (own_y),
    .field_pos    (field_pos),
    .rsp_done     (rsp_done[0]),
    .rsp_done_tag (rsp_done_tag[0]),
    .head_valid   (head_valid[0]),
    .head_target  (head_target[0]),
    .head_op      (head_op[0]),
    .head_size    (head_size[0]),
    .head_offset  (head_offset[0]),
    .head_data    (head_data[0]),
    .head_tag     (head_tag[0]),
    .head_dest    (head_dest[0]),
    .head_pop     (head_pop[0])
  );

  nmt_port_stage u_port1 (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .test_enable  (test_enable),
    .req_valid    (core1_req_valid),
    .req_ready    (port_ready[1]),
    .req_op       (core1_req_op),
    .req_size     (core1_req_size),
    .req_addr     (core1_req_addr),
    .req_data     (core1_req_data),
    .req_tag      (core1_req_tag),
    .own_x        (own_x),
    .own_y        (own_y),
    .field_pos    (field_pos),
    .rsp_done     (rsp_done[1]),
    .rsp_done_tag (rsp_done_tag[1]),
    .head_valid   (head_valid[1]),
    .head_target  (head_target[1]),
    .head_op      (head_op[1]),
    .head_size    (head_size[1]),
    .head_offset  (head_offset[1]),
    .head_data    (head_data[1]),
    .head_tag     (head_tag[1]),
    .head_dest    (head_dest[1]),
    .head_pop     (head_pop[1])
  );

  // request crossbar
  logic                      net_req_valid;
  logic                      net_req_ready;
  logic [3:0]                net_req_op;
  logic                      net_req_size;
  logic [OFFSET_W-1:0]       net_req_offset;
  logic [127:0]              net_req_data;
  logic [CTX_W-1:0]          net_req_ctx;

  logic [3:0]                bank_req_valid;
  logic [3:0]                bank_req_ready;
  logic [3:0][3:0]           bank_req_op;
  logic [3:0]                bank_req_size;
  logic [3:0][INDEX_W-1:0]   bank_req_index;
  logic [3:0][127:0]         bank_req_data;
  logic [3:0][1:0]           bank_req_src;
  logic [3:0][CTX_W-1:0]     bank_req_ctx;
  logic [3:0]                bank_grant;
  logic [3:0]                bank_delivered;
  logic [3:0]                bank_atomic;

  logic                      out_req_valid;
  logic                      out_req_ready;
  logic [3:0]                out_req_op;
  logic                      out_req_size;
  logic                      out_req_port;
  logic [TAG_W-1:0]          out_req_tag;
  logic [5:0]                out_req_dest;
  logic [OFFSET_W-1:0]       out_req_offset;
  logic [127:0]              out_req_data;

  nmt_req_crossbar u_req_crossbar (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .test_enable    (test_enable),
    .port_valid     (head_valid),
    .port_target    (head_target),
    .port_op        (head_op),
    .port_size      (head_size),
    .port_offset    (head_offset),
    .port_data      (head_data),
    .port_tag       (head_tag),
    .port_dest      (head_dest),
    .port_pop       (head_pop),
    .net_valid      (net_req_valid),
    .net_ready      (net_req_ready),
    .net_op         (net_req_op),
    .net_size       (net_req_size),
    .net_offset     (net_req_offset),
    .net_data       (net_req_data),
    .net_ctx        (net_req_ctx),
    .bank_valid     (bank_req_valid),
    .bank_ready     (bank_req_ready),
    .bank_op        (bank_req_op),
    .bank_size      (bank_req_size),
    .bank_index     (bank_req_index),
    .bank_data      (bank_req_data),
    .bank_src       (bank_req_src),
    .bank_ctx       (bank_req_ctx),
    .bank_grant     (bank_grant),
    .bank_delivered (bank_delivered),
    .bank_atomic    (bank_atomic),
    .out_valid      (out_req_valid),
    .out_ready      (out_req_ready),
    .out_op         (out_req_op),
    .out_size       (out_req_size),
    .out_port       (out_req_port),
    .out_tag        (out_req_tag),
    .out_dest       (out_req_dest),
    .out_offset     (out_req_offset),
    .out_data       (out_req_data)
  );

  // banks, each on its own root clock gate
  logic [3:0]                bank_rsp_valid;
  logic [3:0]                bank_rsp_ready;
  logic [3:0][127:0]         bank_rsp_data;
  logic [3:0]                bank_rsp_last;
  logic [3:0]                bank_rsp_error;
  logic [3:0][3:0]           bank_rsp_op;
  logic [3:0]                bank_rsp_size;
  logic [3:0][1:0]           bank_rsp_src;
  logic [3:0][CTX_W-1:0]     bank_rsp_ctx;
  logic [3:0]                bank_busy;
  logic [3:0]                bank_clk;

  nmt_bank_clock u_bank0_clock (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_enable (test_enable),
    .grant       (bank_grant[0]),
    .presented   (bank_req_valid[0]),
    .delivered   (bank_delivered[0]),
    .busy        (bank_busy[0]),
    .bank_clk    (bank_clk[0])
  );

  nmt_bank u_bank0 (
    .clk_core   (bank_clk[0]),
    .rst_core_n (rst_core_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:0]),
    .scan_out   (scan_out[15:0]),
    .req_valid  (bank_req_valid[0]),
    .req_ready  (bank_req_ready[0]),
    .req_op     (bank_req_op[0]),
    .req_size   (bank_req_size[0]),
    .req_index  (bank_req_index[0]),
    .req_data   (bank_req_data[0]),
    .req_src    (bank_req_src[0]),
    .req_ctx    (bank_req_ctx[0]),
    .rsp_valid  (bank_rsp_valid[0]),
    .rsp_ready  (bank_rsp_ready[0]),
    .rsp_data   (bank_rsp_data[0]),
    .rsp_last   (bank_rsp_last[0]),
    .rsp_error  (bank_rsp_error[0]),
    .rsp_op     (bank_rsp_op[0]),
    .rsp_size   (bank_rsp_size[0]),
    .rsp_src    (bank_rsp_src[0]),
    .rsp_ctx    (bank_rsp_ctx[0]),
    .busy       (bank_busy[0])
  );

  nmt_bank_clock u_bank1_clock (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_enable (test_enable),
    .grant       (bank_grant[1]),
    .presented   (bank_req_valid[1]),
    .delivered   (bank_delivered[1]),
    .busy        (bank_busy[1]),
    .bank_clk    (bank_clk[1])
  );

  nmt_bank u_bank1 (
    .clk_core   (bank_clk[1]),
    .rst_core_n (rst_core_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:16]),
    .scan_out   (scan_out[31:16]),
    .req_valid  (bank_req_valid[1]),
    .req_ready  (bank_req_ready[1]),
    .req_op     (bank_req_op[1]),
    .req_size   (bank_req_size[1]),
    .req_index  (bank_req_index[1]),
    .req_data   (bank_req_data[1]),
    .req_src    (bank_req_src[1]),
    .req_ctx    (bank_req_ctx[1]),
    .rsp_valid  (bank_rsp_valid[1]),
    .rsp_ready  (bank_rsp_ready[1]),
    .rsp_data   (bank_rsp_data[1]),
    .rsp_last   (bank_rsp_last[1]),
    .rsp_error  (bank_rsp_error[1]),
    .rsp_op     (bank_rsp_op[1]),
    .rsp_size   (bank_rsp_size[1]),
    .rsp_src    (bank_rsp_src[1]),
    .rsp_ctx    (bank_rsp_ctx[1]),
    .busy       (bank_busy[1])
  );

  nmt_bank_clock u_bank2_clock (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_enable (test_enable),
    .grant       (bank_grant[2]),
    .presented   (bank_req_valid[2]),
    .delivered   (bank_delivered[2]),
    .busy        (bank_busy[2]),
    .bank_clk    (bank_clk[2])
  );

  nmt_bank u_bank2 (
    .clk_core   (bank_clk[2]),
    .rst_core_n (rst_core_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:32]),
    .scan_out   (scan_out[47:32]),
    .req_valid  (bank_req_valid[2]),
    .req_ready  (bank_req_ready[2]),
    .req_op     (bank_req_op[2]),
    .req_size   (bank_req_size[2]),
    .req_index  (bank_req_index[2]),
    .req_data   (bank_req_data[2]),
    .req_src    (bank_req_src[2]),
    .req_ctx    (bank_req_ctx[2]),
    .rsp_valid  (bank_rsp_valid[2]),
    .rsp_ready  (bank_rsp_ready[2]),
    .rsp_data   (bank_rsp_data[2]),
    .rsp_last   (bank_rsp_last[2]),
    .rsp_error  (bank_rsp_error[2]),
    .rsp_op     (bank_rsp_op[2]),
    .rsp_size   (bank_rsp_size[2]),
    .rsp_src    (bank_rsp_src[2]),
    .rsp_ctx    (bank_rsp_ctx[2]),
    .busy       (bank_busy[2])
  );

  nmt_bank_clock u_bank3_clock (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_enable (test_enable),
    .grant       (bank_grant[3]),
    .presented   (bank_req_valid[3]),
    .delivered   (bank_delivered[3]),
    .busy        (bank_busy[3]),
    .bank_clk    (bank_clk[3])
  );

  nmt_bank u_bank3 (
    .clk_core   (bank_clk[3]),
    .rst_core_n (rst_core_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[63:48]),
    .scan_out   (scan_out[63:48]),
    .req_valid  (bank_req_valid[3]),
    .req_ready  (bank_req_ready[3]),
    .req_op     (bank_req_op[3]),
    .req_size   (bank_req_size[3]),
    .req_index  (bank_req_index[3]),
    .req_data   (bank_req_data[3]),
    .req_src    (bank_req_src[3]),
    .req_ctx    (bank_req_ctx[3]),
    .rsp_valid  (bank_rsp_valid[3]),
    .rsp_ready  (bank_rsp_ready[3]),
    .rsp_data   (bank_rsp_data[3]),
    .rsp_last   (bank_rsp_last[3]),
    .rsp_error  (bank_rsp_error[3]),
    .rsp_op     (bank_rsp_op[3]),
    .rsp_size   (bank_rsp_size[3]),
    .rsp_src    (bank_rsp_src[3]),
    .rsp_ctx    (bank_rsp_ctx[3]),
    .busy       (bank_busy[3])
  );

  // message engine
  logic [1:0]                engine_rsp_valid;
  logic [1:0]                engine_rsp_ready;
  logic [1:0][127:0]         engine_rsp_data;
  logic [1:0][TAG_W-1:0]     engine_rsp_tag;
  logic [1:0]                engine_rsp_last;
  logic [1:0]                engine_rsp_error;
  logic [1:0]                engine_rsp_line;

  logic                      net_rsp_valid;
  logic                      net_rsp_ready;
  logic [127:0]              net_rsp_data;
  logic                      net_rsp_last;
  logic                      net_rsp_error;
  logic [3:0]                net_rsp_op;
  logic                      net_rsp_size;
  logic [CTX_W-1:0]          net_rsp_ctx;

  logic [PENDING_W-1:0]      pending0;
  logic [PENDING_W-1:0]      pending1;
  logic [CREDIT_W-1:0]       in_req_count;
  logic [CREDIT_W-1:0]       in_rsp_count;
  logic [CREDIT_W-1:0]       out_req_count;
  logic                      evt_remote_sent;
  logic                      evt_remote_served;
  logic                      evt_dropped;
  logic [1:0]                evt_flit_in;
  logic [1:0]                evt_flit_out;

  nmt_msg_engine u_msg (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_sync_n),
    .rst_core_async_n    (rst_core_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[79:64]),
    .scan_out            (scan_out[79:64]),
    .link_req_out_valid  (link_req_out_valid),
    .link_req_out_flit   (link_req_out_flit),
    .link_req_out_credit (link_req_out_credit),
    .link_req_in_valid   (link_req_in_valid),
    .link_req_in_flit    (link_req_in_flit),
    .link_req_in_credit  (link_req_in_credit),
    .link_rsp_out_valid  (link_rsp_out_valid),
    .link_rsp_out_flit   (link_rsp_out_flit),
    .link_rsp_out_credit (link_rsp_out_credit),
    .link_rsp_in_valid   (link_rsp_in_valid),
    .link_rsp_in_flit    (link_rsp_in_flit),
    .link_rsp_in_credit  (link_rsp_in_credit),
    .own_x               (own_x),
    .own_y               (own_y),
    .out_req_valid       (out_req_valid),
    .out_req_ready       (out_req_ready),
    .out_req_op          (out_req_op),
    .out_req_size        (out_req_size),
    .out_req_port        (out_req_port),
    .out_req_tag         (out_req_tag),
    .out_req_dest        (out_req_dest),
    .out_req_offset      (out_req_offset),
    .out_req_data        (out_req_data),
    .net_req_valid       (net_req_valid),
    .net_req_ready       (net_req_ready),
    .net_req_op          (net_req_op),
    .net_req_size        (net_req_size),
    .net_req_offset      (net_req_offset),
    .net_req_data        (net_req_data),
    .net_req_ctx         (net_req_ctx),
    .net_rsp_valid       (net_rsp_valid),
    .net_rsp_ready       (net_rsp_ready),
    .net_rsp_data        (net_rsp_data),
    .net_rsp_last        (net_rsp_last),
    .net_rsp_error       (net_rsp_error),
    .net_rsp_op          (net_rsp_op),
    .net_rsp_size        (net_rsp_size),
    .net_rsp_ctx         (net_rsp_ctx),
    .port0_rsp_valid     (engine_rsp_valid[0]),
    .port0_rsp_ready     (engine_rsp_ready[0]),
    .port0_rsp_data      (engine_rsp_data[0]),
    .port0_rsp_tag       (engine_rsp_tag[0]),
    .port0_rsp_last      (engine_rsp_last[0]),
    .port0_rsp_error     (engine_rsp_error[0]),
    .port0_rsp_line      (engine_rsp_line[0]),
    .port1_rsp_valid     (engine_rsp_valid[1]),
    .port1_rsp_ready     (engine_rsp_ready[1]),
    .port1_rsp_data      (engine_rsp_data[1]),
    .port1_rsp_tag       (engine_rsp_tag[1]),
    .port1_rsp_last      (engine_rsp_last[1]),
    .port1_rsp_error     (engine_rsp_error[1]),
    .port1_rsp_line      (engine_rsp_line[1]),
    .pending0            (pending0),
    .pending1            (pending1),
    .in_req_count        (in_req_count),
    .in_rsp_count        (in_rsp_count),
    .out_req_count       (out_req_count),
    .evt_remote_sent     (evt_remote_sent),
    .evt_remote_served   (evt_remote_served),
    .evt_dropped         (evt_dropped),
    .evt_flit_in         (evt_flit_in),
    .evt_flit_out        (evt_flit_out)
  );

  // response crossbar
  logic [1:0]                ser_space;
  logic [1:0]                ser_push;
  logic [1:0][127:0]         beat_data;
  logic [1:0][TAG_W-1:0]     beat_tag;
  logic [1:0]                beat_last;
  logic [1:0]                beat_error;
  logic [1:0]                beat_line;
  logic [3:0]                port0_bank_ready;
  logic [3:0]                port1_bank_ready;
  logic [3:0]                net_bank_ready;

  nmt_rsp_port_arbiter #(
    .PORT (SRC_CORE0)
  ) u_port0_rsp_arbiter (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .bank_valid   (bank_rsp_valid),
    .bank_ready   (port0_bank_ready),
    .bank_data    (bank_rsp_data),
    .bank_last    (bank_rsp_last),
    .bank_error   (bank_rsp_error),
    .bank_op      (bank_rsp_op),
    .bank_src     (bank_rsp_src),
    .bank_ctx     (bank_rsp_ctx),
    .engine_valid (engine_rsp_valid[0]),
    .engine_ready (engine_rsp_ready[0]),
    .engine_data  (engine_rsp_data[0]),
    .engine_tag   (engine_rsp_tag[0]),
    .engine_last  (engine_rsp_last[0]),
    .engine_error (engine_rsp_error[0]),
    .engine_line  (engine_rsp_line[0]),
    .space        (ser_space[0]),
    .push         (ser_push[0]),
    .beat_data    (beat_data[0]),
    .beat_tag     (beat_tag[0]),
    .beat_last    (beat_last[0]),
    .beat_error   (beat_error[0]),
    .beat_line    (beat_line[0])
  );

  nmt_rsp_port_arbiter #(
    .PORT (SRC_CORE1)
  ) u_port1_rsp_arbiter (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .bank_valid   (bank_rsp_valid),
    .bank_ready   (port1_bank_ready),
    .bank_data    (bank_rsp_data),
    .bank_last    (bank_rsp_last),
    .bank_error   (bank_rsp_error),
    .bank_op      (bank_rsp_op),
    .bank_src     (bank_rsp_src),
    .bank_ctx     (bank_rsp_ctx),
    .engine_valid (engine_rsp_valid[1]),
    .engine_ready (engine_rsp_ready[1]),
    .engine_data  (engine_rsp_data[1]),
    .engine_tag   (engine_rsp_tag[1]),
    .engine_last  (engine_rsp_last[1]),
    .engine_error (engine_rsp_error[1]),
    .engine_line  (engine_rsp_line[1]),
    .space        (ser_space[1]),
    .push         (ser_push[1]),
    .beat_data    (beat_data[1]),
    .beat_tag     (beat_tag[1]),
    .beat_last    (beat_last[1]),
    .beat_error   (beat_error[1]),
    .beat_line    (beat_line[1])
  );

  nmt_rsp_net_arbiter u_net_rsp_arbiter (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .bank_valid (bank_rsp_valid),
    .bank_ready (net_bank_ready),
    .bank_data  (bank_rsp_data),
    .bank_last  (bank_rsp_last),
    .bank_error (bank_rsp_error),
    .bank_op    (bank_rsp_op),
    .bank_size  (bank_rsp_size),
    .bank_src   (bank_rsp_src),
    .bank_ctx   (bank_rsp_ctx),
    .net_valid  (net_rsp_valid),
    .net_ready  (net_rsp_ready),
    .net_data   (net_rsp_data),
    .net_last   (net_rsp_last),
    .net_error  (net_rsp_error),
    .net_op     (net_rsp_op),
    .net_size   (net_rsp_size),
    .net_ctx    (net_rsp_ctx)
  );

  assign bank_rsp_ready = port0_bank_ready | port1_bank_ready | net_bank_ready;

  // core response serializers
  logic [1:0] port_rsp_valid;

  nmt_rsp_serializer u_port0_serializer (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_enable (test_enable),
    .space       (ser_space[0]),
    .push        (ser_push[0]),
    .beat_data   (beat_data[0]),
    .beat_tag    (beat_tag[0]),
    .beat_last   (beat_last[0]),
    .beat_error  (beat_error[0]),
    .beat_line   (beat_line[0]),
    .rsp_valid   (port_rsp_valid[0]),
    .rsp_ready   (core0_rsp_ready),
    .rsp_data    (core0_rsp_data),
    .rsp_tag     (core0_rsp_tag),
    .rsp_last    (core0_rsp_last),
    .rsp_error   (core0_rsp_error),
    .done        (rsp_done[0]),
    .done_tag    (rsp_done_tag[0])
  );

  nmt_rsp_serializer u_port1_serializer (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_enable (test_enable),
    .space       (ser_space[1]),
    .push        (ser_push[1]),
    .beat_data   (beat_data[1]),
    .beat_tag    (beat_tag[1]),
    .beat_last   (beat_last[1]),
    .beat_error  (beat_error[1]),
    .beat_line   (beat_line[1]),
    .rsp_valid   (port_rsp_valid[1]),
    .rsp_ready   (core1_rsp_ready),
    .rsp_data    (core1_rsp_data),
    .rsp_tag     (core1_rsp_tag),
    .rsp_last    (core1_rsp_last),
    .rsp_error   (core1_rsp_error),
    .done        (rsp_done[1]),
    .done_tag    (rsp_done_tag[1])
  );

  // the reset pin forces ready and valid low from its falling edge, before any register has seen the reset
  assign core0_req_ready = port_ready[0] & rst_core_n;
  assign core1_req_ready = port_ready[1] & rst_core_n;
  assign core0_rsp_valid = port_rsp_valid[0] & rst_core_n;
  assign core1_rsp_valid = port_rsp_valid[1] & rst_core_n;

  // registers in clk_core
  logic        reg_req;
  logic [7:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_alive;
  logic [3:0]  irq_cond;

  nmt_core_regs u_core_regs (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_enable       (test_enable),
    .fabric_req        (reg_req),
    .fabric_addr       (reg_addr),
    .fabric_write      (reg_write),
    .fabric_wdata      (reg_wdata),
    .ack               (reg_ack),
    .rdata             (reg_rdata),
    .alive             (core_alive),
    .own_x             (own_x),
    .own_y             (own_y),
    .field_pos         (field_pos),
    .pending0          (pending0),
    .pending1          (pending1),
    .in_req_count      (in_req_count),
    .in_rsp_count      (in_rsp_count),
    .out_req_count     (out_req_count),
    .bank_delivered    (bank_delivered),
    .bank_atomic       (bank_atomic),
    .evt_remote_sent   (evt_remote_sent),
    .evt_remote_served (evt_remote_served),
    .evt_dropped       (evt_dropped),
    .evt_flit_in       (evt_flit_in),
    .evt_flit_out      (evt_flit_out),
    .irq_cond          (irq_cond)
  );

  // AHB-Lite slave in clk_fabric
  logic ahb_ready_internal;
  logic ahb_resp_internal;
  logic irq_internal;

  nmt_ahb_slave u_ahb_slave (
    .clk           (clk_fabric),
    .rst_n         (rst_fabric_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_ready_internal),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_resp_internal),
    .irq           (irq_internal),
    .core_req      (reg_req),
    .core_addr     (reg_addr),
    .core_write    (reg_write),
    .core_wdata    (reg_wdata),
    .core_ack      (reg_ack),
    .core_rdata    (reg_rdata),
    .core_alive    (core_alive),
    .core_irq_cond (irq_cond)
  );

  // hreadyout is high, hresp and irq low while the fabric reset pin is low; the slave's state
  // takes the reset one edge after the synchronizer
  assign ahb_hreadyout = ahb_ready_internal | !rst_fabric_n;
  assign ahb_hresp = ahb_resp_internal & rst_fabric_n;
  assign irq = irq_internal & rst_fabric_n;

  // top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:80] = '0;

endmodule
