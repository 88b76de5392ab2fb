module nmt_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  output logic        core_req,
  output logic [7:0]  core_addr,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_alive,
  input  logic [3:0]  core_irq_cond
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CORE,
    STATE_DONE,
    STATE_ERROR1,
    STATE_ERROR2
  } state_t;

  // synchronizers from clk_core
  logic       ack_sync;
  logic       alive_sync;
  logic [3:0] cond_sync;

  nmt_sync2 u_ack_sync (
    .clk      (clk),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  nmt_sync2 u_alive_sync (
    .clk      (clk),
    .data_in  (core_alive),
    .data_out (alive_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_cond_sync
    nmt_sync2 u_sync (
      .clk      (clk),
      .data_in  (core_irq_cond[i]),
      .data_out (cond_sync[i])
    );
  end

  // address phase decode
  logic       select;
  logic [7:0] offset;
  logic       offset_fabric;
  logic       offset_core;

  assign select = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign offset = ahb_haddr[7:0];
  assign offset_fabric = (offset == 8'h0C) | (offset == 8'h10);

  always_comb begin
    case (offset)
      8'h00, 8'h04, 8'h08, 8'h14: offset_core = 1'b1;
      8'h20, 8'h24, 8'h28, 8'h2C: offset_core = 1'b1;
      8'h30, 8'h34, 8'h38, 8'h3C: offset_core = 1'b1;
      8'h40, 8'h44: offset_core = 1'b1;
      default: offset_core = 1'b0;
    endcase
  end

  // the address phase registers have no reset, so a phase selected while the internal reset is low is kept
  // and served once it rises
  logic       phase_valid;
  logic [7:0] phase_addr;
  logic       phase_write;
  logic       phase_core;
  logic       phase_error;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_valid <= select;
      phase_addr <= offset;
      phase_write <= ahb_hwrite;
      phase_core <= offset_core;
      phase_error <= (ahb_hsize != 3'd2) | !(offset_core | offset_fabric);
    end
  end

  // data phase
  state_t state;
  state_t state_next;
  logic   start;
  logic   local_access;
  logic   core_finish;
  logic   core_abort;

  always_comb begin
    state_next = state;
    start = 1'b0;
    local_access = 1'b0;
    core_finish = 1'b0;
    core_abort = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (phase_valid) begin
          if (phase_error) begin
            state_next = STATE_ERROR1;
          end else if (!phase_core) begin
            local_access = 1'b1;
            state_next = STATE_DONE;
          end else if (!alive_sync) begin
            state_next = STATE_ERROR1;
          end else if (!ack_sync) begin
            start = 1'b1;
            state_next = STATE_CORE;
          end
        end
      end
      STATE_CORE: begin
        if (ack_sync) begin
          core_finish = 1'b1;
          state_next = STATE_DONE;
        end else if (!alive_sync) begin
          core_abort = 1'b1;
          state_next = STATE_ERROR1;
        end
      end
      STATE_DONE: begin
        state_next = STATE_IDLE;
      end
      STATE_ERROR1: begin
        state_next = STATE_ERROR2;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // The request, the state and the held fields take the reset from one register. The pin asserts
  // rst_n asynchronously and the net reaches its loads at different times, so at the asserting edge
  // the request could rise over held fields that kept the previous access.
  logic run_n;

  always_ff @(posedge clk) begin
    run_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!run_n) begin
      state <= STATE_IDLE;
      core_req <= 1'b0;
    end else begin
      state <= state_next;
      core_req <= start | (core_req & !core_finish & !core_abort);
    end
  end

  // held for clk_core while the request is up, without reset so that a fabric reset cannot change a write in flight
  always_ff @(posedge clk) begin
    if (start && run_n) begin
      core_addr <= phase_addr;
      core_write <= phase_write;
      core_wdata <= ahb_hwdata;
    end
  end

  // interrupt status and enable
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] status_clear;
  logic [3:0] status_next;
  logic [3:0] enable_next;
  logic       write_status;
  logic       write_enable;

  assign write_status = local_access & phase_write & (phase_addr == 8'h0C);
  assign write_enable = local_access & phase_write & (phase_addr == 8'h10);
  assign status_clear = write_status ? ahb_hwdata[3:0] : 4'd0;
  assign status_next = (irq_status & ~status_clear) | cond_sync;
  assign enable_next = write_enable ? ahb_hwdata[3:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= status_next;
      irq_enable <= enable_next;
      irq <= |(status_next & enable_next);
    end
  end

  // read data
  logic [31:0] local_rdata;

  assign local_rdata = (phase_addr == 8'h0C) ? {28'd0, irq_status} : {28'd0, irq_enable};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (local_access && !phase_write) begin
      ahb_hrdata <= local_rdata;
    end else if (core_finish && !phase_write) begin
      ahb_hrdata <= core_rdata;
    end
  end

  assign ahb_hreadyout = ((state == STATE_IDLE) & !phase_valid) | (state == STATE_DONE) | (state == STATE_ERROR2);
  assign ahb_hresp = (state == STATE_ERROR1) | (state == STATE_ERROR2);

endmodule
