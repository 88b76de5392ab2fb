  // packets cut short by a core reset

  int cut_packets [2];

  function automatic void report_cut(input int network, input string where);
    cut_packets[network]++;
    // a run that breaks the quiesce rule on purpose expects this and counts it
    if (reset_drops_remote)
      $display("link %0d: core reset cuts a packet short %s", network, where);
    else
      fail($sformatf("link %0d: core reset cuts a packet short %s", network, where));
  endfunction

  // called as the router port enters reset, before its buffers are cleared
  function automatic void check_cut_packets();
    logic [127:0] flits [$];
    int           position;
    int           needed;
    for (int n = 0; n < 2; n++) begin
      flits = {assembly[n], router_buffer[n]};
      position = 0;
      while (position < flits.size()) begin
        needed = (n == 0) ? request_flits(flits[position][HDR_OP +: 4]) : response_flits(flits[position][HDR_OP +: 4]);
        if (position + needed > flits.size())
          report_cut(n, $sformatf("from the block, %0d of %0d flits received (head %h)", flits.size() - position, needed,
                                  flits[position]));
        position += needed;
      end
      if (injecting[n] && injection_flit[n] > 0 && injection_flit[n] < injection[n].count)
        report_cut(n, $sformatf("into the block, %0d of %0d flits sent (tag %0d)", injection_flit[n], injection[n].count,
                                injection[n].tag));
    end
  endfunction

  // protocol model cases

  task automatic wait_notes(input int port, input int notes [$], input int limit);
    core_record_t record;
    int           waited;
    bit           all_done;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      all_done = 1;
      foreach (notes[i])
        if (!note_done(port, notes[i], record))
          all_done = 0;
    end while (!all_done && waited < limit);
    if (!all_done)
      fail($sformatf("core%0d: requests not answered in %0d cycles", port, limit));
  endtask

  function automatic core_request_t noted(input core_request_t request, input int tag);
    core_request_t result;
    result = request;
    result.tag = tag;
    result.note = ++latency_note;
    return result;
  endfunction

  // remote request right behind a fence
  task automatic fence_then_remote(input int port);
    core_request_t earlier;
    core_request_t fence;
    core_request_t line;
    core_record_t  fence_record;
    core_record_t  line_record;
    longint        fence_cycle;
    int            waited;
    keep_completed = 1;
    remote_hold = 1;
    earlier = noted(make_remote(OP_LOAD, 1'b1, remote_tiles[0], remote_words[0], 64'd0), 2);
    queue_request(port, earlier);
    wait_remote_sent(1);

    fence = noted(blank_request(), 1);
    fence.op = OP_FENCE;
    line = noted(make_remote(OP_LINE, 1'b1, remote_tiles[1], remote_words[1], 64'd0), 0);
    queue_request(port, fence);
    queue_request(port, line);

    // the edge that takes the fence
    waited = 0;
    while (!fence_wait[port] && waited < 50) begin
      @(negedge clk_core);
      waited++;
    end
    fence_cycle = cycle;
    @(posedge clk_core);
    #(core_ns * 0.1);
    if (!fence_wait[port])
      fail($sformatf("core%0d: fence not taken", port));
    else if (req_valid[port] !== 1'b1 || req_op[port] !== OP_LINE || req_tag[port] !== 8'd0)
      fail($sformatf("core%0d: the line read is not presented in the cycle after the fence (valid %b op %0d tag %0d)", port,
                     req_valid[port], req_op[port], req_tag[port]));
    else if (req_ready[port] !== 1'b0)
      fail($sformatf("core%0d: req_ready high in the cycle after a fence was taken", port));

    // held for as long as the earlier answer is held
    wait_core(120);
    if (note_done(port, fence.note, fence_record))
      fail($sformatf("core%0d: fence answered while the earlier remote answer is held", port));
    if (outs[port][0].valid || !present_active[port])
      fail($sformatf("core%0d: the line read behind a waiting fence was taken", port));
    release_remote();
    wait_notes(port, '{earlier.note, fence.note, line.note}, 400);
    if (note_done(port, fence.note, fence_record) && note_done(port, line.note, line_record)) begin
      $display("core%0d: fence taken in cycle %0d, its beat in cycle %0d, the line read presented since cycle %0d and taken in cycle %0d",
               port, fence_cycle, fence_record.first_beat, fence_cycle + 1, line_record.accept);
      if (line_record.accept <= fence_record.first_beat)
        fail($sformatf("core%0d: line read taken in cycle %0d, not after the fence's beat in cycle %0d", port,
                       line_record.accept, fence_record.first_beat));
    end
    drain(2000);
  endtask

  // fence behind held responses
  task automatic fence_behind_responses(input int port);
    core_request_t cas;
    core_request_t line;
    core_request_t fence;
    core_record_t  cas_record;
    core_record_t  line_record;
    core_record_t  fence_record;
    int            waited;
    keep_completed = 1;
    ready_force[port] = 0;
    // one latency, so the compare-and-swap's answer arrives first and the line's completes the count
    remote_latency_min = 8;
    remote_latency_max = 8;
    cas = noted(make_remote(OP_CAS, 1'b1, remote_tiles[0], remote_words[2], random64()), 1);
    cas.swap = random64();
    line = noted(make_remote(OP_LINE, 1'b1, remote_tiles[1], remote_words[3], 64'd0), 2);
    fence = noted(blank_request(), 0);
    fence.op = OP_FENCE;
    queue_request(port, cas);
    queue_request(port, line);
    queue_request(port, fence);

    // both answers arrive while the port takes nothing
    waited = 0;
    while (!(outs[port][1].valid && outs[port][1].injected && outs[port][2].valid && outs[port][2].injected) && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("core%0d: remote answers did not arrive", port));
    wait_core(40);
    #(core_ns * 0.1);
    if (rsp_valid[port] !== 1'b1 || rsp_tag[port] === 8'd0)
      fail($sformatf("core%0d: with rsp_ready low the port offers valid %b tag %0d, expected an earlier remote response",
                     port, rsp_valid[port], rsp_tag[port]));
    if (note_done(port, fence.note, fence_record))
      fail($sformatf("core%0d: fence answered while its port holds earlier responses", port));

    ready_force[port] = 1;
    wait_notes(port, '{cas.note, line.note, fence.note}, 200);
    if (note_done(port, cas.note, cas_record) && note_done(port, line.note, line_record) &&
        note_done(port, fence.note, fence_record)) begin
      $display("core%0d: compare-and-swap beat in cycle %0d, line beats from cycle %0d, fence beat in cycle %0d", port,
               cas_record.first_beat, line_record.first_beat, fence_record.first_beat);
      if (fence_record.first_beat <= cas_record.first_beat || fence_record.first_beat <= line_record.first_beat + 3)
        fail($sformatf("core%0d: fence beat in cycle %0d ahead of an earlier remote response", port, fence_record.first_beat));
    end
    ready_force[port] = -1;
    remote_latency_min = 4;
    remote_latency_max = 12;
    drain(2000);
  endtask

  // compare-and-swap cut by a core reset
  task automatic reset_cuts_packet();
    core_request_t load;
    core_request_t cas;
    core_record_t  record;
    int            cut_before [2];
    int            waited;
    quiesce_remote(3000);
    drain(2000);

    // leave the block one request credit
    credit_hold[0] = 1;
    for (int i = 0; i < router_depth[0] - 1; i++) begin
      load = make_remote(OP_LOAD, 1'b1, remote_tiles[i % remote_tiles.size()], remote_words[i], 64'd0);
      queue_request(0, load);
    end
    drain(2000);
    if (router_avail[0] != 1)
      fail($sformatf("bench: the block holds %0d request credits, expected 1", router_avail[0]));

    cas = make_remote(OP_CAS, 1'b1, remote_tiles[0], remote_words[5], random64());
    cas.tag = 1;
    cas.swap = random64();
    queue_request(0, cas);
    waited = 0;
    while (assembly[0].size() == 0 && waited < 100) begin
      @(posedge clk_core);
      waited++;
    end
    wait_core(10);
    if (assembly[0].size() != 1)
      fail($sformatf("bench: %0d flits of the compare-and-swap reached the router, expected its head alone", assembly[0].size()));

    reset_drops_remote = 1;
    cut_before = cut_packets;
    reset_assert(core_ns * 0.37);
    reset_release(12, 0);
    reset_drops_remote = 0;
    credit_hold[0] = 0;
    if (cut_packets[0] - cut_before[0] != 1 || cut_packets[1] != cut_before[1])
      fail($sformatf("router model reported %0d and %0d packets cut short by the reset, expected the compare-and-swap alone",
                     cut_packets[0] - cut_before[0], cut_packets[1] - cut_before[1]));

    // the same tag again, as a line read whose head reaches the owner
    wait_fabric(10);
    program_owner(3'd3, 3'd5, 5'd2);
    run_one(0, noted(make_remote(OP_LINE, 1'b1, remote_tiles[0], remote_words[5], 64'd0), 1), record);
    if (!record.remote || record.rerror || record.beats != 4)
      fail($sformatf("line read with the cut tag: remote %0d error %0d beats %0d", record.remote, record.rerror, record.beats));
    drain(2000);
    wait_core(100);
    check_links_idle();
  endtask

  task automatic test_protocol_cases();
    max_cycles = 20000;
    start_common(3, 8);
    for (int p = 0; p < 2; p++)
      fence_then_remote(p);
    for (int p = 0; p < 2; p++)
      fence_behind_responses(p);
    reset_cuts_packet();
    link_credit_cases(120);
  endtask

  // core reset entering a core-register access

  longint watch_start [int];
  real    watch_time [int];
  longint watch_end [int];
  real    watch_end_time [int];

  always @(negedge clk_fabric) begin
    if (data_valid && !data_phase.other && watch_start.exists(data_phase.id) && watch_start[data_phase.id] < 0) begin
      watch_start[data_phase.id] = fcycle;
      watch_time[data_phase.id] = data_start_time;
    end
    foreach (watch_end[id])
      if (watch_end[id] < 0 && ahb_results.exists(id) && ahb_results[id].done) begin
        watch_end[id] = fcycle;
        watch_end_time[id] = $realtime - fabric_ns / 2.0;
      end
  end

  function automatic int post_access(input bit write, input logic [7:0] offset, input logic [31:0] wdata);
    ahb_request_t request;
    request.write = write;
    request.addr = {24'($urandom), offset};
    request.wdata = wdata;
    request.size = 3'd2;
    request.trans = 2'b10;
    request.other = 0;
    request.id = ++ahb_ids;
    request.gap = 0;
    ahb_results[request.id] = '{0, 0, 0, 32'd0};
    watch_start[request.id] = -1;
    watch_end[request.id] = -1;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_access(input int id);
    int waited;
    waited = 0;
    while (watch_end[id] < 0 && waited < 200) begin
      @(negedge clk_fabric);
      waited++;
    end
    if (watch_end[id] < 0)
      fail($sformatf("AHB access %0d did not end", id));
  endtask

  // rising edges of clk_core, as the clock process places them
  function automatic real core_edge_after(input real when, input int count);
    real first;
    real index;
    first = core_ns - real'(longint'(core_ns * 500.0)) / 1000.0;
    index = $floor((when - first) / core_ns + 1e-9) + real'(count);
    return first + index * core_ns;
  endfunction

  function automatic int fabric_edges_between(input real from, input real to);
    return int'($floor((to - fabric_ns / 2.0) / fabric_ns + 1e-6)) - int'($floor((from - fabric_ns / 2.0) / fabric_ns + 1e-6));
  endfunction

  // required outcome of an access near one core reset pulse: 1 ERROR, 2 OKAY, 0 either
  function automatic int required_outcome(input int id, input real fall, input real rise);
    real start;
    real finish;
    int  edges;
    start = watch_time[id];
    finish = watch_end_time[id];
    if (finish < fall)
      return 2;
    if (start < fall)
      return (fall < core_edge_after(start + fabric_ns, 3)) ? 1 : 0;
    if (start < rise)
      return 1;
    edges = fabric_edges_between(rise, start);
    return (edges <= 1) ? 1 : (edges >= 4) ? 2 : 0;
  endfunction

  int reset_access_errors;
  int reset_access_okays;

  task automatic check_access(input int id, input string what, input real fall, input real rise, input bit read,
                              input logic [31:0] value);
    int required;
    int cycles;
    bit error;
    wait_access(id);
    if (watch_start[id] < 0)
      return;
    required = required_outcome(id, fall, rise);
    cycles = int'(watch_end[id] - watch_start[id]);
    error = ahb_results[id].error;
    $display("  %s: address phase %0.3f ns after the reset fell, %s after %0d fabric cycles%s", what, watch_time[id] - fall,
             error ? "ERROR" : "OKAY", cycles, required == 1 ? ", ERROR required" : required == 2 ? ", OKAY required" : "");
    if (error)
      reset_access_errors++;
    else
      reset_access_okays++;
    if (cycles > 8)
      fail($sformatf("%s: ended %0d fabric cycles after its address phase", what, cycles));
    if (required == 1 && !error)
      fail($sformatf("%s: ended OKAY, expected ERROR", what));
    if (required == 2 && error)
      fail($sformatf("%s: ended with ERROR, expected OKAY", what));
    if (read && !error && ahb_results[id].rdata !== value)
      fail($sformatf("%s: THRESHOLDS reads %h, expected %h", what, ahb_results[id].rdata, value));
  endtask

  // The shortest reset is news to the fabric side latest when its first core edge comes just after a
  // fabric edge. The request then stays up into the first cycles after the reset, where it must not act.
  function automatic real latest_abort(input real address);
    real candidate;
    real offset;
    real best;
    real best_offset;
    best = core_edge_after(address, 1);
    best_offset = fabric_ns;
    for (int k = -2; k <= 4; k++) begin
      candidate = core_edge_after(address, k);
      offset = candidate - fabric_ns / 2.0 - $floor((candidate - fabric_ns / 2.0) / fabric_ns) * fabric_ns;
      if (candidate > address - fabric_ns && candidate < core_edge_after(address + fabric_ns, 3) && offset < best_offset) begin
        best = candidate;
        best_offset = offset;
      end
    end
    return best;
  endfunction

  // core reset pin falling step core cycles after the address phase
  task automatic reset_in_access(input bit write, input int step, input bit shortest);
    logic [31:0] prior;
    logic [31:0] written;
    logic [31:0] expected;
    real         address;
    real         fall;
    real         rise;
    int          id;
    int          first;
    int          second;
    string       name;
    prior = 32'h4142_4300 | 32'(step & 8'hFF);
    written = 32'h5152_5300 | 32'(step & 8'hFF);
    name = write ? "write" : "read";
    if (shortest)
      name = {name, " with the shortest reset"};
    else
      name = {name, $sformatf(" at step %0d", step)};
    reg_write(REG_THRESHOLDS, prior);
    reg_expect(REG_THRESHOLDS, prior);

    // the address phase is taken two fabric edges after the request is queued
    if (shortest)
      wait_core(step);
    @(posedge clk_fabric);
    address = $realtime + 2.0 * fabric_ns;
    #(fabric_ns * 0.1);
    id = post_access(write, REG_THRESHOLDS, written);
    fall = core_edge_after(address, step) + 0.5 * core_ns;
    if (shortest)
      fall = latest_abort(address) - 0.9 * core_ns;
    #(fall - $realtime);
    reset_assert(0.0);

    if (shortest) begin
      #(8.4 * core_ns);
      rise = $realtime;
      rst_core_n = 1;
      router_rst = 0;
      core_rise_time = rise;
      first = post_access(0, REG_THRESHOLDS, 32'd0);
      second = post_access(0, REG_THRESHOLDS, 32'd0);
    end else begin
      // released so that the next address phase is taken at the first fabric edge after the pin rises
      while (watch_end[id] < 0 || $realtime < fall + 8.0 * core_ns)
        @(negedge clk_fabric);
      @(posedge clk_fabric);
      #(fabric_ns * 0.1);
      first = post_access(write, REG_THRESHOLDS, ~written);
      second = post_access(0, REG_THRESHOLDS, 32'd0);
      @(posedge clk_fabric);
      rise = $realtime + 0.3 * fabric_ns;
      // keep the release off the edges of clk_core
      if (core_edge_after(rise, 1) - rise < 0.1 * core_ns || rise - core_edge_after(rise, 0) < 0.1 * core_ns)
        rise += 0.25 * core_ns;
      #(rise - $realtime);
      rst_core_n = 1;
      router_rst = 0;
      core_rise_time = rise;
    end

    wait_access(id);
    if (watch_start[id] >= 0 && (watch_time[id] < address - 0.001 || watch_time[id] > address + 0.001))
      fail($sformatf("bench: address phase at %0.3f ns, planned at %0.3f ns", watch_time[id], address));
    wait_access(first);
    if (!shortest && watch_start[first] >= 0 && fabric_edges_between(rise, watch_time[first]) != 1)
      fail($sformatf("bench: first access after the reset taken %0d fabric edges after the pin rose",
                     fabric_edges_between(rise, watch_time[first])));
    // a write that ends OKAY after the reset is the only one that may change the register
    expected = (write && !shortest && !ahb_results[first].error) ? ~written : 32'd0;
    $display("%s: core reset from %0.3f to %0.3f ns", name, fall, rise);
    check_access(id, $sformatf("%s, the access", name), fall, rise, !write, prior);
    check_access(first, $sformatf("%s, first access after", name), fall, rise, !write || shortest, 32'd0);
    check_access(second, $sformatf("%s, read after", name), fall, rise, 1, expected);
    ahb_results.delete(id);
    ahb_results.delete(first);
    ahb_results.delete(second);
    watch_start.delete();
    watch_time.delete();
    watch_end.delete();
    watch_end_time.delete();

    // the register keeps that value once the reset is long past
    wait_fabric(10);
    reg_expect(REG_THRESHOLDS, expected);
  endtask

  // counter past bit 15
  task automatic counter_carry();
    profile_t    stream;
    logic [31:0] value;
    int          waited;
    hot_words.delete();
    reg_write(REG_SNAPSHOT, 32'd1);
    stream = '{w_load: 0, w_store: 0, w_line: 0, w_atomic: 1, w_cas32: 0, w_cas64: 0, w_fence: 0, w_reserved: 0,
               remote_pct: 0, bank_mask: 1, hot_pct: 0, size64_pct: 50, gap_pct: 0};
    profile[0] = stream;
    stream.bank_mask = 2;
    profile[1] = stream;
    stream.bank_mask = 4;
    net_profile = stream;
    net_max_outstanding = 64;
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    waited = 0;
    while (live_count[8] < 32'h1_0000 + 600 && waited < 30000) begin
      wait_core(100);
      waited += 100;
    end
    drain(3000);
    $display("%0d atomics in %0d cycles", live_count[8], waited);
    counters_exact = 1;
    reg_write(REG_SNAPSHOT, 32'd0);
    reg_read(REG_ATOMICS, value);
    if (value <= 32'hFFFF)
      fail($sformatf("ATOMICS reads %0d, short of bit 16", value));
    $display("ATOMICS reads %0d (%h)", value, value);
    for (int i = 0; i < 10; i++)
      reg_read(REG_BANK_REQUESTS + 8'(4 * i), value);
    counters_exact = 0;
    profile[0] = mixed_profile();
    profile[1] = mixed_profile();
    net_profile = mixed_profile();
    net_max_outstanding = 24;
  endtask

  task automatic test_register_cases();
    max_cycles = 60000;
    start_common(4, 8);
    counter_carry();
    reset_access_errors = 0;
    reset_access_okays = 0;
    for (int write = 0; write < 2; write++)
      for (int step = -3; step <= 20; step++)
        reset_in_access(1'(write), step, 0);
    for (int trial = 0; trial < 16; trial++)
      reset_in_access(1'(trial % 2), trial, 1);
    $display("accesses met by a core reset: %0d ERROR, %0d OKAY", reset_access_errors, reset_access_okays);
    program_owner(3'd3, 3'd5, 5'd2);
    wait_core(120);
    check_links_idle();
  endtask
