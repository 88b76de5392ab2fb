module nmt_fabric_reset_tb;

  import nmt_pkg::*;

  localparam real CORE_HIGH_NS = 0.455;
  localparam real CORE_LOW_NS = 0.454;
  localparam real FABRIC_HALF_NS = 1.25;
  localparam real FABRIC_NS = 2.5;
  localparam real RELEASE_NS = 0.02;
  localparam int  RESET_CYCLES = 10;
  localparam int  WAIT_LIMIT = 32;

  // register map
  localparam logic [7:0] OWNER_MAP = 8'h00;
  localparam logic [7:0] THRESHOLDS = 8'h04;
  localparam logic [7:0] FENCE_STATUS = 8'h08;
  localparam logic [7:0] IRQ_STATUS = 8'h0C;
  localparam logic [7:0] IRQ_ENABLE = 8'h10;
  localparam logic [7:0] SNAPSHOT = 8'h14;
  localparam logic [7:0] REMOTE_SENT = 8'h30;

  // values of the cases
  localparam logic [31:0] OWNER_VALUE = 32'h0000_0321;
  localparam logic [31:0] THRESHOLDS_OLD = 32'h4030_2010;
  localparam logic [31:0] THRESHOLDS_NEW = 32'h0000_1F77;
  localparam logic [8:0]  PENDING0 = 9'd3;
  localparam logic [8:0]  PENDING1 = 9'd5;
  localparam logic [31:0] FENCE_VALUE = {7'd0, PENDING1, 7'd0, PENDING0};

  // counters from 0x20 to 0x44: the snapshot taken before the cut, then the counts since
  localparam logic [31:0] HELD [10] = '{32'd0, 32'd0, 32'd4, 32'd0, 32'd5, 32'd3, 32'd0, 32'd2, 32'd4, 32'd1};
  localparam logic [31:0] LIVE [10] = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd2, 32'd0, 32'd1, 32'd0, 32'd0, 32'd0};

  // fall of the early reset net in ps after the first data-phase edge. With a skew of 50 ps, each
  // fall 25 ps before an edge puts that edge between the two arrivals.
  localparam int FALLS [10] = '{-2400, -1300, -100, -25, 30, 1200, 2475, 4975, 7475, 9975};
  localparam int SKEWS [2] = '{0, 50};

  // clocks
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    #0.3;
    forever begin
      clk_core = 1'b1;
      #CORE_HIGH_NS;
      clk_core = 1'b0;
      #CORE_LOW_NS;
    end
  end

  initial begin
    forever begin
      #FABRIC_HALF_NS;
      clk_fabric = ~clk_fabric;
    end
  end

  // resets: the core reset, the fabric pin, and the synchronized fabric reset as each copy sees it
  logic rst_core_n;
  logic rst_fabric_n;
  logic reset_early_n;
  logic reset_late_n;

  // AHB-Lite master
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;

  // slave copies
  logic        early_hreadyout;
  logic [31:0] early_hrdata;
  logic        early_hresp;
  logic        early_irq;
  logic        early_req;
  logic [7:0]  early_addr;
  logic        early_write;
  logic [31:0] early_wdata;

  logic        late_hreadyout;
  logic [31:0] late_hrdata;
  logic        late_hresp;
  logic        late_irq;
  logic        late_req;
  logic [7:0]  late_addr;
  logic        late_write;
  logic [31:0] late_wdata;

  // core registers
  logic                 regs_req;
  logic [7:0]           regs_addr;
  logic                 regs_write;
  logic [31:0]          regs_wdata;
  logic                 regs_ack;
  logic [31:0]          regs_rdata;
  logic                 regs_alive;
  logic [3:0]           irq_cond;
  logic [2:0]           own_x;
  logic [2:0]           own_y;
  logic [4:0]           field_pos;
  logic [CREDIT_W-1:0]  in_req_count;
  logic [3:0]           bank_delivered;
  logic [3:0]           bank_atomic;
  logic                 evt_remote_sent;
  logic                 evt_remote_served;
  logic                 evt_dropped;
  logic [1:0]           evt_flit_in;
  logic [1:0]           evt_flit_out;

  // held bits taken from the early copy
  logic [7:0]  addr_early;
  logic        write_early;
  logic [31:0] wdata_early;

  nmt_ahb_slave u_early (
    .clk           (clk_fabric),
    .rst_n         (reset_early_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (early_hreadyout),
    .ahb_hrdata    (early_hrdata),
    .ahb_hresp     (early_hresp),
    .irq           (early_irq),
    .core_req      (early_req),
    .core_addr     (early_addr),
    .core_write    (early_write),
    .core_wdata    (early_wdata),
    .core_ack      (regs_ack),
    .core_rdata    (regs_rdata),
    .core_alive    (regs_alive),
    .core_irq_cond (irq_cond)
  );

  nmt_ahb_slave u_late (
    .clk           (clk_fabric),
    .rst_n         (reset_late_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (late_hreadyout),
    .ahb_hrdata    (late_hrdata),
    .ahb_hresp     (late_hresp),
    .irq           (late_irq),
    .core_req      (late_req),
    .core_addr     (late_addr),
    .core_write    (late_write),
    .core_wdata    (late_wdata),
    .core_ack      (regs_ack),
    .core_rdata    (regs_rdata),
    .core_alive    (regs_alive),
    .core_irq_cond (irq_cond)
  );

  // the request and the bus side come from the late copy
  assign regs_req = late_req;
  assign regs_addr = (early_addr & addr_early) | (late_addr & ~addr_early);
  assign regs_write = write_early ? early_write : late_write;
  assign regs_wdata = (early_wdata & wdata_early) | (late_wdata & ~wdata_early);

  // hreadyout is forced high while the pin is low, and this slave is alone on the bus
  assign ahb_hready = late_hreadyout | !rst_fabric_n;

  nmt_core_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_enable       (1'b0),
    .fabric_req        (regs_req),
    .fabric_addr       (regs_addr),
    .fabric_write      (regs_write),
    .fabric_wdata      (regs_wdata),
    .ack               (regs_ack),
    .rdata             (regs_rdata),
    .alive             (regs_alive),
    .own_x             (own_x),
    .own_y             (own_y),
    .field_pos         (field_pos),
    .pending0          (PENDING0),
    .pending1          (PENDING1),
    .in_req_count      (in_req_count),
    .in_rsp_count      (CREDIT_W'(0)),
    .out_req_count     (CREDIT_W'(0)),
    .bank_delivered    (bank_delivered),
    .bank_atomic       (bank_atomic),
    .evt_remote_sent   (evt_remote_sent),
    .evt_remote_served (evt_remote_served),
    .evt_dropped       (evt_dropped),
    .evt_flit_in       (evt_flit_in),
    .evt_flit_out      (evt_flit_out),
    .irq_cond          (irq_cond)
  );

  // run control. The counts start at 0 where declared, since Verilator dropped the increments made in
  // the cases' tasks when the initial block cleared them before the loop.
  string case_name;
  int    errors = 0;
  int    case_errors;
  int    cases = 0;
  int    written = 0;
  event  address_taken;

  function automatic void fail(input string text);
    errors++;
    case_errors++;
    $display("ERROR %s: %s", case_name, text);
  endfunction

  // the owner map outputs must keep the written value from its write to the end of the case
  logic owner_watch;

  always @(posedge clk_core) begin
    if (owner_watch && {field_pos, own_y, own_x} !== {OWNER_VALUE[12:8], OWNER_VALUE[6:4], OWNER_VALUE[2:0]}) begin
      fail($sformatf("at %0t the owner map outputs change to x %0d y %0d position %0d, written as %h",
                     $realtime, own_x, own_y, field_pos, OWNER_VALUE));
      owner_watch = 1'b0;
    end
  end

  // one transfer, each phase driven at the falling edge and sampled at the rising edge
  task automatic transfer(input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int waits;

    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_haddr = {24'h4A_5C00, offset};
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge clk_fabric);
    while (!ahb_hready)
      @(posedge clk_fabric);
    -> address_taken;

    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    @(posedge clk_fabric);
    while (!ahb_hready && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge clk_fabric);
    end
    if (!ahb_hready)
      fail($sformatf("%s of %h still waiting after %0d cycles", write ? "write" : "read", offset, WAIT_LIMIT));
    rdata = late_hrdata;
    error = late_hresp;

    // the data bus is left with other data once the data phase has ended
    @(negedge clk_fabric);
    ahb_hwdata = ~wdata;
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    transfer(1'b1, offset, value, rdata, error);
    if (error)
      fail($sformatf("write of %h to %h ended with ERROR", value, offset));
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] value);
    bit error;
    transfer(1'b0, offset, 32'hA5A5_A5A5, value, error);
    if (error)
      fail($sformatf("read of %h ended with ERROR", offset));
  endtask

  task automatic reg_expect(input logic [7:0] offset, input logic [31:0] value);
    logic [31:0] data;
    reg_read(offset, data);
    if (data !== value)
      fail($sformatf("register %h reads %h, expected %h", offset, data, value));
  endtask

  // event pulses on clk_core, one per cycle for each count
  task automatic count_events(input int sent, input int served, input int bank2_delivered, input int atomic_pairs,
                              input int flits_in, input int flit_pairs_out, input int dropped);
    for (int cycle = 0; cycle < 5; cycle++) begin
      @(negedge clk_core);
      evt_remote_sent = cycle < sent;
      evt_remote_served = cycle < served;
      bank_delivered = {1'b0, cycle < bank2_delivered, 2'b00};
      bank_atomic = (cycle < atomic_pairs) ? 4'b0101 : 4'b0000;
      evt_flit_in = {1'b0, cycle < flits_in};
      evt_flit_out = (cycle < flit_pairs_out) ? 2'b11 : 2'b00;
      evt_dropped = cycle < dropped;
    end
    @(negedge clk_core);
    evt_remote_sent = 1'b0;
    evt_remote_served = 1'b0;
    bank_delivered = 4'd0;
    bank_atomic = 4'd0;
    evt_flit_in = 2'd0;
    evt_flit_out = 2'd0;
    evt_dropped = 1'b0;
    repeat (3)
      @(posedge clk_core);
  endtask

  // both domains reset together, released each just after an edge of its clock
  task automatic reset_both();
    owner_watch = 1'b0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    reset_early_n = 1'b0;
    reset_late_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    in_req_count = '0;
    repeat (RESET_CYCLES)
      @(posedge clk_fabric);
    @(posedge clk_core);
    #RELEASE_NS;
    rst_core_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (2)
      @(posedge clk_fabric);
    #RELEASE_NS;
    reset_early_n = 1'b1;
    reset_late_n = 1'b1;
    repeat (4)
      @(posedge clk_fabric);
  endtask

  // the access under test with the fabric reset falling fall_ps after its first data-phase edge
  task automatic cut_access(input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                            input int fall_ps, input int skew_ps);
    logic [31:0] rdata;
    bit          error;

    fork
      transfer(write, offset, wdata, rdata, error);
      begin
        @(address_taken);
        #(FABRIC_NS + fall_ps / 1000.0);
        rst_fabric_n = 1'b0;
        reset_early_n = 1'b0;
        if (skew_ps == 0)
          reset_late_n = 1'b0;
        else
          #(skew_ps / 1000.0) reset_late_n = 1'b0;
      end
    join

    // the master is reset too and stays idle, and the net is released with the same skew
    repeat (RESET_CYCLES)
      @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (2)
      @(posedge clk_fabric);
    #RELEASE_NS;
    reset_early_n = 1'b1;
    if (skew_ps == 0)
      reset_late_n = 1'b1;
    else
      #(skew_ps / 1000.0) reset_late_n = 1'b1;
  endtask

  // every register as the reset leaves it, then the live counters through a snapshot without clear
  task automatic check_registers(input bit write_case, output string outcome);
    logic [31:0] value;
    logic [7:0]  offset;

    reg_expect(OWNER_MAP, OWNER_VALUE);
    reg_read(THRESHOLDS, value);
    if (write_case)
      outcome = $sformatf("THRESHOLDS %h", value);
    if (write_case && value === THRESHOLDS_NEW)
      written++;
    else if (value !== THRESHOLDS_OLD)
      fail($sformatf("register %h reads %h, expected %h%s", THRESHOLDS, value, THRESHOLDS_OLD,
                     write_case ? $sformatf(" or %h", THRESHOLDS_NEW) : ""));
    reg_expect(FENCE_STATUS, FENCE_VALUE);
    reg_expect(IRQ_STATUS, 32'd0);
    reg_expect(IRQ_ENABLE, 32'd0);
    reg_expect(SNAPSHOT, 32'd0);
    for (int i = 0; i < 10; i++) begin
      offset = 8'h20 + 8'(4 * i);
      reg_read(offset, value);
      if (offset == REMOTE_SENT && !write_case)
        outcome = $sformatf("REMOTE_SENT %0d", value);
      if (value !== HELD[i])
        fail($sformatf("register %h reads %h, expected %h", offset, value, HELD[i]));
    end

    reg_write(SNAPSHOT, 32'd0);
    for (int i = 0; i < 10; i++)
      reg_expect(8'h20 + 8'(4 * i), LIVE[i]);
  endtask

  // a) THRESHOLDS write after an OWNER_MAP write, b) REMOTE_SENT read after a clearing SNAPSHOT
  task automatic run_case(input bit write_case, input string held, input int skew_ps, input int fall_ps);
    string outcome;

    case_name = $sformatf("%s held %s skew %0d ps fall %0d ps", write_case ? "a" : "b", held, skew_ps, fall_ps);
    case_errors = 0;
    cases++;
    addr_early = (held == "early") ? 8'hFF : (held == "mixed") ? 8'h04 : 8'h00;
    write_early = held == "early";
    wdata_early = (held == "early") ? '1 : '0;

    reset_both();
    reg_write(THRESHOLDS, THRESHOLDS_OLD);
    count_events(5, 3, 4, 2, 0, 1, 1);

    // in-queue occupancy over its threshold of 16 for longer than a fabric cycle sets IRQ_STATUS bit 0
    @(negedge clk_core);
    in_req_count = CREDIT_W'(20);
    repeat (8)
      @(negedge clk_core);
    in_req_count = '0;
    repeat (4)
      @(posedge clk_fabric);
    reg_write(IRQ_ENABLE, 32'h0000_000F);
    reg_expect(IRQ_STATUS, 32'h0000_0001);

    if (write_case) begin
      reg_write(SNAPSHOT, 32'h0000_0001);
      count_events(2, 0, 0, 0, 1, 0, 0);
      reg_write(OWNER_MAP, OWNER_VALUE);
      owner_watch = 1'b1;
      cut_access(1'b1, THRESHOLDS, THRESHOLDS_NEW, fall_ps, skew_ps);
    end else begin
      reg_write(OWNER_MAP, OWNER_VALUE);
      owner_watch = 1'b1;
      reg_write(SNAPSHOT, 32'h0000_0001);
      count_events(2, 0, 0, 0, 1, 0, 0);
      cut_access(1'b0, REMOTE_SENT, 32'hA5A5_A5A5, fall_ps, skew_ps);
    end

    // first access in the first cycle after the internal reset rises
    check_registers(write_case, outcome);
    owner_watch = 1'b0;
    $display("case %s: %s, %s", case_name, outcome, (case_errors == 0) ? "pass" : "FAIL");
  endtask

  string choices [3] = '{"mixed", "early", "late"};

  initial begin
    $timeformat(-12, 0, " ps", 0);
    owner_watch = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    in_req_count = '0;
    bank_delivered = '0;
    bank_atomic = '0;
    evt_remote_sent = 1'b0;
    evt_remote_served = 1'b0;
    evt_dropped = 1'b0;
    evt_flit_in = '0;
    evt_flit_out = '0;
    addr_early = '0;
    write_early = 1'b0;
    wdata_early = '0;

    // each case with every held-bit choice, skew and fall time
    for (int write_case = 1; write_case >= 0; write_case--)
      foreach (choices[c])
        foreach (SKEWS[s])
          foreach (FALLS[f])
            run_case(write_case[0], choices[c], SKEWS[s], FALLS[f]);

    $display("%0d cases, THRESHOLDS written by %0d of the cut writes, %0d errors", cases, written, errors);
    if (cases != 2 * $size(choices) * $size(SKEWS) * $size(FALLS))
      fail($sformatf("%0d cases run", cases));
    if (errors != 0) begin
      $error("a fabric reset left a register as the rule does not allow");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
