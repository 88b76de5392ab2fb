module gunwale_nmt_tb;

  import nmt_pkg::*;
  import nmt_tb_pkg::*;

  // clocks and resets
  real  core_ns;
  real  fabric_ns;
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic router_rst;

  // core port drive, applied on the falling edge
  logic        req_valid [2];
  logic [3:0]  req_op    [2];
  logic        req_size  [2];
  logic [39:0] req_addr  [2];
  logic [63:0] req_data  [2];
  logic [7:0]  req_tag   [2];
  logic        rsp_ready [2];

  logic        req_ready [2];
  logic        rsp_valid [2];
  logic [63:0] rsp_data  [2];
  logic [7:0]  rsp_tag   [2];
  logic        rsp_last  [2];
  logic        rsp_error [2];

  // links, index 0 request network, 1 response network
  logic         out_valid  [2];
  logic [127:0] out_flit   [2];
  logic         out_credit [2];
  logic         in_valid   [2];
  logic [127:0] in_flit    [2];
  logic         in_credit  [2];

  // AHB-Lite
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [89:0] scan_out;

  // bus ready: the data phase owner drives it
  int   dp_owner_drive;
  logic other_ready_drive;
  assign ahb_hready = (dp_owner_drive == 1) ? ahb_hreadyout : (dp_owner_drive == 2) ? other_ready_drive : 1'b1;

  gunwale_nmt dut (
    .clk_core            (clk_core),
    .clk_fabric          (clk_fabric),
    .rst_core_n          (rst_core_n),
    .rst_fabric_n        (rst_fabric_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (90'd0),
    .scan_out            (scan_out),
    .core0_req_valid     (req_valid[0]),
    .core0_req_ready     (req_ready[0]),
    .core0_req_op        (req_op[0]),
    .core0_req_size      (req_size[0]),
    .core0_req_addr      (req_addr[0]),
    .core0_req_data      (req_data[0]),
    .core0_req_tag       (req_tag[0]),
    .core0_rsp_valid     (rsp_valid[0]),
    .core0_rsp_ready     (rsp_ready[0]),
    .core0_rsp_data      (rsp_data[0]),
    .core0_rsp_tag       (rsp_tag[0]),
    .core0_rsp_last      (rsp_last[0]),
    .core0_rsp_error     (rsp_error[0]),
    .core1_req_valid     (req_valid[1]),
    .core1_req_ready     (req_ready[1]),
    .core1_req_op        (req_op[1]),
    .core1_req_size      (req_size[1]),
    .core1_req_addr      (req_addr[1]),
    .core1_req_data      (req_data[1]),
    .core1_req_tag       (req_tag[1]),
    .core1_rsp_valid     (rsp_valid[1]),
    .core1_rsp_ready     (rsp_ready[1]),
    .core1_rsp_data      (rsp_data[1]),
    .core1_rsp_tag       (rsp_tag[1]),
    .core1_rsp_last      (rsp_last[1]),
    .core1_rsp_error     (rsp_error[1]),
    .link_req_out_valid  (out_valid[0]),
    .link_req_out_flit   (out_flit[0]),
    .link_req_out_credit (out_credit[0]),
    .link_req_in_valid   (in_valid[0]),
    .link_req_in_flit    (in_flit[0]),
    .link_req_in_credit  (in_credit[0]),
    .link_rsp_out_valid  (out_valid[1]),
    .link_rsp_out_flit   (out_flit[1]),
    .link_rsp_out_credit (out_credit[1]),
    .link_rsp_in_valid   (in_valid[1]),
    .link_rsp_in_flit    (in_flit[1]),
    .link_rsp_in_credit  (in_credit[1]),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq)
  );

  // run control
  string  test_name;
  int     errors;
  longint cycle;
  longint fcycle;
  longint max_cycles;
  int     serial;

  // error report, stops the run after a handful
  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 12) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  // core domain reset as seen by the bench
  bit     core_checks;
  int     core_up_edges;
  bit     core_pin_low;
  real    core_fall_time;
  real    core_rise_time;
  longint core_release_cycle;
  bit     router_in_reset;
  longint router_credit_start [2];

  // register model, core side
  logic [2:0]  own_x;
  logic [2:0]  own_y;
  logic [4:0]  field_pos;
  int unsigned live_count [10];
  int unsigned snap_count [10];

  // per-port agents
  profile_t      profile [2];
  bit            generate_on [2];
  int            ready_pct [2];
  int            ready_force [2];
  core_request_t core_queue [2][$];
  bit            present_active [2];
  core_request_t present [2];
  int            present_phase [2];
  int            present_tag [2];
  int            gap_left [2];
  core_record_t  outs [2][256];
  int            outstanding [2];
  bit            fence_wait [2];
  bit            rsp_busy [2];
  int            rsp_tag_now [2];
  bit            prev_rsp_valid [2];
  bit            prev_rsp_taken [2];
  logic [73:0]   prev_rsp_fields [2];
  bit            prev_ready [2];
  longint        offered [2];
  core_record_t  completed [2][$];
  bit            keep_completed;
  int            accepted_count [2];

  // word scoreboard
  // arrays of queues are kept at power-of-two sizes because Verilator drops pushes into others
  word_op_t    wops [WORDS*4][$];
  word_state_t wvals [WORDS][$];
  int          wpending [WORDS];
  int          checked_batches;

  // traffic choices
  int         pool_bank [4][$];
  int         hot_words [$];
  logic [5:0] remote_tiles [$];
  int         remote_words [$];
  logic [5:0] net_tiles [$];

  // network requester
  bit           net_generate_on;
  profile_t     net_profile;
  int           net_max_outstanding;
  net_record_t  nets [int];
  int           net_outstanding;

  // router and other tiles
  int           router_depth [2];
  int           drain_pct [2];
  int           inject_gap_pct [2];
  bit           credit_hold [2];
  int           router_avail [2];
  int           dut_avail [2];
  int           credit_pending [2];
  logic [127:0] router_buffer [2][$];
  longint       router_buffer_time [2][$];
  logic [127:0] assembly [2][$];
  longint       assembly_time [2];
  packet_t      inject_queue [2][$];
  packet_t      tile_queue [64][$];
  bit           injecting [2];
  packet_t      injection [2];
  int           injection_flit [2];
  logic [63:0]  remote_memory [int];
  int           remote_latency_min;
  int           remote_latency_max;
  bit           remote_hold;
  int           remote_error_line;
  bit           reset_drops_remote;
  int           credit_seen [2];
  longint       credit_first [2];
  int           remote_pending;
  int           flits_sent [2];
  int           credits_given [2];
  bit           net_expect_reads;

  // measurement windows
  bit     window_on;
  longint window_cycles;
  longint window_requests [3];
  longint window_flits [4];
  longint window_beats [2];
  longint window_idle [2];
  longint window_stall [2];
  longint window_starved [2];
  longint window_answers [2];
  longint window_unoffered [2];
  int     window_ops [16];
  int     window_cas_hits;
  bit     small_operands;

  // latency samples
  int latency_note;

  // drive values for the next falling edge
  logic        next_req_valid [2];
  logic [3:0]  next_req_op    [2];
  logic        next_req_size  [2];
  logic [39:0] next_req_addr  [2];
  logic [63:0] next_req_data  [2];
  logic [7:0]  next_req_tag   [2];
  logic        next_rsp_ready [2];
  logic         next_out_credit [2];
  logic         next_in_valid   [2];
  logic [127:0] next_in_flit    [2];

  function automatic logic [5:0] own_tile();
    return {own_y, own_x};
  endfunction

  function automatic bit is_local(input logic [39:0] addr);
    return owner_field(addr, field_pos) == own_tile();
  endfunction

  function automatic int percent(input int pct);
    return ($urandom_range(0, 99) < pct) ? 1 : 0;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // operands that make minimum and maximum interesting
  function automatic logic [63:0] operand64();
    int pick;
    // few values, so that or, and and swap bring a hot word back to values that a compare can hit
    if (small_operands) begin
      pick = $urandom_range(0, 6);
      case (pick)
        0: return 64'd0;
        1: return '1;
        2: return 64'h0000_0000_FFFF_FFFF;
        3: return 64'hFFFF_FFFF_0000_0000;
        4: return 64'd1;
        5: return 64'h8000_0000_0000_0000;
        default: return random64();
      endcase
    end
    pick = $urandom_range(0, 7);
    case (pick)
      0: return {60'd0, 4'($urandom)};
      1: return {60'hFFFF_FFFF_FFFF_FFF, 4'($urandom)};
      2: return {32'd0, 28'hFFFF_FFF, 4'($urandom)};
      3: return {32'($urandom), 28'd0, 4'($urandom)};
      default: return random64();
    endcase
  endfunction

  // word scoreboard

  function automatic string state_key(input word_state_t state);
    logic [63:0] shown;
    shown = state.value & {{32{state.known[1]}}, {32{state.known[0]}}};
    return $sformatf("%0d/%0d/%0d/%h/%0d", state.index0, state.index1, state.index2, shown, state.known);
  endfunction

  function automatic int state_index(input word_state_t state, input int source);
    return (source == 0) ? state.index0 : (source == 1) ? state.index1 : state.index2;
  endfunction

  // apply one observed operation; unknown halves take their value from the response
  function automatic bit apply_op(input logic [63:0] value, input logic [1:0] known, input word_op_t op,
                                  output logic [63:0] new_value, output logic [1:0] new_known);
    logic [1:0]  touch;
    logic        wide;
    logic [63:0] response;
    wide = op.size || op.op == OP_LINE;
    touch = wide ? 2'b11 : (op.half ? 2'b10 : 2'b01);
    if (op.op != OP_STORE) begin
      if (wide) begin
        if (!known[0])
          value[31:0] = op.rsp[31:0];
        if (!known[1])
          value[63:32] = op.rsp[63:32];
      end else if (!known[op.half]) begin
        if (op.half)
          value[63:32] = op.rsp[31:0];
        else
          value[31:0] = op.rsp[31:0];
      end
    end
    execute(value, op.op, wide, op.half, op.operand, op.swap, new_value, response);
    new_known = known | touch;
    return response == op.rsp;
  endfunction

  function automatic void word_reset(input int word);
    word_state_t unknown;
    unknown = '{0, 0, 0, 64'd0, 2'b00};
    for (int s = 0; s < 3; s++)
      wops[word*4+s].delete();
    wvals[word].delete();
    wvals[word].push_back(unknown);
    wpending[word] = 0;
  endfunction

  function automatic void report_batch(input int word, input int reached);
    int shown;
    $display("  word 0x%03h (offset 0x%04h): no order of the %0d operations below explains the responses (first %0d fit)",
             word, word * 8, wops[word*4].size() + wops[word*4+1].size() + wops[word*4+2].size(), reached);
    foreach (wvals[word][i])
      $display("  start value %h known %b", wvals[word][i].value, wvals[word][i].known);
    shown = 0;
    for (int s = 0; s < 3; s++)
      foreach (wops[word*4+s][j]) begin
        if (shown < 40)
          $display("  source %0d #%0d op %0d size %0d half %0d operand %h swap %h accepted %0d answered %0d response %h",
                   s, j, wops[word*4+s][j].op, wops[word*4+s][j].size, wops[word*4+s][j].half,
                   wops[word*4+s][j].operand, wops[word*4+s][j].swap, wops[word*4+s][j].accept,
                   wops[word*4+s][j].done, wops[word*4+s][j].rsp);
        shown++;
      end
  endfunction

  // search the orders that keep each source's order and the order in time
  function automatic void check_word(input int word);
    int          count [3];
    int          need [4][$];
    int          total;
    word_state_t current [$];
    word_state_t following [$];
    bit          seen [string];
    word_state_t state;
    logic [63:0] value;
    logic [1:0]  known;
    int          index;
    bit          allowed;

    total = 0;
    for (int s = 0; s < 3; s++) begin
      count[s] = wops[word*4+s].size();
      total += count[s];
    end
    if (total == 0)
      return;

    for (int s = 0; s < 3; s++)
      for (int j = 0; j < count[s]; j++)
        for (int t = 0; t < 3; t++) begin
          int earlier;
          earlier = 0;
          for (int k = 0; k < count[t]; k++)
            if (t != s && wops[word*4+t][k].done <= wops[word*4+s][j].accept)
              earlier = k + 1;
          need[s].push_back(earlier);
        end

    foreach (wvals[word][i]) begin
      state = wvals[word][i];
      state.index0 = 0;
      state.index1 = 0;
      state.index2 = 0;
      current.push_back(state);
    end

    for (int step = 0; step < total; step++) begin
      following.delete();
      seen.delete();
      foreach (current[i]) begin
        for (int s = 0; s < 3; s++) begin
          index = state_index(current[i], s);
          if (index >= count[s])
            continue;
          allowed = 1;
          for (int t = 0; t < 3; t++)
            if (t != s && state_index(current[i], t) < need[s][index*3+t])
              allowed = 0;
          if (!allowed)
            continue;
          if (!apply_op(current[i].value, current[i].known, wops[word*4+s][index], value, known))
            continue;
          state = current[i];
          if (s == 0)
            state.index0++;
          else if (s == 1)
            state.index1++;
          else
            state.index2++;
          state.value = value;
          state.known = known;
          if (!seen.exists(state_key(state))) begin
            seen[state_key(state)] = 1;
            following.push_back(state);
          end
        end
      end
      if (following.size() == 0) begin
        fail($sformatf("memory word 0x%03h: responses disagree with every legal order", word));
        report_batch(word, step);
        word_reset(word);
        return;
      end
      if (following.size() > 20000) begin
        fail($sformatf("memory word 0x%03h: scoreboard search too wide to decide", word));
        word_reset(word);
        return;
      end
      current = following;
    end

    wvals[word].delete();
    seen.delete();
    foreach (current[i]) begin
      state = current[i];
      state.index0 = 0;
      state.index1 = 0;
      state.index2 = 0;
      if (!seen.exists(state_key(state))) begin
        seen[state_key(state)] = 1;
        wvals[word].push_back(state);
      end
    end
    for (int s = 0; s < 3; s++)
      wops[word*4+s].delete();
    checked_batches++;
  endfunction

  function automatic void word_accept(input int source, input int word, input int op_serial, input logic [3:0] op,
                                      input logic size, input logic half, input logic [63:0] operand,
                                      input logic [63:0] swap);
    word_op_t entry;
    entry.serial = op_serial;
    entry.source = source;
    entry.op = op;
    entry.size = size;
    entry.half = half;
    entry.operand = operand;
    entry.swap = swap;
    entry.accept = cycle;
    entry.responded = 0;
    entry.rsp = 0;
    entry.done = 0;
    wops[word*4+source].push_back(entry);
    wpending[word]++;
  endfunction

  function automatic void word_response(input int source, input int word, input int op_serial, input logic [63:0] data,
                                        input longint when);
    int found;
    found = -1;
    foreach (wops[word*4+source][j])
      if (wops[word*4+source][j].serial == op_serial && !wops[word*4+source][j].responded)
        found = j;
    if (found < 0) begin
      fail($sformatf("scoreboard lost operation %0d on word 0x%03h", op_serial, word));
      return;
    end
    for (int j = 0; j < found; j++)
      if (!wops[word*4+source][j].responded)
        fail($sformatf("source %0d: response to word 0x%03h overtook an earlier request to the same word", source, word));
    wops[word*4+source][found].responded = 1;
    wops[word*4+source][found].rsp = data;
    wops[word*4+source][found].done = when;
    wpending[word]--;
    if (wpending[word] == 0)
      check_word(word);
  endfunction

  // single candidate value of a word, for compare values that hit
  function automatic logic [63:0] guess_value(input int word);
    if (wvals[word].size() > 0 && wops[word*4].size() == 0 && wops[word*4+1].size() == 0 && wops[word*4+2].size() == 0)
      return wvals[word][0].value;
    return random64();
  endfunction

  // request generation

  function automatic int pick_local_word(input profile_t choice);
    int banks [$];
    int bank;
    int hot [$];
    foreach (hot_words[i])
      if (choice.bank_mask[hot_words[i] >> 2 & 3])
        hot.push_back(hot_words[i]);
    if (hot.size() > 0 && percent(choice.hot_pct))
      return hot[$urandom_range(0, hot.size() - 1)];
    for (int b = 0; b < 4; b++)
      if (choice.bank_mask[b] && pool_bank[b].size() > 0)
        banks.push_back(b);
    if (banks.size() == 0)
      return 0;
    bank = banks[$urandom_range(0, banks.size() - 1)];
    return pool_bank[bank][$urandom_range(0, pool_bank[bank].size() - 1)];
  endfunction

  function automatic logic [13:0] offset_of(input int word, input logic [3:0] op, input logic size);
    logic [13:0] offset;
    offset = {word[10:0], 3'($urandom)};
    if (op == OP_LINE)
      offset[4:0] = 5'($urandom);
    return offset;
  endfunction

  function automatic core_request_t blank_request();
    core_request_t request;
    request.op = OP_LOAD;
    request.size = 1'b1;
    request.addr = '0;
    request.data = '0;
    request.swap = '0;
    request.tag = -1;
    request.gap = 0;
    request.note = 0;
    request.has_expect = 0;
    request.expect_data = '0;
    request.expect_error = 0;
    request.expect_remote = 0;
    return request;
  endfunction

  function automatic core_request_t make_local(input logic [3:0] op, input logic size, input int word,
                                               input logic [63:0] data);
    core_request_t request;
    request = blank_request();
    request.op = op;
    request.size = size;
    request.addr = place_tile(offset_of(word, op, size), own_tile(), field_pos, {$urandom, 8'($urandom)});
    request.data = data;
    return request;
  endfunction

  function automatic core_request_t make_remote(input logic [3:0] op, input logic size, input logic [5:0] tile,
                                                input int word, input logic [63:0] data);
    core_request_t request;
    request = blank_request();
    request.op = op;
    request.size = size;
    request.addr = place_tile(offset_of(word, op, size), tile, field_pos, {$urandom, 8'($urandom)});
    request.data = data;
    return request;
  endfunction

  function automatic core_request_t generate_core(input int port);
    core_request_t request;
    profile_t      choice;
    int            total;
    int            pick;
    int            word;
    bit            remote;
    logic [5:0]    tile;

    choice = profile[port];
    request = blank_request();
    total = choice.w_load + choice.w_store + choice.w_line + choice.w_atomic + choice.w_cas32 + choice.w_cas64 +
            choice.w_fence + choice.w_reserved;
    pick = $urandom_range(0, total - 1);
    request.size = 1'(percent(choice.size64_pct));
    request.data = operand64();
    request.swap = operand64();
    if (pick < choice.w_load)
      request.op = OP_LOAD;
    else if ((pick -= choice.w_load) < choice.w_store)
      request.op = OP_STORE;
    else if ((pick -= choice.w_store) < choice.w_line)
      request.op = OP_LINE;
    else if ((pick -= choice.w_line) < choice.w_atomic)
      request.op = random_atomic();
    else if ((pick -= choice.w_atomic) < choice.w_cas32) begin
      request.op = OP_CAS;
      request.size = 1'b0;
    end else if ((pick -= choice.w_cas32) < choice.w_cas64) begin
      request.op = OP_CAS;
      request.size = 1'b1;
    end else if ((pick -= choice.w_cas64) < choice.w_fence)
      request.op = OP_FENCE;
    else
      request.op = 4'($urandom_range(13, 15));
    if (percent(choice.gap_pct))
      request.gap = $urandom_range(1, 3);

    if (request.op == OP_FENCE) begin
      request.addr = {$urandom, 8'($urandom)};
      return request;
    end

    remote = !is_reserved(request.op) && remote_tiles.size() > 0 && percent(choice.remote_pct);
    if (is_reserved(request.op) && remote_tiles.size() > 0 && percent(50))
      remote = 1;
    if (remote) begin
      tile = remote_tiles[$urandom_range(0, remote_tiles.size() - 1)];
      word = remote_words[$urandom_range(0, remote_words.size() - 1)];
      request.addr = place_tile(offset_of(word, request.op, request.size), tile, field_pos, {$urandom, 8'($urandom)});
    end else begin
      word = pick_local_word(choice);
      request.addr = place_tile(offset_of(word, request.op, request.size), own_tile(), field_pos, {$urandom, 8'($urandom)});
      if (request.op == OP_CAS && !small_operands && percent(60)) begin
        if (request.size)
          request.data = guess_value(word);
        else
          request.data[31:0] = request.addr[2] ? guess_value(word) >> 32 : guess_value(word);
      end
    end
    return request;
  endfunction

  function automatic int net_key(input logic [5:0] source, input logic port, input logic [7:0] tag);
    return {17'd0, source, port, tag};
  endfunction

  function automatic packet_t net_packet(input logic [5:0] source, input logic port, input logic [7:0] tag,
                                         input logic [3:0] op, input logic size, input logic [13:0] offset,
                                         input logic [63:0] payload, input logic [63:0] swap);
    packet_t packet;
    packet.flits = '0;
    packet.flits[127:0] = header(own_tile(), source, port, tag, op, size, offset, 1'b0) | {64'd0, payload};
    packet.flits[255:128] = {64'd0, swap};
    packet.count = request_flits(op);
    packet.ready = 0;
    packet.kind = 0;
    packet.key = net_key(source, port, tag);
    packet.port = port;
    packet.tag = tag;
    packet.serial = 0;
    return packet;
  endfunction

  // queue one request from another tile, or return 0 when its tag is taken
  function automatic bit send_network(input logic [5:0] source, input logic port, input int tag_choice,
                                      input logic [3:0] op, input logic size, input logic [13:0] offset,
                                      input logic [63:0] payload, input logic [63:0] swap, input bit has_expect,
                                      input logic [255:0] expect_data, input bit expect_error);
    net_record_t record;
    int          key;
    logic [7:0]  tag;
    tag = (tag_choice >= 0) ? 8'(tag_choice) : 8'($urandom);
    key = net_key(source, port, tag);
    if (nets.exists(key))
      return 0;
    record.valid = 1;
    record.serial = ++serial;
    record.source = source;
    record.port = port;
    record.tag = tag;
    record.op = op;
    record.size = size;
    record.offset = offset;
    record.payload = payload;
    record.swap = swap;
    record.accept = 0;
    record.injected = 0;
    record.has_expect = has_expect;
    record.expect_data = expect_data;
    record.expect_error = expect_error;
    nets[key] = record;
    net_outstanding++;
    inject_queue[0].push_back(net_packet(source, port, tag, op, size, offset, payload, swap));
    return 1;
  endfunction

  function automatic void generate_network();
    profile_t    choice;
    int          total;
    int          pick;
    logic [3:0]  op;
    logic        size;
    int          word;
    logic [63:0] payload;
    logic [63:0] swap;
    logic [5:0]  source;
    logic [13:0] offset;
    bit           has_expect;
    logic [255:0] expect_data;

    choice = net_profile;
    total = choice.w_load + choice.w_store + choice.w_line + choice.w_atomic + choice.w_cas32 + choice.w_cas64 + choice.w_reserved;
    pick = $urandom_range(0, total - 1);
    size = 1'(percent(choice.size64_pct));
    if (pick < choice.w_load)
      op = OP_LOAD;
    else if ((pick -= choice.w_load) < choice.w_store)
      op = OP_STORE;
    else if ((pick -= choice.w_store) < choice.w_line)
      op = OP_LINE;
    else if ((pick -= choice.w_line) < choice.w_atomic)
      op = random_atomic();
    else if ((pick -= choice.w_atomic) < choice.w_cas32) begin
      op = OP_CAS;
      size = 1'b0;
    end else if ((pick -= choice.w_cas32) < choice.w_cas64) begin
      op = OP_CAS;
      size = 1'b1;
    end else
      op = 4'($urandom_range(13, 15));
    word = pick_local_word(choice);
    offset = offset_of(word, op, size);
    payload = operand64();
    swap = operand64();
    if (op == OP_CAS && percent(60))
      payload = size ? guess_value(word) : (offset[2] ? guess_value(word) >> 32 : guess_value(word) & 64'hFFFF_FFFF);
    if (!size && percent(50))
      payload[63:32] = $urandom;
    if (!size)
      swap[63:32] = 0;
    source = net_tiles[$urandom_range(0, net_tiles.size() - 1)];
    has_expect = 0;
    expect_data = '0;
    if (net_expect_reads) begin
      has_expect = settled_read(op, size, offset, expect_data);
      if (!has_expect)
        fail($sformatf("bench: network op %0d to offset %h reads no settled value", op, offset));
    end
    void'(send_network(source, 1'($urandom), -1, op, size, offset, payload, swap, has_expect, expect_data, is_reserved(op)));
  endfunction

  // answer data of a load or line read whose words are known and have no write pending
  function automatic bit settled_read(input logic [3:0] op, input logic size, input logic [13:0] offset,
                                      output logic [255:0] data);
    int          word;
    logic [63:0] new_value;
    logic [63:0] response;
    data = '0;
    if (op != OP_LOAD && op != OP_LINE)
      return 0;
    for (int k = 0; k < ((op == OP_LINE) ? 4 : 1); k++) begin
      word = (op == OP_LINE) ? int'({offset[13:5], 2'(k)}) : int'(offset[13:3]);
      if (wvals[word].size() != 1 || wvals[word][0].known != 2'b11)
        return 0;
      for (int s = 0; s < 3; s++)
        foreach (wops[word*4+s][j])
          if (wops[word*4+s][j].op != OP_LOAD && wops[word*4+s][j].op != OP_LINE)
            return 0;
      if (op == OP_LINE)
        data[64*k +: 64] = wvals[word][0].value;
      else begin
        execute(wvals[word][0].value, op, size, offset[2], 64'd0, 64'd0, new_value, response);
        data[63:0] = response;
      end
    end
    return 1;
  endfunction

  // an answer for a port and tag that are not outstanding
  function automatic void inject_unexpected(input logic port, input logic [7:0] tag, input logic [3:0] op);
    packet_t packet;
    packet.flits = {random64(), random64(), random64(), random64(), 64'd0, random64()};
    packet.flits[127:64] = header(own_tile(), remote_tiles[0], port, tag, op, 1'b1, 14'd0, 1'b0) >> 64;
    packet.count = response_flits(op);
    packet.ready = 0;
    packet.kind = 2;
    packet.key = 0;
    packet.port = port;
    packet.tag = tag;
    packet.serial = 0;
    inject_queue[1].push_back(packet);
  endfunction

  // core port agent

  // tags from STALE_TAG up are left for answers that nothing waits for
  function automatic int free_tag(input int port);
    int start;
    start = $urandom_range(0, STALE_TAG - 1);
    for (int i = 0; i < STALE_TAG; i++)
      if (!outs[port][(start + i) % STALE_TAG].valid)
        return (start + i) % STALE_TAG;
    return -1;
  endfunction

  function automatic void core_accept(input int port);
    core_record_t  record;
    core_request_t request;
    int            tag;
    logic [63:0]   operand;
    logic [63:0]   swap;
    int            word;

    request = present[port];
    tag = present_tag[port];
    if (outs[port][tag].valid)
      fail($sformatf("core%0d: bench reused tag %0d", port, tag));
    record.valid = 1;
    record.serial = ++serial;
    record.req = request;
    record.remote = 0;
    record.fence = 0;
    record.reserved = 0;
    record.dest = owner_field(request.addr, field_pos);
    record.own = own_tile();
    record.accept = cycle;
    record.first_beat = 0;
    record.beats = 0;
    record.words = '0;
    record.nwords = 0;
    record.sent = 0;
    record.injected = 0;
    record.answer_flits = 0;
    record.rdata = '0;
    record.rerror = 0;
    accepted_count[port]++;
    if (window_on) begin
      window_requests[port]++;
      window_ops[request.op]++;
    end

    if (request.op == OP_FENCE) begin
      record.fence = 1;
      fence_wait[port] = 1;
    end else if (is_reserved(request.op)) begin
      record.reserved = 1;
      live_count[request.addr[6:5]]++;
    end else if (is_local(request.addr)) begin
      live_count[request.addr[6:5]]++;
      if (is_atomic(request.op))
        live_count[8]++;
      operand = request.data;
      swap = request.swap;
      if (request.op == OP_CAS && !request.size) begin
        operand = {32'd0, request.data[31:0]};
        swap = {32'd0, request.data[63:32]};
      end
      if (request.op == OP_LINE) begin
        record.nwords = 4;
        for (int k = 0; k < 4; k++) begin
          word = {request.addr[13:5], 2'(k)};
          record.words[k] = 11'(word);
          word_accept(port, word, record.serial, OP_LINE, 1'b1, 1'b0, 64'd0, 64'd0);
        end
      end else begin
        record.nwords = 1;
        word = request.addr[13:3];
        record.words[0] = 11'(word);
        word_accept(port, word, record.serial, request.op, request.size, request.addr[2], operand, swap);
      end
    end else begin
      record.remote = 1;
      live_count[4]++;
      remote_pending++;
    end
    if (request.has_expect && request.op != OP_FENCE && !is_reserved(request.op) && request.expect_remote != record.remote)
      fail($sformatf("core%0d tag %0d: address %h decoded %s, expected %s", port, tag, request.addr,
                     record.remote ? "remote" : "local", request.expect_remote ? "remote" : "local"));
    outs[port][tag] = record;
    outstanding[port]++;
  endfunction

  function automatic void core_beat(input int port);
    core_record_t record;
    int           tag;
    int           beats;
    logic [63:0]  expect_word;
    bit           expect_error;

    tag = rsp_tag[port];
    if (!rsp_busy[port]) begin
      if (!outs[port][tag].valid) begin
        fail($sformatf("core%0d: response beat with tag %0d that is not outstanding (data %h last %0d error %0d)",
                       port, tag, rsp_data[port], rsp_last[port], rsp_error[port]));
        return;
      end
      rsp_busy[port] = 1;
      rsp_tag_now[port] = tag;
      outs[port][tag].first_beat = cycle;
    end else if (tag != rsp_tag_now[port]) begin
      fail($sformatf("core%0d: beat with tag %0d inside the response of tag %0d", port, tag, rsp_tag_now[port]));
      tag = rsp_tag_now[port];
    end

    record = outs[port][tag];
    beats = (record.req.op == OP_LINE) ? 4 : 1;
    if (window_on)
      window_beats[port]++;

    // expected error flag and data of this beat
    expect_error = 0;
    expect_word = 64'd0;
    if (record.reserved)
      expect_error = 1;
    else if (record.remote) begin
      // a line's beats may leave as soon as the flit that carries them has arrived
      if (record.answer_flits < ((record.req.op == OP_LINE) ? 2 + record.beats / 2 : 1))
        fail($sformatf("core%0d tag %0d op %0d: beat %0d delivered when %0d flits of its answer had arrived", port, tag,
                       record.req.op, record.beats, record.answer_flits));
      expect_error = record.rerror;
      expect_word = record.rdata[64*record.beats +: 64];
    end

    if (rsp_last[port] !== (record.beats == beats - 1))
      fail($sformatf("core%0d tag %0d: rsp_last %0d on beat %0d of %0d", port, tag, rsp_last[port], record.beats, beats));
    if (rsp_error[port] !== expect_error)
      fail($sformatf("core%0d tag %0d op %0d: rsp_error %0d, expected %0d", port, tag, record.req.op, rsp_error[port], expect_error));
    if (record.reserved || record.fence || record.remote || record.req.op == OP_STORE) begin
      if (rsp_data[port] !== expect_word)
        fail($sformatf("core%0d tag %0d op %0d%s: data %h, expected %h", port, tag, record.req.op,
                       record.remote ? " remote" : "", rsp_data[port], expect_word));
    end
    if (window_on && record.req.op == OP_CAS && !record.req.size && !record.remote && rsp_data[port] == {32'd0, record.req.data[31:0]})
      window_cas_hits++;
    if (record.req.has_expect) begin
      if (rsp_data[port] !== record.req.expect_data[64*record.beats +: 64] || rsp_error[port] !== record.req.expect_error)
        fail($sformatf("core%0d tag %0d op %0d: data %h error %0d, reference model gives %h error %0d", port, tag,
                       record.req.op, rsp_data[port], rsp_error[port], record.req.expect_data[64*record.beats +: 64],
                       record.req.expect_error));
    end

    // fence: every earlier remote request of the port acknowledged
    if (record.fence) begin
      for (int t = 0; t < 256; t++)
        if (outs[port][t].valid && outs[port][t].remote && outs[port][t].accept < record.accept && outs[port][t].answer_flits == 0)
          fail($sformatf("core%0d: fence tag %0d answered while remote tag %0d is not acknowledged", port, tag, t));
      fence_wait[port] = 0;
    end

    // memory words seen by this beat
    if (!record.remote && !record.reserved && !record.fence) begin
      if (record.req.op == OP_LINE)
        word_response(port, record.words[record.beats], record.serial, rsp_data[port], offered[port]);
      else
        word_response(port, record.words[0], record.serial, rsp_data[port], offered[port]);
    end

    outs[port][tag].beats++;
    if (rsp_last[port] || outs[port][tag].beats >= beats) begin
      rsp_busy[port] = 0;
      if (keep_completed && record.req.note != 0)
        completed[port].push_back(outs[port][tag]);
      if (record.remote)
        remote_pending--;
      outs[port][tag].valid = 0;
      outstanding[port]--;
    end
  endfunction

  function automatic void core_drive(input int port);
    core_request_t request;
    int            tag;
    if (!present_active[port]) begin
      if (gap_left[port] > 0)
        gap_left[port]--;
      else if (core_queue[port].size() > 0) begin
        request = core_queue[port][0];
        if (request.gap > 0) begin
          gap_left[port] = request.gap - 1;
          core_queue[port][0].gap = 0;
        end else begin
          tag = (request.tag >= 0) ? request.tag : free_tag(port);
          if (tag >= 0 && !outs[port][tag].valid) begin
            void'(core_queue[port].pop_front());
            present[port] = request;
            present_tag[port] = tag;
            present_phase[port] = 0;
            present_active[port] = 1;
          end
        end
      end
    end

    next_req_valid[port] = present_active[port];
    if (present_active[port] && present_phase[port] == 1) begin
      // the port takes only the data of the second transfer
      next_req_op[port] = 4'($urandom);
      next_req_size[port] = 1'($urandom);
      next_req_addr[port] = {$urandom, 8'($urandom)};
      next_req_tag[port] = 8'($urandom);
      next_req_data[port] = present[port].swap;
    end else if (present_active[port]) begin
      next_req_op[port] = present[port].op;
      next_req_size[port] = present[port].size;
      next_req_addr[port] = present[port].addr;
      next_req_tag[port] = 8'(present_tag[port]);
      next_req_data[port] = present[port].data;
    end else begin
      next_req_op[port] = 4'($urandom);
      next_req_size[port] = 1'($urandom);
      next_req_addr[port] = {$urandom, 8'($urandom)};
      next_req_tag[port] = 8'($urandom);
      next_req_data[port] = random64();
    end

    if (ready_force[port] >= 0)
      next_rsp_ready[port] = 1'(ready_force[port]);
    else
      next_rsp_ready[port] = 1'(percent(ready_pct[port]));
  endfunction

  // other tiles: serve this tile's remote requests

  function automatic logic [63:0] remote_read(input logic [5:0] tile, input logic [10:0] word);
    int key;
    key = {15'd0, tile, word};
    if (!remote_memory.exists(key))
      remote_memory[key] = remote_initial(tile, word);
    return remote_memory[key];
  endfunction

  function automatic void remote_serve(input logic [127:0] head, input logic [127:0] second);
    logic [5:0]   dest;
    logic         port;
    logic [7:0]   tag;
    logic [3:0]   op;
    logic         size;
    logic [13:0]  offset;
    logic [13:0]  masked;
    core_record_t record;
    logic [63:0]  payload;
    logic [63:0]  compare;
    logic [63:0]  swap;
    logic [63:0]  old_value;
    logic [63:0]  new_value;
    logic [63:0]  response;
    logic [255:0] data;
    bit           error;
    packet_t      packet;
    int           key;

    dest = flit_dest(head);
    port = head[HDR_PORT];
    tag = head[HDR_TAG +: 8];
    op = head[HDR_OP +: 4];
    size = head[HDR_SIZE];
    offset = head[HDR_OFFSET +: 14];
    payload = head[63:0];
    record = outs[port][tag];

    if (!record.valid || !record.remote || record.sent) begin
      fail($sformatf("request packet %h (port %0d tag %0d op %0d offset %h) matches no remote request waiting to be sent; the tag %s",
                     head, port, tag, op, offset, !record.valid ? "is not outstanding" : !record.remote ?
                     $sformatf("is a local request to %h", record.req.addr) : "was sent already"));
      return;
    end
    if (dest != record.dest || flit_source(head) != record.own)
      fail($sformatf("port %0d tag %0d: packet from tile %h to tile %h, expected from %h to %h", port, tag,
                     flit_source(head), dest, record.own, record.dest));
    if (op != record.req.op || (op != OP_LINE && size != record.req.size))
      fail($sformatf("port %0d tag %0d: packet op %0d size %0d, request op %0d size %0d", port, tag, op, size,
                     record.req.op, record.req.size));
    if (head[HDR_ERROR] || head[86:64] != 0)
      fail($sformatf("port %0d tag %0d: request header bits 87:64 are %h", port, tag, head[87:64]));
    masked = record.req.addr[13:0];
    if (op == OP_LINE)
      masked[4:0] = 0;
    else if (size)
      masked[2:0] = 0;
    else
      masked[1:0] = 0;
    if (offset != record.req.addr[13:0] && offset != masked)
      fail($sformatf("port %0d tag %0d: packet offset %h for address %h", port, tag, offset, record.req.addr));

    // payload
    compare = record.req.data;
    swap = record.req.swap;
    if (op == OP_CAS && !size) begin
      compare = {32'd0, record.req.data[31:0]};
      swap = {32'd0, record.req.data[63:32]};
    end
    if (op == OP_LOAD || op == OP_LINE) begin
      if (payload != record.req.data && payload != 0)
        fail($sformatf("port %0d tag %0d: load payload %h", port, tag, payload));
    end else if (size) begin
      if (payload != compare)
        fail($sformatf("port %0d tag %0d: payload %h, expected %h", port, tag, payload, compare));
    end else if (payload[31:0] != compare[31:0] || (payload[63:32] != 0 && payload[63:32] != record.req.data[63:32]))
      fail($sformatf("port %0d tag %0d: 32-bit payload %h, expected %h", port, tag, payload, compare[31:0]));
    if (op == OP_CAS && second != {64'd0, swap})
      fail($sformatf("port %0d tag %0d: swap flit %h, expected %h", port, tag, second, swap));

    // order of one port to one word
    for (int t = 0; t < 256; t++)
      if (outs[port][t].valid && outs[port][t].remote && !outs[port][t].sent && outs[port][t].accept < record.accept &&
          outs[port][t].dest == record.dest && outs[port][t].req.addr[13:3] == record.req.addr[13:3])
        fail($sformatf("port %0d: tag %0d to a remote word sent before the earlier tag %0d", port, tag, t));

    // execute at the owner
    error = (remote_error_line >= 0) && (offset[13:5] == 9'(remote_error_line));
    data = '0;
    if (!error) begin
      if (op == OP_LINE) begin
        for (int k = 0; k < 4; k++)
          data[64*k +: 64] = remote_read(dest, {offset[13:5], 2'(k)});
      end else begin
        old_value = remote_read(dest, offset[13:3]);
        execute(old_value, op, size, offset[2], (op == OP_CAS) ? compare : payload, swap, new_value, response);
        key = {15'd0, dest, offset[13:3]};
        remote_memory[key] = new_value;
        data[63:0] = response;
      end
    end

    outs[port][tag].sent = 1;
    outs[port][tag].rdata = data;
    outs[port][tag].rerror = error;

    packet.flits = '0;
    packet.flits[127:0] = header(record.own, dest, port, tag, op, size, 14'd0, error);
    if (op == OP_LINE) begin
      packet.flits[255:128] = data[127:0];
      packet.flits[383:256] = data[255:128];
    end else
      packet.flits[63:0] = data[63:0];
    packet.count = response_flits(op);
    packet.ready = remote_hold ? 64'h7FFF_FFFF_FFFF_FFFF : cycle + $urandom_range(remote_latency_min, remote_latency_max);
    packet.kind = 1;
    packet.key = 0;
    packet.port = port;
    packet.tag = tag;
    packet.serial = record.serial;
    tile_queue[dest].push_back(packet);
  endfunction

  function automatic void release_remote();
    remote_hold = 0;
    for (int t = 0; t < 64; t++)
      foreach (tile_queue[t][i])
        if (tile_queue[t][i].ready > cycle + 1000)
          tile_queue[t][i].ready = cycle;
  endfunction

  // responses to network requests

  function automatic void net_accept(input int key);
    net_record_t record;
    logic [63:0] operand;
    logic [63:0] swap;
    record = nets[key];
    nets[key].injected = 1;
    nets[key].accept = cycle;
    if (window_on) begin
      window_requests[2]++;
      window_ops[record.op]++;
    end
    if (is_reserved(record.op))
      return;
    live_count[record.offset[6:5]]++;
    if (is_atomic(record.op))
      live_count[8]++;
    operand = record.payload;
    swap = record.swap;
    if (record.op == OP_LINE) begin
      for (int k = 0; k < 4; k++)
        word_accept(SOURCE_NETWORK, {record.offset[13:5], 2'(k)}, record.serial, OP_LINE, 1'b1, 1'b0, 64'd0, 64'd0);
    end else
      word_accept(SOURCE_NETWORK, record.offset[13:3], record.serial, record.op, record.size, record.offset[2], operand, swap);
  endfunction

  function automatic void net_answer(input logic [127:0] head, input logic [127:0] second, input logic [127:0] third,
                                     input longint when);
    logic [5:0]   dest;
    logic         port;
    logic [7:0]   tag;
    logic [3:0]   op;
    int           key;
    net_record_t  record;
    bit           expect_error;
    logic [255:0] data;

    dest = flit_dest(head);
    port = head[HDR_PORT];
    tag = head[HDR_TAG +: 8];
    op = head[HDR_OP +: 4];
    key = net_key(dest, port, tag);
    if (!nets.exists(key) || !nets[key].injected) begin
      fail($sformatf("response packet to tile %h port %0d tag %0d matches no network request", dest, port, tag));
      return;
    end
    record = nets[key];
    expect_error = is_reserved(record.op);
    if (flit_source(head) != own_tile())
      fail($sformatf("response to tile %h tag %0d: source tile %h, expected %h", dest, tag, flit_source(head), own_tile()));
    if (op != record.op || head[HDR_SIZE] != record.size)
      fail($sformatf("response to tile %h tag %0d: op %0d size %0d, request op %0d size %0d", dest, tag, op,
                     head[HDR_SIZE], record.op, record.size));
    if (head[HDR_OFFSET +: 14] != 0 || head[86:64] != 0)
      fail($sformatf("response to tile %h tag %0d: offset %h and bits 86:64 %h should be 0", dest, tag,
                     head[HDR_OFFSET +: 14], head[86:64]));
    if (head[HDR_ERROR] != expect_error)
      fail($sformatf("response to tile %h tag %0d op %0d: error %0d, expected %0d", dest, tag, op, head[HDR_ERROR], expect_error));

    data = '0;
    if (record.op == OP_LINE) begin
      if (head[63:0] != 0)
        fail($sformatf("line response to tile %h tag %0d: head payload %h", dest, tag, head[63:0]));
      data = {third, second};
      for (int k = 0; k < 4; k++)
        word_response(SOURCE_NETWORK, {record.offset[13:5], 2'(k)}, record.serial, data[64*k +: 64], when);
    end else begin
      data[63:0] = head[63:0];
      if ((expect_error || record.op == OP_STORE) && head[63:0] != 0)
        fail($sformatf("response to tile %h tag %0d op %0d: data %h, expected 0", dest, tag, op, head[63:0]));
      if (!expect_error)
        word_response(SOURCE_NETWORK, record.offset[13:3], record.serial, head[63:0], when);
    end
    if (record.has_expect && (data != record.expect_data || head[HDR_ERROR] != record.expect_error))
      fail($sformatf("response to tile %h tag %0d op %0d: data %h error %0d, expected %h error %0d", dest,
                     tag, op, data, head[HDR_ERROR], record.expect_data, record.expect_error));
    if (window_on)
      window_answers[record.op == OP_LINE]++;
    live_count[5]++;
    nets.delete(key);
    net_outstanding--;
  endfunction

  // router port

  function automatic void router_reset();
    check_cut_packets();
    for (int n = 0; n < 2; n++) begin
      router_avail[n] = 0;
      dut_avail[n] = 0;
      credit_pending[n] = 0;
      router_buffer[n].delete();
      router_buffer_time[n].delete();
      assembly[n].delete();
      injecting[n] = 0;
      injection_flit[n] = 0;
      router_credit_start[n] = -1;
      next_out_credit[n] = 0;
      next_in_valid[n] = 0;
      flits_sent[n] = 0;
      credits_given[n] = 0;
    end
  endfunction

  // the head of another answer that is still awaited
  function automatic bit awaited_head(input logic [127:0] flit);
    int key;
    key = net_key(flit_dest(flit), flit[HDR_PORT], flit[HDR_TAG +: 8]);
    return nets.exists(key) && nets[key].injected && flit_source(flit) == own_tile() && flit[HDR_OP +: 4] == nets[key].op &&
           flit[HDR_OFFSET +: 14] == 0 && flit[86:64] == 0;
  endfunction

  function automatic void drain_flit(input int network, input logic [127:0] flit, input longint when);
    int needed;
    if (assembly[network].size() == 0)
      assembly_time[network] = when;
    assembly[network].push_back(flit);
    if (network == 0)
      needed = request_flits(assembly[network][0][HDR_OP +: 4]);
    else
      needed = response_flits(assembly[network][0][HDR_OP +: 4]);
    if (network == 1 && assembly[1].size() > 1 && awaited_head(flit))
      fail($sformatf("line answer to tile %h tag %0d: its flit %0d is the head of the answer to tag %0d", flit_dest(assembly[1][0]),
                     assembly[1][0][HDR_TAG +: 8], assembly[1].size(), flit[HDR_TAG +: 8]));
    if (assembly[network].size() < needed)
      return;
    if (network == 0)
      remote_serve(assembly[0][0], (needed > 1) ? assembly[0][1] : 128'd0);
    else
      net_answer(assembly[1][0], (needed > 1) ? assembly[1][1] : 128'd0, (needed > 2) ? assembly[1][2] : 128'd0,
                 assembly_time[1]);
    assembly[network].delete();
  endfunction

  function automatic bit pick_injection(input int network);
    int     best;
    longint best_ready;
    if (network == 0) begin
      if (inject_queue[0].size() == 0)
        return 0;
      injection[0] = inject_queue[0].pop_front();
      return 1;
    end
    if (inject_queue[1].size() > 0) begin
      injection[1] = inject_queue[1].pop_front();
      return 1;
    end
    best = -1;
    best_ready = 0;
    for (int t = 0; t < 64; t++)
      if (tile_queue[t].size() > 0 && tile_queue[t][0].ready <= cycle && (best < 0 || tile_queue[t][0].ready < best_ready)) begin
        best = t;
        best_ready = tile_queue[t][0].ready;
      end
    if (best < 0)
      return 0;
    injection[1] = tile_queue[best].pop_front();
    return 1;
  endfunction

  function automatic void flit_injected(input int network);
    live_count[6]++;
    if (window_on)
      window_flits[network == 0 ? 1 : 3]++;
    injection_flit[network]++;
    if (injection[network].kind == 1 && outs[injection[network].port][injection[network].tag].valid &&
        outs[injection[network].port][injection[network].tag].serial == injection[network].serial)
      outs[injection[network].port][injection[network].tag].answer_flits++;
    if (injection_flit[network] < injection[network].count)
      return;
    injecting[network] = 0;
    case (injection[network].kind)
      0: net_accept(injection[network].key);
      1: begin
        if (outs[injection[network].port][injection[network].tag].valid &&
            outs[injection[network].port][injection[network].tag].serial == injection[network].serial)
          outs[injection[network].port][injection[network].tag].injected = 1;
      end
      default: live_count[9]++;
    endcase
  endfunction

  function automatic void link_step();
    for (int n = 0; n < 2; n++) begin
      // credit returned by the block
      if (in_credit[n]) begin
        if (router_in_reset || core_up_edges <= 3)
          fail($sformatf("link %0d: in_credit while the block or its router port is in reset", n));
        else begin
          dut_avail[n]++;
          if (credit_first[n] < 0) begin
            credit_first[n] = cycle;
            if (cycle - core_release_cycle < CREDIT_EARLY || cycle - core_release_cycle > CREDIT_LATE)
              fail($sformatf("link %0d: first credit %0d cycles after the internal reset rose, expected %0d",
                             n, cycle - core_release_cycle, CREDIT_DELAY));
          end
          credit_seen[n]++;
          if (credit_seen[n] <= INBOUND_DEPTH && cycle != credit_first[n] + credit_seen[n] - 1)
            fail($sformatf("link %0d: the 64 credits after reset are not returned one per cycle", n));
          if (dut_avail[n] > INBOUND_DEPTH)
            fail($sformatf("link %0d: block returned more credits than its %0d queue entries", n, INBOUND_DEPTH));
        end
      end
      if (core_checks && core_up_edges > 3 && credit_first[n] < 0 && cycle - core_release_cycle > CREDIT_LATE) begin
        fail($sformatf("link %0d: no credit returned %0d cycles after reset", n, cycle - core_release_cycle));
        credit_first[n] = cycle;
      end

      // flit into the block, driven since the falling edge; one that meets the reset is lost
      if (in_valid[n] && !core_pin_low && !router_in_reset)
        flit_injected(n);

      // flit from the block
      if (out_valid[n] && !router_in_reset)
        flits_sent[n]++;
      if (out_valid[n]) begin
        if (router_in_reset)
          fail($sformatf("link %0d: flit sent while the router port is in reset", n));
        else if (router_avail[n] <= 0)
          fail($sformatf("link %0d: flit sent without a credit (flit %h)", n, out_flit[n]));
        else begin
          router_avail[n]--;
          router_buffer[n].push_back(out_flit[n]);
          router_buffer_time[n].push_back(cycle);
          live_count[7]++;
          if (window_on)
            window_flits[n == 0 ? 0 : 2]++;
        end
      end

      // credit given to the block at this edge
      if (out_credit[n]) begin
        router_avail[n]++;
        credits_given[n]++;
      end

      if (router_in_reset) begin
        next_out_credit[n] = 0;
        next_in_valid[n] = 0;
        continue;
      end

      if (router_credit_start[n] >= 0 && cycle >= router_credit_start[n]) begin
        credit_pending[n] += router_depth[n];
        router_credit_start[n] = -1;
      end

      // drain the router buffer
      if (router_buffer[n].size() > 0 && percent(drain_pct[n])) begin
        drain_flit(n, router_buffer[n].pop_front(), router_buffer_time[n].pop_front());
        credit_pending[n]++;
      end
      next_out_credit[n] = 0;
      if (credit_pending[n] > 0 && !credit_hold[n]) begin
        next_out_credit[n] = 1;
        credit_pending[n]--;
      end

      // inject into the block
      next_in_valid[n] = 0;
      next_in_flit[n] = {random64(), random64()};
      if (!injecting[n] && pick_injection(n)) begin
        injecting[n] = 1;
        injection_flit[n] = 0;
      end
      if (window_on && injecting[n] && dut_avail[n] == 0)
        window_starved[n]++;
      if (window_on && !injecting[n])
        window_unoffered[n]++;
      if (injecting[n] && dut_avail[n] > 0 && !percent(inject_gap_pct[n])) begin
        next_in_valid[n] = 1;
        next_in_flit[n] = injection[n].flits[128*injection_flit[n] +: 128];
        dut_avail[n]--;
      end
    end
  endfunction

  // core clock process

  function automatic void core_reset_seen();
    int held;
    held = 0;
    for (int t = 0; t < 64; t++)
      held += tile_queue[t].size();
    $display("core reset drops %0d and %0d port requests, %0d network requests, %0d flits in router buffers; %0d answers still at other tiles",
             outstanding[0], outstanding[1], net_outstanding, router_buffer[0].size() + router_buffer[1].size(), held);
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 256; t++)
        if (outs[p][t].valid) begin
          if (outs[p][t].remote) begin
            if (!reset_drops_remote)
              fail($sformatf("core%0d tag %0d: remote request outstanding at a core reset", p, t));
            remote_pending--;
          end
          for (int k = 0; k < outs[p][t].nwords; k++)
            word_reset(outs[p][t].words[k]);
          outs[p][t].valid = 0;
        end
      outstanding[p] = 0;
      fence_wait[p] = 0;
      rsp_busy[p] = 0;
      if (present_active[p] && present_phase[p] == 1)
        present_phase[p] = 0;
    end
    if (net_outstanding != 0 && !reset_drops_remote)
      fail("network requests outstanding at a core reset");
    foreach (nets[key])
      if (nets[key].injected && nets[key].op != OP_LINE && !is_reserved(nets[key].op))
        word_reset(nets[key].offset[13:3]);
      else if (nets[key].injected && nets[key].op == OP_LINE)
        for (int k = 0; k < 4; k++)
          word_reset({nets[key].offset[13:5], 2'(k)});
    nets.delete();
    net_outstanding = 0;
    inject_queue[0].delete();
    for (int t = 0; t < 64; t++)
      foreach (tile_queue[t][i])
        tile_queue[t][i].kind = 2;
    own_x = 0;
    own_y = 0;
    field_pos = 0;
    for (int i = 0; i < 10; i++) begin
      live_count[i] = 0;
      snap_count[i] = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > max_cycles) begin
      $display("ERROR watchdog: %0d core cycles in %s", cycle, test_name);
      $display("BENCH FAIL watchdog");
      $finish;
    end

    // reset as the block sees it
    if (!rst_core_n) begin
      if (!core_pin_low && core_checks)
        core_reset_seen();
      core_checks = 1;
      core_pin_low = 1;
      core_up_edges = 0;
    end else begin
      core_pin_low = 0;
      if (core_up_edges < 1000000)
        core_up_edges++;
      if (core_up_edges == 2) begin
        core_release_cycle = cycle;
        for (int n = 0; n < 2; n++) begin
          credit_first[n] = -1;
          credit_seen[n] = 0;
        end
      end
    end
    if (router_rst) begin
      if (!router_in_reset)
        router_reset();
      router_in_reset = 1;
    end else if (router_in_reset) begin
      router_in_reset = 0;
      for (int n = 0; n < 2; n++)
        router_credit_start[n] = cycle + CREDIT_DELAY;
    end

    if (core_checks) begin
      // forced low through reset, and no unknown control output after it
      for (int p = 0; p < 2; p++) begin
        if (core_up_edges <= 3 && (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0))
          fail($sformatf("core%0d: req_ready %b rsp_valid %b in reset", p, req_ready[p], rsp_valid[p]));
        if ($isunknown({req_ready[p], rsp_valid[p]}) || (rsp_valid[p] === 1'b1 && $isunknown({rsp_tag[p], rsp_last[p], rsp_error[p]})))
          fail($sformatf("core%0d: unknown control output", p));
      end
      for (int n = 0; n < 2; n++) begin
        if (core_up_edges <= 3 && (out_valid[n] !== 1'b0 || in_credit[n] !== 1'b0))
          fail($sformatf("link %0d: out_valid %b in_credit %b in reset", n, out_valid[n], in_credit[n]));
        if ($isunknown({out_valid[n], in_credit[n]}))
          fail($sformatf("link %0d: unknown control output", n));
      end

      if (core_up_edges > 3) begin
        for (int p = 0; p < 2; p++) begin
          // response fields hold while a beat waits
          if (prev_rsp_valid[p] && !prev_rsp_taken[p] &&
              (rsp_valid[p] !== 1'b1 || prev_rsp_fields[p] !== {rsp_data[p], rsp_tag[p], rsp_last[p], rsp_error[p]}))
            fail($sformatf("core%0d: response beat changed or withdrawn before it was taken", p));

          // a response offered must belong to an outstanding request
          if (rsp_valid[p] && !rsp_busy[p] && !(prev_rsp_valid[p] && !prev_rsp_taken[p])) begin
            offered[p] = cycle;
            if (!outs[p][rsp_tag[p]].valid)
              fail($sformatf("core%0d: response offered with tag %0d that is not outstanding", p, rsp_tag[p]));
          end

          if (window_on && !req_valid[p])
            window_idle[p]++;
          if (window_on && req_valid[p] && !req_ready[p])
            window_stall[p]++;
          if (req_valid[p] && req_ready[p]) begin
            if (fence_wait[p])
              fail($sformatf("core%0d: request accepted while a fence is pending", p));
            if (present[p].op == OP_CAS && present[p].size && present_phase[p] == 0)
              present_phase[p] = 1;
            else begin
              core_accept(p);
              present_active[p] = 0;
            end
          end
          if (rsp_valid[p] && rsp_ready[p])
            core_beat(p);
        end
      end
      for (int p = 0; p < 2; p++) begin
        prev_rsp_valid[p] = core_up_edges > 3 && rsp_valid[p] === 1'b1;
        prev_rsp_taken[p] = rsp_ready[p];
        prev_rsp_fields[p] = {rsp_data[p], rsp_tag[p], rsp_last[p], rsp_error[p]};
        prev_ready[p] = req_ready[p];
      end

      link_step();
    end

    if (window_on)
      window_cycles++;

    // traffic sources
    for (int p = 0; p < 2; p++) begin
      if (generate_on[p] && core_queue[p].size() < 2)
        core_queue[p].push_back(generate_core(p));
      core_drive(p);
    end
    if (net_generate_on)
      for (int i = 0; i < 4 && inject_queue[0].size() < 3 && net_outstanding < net_max_outstanding; i++)
        generate_network();
  end

  always @(negedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      req_valid[p] <= next_req_valid[p];
      req_op[p] <= next_req_op[p];
      req_size[p] <= next_req_size[p];
      req_addr[p] <= next_req_addr[p];
      req_data[p] <= next_req_data[p];
      req_tag[p] <= next_req_tag[p];
      rsp_ready[p] <= next_rsp_ready[p];
    end
    for (int n = 0; n < 2; n++) begin
      out_credit[n] <= next_out_credit[n];
      in_valid[n] <= next_in_valid[n];
      in_flit[n] <= next_in_flit[n];
    end
  end

  // AHB-Lite master, another slave and the register model

  ahb_request_t ahb_queue [$];
  ahb_result_t  ahb_results [int];
  int           ahb_ids;
  bit           fabric_checks;
  bit           fabric_pin_low;
  int           fabric_low_edges;
  int           fabric_up_edges;
  real          fabric_rise_time;
  bit           address_valid;
  ahb_request_t address_phase;
  bit           data_valid;
  ahb_request_t data_phase;
  real          data_start_time;
  int           data_waits;
  bit           data_error_first;
  int           data_wait_limit;
  int           other_wait_pct;
  int           ahb_gap;
  bit           idle_select;
  bit           irq_quiet;
  bit           fence_status_exact;
  bit           counters_exact;
  logic [31:0]  reg_value [8];
  logic [31:0]  reg_alt [8];
  bit           reg_alt_valid [8];
  int           ahb_errors_seen;
  int           ahb_okays_seen;

  // model slots: 0 OWNER_MAP, 1 THRESHOLDS, 2 IRQ_ENABLE
  function automatic int slot_of(input logic [7:0] offset);
    case (offset)
      REG_OWNER_MAP:  return 0;
      REG_THRESHOLDS: return 1;
      REG_IRQ_ENABLE: return 2;
      default:        return -1;
    endcase
  endfunction

  function automatic bit mapped(input logic [7:0] offset);
    return offset inside {REG_OWNER_MAP, REG_THRESHOLDS, REG_FENCE_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_SNAPSHOT}
           || (offset >= REG_BANK_REQUESTS && offset <= REG_DROPPED && offset[1:0] == 0);
  endfunction

  function automatic bit core_register(input logic [7:0] offset);
    return offset != REG_IRQ_STATUS && offset != REG_IRQ_ENABLE;
  endfunction

  function automatic logic [31:0] write_mask(input logic [7:0] offset);
    case (offset)
      REG_OWNER_MAP:  return 32'h0000_1F77;
      REG_IRQ_ENABLE: return 32'h0000_000F;
      default:        return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void apply_owner_map(input logic [31:0] value);
    own_x = value[2:0];
    own_y = value[6:4];
    field_pos = value[12:8];
  endfunction

  function automatic void core_registers_cleared();
    for (int s = 0; s < 2; s++) begin
      reg_value[s] = 0;
      reg_alt_valid[s] = 0;
    end
  endfunction

  function automatic void ahb_check_read(input logic [7:0] offset, input logic [31:0] data);
    int          slot;
    logic [31:0] fence_expect;
    int          pending [2];
    slot = slot_of(offset);
    if (slot >= 0) begin
      if (data == reg_value[slot])
        reg_alt_valid[slot] = 0;
      else if (reg_alt_valid[slot] && data == reg_alt[slot]) begin
        reg_value[slot] = reg_alt[slot];
        reg_alt_valid[slot] = 0;
        if (slot == 0)
          apply_owner_map(data);
      end else
        fail($sformatf("register %h reads %h, expected %h%s", offset, data, reg_value[slot],
                       reg_alt_valid[slot] ? $sformatf(" or %h", reg_alt[slot]) : ""));
      return;
    end
    case (offset)
      REG_FENCE_STATUS: begin
        if (data[15:9] != 0 || data[31:25] != 0)
          fail($sformatf("FENCE_STATUS reads %h with reserved bits set", data));
        if (fence_status_exact) begin
          pending[0] = 0;
          pending[1] = 0;
          for (int p = 0; p < 2; p++)
            for (int t = 0; t < 256; t++)
              if (outs[p][t].valid && outs[p][t].remote && !outs[p][t].injected)
                pending[p]++;
          fence_expect = {7'd0, 9'(pending[1]), 7'd0, 9'(pending[0])};
          if (data != fence_expect)
            fail($sformatf("FENCE_STATUS reads %h, expected %h", data, fence_expect));
        end
      end
      REG_IRQ_STATUS: begin
        if (data[31:4] != 0 || (irq_quiet && data != 0))
          fail($sformatf("IRQ_STATUS reads %h%s", data, irq_quiet ? " with no condition true" : ""));
      end
      REG_SNAPSHOT: begin
        if (data != 0)
          fail($sformatf("SNAPSHOT reads %h", data));
      end
      default: begin
        if (counters_exact && data != snap_count[(offset - REG_BANK_REQUESTS) / 4])
          fail($sformatf("counter %h reads %0d, expected %0d", offset, data, snap_count[(offset - REG_BANK_REQUESTS) / 4]));
      end
    endcase
  endfunction

  function automatic void ahb_apply_write(input logic [7:0] offset, input logic [31:0] data);
    int slot;
    slot = slot_of(offset);
    if (slot >= 0) begin
      reg_value[slot] = data & write_mask(offset);
      reg_alt_valid[slot] = 0;
      if (slot == 0)
        apply_owner_map(data);
    end else if (offset == REG_SNAPSHOT) begin
      for (int i = 0; i < 10; i++)
        snap_count[i] = live_count[i];
      if (data[0])
        for (int i = 0; i < 10; i++)
          live_count[i] = 0;
    end
  endfunction

  // a data phase of this slave has ended
  function automatic void ahb_complete(input bit error, input logic [31:0] rdata);
    logic [7:0] offset;
    bit         served;
    bit         read_only;
    bit         core_down;
    bit         core_clean;
    int         slot;
    offset = data_phase.addr[7:0];
    served = data_phase.size == 3'd2 && mapped(offset);
    read_only = offset == REG_FENCE_STATUS || (offset >= REG_BANK_REQUESTS && offset <= REG_DROPPED);
    slot = slot_of(offset);
    // core reset throughout the access, or well clear of it
    core_down = core_pin_low && core_fall_time <= data_start_time - 3.0 * fabric_ns && core_rise_time < core_fall_time;
    core_clean = !core_pin_low && core_rise_time <= data_start_time - 8.0 * fabric_ns && core_fall_time < core_rise_time;
    if (!served) begin
      if (!error)
        fail($sformatf("AHB %s of %h size %0d ended OKAY, expected ERROR", data_phase.write ? "write" : "read",
                       data_phase.addr, data_phase.size));
    end else if (core_register(offset) && core_down) begin
      if (!error)
        fail($sformatf("AHB access to core register %h during core reset ended OKAY", offset));
    end else if (error && !(data_phase.write && read_only) && (!core_register(offset) || core_clean))
      fail($sformatf("AHB %s of register %h ended with ERROR", data_phase.write ? "write" : "read", offset));

    if (error)
      ahb_errors_seen++;
    else
      ahb_okays_seen++;
    if (!error && served) begin
      if (!data_phase.write) begin
        if (!core_register(offset) || core_clean)
          ahb_check_read(offset, rdata);
      end else if (core_register(offset) && !core_clean) begin
        // a write at the edge of a core reset may land, or be cleared by the reset
        if (slot >= 0) begin
          reg_alt[slot] = reg_value[slot];
          reg_value[slot] = data_phase.wdata & write_mask(offset);
          reg_alt_valid[slot] = 1;
          if (core_pin_low) begin
            reg_value[slot] = 0;
            reg_alt_valid[slot] = 0;
          end
        end
      end else
        ahb_apply_write(offset, data_phase.wdata);
    end
    ahb_results[data_phase.id].done = 1;
    ahb_results[data_phase.id].error = error;
    ahb_results[data_phase.id].rdata = rdata;
  endfunction

  logic [31:0] next_haddr;
  logic        next_hsel;
  logic [1:0]  next_htrans;
  logic        next_hwrite;
  logic [2:0]  next_hsize;
  logic [31:0] next_hwdata;
  int          next_dp_owner;
  logic        next_other_ready;

  always @(posedge clk_fabric) begin
    bit bus_ready;
    fcycle++;

    if (!rst_fabric_n) begin
      fabric_checks = 1;
      fabric_pin_low = 1;
      fabric_low_edges++;
      fabric_up_edges = 0;
    end else begin
      fabric_pin_low = 0;
      fabric_low_edges = 0;
      if (fabric_up_edges < 1000000)
        fabric_up_edges++;
    end

    if (fabric_checks) begin
      // hresp and irq come from registers that the reset clears at its first edge
      if ($isunknown(ahb_hreadyout) || ((fabric_low_edges >= 2 || !fabric_pin_low) && $isunknown({ahb_hresp, irq})))
        fail("unknown AHB or irq output");
      if (fabric_pin_low && ahb_hreadyout !== 1'b1)
        fail("hreadyout low during fabric reset");
      if ((fabric_low_edges >= 2 || (fabric_pin_low == 0 && fabric_up_edges <= 2)) && irq !== 1'b0)
        fail("irq high during fabric reset");
      if (irq_quiet && fabric_up_edges > 2 && irq !== 1'b0)
        fail("irq high with no enabled condition");
    end

    bus_ready = ahb_hready;
    if (fabric_pin_low) begin
      // the master is reset with the slave, so open transfers are cut
      if (data_valid) begin
        ahb_results[data_phase.id].done = 1;
        ahb_results[data_phase.id].cut = 1;
        if (data_phase.write && !data_phase.other && slot_of(data_phase.addr[7:0]) >= 0) begin
          reg_alt[slot_of(data_phase.addr[7:0])] = data_phase.wdata & write_mask(data_phase.addr[7:0]);
          reg_alt_valid[slot_of(data_phase.addr[7:0])] = 1;
        end
      end
      if (address_valid) begin
        ahb_results[address_phase.id].done = 1;
        ahb_results[address_phase.id].cut = 1;
      end
      data_valid = 0;
      address_valid = 0;
      if (fabric_low_edges == 1) begin
        // fabric registers back to 0
        if (reg_value[2] != 0 || reg_alt_valid[2]) begin
          reg_value[2] = 0;
          reg_alt_valid[2] = 0;
        end
      end
    end else if (fabric_checks) begin
      // data phase
      if (data_valid && data_phase.other) begin
        if (bus_ready) begin
          ahb_results[data_phase.id].done = 1;
          data_valid = 0;
        end
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("hreadyout or hresp active while another slave owns the data phase");
      end else if (data_valid) begin
        if (data_error_first) begin
          if (!(ahb_hreadyout && ahb_hresp))
            fail("ERROR response not completed in its second cycle");
          ahb_complete(1, 32'd0);
          data_valid = 0;
        end else if (!ahb_hreadyout && ahb_hresp)
          data_error_first = 1;
        else if (!ahb_hreadyout) begin
          // a phase taken before the internal reset rose waits for it
          if (fabric_up_edges > 3)
            data_waits++;
          if (data_waits > data_wait_limit)
            fail($sformatf("AHB data phase of %h stalled %0d cycles", data_phase.addr, data_waits));
        end else if (ahb_hresp)
          fail("ERROR response without its first cycle");
        else begin
          ahb_complete(0, ahb_hrdata);
          data_valid = 0;
        end
      end else if (fabric_up_edges > 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("idle slave drives hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));

      // address phase
      if (address_valid && bus_ready) begin
        if (data_valid)
          fail("bench: address phase taken while a data phase is open");
        data_valid = 1;
        data_phase = address_phase;
        data_start_time = $realtime;
        data_waits = 0;
        data_error_first = 0;
        address_valid = 0;
      end
    end

    if (!fabric_pin_low && !address_valid && ahb_queue.size() > 0) begin
      if (ahb_gap > 0)
        ahb_gap--;
      else begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1;
        ahb_gap = address_phase.gap;
      end
    end

    // drive for the next cycle
    next_hsel = address_valid ? !address_phase.other : 1'(idle_select && percent(50));
    next_htrans = address_valid ? address_phase.trans : (percent(50) ? 2'b00 : 2'b01);
    next_haddr = address_valid ? address_phase.addr : $urandom;
    next_hwrite = address_valid ? address_phase.write : 1'($urandom);
    next_hsize = address_valid ? address_phase.size : 3'd2;
    next_hwdata = (data_valid && data_phase.write) ? data_phase.wdata : $urandom;
    next_dp_owner = !data_valid ? 0 : data_phase.other ? 2 : 1;
    next_other_ready = !percent(other_wait_pct);
  end

  always @(negedge clk_fabric) begin
    ahb_hsel <= next_hsel;
    ahb_htrans <= next_htrans;
    ahb_haddr <= next_haddr;
    ahb_hwrite <= next_hwrite;
    ahb_hsize <= next_hsize;
    ahb_hwdata <= next_hwdata;
    dp_owner_drive <= next_dp_owner;
    other_ready_drive <= next_other_ready;
  end

  // sequencing helpers

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_fabric(input int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  task automatic ahb_transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                              input bit other, output bit error, output logic [31:0] rdata);
    ahb_request_t request;
    int           id;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = size;
    request.trans = percent(25) ? 2'b11 : 2'b10;
    request.other = other;
    id = ++ahb_ids;
    request.id = id;
    request.gap = 0;
    ahb_results[id] = '{0, 0, 0, 32'd0};
    ahb_queue.push_back(request);
    while (!ahb_results[id].done)
      @(posedge clk_fabric);
    error = ahb_results[id].error;
    rdata = ahb_results[id].rdata;
    ahb_results.delete(id);
  endtask

  function automatic void cut_queue();
    foreach (ahb_queue[i]) begin
      ahb_results[ahb_queue[i].id].done = 1;
      ahb_results[ahb_queue[i].id].cut = 1;
    end
    ahb_queue.delete();
  endfunction

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] value);
    bit          error;
    logic [31:0] rdata;
    ahb_transfer(1, {24'($urandom), offset}, value, 3'd2, 0, error, rdata);
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] value);
    bit error;
    ahb_transfer(0, {24'($urandom), offset}, 32'd0, 3'd2, 0, error, value);
  endtask

  task automatic reg_expect(input logic [7:0] offset, input logic [31:0] value);
    logic [31:0] data;
    reg_read(offset, data);
    if (data !== value)
      fail($sformatf("register %h reads %h, expected %h", offset, data, value));
  endtask

  task automatic other_transfer();
    bit          error;
    logic [31:0] rdata;
    ahb_transfer(1'($urandom), $urandom, $urandom, 3'd2, 1, error, rdata);
  endtask

  function automatic bit core_idle();
    for (int t = 0; t < 64; t++)
      if (tile_queue[t].size() > 0)
        return 0;
    return outstanding[0] == 0 && outstanding[1] == 0 && core_queue[0].size() == 0 && core_queue[1].size() == 0 &&
           !present_active[0] && !present_active[1] && net_outstanding == 0 && inject_queue[0].size() == 0 &&
           inject_queue[1].size() == 0 && !injecting[0] && !injecting[1] && router_buffer[0].size() == 0 &&
           router_buffer[1].size() == 0;
  endfunction

  task automatic stop_traffic();
    generate_on[0] = 0;
    generate_on[1] = 0;
    net_generate_on = 0;
  endtask

  // wait for every request to be answered
  task automatic drain(input int limit);
    int waited;
    stop_traffic();
    waited = 0;
    while (!core_idle() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!core_idle()) begin
      fail($sformatf("traffic did not drain in %0d cycles: core0 %0d core1 %0d network %0d outstanding, router buffers %0d %0d",
                     limit, outstanding[0], outstanding[1], net_outstanding, router_buffer[0].size(), router_buffer[1].size()));
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 256; t++)
          if (outs[p][t].valid)
            $display("  core%0d tag %0d op %0d addr %h remote %0d sent %0d injected %0d accepted %0d beats %0d", p, t,
                     outs[p][t].req.op, outs[p][t].req.addr, outs[p][t].remote, outs[p][t].sent, outs[p][t].injected,
                     outs[p][t].accept, outs[p][t].beats);
    end
    wait_core(4);
  endtask

  // link state once everything is drained
  task automatic check_links_idle();
    wait_core(8);
    for (int n = 0; n < 2; n++) begin
      if (dut_avail[n] != INBOUND_DEPTH)
        fail($sformatf("link %0d: router holds %0d credits of the block's %0d entries when idle", n, dut_avail[n], INBOUND_DEPTH));
      if (router_avail[n] + credit_pending[n] != router_depth[n])
        fail($sformatf("link %0d: block holds %0d credits of the router's %0d when idle", n, router_avail[n] + credit_pending[n],
                       router_depth[n]));
    end
  endtask

  // a deeper router port hands the extra entries over as credits
  task automatic set_router_depth(input int depth);
    for (int n = 0; n < 2; n++) begin
      if (depth > router_depth[n])
        credit_pending[n] += depth - router_depth[n];
      else if (depth < router_depth[n])
        fail("bench: router depth can only grow after reset");
      router_depth[n] = depth;
    end
  endtask

  task automatic queue_request(input int port, input core_request_t request);
    core_queue[port].push_back(request);
  endtask

  function automatic profile_t quiet_profile();
    profile_t choice;
    choice = '{w_load: 1, w_store: 0, w_line: 0, w_atomic: 0, w_cas32: 0, w_cas64: 0, w_fence: 0, w_reserved: 0,
               remote_pct: 0, bank_mask: 15, hot_pct: 0, size64_pct: 50, gap_pct: 0};
    return choice;
  endfunction

  function automatic profile_t mixed_profile();
    profile_t choice;
    choice = '{w_load: 30, w_store: 20, w_line: 10, w_atomic: 26, w_cas32: 6, w_cas64: 6, w_fence: 2, w_reserved: 2,
               remote_pct: 30, bank_mask: 15, hot_pct: 25, size64_pct: 50, gap_pct: 20};
    return choice;
  endfunction

  // both pins fall just after time zero, before the first clock edge, so the
  // reset synchronizers clear on the pin's edge from any start state
  task automatic power_on();
    #(core_ns * 0.1);
    rst_core_n = 0;
    rst_fabric_n = 0;
    router_rst = 1;
    core_fall_time = 0;
    wait_core(12);
    wait_fabric(8);
    #(fabric_ns * 0.3);
    rst_fabric_n = 1;
    fabric_rise_time = $realtime;
    wait_core(3);
    #(core_ns * 0.3);
    rst_core_n = 1;
    router_rst = 0;
    core_rise_time = $realtime;
    wait_core(CREDIT_DELAY + INBOUND_DEPTH + 10);
  endtask

  // asserted off the clock edge, at offset after the current time
  task automatic reset_assert(input real offset);
    #(offset);
    $display("core reset asserted in cycle %0d", cycle);
    rst_core_n = 0;
    router_rst = 1;
    core_fall_time = $realtime;
    core_registers_cleared();
  endtask

  // router port released skew cycles after the block, or before it when negative
  task automatic reset_release(input int hold, input int skew);
    if (skew < 0) begin
      wait_core(hold + skew);
      #(core_ns * 0.3);
      router_rst = 0;
      wait_core(-skew);
      #(core_ns * 0.2);
      rst_core_n = 1;
      core_rise_time = $realtime;
      $display("core reset released in cycle %0d, router port %0d cycles earlier", cycle, -skew);
    end else begin
      wait_core(hold);
      #(core_ns * 0.3);
      rst_core_n = 1;
      core_rise_time = $realtime;
      $display("core reset released in cycle %0d, router port %0d cycles later", cycle, skew);
      wait_core(skew);
      #(core_ns * 0.2);
      router_rst = 0;
    end
  endtask

  task automatic core_reset(input int hold, input int skew);
    reset_assert(0.0);
    reset_release(hold, skew);
  endtask

  task automatic fabric_reset(input int hold);
    rst_fabric_n = 0;
    wait_fabric(hold);
    #(fabric_ns * 0.3);
    rst_fabric_n = 1;
    fabric_rise_time = $realtime;
  endtask

  task automatic program_owner(input logic [2:0] x, input logic [2:0] y, input logic [4:0] position);
    logic [5:0] own;
    drain(4000);
    reg_write(REG_OWNER_MAP, {19'd0, position, 1'b0, y, 1'b0, x});
    wait_core(4);
    own = {y, x};
    remote_tiles.delete();
    net_tiles.delete();
    for (int t = 0; t < 64; t += 9)
      if (6'(t) != own) begin
        remote_tiles.push_back(6'(t));
        net_tiles.push_back(6'(63 - t) == own ? 6'(62 - t) : 6'(63 - t));
      end
    while (remote_tiles.size() > 3)
      void'(remote_tiles.pop_back());
  endtask

  // a pool of lines in every bank, written before use
  task automatic init_pool(input int lines_per_bank);
    int line;
    for (int b = 0; b < 4; b++)
      pool_bank[b].delete();
    hot_words.delete();
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < lines_per_bank; i++) begin
        line = {7'($urandom_range(0, 127)), 2'(b)};
        for (int k = 0; k < 4; k++)
          pool_bank[b].push_back({line[8:0], 2'(k)});
      end
    for (int i = 0; i < 3; i++)
      hot_words.push_back(pool_bank[i][$urandom_range(0, pool_bank[i].size() - 1)]);
    remote_words.delete();
    for (int i = 0; i < 16; i++)
      remote_words.push_back($urandom_range(0, 2047));
    for (int b = 0; b < 4; b++)
      foreach (pool_bank[b][i])
        queue_request(i % 2, make_local(OP_STORE, 1'b1, pool_bank[b][i], random64()));
    drain(4000);
  endtask

  task automatic setup_defaults();
    for (int p = 0; p < 2; p++) begin
      profile[p] = mixed_profile();
      generate_on[p] = 0;
      ready_pct[p] = 100;
      ready_force[p] = -1;
    end
    net_profile = mixed_profile();
    net_generate_on = 0;
    net_max_outstanding = 24;
    net_expect_reads = 0;
    for (int n = 0; n < 2; n++) begin
      router_depth[n] = 8;
      drain_pct[n] = 100;
      inject_gap_pct[n] = 0;
      credit_hold[n] = 0;
    end
    remote_latency_min = 4;
    remote_latency_max = 12;
    remote_hold = 0;
    remote_error_line = -1;
    reset_drops_remote = 0;
    other_wait_pct = 40;
    idle_select = 1;
    irq_quiet = 1;
    fence_status_exact = 0;
    counters_exact = 0;
    data_wait_limit = 8;
  endtask

  task automatic start_common(input int lines_per_bank, input int depth);
    setup_defaults();
    for (int n = 0; n < 2; n++)
      router_depth[n] = depth;
    power_on();
    reg_expect(REG_OWNER_MAP, 32'd0);
    program_owner(3'd3, 3'd5, 5'd2);
    init_pool(lines_per_bank);
  endtask

  function automatic int rate_pct(input longint count, input longint cycles);
    return (cycles == 0) ? 0 : int'((count * 100) / cycles);
  endfunction

  task automatic open_window();
    window_cycles = 0;
    for (int i = 0; i < 3; i++)
      window_requests[i] = 0;
    for (int i = 0; i < 4; i++)
      window_flits[i] = 0;
    for (int i = 0; i < 2; i++) begin
      window_beats[i] = 0;
      window_idle[i] = 0;
      window_stall[i] = 0;
      window_starved[i] = 0;
      window_answers[i] = 0;
      window_unoffered[i] = 0;
    end
    for (int i = 0; i < 16; i++)
      window_ops[i] = 0;
    window_cas_hits = 0;
    @(posedge clk_core);
    window_on = 1;
  endtask

  task automatic close_window();
    @(posedge clk_core);
    window_on = 0;
    $display("window of %0d cycles: core0 idle %0d stalled %0d, core1 idle %0d stalled %0d; request link without credit %0d, response link without credit %0d",
             window_cycles, window_idle[0], window_stall[0], window_idle[1], window_stall[1], window_starved[0], window_starved[1]);
  endtask

  // runs

  `include "tb/top/gunwale_nmt_tb_tests.svh"
  `include "tb/top/gunwale_nmt_tb_cases.svh"

  initial begin
    int seed;
    clk_core = 0;
    clk_fabric = 0;
    rst_core_n = 1;
    rst_fabric_n = 1;
    router_rst = 1;
    errors = 0;
    cycle = 0;
    fcycle = 0;
    serial = 0;
    core_checks = 0;
    fabric_checks = 0;
    core_up_edges = 0;
    core_pin_low = 1;
    fabric_pin_low = 1;
    fabric_low_edges = 0;
    fabric_up_edges = 0;
    core_rise_time = 0;
    core_fall_time = 0;
    fabric_rise_time = 0;
    core_release_cycle = 0;
    router_in_reset = 1;
    own_x = 0;
    own_y = 0;
    field_pos = 0;
    window_on = 0;
    small_operands = 0;
    keep_completed = 0;
    latency_note = 0;
    first_network_key = -1;
    checked_batches = 0;
    net_outstanding = 0;
    remote_pending = 0;
    address_valid = 0;
    data_valid = 0;
    ahb_ids = 0;
    ahb_gap = 0;
    ahb_errors_seen = 0;
    ahb_okays_seen = 0;
    dp_owner_drive = 0;
    other_ready_drive = 1;
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_haddr = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    next_hsel = 0;
    next_htrans = 0;
    next_haddr = 0;
    next_hwrite = 0;
    next_hsize = 3'd2;
    next_hwdata = 0;
    next_dp_owner = 0;
    next_other_ready = 1;
    for (int s = 0; s < 8; s++) begin
      reg_value[s] = 0;
      reg_alt[s] = 0;
      reg_alt_valid[s] = 0;
    end
    for (int i = 0; i < 10; i++) begin
      live_count[i] = 0;
      snap_count[i] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 0;
      req_op[p] = 0;
      req_size[p] = 0;
      req_addr[p] = 0;
      req_data[p] = 0;
      req_tag[p] = 0;
      rsp_ready[p] = 0;
      next_req_valid[p] = 0;
      next_req_op[p] = 0;
      next_req_size[p] = 0;
      next_req_addr[p] = 0;
      next_req_data[p] = 0;
      next_req_tag[p] = 0;
      next_rsp_ready[p] = 0;
      present_active[p] = 0;
      present_phase[p] = 0;
      present_tag[p] = 0;
      gap_left[p] = 0;
      outstanding[p] = 0;
      fence_wait[p] = 0;
      rsp_busy[p] = 0;
      rsp_tag_now[p] = 0;
      prev_rsp_valid[p] = 0;
      prev_rsp_taken[p] = 0;
      prev_rsp_fields[p] = 0;
      prev_ready[p] = 0;
      offered[p] = 0;
      accepted_count[p] = 0;
      for (int t = 0; t < 256; t++)
        outs[p][t].valid = 0;
    end
    for (int n = 0; n < 2; n++) begin
      out_credit[n] = 0;
      in_valid[n] = 0;
      in_flit[n] = 0;
      next_out_credit[n] = 0;
      next_in_valid[n] = 0;
      next_in_flit[n] = 0;
      credit_first[n] = -1;
      credit_seen[n] = 0;
      router_credit_start[n] = -1;
    end
    router_reset();
    for (int w = 0; w < WORDS; w++)
      word_reset(w);
    setup_defaults();

    core_ns = 0.909;
    fabric_ns = 2.5;
    void'($value$plusargs("period_ns=%f", core_ns));
    void'($value$plusargs("fabric_ns=%f", fabric_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    max_cycles = 60000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("test %s seed %0d core period %0.3f ns fabric period %0.3f ns", test_name, seed, core_ns, fabric_ns);

    fork
      forever begin
        #(core_ns - real'(longint'(core_ns * 500.0)) / 1000.0) clk_core = 1;
        #(real'(longint'(core_ns * 500.0)) / 1000.0) clk_core = 0;
      end
      forever begin
        #(fabric_ns / 2.0) clk_fabric = 1;
        #(fabric_ns / 2.0) clk_fabric = 0;
      end
    join_none

    run_test();

    $display("FIGURE cycles %0d", cycle);
    $display("scoreboard: %0d word batches checked, %0d AHB OKAY and %0d ERROR responses", checked_batches,
             ahb_okays_seen, ahb_errors_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
