// Self-checking testbench of tns_part, acting as the spine node beside it
`timescale 1ns/1ps

module tns_part_tb;

  // Sizes of the credit loops
  localparam int REQUEST_DEPTH = 6;
  localparam int RESULT_DEPTH = 2;
  localparam int SLOTS = 256;
  localparam int BIST_LIMIT = 20000;

  // Clock and reset
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Request port
  logic        req_valid = 1'b0;
  logic        req_kind = 1'b0;
  logic [7:0]  req_slot = '0;
  logic [31:0] req_key = '0;
  logic [31:0] req_id = '0;
  logic [3:0]  req_n = '0;
  logic        req_descending = 1'b0;
  wire         req_credit;

  // Result port
  wire         res_valid;
  wire [7:0]   res_slot;
  wire [2:0]   res_rank;
  wire [31:0]  res_key;
  wire [31:0]  res_id;
  wire         res_last;
  wire         res_flush_done;
  logic        res_credit = 1'b0;

  // BIST and scan
  logic        bist_start = 1'b0;
  wire         bist_done;
  wire [11:0]  bist_fail;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  tns_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_slot       (req_slot),
    .req_key        (req_key),
    .req_id         (req_id),
    .req_n          (req_n),
    .req_descending (req_descending),
    .req_credit     (req_credit),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_rank       (res_rank),
    .res_key        (res_key),
    .res_id         (res_id),
    .res_last       (res_last),
    .res_flush_done (res_flush_done),
    .res_credit     (res_credit),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Random numbers
  // A private xorshift generator keeps the stimulus the same for every
  // simulator seed, so a failing run repeats from its +seed alone.

  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic int unsigned random_between(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  // Reference model

  typedef struct packed {
    logic [31:0] key;
    logic [31:0] id;
  } record_t;

  class flush_expectation;
    record_t lists [SLOTS][$];
    bit      reported [SLOTS];
    int      groups_left;
    int      sent_tick;
    int      first_record_tick;
    bit      loose [SLOTS];
  endclass

  record_t          query_lists [SLOTS][$];
  int               query_rows [SLOTS];
  int               query_n = 8;
  bit               query_descending = 1'b0;
  flush_expectation expected_flushes [$];

  function automatic bit better(record_t a, record_t b, bit descending);
    if (a.key != b.key) return descending ? (a.key > b.key) : (a.key < b.key);
    return a.id < b.id;
  endfunction

  function automatic int clamp_n(logic [3:0] field);
    if (field == 0) return 1;
    if (field > 8) return 8;
    return int'(field);
  endfunction

  function automatic void model_clear();
    for (int slot = 0; slot < SLOTS; slot++) begin
      query_lists[slot].delete();
      query_rows[slot] = 0;
    end
    query_n = 8;
    query_descending = 1'b0;
    expected_flushes.delete();
  endfunction

  // The list of a slot is kept sorted and cut to N, since N is fixed within a query
  function automatic void model_row(int slot, record_t row);
    int position;
    position = query_lists[slot].size();
    while (position > 0 && better(row, query_lists[slot][position - 1], query_descending)) position--;
    if (position < query_n) begin
      query_lists[slot].insert(position, row);
      if (query_lists[slot].size() > query_n) void'(query_lists[slot].pop_back());
    end
    query_rows[slot]++;
  endfunction

  function automatic void model_flush(logic [3:0] n_field, bit descending, int tick_now);
    flush_expectation expectation;
    expectation = new;
    expectation.groups_left = 0;
    expectation.sent_tick = tick_now;
    expectation.first_record_tick = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      expectation.reported[slot] = 1'b0;
      expectation.loose[slot] = 1'b0;
      if (query_rows[slot] != 0) begin
        expectation.lists[slot] = query_lists[slot];
        expectation.groups_left++;
      end
      query_lists[slot].delete();
      query_rows[slot] = 0;
    end
    expected_flushes.push_back(expectation);
    query_n = clamp_n(n_field);
    query_descending = descending;
  endfunction

  // Bench state

  typedef enum {ITEM_ROW, ITEM_FLUSH, ITEM_GAP} item_kind_t;

  typedef struct {
    item_kind_t  kind;
    logic [7:0]  slot;
    logic [31:0] key;
    logic [31:0] id;
    logic [3:0]  n_field;
    bit          descending;
  } request_t;

  typedef enum {RETURN_AT_ONCE, RETURN_WITHHELD, RETURN_RANDOM, RETURN_BURSTS} return_policy_t;
  typedef enum {BIST_IDLE, BIST_RUNNING, BIST_FINISHED} bist_state_t;

  string          test_name = "workload";
  int             tick_count = 0;
  int             tick_limit = 200000;
  bit             failed = 1'b0;

  request_t       request_queue [$];
  int             request_credits = REQUEST_DEPTH;
  int             result_credits = RESULT_DEPTH;
  int             credits_owed = 0;
  return_policy_t return_policy = RETURN_AT_ONCE;
  int             burst_timer = 0;
  bit             burst_returning = 1'b0;
  int             rows_sent = 0;
  int unsigned    next_id = 0;

  bit             checks_armed = 1'b0;
  bit             hold_reset = 1'b0;
  bit             random_inputs = 1'b0;
  int             reset_start_tick = 0;
  int             reset_end_tick = -10;

  int             active_slot = -1;
  int             active_rank = 0;

  bit             bist_pulse = 1'b0;
  bist_state_t    bist_state = BIST_IDLE;
  int             bist_start_tick = 0;
  int             bist_done_tick = 0;
  int             bist_credit_tick = -1;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, tick_count);
    failed = 1'b1;
    $finish;
  endfunction

  // Output checks, one call per cycle at the falling edge

  function automatic string seen_entry();
    return $sformatf("slot %0d rank %0d key %0d id %0d last %0d flush_done %0d",
                     res_slot, res_rank, res_key, res_id, res_last, res_flush_done);
  endfunction

  function automatic void check_flush_done();
    flush_expectation expectation;
    if (res_slot != 0 || res_rank != 0 || res_key != 0 || res_id != 0 || res_last != 0)
      fail($sformatf("flush-done entry with nonzero fields: %s", seen_entry()));
    if (expected_flushes.size() == 0) begin
      fail("flush-done entry with no flush outstanding");
      return;
    end
    if (active_slot >= 0)
      fail($sformatf("flush-done entry inside the records of slot %0d after rank %0d", active_slot, active_rank - 1));
    expectation = expected_flushes[0];
    if (expectation.groups_left != 0) begin
      for (int slot = 0; slot < SLOTS; slot++)
        if (expectation.lists[slot].size() != 0 && !expectation.reported[slot])
          if (!failed) fail($sformatf("flush-done entry with %0d groups unreported, slot %0d among them", expectation.groups_left, slot));
    end
    void'(expected_flushes.pop_front());
  endfunction

  function automatic void check_record();
    flush_expectation expectation;
    record_t expected;
    int size;
    if (expected_flushes.size() == 0) begin
      fail($sformatf("record with no flush outstanding: %s", seen_entry()));
      return;
    end
    expectation = expected_flushes[0];
    if (expectation.first_record_tick < 0) expectation.first_record_tick = tick_count;
    if (active_slot < 0 && expectation.loose[res_slot]) return;

    // First record of a group
    if (active_slot < 0) begin
      if (expectation.lists[res_slot].size() == 0) begin
        fail($sformatf("record of a slot that has no group in this query: %s", seen_entry()));
        return;
      end
      if (expectation.reported[res_slot]) begin
        fail($sformatf("second report of a group in one flush: %s", seen_entry()));
        return;
      end
      expectation.reported[res_slot] = 1'b1;
      expectation.groups_left--;
      active_slot = res_slot;
      active_rank = 0;
    end else if (res_slot != active_slot) begin
      fail($sformatf("record of another slot inside slot %0d's records (expected rank %0d): %s",
                     active_slot, active_rank, seen_entry()));
      return;
    end

    // Record against the model
    size = expectation.lists[active_slot].size();
    if (active_rank >= size) begin
      fail($sformatf("slot %0d has only %0d records, seen %s", active_slot, size, seen_entry()));
      return;
    end
    expected = expectation.lists[active_slot][active_rank];
    if (res_rank != active_rank || res_key != expected.key || res_id != expected.id || res_last != (active_rank == size - 1))
      fail($sformatf("expected slot %0d rank %0d key %0d id %0d last %0d, seen %s",
                     active_slot, active_rank, expected.key, expected.id, active_rank == size - 1, seen_entry()));
    active_rank++;
    if (res_last) active_slot = -1;
  endfunction

  function automatic void observe();
    bit in_reset_window;
    if (!checks_armed) return;

    // Reset: every output idle once the registered reset has acted
    in_reset_window = !rst_n || tick_count <= reset_end_tick + 1;
    if (in_reset_window) begin
      if (tick_count >= reset_start_tick + 2) begin
        if (req_credit) fail("req_credit during reset");
        if (res_valid) fail("res_valid during reset");
        if (bist_done) fail("bist_done during reset");
        if (bist_fail != 0) fail("bist_fail during reset");
      end
      return;
    end

    // Request credits
    if (req_credit) begin
      request_credits++;
      if (request_credits > REQUEST_DEPTH) fail($sformatf("request credit beyond %0d", REQUEST_DEPTH));
      if (bist_state == BIST_RUNNING && bist_credit_tick < 0) bist_credit_tick = tick_count;
    end

    // Result entries
    if (res_valid) begin
      if (result_credits == 0) fail($sformatf("res_valid without a result credit: %s", seen_entry()));
      result_credits--;
      credits_owed++;
      if (res_flush_done) check_flush_done();
      else check_record();
    end

    // BIST status
    // scan_out is left unchecked because the stitched netlist drives it from the chains.
    if (bist_fail != 0) fail($sformatf("bist_fail = %03h", bist_fail));
    case (bist_state)
      BIST_IDLE: begin
        if (bist_done) fail("bist_done without a BIST start");
      end
      BIST_RUNNING: begin
        if (tick_count >= bist_start_tick + 3 && bist_done) begin
          if (tick_count < bist_start_tick + 1000)
            fail($sformatf("bist_done %0d cycles after the start, before March C- can have run", tick_count - bist_start_tick));
          bist_state = BIST_FINISHED;
          bist_done_tick = tick_count;
        end else if (tick_count > bist_start_tick + BIST_LIMIT) begin
          fail($sformatf("no bist_done within %0d cycles", BIST_LIMIT));
        end
      end
      BIST_FINISHED: begin
        if (!bist_done && tick_count >= bist_start_tick + 3) fail("bist_done fell without a reset or a new start");
      end
    endcase
  endfunction

  // Input drive, one call per cycle at the falling edge

  function automatic void drive_idle_request();
    req_valid = 1'b0;
    req_kind = random_word() & 1;
    req_slot = random_word();
    req_key = random_word();
    req_id = random_word();
    req_n = random_word();
    req_descending = random_word() & 1;
  endfunction

  function automatic void drive_random_everything();
    logic [31:0] bits;
    bits = random_word();
    drive_idle_request();
    req_valid = bits[0];
    res_credit = bits[1];
    bist_start = bits[2] & bits[3];
  endfunction

  function automatic void begin_reset();
    reset_start_tick = tick_count;
    rst_n = 1'b0;
    request_queue.delete();
    model_clear();
    active_slot = -1;
    credits_owed = 0;
    bist_state = BIST_IDLE;
    bist_credit_tick = -1;
    checks_armed = 1'b1;
  endfunction

  function automatic void end_reset();
    reset_end_tick = tick_count;
    rst_n = 1'b1;
    request_credits = REQUEST_DEPTH;
    result_credits = RESULT_DEPTH;
  endfunction

  function automatic void send(request_t request);
    req_valid = 1'b1;
    req_kind = request.kind == ITEM_FLUSH;
    if (request.kind == ITEM_ROW) begin
      req_slot = request.slot;
      req_key = request.key;
      req_id = request.id;
      model_row(request.slot, '{key: request.key, id: request.id});
      rows_sent++;
    end else begin
      req_n = request.n_field;
      req_descending = request.descending;
      model_flush(request.n_field, request.descending, tick_count);
    end
    request_credits--;
  endfunction

  function automatic void drive_result_credit();
    bit give;
    case (return_policy)
      RETURN_AT_ONCE:  give = 1'b1;
      RETURN_WITHHELD: give = 1'b0;
      RETURN_RANDOM:   give = random_below(4) == 0;
      RETURN_BURSTS: begin
        if (burst_timer == 0) begin
          burst_returning = !burst_returning;
          burst_timer = burst_returning ? random_between(5, 40) : random_between(100, 400);
        end
        burst_timer--;
        give = burst_returning;
      end
      default: give = 1'b1;
    endcase
    res_credit = give && credits_owed > 0;
    if (res_credit) begin
      credits_owed--;
      result_credits++;
    end
  endfunction

  function automatic void drive();
    bist_start = bist_pulse;
    bist_pulse = 1'b0;

    if (random_inputs) begin
      drive_random_everything();
      return;
    end

    // Reset
    if (hold_reset) begin
      if (rst_n || !checks_armed) begin_reset();
      drive_idle_request();
      res_credit = 1'b0;
      bist_start = 1'b0;
      return;
    end
    if (!rst_n) begin
      end_reset();
      drive_idle_request();
      res_credit = 1'b0;
      return;
    end

    // Requests, never without a credit
    drive_idle_request();
    if (request_queue.size() != 0) begin
      if (request_queue[0].kind == ITEM_GAP) begin
        void'(request_queue.pop_front());
      end else if (request_credits > 0) begin
        send(request_queue.pop_front());
      end
    end

    drive_result_credit();
  endfunction

  // One cycle: outputs checked and inputs driven at the falling edge, then the
  // test program runs until it waits for the next cycle
  event cycle_done;

  always @(negedge clk) begin
    tick_count++;
    if (tick_count > tick_limit) fail($sformatf("watchdog: run still going after %0d cycles", tick_limit));
    if (!failed) observe();
    if (!failed) drive();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Stimulus helpers

  function automatic void queue_row(int slot, logic [31:0] key);
    request_t request;
    request.kind = ITEM_ROW;
    request.slot = slot;
    request.key = key;
    request.id = next_id;
    request.n_field = 0;
    request.descending = 1'b0;
    next_id++;
    request_queue.push_back(request);
  endfunction

  function automatic void queue_row_with_id(int slot, logic [31:0] key, logic [31:0] id);
    request_t request;
    request.kind = ITEM_ROW;
    request.slot = slot;
    request.key = key;
    request.id = id;
    request.n_field = 0;
    request.descending = 1'b0;
    request_queue.push_back(request);
  endfunction

  function automatic void queue_flush(logic [3:0] n_field, bit descending);
    request_t request;
    request.kind = ITEM_FLUSH;
    request.slot = 0;
    request.key = 0;
    request.id = 0;
    request.n_field = n_field;
    request.descending = descending;
    request_queue.push_back(request);
  endfunction

  function automatic void queue_gap(int count);
    request_t request;
    request.kind = ITEM_GAP;
    request.slot = 0;
    request.key = 0;
    request.id = 0;
    request.n_field = 0;
    request.descending = 1'b0;
    repeat (count) request_queue.push_back(request);
  endfunction

  function automatic logic [3:0] random_n();
    return random_between(1, 8);
  endfunction

  task automatic apply_reset(int low_cycles);
    hold_reset = 1'b1;
    ticks(low_cycles);
    hold_reset = 1'b0;
    tick();
  endtask

  task automatic drain(int limit = 20000);
    int start;
    start = tick_count;
    while (request_queue.size() != 0) begin
      if (tick_count - start > limit) fail($sformatf("requests not taken: %0d waiting, %0d credits", request_queue.size(), request_credits));
      tick();
    end
  endtask

  // Every request sent, every flush reported, every credit home
  task automatic settle(int limit = 40000);
    int start;
    drain(limit);
    start = tick_count;
    while (expected_flushes.size() != 0 || request_credits != REQUEST_DEPTH || credits_owed != 0) begin
      if (tick_count - start > limit)
        fail($sformatf("no progress: %0d flushes outstanding, %0d request credits held, %0d result credits owed",
                       expected_flushes.size(), request_credits, credits_owed));
      if (return_policy == RETURN_WITHHELD && expected_flushes.size() == 0) return_policy = RETURN_AT_ONCE;
      tick();
    end
  endtask

  task automatic flush_and_settle(logic [3:0] n_field, bit descending);
    queue_flush(n_field, descending);
    settle();
  endtask

  task automatic pass();
    return_policy = RETURN_AT_ONCE;
    settle();
    ticks(40);
    if (expected_flushes.size() != 0) fail("flush outstanding at the end");
    $display("FIGURE cycles %0d", tick_count);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  function automatic int rate_per_kcycle(int rows, int cycles);
    return (rows * 1000 + cycles / 2) / cycles;
  endfunction

  // Rows at full rate to random slots of a set
  task automatic full_rate_window(int slots[$], int cycles);
    repeat (cycles) begin
      while (request_queue.size() < 4) queue_row(slots[random_below(slots.size())], random_word());
      tick();
    end
    request_queue.delete();
  endtask

  // Rows at full rate in the given slot order. The rate is taken over the
  // window rows alone, from the cycle its first row is sent to the cycle the
  // row after its last is sent.
  task automatic measure_rate(int order[$], int warm_rows, int window_rows, output int rate);
    int position;
    int first_row;
    int start_tick;
    int end_tick;
    position = 0;
    first_row = rows_sent;
    start_tick = -1;
    end_tick = -1;
    while (end_tick < 0) begin
      while (request_queue.size() < 4 && position < order.size()) begin
        queue_row(order[position], random_word());
        position++;
      end
      if (request_queue.size() == 0) fail("rate window ran out of rows");
      tick();
      if (start_tick < 0 && rows_sent - first_row > warm_rows) start_tick = tick_count;
      if (rows_sent - first_row > warm_rows + window_rows) end_tick = tick_count;
    end
    request_queue.delete();
    rate = rate_per_kcycle(window_rows, end_tick - start_tick);
  endtask

  // Every slot of a set takes one row in each round, in a fresh random order.
  // A random lead of 0 to 7 rows a slot spreads the buffer fills evenly over
  // the rounds, and a window of whole eight-round blocks leaves every fill
  // count where it started, so the rate is not skewed by partly filled buffers.
  function automatic void shuffle(ref int items[$]);
    int swap_with;
    int held;
    for (int i = items.size() - 1; i > 0; i--) begin
      swap_with = random_below(i + 1);
      held = items[i];
      items[i] = items[swap_with];
      items[swap_with] = held;
    end
  endfunction

  function automatic void even_rounds(int slots[$], int rounds, ref int order[$]);
    int round_order [$];
    for (int round = 0; round < rounds; round++) begin
      round_order = slots;
      shuffle(round_order);
      foreach (round_order[i]) order.push_back(round_order[i]);
    end
  endfunction

  function automatic void pick_slots(int count, ref int slots[$]);
    bit taken [SLOTS];
    int slot;
    slots.delete();
    for (int i = 0; i < SLOTS; i++) taken[i] = 1'b0;
    while (slots.size() < count) begin
      slot = random_below(SLOTS);
      if (!taken[slot]) begin
        taken[slot] = 1'b1;
        slots.push_back(slot);
      end
    end
  endfunction

  // Guards the model itself on the fixed cases
  function automatic void expect_keys(int slot, logic [31:0] keys[$], string label);
    if (query_lists[slot].size() != keys.size())
      fail($sformatf("model of case %s holds %0d records, expected %0d", label, query_lists[slot].size(), keys.size()));
    for (int i = 0; i < keys.size() && i < query_lists[slot].size(); i++)
      if (query_lists[slot][i].key != keys[i])
        fail($sformatf("model of case %s gives key %0d at rank %0d, expected %0d", label, query_lists[slot][i].key, i, keys[i]));
  endfunction

  // Runs

  // Random slots at full rate, the activity for power
  task automatic test_workload();
    int all_slots [$];
    int order [$];
    int lead [$];
    int warm_rows;
    int rate;
    for (int slot = 0; slot < SLOTS; slot++) all_slots.push_back(slot);
    apply_reset(10);

    // Random lead, eight warm-up rounds, then sixteen measured rounds
    for (int slot = 0; slot < SLOTS; slot++)
      repeat (random_below(8)) lead.push_back(slot);
    even_rounds(lead, 1, order);
    warm_rows = order.size() + 8 * SLOTS;
    even_rounds(all_slots, 8 + 16 + 2, order);
    measure_rate(order, warm_rows, 16 * SLOTS, rate);
    $display("FIGURE rows_per_kcycle %0d", rate);
    if (rate < 888) fail($sformatf("%0d rows per thousand cycles over random slots, below 888", rate));

    flush_and_settle(random_n(), random_word() & 1);
    full_rate_window(all_slots, 800);
    flush_and_settle(8, 1'b0);
    pass();
  endtask

  // One slot at full rate, then a few slots filling back to back
  task automatic test_hot_group();
    int hot [$];
    int four [$];
    int order [$];
    int rate;
    apply_reset(10);

    pick_slots(1, hot);
    repeat (4400) order.push_back(hot[0]);
    measure_rate(order, 200, 4000, rate);
    $display("FIGURE hot_rows_per_kcycle %0d", rate);
    if (rate < 888) fail($sformatf("hot group took %0d rows per thousand cycles, below 888", rate));
    flush_and_settle(random_n(), random_word() & 1);

    // Four groups whose buffers complete in consecutive cycles
    pick_slots(4, four);
    for (int pass_number = 0; pass_number < 24; pass_number++)
      foreach (four[i]) queue_row(four[i], random_word());
    flush_and_settle(8, 1'b1);

    // Groups in order, so every row of the last pass completes a buffer
    for (int pass_number = 0; pass_number < 9; pass_number++)
      for (int slot = 0; slot < 64; slot++) queue_row(slot * 4 + 1, random_word());
    flush_and_settle(8, 1'b0);
    count_write_cases();
    pass();
  endtask

  // A full buffer whose merge issue waits on another group's write-back
  task automatic test_delayed_merge();
    int pair [$];
    int hot;
    int other;
    bit descending;
    logic [31:0] key;
    apply_reset(10);

    for (int offset = 0; offset <= 14; offset++) begin
      pick_slots(2, pair);
      hot = pair[0];
      other = pair[1];
      descending = offset[0];
      flush_and_settle(8, descending);

      // The hot group's first seven rows carry its best keys
      for (int k = 1; k <= 7; k++) queue_row(hot, descending ? 1000 - k : k);
      queue_gap(12);
      for (int k = 0; k < 8; k++) queue_row(other, random_word());
      queue_gap(offset);
      for (int k = 8; k <= 30; k++) queue_row(hot, descending ? 1000 - k : k);
      for (int k = 0; k < 8; k++) queue_row(other, random_word());
      queue_gap(random_below(4));
      queue_flush(random_n(), random_word() & 1);
      settle();
    end

    // Four or five merges back to back, then one more buffer filling 0 to 16
    // cycles later, every slot with a retained list already
    for (int variant = 0; variant < 34; variant++) begin
      int group_slots [$];
      int burst;
      int gap;
      int spacing;
      burst = 4 + variant % 2;
      gap = variant / 2;
      spacing = variant % 5 == 4;
      pick_slots(burst + 1, group_slots);
      for (int k = 0; k < 8; k++)
        foreach (group_slots[i]) queue_row(group_slots[i], random_word());
      queue_gap(20);
      for (int k = 0; k < 7; k++)
        foreach (group_slots[i]) queue_row(group_slots[i], random_word());
      queue_gap(20);
      for (int i = 0; i < burst; i++) begin
        queue_row(group_slots[i], random_word());
        queue_gap(spacing);
      end
      queue_gap(gap);
      queue_row(group_slots[burst], random_word());
      queue_gap(30);
      if (variant % 4 == 3) queue_flush(random_n(), random_word() & 1);
    end
    settle();

    // Merge storms: many buffers one row short, then their last rows with
    // uneven gaps and a hot group in between, so merges queue up and issue at
    // every spacing the pipeline allows
    for (int round = 0; round < 24; round++) begin
      int storm [$];
      int spread [$];
      pick_slots(random_between(6, 16), storm);
      hot = storm[0];
      even_rounds(storm, 7, spread);
      foreach (spread[i]) queue_row(spread[i], random_word());
      queue_gap(random_below(20));
      for (int i = storm.size() - 1; i > 0; i--) begin
        queue_row(storm[i], random_word());
        if (random_below(3) != 0) queue_row(hot, random_word());
        queue_gap(random_below(5));
      end
      if (round % 3 == 2) queue_flush(random_n(), random_word() & 1);
    end
    settle();

    // Bursts over a few slots with random settings
    for (int round = 0; round < 12; round++) begin
      int slots [$];
      pick_slots(random_between(2, 4), slots);
      for (int k = 0; k < 120; k++) begin
        if (random_below(8) == 0) queue_gap(random_between(1, 9));
        key = random_below(4) == 0 ? random_below(16) : random_word();
        queue_row(slots[random_below(slots.size())], key);
      end
      queue_flush(random_n(), random_word() & 1);
    end
    pass();
  endtask

  // First record of a lone group after a flush on an idle partition
  task automatic test_latency();
    int slot_of [6] = '{-1, 0, 255, -1, 128, -1};
    int rows_of [6] = '{3, 8, 13, 1, 20, 16};
    int worst;
    int delay;
    int slot;
    flush_expectation expectation;
    apply_reset(10);
    worst = 0;

    foreach (slot_of[variant]) begin
      slot = slot_of[variant] < 0 ? random_below(SLOTS) : slot_of[variant];
      for (int k = 0; k < rows_of[variant]; k++) queue_row(slot, random_word());
      drain();
      ticks(40);
      queue_flush(8, variant[0]);
      drain();
      expectation = expected_flushes[expected_flushes.size() - 1];
      settle();
      delay = expectation.first_record_tick - expectation.sent_tick;
      $display("latency: slot %0d with %0d rows, first record %0d cycles after the flush request", slot, rows_of[variant], delay);
      if (delay > worst) worst = delay;
      if (delay != 11) begin
        $display("FIGURE merge_latency_cycles %0d", worst - 3);
        fail($sformatf("first record %0d cycles after the flush request, expected 11 (slot %0d, %0d rows)", delay, slot, rows_of[variant]));
      end
    end
    $display("FIGURE merge_latency_cycles %0d", worst - 3);

    // Flush with no group at all
    ticks(20);
    flush_and_settle(random_n(), 1'b0);
    pass();
  endtask

  // Fixed merges of a new buffer against a retained list
  task automatic layer_case(string label, int n, bit descending, logic [31:0] retained[$], logic [31:0] fresh[$],
                            logic [31:0] expected[$]);
    int slot;
    slot = random_below(SLOTS);
    flush_and_settle(n, descending);
    foreach (retained[i]) queue_row(slot, retained[i]);
    queue_gap(20);
    foreach (fresh[i]) queue_row(slot, fresh[i]);
    drain();
    expect_keys(slot, expected, label);
    flush_and_settle(8, 1'b0);
  endtask

  task automatic test_layer_case();
    logic [31:0] evens [$];
    logic [31:0] odds [$];
    logic [31:0] low [$];
    logic [31:0] high [$];
    logic [31:0] scrambled [$];
    int slots [$];
    apply_reset(10);
    for (int k = 1; k <= 8; k++) begin
      odds.push_back(2 * k - 1);
      evens.push_back(2 * k);
      low.push_back(k);
      high.push_back(k + 8);
    end
    scrambled = '{11, 3, 15, 1, 9, 13, 5, 7};

    layer_case("odd against even, N 3", 3, 1'b0, evens, odds, '{1, 2, 3});
    layer_case("even against odd, N 3", 3, 1'b0, odds, evens, '{1, 2, 3});
    layer_case("odd against even, N 8", 8, 1'b0, evens, odds, '{1, 2, 3, 4, 5, 6, 7, 8});
    layer_case("descending, N 3", 3, 1'b1, evens, odds, '{16, 15, 14});
    layer_case("descending, N 8", 8, 1'b1, odds, evens, '{16, 15, 14, 13, 12, 11, 10, 9});
    layer_case("new all better", 8, 1'b0, high, low, '{1, 2, 3, 4, 5, 6, 7, 8});
    layer_case("retained all better", 8, 1'b0, low, high, '{1, 2, 3, 4, 5, 6, 7, 8});
    layer_case("scrambled, N 5", 5, 1'b0, evens, scrambled, '{1, 2, 3, 4, 5});
    layer_case("scrambled descending, N 2", 2, 1'b1, scrambled, evens, '{16, 15});
    layer_case("N 1", 1, 1'b0, high, scrambled, '{1});
    layer_case("unsigned keys", 4, 1'b0, '{32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 0, 32'h0000_0001, 32'hFFFF_FFFE, 32'h8000_0001, 32'h7FFF_FFFE},
               '{32'hC000_0000, 32'h4000_0000, 32'hFFFF_FFFF, 32'h0000_0002, 32'h8000_0000, 32'h3FFF_FFFF, 32'h0, 32'h9000_0000},
               '{0, 0, 1, 2});
    layer_case("unsigned keys descending", 3, 1'b1, '{32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 0, 32'h0000_0001, 32'hFFFF_FFFE, 32'h8000_0001, 32'h7FFF_FFFE},
               '{32'hC000_0000, 32'h4000_0000, 32'hFFFF_FFFF, 32'h0000_0002, 32'h8000_0000, 32'h3FFF_FFFF, 32'h0, 32'h9000_0000},
               '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFE});

    // Equal keys, so only the row IDs order the records
    begin
      int slot;
      slot = random_below(SLOTS);
      flush_and_settle(6, 1'b0);
      for (int k = 15; k >= 0; k--) queue_row_with_id(slot, 77, (k * 7) % 16 + 100);
      queue_gap(3);
      queue_row_with_id(slot, 77, 99);
      flush_and_settle(8, 1'b1);
      for (int k = 0; k < 16; k++) queue_row_with_id(slot, 5, 1000 - k);
      queue_row_with_id(slot, 5, 1000);
      queue_row_with_id(slot, 5, 990);
      flush_and_settle(8, 1'b0);
    end

    // Random lists of one to three buffers and a partial one
    for (int round = 0; round < 40; round++) begin
      bit small_keys;
      pick_slots(random_between(1, 3), slots);
      small_keys = random_below(2);
      flush_and_settle(random_between(1, 8), random_word() & 1);
      for (int k = random_between(1, 30); k > 0; k--) begin
        queue_row(slots[random_below(slots.size())], small_keys ? random_below(12) : random_word());
        if (random_below(6) == 0) queue_gap(random_between(1, 12));
      end
      queue_gap(random_below(15));
    end

    // Records that agree above a bit position and are random below it, so that the
    // comparators decide at every slice of the record. The first buffer of a group
    // may take that bit clear and the later rows set, or the other way round, which
    // puts every new record on one side of every retained one.
    for (int round = 0; round < 256; round++) begin
      int slots [$];
      int position;
      int order;
      int rows;
      logic [63:0] prefix;
      logic [63:0] low_mask;
      logic [63:0] record;
      position = round % 64;
      low_mask = (64'd1 << position) - 64'd1;
      pick_slots(4, slots);
      flush_and_settle(8, random_word() & 1);
      foreach (slots[i]) begin
        prefix = {random_word(), random_word()};
        order = random_below(3);
        rows = random_between(17, 24);
        for (int k = 0; k < rows; k++) begin
          record = prefix & ~low_mask | {random_word(), random_word()} & low_mask;
          if (order != 0) record[position] = (order == 1) == (k >= 8);
          queue_row_with_id(slots[i], record[63:32], record[31:0]);
        end
      end
    end

    // New records made from the best few retained records of their group, with the
    // bits below about the same position redrawn. They fall between the retained
    // records, so an error in the order of the new list changes which records are kept.
    // The sweep takes about 125,000 cycles, so the watchdog is moved on for it.
    tick_limit = tick_count + 250000;
    for (int round = 0; round < 768; round++) begin
      int slots [$];
      int position;
      int redrawn;
      int window;
      logic [63:0] prefix;
      logic [63:0] low_mask;
      logic [63:0] record;
      record_t base;
      position = round % 64;
      low_mask = (64'd1 << position) - 64'd1;
      pick_slots(4, slots);
      flush_and_settle(8, random_word() & 1);
      foreach (slots[i]) begin
        prefix = {random_word(), random_word()};
        for (int k = 0; k < 8; k++) begin
          record = prefix & ~low_mask | {random_word(), random_word()} & low_mask;
          queue_row_with_id(slots[i], record[63:32], record[31:0]);
        end
      end
      drain();
      for (int buffer = 0; buffer < 2; buffer++) begin
        foreach (slots[i]) begin
          window = random_between(1, 4);
          for (int k = buffer == 0 ? 8 : random_between(1, 8); k > 0; k--) begin
            base = query_lists[slots[i]][random_below(window)];
            redrawn = position - random_below(position < 3 ? position + 1 : 3);
            low_mask = (64'd1 << redrawn) - 64'd1;
            record = {base.key, base.id} & ~low_mask | {random_word(), random_word()} & low_mask;
            queue_row_with_id(slots[i], record[63:32], record[31:0]);
          end
        end
        drain();
      end
    end
    flush_and_settle(8, 1'b0);
    pass();
  endtask

  // Flush close behind the eighth row of a group
  task automatic test_flush_in_flight();
    int slots [$];
    int slot;
    int rows_before;
    apply_reset(10);

    for (int variant = 0; variant < 3; variant++) begin
      rows_before = variant == 0 ? 8 : (variant == 1 ? 16 : 9);
      for (int delay = 0; delay <= 12; delay++) begin
        pick_slots(3, slots);
        slot = slots[0];
        for (int k = 0; k < rows_before; k++) queue_row(slot, random_word());
        queue_gap(delay);
        queue_flush(random_n(), random_word() & 1);

        // The next query, sent straight behind the flush
        for (int k = 0; k < 8; k++) queue_row(slot, random_word());
        for (int k = 0; k < 3; k++) queue_row(slots[1], random_word());
        queue_gap(random_below(3));
        queue_flush(random_n(), random_word() & 1);
        settle();
      end
    end

    // Several groups completing just before the flush
    for (int delay = 0; delay <= 12; delay++) begin
      pick_slots(3, slots);
      for (int k = 0; k < 8; k++)
        foreach (slots[i]) queue_row(slots[i], random_word());
      queue_gap(delay);
      queue_flush(random_n(), random_word() & 1);
      queue_row(slots[2], random_word());
      queue_flush(random_n(), random_word() & 1);
    end
    pass();
  endtask

  // Many groups reported while result credits are withheld for long stretches
  task automatic test_many_groups_stall();
    int slots [$];
    apply_reset(10);

    for (int round = 0; round < 3; round++) begin
      pick_slots(40, slots);
      return_policy = RETURN_AT_ONCE;
      for (int k = 0; k < 500; k++) queue_row(slots[random_below(slots.size())], random_word());
      for (int k = 0; k < 20; k++) queue_row(slots[round], random_word());
      queue_flush(round == 2 ? random_n() : 8, round == 1);

      // Rows of the next query wait behind the flush
      for (int k = 0; k < 60; k++) queue_row(slots[random_below(slots.size())], random_word());
      while (request_queue.size() > 60) tick();
      return_policy = RETURN_WITHHELD;
      ticks(300);
      return_policy = RETURN_BURSTS;
      burst_timer = 0;
      burst_returning = 1'b1;
      settle(100000);
    end

    return_policy = RETURN_RANDOM;
    pick_slots(40, slots);
    for (int k = 0; k < 300; k++) queue_row(slots[random_below(slots.size())], random_word());
    queue_flush(8, 1'b0);
    settle();
    pass();
  endtask

  // A new N and direction at every flush while merges are in flight
  task automatic test_settings();
    int slots [$];
    logic [3:0] n_fields [$];
    bit wide_n;
    bit descending;
    int rows;
    logic [31:0] key;
    logic [31:0] id;
    apply_reset(10);

    // Every N with both directions, large and small in turn
    n_fields = '{8, 1, 8, 2, 7, 3, 6, 4, 5, 1, 1, 8, 8, 5, 2, 7, 3, 6, 4};
    wide_n = $test$plusargs("wide_n");
    if (wide_n) n_fields = '{8, 0, 9, 1, 15, 0, 10, 11, 12, 13, 14, 3, 0, 15};

    foreach (n_fields[i]) begin
      pick_slots(random_between(1, 5), slots);
      rows = random_between(5, 40);
      for (int k = 0; k < rows; k++) begin
        key = random_below(6);
        id = random_below(3) == 0 ? random_below(12) : random_word();
        queue_row_with_id(slots[random_below(slots.size())], key, id);

        // An exact duplicate of the row before
        if (random_below(5) == 0) queue_row_with_id(slots[random_below(slots.size())], key, id);
      end
      descending = i % 4 == 1 || i % 4 == 2;
      queue_flush(n_fields[i], descending);
    end
    settle();

    // Random settings, flushes close together, empty queries among them
    for (int round = 0; round < 30; round++) begin
      pick_slots(random_between(1, 6), slots);
      rows = random_below(4) == 0 ? 0 : random_between(1, 30);
      for (int k = 0; k < rows; k++) queue_row_with_id(slots[random_below(slots.size())], random_below(4), random_below(8));
      queue_gap(random_below(4));
      queue_flush(wide_n ? random_below(16) : random_n(), random_word() & 1);
    end
    pass();
  endtask

  // BIST overwrites the macros, so every group of the model goes
  function automatic void model_discard_groups();
    for (int slot = 0; slot < SLOTS; slot++) begin
      query_lists[slot].delete();
      query_rows[slot] = 0;
    end
  endfunction

  // Every slot through a lone merge, a partial buffer, and two merges with a
  // partial buffer, each query followed by an empty one
  task automatic test_slot_sweep();
    int all_slots [$];
    int order [$];
    apply_reset(10);
    for (int slot = 0; slot < SLOTS; slot++) all_slots.push_back(slot);

    // A lone merge, then a query with no rows
    even_rounds(all_slots, 1, order);
    foreach (order[i]) begin
      for (int k = 0; k < 8; k++) queue_row(order[i], random_word());
      queue_flush(random_n(), random_word() & 1);
      queue_flush(random_n(), random_word() & 1);
      if (request_queue.size() > 200) drain();
    end
    settle();

    // Partial buffers only
    order.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      repeat (random_between(1, 7)) order.push_back(slot);
    shuffle(order);
    foreach (order[i]) queue_row(order[i], random_word());
    queue_flush(random_n(), random_word() & 1);
    queue_flush(random_n(), random_word() & 1);
    settle();

    // Two merges and a partial buffer in every slot
    order.delete();
    even_rounds(all_slots, 16, order);
    for (int slot = 0; slot < SLOTS; slot++)
      repeat (random_between(1, 7)) order.push_back(slot);
    foreach (order[i]) queue_row(order[i], random_word());
    queue_flush(8, random_word() & 1);
    queue_flush(random_n(), random_word() & 1);
    pass();
  endtask

  task automatic pulse_bist();
    bist_pulse = 1'b1;
    model_discard_groups();
    tick();
    bist_state = BIST_RUNNING;
    bist_start_tick = tick_count;
    bist_credit_tick = -1;
  endtask

  task automatic wait_bist();
    while (bist_state == BIST_RUNNING) tick();
  endtask

  // BIST on an idle partition discards every group
  task automatic test_bist();
    int old_slots [$];
    int new_slots [$];
    int taken [SLOTS];
    int run_cycles;
    apply_reset(10);

    // Groups before BIST, then an idle partition
    pick_slots(20, old_slots);
    for (int k = 0; k < 100; k++) queue_row(old_slots[random_below(old_slots.size())], random_word());
    settle();
    ticks(30);

    // Rows sent during BIST wait for it and take no credit
    pulse_bist();
    for (int i = 0; i < SLOTS; i++) taken[i] = 0;
    foreach (old_slots[i]) taken[old_slots[i]] = 1;
    new_slots.delete();
    while (new_slots.size() < 10) begin
      int slot;
      slot = random_below(SLOTS);
      if (!taken[slot]) begin
        taken[slot] = 1;
        new_slots.push_back(slot);
      end
    end
    ticks(2);
    for (int k = 0; k < REQUEST_DEPTH; k++) queue_row(new_slots[k % 3], random_word());
    drain();
    wait_bist();
    run_cycles = bist_done_tick - bist_start_tick;
    $display("BIST finished %0d cycles after the start", run_cycles);
    if (bist_credit_tick >= 0 && bist_credit_tick < bist_done_tick - 2)
      fail($sformatf("request credit %0d cycles before bist_done", bist_done_tick - bist_credit_tick));

    // Only rows sent after the start are reported
    for (int k = 0; k < 60; k++) queue_row(new_slots[random_below(new_slots.size())], random_word());
    flush_and_settle(3, 1'b1);
    ticks(100);
    if (!bist_done) fail("bist_done cleared by traffic");

    // BIST started while a flush is reported waits for the flush
    for (int k = 0; k < 200; k++) queue_row(new_slots[random_below(new_slots.size())], random_word());
    queue_flush(8, 1'b0);
    return_policy = RETURN_WITHHELD;
    while (expected_flushes.size() == 0 || expected_flushes[0].first_record_tick < 0) tick();
    pulse_bist();
    ticks(200);
    return_policy = RETURN_RANDOM;
    settle();
    wait_bist();

    // A flush sent during BIST still gives exactly one flush-done entry. The
    // records of groups from before the start are unspecified, so any record
    // of those slots is accepted.
    return_policy = RETURN_AT_ONCE;
    for (int k = 0; k < 100; k++) queue_row(old_slots[random_below(old_slots.size())], random_word());
    settle();
    ticks(30);
    pulse_bist();
    ticks(2);
    queue_flush(random_n(), random_word() & 1);
    drain();
    foreach (old_slots[i]) expected_flushes[expected_flushes.size() - 1].loose[old_slots[i]] = 1'b1;
    for (int k = 0; k < REQUEST_DEPTH - 2; k++) queue_row(new_slots[k], random_word());
    wait_bist();
    settle();
    flush_and_settle(random_n(), random_word() & 1);

    // Traffic after BIST
    for (int k = 0; k < 300; k++) queue_row(random_below(SLOTS), random_word());
    queue_flush(random_n(), 1'b1);
    for (int k = 0; k < 50; k++) queue_row(old_slots[random_below(old_slots.size())], random_word());
    queue_flush(8, 1'b0);
    settle();

    // Reset clears the done flag, with groups waiting
    for (int k = 0; k < 30; k++) queue_row(old_slots[random_below(old_slots.size())], random_word());
    drain();
    apply_reset(8);
    for (int k = 0; k < 30; k++) queue_row(new_slots[random_below(new_slots.size())], random_word());
    queue_flush(8, 1'b0);
    pass();
  endtask

  // Resets from a random start, in mid-traffic, mid-flush and during BIST
  task automatic test_resets();
    int slots [$];
    int start;

    // Random start
    rst_n = 1'b1;
    random_inputs = 1'b1;
    ticks(40);
    random_inputs = 1'b0;
    apply_reset(8);

    // Changed settings, then reset in mid-traffic
    queue_row(random_below(SLOTS), random_word());
    flush_and_settle(2, 1'b1);
    pick_slots(12, slots);
    for (int k = 0; k < 80; k++) queue_row(slots[random_below(slots.size())], random_word());
    ticks(40);
    apply_reset(8);

    // N is 8 ascending again; a row in the first cycle after
    for (int k = 0; k < 11; k++) queue_row(slots[0], random_word());
    for (int k = 0; k < 40; k++) queue_row(slots[random_below(slots.size())], random_word());
    flush_and_settle(5, 1'b0);

    // Reset in mid-flush with rows waiting behind it
    pick_slots(30, slots);
    for (int k = 0; k < 200; k++) queue_row(slots[random_below(slots.size())], random_word());
    queue_flush(8, 1'b1);
    for (int k = 0; k < 20; k++) queue_row(slots[k], random_word());
    return_policy = RETURN_RANDOM;
    start = tick_count;
    while (expected_flushes.size() == 0 || expected_flushes[0].first_record_tick < 0 || tick_count - expected_flushes[0].first_record_tick < 15) begin
      if (tick_count - start > 5000) fail("flush gave no records before the reset");
      tick();
    end
    apply_reset(8);
    return_policy = RETURN_AT_ONCE;

    // A flush in the first cycle after, then exact traffic
    queue_flush(4, 1'b1);
    for (int k = 0; k < 100; k++) queue_row(slots[random_below(slots.size())], random_word());
    flush_and_settle(8, 1'b0);

    // Reset during BIST stops it
    ticks(20);
    pulse_bist();
    ticks(600);
    apply_reset(8);
    for (int k = 0; k < 150; k++) queue_row(slots[random_below(slots.size())], random_word());
    flush_and_settle(random_n(), random_word() & 1);
    ticks(6000);

    // A longer reset in mid-traffic, with result credits withheld
    for (int k = 0; k < 120; k++) queue_row(slots[random_below(slots.size())], random_word());
    queue_flush(6, 1'b0);
    return_policy = RETURN_WITHHELD;
    ticks(150);
    apply_reset(20);
    return_policy = RETURN_AT_ONCE;
    for (int k = 0; k < 30; k++) queue_row(slots[k % 4], random_word());
    flush_and_settle(7, 1'b1);
    test_reset_cases();
  endtask

  //--------------------------------------------------------------------------
  // Reset cases: the end of the resets run, and reset_first_cycle
  //--------------------------------------------------------------------------

  // The top's pipeline passes its 8-cycle minimum on to the partition unchanged
  localparam int RESET_CYCLES = 8;

  // rst_n low with every input random, none of which may count afterwards
  task automatic reset_with_noise(int low_cycles);
    hold_reset = 1'b1;
    repeat (low_cycles) begin
      tick();
      drive_random_everything();
    end
    hold_reset = 1'b0;
    tick();
  endtask

  task automatic wait_rows_sent(int count);
    int start;
    start = tick_count;
    while (rows_sent < count) begin
      if (tick_count - start > 2000) fail($sformatf("only %0d of %0d rows sent", rows_sent, count));
      tick();
    end
  endtask

  // A query in the slots of the one cut short. Its keys are worse than any
  // from before the reset, so a list or row that outlived it would lead.
  task automatic recovery_query(int slots[$]);
    for (int k = 0; k < 20; k++) queue_row(slots[k % slots.size()], 32'h8000_0000 | random_word());
    queue_flush(random_n(), random_word() & 1);
    settle(4000);
  endtask

  // rst_n in each cycle from the row that fills the first of three buffers,
  // through their merges and the flush behind them, to the rows queued behind
  // the flush. With a BIST start right after the flush, the reset meets BIST
  // waiting for the flush, then running.
  task automatic reset_sweep_traffic(return_policy_t policy, bit with_bist, int last_offset);
    int slots [$];
    int mark;
    for (int offset = 0; offset <= last_offset; offset++) begin
      pick_slots(4, slots);
      return_policy = policy;
      burst_timer = 0;

      // Seven rows in three slots and three in a fourth, all with small keys
      for (int k = 0; k < 7; k++)
        for (int i = 0; i < 3; i++) queue_row(slots[i], random_below(64));
      for (int k = 0; k < 3; k++) queue_row(slots[3], random_below(64));
      queue_gap(12);
      mark = rows_sent + 24;

      // Three buffers fill back to back, a flush and more rows follow
      for (int i = 0; i < 3; i++) queue_row(slots[i], random_below(64));
      queue_flush(random_n(), 1'b1);
      for (int k = 0; k < 5; k++) queue_row(slots[k % 4], random_below(64));
      wait_rows_sent(mark + 1);
      if (with_bist) begin
        while (request_queue.size() != 0) tick();
        pulse_bist();
      end
      ticks(offset);
      if (offset % 2 == 0) reset_with_noise(RESET_CYCLES);
      else apply_reset(RESET_CYCLES);
      return_policy = RETURN_AT_ONCE;
      recovery_query(slots);
    end
  endtask

  // Random traffic from a fresh seed, then rst_n at a random cycle. Rounds
  // with BIST reset it while it runs or after it ends, and every fourth round
  // drives every input at random, against no model, before the reset.
  task automatic reset_random_rounds(int rounds);
    int unsigned seed;
    int slots [$];
    int length;
    int start;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int round = 0; round < rounds; round++) begin
      random_state = (seed * 32'h2545_F491) ^ ((round + 1) * 32'h9E37_79B9);
      if (random_state == 0) random_state = 1;
      $display("reset round %0d, generator at %08h", round, random_state);
      pick_slots(random_between(1, 48), slots);
      length = random_between(0, 1500);

      if (round % 4 == 3) begin
        checks_armed = 1'b0;
        random_inputs = 1'b1;
        ticks(length);
        random_inputs = 1'b0;
      end else begin
        return_policy = return_policy_t'(random_below(4));
        burst_timer = 0;
        start = tick_count;
        while (tick_count - start < length) begin
          if (request_queue.size() < 4) begin
            case (random_below(16))
              0: queue_flush(random_n(), random_word() & 1);
              1: queue_gap(random_between(1, 20));
              default: queue_row(slots[random_below(slots.size())], random_below(4) == 0 ? random_below(16) : random_word());
            endcase
          end
          tick();
        end
        if (round % 4 == 2) begin
          return_policy = RETURN_AT_ONCE;
          settle();
          pulse_bist();
          for (int k = 0; k < 10; k++) queue_row(slots[random_below(slots.size())], random_word());
          ticks(random_below(6000));
        end
      end

      if (random_below(3) == 0) reset_with_noise(random_between(RESET_CYCLES, 24));
      else apply_reset(RESET_CYCLES);
      return_policy = RETURN_AT_ONCE;
      recovery_query(slots);
    end
  endtask

  // Flush-done entries need a result credit each, so a partition that took a
  // result credit while in reset would send one entry too many here
  task automatic reset_then_withheld_credits();
    int slots [$];
    pick_slots(6, slots);
    for (int k = 0; k < 40; k++) queue_row(slots[k % 6], random_word());
    drain();
    reset_with_noise(RESET_CYCLES);
    return_policy = RETURN_WITHHELD;
    for (int k = 0; k < 30; k++) queue_row(slots[k % 6], random_word());
    queue_flush(8, 1'b0);
    queue_flush(8, 1'b0);
    queue_flush(8, 1'b0);
    ticks(400);
    return_policy = RETURN_AT_ONCE;
    settle();
  endtask

  // A row, a flush and a BIST start, each in the first cycle that rst_n is
  // high again. The partition's ports give no cycle to wait after reset, and
  // the node holds its credits from then on.
  task automatic reset_first_cycle();
    int slots [$];
    pick_slots(3, slots);

    // Row
    for (int k = 0; k < 30; k++) queue_row(slots[k % 3], random_word());
    ticks(25);
    hold_reset = 1'b1;
    ticks(RESET_CYCLES);
    queue_row(slots[0], random_word());
    queue_flush(8, 1'b0);
    hold_reset = 1'b0;
    tick();
    send(request_queue.pop_front());
    settle(2000);

    // Flush, whose settings must hold for the next query
    for (int k = 0; k < 30; k++) queue_row(slots[k % 3], random_word());
    ticks(25);
    hold_reset = 1'b1;
    ticks(RESET_CYCLES);
    queue_flush(3, 1'b1);
    for (int k = 0; k < 12; k++) queue_row(slots[k % 3], random_word());
    queue_flush(8, 1'b0);
    hold_reset = 1'b0;
    tick();
    send(request_queue.pop_front());
    settle(2000);

    // BIST start
    ticks(20);
    hold_reset = 1'b1;
    ticks(RESET_CYCLES);
    hold_reset = 1'b0;
    tick();
    bist_start = 1'b1;
    model_discard_groups();
    bist_state = BIST_RUNNING;
    bist_start_tick = tick_count;
    bist_credit_tick = -1;
    wait_bist();
    flush_and_settle(random_n(), 1'b0);
  endtask

  task automatic test_reset_cases();
    int slots [$];
    apply_reset(RESET_CYCLES);

    reset_sweep_traffic(RETURN_AT_ONCE, 1'b0, 104);
    reset_sweep_traffic(RETURN_RANDOM, 1'b0, 80);
    reset_sweep_traffic(RETURN_AT_ONCE, 1'b1, 90);
    reset_then_withheld_credits();
    reset_random_rounds(8);

    // BIST runs to its end after all of these
    settle();
    pulse_bist();
    wait_bist();
    pick_slots(10, slots);
    recovery_query(slots);
    pass();
  endtask

  task automatic test_reset_first_cycle();
    apply_reset(10);
    reset_first_cycle();
    pass();
  endtask

  // Registered fill-count write
  // The count array takes a fill write one cycle late, and the cases below
  // put a reader of the same slot in the cycle between.

  task automatic count_write_cases();
    int slots [$];

    // Appends to one slot in consecutive cycles, from every fill count
    for (int lead = 0; lead < 8; lead++) begin
      pick_slots(1, slots);
      for (int k = 0; k < lead; k++) queue_row(slots[0], random_word());
      queue_gap(12);
      for (int k = 0; k < 10; k++) queue_row(slots[0], random_word());
      queue_gap(12);
      flush_and_settle(random_n(), random_word() & 1);
    end

    // Merge issued in the cycle after the eighth row, the ninth row right
    // behind it and rows of a second slot around both
    for (int variant = 0; variant < 4; variant++) begin
      pick_slots(2, slots);
      for (int k = 0; k < 7; k++) queue_row(slots[0], random_word());
      if (variant[0]) queue_gap(12);
      queue_row(slots[0], random_word());
      if (variant[1]) queue_row(slots[1], random_word());
      for (int k = 0; k < 3; k++) queue_row(slots[0], random_word());
      queue_row(slots[1], random_word());
      queue_gap(12);
      flush_and_settle(8, variant[0]);
    end

    // Flush walk straight after an append to an empty slot, at every
    // position within a group of 16 slots
    for (int entry = 0; entry < 16; entry++) begin
      int slot;
      slot = 16 * random_below(16) + entry;
      for (int k = 0; k <= entry % 7; k++) queue_row(slot, random_word());
      flush_and_settle(random_n(), random_word() & 1);
      queue_row(slot ^ 16, random_word());
      flush_and_settle(random_n(), random_word() & 1);
    end

    // Reset with an append or a merge issue in flight. The slot must come
    // back empty, so the rows after the reset are its only records. Only a
    // one-cycle reset, shorter than the top ever gives, lets a row appended in
    // the reset cycle reach the array after it, so that length is run too.
    for (int length = 1; length <= 8; length += 7) begin
      for (int offset = 0; offset <= 20; offset++) begin
        pick_slots(1, slots);
        for (int k = 0; k < (offset < 6 ? 3 : 8); k++) queue_row(slots[0], random_word());
        ticks(offset < 6 ? offset + 1 : offset);
        apply_reset(length);
        for (int k = 0; k < 3; k++) queue_row(slots[0], random_word());
        flush_and_settle(8, 1'b0);
      end
    end
  endtask

  // Run selection

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    next_id = random_word() & 32'h00FF_FFFF;
    rst_n = 1'b0;
    drive_idle_request();

    case (test_name)
      "workload":          test_workload();
      "hot_group":         test_hot_group();
      "delayed_merge":     test_delayed_merge();
      "latency":           test_latency();
      "layer_case":        test_layer_case();
      "flush_in_flight":   test_flush_in_flight();
      "many_groups_stall": test_many_groups_stall();
      "settings":          test_settings();
      "bist":              test_bist();
      "resets":            test_resets();
      "reset_first_cycle": test_reset_first_cycle();
      "slot_sweep":        test_slot_sweep();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
