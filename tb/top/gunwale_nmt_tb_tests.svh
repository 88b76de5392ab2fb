  // one request, waited for; returns its record
  task automatic run_one(input int port, input core_request_t request, output core_record_t record);
    int note;
    int waited;
    bit found;
    keep_completed = 1;
    note = ++latency_note;
    request.note = note;
    queue_request(port, request);
    found = 0;
    waited = 0;
    while (!found && waited < 2000) begin
      @(posedge clk_core);
      waited++;
      foreach (completed[port][i])
        if (completed[port][i].req.note == note) begin
          record = completed[port][i];
          completed[port].delete(i);
          found = 1;
          break;
        end
    end
    if (!found) begin
      fail($sformatf("core%0d: request op %0d to %h not answered in 2000 cycles", port, request.op, request.addr));
      record = '{default: 0};
    end
  endtask

  function automatic bit note_done(input int port, input int note, output core_record_t record);
    foreach (completed[port][i])
      if (completed[port][i].req.note == note) begin
        record = completed[port][i];
        return 1;
      end
    return 0;
  endfunction

  int first_network_key;

  // a pool word that is known and idle
  function automatic int quiet_word(input int bank);
    foreach (pool_bank[bank][i])
      if (wpending[pool_bank[bank][i]] == 0 && wvals[pool_bank[bank][i]].size() == 1 &&
          wvals[pool_bank[bank][i]][0].known == 2'b11 && !(pool_bank[bank][i] inside {hot_words}))
        return pool_bank[bank][i];
    return pool_bank[bank][0];
  endfunction

  // every remote request accepted, sent and served by its tile
  task automatic wait_remote_sent(input int count);
    int waited;
    int sent;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      sent = 0;
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 256; t++)
          if (outs[p][t].valid && outs[p][t].remote && outs[p][t].sent)
            sent++;
    end while (sent != count && waited < 2000);
    if (sent != count)
      fail($sformatf("%0d remote requests sent, expected %0d", sent, count));
  endtask

  task automatic quiesce_remote(input int limit);
    int waited;
    for (int p = 0; p < 2; p++) begin
      profile[p].remote_pct = 0;
      profile[p].w_reserved = 0;
    end
    net_generate_on = 0;
    waited = 0;
    while ((remote_pending != 0 || net_outstanding != 0 || inject_queue[0].size() != 0 || inject_queue[1].size() != 0 ||
            injecting[0] || injecting[1] || router_buffer[0].size() != 0 || router_buffer[1].size() != 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail("remote traffic did not quiesce");
    // remote requests still in the port stage are not counted until accepted
    wait_core(8);
    while (remote_pending != 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // sustained workload: rates and the power window

  task automatic test_workload();
    profile_t stream;
    int       rate [4];
    int       lowest;
    max_cycles = 20000;
    start_common(4, 16);
    hot_words.delete();
    remote_latency_min = 6;
    remote_latency_max = 6;
    net_max_outstanding = 64;
    idle_select = 0;
    other_wait_pct = 0;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));

    // each source streaming to its own bank
    stream = '{w_load: 40, w_store: 20, w_line: 0, w_atomic: 34, w_cas32: 6, w_cas64: 0, w_fence: 0, w_reserved: 0,
               remote_pct: 0, bank_mask: 1, hot_pct: 0, size64_pct: 50, gap_pct: 0};
    profile[0] = stream;
    stream.bank_mask = 2;
    profile[1] = stream;
    // compare-and-swap packets are two flits, so the network stream leaves them out
    stream.bank_mask = 4;
    stream.w_cas32 = 0;
    net_profile = stream;
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    wait_core(200);
    open_window();
    wait_core(1000);
    close_window();
    for (int s = 0; s < 3; s++)
      rate[s] = rate_pct(window_requests[s], window_cycles);
    $display("request rate over %0d cycles: core0 %0d%%, core1 %0d%%, network %0d%%", window_cycles, rate[0], rate[1], rate[2]);
    lowest = rate[0] < rate[1] ? rate[0] : rate[1];
    lowest = rate[2] < lowest ? rate[2] : lowest;
    $display("FIGURE request_rate_pct %0d", lowest);
    if (lowest < 100)
      fail($sformatf("a source streaming to its own bank reaches %0d%% of one request per cycle", lowest));
    drain(3000);

    // each source updating one word of its own bank in every cycle
    hot_words.push_back(pool_bank[0][1]);
    hot_words.push_back(pool_bank[1][2]);
    hot_words.push_back(pool_bank[2][3]);
    stream = '{w_load: 10, w_store: 10, w_line: 0, w_atomic: 70, w_cas32: 10, w_cas64: 0, w_fence: 0, w_reserved: 0,
               remote_pct: 0, bank_mask: 1, hot_pct: 100, size64_pct: 50, gap_pct: 0};
    profile[0] = stream;
    stream.bank_mask = 2;
    profile[1] = stream;
    stream.bank_mask = 4;
    stream.w_cas32 = 0;
    net_profile = stream;
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    wait_core(100);
    open_window();
    wait_core(500);
    close_window();
    for (int s = 0; s < 3; s++)
      rate[s] = rate_pct(window_requests[s], window_cycles);
    lowest = rate[0] < rate[1] ? rate[0] : rate[1];
    lowest = rate[2] < lowest ? rate[2] : lowest;
    $display("hot word rate: core0 %0d%%, core1 %0d%%, network %0d%%", rate[0], rate[1], rate[2]);
    $display("FIGURE hot_word_rate_pct %0d", lowest);
    if (lowest < 100)
      fail($sformatf("updates to one word reach %0d%% of one per cycle", lowest));
    drain(3000);
    hot_words.delete();
    hot_atomics();

    // remote traffic both ways, core0 also busy with its local bank
    stream = '{w_load: 50, w_store: 20, w_line: 0, w_atomic: 30, w_cas32: 0, w_cas64: 0, w_fence: 0, w_reserved: 0,
               remote_pct: 50, bank_mask: 1, hot_pct: 0, size64_pct: 50, gap_pct: 0};
    profile[0] = stream;
    stream.remote_pct = 100;
    profile[1] = stream;
    stream.remote_pct = 0;
    stream.bank_mask = 14;
    net_profile = stream;
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    wait_core(200);
    open_window();
    wait_core(1000);
    close_window();
    for (int c = 0; c < 4; c++)
      rate[c] = rate_pct(window_flits[c], window_cycles);
    $display("flit rate over %0d cycles: request out %0d%%, request in %0d%%, response out %0d%%, response in %0d%%",
             window_cycles, rate[0], rate[1], rate[2], rate[3]);
    lowest = rate[0];
    for (int c = 1; c < 4; c++)
      lowest = rate[c] < lowest ? rate[c] : lowest;
    $display("FIGURE flit_rate_pct %0d", lowest);
    if (lowest < 100)
      fail($sformatf("a link channel carries %0d%% of one flit per cycle", lowest));
    $display("core0 port delivered %0d beats in the window (%0d%%)", window_beats[0], rate_pct(window_beats[0], window_cycles));
    drain(3000);

    // two banks answering one port
    stream = '{w_load: 50, w_store: 20, w_line: 0, w_atomic: 30, w_cas32: 0, w_cas64: 0, w_fence: 0, w_reserved: 0,
               remote_pct: 0, bank_mask: 9, hot_pct: 0, size64_pct: 50, gap_pct: 0};
    profile[0] = stream;
    stream.bank_mask = 6;
    profile[1] = stream;
    generate_on[0] = 1;
    generate_on[1] = 1;
    wait_core(100);
    open_window();
    wait_core(600);
    close_window();
    rate[0] = rate_pct(window_requests[0], window_cycles);
    rate[1] = rate_pct(window_requests[1], window_cycles);
    $display("two banks per port: core0 %0d%%, core1 %0d%%", rate[0], rate[1]);
    $display("FIGURE two_bank_rate_pct %0d", rate[0] < rate[1] ? rate[0] : rate[1]);
    if (rate[0] < 100 || rate[1] < 100)
      fail("a port streaming to two banks falls below one request per cycle");
    drain(3000);
    // backlogs drain at full rate: the outbound queue once credits return, a port once rsp_ready rises
    drain_pct[0] = 0;
    credit_hold[0] = 1;
    ready_force[0] = 0;
    for (int i = 0; i < 48; i++) begin
      queue_request(0, make_remote(OP_LOAD, 1'b1, remote_tiles[i % remote_tiles.size()], remote_words[i % 16], 64'd0));
      queue_request(1, make_remote(OP_LOAD, 1'b1, remote_tiles[(i + 1) % remote_tiles.size()], remote_words[i % 16], 64'd0));
    end
    wait_core(150);
    drain_pct[0] = 100;
    credit_hold[0] = 0;
    wait_core(4);
    open_window();
    wait_core(24);
    close_window();
    rate[0] = rate_pct(window_flits[0], window_cycles);
    $display("outbound queue backlog drains at %0d%% of one flit per cycle", rate[0]);
    if (rate[0] < 100)
      fail($sformatf("outbound request queue drains a backlog at %0d%% of one flit per cycle", rate[0]));
    for (int p = 0; p < 2; p++) begin
      ready_force[p] = 0;
      for (int i = 0; i < 24; i++)
        queue_request(p, make_local(OP_LOAD, 1'b1, pool_bank[i % 4][i % 16], 64'd0));
      wait_core(150);
      ready_force[p] = 1;
      wait_core(3);
      open_window();
      wait_core(30);
      close_window();
      rate[p] = rate_pct(window_beats[p], window_cycles);
      $display("core%0d delivers its backlog at %0d%% of one beat per cycle", p, rate[p]);
      if (rate[p] < 100)
        fail($sformatf("core%0d delivers a backlog of responses at %0d%% of one beat per cycle", p, rate[p]));
      ready_force[p] = -1;
    end
    drain(3000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    // clocks running, no requests
    wait_core(50);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_core(500);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_links_idle();
  endtask

  // each source updating one word of its own bank with atomics only, or and and among them
  task automatic hot_atomics();
    profile_t    stream;
    int          rate [3];
    int          lowest;
    int          shared;
    logic [3:0]  kinds [$];
    hot_words.push_back(pool_bank[0][5]);
    hot_words.push_back(pool_bank[1][6]);
    hot_words.push_back(pool_bank[2][7]);
    small_operands = 1;
    stream = '{w_load: 0, w_store: 0, w_line: 0, w_atomic: 80, w_cas32: 20, w_cas64: 0, w_fence: 0, w_reserved: 0,
               remote_pct: 0, bank_mask: 1, hot_pct: 100, size64_pct: 50, gap_pct: 0};
    profile[0] = stream;
    stream.bank_mask = 2;
    profile[1] = stream;
    // compare-and-swap is two flits, which a stream of one flit per cycle leaves out
    stream.bank_mask = 4;
    stream.w_cas32 = 0;
    net_profile = stream;
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    wait_core(100);
    open_window();
    wait_core(500);
    close_window();
    for (int s = 0; s < 3; s++)
      rate[s] = rate_pct(window_requests[s], window_cycles);
    lowest = rate[0] < rate[1] ? rate[0] : rate[1];
    lowest = rate[2] < lowest ? rate[2] : lowest;
    $display("hot atomics rate, a word per source: core0 %0d%%, core1 %0d%%, network %0d%%", rate[0], rate[1], rate[2]);
    $display("hot atomics mix: add %0d, min %0d, max %0d, minu %0d, maxu %0d, swap %0d, cas %0d (%0d hit), or %0d, and %0d",
             window_ops[OP_ADD], window_ops[OP_MIN], window_ops[OP_MAX], window_ops[OP_MINU], window_ops[OP_MAXU],
             window_ops[OP_SWAP], window_ops[OP_CAS], window_cas_hits, window_ops[OP_FETCH_OR], window_ops[OP_FETCH_AND]);
    if (lowest < 100)
      fail($sformatf("atomics to one word reach %0d%% of one per cycle", lowest));
    kinds = '{OP_ADD, OP_MIN, OP_MAX, OP_MINU, OP_MAXU, OP_SWAP, OP_CAS, OP_FETCH_OR, OP_FETCH_AND};
    foreach (kinds[i])
      if (window_ops[kinds[i]] == 0)
        fail($sformatf("bench: no atomic of op %0d in the hot word window", kinds[i]));
    if (window_cas_hits == 0)
      fail("bench: no compare-and-swap hit the hot word");
    for (int i = 0; i < 16; i++)
      if (window_ops[i] != 0 && !is_atomic(4'(i)))
        fail($sformatf("bench: %0d requests of op %0d in the hot atomics window", window_ops[i], i));
    drain(3000);

    // all three sources on one word, which its bank must update in every cycle
    hot_words.delete();
    hot_words.push_back(pool_bank[3][5]);
    profile[0].bank_mask = 8;
    profile[1].bank_mask = 8;
    net_profile.bank_mask = 8;
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    wait_core(100);
    open_window();
    wait_core(300);
    close_window();
    shared = rate_pct(window_requests[0] + window_requests[1] + window_requests[2], window_cycles);
    $display("hot atomics rate, one word for all sources: %0d%% (core0 %0d, core1 %0d, network %0d requests), or %0d, and %0d",
             shared, window_requests[0], window_requests[1], window_requests[2], window_ops[OP_FETCH_OR],
             window_ops[OP_FETCH_AND]);
    if (shared < 100)
      fail($sformatf("atomics from three sources to one word reach %0d%% of one per cycle", shared));
    if (window_requests[0] == 0 || window_requests[1] == 0 || window_requests[2] == 0 || window_ops[OP_FETCH_OR] == 0 ||
        window_ops[OP_FETCH_AND] == 0)
      fail("bench: a source, or and or and, missing at the shared hot word");
    lowest = shared < lowest ? shared : lowest;
    $display("FIGURE hot_atomics_rate_pct %0d", lowest);
    drain(3000);
    small_operands = 0;
    hot_words.delete();
  endtask

  // random mixed traffic with same-word collisions

  bit background_on;

  task automatic register_background();
    logic [7:0]  offsets [$];
    logic [31:0] value;
    bit          error;
    int          pick;
    offsets = '{REG_OWNER_MAP, REG_THRESHOLDS, REG_FENCE_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_SNAPSHOT,
                8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44};
    while (background_on) begin
      pick = $urandom_range(0, 9);
      case (pick)
        0, 1, 2: reg_read(offsets[$urandom_range(0, offsets.size() - 1)], value);
        3: reg_write(REG_THRESHOLDS, {2'b01, 6'($urandom), 2'b01, 6'($urandom), 2'b01, 6'($urandom), 2'b01, 6'($urandom)} | 32'h4141_4141);
        4: reg_write(REG_IRQ_ENABLE, $urandom);
        5, 6: other_transfer();
        7: ahb_transfer(1'($urandom), {24'($urandom), offsets[$urandom_range(0, offsets.size() - 1)]}, $urandom,
                        3'($urandom_range(0, 1)), 0, error, value);
        8: ahb_transfer(1'($urandom), {24'($urandom), 8'h18 + 8'(4 * $urandom_range(0, 1))}, $urandom, 3'd2, 0, error, value);
        default: ahb_transfer(0, {24'($urandom), 8'h48 + 8'(4 * $urandom_range(0, 45))}, 32'd0, 3'd2, 0, error, value);
      endcase
      wait_fabric($urandom_range(0, 3));
    end
  endtask

  task automatic test_random(input int seed);
    int bursts;
    int flavour;
    max_cycles = 40000;
    flavour = seed % 3;
    start_common(3, (flavour == 2) ? 2 : (flavour == 1) ? 4 : 12);
    net_max_outstanding = 16;
    if (flavour == 2) begin
      // heavy collisions, tight buffers, slow consumers
      hot_words.delete();
      hot_words.push_back(pool_bank[1][0]);
      hot_words.push_back(pool_bank[1][1]);
      for (int p = 0; p < 2; p++) begin
        profile[p].hot_pct = 70;
        profile[p].w_atomic = 50;
        ready_pct[p] = 45;
      end
      net_profile.hot_pct = 70;
      for (int n = 0; n < 2; n++) begin
        drain_pct[n] = 60;
        inject_gap_pct[n] = 30;
      end
      remote_latency_min = 1;
      remote_latency_max = 60;
      remote_error_line = remote_words[0] >> 2;
    end else if (flavour == 1) begin
      for (int p = 0; p < 2; p++)
        ready_pct[p] = 75;
      for (int n = 0; n < 2; n++) begin
        drain_pct[n] = 80;
        inject_gap_pct[n] = 10;
      end
      remote_latency_min = 2;
      remote_latency_max = 30;
    end else begin
      // mostly remote and network traffic, line reads and fences, some remote errors
      for (int p = 0; p < 2; p++) begin
        profile[p].remote_pct = 70;
        profile[p].w_line = 25;
        profile[p].w_fence = 5;
        profile[p].w_cas64 = 10;
        ready_pct[p] = 90;
      end
      net_profile.w_line = 25;
      net_profile.w_cas32 = 10;
      net_profile.w_cas64 = 10;
      net_max_outstanding = 40;
      remote_latency_min = 0;
      remote_latency_max = 8;
      remote_error_line = remote_words[3] >> 2;
    end
    background_on = 1;
    fork
      register_background();
    join_none

    for (bursts = 0; bursts < 4; bursts++) begin
      case (bursts)
        1: program_owner(3'd2, 3'd0, 5'd24);
        2: program_owner(3'd2, 3'd4, 5'd9);
        3: begin
          // owner field wholly above bit 39: every address is local
          program_owner(3'd0, 3'd0, 5'd31);
          remote_tiles.delete();
        end
        default: ;
      endcase
      generate_on[0] = 1;
      generate_on[1] = 1;
      net_generate_on = 1;
      wait_core(2500);
      drain(4000);
    end
    background_on = 0;
    wait_fabric(20);
    check_links_idle();
  endtask

  // cases written by the reference model

  logic [RECORD_W-1:0] records [0:4095];

  task automatic test_directed();
    logic [RECORD_W-1:0] record;
    core_request_t       request;
    logic [31:0]         rdata;
    bit                  error;
    logic [63:0]         new_value;
    logic [63:0]         response;
    int                  count;
    string               path;
    int                  bitwise;
    max_cycles = 30000;
    for (int i = 0; i < 4096; i++)
      records[i] = '0;
    // the file of the release unless a run names another
    path = "tests/cases/top_directed.hex";
    void'($value$plusargs("cases=%s", path));
    $display("cases from %s", path);
    $readmemh(path, records);
    bitwise = 0;
    setup_defaults();
    power_on();
    count = 0;
    for (int i = 0; i < 4096; i++) begin
      record = records[i];
      case (int'(record[511:508]))
        KIND_CORE: begin
          request = blank_request();
          request.op = record[506:503];
          request.size = record[502];
          request.addr = record[501:462];
          request.data = record[461:398];
          request.swap = record[397:334];
          request.tag = int'(record[333:326]);
          request.has_expect = 1;
          request.expect_error = record[325];
          request.expect_remote = record[321];
          request.expect_data = record[255:0];
          if (request.op == OP_FETCH_OR || request.op == OP_FETCH_AND)
            bitwise++;
          queue_request(int'(record[507]), request);
        end
        KIND_NETWORK: begin
          while (!send_network(record[507:502], record[501], int'(record[500:493]), record[492:489], record[488],
                               record[487:474], record[473:410], record[409:346], 1, record[255:0], record[345]))
            @(posedge clk_core);
        end
        KIND_WRITE: begin
          ahb_transfer(1, record[507:476], record[475:444], 3'd2, 0, error, rdata);
          if (error != record[443])
            fail($sformatf("case %0d: write of %h to %h ended %s", i, record[475:444], record[507:476], error ? "ERROR" : "OKAY"));
          if (record[507:476] == 32'(REG_OWNER_MAP))
            wait_core(4);
        end
        KIND_READ: begin
          ahb_transfer(0, record[507:476], 32'd0, 3'd2, 0, error, rdata);
          if (error != record[443] || (!error && rdata != record[475:444]))
            fail($sformatf("case %0d: read of %h gives %h %s, reference model gives %h %s", i, record[507:476], rdata,
                           error ? "ERROR" : "OKAY", record[475:444], record[443] ? "ERROR" : "OKAY"));
        end
        KIND_BARRIER: drain(4000);
        KIND_ALU: begin
          execute(record[505:442], record[441:438], record[437], record[436], record[435:372], record[371:308],
                  new_value, response);
          if (new_value != record[307:244] || response != record[243:180])
            fail($sformatf("case %0d: bench model gives %h/%h for op %0d, reference model %h/%h", i, new_value, response,
                           record[441:438], record[307:244], record[243:180]));
        end
        default: break;
      endcase
      count++;
    end
    drain(4000);
    check_links_idle();
    $display("%0d cases from the reference model, %0d of them core requests for or and and", count, bitwise);
    if (count < 100)
      fail("case file missing or short");
  endtask

  // core reset alone, in mid-traffic

  task automatic first_access(output int notes [2], output int words [2]);
    core_request_t request;
    for (int p = 0; p < 2; p++) begin
      words[p] = quiet_word(p == 0 ? 0 : 3);
      request = blank_request();
      request.op = OP_LOAD;
      request.size = 1;
      request.addr = {26'd0, 11'(words[p]), 3'd0};
      notes[p] = ++latency_note;
      request.note = notes[p];
      core_queue[p].push_front(request);
    end
    keep_completed = 1;

    // the router sends this on the first credit the block returns
    first_network_key = net_key(6'd9, 1'b0, 8'd77);
    void'(send_network(6'd9, 1'b0, 77, OP_LOAD, 1'b1, {11'(quiet_word(2)), 3'd0}, 64'd0, 64'd0, 0, '0, 0));
  endtask

  task automatic check_first_access(input int notes [2]);
    core_record_t record;
    wait_core(60);
    if (nets.exists(first_network_key))
      fail($sformatf("network request sent on the first credit after reset not answered in 60 cycles (accepted in cycle %0d)",
                     nets[first_network_key].accept));
    for (int p = 0; p < 2; p++) begin
      if (!note_done(p, notes[p], record))
        fail($sformatf("core%0d: request presented through the reset not answered", p));
      else if (record.accept > core_release_cycle + 16)
        fail($sformatf("core%0d: request presented through the reset accepted %0d cycles after the internal reset rose",
                       p, record.accept - core_release_cycle));
      else
        $display("core%0d: first request after reset accepted %0d cycles after the internal reset rose", p,
                 record.accept - core_release_cycle);
    end
  endtask

  task automatic stop_presenting();
    int waited;
    generate_on[0] = 0;
    generate_on[1] = 0;
    waited = 0;
    while ((present_active[0] || present_active[1]) && waited < 500) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  task automatic local_traffic();
    for (int p = 0; p < 2; p++) begin
      profile[p].remote_pct = 0;
      generate_on[p] = 1;
    end
  endtask

  task automatic r9_trial(input real fraction);
    core_request_t request;
    int            notes [2];
    core_record_t  record;
    drain(2000);
    for (int p = 0; p < 2; p++) begin
      request = make_local(OP_LOAD, 1'b1, quiet_word(p + 1), 64'd0);
      request.addr[39:14] = 0;
      notes[p] = ++latency_note;
      request.note = notes[p];
      queue_request(p, request);
    end
    for (int i = 0; i < 4 && !(req_valid[0] === 1'b1 && req_valid[1] === 1'b1); i++) begin
      @(negedge clk_core);
      #(core_ns * 0.05);
    end
    if (req_valid[0] !== 1'b1 || req_valid[1] !== 1'b1 || req_ready[0] !== 1'b1 || req_ready[1] !== 1'b1)
      fail($sformatf("reset before an edge: setup has valid %b%b ready %b%b, needs all high", req_valid[1], req_valid[0],
                     req_ready[1], req_ready[0]));
    #(core_ns * (fraction - 0.55));
    core_reset(12, 0);
    wait_core(60);
    for (int p = 0; p < 2; p++)
      if (!note_done(p, notes[p], record))
        fail($sformatf("core%0d: request held through the reset not answered", p));
      else if (record.accept < core_release_cycle)
        fail($sformatf("core%0d: request accepted at the reset edge", p));
    program_owner(3'd3, 3'd5, 5'd2);
  endtask

  task automatic test_reset_core();
    int notes [2];
    int words [2];
    int held [$];
    max_cycles = 30000;
    start_common(3, 8);
    keep_completed = 1;

    // mixed traffic, then remote quiesced, local going on
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    wait_core(500);
    quiesce_remote(3000);
    wait_core(40);

    // router port released 8 cycles after the block
    generate_on[0] = 0;
    generate_on[1] = 0;
    reset_assert(core_ns * 0.37);
    wait_core(2);
    first_access(notes, words);
    reset_release(14, 8);
    check_first_access(notes);
    drain(3000);
    program_owner(3'd3, 3'd5, 5'd2);
    check_links_idle();

    // the link works again both ways
    profile[0] = mixed_profile();
    profile[1] = mixed_profile();
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    wait_core(600);
    quiesce_remote(3000);

    // answers still in the mesh at the reset arrive as stale
    remote_hold = 1;
    reset_drops_remote = 1;
    stop_presenting();
    for (int i = 0; i < 3; i++)
      queue_request(0, make_remote(OP_LOAD, 1'b1, remote_tiles[0], remote_words[i], 64'd0));
    for (int i = 0; i < 2; i++)
      queue_request(1, make_remote(OP_ADD, 1'b0, remote_tiles[0], remote_words[4 + i], 64'd1));
    wait_remote_sent(5);
    remote_hold = 0;
    inject_unexpected(1'b0, 8'd250, OP_LOAD);
    inject_unexpected(1'b1, 8'd251, OP_LINE);

    // answers, requests and responses held inside the block, more than its buffers hold
    ready_force[0] = 0;
    ready_force[1] = 0;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 14; i++)
        queue_request(p, make_remote(i % 7 == 3 ? OP_LINE : OP_LOAD, 1'b1, remote_tiles[1 + (p + i) % 2],
                                     remote_words[i % 16], 64'd0));
    wait_core(80);

    // every bank backed up to its input register by requests from the network
    drain_pct[1] = 0;
    credit_hold[1] = 1;
    net_max_outstanding = 200;
    for (int i = 0; i < 120; i++)
      void'(send_network(net_tiles[i % net_tiles.size()], 1'(i / 60), 100 + i % 60, i % 8 == 0 ? OP_LINE : OP_LOAD,
                         1'b1, {pool_bank[i % 4][i % pool_bank[i % 4].size()][10:0], 3'd0}, 64'd0, 64'd0, 0, '0, 0));
    wait_core(60);
    drain_pct[0] = 0;
    credit_hold[0] = 1;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 6; i++)
        queue_request(p, make_remote(OP_STORE, 1'b1, remote_tiles[1 + i % 2], remote_words[i], random64()));
    local_traffic();
    wait_core(200);

    // answers keep arriving through the reset edge
    for (int i = 0; i < 24; i++)
      inject_unexpected(1'(i), 8'(STALE_TAG + i % 8), OP_LOAD);
    wait_core(6);

    // router port released 8 cycles before the block
    generate_on[0] = 0;
    generate_on[1] = 0;
    reset_assert(core_ns * 0.37);
    wait_core(2);
    ready_force[0] = -1;
    ready_force[1] = -1;
    for (int n = 0; n < 2; n++) begin
      drain_pct[n] = 100;
      credit_hold[n] = 0;
    end
    first_access(notes, words);
    reset_release(18, -8);
    reset_drops_remote = 0;
    check_first_access(notes);
    release_remote();
    program_owner(3'd3, 3'd5, 5'd2);

    // no tag of either port is outstanding after the reset
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 256; t++)
        inject_unexpected(1'(p), 8'(t), OP_LOAD);
    wait_core(200);
    drain(3000);

    // stale answers dropped and counted, no fence count moved
    counters_exact = 1;
    fence_status_exact = 1;
    reg_write(REG_SNAPSHOT, 32'd0);
    reg_expect(REG_FENCE_STATUS, 32'd0);
    for (int i = 0; i < 10; i++) begin
      logic [31:0] value;
      reg_read(REG_BANK_REQUESTS + 8'(4 * i), value);
    end
    if (snap_count[9] < 512 + 5)
      fail($sformatf("only %0d answers were dropped by the bench's count", snap_count[9]));
    counters_exact = 0;
    fence_status_exact = 0;
    begin
      core_request_t fence;
      core_record_t  record;
      fence = blank_request();
      fence.op = OP_FENCE;
      run_one(0, fence, record);
      if (record.first_beat - record.accept > 40)
        fail($sformatf("fence with nothing outstanding took %0d cycles", record.first_beat - record.accept));
    end
    check_links_idle();

    // reset asserted a fraction of a cycle before an edge
    r9_trial(0.8);
    r9_trial(0.95);
    drain(2000);
    check_links_idle();
  endtask

  // each domain reset alone during register traffic

  task automatic test_reset_domains();
    logic [31:0] value;
    int          errors_before;
    bit          error;
    max_cycles = 30000;
    start_common(2, 8);
    reg_write(REG_THRESHOLDS, 32'h4142_4344);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    for (int p = 0; p < 2; p++)
      ready_pct[p] = 80;
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    background_on = 1;
    fork
      register_background();
    join_none
    wait_core(300);

    // fabric reset cutting a write, then accesses from the first cycle after it
    for (int trial = 0; trial < 2; trial++) begin
      while (!(data_valid && data_phase.write && !data_phase.other && data_phase.addr[7:0] == REG_THRESHOLDS))
        @(posedge clk_fabric);
      background_on = 0;
      #(fabric_ns * 0.4);
      rst_fabric_n = 0;
      wait_fabric(10);
      #(fabric_ns * 0.3);
      cut_queue();
      if (trial == 0) begin
        other_wait_pct = 60;
        fork
          other_transfer();
        join_none
      end else begin
        fork
          reg_read(REG_THRESHOLDS, value);
        join_none
      end
      #0;
      fork
        reg_write(REG_THRESHOLDS, 32'h4544_4746 + trial);
      join_none
      #0;
      rst_fabric_n = 1;
      fabric_rise_time = $realtime;
      wait_fabric(40);
      reg_expect(REG_THRESHOLDS, 32'h4544_4746 + trial);
      reg_expect(REG_IRQ_ENABLE, 32'd0);
      reg_expect(REG_IRQ_STATUS, 32'd0);
      reg_expect(REG_OWNER_MAP, {19'd0, 5'd2, 1'b0, 3'd5, 1'b0, 3'd3});
      if (irq !== 1'b0)
        fail("irq high after a fabric reset");
      reg_write(REG_IRQ_ENABLE, 32'hF);
      other_wait_pct = 40;
      background_on = 1;
      fork
        register_background();
      join_none
      wait_core(200);
    end

    // core reset during register traffic
    quiesce_remote(3000);
    background_on = 0;
    wait_fabric(30);
    wait_core(30);
    errors_before = ahb_errors_seen;
    reset_assert(core_ns * 0.37);
    fork
      reset_release(90, 0);
      begin
        wait_fabric(4);
        reg_read(REG_OWNER_MAP, value);
        reg_write(REG_THRESHOLDS, 32'h4949_4949);
        reg_read(REG_IRQ_ENABLE, value);
        reg_write(REG_IRQ_ENABLE, 32'h5);
        reg_read(REG_BANK_REQUESTS, value);
      end
    join
    if (ahb_errors_seen - errors_before < 3)
      fail($sformatf("%0d register accesses ended with ERROR during the core reset, expected 3", ahb_errors_seen - errors_before));
    ahb_transfer(1, {24'd0, REG_THRESHOLDS}, 32'h4848_4848, 3'd2, 0, error, value);
    wait_core(100);
    wait_fabric(20);
    reg_expect(REG_OWNER_MAP, 32'd0);
    reg_expect(REG_FENCE_STATUS, 32'd0);
    reg_expect(REG_IRQ_ENABLE, 32'h5);
    reg_read(REG_THRESHOLDS, value);
    if (value != 0 && value != 32'h4848_4848)
      fail($sformatf("THRESHOLDS reads %h after a core reset", value));
    reg_read(REG_DROPPED, value);
    if (value != 0)
      fail($sformatf("DROPPED reads %0d after a core reset", value));

    // map read back and used again
    program_owner(3'd3, 3'd5, 5'd2);
    reg_expect(REG_OWNER_MAP, {19'd0, 5'd2, 1'b0, 3'd5, 1'b0, 3'd3});
    profile[0] = mixed_profile();
    profile[1] = mixed_profile();
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    wait_core(500);
    drain(3000);
    check_links_idle();
  endtask

  // registers, counters, fence status and interrupts

  task automatic wait_irq(input bit level, input string what);
    int waited;
    waited = 0;
    while (irq !== level && waited < 40) begin
      @(posedge clk_fabric);
      waited++;
    end
    if (irq !== level)
      fail($sformatf("irq stays %b: %s", irq, what));
  endtask

  task automatic test_registers();
    logic [31:0]   value;
    bit            error;
    core_request_t request;
    int            note;
    core_record_t  record;
    max_cycles = 30000;
    start_common(2, 8);

    // decode, sizes and read-only registers
    reg_expect(REG_THRESHOLDS, 32'd0);
    reg_expect(REG_FENCE_STATUS, 32'd0);
    reg_expect(REG_IRQ_STATUS, 32'd0);
    reg_expect(REG_IRQ_ENABLE, 32'd0);
    reg_expect(REG_SNAPSHOT, 32'd0);
    reg_write(REG_OWNER_MAP, 32'hFFFF_FFFF);
    reg_expect(REG_OWNER_MAP, 32'h0000_1F77);
    program_owner(3'd3, 3'd5, 5'd2);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_transfer(1, {24'($urandom), REG_THRESHOLDS}, 32'h1234_5678, 3'(size), 0, error, value);
        ahb_transfer(0, {24'($urandom), REG_OWNER_MAP}, 32'd0, 3'(size), 0, error, value);
      end
    for (int i = 0; i < 6; i++) begin
      logic [7:0] holes [6];
      holes = '{8'h18, 8'h1C, 8'h48, 8'h4C, 8'h80, 8'hFC};
      ahb_transfer(0, {24'($urandom), holes[i]}, 32'd0, 3'd2, 0, error, value);
      ahb_transfer(1, {24'($urandom), holes[i]}, $urandom, 3'd2, 0, error, value);
    end
    reg_expect(REG_THRESHOLDS, 32'd0);
    ahb_transfer(1, {24'd0, REG_FENCE_STATUS}, 32'hFFFF_FFFF, 3'd2, 0, error, value);
    reg_expect(REG_FENCE_STATUS, 32'd0);

    // counters against the bench's own counts
    reg_write(REG_SNAPSHOT, 32'd1);
    net_profile.w_reserved = 0;
    generate_on[0] = 1;
    generate_on[1] = 1;
    net_generate_on = 1;
    wait_core(300);
    inject_unexpected(1'b0, 8'd248, OP_LOAD);
    inject_unexpected(1'b1, 8'd249, OP_LINE);
    wait_core(300);
    drain(3000);
    inject_unexpected(1'b0, 8'd250, OP_ADD);
    wait_core(40);
    counters_exact = 1;
    reg_write(REG_SNAPSHOT, 32'd0);
    for (int i = 0; i < 10; i++)
      reg_read(REG_BANK_REQUESTS + 8'(4 * i), value);
    if (snap_count[9] != 3 || snap_count[4] == 0 || snap_count[5] == 0 || snap_count[8] == 0)
      fail("counter scenario too thin to check");
    reg_write(REG_SNAPSHOT, 32'd1);
    for (int i = 0; i < 10; i++)
      reg_read(REG_BANK_REQUESTS + 8'(4 * i), value);
    reg_write(REG_SNAPSHOT, 32'd0);
    for (int i = 0; i < 10; i++)
      reg_expect(REG_BANK_REQUESTS + 8'(4 * i), 32'd0);
    counters_exact = 0;

    // remote requests outstanding per port
    remote_hold = 1;
    for (int i = 0; i < 3; i++)
      queue_request(0, make_remote(OP_LOAD, 1'b1, remote_tiles[i % remote_tiles.size()], remote_words[i], 64'd0));
    for (int i = 0; i < 5; i++)
      queue_request(1, make_remote(OP_SWAP, 1'b0, remote_tiles[1], remote_words[8 + i], random64()));
    wait_remote_sent(8);
    wait_core(20);
    fence_status_exact = 1;
    reg_expect(REG_FENCE_STATUS, 32'h0005_0003);
    inject_unexpected(1'b0, 8'd251, OP_LOAD);
    wait_core(40);
    reg_expect(REG_FENCE_STATUS, 32'h0005_0003);
    request = blank_request();
    request.op = OP_FENCE;
    note = ++latency_note;
    request.note = note;
    keep_completed = 1;
    queue_request(0, request);
    wait_core(150);
    if (note_done(0, note, record))
      fail("fence answered while its port's remote requests are held");
    release_remote();
    wait_core(200);
    if (!note_done(0, note, record))
      fail("fence not answered after the remote answers arrived");
    reg_expect(REG_FENCE_STATUS, 32'd0);
    fence_status_exact = 0;
    drain(2000);

    irq_quiet = 0;

    // outbound request queue above its threshold
    reg_write(REG_THRESHOLDS, 32'h0004_0000);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    drain_pct[0] = 0;
    for (int i = 0; i < 20; i++)
      queue_request(0, make_remote(OP_LOAD, 1'b1, remote_tiles[0], remote_words[i % 16], 64'd0));
    wait_irq(1, "outbound queue above threshold");
    reg_expect(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_irq(0, "enable cleared");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    wait_irq(1, "enable set again");
    drain_pct[0] = 100;
    drain(2000);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    wait_irq(0, "status cleared");

    // inbound request queue backed up behind the response network
    reg_write(REG_THRESHOLDS, 32'h0000_0004);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    drain_pct[1] = 0;
    net_max_outstanding = 60;
    for (int i = 0; i < 60; i++)
      void'(send_network(net_tiles[i % net_tiles.size()], 1'(i), i, OP_LOAD, 1'b1, {pool_bank[2][i % pool_bank[2].size()][10:0], 3'd0},
                         64'd0, 64'd0, 0, '0, 0));
    wait_irq(1, "inbound request queue above threshold");
    reg_expect(REG_IRQ_STATUS, 32'h1);
    drain_pct[1] = 100;
    drain(2000);
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    wait_irq(0, "inbound request status cleared");

    // inbound response queue behind a stalled port
    reg_write(REG_THRESHOLDS, 32'h0000_0200);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    ready_force[0] = 0;
    for (int i = 0; i < 12; i++)
      queue_request(0, make_remote(OP_LOAD, 1'b1, remote_tiles[1], remote_words[i], 64'd0));
    wait_irq(1, "inbound response queue above threshold");
    reg_expect(REG_IRQ_STATUS, 32'h2);
    ready_force[0] = -1;
    drain(2000);
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    wait_irq(0, "inbound response status cleared");

    // dropped answers
    reg_write(REG_SNAPSHOT, 32'd1);
    reg_write(REG_THRESHOLDS, 32'h0200_0000);
    reg_write(REG_IRQ_ENABLE, 32'h8);
    inject_unexpected(1'b1, 8'd252, OP_STORE);
    wait_core(60);
    if (irq !== 1'b0)
      fail("irq high with one dropped answer below a threshold of two");
    inject_unexpected(1'b0, 8'd253, OP_LOAD);
    wait_irq(1, "dropped answers at threshold");
    reg_expect(REG_IRQ_STATUS, 32'h8);
    reg_write(REG_SNAPSHOT, 32'd1);
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    wait_irq(0, "dropped status cleared");

    // a status bit stays set after its condition ends, until a fabric reset
    inject_unexpected(1'b0, 8'd254, OP_LOAD);
    inject_unexpected(1'b0, 8'd255, OP_LOAD);
    wait_irq(1, "dropped answers before a fabric reset");
    reg_write(REG_SNAPSHOT, 32'd1);
    wait_fabric(10);
    reg_expect(REG_IRQ_STATUS, 32'h8);
    if (irq !== 1'b1)
      fail("irq low while a status bit stays set");
    #(fabric_ns * 0.2);
    fabric_reset(8);
    wait_fabric(3);
    if (irq !== 1'b0)
      fail("irq high after a fabric reset");
    reg_expect(REG_IRQ_ENABLE, 32'd0);
    reg_expect(REG_IRQ_STATUS, 32'd0);
    reg_write(REG_THRESHOLDS, 32'd0);
    reg_write(REG_SNAPSHOT, 32'd1);
    reg_write(REG_IRQ_STATUS, 32'hF);
    irq_quiet = 1;
    reg_expect(REG_IRQ_STATUS, 32'd0);
    drain(2000);
    check_links_idle();
  endtask

  // ordering and flow cases from the review, latency to an idle bank

  task automatic test_ordering();
    core_request_t request;
    core_record_t  record;
    core_record_t  second;
    int            notes [$];
    int            note;
    int            latency [2];
    int            reference;
    int            word;
    int            done_count;
    max_cycles = 30000;
    start_common(3, 8);
    keep_completed = 1;

    // latency to an idle bank and to a busy one
    reference = -1;
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++) begin
        wait_core(80);
        request = make_local(OP_LOAD, 1'b1, pool_bank[b][0], 64'd0);
        note = ++latency_note;
        request.note = note;
        queue_request(p, request);
        request = make_local(OP_ADD, 1'b0, pool_bank[b][1], 64'd1);
        request.gap = 2;
        request.note = note + 1000;
        queue_request(p, request);
        wait_core(80);
        if (!note_done(p, note, record) || !note_done(p, note + 1000, second))
          fail($sformatf("bank %0d: latency requests from core%0d not answered", b, p));
        else begin
          latency[0] = int'(record.first_beat - record.accept);
          latency[1] = int'(second.first_beat - second.accept);
          if (latency[0] != latency[1])
            fail($sformatf("bank %0d from core%0d: idle bank answers in %0d cycles, busy bank in %0d", b, p, latency[0], latency[1]));
          if (reference < 0)
            reference = latency[0];
          else if (latency[0] != reference)
            fail($sformatf("bank %0d from core%0d: latency %0d, bank 0 from core0 %0d", b, p, latency[0], reference));
        end
      end
    $display("FIGURE load_latency_cycles %0d", reference);

    // a response held 60 cycles after its bank went idle is offered and delivered once, on each port
    for (int p = 0; p < 2; p++) begin
      ready_force[p] = 0;
      queue_request(p, make_local(OP_ADD, 1'b1, pool_bank[1][2], 64'd5));
      queue_request(p, make_local(OP_LINE, 1'b1, pool_bank[2][0], 64'd0));
      wait_core(60);
      if (outstanding[p] != 2)
        fail($sformatf("held responses: %0d requests outstanding on core%0d, expected 2", outstanding[p], p));
      if (rsp_valid[p] !== 1'b1)
        fail($sformatf("core%0d: a response waiting for rsp_ready is not offered", p));
      ready_force[p] = 1;
      wait_core(60);
      if (outstanding[p] != 0)
        fail($sformatf("core%0d: held responses not delivered", p));
      ready_force[p] = -1;
    end
    // the same on the response network: answers wait for router credits
    drain_pct[1] = 0;
    for (int i = 0; i < 12; i++)
      void'(send_network(net_tiles[0], 1'b0, 40 + i, OP_LOAD, 1'b1, {pool_bank[3][i % 8][10:0], 3'd0}, 64'd0, 64'd0, 0, '0, 0));
    wait_core(80);
    drain_pct[1] = 100;
    drain(1000);

    // a fence completes while other requests keep flowing
    profile[1] = mixed_profile();
    profile[1].w_fence = 0;
    generate_on[1] = 1;
    net_generate_on = 1;
    remote_latency_min = 30;
    remote_latency_max = 60;
    for (int i = 0; i < 6; i++)
      queue_request(0, make_remote(i % 2 ? OP_ADD : OP_LOAD, 1'(i % 2), remote_tiles[i % remote_tiles.size()], remote_words[i], 64'd3));
    request = blank_request();
    request.op = OP_FENCE;
    note = ++latency_note;
    request.note = note;
    queue_request(0, request);
    for (int i = 0; i < 6; i++)
      queue_request(0, make_local(OP_LOAD, 1'b1, pool_bank[i % 4][3], 64'd0));
    wait_core(400);
    if (!note_done(0, note, record))
      fail("fence not answered within 400 cycles while other traffic flows");
    else
      $display("fence answered %0d cycles after it was accepted", record.first_beat - record.accept);
    drain(3000);
    remote_latency_min = 3;
    remote_latency_max = 3;

    // a local load against a continuous stream of remote line reads, then of remote loads, on each port
    for (int trial = 0; trial < 4; trial++) begin
      int p;
      p = trial % 2;
      for (int i = 0; i < 48; i++) begin
        queue_request(p, make_remote(trial < 2 ? OP_LINE : OP_LOAD, 1'b1, remote_tiles[i % remote_tiles.size()],
                                     remote_words[i % 16], 64'd0));
        if (i == 12) begin
          request = make_local(OP_LOAD, 1'b1, pool_bank[p][2], 64'd0);
          note = ++latency_note;
          request.note = note;
          queue_request(p, request);
        end
      end
      done_count = 0;
      while (!note_done(p, note, record) && done_count < 1000) begin
        @(posedge clk_core);
        done_count++;
      end
      if (!note_done(p, note, record))
        fail($sformatf("core%0d: local load not answered during a stream of remote line reads", p));
      else begin
        $display("core%0d: local load answered in %0d cycles during remote %0s, %0d still outstanding", p,
                 record.first_beat - record.accept, trial < 2 ? "line reads" : "loads", outstanding[p]);
        // the bank group waits for at most one engine response, one beat or a line's four
        if (record.first_beat - record.accept > reference + (trial < 2 ? 4 : 1) || outstanding[p] < 8)
          fail($sformatf("core%0d: local load answered in %0d cycles against %0d to an idle bank, behind more than one remote answer",
                         p, record.first_beat - record.accept, reference));
      end
      drain(3000);
    end

    // a stalled port with several lines queued
    ready_force[0] = 0;
    for (int i = 0; i < 6; i++)
      queue_request(0, make_remote(OP_LINE, 1'b1, remote_tiles[i % remote_tiles.size()], remote_words[i], 64'd0));
    for (int i = 0; i < 4; i++)
      queue_request(0, make_local(OP_LINE, 1'b1, pool_bank[(i % 2) ? 3 : 0][4 * (i / 2)], 64'd0));
    profile[1] = quiet_profile();
    profile[1].bank_mask = 6;
    profile[1].w_store = 1;
    profile[1].w_atomic = 1;
    done_count = accepted_count[1];
    generate_on[1] = 1;
    wait_core(300);
    if (accepted_count[1] - done_count < 150)
      fail($sformatf("core1 completed only %0d requests while core0 was stalled", accepted_count[1] - done_count));
    if (outstanding[0] != 10)
      fail($sformatf("stalled port: %0d of 10 line reads outstanding", outstanding[0]));
    generate_on[1] = 0;
    ready_force[0] = -1;
    ready_pct[0] = 60;
    drain(3000);
    check_links_idle();
  endtask

  // outputs after a power-on reset from an unknown start

  task automatic test_reset_idle();
    core_record_t record;
    logic [31:0]  value;
    max_cycles = 20000;
    setup_defaults();
    #(core_ns * 0.1);
    rst_core_n = 0;
    rst_fabric_n = 0;
    wait_core(12);
    wait_fabric(8);
    #(fabric_ns * 0.3);
    rst_fabric_n = 1;
    fabric_rise_time = $realtime;
    #(core_ns * 0.6);
    rst_core_n = 1;
    router_rst = 0;
    core_rise_time = $realtime;

    // nothing offered, exactly the reset credits returned
    wait_core(200);
    for (int n = 0; n < 2; n++)
      if (credit_seen[n] != INBOUND_DEPTH)
        fail($sformatf("link %0d: %0d credits returned after reset, expected %0d", n, credit_seen[n], INBOUND_DEPTH));

    // registers at their reset values
    reg_expect(REG_OWNER_MAP, 32'd0);
    reg_expect(REG_THRESHOLDS, 32'd0);
    reg_expect(REG_FENCE_STATUS, 32'd0);
    reg_expect(REG_IRQ_STATUS, 32'd0);
    reg_expect(REG_IRQ_ENABLE, 32'd0);
    for (int i = 0; i < 10; i++)
      reg_expect(REG_BANK_REQUESTS + 8'(4 * i), 32'd0);

    // every bank from every source
    remote_tiles.delete();
    net_tiles.delete();
    net_tiles.push_back(6'd9);
    for (int b = 0; b < 4; b++) begin
      pool_bank[b].delete();
      pool_bank[b].push_back({7'(b * 5 + 1), 2'(b), 2'd0});
    end
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++) begin
        run_one(p, make_local(OP_STORE, 1'b1, pool_bank[b][0], random64()), record);
        run_one(p, make_local(OP_LOAD, 1'b1, pool_bank[b][0], 64'd0), record);
      end
    for (int b = 0; b < 4; b++)
      void'(send_network(6'd9, 1'(b), b, OP_ADD, 1'b0, {pool_bank[b][0][10:0], 3'd4}, 64'd7, 64'd0, 0, '0, 0));
    drain(1000);

    // no tag of either port is outstanding after reset
    remote_tiles.push_back(6'd9);
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 256; t++)
        inject_unexpected(1'(p), 8'(t), t % 16 == 0 ? OP_LINE : OP_LOAD);
    drain(2000);
    reg_write(REG_SNAPSHOT, 32'd0);
    reg_expect(REG_DROPPED, 32'd512);
    check_links_idle();
  endtask

  // core resets aimed at single cycles of one request

  task automatic reset_after(input int cycles);
    wait_core(cycles);
    reset_assert(core_ns * 0.37);
    reset_release(12, 0);
    wait_core(60);
    program_owner(3'd3, 3'd5, 5'd2);
  endtask

  task automatic test_reset_edges();
    core_request_t request;
    core_record_t  record;
    logic [31:0]   value;
    logic [63:0]   stored;
    int            count;
    max_cycles = 20000;
    start_common(3, 8);
    keep_completed = 1;

    // answers waiting for rsp_ready, released a few cycles before the reset
    reset_drops_remote = 1;
    remote_latency_min = 2;
    remote_latency_max = 2;
    for (int offset = 0; offset < 4; offset++) begin
      ready_force[0] = 0;
      for (int i = 0; i < 6; i++)
        queue_request(0, make_remote(i == 2 ? OP_LINE : OP_LOAD, 1'b1, remote_tiles[i % 2], remote_words[i], 64'd0));
      wait_remote_sent(6);
      wait_core(40);
      ready_force[0] = 1;
      reset_after(offset);
      ready_force[0] = -1;
    end
    reset_drops_remote = 0;

    // an unexpected answer at each step of its drop
    counters_exact = 1;
    for (int offset = 0; offset < 6; offset++) begin
      inject_unexpected(1'(offset), 8'(STALE_TAG + offset), OP_LOAD);
      do
        @(negedge clk_core);
      while (injecting[1] || inject_queue[1].size() > 0);
      reset_after(offset);
      reg_write(REG_SNAPSHOT, 32'd0);
      reg_read(REG_DROPPED, value);
    end
    counters_exact = 0;

    // a store on its way into bank 1
    for (int offset = 0; offset < 5; offset++) begin
      count = accepted_count[0];
      queue_request(0, make_local(OP_STORE, 1'b1, pool_bank[1][offset], random64()));
      do
        @(negedge clk_core);
      while (accepted_count[0] == count);
      reset_after(offset);
      run_one(1, make_local(OP_LOAD, 1'b1, pool_bank[1][offset], 64'd0), record);
    end

    // a store answered just before the reset must be kept
    for (int offset = 0; offset < 5; offset++) begin
      stored = random64();
      run_one(0, make_local(OP_STORE, 1'b1, pool_bank[1][6 + offset], stored), record);
      reset_after(offset);
      request = make_local(OP_LOAD, 1'b1, pool_bank[1][6 + offset], 64'd0);
      request.has_expect = 1;
      request.expect_data = {192'd0, stored};
      run_one(1, request, record);
    end

    // nothing left over from before the resets
    drain(2000);
    counters_exact = 1;
    fence_status_exact = 1;
    reg_write(REG_SNAPSHOT, 32'd0);
    reg_expect(REG_FENCE_STATUS, 32'd0);
    for (int i = 0; i < 10; i++)
      reg_read(REG_BANK_REQUESTS + 8'(4 * i), value);
    counters_exact = 0;
    fence_status_exact = 0;
    check_links_idle();
  endtask

  // response link credits after a core reset with the router port

  function automatic profile_t read_stream(input int line_weight);
    profile_t choice;
    choice = '{w_load: 2, w_store: 0, w_line: line_weight, w_atomic: 0, w_cas32: 0, w_cas64: 0, w_fence: 0, w_reserved: 0,
               remote_pct: 0, bank_mask: 15, hot_pct: 0, size64_pct: 50, gap_pct: 0};
    return choice;
  endfunction

  // router port released skew cycles after the block, with a response buffer of depth flits
  task automatic restart_router_port(input int depth, input int skew);
    drain(3000);
    reset_assert(core_ns * 0.37);
    router_depth[1] = depth;
    reset_release(14, skew);
    // a write in the first 8 fabric cycles after the release may land or not, which the register model leaves open
    wait_fabric(10);
    program_owner(3'd3, 3'd5, 5'd2);
  endtask

  // router holding every flit and returning no credit
  task automatic held_router_buffer(input int depth, input int skew, input bit lines);
    int waited;
    int waiting;
    restart_router_port(depth, skew);
    drain_pct[1] = 0;
    net_profile = read_stream(lines ? 1 : 0);
    net_expect_reads = 1;
    net_max_outstanding = depth + 16;
    net_generate_on = 1;
    waited = 0;
    while ((credits_given[1] < depth || flits_sent[1] < depth) && waited < 600) begin
      @(posedge clk_core);
      waited++;
    end
    wait_core(60);
    net_generate_on = 0;

    // answer flits inside the block, behind the held buffer
    waiting = -router_buffer[1].size();
    foreach (nets[key])
      if (nets[key].injected)
        waiting += response_flits(nets[key].op);
    $display("- response link, router buffer of %0d held, %0s answers: %0d flits sent against %0d credits, %0d answer flits waiting",
             depth, lines ? "line and single-flit" : "single-flit", flits_sent[1], credits_given[1], waiting);
    if (credits_given[1] != depth)
      fail($sformatf("bench: the router port returned %0d credits for a buffer of %0d", credits_given[1], depth));
    if (waiting <= 0)
      fail($sformatf("bench: no answer waits behind the held buffer of %0d", depth));
    if (flits_sent[1] != depth)
      fail($sformatf("response link: %0d flits sent against %0d credits from a router buffer of %0d that returns none",
                     flits_sent[1], credits_given[1], depth));

    drain_pct[1] = 100;
    drain(4000);
    net_expect_reads = 0;
  endtask

  // answers always waiting, each flit's credit back in the next cycle
  task automatic response_link_rate(input int depth, input int window, input bit lines);
    restart_router_port(depth, 0);
    net_profile = read_stream(lines ? 1 : 0);
    net_expect_reads = 1;
    net_max_outstanding = 256;
    net_generate_on = 1;
    wait_core(150);
    open_window();
    wait_core(window);
    close_window();
    $display("- response link, router buffer of %0d: %0d flits in %0d cycles, %0d line and %0d single-flit answers, requests held back in %0d cycles",
             depth, window_flits[2], window_cycles, window_answers[1], window_answers[0], window_starved[0]);
    if (window_answers[0] == 0 || (lines && window_answers[1] == 0))
      fail("bench: the window lacks the answers it was set up for");
    if (window_unoffered[0] != 0)
      fail($sformatf("bench: no network request offered in %0d cycles of the window", window_unoffered[0]));
    if (window_flits[2] != window_cycles)
      fail($sformatf("response link with a router buffer of %0d carries %0d flits in %0d cycles, expected one per cycle",
                     depth, window_flits[2], window_cycles));
    drain(4000);
    net_expect_reads = 0;
  endtask

  task automatic link_credit_cases(input int window);
    held_router_buffer(3, 8, 0);
    held_router_buffer(127, -8, 0);
    held_router_buffer(4, 0, 0);
    held_router_buffer(3, 0, 1);
    held_router_buffer(127, 8, 1);
    held_router_buffer(4, -8, 1);
    response_link_rate(4, window, 0);
    response_link_rate(4, window, 1);
    check_links_idle();
    net_profile = mixed_profile();
    net_max_outstanding = 24;
  endtask

  task automatic test_link_credits();
    max_cycles = 20000;
    start_common(3, 8);
    link_credit_cases(400);
  endtask

  task automatic run_test();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload":      test_workload();
      "random":        test_random(seed);
      "directed":      test_directed();
      "reset_core":    test_reset_core();
      "reset_domains": test_reset_domains();
      "registers":     test_registers();
      "ordering":      test_ordering();
      "reset_idle":    test_reset_idle();
      "reset_edges":   test_reset_edges();
      "protocol_cases": test_protocol_cases();
      "register_cases": test_register_cases();
      "link_credits":  test_link_credits();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    drain(2000);
  endtask
