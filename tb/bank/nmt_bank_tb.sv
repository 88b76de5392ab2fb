module nmt_bank_tb;

  import nmt_pkg::*;

  localparam int WORDS         = 512;
  localparam int LATENCY_LIMIT = 7;
  localparam int BUSY_LAG      = 4;
  localparam int READY_GRACE   = 2;
  localparam int MIN_CAPACITY  = 9;
  localparam int MAX_CAPACITY  = 64;
  localparam int ERROR_LIMIT   = 20;
  localparam int STALL_LIMIT   = 400;

  // fetch-and-or and fetch-and-and, as the interface specification numbers them
  localparam logic [3:0] OP_FETCH_OR  = 4'd11;
  localparam logic [3:0] OP_FETCH_AND = 4'd12;

  typedef struct {
    logic [3:0]   op;
    logic         size;
    logic [9:0]   index;
    logic [127:0] data;
    logic [1:0]   src;
    logic [14:0]  ctx;
    int           gap;
    int           id;
    longint       accepted;
    longint       deadline;
    bit           isolated;
    bit           seen;
  } request_t;

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_BURST, READY_PULSE} ready_mode_t;
  typedef enum int {GEN_RANDOM, GEN_BACKLOG, GEN_HOT} gen_kind_t;

  // bank ports
  logic         clk_core;
  logic         rst_core_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         req_valid;
  logic         req_ready;
  logic [3:0]   req_op;
  logic         req_size;
  logic [9:0]   req_index;
  logic [127:0] req_data;
  logic [1:0]   req_src;
  logic [14:0]  req_ctx;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [127:0] rsp_data;
  logic         rsp_last;
  logic         rsp_error;
  logic [3:0]   rsp_op;
  logic         rsp_size;
  logic [1:0]   rsp_src;
  logic [14:0]  rsp_ctx;
  logic         busy;

  nmt_bank dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_op     (req_op),
    .req_size   (req_size),
    .req_index  (req_index),
    .req_data   (req_data),
    .req_src    (req_src),
    .req_ctx    (req_ctx),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_last   (rsp_last),
    .rsp_error  (rsp_error),
    .rsp_op     (rsp_op),
    .rsp_size   (rsp_size),
    .rsp_src    (rsp_src),
    .rsp_ctx    (rsp_ctx),
    .busy       (busy)
  );

  // reference memory, applied in response order
  logic [63:0] memory [WORDS];
  logic [1:0]  known [WORDS];
  logic [1:0]  uncertain [WORDS];

  // memory as of the last accepted request, for picking compare values
  logic [63:0] shadow [WORDS];

  request_t    stimulus[$];
  request_t    outstanding[$];
  request_t    driven;
  bit          driving;
  longint      driven_since;
  int          head_beat;

  longint      cycle;
  longint      max_cycles;
  bit          reset_acted;
  bit          reset_request;
  bit          previous_edge_reset;
  longint      last_reset_edge;
  longint      empty_edge;
  longint      last_ready_low;
  longint      last_progress;
  int          errors;
  int          next_id;
  longint      seed;
  longint      rng;

  // outputs sampled in the previous cycle
  logic         held_req_ready;
  logic         held_rsp_valid;
  logic [127:0] held_rsp_data;
  logic         held_rsp_last;
  logic         held_rsp_error;
  logic [3:0]   held_rsp_op;
  logic         held_rsp_size;
  logic [1:0]   held_rsp_src;
  logic [14:0]  held_rsp_ctx;
  logic         held_busy;

  // response handshake control
  ready_mode_t ready_mode;
  int          ready_pct;
  int          pulse_period;
  bit          burst_state;
  int          burst_left;
  int          burst_high_max;
  int          burst_low_max;

  // traffic control
  gen_kind_t   gen_kind;
  int          gen_remaining;
  int          traffic_rows[$];
  int          spread_pct;
  int          gap_pct;
  int          gap_max;
  int          drain_pct;
  int          line_weight;
  int          error_weight;
  int          hot_word;
  int          hot_pct;
  int          hot_mix;

  // statistics
  longint      accepted_count;
  longint      response_count;
  longint      beat_count;
  longint      stall_edges;
  int          latency_max;
  int          latency_min;
  int          isolated_count;
  int          learned;
  bit          window_active;
  longint      window_cycles;
  longint      window_accepts;
  longint      window_responses;
  longint      window_ready;
  int          stream_first_id;
  int          stream_last_id;
  longint      stream_first_take;
  longint      stream_last_take;
  int          stream_ops [16];

  event        step_done;
  bit          clock_started;

  // random numbers
  function automatic longint unsigned next_random();
    longint unsigned x;
    x = rng;
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng = x;
    return x;
  endfunction

  function automatic int pick(int n);
    longint unsigned r;
    if (n <= 1)
      return 0;
    r = next_random();
    return int'((r >> 11) % longint'(n));
  endfunction

  function automatic bit chance(int pct);
    return pick(100) < pct;
  endfunction

  function automatic logic [63:0] random64();
    return next_random();
  endfunction

  function automatic logic [31:0] random32();
    logic [63:0] r;
    r = next_random();
    return r[47:16];
  endfunction

  function automatic logic [63:0] interesting64();
    logic [63:0] v;
    case (pick(16))
      0:  v = 64'h0;
      1:  v = 64'h1;
      2:  v = 64'hffff_ffff_ffff_ffff;
      3:  v = 64'h7fff_ffff_ffff_ffff;
      4:  v = 64'h8000_0000_0000_0000;
      5:  v = 64'h0000_0000_ffff_ffff;
      6:  v = 64'hffff_ffff_0000_0000;
      7:  v = 64'h0000_0000_7fff_ffff;
      8:  v = 64'h0000_0000_8000_0000;
      9:  v = 64'h8000_0000_7fff_ffff;
      10: v = 64'(pick(8));
      11: v = 64'hffff_ffff_ffff_fff0 | 64'(pick(16));
      default: v = random64();
    endcase
    return v;
  endfunction

  // access helpers
  function automatic int word_of(request_t r);
    return int'(r.index[9:1]);
  endfunction

  function automatic bit is_atomic_op(logic [3:0] op);
    return (op >= OP_ADD && op <= OP_CAS) || op == OP_FETCH_OR || op == OP_FETCH_AND;
  endfunction

  function automatic bit writes_memory(logic [3:0] op);
    return op == OP_STORE || is_atomic_op(op);
  endfunction

  function automatic bit is_error_op(logic [3:0] op);
    return op == OP_FENCE || op > OP_FETCH_AND;
  endfunction

  function automatic int beats_of(request_t r);
    return r.op == OP_LINE ? 2 : 1;
  endfunction

  function automatic logic [1:0] lanes_of(request_t r);
    if (r.size == SIZE_64)
      return 2'b11;
    return r.index[0] ? 2'b10 : 2'b01;
  endfunction

  function automatic string op_name(logic [3:0] op);
    case (op)
      OP_LOAD:  return "load";
      OP_STORE: return "store";
      OP_LINE:  return "line";
      OP_ADD:   return "add";
      OP_MIN:   return "min";
      OP_MAX:   return "max";
      OP_MINU:  return "minu";
      OP_MAXU:  return "maxu";
      OP_SWAP:  return "swap";
      OP_CAS:   return "cas";
      OP_FENCE: return "fence";
      OP_FETCH_OR:  return "or";
      OP_FETCH_AND: return "and";
      default:  return $sformatf("reserved%0d", op);
    endcase
  endfunction

  function automatic string describe(request_t r);
    return $sformatf("request %0d (%s%0d word %0d half %0d index %h data %h src %0d ctx %h, accepted at %0d)",
                     r.id, op_name(r.op), r.size ? 64 : 32, word_of(r), r.index[0], r.index, r.data,
                     r.src, r.ctx, r.accepted);
  endfunction

  // reference operation: new word and returned value for an access to old_word
  function automatic void execute(request_t r, logic [63:0] old_word, output logic [63:0] new_word,
                                  output logic [63:0] result);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] swap_value;
    logic [63:0] v;
    bit          less_signed;
    if (r.size == SIZE_64) begin
      a = old_word;
      b = r.data[63:0];
      swap_value = r.data[127:64];
      less_signed = $signed(a) < $signed(b);
    end else begin
      a = {32'h0, r.index[0] ? old_word[63:32] : old_word[31:0]};
      b = {32'h0, r.data[31:0]};
      swap_value = {32'h0, r.data[95:64]};
      less_signed = $signed(a[31:0]) < $signed(b[31:0]);
    end
    case (r.op)
      OP_STORE: v = b;
      OP_ADD:   v = a + b;
      OP_MIN:   v = less_signed ? a : b;
      OP_MAX:   v = less_signed ? b : a;
      OP_MINU:  v = (a < b) ? a : b;
      OP_MAXU:  v = (a < b) ? b : a;
      OP_SWAP:  v = b;
      OP_CAS:   v = (a == b) ? swap_value : a;
      OP_FETCH_OR:  v = a | b;
      OP_FETCH_AND: v = a & b;
      default:  v = a;
    endcase
    if (r.size == SIZE_64)
      new_word = v;
    else if (r.index[0])
      new_word = {v[31:0], old_word[31:0]};
    else
      new_word = {old_word[63:32], v[31:0]};
    result = (r.op == OP_STORE) ? 64'h0 : a;
  endfunction

  // reporting
  task automatic fail(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fatal(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic compare(string field, logic [127:0] expected, logic [127:0] actual, request_t r, int beat);
    if (actual !== expected)
      fail($sformatf("%s of beat %0d: expected %h, got %h, %s", field, beat, expected, actual, describe(r)));
  endtask

  // lanes not yet certain take the bank's value; only lanes left uncertain by a reset may do so
  task automatic learn(int word, logic [1:0] lanes, logic [63:0] seen);
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane] && !known[word][lane]) begin
        if (!uncertain[word][lane])
          fail($sformatf("bench read word %0d half %0d before writing it", word, lane));
        memory[word][lane*32 +: 32] = seen[lane*32 +: 32];
        known[word][lane] = 1'b1;
        uncertain[word][lane] = 1'b0;
        learned++;
      end
    end
  endtask

  task automatic write_word(int word, logic [1:0] lanes, logic [63:0] value);
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        memory[word][lane*32 +: 32] = value[lane*32 +: 32];
        known[word][lane] = 1'b1;
        uncertain[word][lane] = 1'b0;
      end
    end
  endtask

  // one response beat taken at this edge
  task automatic take_beat();
    request_t     r;
    logic [127:0] expected;
    logic [63:0]  old_word;
    logic [63:0]  new_word;
    logic [63:0]  result;
    logic [63:0]  seen;
    bit           last;
    int           word;
    int           base;
    if (outstanding.size() == 0)
      return;
    r = outstanding[0];
    word = word_of(r);
    last = 1'b1;
    expected = '0;
    if (r.op == OP_LINE) begin
      base = {r.index[9:3], 2'b00} + 2 * head_beat;
      learn(base, 2'b11, held_rsp_data[63:0]);
      learn(base + 1, 2'b11, held_rsp_data[127:64]);
      expected = {memory[base + 1], memory[base]};
      last = head_beat == 1;
    end else if (!is_error_op(r.op)) begin
      seen = r.size ? held_rsp_data[63:0] : (r.index[0] ? {held_rsp_data[31:0], 32'h0} : {32'h0, held_rsp_data[31:0]});
      if (r.op != OP_STORE)
        learn(word, lanes_of(r), seen);
      old_word = memory[word];
      execute(r, old_word, new_word, result);
      expected = {64'h0, result};
    end
    compare("rsp_data", expected, held_rsp_data, r, head_beat);
    compare("rsp_last", 128'(last), 128'(held_rsp_last), r, head_beat);
    compare("rsp_error", 128'(is_error_op(r.op)), 128'(held_rsp_error), r, head_beat);
    compare("rsp_op", 128'(r.op), 128'(held_rsp_op), r, head_beat);
    compare("rsp_size", 128'(r.size), 128'(held_rsp_size), r, head_beat);
    compare("rsp_src", 128'(r.src), 128'(held_rsp_src), r, head_beat);
    compare("rsp_ctx", 128'(r.ctx), 128'(held_rsp_ctx), r, head_beat);
    beat_count++;
    if (head_beat == 0) begin
      response_count++;
      if (window_active)
        window_responses++;
      if (r.id >= stream_first_id && r.id <= stream_last_id) begin
        if (stream_first_take < 0)
          stream_first_take = cycle;
        stream_last_take = cycle;
      end
    end
    if (last) begin
      if (writes_memory(r.op))
        write_word(word, lanes_of(r), new_word);
      void'(outstanding.pop_front());
      head_beat = 0;
    end else begin
      head_beat++;
    end
    last_progress = cycle;
  endtask

  // one request taken at this edge
  task automatic accept();
    request_t    r;
    int          beats_ahead;
    logic [63:0] new_word;
    logic [63:0] result;
    r = driven;
    r.id = next_id++;
    r.accepted = cycle;
    r.seen = 1'b0;
    r.isolated = outstanding.size() == 0;
    beats_ahead = -head_beat;
    foreach (outstanding[i])
      beats_ahead += beats_of(outstanding[i]);
    r.deadline = cycle + LATENCY_LIMIT + beats_ahead;
    if (writes_memory(r.op)) begin
      execute(r, shadow[word_of(r)], new_word, result);
      shadow[word_of(r)] = new_word;
    end
    outstanding.push_back(r);
    if (r.id >= stream_first_id && r.id <= stream_last_id)
      stream_ops[r.op]++;
    driving = 1'b0;
    accepted_count++;
    if (window_active)
      window_accepts++;
    last_progress = cycle;
  endtask

  // a reset loses what is inside, and leaves each word that such a request writes uncertain
  task automatic lose_request(request_t r);
    logic [1:0] lanes;
    int         word;
    if (!writes_memory(r.op))
      return;
    word = word_of(r);
    lanes = lanes_of(r);
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        known[word][lane] = 1'b0;
        uncertain[word][lane] = 1'b1;
        shadow[word][lane*32 +: 32] = random64();
      end
    end
  endtask

  // request generators
  function automatic request_t make_request(logic [3:0] op, logic size, int word, bit lane,
                                            logic [63:0] operand, logic [63:0] swap_value);
    request_t r;
    r.op = op;
    r.size = size;
    r.index = {word[8:0], lane};
    r.gap = 0;
    r.id = -1;
    r.accepted = -1;
    r.deadline = -1;
    r.isolated = 1'b0;
    r.seen = 1'b0;
    if (size == SIZE_64)
      r.index[0] = chance(50);
    if (op == OP_LINE)
      r.index[2:0] = 3'(pick(8));
    // a 32-bit operation must ignore the upper half of each operand, and a read all of the data
    if (op == OP_LOAD || op == OP_LINE || is_error_op(op))
      r.data = {random64(), random64()};
    else if (op == OP_CAS)
      r.data = size ? {swap_value, operand} : {random32(), swap_value[31:0], random32(), operand[31:0]};
    else
      r.data = size ? {64'h0, operand} : {64'h0, random32(), operand[31:0]};
    r.src = 2'(pick(3));
    r.ctx = 15'(next_random());
    return r;
  endfunction

  function automatic logic [63:0] shadow_value(int word, logic size, bit lane);
    if (size == SIZE_64)
      return shadow[word];
    return {32'h0, shadow[word][lane*32 +: 32]};
  endfunction

  function automatic request_t access(logic [3:0] op, logic size, int word, bit lane);
    logic [63:0] operand;
    logic [63:0] swap_value;
    operand = interesting64();
    swap_value = interesting64();
    if (op == OP_CAS && chance(60))
      operand = shadow_value(word, size, lane);
    return make_request(op, size, word, lane, operand, swap_value);
  endfunction

  function automatic logic [3:0] random_op(bit single_beat);
    int r;
    r = pick(100);
    if (!single_beat && r < line_weight)
      return OP_LINE;
    if (!single_beat && r < line_weight + error_weight)
      return pick(4) == 0 ? OP_FENCE : 4'(13 + pick(3));
    case (pick(14))
      0, 1, 2: return OP_LOAD;
      3, 4:    return OP_STORE;
      5:       return OP_ADD;
      6:       return 4'(OP_MIN + pick(4));
      7:       return OP_SWAP;
      8, 9:    return OP_CAS;
      10:      return OP_ADD;
      11:      return 4'(OP_MIN + pick(4));
      12:      return OP_FETCH_OR;
      default: return OP_FETCH_AND;
    endcase
  endfunction

  // one atomic of any kind, each as likely
  function automatic logic [3:0] atomic_op();
    logic [3:0] kinds [9];
    kinds = '{OP_ADD, OP_MIN, OP_MAX, OP_MINU, OP_MAXU, OP_SWAP, OP_CAS, OP_FETCH_OR, OP_FETCH_AND};
    return kinds[pick(9)];
  endfunction

  function automatic request_t generate_request();
    request_t r;
    int       row;
    int       word;
    logic [3:0] op;
    case (gen_kind)
      GEN_HOT: begin
        case (hot_mix)
          0: op = OP_ADD;
          1: op = chance(15) ? OP_LOAD : OP_ADD;
          3: op = atomic_op();
          default: op = chance(10) ? OP_LINE : random_op(1'b1);
        endcase
        r = access(op, hot_mix == 0 ? SIZE_64 : logic'(chance(50)), hot_word, chance(50));
      end
      GEN_BACKLOG: begin
        word = chance(hot_pct) ? hot_word : pick(WORDS);
        r = access(random_op(1'b1), logic'(chance(50)), word, chance(50));
      end
      default: begin
        if (traffic_rows.size() == 0 || chance(spread_pct))
          row = pick(128);
        else
          row = traffic_rows[pick(traffic_rows.size())];
        word = row * 4 + pick(4);
        r = access(random_op(1'b0), logic'(chance(50)), word, chance(50));
        if (chance(drain_pct))
          r.gap = 10 + pick(10);
        else if (chance(gap_pct))
          r.gap = 1 + pick(gap_max);
      end
    endcase
    return r;
  endfunction

  // per-cycle checks on the outputs that the bank shows after this edge
  task automatic check_cycle(bit edge_reset, bit rsp_fire, bit line_first_taken);
    if (edge_reset) begin
      if (req_ready !== 1'b0)
        fail($sformatf("req_ready during reset: expected 0, got %b", req_ready));
      if (rsp_valid !== 1'b0)
        fail($sformatf("rsp_valid during reset: expected 0, got %b", rsp_valid));
      if (busy !== 1'b0)
        fail($sformatf("busy during reset: expected 0, got %b", busy));
      return;
    end

    if (req_ready !== 1'b0 && req_ready !== 1'b1)
      fail($sformatf("req_ready unknown: %b", req_ready));
    if (busy !== 1'b0 && busy !== 1'b1)
      fail($sformatf("busy unknown: %b", busy));
    if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1)
      fail($sformatf("rsp_valid unknown: %b", rsp_valid));

    // held response
    if (held_rsp_valid === 1'b1 && !rsp_fire && !previous_edge_reset) begin
      if (rsp_valid !== 1'b1)
        fail("rsp_valid fell without a transfer");
      else if (rsp_data !== held_rsp_data || rsp_last !== held_rsp_last || rsp_error !== held_rsp_error ||
               rsp_op !== held_rsp_op || rsp_size !== held_rsp_size || rsp_src !== held_rsp_src ||
               rsp_ctx !== held_rsp_ctx)
        fail($sformatf("response changed while held: data %h -> %h, last %b -> %b, error %b -> %b, op %h -> %h, size %b -> %b, src %h -> %h, ctx %h -> %h",
                       held_rsp_data, rsp_data, held_rsp_last, rsp_last, held_rsp_error, rsp_error,
                       held_rsp_op, rsp_op, held_rsp_size, rsp_size, held_rsp_src, rsp_src,
                       held_rsp_ctx, rsp_ctx));
    end

    if (line_first_taken && rsp_valid !== 1'b1)
      fail("second beat of a line read not valid in the cycle after the first");

    // response timing
    if (rsp_valid === 1'b1) begin
      if (outstanding.size() == 0) begin
        fail($sformatf("rsp_valid with nothing outstanding (data %h op %h src %h ctx %h)",
                       rsp_data, rsp_op, rsp_src, rsp_ctx));
      end else if (!outstanding[0].seen) begin
        outstanding[0].seen = 1'b1;
        if (outstanding[0].isolated) begin
          int latency;
          latency = int'(cycle - outstanding[0].accepted);
          isolated_count++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("latency to an empty bank: expected at most %0d, got %0d, %s",
                           LATENCY_LIMIT, latency, describe(outstanding[0])));
        end else if (last_ready_low < outstanding[0].accepted && cycle > outstanding[0].deadline) begin
          fail($sformatf("response late behind a backlog with rsp_ready high: due by cycle %0d, valid at %0d, %s",
                         outstanding[0].deadline, cycle, describe(outstanding[0])));
        end
      end
    end

    // busy
    if (outstanding.size() > 0 && busy !== 1'b1)
      fail($sformatf("busy low with %0d requests inside", outstanding.size()));
    if (outstanding.size() == 0 && cycle - empty_edge >= BUSY_LAG && busy !== 1'b0)
      fail($sformatf("busy high %0d cycles after the bank emptied", cycle - empty_edge));

    // ready when empty
    if (outstanding.size() == 0 && cycle - empty_edge >= READY_GRACE && cycle - last_reset_edge >= READY_GRACE &&
        req_ready !== 1'b1)
      fail("req_ready low with the bank empty");
  endtask

  // response handshake for the next edge
  function automatic logic next_rsp_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER:  return 1'b0;
      READY_RANDOM: return chance(ready_pct);
      READY_PULSE:  return (cycle % longint'(pulse_period)) == 0;
      default: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = 1 + pick(burst_state ? burst_high_max : burst_low_max);
        end
        burst_left--;
        return burst_state;
      end
    endcase
  endfunction

  // bench cycle, at the falling edge
  task automatic step();
    bit edge_reset;
    bit req_fire;
    bit rsp_fire;
    bit line_first_taken;

    cycle++;
    edge_reset = rst_core_n === 1'b0;
    req_fire = req_valid && held_req_ready === 1'b1;
    rsp_fire = held_rsp_valid === 1'b1 && rsp_ready;
    line_first_taken = 1'b0;

    // edge just passed
    if (edge_reset) begin
      if (!previous_edge_reset) begin
        foreach (outstanding[i])
          lose_request(outstanding[i]);
        outstanding.delete();
        head_beat = 0;
      end else if (req_fire && reset_acted) begin
        fail("request accepted during reset");
      end
      if (req_fire) begin
        lose_request(driven);
        driving = 1'b0;
      end
      reset_acted = 1'b1;
      last_reset_edge = cycle;
      empty_edge = cycle;
    end else begin
      if (rsp_fire) begin
        line_first_taken = outstanding.size() > 0 && outstanding[0].op == OP_LINE && head_beat == 0;
        take_beat();
      end
      if (cycle == last_reset_edge + READY_GRACE && req_valid && !req_fire && driven_since <= last_reset_edge + 1)
        fail("request presented at the end of reset not accepted by the second edge after it");
      if (req_fire)
        accept();
      else if (req_valid)
        stall_edges++;
      if (window_active) begin
        window_cycles++;
        if (rsp_ready)
          window_ready++;
      end
    end
    if (outstanding.size() > 0)
      empty_edge = cycle + 1;
    previous_edge_reset = edge_reset;

    // outputs after it
    if (reset_acted)
      check_cycle(edge_reset, rsp_fire, line_first_taken);
    held_req_ready = req_ready;
    held_rsp_valid = rsp_valid;
    held_rsp_data = rsp_data;
    held_rsp_last = rsp_last;
    held_rsp_error = rsp_error;
    held_rsp_op = rsp_op;
    held_rsp_size = rsp_size;
    held_rsp_src = rsp_src;
    held_rsp_ctx = rsp_ctx;
    held_busy = busy;

    // watchdogs
    if (cycle > max_cycles)
      fatal($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
    if (!reset_request && ready_mode != READY_NEVER && (outstanding.size() > 0 || driving) &&
        cycle - last_progress > STALL_LIMIT)
      fatal($sformatf("watchdog: no transfer for %0d cycles with %0d requests inside", STALL_LIMIT,
                      outstanding.size()));

    // next request
    if (!driving && stimulus.size() == 0 && gen_remaining > 0) begin
      stimulus.push_back(generate_request());
      gen_remaining--;
    end
    if (!driving && stimulus.size() > 0) begin
      if (stimulus[0].gap > 0) begin
        stimulus[0].gap--;
      end else begin
        driven = stimulus.pop_front();
        driving = 1'b1;
        driven_since = cycle + 1;
      end
    end
    if (driving) begin
      req_valid = 1'b1;
      req_op = driven.op;
      req_size = driven.size;
      req_index = driven.index;
      req_data = driven.data;
      req_src = driven.src;
      req_ctx = driven.ctx;
    end else begin
      req_valid = 1'b0;
      req_op = 4'(next_random());
      req_size = 1'(next_random());
      req_index = 10'(next_random());
      req_data = {random64(), random64()};
      req_src = 2'(next_random());
      req_ctx = 15'(next_random());
    end

    rsp_ready = next_rsp_ready();
    if (!rsp_ready)
      last_ready_low = cycle + 1;
    rst_core_n = !reset_request;
    -> step_done;
  endtask

  initial begin
    real    period_ns;
    longint period_ps;
    longint high_ps;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    // a start state of ones gives a falling edge at time 0, which must not count as a cycle
    clock_started = 1'b0;
    clk_core = 1'b0;
    forever begin
      #(real'(period_ps - high_ps) * 1ps) clk_core = 1'b1;
      clock_started = 1'b1;
      #(real'(high_ps) * 1ps) clk_core = 1'b0;
    end
  end

  always @(negedge clk_core)
    if (clock_started)
      step();

  // test helpers
  task automatic tick(int n);
    repeat (n) @(step_done);
  endtask

  task automatic push(request_t r, int gap);
    r.gap = gap;
    stimulus.push_back(r);
  endtask

  task automatic set_ready(ready_mode_t mode, int pct);
    ready_mode = mode;
    ready_pct = pct;
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (driving || stimulus.size() > 0 || gen_remaining > 0 || outstanding.size() > 0) begin
      tick(1);
      waited++;
      if (waited > limit)
        fatal($sformatf("bank did not drain within %0d cycles (%0d requests inside)", limit, outstanding.size()));
    end
    tick(BUSY_LAG + 2);
  endtask

  task automatic do_reset(int edges);
    reset_request = 1'b1;
    tick(edges);
    reset_request = 1'b0;
  endtask

  task automatic run_traffic(int requests, int limit);
    gen_kind = GEN_RANDOM;
    gen_remaining = requests;
    wait_idle(limit);
  endtask

  // every word gets a known value, mostly as 64-bit stores
  task automatic fill_memory();
    ready_mode_t mode;
    mode = ready_mode;
    set_ready(READY_ALWAYS, 100);
    for (int word = 0; word < WORDS; word++) begin
      if (chance(85)) begin
        push(make_request(OP_STORE, SIZE_64, word, 1'b0, random64(), 64'h0), 0);
      end else begin
        push(make_request(OP_STORE, SIZE_32, word, 1'b1, interesting64(), 64'h0), 0);
        push(make_request(OP_STORE, SIZE_32, word, 1'b0, interesting64(), 64'h0), 0);
      end
    end
    wait_idle(4 * WORDS);
    ready_mode = mode;
  endtask

  task automatic wait_for_full(int low_cycles, int limit);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < low_cycles) begin
      tick(1);
      waited++;
      low = held_req_ready === 1'b0 ? low + 1 : 0;
      if (waited > limit)
        fatal($sformatf("req_ready still high after %0d cycles with rsp_ready low", limit));
    end
  endtask

  task automatic stop_traffic();
    gen_remaining = 0;
    stimulus.delete();
  endtask

  // run: sustained backlog and isolated latency
  task automatic test_workload();
    longint taken_at_start;
    int     capacity;
    int     rate;
    logic [3:0] ops[$];
    fill_memory();

    // isolated requests
    ops = '{OP_LOAD, OP_STORE, OP_LINE, OP_ADD, OP_MIN, OP_MAXU, OP_SWAP, OP_CAS, OP_FETCH_OR, OP_FETCH_AND, OP_FENCE, 4'd13};
    latency_max = 0;
    latency_min = 1000;
    isolated_count = 0;
    foreach (ops[i]) begin
      for (int size = 0; size < 2; size++) begin
        push(access(ops[i], logic'(size), pick(WORDS), chance(50)), 0);
        wait_idle(100);
      end
    end

    // fill the queue with responses held back
    hot_word = pick(WORDS);
    hot_pct = 10;
    gen_kind = GEN_BACKLOG;
    gen_remaining = 1 << 30;
    set_ready(READY_NEVER, 0);
    taken_at_start = accepted_count;
    wait_for_full(10, 200);
    capacity = int'(accepted_count - taken_at_start);
    $display("requests taken with rsp_ready low: %0d", capacity);

    // window at full backlog, after req_ready has recovered from the full queue
    set_ready(READY_ALWAYS, 100);
    tick(20);
    window_cycles = 0;
    window_accepts = 0;
    window_responses = 0;
    window_active = 1'b1;
    tick(1000);
    window_active = 1'b0;
    rate = int'((100 * (window_accepts < window_responses ? window_accepts : window_responses)) / window_cycles);
    $display("backlog window: %0d cycles, %0d accepted, %0d responses", window_cycles, window_accepts,
             window_responses);

    // same backlog with random back-pressure: every cycle with rsp_ready high should take a response
    set_ready(READY_RANDOM, 50);
    tick(50);
    window_cycles = 0;
    window_ready = 0;
    window_responses = 0;
    window_active = 1'b1;
    tick(1000);
    window_active = 1'b0;
    $display("back-pressure window: %0d cycles, rsp_ready high in %0d, %0d responses", window_cycles, window_ready,
             window_responses);
    if (window_responses < window_ready)
      fail($sformatf("responses with random back-pressure: expected one in each of the %0d cycles with rsp_ready high, got %0d",
                     window_ready, window_responses));
    stop_traffic();
    set_ready(READY_ALWAYS, 100);
    wait_idle(500);

    if (rate < 100)
      fail($sformatf("bank rate with a full queue: expected 100%%, got %0d%%", rate));
    $display("isolated latency: %0d requests, min %0d, max %0d cycles", isolated_count, latency_min, latency_max);
    $display("FIGURE bank_rate_pct %0d", rate);
    $display("FIGURE bank_latency_cycles %0d", latency_max);
  endtask

  // run: random traffic with back-pressure and collisions
  task automatic test_random();
    int rows;
    fill_memory();
    rows = seed == 1 ? 2 : 6;
    for (int i = 0; i < rows; i++)
      traffic_rows.push_back(pick(128));
    spread_pct = seed == 1 ? 5 : 25;
    line_weight = seed == 1 ? 10 : 18;
    error_weight = 4;
    gap_pct = 25;
    gap_max = 3;
    drain_pct = 2;
    for (int phase = 0; phase < 24; phase++) begin
      case (phase % 6)
        0: set_ready(READY_ALWAYS, 100);
        1: set_ready(READY_RANDOM, 70);
        2: set_ready(READY_RANDOM, 30);
        3: begin
          burst_high_max = 6;
          burst_low_max = 40;
          set_ready(READY_BURST, 0);
        end
        4: begin
          pulse_period = 2 + pick(5);
          set_ready(READY_PULSE, 0);
        end
        default: set_ready(READY_RANDOM, 90);
      endcase
      gap_pct = (phase % 3 == 0) ? 5 : 30;
      run_traffic(300, 20000);
    end
  endtask

  // writer to word x, then fill requests, then two readers of x
  task automatic r2_sequence(int writer, int fill, int place, int reader, int x, bit lane, bit separate);
    logic [3:0] op;
    logic       size;
    int         y;
    bit         y_lane;
    case (writer)
      0: begin op = OP_ADD;   size = SIZE_64; end
      1: begin op = OP_ADD;   size = SIZE_32; end
      2: begin op = OP_STORE; size = SIZE_64; end
      3: begin op = OP_STORE; size = SIZE_32; end
      4: begin op = OP_SWAP;  size = SIZE_64; end
      5: begin op = OP_CAS;   size = SIZE_64; end
      6: begin op = OP_CAS;   size = SIZE_32; end
      7: begin op = OP_MINU;  size = SIZE_64; end
      8: begin op = OP_MAX;   size = SIZE_32; end
      default: begin op = OP_MIN; size = SIZE_64; end
    endcase
    case (place)
      0: begin y = (x & ~3) | ((x + 1 + pick(3)) & 3); y_lane = chance(50); end
      1: begin y = (x + 4 * (1 + pick(127))) % WORDS; y_lane = chance(50); end
      default: begin y = x; y_lane = !lane; end
    endcase
    push(access(op, size, x, lane), separate ? 0 : pick(2));
    for (int i = 0; i < fill; i++)
      push(access(OP_LOAD, place == 2 ? SIZE_32 : logic'(chance(50)), y, y_lane), 0);
    for (int i = 0; i < 2; i++) begin
      case (reader)
        0: push(access(OP_LOAD, SIZE_64, x, lane), 0);
        1: push(access(OP_LOAD, SIZE_32, x, lane), 0);
        default: push(access(OP_ADD, size, x, lane), 0);
      endcase
    end
    if (separate)
      wait_idle(200);
  endtask

  // run: results stay visible to every younger reader
  task automatic test_r2();
    int x;
    int y;
    fill_memory();

    // design review case R2, from an empty bank
    set_ready(READY_ALWAYS, 100);
    x = 40;
    y = 41;
    push(make_request(OP_ADD, SIZE_64, x, 1'b0, 64'h0000_0001_0000_0001, 64'h0), 0);
    push(make_request(OP_LOAD, SIZE_64, y, 1'b0, 64'h0, 64'h0), 0);
    push(make_request(OP_LOAD, SIZE_64, x, 1'b0, 64'h0, 64'h0), 0);
    push(make_request(OP_LOAD, SIZE_64, x, 1'b0, 64'h0, 64'h0), 0);
    wait_idle(100);
    push(make_request(OP_ADD, SIZE_64, x, 1'b0, 64'h5, 64'h0), 0);
    push(make_request(OP_LOAD, SIZE_64, x + 64, 1'b0, 64'h0, 64'h0), 0);
    push(make_request(OP_LOAD, SIZE_64, x, 1'b0, 64'h0, 64'h0), 0);
    push(make_request(OP_LOAD, SIZE_64, x, 1'b0, 64'h0, 64'h0), 0);
    wait_idle(100);

    // lane by lane from different writers
    for (int i = 0; i < 16; i++) begin
      x = pick(WORDS);
      push(make_request(OP_STORE, SIZE_64, x, 1'b0, random64(), 64'h0), 0);
      push(make_request(OP_STORE, SIZE_32, x, i[0], random64(), 64'h0), pick(2));
      push(make_request(OP_LOAD, SIZE_64, x, 1'b0, 64'h0, 64'h0), i[1]);
      push(make_request(OP_ADD, SIZE_32, x, !i[0], 64'hffff_ffff, 64'h0), 0);
      push(make_request(OP_STORE, SIZE_32, x, i[0], random64(), 64'h0), 0);
      push(make_request(OP_ADD, SIZE_64, x, 1'b0, 64'h1_0000_0001, 64'h0), 0);
      push(make_request(OP_LOAD, SIZE_32, x, !i[0], 64'h0, 64'h0), i[2]);
      push(make_request(OP_LOAD, SIZE_64, x, 1'b0, 64'h0, 64'h0), 0);
      wait_idle(200);
    end

    // writer, fill, reader sweep from an empty bank, then back to back
    for (int writer = 0; writer < 10; writer++)
      for (int fill = 0; fill < 6; fill++)
        for (int place = 0; place < 3; place++)
          r2_sequence(writer, fill, place, (writer + fill + place) % 3, pick(WORDS), chance(50), 1'b1);
    for (int writer = 0; writer < 10; writer++)
      for (int fill = 0; fill < 6; fill++)
        for (int reader = 0; reader < 3; reader++)
          r2_sequence(writer, fill, pick(3), reader, pick(WORDS), chance(50), 1'b0);
    wait_idle(2000);

    // again with issue held by response credits
    burst_high_max = 4;
    burst_low_max = 12;
    set_ready(READY_BURST, 0);
    for (int writer = 0; writer < 10; writer++)
      for (int fill = 0; fill < 6; fill++)
        r2_sequence(writer, fill, pick(3), pick(3), pick(WORDS), chance(50), 1'b0);
    wait_idle(4000);
  endtask

  // writer to one word of a line, fill, then a line read of that line
  task automatic r3_sequence(int writer, int word_in_line, int fill, int row, bit separate);
    int         x;
    logic [3:0] op;
    logic       size;
    bit         lane;
    x = row * 4 + word_in_line;
    lane = chance(50);
    case (writer)
      0: begin op = OP_STORE; size = SIZE_64; end
      1: begin op = OP_STORE; size = SIZE_32; lane = 1'b0; end
      2: begin op = OP_STORE; size = SIZE_32; lane = 1'b1; end
      3: begin op = OP_ADD;   size = SIZE_64; end
      4: begin op = OP_ADD;   size = SIZE_32; end
      5: begin op = OP_SWAP;  size = SIZE_32; end
      default: begin op = OP_CAS; size = SIZE_64; end
    endcase
    push(access(op, size, x, lane), 0);
    for (int i = 0; i < fill; i++)
      push(access(OP_LOAD, logic'(chance(50)), ((row + 1 + pick(127)) % 128) * 4 + pick(4), chance(50)), 0);
    push(access(OP_LINE, logic'(chance(50)), x, 1'b0), 0);
    if (separate)
      wait_idle(200);
  endtask

  // run: line reads see every pending write, word by word and lane by lane
  task automatic test_r3();
    int row;
    fill_memory();
    set_ready(READY_ALWAYS, 100);

    // design review case R3: store to offset 0x10, line read of 0x00 in the next cycle
    push(make_request(OP_STORE, SIZE_64, 2, 1'b0, 64'h0123_4567_89ab_cdef, 64'h0), 0);
    push(make_request(OP_LINE, SIZE_64, 0, 1'b0, 64'h0, 64'h0), 0);
    wait_idle(100);

    for (int writer = 0; writer < 7; writer++)
      for (int word_in_line = 0; word_in_line < 4; word_in_line++)
        for (int fill = 0; fill < 6; fill++)
          r3_sequence(writer, word_in_line, fill, pick(128), fill < 3);

    // several writers to one line
    for (int i = 0; i < 24; i++) begin
      row = pick(128);
      case (i % 4)
        0: for (int w = 0; w < 4; w++)
             push(make_request(OP_STORE, SIZE_64, row * 4 + w, 1'b0, random64(), 64'h0), 0);
        1: begin
          push(make_request(OP_STORE, SIZE_64, row * 4 + 1, 1'b0, random64(), 64'h0), 0);
          push(make_request(OP_STORE, SIZE_32, row * 4 + 1, 1'b1, random64(), 64'h0), 0);
          push(make_request(OP_ADD, SIZE_32, row * 4 + 3, 1'b0, random64(), 64'h0), 0);
        end
        2: begin
          push(make_request(OP_STORE, SIZE_32, row * 4 + 2, 1'b1, random64(), 64'h0), 0);
          push(make_request(OP_STORE, SIZE_32, row * 4 + 2, 1'b0, random64(), 64'h0), 0);
          push(make_request(OP_LINE, SIZE_32, row * 4, 1'b0, 64'h0, 64'h0), 0);
          push(make_request(OP_ADD, SIZE_64, row * 4 + 2, 1'b0, 64'h1, 64'h0), 0);
        end
        default: begin
          push(make_request(OP_LINE, SIZE_64, row * 4, 1'b0, 64'h0, 64'h0), 0);
          push(make_request(OP_SWAP, SIZE_64, row * 4, 1'b0, random64(), 64'h0), 0);
          push(make_request(OP_STORE, SIZE_32, row * 4 + 3, 1'b1, random64(), 64'h0), 0);
        end
      endcase
      push(make_request(OP_LINE, logic'(chance(50)), row * 4, 1'b0, 64'h0, 64'h0), pick(2));
      push(make_request(OP_LINE, logic'(chance(50)), row * 4, 1'b0, 64'h0, 64'h0), 0);
      if (i % 2 == 0)
        wait_idle(200);
    end
    wait_idle(500);

    // again with back-pressure
    set_ready(READY_RANDOM, 50);
    for (int writer = 0; writer < 7; writer++)
      for (int word_in_line = 0; word_in_line < 4; word_in_line++)
        r3_sequence(writer, word_in_line, pick(6), pick(128), 1'b0);
    wait_idle(2000);
  endtask

  // one stream to the hot word at one request per cycle
  task automatic hot_stream(int mix, int count);
    longint stalls_at_start;
    int     rate;
    hot_mix = mix;
    gen_kind = GEN_HOT;
    stream_first_id = next_id;
    stream_last_id = next_id + count - 1;
    stream_first_take = -1;
    stream_last_take = -1;
    for (int i = 0; i < 16; i++)
      stream_ops[i] = 0;
    stalls_at_start = stall_edges;
    gen_remaining = count;
    wait_idle(20 * count);
    if (ready_mode == READY_ALWAYS) begin
      if (mix != 2 && stall_edges != stalls_at_start)
        fail($sformatf("hot word stream %0d: %0d cycles with a request waiting", mix, stall_edges - stalls_at_start));
      if (mix != 2 && stream_last_take - stream_first_take != count - 1)
        fail($sformatf("hot word stream %0d: %0d responses over %0d cycles", mix, count,
                       stream_last_take - stream_first_take + 1));
      rate = int'((100 * count) / (stream_last_take - stream_first_take + 1));
      $display("hot word stream %0d: %0d requests, %0d waiting cycles, responses over %0d cycles (%0d%%)", mix,
               count, stall_edges - stalls_at_start, stream_last_take - stream_first_take + 1, rate);
    end
    if (mix == 3)
      for (int i = 0; i < 16; i++)
        if (is_atomic_op(4'(i)) != (stream_ops[i] != 0))
          fail($sformatf("bench: hot word stream of atomics has %0d requests of op %0d", stream_ops[i], i));
    stream_first_id = -1;
    stream_last_id = -2;
  endtask

  // run: a hot word takes one update per cycle in arrival order
  task automatic test_hot();
    fill_memory();
    set_ready(READY_ALWAYS, 100);
    for (int i = 0; i < 3; i++) begin
      hot_word = pick(WORDS);
      hot_stream(0, 200);
      hot_stream(1, 200);
      hot_stream(2, 200);
      hot_stream(3, 300);
    end
    set_ready(READY_RANDOM, 60);
    hot_stream(2, 300);
    hot_stream(3, 300);
  endtask

  // run: busy follows the contents, held responses included
  task automatic test_busy();
    int high;
    fill_memory();
    set_ready(READY_ALWAYS, 100);
    tick(20);

    for (int kind = 0; kind < 4; kind++) begin
      set_ready(READY_NEVER, 0);
      case (kind)
        0: push(access(OP_LOAD, SIZE_64, pick(WORDS), 1'b0), 0);
        1: push(access(OP_LINE, SIZE_64, pick(WORDS), 1'b0), 0);
        2: push(access(OP_STORE, SIZE_32, pick(WORDS), 1'b1), 0);
        default: push(access(4'd15, SIZE_64, pick(WORDS), 1'b0), 0);
      endcase
      high = 0;
      for (int i = 0; i < 25; i++) begin
        tick(1);
        high += (held_busy === 1'b1);
      end
      if (held_rsp_valid !== 1'b1)
        fail("held response not valid after 25 cycles");
      if (high < 24)
        fail($sformatf("busy with a response held for 25 cycles: high in %0d of them", high));
      set_ready(READY_ALWAYS, 100);
      wait_idle(50);
      tick(10);
    end

    // several held responses, released one every few cycles
    set_ready(READY_NEVER, 0);
    for (int i = 0; i < 6; i++)
      push(access(random_op(1'b0), logic'(chance(50)), pick(WORDS), chance(50)), pick(3));
    tick(30);
    pulse_period = 5;
    set_ready(READY_PULSE, 0);
    wait_idle(200);

    // isolated requests with gaps so that busy falls between them
    set_ready(READY_ALWAYS, 100);
    for (int i = 0; i < 30; i++)
      push(access(random_op(1'b0), logic'(chance(50)), pick(WORDS), chance(50)), 5 + pick(12));
    wait_idle(1000);
    set_ready(READY_RANDOM, 50);
    for (int i = 0; i < 30; i++)
      push(access(random_op(1'b0), logic'(chance(50)), pick(WORDS), chance(50)), pick(15));
    wait_idle(1000);
  endtask

  // run: response credits survive long stalls
  task automatic test_credits();
    longint taken_at_start;
    int     capacity;
    fill_memory();
    hot_word = pick(WORDS);
    hot_pct = 5;

    for (int round = 0; round < 3; round++) begin
      set_ready(READY_NEVER, 0);
      if (round == 1) begin
        traffic_rows.delete();
        traffic_rows.push_back(pick(128));
        spread_pct = 50;
        line_weight = 100;
        error_weight = 0;
        gap_pct = 0;
        drain_pct = 0;
        gen_kind = GEN_RANDOM;
      end else begin
        gen_kind = GEN_BACKLOG;
      end
      gen_remaining = 1 << 30;
      taken_at_start = accepted_count;
      wait_for_full(40, 400);
      capacity = int'(accepted_count - taken_at_start);
      $display("round %0d: %0d requests taken with rsp_ready low", round, capacity);
      if (round != 1 && (capacity < MIN_CAPACITY || capacity > MAX_CAPACITY))
        fail($sformatf("requests taken with rsp_ready low: expected %0d to %0d, got %0d", MIN_CAPACITY,
                       MAX_CAPACITY, capacity));
      tick(60 + pick(60));
      if (held_busy !== 1'b1 || held_rsp_valid !== 1'b1)
        fail("bank full but busy or rsp_valid low");
      set_ready(READY_ALWAYS, 100);
      tick(100);
      stop_traffic();
      wait_idle(500);
    end

    // single-cycle windows of rsp_ready, with a backlog
    line_weight = 10;
    error_weight = 3;
    traffic_rows.delete();
    traffic_rows.push_back(pick(128));
    spread_pct = 30;
    gap_pct = 0;
    drain_pct = 0;
    gen_kind = GEN_RANDOM;
    for (int period = 2; period < 12; period += 3) begin
      pulse_period = period;
      set_ready(READY_PULSE, 0);
      gen_remaining = 1 << 30;
      tick(400);
      stop_traffic();
      set_ready(READY_ALWAYS, 100);
      wait_idle(1000);
    end

    // every response FIFO level, drained while it refills
    line_weight = 25;
    gen_remaining = 1 << 30;
    for (int level = 1; level < 40; level++) begin
      set_ready(READY_NEVER, 0);
      tick(level);
      set_ready(READY_ALWAYS, 100);
      tick(1 + pick(8));
    end
    stop_traffic();
    wait_idle(1000);

    // line reads at every place in a full response FIFO, then drained in three ways
    for (int lead = 0; lead < 6; lead++) begin
      for (int drain = 0; drain < 3; drain++) begin
        set_ready(READY_NEVER, 0);
        for (int i = 0; i < lead; i++)
          push(access(random_op(1'b1), logic'(chance(50)), pick(WORDS), chance(50)), 0);
        for (int i = 0; i < 3; i++)
          push(access(OP_LINE, logic'(chance(50)), pick(WORDS), 1'b0), 0);
        for (int i = 0; i < 3; i++)
          push(access(i == 1 ? OP_LINE : OP_LOAD, SIZE_64, pick(WORDS), 1'b0), 0);
        tick(30);
        pulse_period = 2 + drain;
        if (drain == 0)
          set_ready(READY_ALWAYS, 100);
        else if (drain == 1)
          set_ready(READY_PULSE, 0);
        else
          set_ready(READY_RANDOM, 50);
        wait_idle(300);
      end
    end

    // long stalls with short releases
    burst_high_max = 3;
    burst_low_max = 100;
    set_ready(READY_BURST, 0);
    gen_remaining = 1 << 30;
    tick(1500);
    stop_traffic();
    set_ready(READY_ALWAYS, 100);
    wait_idle(1000);
  endtask

  // reset with traffic inside, then an access in the first cycle after it
  task automatic reset_in_traffic(int edges, request_t first[$], ready_mode_t mode, int pct);
    reset_request = 1'b1;
    stop_traffic();
    tick(2);
    // the sender is reset with the bank, so it withdraws what it was offering
    driving = 1'b0;
    foreach (first[i])
      push(first[i], 0);
    tick(edges);
    reset_request = 1'b0;
    set_ready(mode, pct);
    wait_idle(500);
  endtask

  // run: reset in mid-traffic
  task automatic test_reset();
    request_t first[$];
    int       quiet;
    fill_memory();
    for (int i = 0; i < 4; i++)
      traffic_rows.push_back(i);
    spread_pct = 0;
    line_weight = 10;
    error_weight = 3;
    gap_pct = 10;
    gap_max = 2;
    drain_pct = 0;

    for (int round = 0; round < 4; round++) begin
      case (round)
        0: set_ready(READY_RANDOM, 60);
        1: set_ready(READY_NEVER, 0);
        2: set_ready(READY_ALWAYS, 100);
        default: set_ready(READY_RANDOM, 30);
      endcase
      gen_kind = GEN_RANDOM;
      gen_remaining = 1 << 30;
      tick(round == 1 ? 80 : 150 + pick(100));

      // a word that no traffic touches keeps its value through the reset
      quiet = 64 + pick(WORDS - 64);
      first.delete();
      first.push_back(make_request(OP_LOAD, SIZE_64, quiet, 1'b0, 64'h0, 64'h0));
      first.push_back(make_request(OP_LOAD, SIZE_32, quiet + 1, 1'b1, 64'h0, 64'h0));
      first.push_back(access(OP_STORE, SIZE_64, pick(16), 1'b0));
      first.push_back(access(OP_LINE, SIZE_64, pick(16), 1'b0));
      first.push_back(access(OP_ADD, SIZE_32, pick(16), chance(50)));
      reset_in_traffic(8 + pick(5), first, READY_RANDOM, 70);
      run_traffic(200, 5000);
    end

    // reset of an idle bank
    set_ready(READY_ALWAYS, 100);
    first.delete();
    first.push_back(access(OP_CAS, SIZE_64, 64 + pick(WORDS - 64), 1'b0));
    reset_in_traffic(8, first, READY_ALWAYS, 100);
  endtask

  // run: every operation and size against chosen values
  task automatic test_ops();
    logic [63:0] values[$];
    logic [3:0]  kinds[$];
    logic [3:0]  op;
    int          word;
    fill_memory();
    set_ready(READY_ALWAYS, 100);
    values = '{64'h0, 64'h1, 64'hffff_ffff_ffff_ffff, 64'h7fff_ffff_ffff_ffff, 64'h8000_0000_0000_0000,
               64'h0000_0000_ffff_ffff, 64'hffff_ffff_0000_0000, 64'h0000_0000_7fff_ffff,
               64'h8000_0000_8000_0000, 64'h0000_0001_0000_0002};
    word = 0;
    kinds = '{OP_ADD, OP_MIN, OP_MAX, OP_MINU, OP_MAXU, OP_SWAP, OP_CAS, OP_FETCH_OR, OP_FETCH_AND};
    foreach (kinds[o]) begin
      op = kinds[o];
      for (int mode = 0; mode < 3; mode++) begin
        foreach (values[a]) begin
          foreach (values[b]) begin
            logic        size;
            bit          lane;
            logic [63:0] stored;
            size = mode == 2 ? SIZE_64 : SIZE_32;
            lane = mode == 1;
            case (mode)
              0: stored = {~values[a][63:32], values[a][31:0]};
              1: stored = {values[a][31:0], ~values[a][63:32]};
              default: stored = values[a];
            endcase
            push(make_request(OP_STORE, SIZE_64, word, 1'b0, stored, 64'h0), 0);
            push(make_request(op, size, word, lane, values[b], values[(a + b) % values.size()]), 0);
            push(make_request(OP_LOAD, SIZE_64, word, 1'b0, 64'h0, 64'h0), 0);
            word = (word + 1) % WORDS;
          end
        end
      end
    end
    wait_idle(10000);

    // a 64-bit and of 0xff with 0x0f must leave 0x0f, and a 32-bit one only its half
    word = pick(WORDS);
    push(make_request(OP_STORE, SIZE_64, word, 1'b0, 64'hff, 64'h0), 0);
    push(make_request(OP_FETCH_AND, SIZE_64, word, 1'b0, 64'h0f, 64'h0), 0);
    push(make_request(OP_LOAD, SIZE_64, word, 1'b0, 64'h0, 64'h0), 0);
    for (int lane = 0; lane < 2; lane++) begin
      push(make_request(OP_STORE, SIZE_64, word, 1'b0, 64'h0000_00ff_0000_00ff, 64'h0), 0);
      push(make_request(OP_FETCH_AND, SIZE_32, word, 1'(lane), 64'h0f, 64'h0), 0);
      push(make_request(OP_LOAD, SIZE_64, word, 1'b0, 64'h0, 64'h0), 0);
      push(make_request(OP_FETCH_OR, SIZE_32, word, 1'(lane), 64'hf000_0000, 64'h0), 0);
      push(make_request(OP_LOAD, SIZE_64, word, 1'b0, 64'h0, 64'h0), 0);
    end
    wait_idle(100);

    // compare-and-swap that hits, either size and half
    for (int i = 0; i < 64; i++) begin
      word = pick(WORDS);
      push(make_request(OP_CAS, logic'(i[0]), word, i[1], shadow_value(word, logic'(i[0]), i[1]), interesting64()), 0);
      push(make_request(OP_LOAD, SIZE_64, word, 1'b0, 64'h0, 64'h0), 0);
      wait_idle(100);
    end

    // fence and reserved operations change nothing
    kinds = '{OP_FENCE, 4'd13, 4'd14, 4'd15};
    foreach (kinds[o]) begin
      int code;
      code = kinds[o];
      for (int size = 0; size < 2; size++) begin
        word = pick(WORDS);
        push(make_request(4'(code), logic'(size), word, chance(50), 64'h0, 64'h0), 0);
        push(make_request(4'(code), logic'(size), word, chance(50), 64'h0, 64'h0), 0);
        push(make_request(OP_LOAD, SIZE_64, word, 1'b0, 64'h0, 64'h0), 0);
        push(make_request(OP_LINE, SIZE_64, word, 1'b0, 64'h0, 64'h0), pick(3));
      end
    end
    wait_idle(500);

    // loads and line reads of every half and offset
    for (int i = 0; i < 256; i++) begin
      word = pick(WORDS);
      push(make_request(i[0] ? OP_LINE : OP_LOAD, logic'(i[1]), word, i[2], 64'h0, 64'h0), pick(2));
    end
    wait_idle(1000);
  endtask

  initial begin
    string test;
    longint start;

    // bench state
    cycle = 0;
    errors = 0;
    next_id = 0;
    driving = 1'b0;
    driven_since = 0;
    head_beat = 0;
    reset_acted = 1'b0;
    reset_request = 1'b1;
    previous_edge_reset = 1'b0;
    last_reset_edge = 0;
    empty_edge = 0;
    last_ready_low = 0;
    last_progress = 0;
    held_req_ready = 1'b0;
    held_rsp_valid = 1'b0;
    held_rsp_data = '0;
    held_rsp_last = 1'b0;
    held_rsp_error = 1'b0;
    held_rsp_op = '0;
    held_rsp_size = 1'b0;
    held_rsp_src = '0;
    held_rsp_ctx = '0;
    held_busy = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_pct = 100;
    pulse_period = 4;
    burst_state = 1'b0;
    burst_left = 0;
    burst_high_max = 8;
    burst_low_max = 8;
    gen_kind = GEN_RANDOM;
    gen_remaining = 0;
    spread_pct = 10;
    gap_pct = 20;
    gap_max = 3;
    drain_pct = 2;
    line_weight = 10;
    error_weight = 3;
    hot_word = 0;
    hot_pct = 0;
    hot_mix = 0;
    accepted_count = 0;
    response_count = 0;
    beat_count = 0;
    stall_edges = 0;
    latency_max = 0;
    latency_min = 1000;
    isolated_count = 0;
    learned = 0;
    window_active = 1'b0;
    window_cycles = 0;
    window_accepts = 0;
    window_responses = 0;
    window_ready = 0;
    stream_first_id = -1;
    stream_last_id = -2;
    stream_first_take = -1;
    stream_last_take = -1;
    max_cycles = 60000;
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = '0;
      shadow[i] = '0;
      known[i] = 2'b00;
      uncertain[i] = 2'b00;
    end

    // ports
    rst_core_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_op = '0;
    req_size = 1'b0;
    req_index = '0;
    req_data = '0;
    req_src = '0;
    req_ctx = '0;
    rsp_ready = 1'b0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'h0000_0100_0000_01b3);
    for (int i = 0; i < 8; i++)
      void'(next_random());
    $display("test %s, seed %0d", test, seed);

    do_reset(10);
    start = cycle;
    case (test)
      "workload": test_workload();
      "random":   test_random();
      "r2":       test_r2();
      "r3":       test_r3();
      "hot":      test_hot();
      "busy":     test_busy();
      "credits":  test_credits();
      "reset":    test_reset();
      "ops":      test_ops();
      default:    fatal($sformatf("unknown test %s", test));
    endcase
    wait_idle(1000);

    if (held_busy !== 1'b0)
      fail("busy high at the end of the run");
    $display("%0d requests, %0d responses, %0d beats in %0d cycles; %0d isolated (latency %0d to %0d); %0d halves learned after reset",
             accepted_count, response_count, beat_count, cycle - start, isolated_count, latency_min, latency_max,
             learned);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
