`timescale 1ns/1ps

module reset_four_state_tb;
  import nmt_pkg::*;

  localparam realtime CORE_HALF = 0.4545ns;
  localparam realtime FABRIC_HALF = 1.25ns;
  localparam int RESET_FABRIC_CYCLES = 12;
  localparam int MIN_RESET_EDGES = 8;
  localparam int AFTER_CORE_CYCLES = 160;
  localparam int AFTER_FABRIC_CYCLES = 64;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  wire [SCAN_CHAINS-1:0] scan_out;
  wire                   core0_req_ready;
  wire                   core0_rsp_valid;
  wire [63:0]            core0_rsp_data;
  wire [TAG_W-1:0]       core0_rsp_tag;
  wire                   core0_rsp_last;
  wire                   core0_rsp_error;
  wire                   core1_req_ready;
  wire                   core1_rsp_valid;
  wire [63:0]            core1_rsp_data;
  wire [TAG_W-1:0]       core1_rsp_tag;
  wire                   core1_rsp_last;
  wire                   core1_rsp_error;
  wire                   link_req_out_valid;
  wire [FLIT_W-1:0]      link_req_out_flit;
  wire                   link_req_in_credit;
  wire                   link_rsp_out_valid;
  wire [FLIT_W-1:0]      link_rsp_out_flit;
  wire                   link_rsp_in_credit;
  wire                   ahb_hreadyout;
  wire [31:0]            ahb_hrdata;
  wire                   ahb_hresp;
  wire                   irq;

  // every input known and idle: no request, no flit, no credit, no AHB-Lite transfer
  gunwale_nmt dut (
    .clk_core            (clk_core),
    .clk_fabric          (clk_fabric),
    .rst_core_n          (rst_core_n),
    .rst_fabric_n        (rst_fabric_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out),
    .core0_req_valid     (1'b0),
    .core0_req_ready     (core0_req_ready),
    .core0_req_op        (4'd0),
    .core0_req_size      (1'b0),
    .core0_req_addr      ('0),
    .core0_req_data      (64'd0),
    .core0_req_tag       ('0),
    .core0_rsp_valid     (core0_rsp_valid),
    .core0_rsp_ready     (1'b1),
    .core0_rsp_data      (core0_rsp_data),
    .core0_rsp_tag       (core0_rsp_tag),
    .core0_rsp_last      (core0_rsp_last),
    .core0_rsp_error     (core0_rsp_error),
    .core1_req_valid     (1'b0),
    .core1_req_ready     (core1_req_ready),
    .core1_req_op        (4'd0),
    .core1_req_size      (1'b0),
    .core1_req_addr      ('0),
    .core1_req_data      (64'd0),
    .core1_req_tag       ('0),
    .core1_rsp_valid     (core1_rsp_valid),
    .core1_rsp_ready     (1'b1),
    .core1_rsp_data      (core1_rsp_data),
    .core1_rsp_tag       (core1_rsp_tag),
    .core1_rsp_last      (core1_rsp_last),
    .core1_rsp_error     (core1_rsp_error),
    .link_req_out_valid  (link_req_out_valid),
    .link_req_out_flit   (link_req_out_flit),
    .link_req_out_credit (1'b0),
    .link_req_in_valid   (1'b0),
    .link_req_in_flit    ('0),
    .link_req_in_credit  (link_req_in_credit),
    .link_rsp_out_valid  (link_rsp_out_valid),
    .link_rsp_out_flit   (link_rsp_out_flit),
    .link_rsp_out_credit (1'b0),
    .link_rsp_in_valid   (1'b0),
    .link_rsp_in_flit    ('0),
    .link_rsp_in_credit  (link_rsp_in_credit),
    .ahb_hsel            (1'b0),
    .ahb_haddr           (32'd0),
    .ahb_htrans          (2'd0),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'd2),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq)
  );

  int errors = 0;
  bit in_reset = 1'b1;
  bit after_reset = 1'b0;
  int core_reset_cycles = 0;
  int bank_edges [4] = '{0, 0, 0, 0};

  // clean bank clock edges while the core reset is asserted; a rise from or to X does not count
  logic [3:0] bank_clocks;
  logic [3:0] last_bank_clocks = 4'b0000;

  assign bank_clocks = {dut.u_bank3.clk_core, dut.u_bank2.clk_core, dut.u_bank1.clk_core, dut.u_bank0.clk_core};

  always @(bank_clocks) begin
    for (int bank = 0; bank < 4; bank++)
      if (in_reset && last_bank_clocks[bank] === 1'b0 && bank_clocks[bank] === 1'b1)
        bank_edges[bank]++;
    last_bank_clocks = bank_clocks;
  end

  always @(posedge clk_core) if (in_reset) core_reset_cycles++;

  // every register gate of the design counts its own edges during reset (see reset_gate_edges)
  event gates_report;
  int gates_seen = 0;
  int gates_shut = 0;

  function automatic void expect_known(string name, logic value, string phase);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $error("%s is unknown %s at %0t", name, phase, $realtime);
    end
  endfunction

  function automatic void expect_level(string name, logic value, logic level, string phase);
    if (value !== level) begin
      errors++;
      if (errors <= 20)
        $error("%s is %b %s at %0t, %b expected", name, value, phase, $realtime, level);
    end
  endfunction

  task automatic check_core_outputs(string phase);
    expect_known("core0_req_ready", core0_req_ready, phase);
    expect_known("core0_rsp_valid", core0_rsp_valid, phase);
    expect_known("core0_rsp_last", core0_rsp_last, phase);
    expect_known("core0_rsp_error", core0_rsp_error, phase);
    expect_known("core1_req_ready", core1_req_ready, phase);
    expect_known("core1_rsp_valid", core1_rsp_valid, phase);
    expect_known("core1_rsp_last", core1_rsp_last, phase);
    expect_known("core1_rsp_error", core1_rsp_error, phase);
    expect_known("link_req_out_valid", link_req_out_valid, phase);
    expect_known("link_req_in_credit", link_req_in_credit, phase);
    expect_known("link_rsp_out_valid", link_rsp_out_valid, phase);
    expect_known("link_rsp_in_credit", link_rsp_in_credit, phase);
  endtask

  task automatic check_fabric_outputs(string phase);
    expect_known("ahb_hreadyout", ahb_hreadyout, phase);
    expect_known("ahb_hresp", ahb_hresp, phase);
    expect_known("irq", irq, phase);
  endtask

  // outputs that the asserted reset pins force, once 8 cycles of each clock have passed
  task automatic check_forced_outputs();
    expect_level("core0_req_ready", core0_req_ready, 1'b0, "in reset");
    expect_level("core0_rsp_valid", core0_rsp_valid, 1'b0, "in reset");
    expect_level("core1_req_ready", core1_req_ready, 1'b0, "in reset");
    expect_level("core1_rsp_valid", core1_rsp_valid, 1'b0, "in reset");
    expect_level("link_req_out_valid", link_req_out_valid, 1'b0, "in reset");
    expect_level("link_req_in_credit", link_req_in_credit, 1'b0, "in reset");
    expect_level("link_rsp_out_valid", link_rsp_out_valid, 1'b0, "in reset");
    expect_level("link_rsp_in_credit", link_rsp_in_credit, 1'b0, "in reset");
    expect_level("ahb_hreadyout", ahb_hreadyout, 1'b1, "in reset");
    expect_level("irq", irq, 1'b0, "in reset");
  endtask

  initial begin
    repeat (MIN_RESET_EDGES) @(posedge clk_fabric);
    while (in_reset) begin
      @(negedge clk_core);
      if (in_reset)
        check_forced_outputs();
    end
  end

  // both resets held for 12 fabric cycles (33 core cycles), released between edges
  initial begin
    repeat (RESET_FABRIC_CYCLES) @(posedge clk_fabric);
    #0.3ns;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    in_reset = 1'b0;
    after_reset = 1'b1;
  end

  initial begin
    wait (after_reset);
    check_core_outputs("as the reset ends");
    check_fabric_outputs("as the reset ends");
    fork
      repeat (AFTER_CORE_CYCLES) begin
        @(negedge clk_core);
        check_core_outputs("after reset");
      end
      repeat (AFTER_FABRIC_CYCLES) begin
        @(negedge clk_fabric);
        check_fabric_outputs("after reset");
      end
    join

    $display("core reset held for %0d core cycles and %0d fabric cycles", core_reset_cycles, RESET_FABRIC_CYCLES);
    for (int bank = 0; bank < 4; bank++) begin
      $display("bank %0d clock: %0d edges during reset", bank, bank_edges[bank]);
      if (bank_edges[bank] < MIN_RESET_EDGES) begin
        errors++;
        $error("bank %0d had %0d clock edges during reset, at least %0d needed", bank, bank_edges[bank], MIN_RESET_EDGES);
      end
    end
    -> gates_report;
    #1ns;
    $display("register clock gates: %0d, each with at least %0d edges during reset: %0d", gates_seen, MIN_RESET_EDGES,
             gates_seen - gates_shut);
    if (gates_seen == 0 || gates_shut != 0) begin
      errors++;
      $error("%0d of %0d register clock gates were shut during reset", gates_shut, gates_seen);
    end
    $display("outputs checked for %0d core and %0d fabric cycles after reset: %0d faults",
             AFTER_CORE_CYCLES, AFTER_FABRIC_CYCLES, errors);
    if (errors == 0)
      $display("RESET FOUR-STATE PASS");
    else
      $display("RESET FOUR-STATE FAIL");
    $finish;
  end

endmodule

// Bound into the clock gate cell's model, which every gate size and every wrapper uses. The
// SRAM ports' gates open only on an access, so they are left out by their instance path.
module reset_gate_edges (
  input wire GCLK
);

  int edges = 0;
  logic last = 1'b0;
  string path;

  always @(GCLK) begin
    if (reset_four_state_tb.in_reset && last === 1'b0 && GCLK === 1'b1)
      edges++;
    last = GCLK;
  end

  always @(reset_four_state_tb.gates_report) begin
    path = $sformatf("%m");
    if (!path_has(path, "u_sram")) begin
      reset_four_state_tb.gates_seen++;
      if (edges < reset_four_state_tb.MIN_RESET_EDGES) begin
        reset_four_state_tb.gates_shut++;
        $display("gate %s: %0d edges during reset", path, edges);
      end
    end
  end

  function automatic bit path_has(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endmodule

bind ICGx2_ASAP7_75t_L reset_gate_edges u_reset_edges (.GCLK(GCLK));
