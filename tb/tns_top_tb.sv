// Self-checking testbench of tns_top, written from the interface specification
`timescale 1ns/1ps

module tns_top_tb;

  // Fixed values from the specification
  localparam bit [31:0] IDCODE_VALUE   = 32'h17E5_1001;
  localparam bit [3:0]  IR_IDCODE      = 4'b0001;
  localparam bit [3:0]  IR_BIST_CTRL   = 4'b0100;
  localparam bit [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam bit [3:0]  IR_BYPASS      = 4'b1111;
  localparam int        STATUS_LENGTH  = 104;
  localparam int        BIST_LIMIT     = 20000;
  localparam int        RATE_LIMIT     = 3960;

  typedef bit [63:0] record_list[$];

  //--------------------------------------------------------------------------
  // Reference model and stimulus
  //--------------------------------------------------------------------------

  // A query's groups, each with its best records so far as {row ID, key}
  class Query;
    int         number;
    int         n;
    bit         descending;
    bit         loose;
    record_list groups[int];
    bit         reported[int];

    function new(int number, int n, bit descending);
      this.number = number;
      this.n = n;
      this.descending = descending;
      this.loose = 1'b0;
    endfunction
  endclass

  // Queries in flight, the beats still to send, and the result checker.
  // Kept in a class because Verilator inlines module tasks at every call.
  class Bench;
    Query       pending[$];
    Query       open_query;
    int         query_count;
    int         open_group;
    int         open_rank;
    bit [511:0] beats[$];
    bit [127:0] lane_fill[$];
    bit [31:0]  row_counter;
    int         empty_lane_percent;
    longint     records_taken;
    longint     flushes_taken;
    longint     loose_flushes;
    longint     beats_accepted;
    longint     rows_accepted;
    bit         log_accepts;
    longint     accept_cycles[$];

    function new();
      query_count = 1;
      open_query = new(query_count, 8, 1'b0);
      open_group = -1;
      open_rank = 0;
      row_counter = 0;
      empty_lane_percent = 0;
      records_taken = 0;
      flushes_taken = 0;
      loose_flushes = 0;
      beats_accepted = 0;
      rows_accepted = 0;
      log_accepts = 1'b0;
    endfunction

    // Group hash, used only to aim loads at partitions
    function int partition_of(int group);
      bit [10:0] x;
      bit [10:0] h;
      x = 11'((group * 1265) % 2048);
      h = x ^ (x >> 6);
      return int'(h[10:8]);
    endfunction

    function int group_of(int partition, int slot);
      bit [10:0] h;
      bit [10:0] x;
      h = {partition[2:0], slot[7:0]};
      x = h ^ (h >> 6);
      return (int'(x) * 1041) % 2048;
    endfunction

    function bit hash_ok();
      int expected[8] = '{0, 4, 1, 6, 3, 0, 5, 2};
      for (int g = 0; g < 8; g++) begin
        if (partition_of(g) != expected[g]) return 1'b0;
      end
      for (int p = 0; p < 8; p++) begin
        for (int s = 0; s < 256; s++) begin
          if (partition_of(group_of(p, s)) != p) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Model
    function bit better(bit [63:0] a, bit [63:0] b, bit descending);
      if (a[31:0] != b[31:0]) begin
        return descending ? (a[31:0] > b[31:0]) : (a[31:0] < b[31:0]);
      end
      return a[63:32] < b[63:32];
    endfunction

    function int clamp_n(bit [3:0] field);
      if (field == 4'd0) return 1;
      if (field > 4'd8) return 8;
      return int'(field);
    endfunction

    function void model_row(int group, bit [31:0] key, bit [31:0] id);
      record_list list;
      bit [63:0]  record;
      int         position;
      record = {id, key};
      if (open_query.groups.exists(group)) list = open_query.groups[group];
      position = list.size();
      for (int i = 0; i < list.size(); i++) begin
        if (better(record, list[i], open_query.descending)) begin
          position = i;
          break;
        end
      end
      if (position < 8) begin
        list.insert(position, record);
        if (list.size() > 8) void'(list.pop_back());
      end
      open_query.groups[group] = list;
    endfunction

    function void model_config(bit [3:0] n_field, bit descending);
      pending.push_back(open_query);
      query_count++;
      open_query = new(query_count, clamp_n(n_field), descending);
    endfunction

    function void model_reset();
      pending.delete();
      query_count++;
      open_query = new(query_count, 8, 1'b0);
      open_group = -1;
    endfunction

    // BIST spoils the query in progress and any that are not reported yet
    function void mark_outstanding_loose();
      foreach (pending[i]) pending[i].loose = 1'b1;
      open_query.loose = 1'b1;
      open_group = -1;
    endfunction

    function void accept_beat(bit [511:0] beat, longint cycle);
      bit [127:0] lane;
      beats_accepted++;
      if (log_accepts) accept_cycles.push_back(cycle);
      for (int i = 0; i < 4; i++) begin
        lane = beat[128 * i +: 128];
        case (lane[127:126])
          2'b01: begin
            model_row(int'(lane[74:64]), lane[31:0], lane[63:32]);
            rows_accepted++;
          end
          2'b10: model_config(lane[3:0], lane[4]);
          default: ;
        endcase
      end
    endfunction

    // Checks one record taken at out_data; returns the fault, or an empty string
    function string take_record(bit [127:0] r);
      Query      q;
      int        group;
      int        rank;
      int        count;
      bit [63:0] expected;

      records_taken++;
      if (r[127:80] != 48'd0) return $sformatf("out_data bits 127:80 are %h, not zero", r[127:80]);
      if (pending.size() == 0) return $sformatf("record %h with no flush pending", r);
      q = pending[0];

      // End-of-flush record
      if (r[79]) begin
        if (r[78:0] != 79'd0) return $sformatf("end-of-flush record %h has nonzero fields", r);
        if (!q.loose) begin
          if (open_group >= 0) return $sformatf("end-of-flush record inside group %0d of query %0d", open_group, q.number);
          foreach (q.groups[g]) begin
            if (!q.reported.exists(g)) return $sformatf("query %0d ended without group %0d", q.number, g);
          end
        end else begin
          loose_flushes++;
        end
        void'(pending.pop_front());
        open_group = -1;
        flushes_taken++;
        return "";
      end
      if (q.loose) return "";

      // Ordinary record
      group = int'(r[74:64]);
      rank = int'(r[77:75]);
      if (open_group >= 0) begin
        if (group != open_group) return $sformatf("group %0d record inside group %0d (query %0d)", group, open_group, q.number);
        if (rank != open_rank + 1) return $sformatf("group %0d rank %0d after rank %0d", group, rank, open_rank);
      end else begin
        if (!q.groups.exists(group)) return $sformatf("group %0d reported but got no rows in query %0d", group, q.number);
        if (q.reported.exists(group)) return $sformatf("group %0d reported twice in query %0d", group, q.number);
        if (rank != 0) return $sformatf("group %0d starts with rank %0d", group, rank);
        q.reported[group] = 1'b1;
      end
      count = q.groups[group].size();
      if (count > q.n) count = q.n;
      if (rank >= count) return $sformatf("group %0d rank %0d but only %0d records expected", group, rank, count);
      expected = q.groups[group][rank];
      if (r[63:0] != expected) begin
        return $sformatf("query %0d (N %0d, %s) group %0d rank %0d: expected key %h id %h, seen key %h id %h",
                         q.number, q.n, q.descending ? "descending" : "ascending", group, rank,
                         expected[31:0], expected[63:32], r[31:0], r[63:32]);
      end
      if (r[78] != (rank == count - 1)) return $sformatf("group %0d rank %0d last flag %0d", group, rank, r[78]);
      open_group = r[78] ? -1 : group;
      open_rank = rank;
      return "";
    endfunction

    // Lanes; bits that the layout does not name are random because they must be ignored
    function bit [127:0] random_lane();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function bit [511:0] random_beat();
      return {random_lane(), random_lane(), random_lane(), random_lane()};
    endfunction

    function bit [127:0] row_lane(int group, bit [31:0] key, bit [31:0] id);
      bit [127:0] lane;
      lane = random_lane();
      lane[127:126] = 2'b01;
      lane[74:64] = group[10:0];
      lane[63:32] = id;
      lane[31:0] = key;
      return lane;
    endfunction

    function bit [127:0] config_lane(int n_field, bit descending);
      bit [127:0] lane;
      lane = random_lane();
      lane[127:126] = 2'b10;
      lane[4] = descending;
      lane[3:0] = n_field[3:0];
      return lane;
    endfunction

    function bit [127:0] empty_lane();
      bit [127:0] lane;
      lane = random_lane();
      lane[127:126] = ($urandom_range(0, 1) == 0) ? 2'b00 : 2'b11;
      return lane;
    endfunction

    // Row IDs are unique but not in ascending order
    function bit [31:0] next_row_id();
      row_counter++;
      return row_counter * 32'h9E37_79B1;
    endfunction

    // Key styles: 0 any, 1 few values (ties), 2 extremes
    function bit [31:0] draw_key(int style);
      case (style)
        1: return $urandom_range(0, 5);
        2: begin
          case ($urandom_range(0, 4))
            0: return 32'h0000_0000;
            1: return 32'hFFFF_FFFF;
            2: return 32'h7FFF_FFFF;
            3: return 32'h8000_0000;
            default: return $urandom;
          endcase
        end
        default: return $urandom;
      endcase
    endfunction

    // Beat building
    function void put_lane(bit [127:0] lane);
      lane_fill.push_back(lane);
      if (lane_fill.size() == 4) begin
        beats.push_back({lane_fill[3], lane_fill[2], lane_fill[1], lane_fill[0]});
        lane_fill.delete();
      end
    endfunction

    function void put_row_id(int group, bit [31:0] key, bit [31:0] id);
      while ($urandom_range(0, 99) < empty_lane_percent) put_lane(empty_lane());
      put_lane(row_lane(group, key, id));
    endfunction

    function void put_row(int group, bit [31:0] key);
      put_row_id(group, key, next_row_id());
    endfunction

    function void put_config(int n_field, bit descending);
      put_lane(config_lane(n_field, descending));
    endfunction

    function void end_beat();
      while (lane_fill.size() != 0) put_lane(empty_lane());
    endfunction

    function void put_random_rows(int rows, int group_low, int group_high, int key_style);
      repeat (rows) put_row($urandom_range(group_low, group_high), draw_key(key_style));
    endfunction

    function void put_random_config();
      put_config($urandom_range(0, 15), $urandom_range(0, 1));
    endfunction

    function void put_query(int rows, int group_low, int group_high, int key_style);
      put_random_rows(rows, group_low, group_high, key_style);
      put_random_config();
    endfunction

    // Rows of many groups on one partition and of one group on another
    function void put_unbalanced(int heavy, int light, int groups);
      int order[$];
      for (int s = 0; s < groups; s++) begin
        repeat ($urandom_range(1, 11)) order.push_back(group_of(heavy, s));
      end
      order.shuffle();
      foreach (order[i]) put_row(order[i], $urandom);
      put_row(group_of(light, $urandom_range(0, 255)), $urandom);
    endfunction

    function bit idle();
      return beats.size() == 0 && lane_fill.size() == 0 && pending.size() == 0;
    endfunction
  endclass

  Bench bench = new();

  //--------------------------------------------------------------------------
  // Pins
  //--------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic [511:0] in_data = '0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  wire  [127:0] out_data;
  wire          out_valid;
  logic         out_ready = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  tns_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run control
  string  test_name = "workload";
  int     seed = 1;
  bit     failed = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 150000;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, reason);
    end
    $finish;
  endfunction

  // Clocks
  real     clk_half_ns = 0.5;
  realtime last_clk_rise = -1.0;
  realtime last_rst_fall = -1.0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // tck has a phase offset that never lines up with a clk edge
  initial begin
    #(3.37);
    forever begin
      tck = ~tck;
      #(10.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_rise = $realtime;
  end

  //--------------------------------------------------------------------------
  // Stream engine: drives inputs and samples outputs on the falling edge of clk
  //--------------------------------------------------------------------------

  bit         offer_valid = 1'b0;
  bit [511:0] offer_beat;
  int         in_gap_percent = 0;
  int         out_ready_mode = 0;       // 0 high, 1 random, 2 out_ready_level
  int         out_ready_percent = 100;
  bit         out_ready_level = 1'b1;
  bit         garbage_mode = 1'b0;
  int         rst_request = 0;
  int         rst_low_remaining = 0;
  bit         checks_on = 1'b0;
  bit         hold_pending = 1'b0;
  bit [127:0] hold_data;
  bit         waiting_ready = 1'b0;
  int         release_age = 0;
  int         ready_low_run = 0;
  int         max_ready_low = 0;
  longint     progress_cycle = 0;
  int         watchdog_cycles = 15000;
  longint     resets_applied = 0;
  longint     valid_run = 0;
  longint     first_offer_cycle = -1;

  function automatic void reset_fall();
    bench.model_reset();
    checks_on = 1'b1;
    garbage_mode = 1'b0;
    hold_pending = 1'b0;
    waiting_ready = 1'b0;
    ready_low_run = 0;
    resets_applied++;
    last_rst_fall = $realtime;
    progress_cycle = cycle;
  endfunction

  function automatic void engine_step();
    bit         ready_seen;
    bit         valid_seen;
    bit [127:0] data_seen;
    bit         ready_out;
    string      fault;

    ready_seen = in_ready;
    valid_seen = out_valid;
    data_seen = out_data;

    // Look back at the cycle that just ended
    if (checks_on) begin
      if (!rst_n) begin
        if (ready_seen) fail("in_ready high during rst_n");
        if (valid_seen) fail("out_valid high during rst_n");
      end else begin
        if (waiting_ready) begin
          release_age++;
          if (valid_seen) fail("out_valid high before the unit is ready after rst_n");
          if (ready_seen) begin
            waiting_ready = 1'b0;
          end else if (release_age >= 8) begin
            fail("in_ready still low 8 cycles after rst_n rose");
          end
        end
        if (hold_pending) begin
          if (!valid_seen) fail("out_valid fell while out_ready was low");
          if (data_seen != hold_data) fail($sformatf("out_data changed from %h to %h while out_ready was low", hold_data, data_seen));
        end
      end
      valid_run = valid_seen ? valid_run + 1 : 0;
    end

    // Reset pin
    if (rst_request > 0) begin
      rst_low_remaining = rst_request;
      rst_request = 0;
    end
    if (rst_low_remaining > 0) begin
      rst_low_remaining--;
      if (rst_n) begin
        rst_n = 1'b0;
        reset_fall();
      end
    end else if (!rst_n) begin
      rst_n = 1'b1;
      waiting_ready = 1'b1;
      release_age = 0;
    end

    // Result stream
    if (garbage_mode) begin
      ready_out = $urandom_range(0, 1);
    end else begin
      case (out_ready_mode)
        1: ready_out = ($urandom_range(0, 99) < out_ready_percent);
        2: ready_out = out_ready_level;
        default: ready_out = 1'b1;
      endcase
    end
    out_ready = ready_out;
    hold_pending = 1'b0;
    if (checks_on && rst_n && valid_seen) begin
      if (ready_out) begin
        fault = bench.take_record(data_seen);
        if (fault != "") fail(fault);
        progress_cycle = cycle;
      end else begin
        hold_pending = 1'b1;
        hold_data = data_seen;
      end
    end

    // Row stream
    if (garbage_mode) begin
      in_valid = $urandom_range(0, 1);
      in_data = bench.random_beat();
    end else begin
      if (!offer_valid && bench.beats.size() != 0 && $urandom_range(0, 99) >= in_gap_percent) begin
        offer_beat = bench.beats.pop_front();
        offer_valid = 1'b1;
        if (first_offer_cycle < 0) first_offer_cycle = cycle;
      end
      in_valid = offer_valid;
      in_data = offer_valid ? offer_beat : bench.random_beat();
      if (offer_valid && checks_on && rst_n) begin
        if (ready_seen) begin
          bench.accept_beat(offer_beat, cycle);
          offer_valid = 1'b0;
          progress_cycle = cycle;
          ready_low_run = 0;
        end else if (!waiting_ready) begin
          ready_low_run++;
          if (max_ready_low > 0 && ready_low_run > max_ready_low) begin
            fail($sformatf("in_ready low for %0d cycles", ready_low_run));
          end
        end
      end
    end

    // Watchdogs
    if (checks_on && (bench.beats.size() != 0 || offer_valid || bench.pending.size() != 0)) begin
      if (cycle - progress_cycle > watchdog_cycles) begin
        fail($sformatf("no transfer for %0d cycles with %0d beats and %0d flushes outstanding",
                       watchdog_cycles, bench.beats.size() + offer_valid, bench.pending.size()));
      end
    end else begin
      progress_cycle = cycle;
    end
    if (cycle > cycle_limit) fail("run time limit reached");
  endfunction

  always @(negedge clk) begin
    if (!failed) engine_step();
  end

  // Register outputs move only on the rising edge of clk, or as rst_n falls
  always @(in_ready or out_valid or out_data) begin
    if (checks_on && !failed && $realtime != last_clk_rise && $realtime != last_rst_fall) begin
      fail("in_ready, out_valid or out_data changed away from the rising edge of clk");
    end
  end

  //--------------------------------------------------------------------------
  // TAP model and monitor
  //--------------------------------------------------------------------------

  localparam int TLR = 0, RTI = 1, SELDR = 2, CAPDR = 3, SHDR = 4, EX1DR = 5, PAUDR = 6, EX2DR = 7,
                 UPDR = 8, SELIR = 9, CAPIR = 10, SHIR = 11, EX1IR = 12, PAUIR = 13, EX2IR = 14, UPIR = 15;

  int         tap_state = TLR;
  bit         tap_model_on = 1'b0;
  bit [3:0]   model_ir = IR_IDCODE;
  bit [3:0]   model_ir_shift = 4'd0;
  bit [103:0] model_dr = '0;
  bit [103:0] model_dr_known = '0;
  int         model_dr_length = 1;
  bit         status_known = 1'b0;
  bit [103:0] status_value = '0;
  int         bist_starts = 0;
  longint     bist_start_cycle = 0;
  realtime    last_tck_fall = -1.0;
  realtime    last_trst_fall = -1.0;

  function automatic int tap_next(int state, bit mode);
    case (state)
      TLR:     return mode ? TLR   : RTI;
      RTI:     return mode ? SELDR : RTI;
      SELDR:   return mode ? SELIR : CAPDR;
      CAPDR:   return mode ? EX1DR : SHDR;
      SHDR:    return mode ? EX1DR : SHDR;
      EX1DR:   return mode ? UPDR  : PAUDR;
      PAUDR:   return mode ? EX2DR : PAUDR;
      EX2DR:   return mode ? UPDR  : SHDR;
      UPDR:    return mode ? SELDR : RTI;
      SELIR:   return mode ? TLR   : CAPIR;
      CAPIR:   return mode ? EX1IR : SHIR;
      SHIR:    return mode ? EX1IR : SHIR;
      EX1IR:   return mode ? UPIR  : PAUIR;
      PAUIR:   return mode ? EX2IR : PAUIR;
      EX2IR:   return mode ? UPIR  : SHIR;
      default: return mode ? SELDR : RTI;
    endcase
  endfunction

  function automatic int dr_length(bit [3:0] code);
    case (code)
      IR_IDCODE:      return 32;
      IR_BIST_STATUS: return STATUS_LENGTH;
      default:        return 1;
    endcase
  endfunction

  function automatic void tap_monitor_step();
    bit expected;
    bit known;

    // TDO was set on the last falling edge
    case (tap_state)
      SHDR: begin
        known = model_dr_known[0];
        expected = model_dr[0];
      end
      SHIR: begin
        known = 1'b1;
        expected = model_ir_shift[0];
      end
      default: begin
        known = 1'b1;
        expected = 1'b0;
      end
    endcase
    if (known && tdo !== expected) begin
      fail($sformatf("tdo %b, expected %b in TAP state %0d with IR %b", tdo, expected, tap_state, model_ir));
    end

    case (tap_state)
      TLR: model_ir = IR_IDCODE;
      CAPDR: begin
        model_dr_length = dr_length(model_ir);
        model_dr = '0;
        model_dr_known = '1;
        if (model_ir == IR_IDCODE) begin
          model_dr[31:0] = IDCODE_VALUE;
        end else if (model_ir == IR_BIST_STATUS) begin
          model_dr = status_value;
          model_dr_known = status_known ? '1 : '0;
        end
      end
      SHDR: begin
        model_dr = model_dr >> 1;
        model_dr_known = model_dr_known >> 1;
        model_dr[model_dr_length - 1] = tdi;
        model_dr_known[model_dr_length - 1] = 1'b1;
      end
      UPDR: begin
        if (model_ir == IR_BIST_CTRL && model_dr[0]) begin
          bist_starts++;
          bist_start_cycle = cycle;
          bench.mark_outstanding_loose();
        end
      end
      CAPIR: model_ir_shift = 4'b0001;
      SHIR: model_ir_shift = {tdi, model_ir_shift[3:1]};
      UPIR: model_ir = model_ir_shift;
      default: ;
    endcase
    tap_state = tap_next(tap_state, tms);
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state = TLR;
      model_ir = IR_IDCODE;
      tap_model_on = 1'b1;
    end else if (tap_model_on && !failed) begin
      tap_monitor_step();
    end
  end

  always @(negedge tck) last_tck_fall = $realtime;
  always @(negedge trst_n) last_trst_fall = $realtime;

  always @(tdo) begin
    if (tap_model_on && trst_n && !failed && $realtime != last_tck_fall && $realtime != last_trst_fall) begin
      fail("tdo changed away from the falling edge of tck");
    end
  end

  //--------------------------------------------------------------------------
  // TAP driver: a queue of TMS and TDI steps, applied on the falling edge of
  // tck, with TDO read on the next rising edge
  //--------------------------------------------------------------------------

  localparam bit [1:0] MARK_NONE = 2'd0, MARK_CAPTURE = 2'd1, MARK_UPDATE = 2'd2;

  typedef struct packed {
    bit       mode;
    bit       data;
    bit [1:0] mark;
  } tap_command_t;

  tap_command_t tap_commands[$];
  tap_command_t tap_current;
  bit           tap_current_valid = 1'b0;
  bit           tap_results[$];
  longint       tap_capture_cycle = 0;
  longint       tap_update_cycle = 0;
  event         tap_capture_event;

  always @(negedge tck) begin
    if (tap_commands.size() != 0) begin
      tap_current = tap_commands.pop_front();
      tap_current_valid = 1'b1;
      tms = tap_current.mode;
      tdi = tap_current.data;
    end
  end

  always @(posedge tck) begin
    if (tap_current_valid) begin
      tap_results.push_back(tdo);
      if (tap_current.mark == MARK_CAPTURE) begin
        tap_capture_cycle = cycle;
        -> tap_capture_event;
      end
      if (tap_current.mark == MARK_UPDATE) tap_update_cycle = cycle;
      tap_current_valid = 1'b0;
    end
  end

  function automatic void tap_push(bit mode, bit data, bit [1:0] mark);
    tap_command_t command;
    command.mode = mode;
    command.data = data;
    command.mark = mark;
    tap_commands.push_back(command);
  endfunction

  // Runs the queued steps and returns TDO of each
  task automatic tap_run(output bit [255:0] sampled);
    tap_results.delete();
    do begin
      @(posedge tck);
      #(1.0);
    end while (tap_commands.size() != 0 || tap_current_valid);
    sampled = '0;
    foreach (tap_results[i]) begin
      if (i < 256) sampled[i] = tap_results[i];
    end
  endtask

  task automatic tap_idle(input int count);
    bit [255:0] unused;
    repeat (count) tap_push(1'b0, 1'b0, MARK_NONE);
    tap_run(unused);
  endtask

  task automatic tap_reset_by_tms();
    bit [255:0] unused;
    repeat (5) tap_push(1'b1, 1'b0, MARK_NONE);
    tap_push(1'b0, 1'b0, MARK_NONE);
    tap_run(unused);
  endtask

  // Instruction scan of any length, from and back to Run-Test/Idle
  task automatic tap_ir(input int length, input bit [15:0] data_in, output bit [15:0] data_out);
    bit [255:0] sampled;
    tap_push(1'b1, 1'b0, MARK_NONE);
    tap_push(1'b1, 1'b0, MARK_NONE);
    tap_push(1'b0, 1'b0, MARK_NONE);
    tap_push(1'b0, 1'b0, MARK_NONE);
    for (int i = 0; i < length; i++) tap_push(i == length - 1, data_in[i], MARK_NONE);
    tap_push(1'b1, 1'b0, MARK_NONE);
    tap_push(1'b0, 1'b0, MARK_NONE);
    tap_run(sampled);
    data_out = sampled[19:4];
  endtask

  // Data scan, from and back to Run-Test/Idle
  task automatic tap_dr(input int length, input bit [255:0] data_in, output bit [255:0] data_out);
    bit [255:0] sampled;
    tap_push(1'b1, 1'b0, MARK_NONE);
    tap_push(1'b0, 1'b0, MARK_NONE);
    tap_push(1'b0, 1'b0, MARK_CAPTURE);
    for (int i = 0; i < length; i++) tap_push(i == length - 1, data_in[i], MARK_NONE);
    tap_push(1'b1, 1'b0, MARK_UPDATE);
    tap_push(1'b0, 1'b0, MARK_NONE);
    tap_run(sampled);
    data_out = sampled >> 3;
    for (int i = length; i < 256; i++) data_out[i] = 1'b0;
  endtask

  task automatic select_ir(input bit [3:0] code);
    bit [15:0] captured;
    tap_ir(4, {12'd0, code}, captured);
    if (captured[3:0] != 4'b0001) fail($sformatf("instruction register captured %b, not 0001", captured[3:0]));
  endtask

  task automatic check_idcode_selected();
    bit [255:0] captured;
    tap_dr(32, '0, captured);
    if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE read %h", captured[31:0]));
  endtask

  task automatic expect_status(input bit [103:0] expected, input string where);
    bit [255:0] captured;
    select_ir(IR_BIST_STATUS);
    tap_dr(STATUS_LENGTH, '0, captured);
    if (captured[103:0] != expected) fail($sformatf("%s: BIST_STATUS %h, expected %h", where, captured[103:0], expected));
  endtask

  task automatic start_bist(output longint update_cycle);
    bit [255:0] captured;
    status_known = 1'b0;
    select_ir(IR_BIST_CTRL);
    tap_dr(1, 256'd1, captured);
    if (captured[0] != 1'b0) fail("BIST_CTRL captured 1");
    update_cycle = tap_update_cycle;
  endtask

  // Done bits hold until the next start, so they must be seen clear before all-done counts
  task automatic wait_bist_done(input longint update_cycle, output longint cycles_taken);
    bit [255:0] captured;
    bit [7:0]   done_seen;
    bit         cleared;
    select_ir(IR_BIST_STATUS);
    cleared = 1'b0;
    done_seen = '0;
    forever begin
      tap_dr(8, '0, captured);
      if (captured[7:0] != 8'hFF) cleared = 1'b1;
      if (cleared && (done_seen & ~captured[7:0]) != 8'd0) fail($sformatf("BIST done bits fell from %b to %b", done_seen, captured[7:0]));
      if (cleared) done_seen = captured[7:0];
      if (cleared && captured[7:0] == 8'hFF) break;
      if (cycle - update_cycle > 3 * BIST_LIMIT) fail($sformatf("BIST not done %0d cycles after start, done bits %b", cycle - update_cycle, captured[7:0]));
    end
    cycles_taken = tap_capture_cycle - update_cycle;
  endtask

  task automatic pulse_trst(input real width_ns);
    tms = 1'b1;
    trst_n = 1'b0;
    #(width_ns);
    trst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Sequencing helpers
  //--------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready();
    do @(posedge clk); while (!(checks_on && rst_n && !waiting_ready && rst_request == 0 && rst_low_remaining == 0));
  endtask

  task automatic drain();
    bench.end_beat();
    while (!(bench.idle() && !offer_valid)) @(posedge clk);
  endtask

  task automatic wait_accepted(input longint count);
    while (bench.beats_accepted < count) @(posedge clk);
  endtask

  task automatic start_run();
    rst_request = 10;
    fork
      begin
        #(0.2);
        pulse_trst(25.0);
      end
    join_none
    wait_ready();
    tap_idle(1);
  endtask

  task automatic finish_run();
    drain();
    wait_cycles(50);
    if (bench.pending.size() != 0) fail("flushes outstanding at the end");
    if (!failed) begin
      $display("%s: %0d beats, %0d rows, %0d records, %0d flushes (%0d unspecified), %0d resets, %0d BIST starts, %0d cycles",
               test_name, bench.beats_accepted, bench.rows_accepted, bench.records_taken, bench.flushes_taken,
               bench.loose_flushes, resets_applied, bist_starts, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained random load; its rate is measured over the middle of the stream.
  // A leading packet with N field 12 gives N = 8 descending, so the flush reads
  // full retained lists of most slots.
  task automatic run_workload();
    int     total = 8000;
    int     first = 1000;
    int     last = 7500;
    longint rate;
    start_run();
    bench.log_accepts = 1'b1;
    bench.put_config(12, 1'b1);
    bench.end_beat();
    bench.put_random_rows(4 * total, 0, 2047, 0);
    bench.put_config(2, 1'b0);
    bench.end_beat();
    wait_accepted(total + 1);
    rate = longint'(last - first) * 4 * 1000 / (bench.accept_cycles[last] - bench.accept_cycles[first]);
    $display("FIGURE rows_per_kcycle %0d", rate);
    if (rate < RATE_LIMIT) fail($sformatf("workload rate %0d rows per 1000 cycles", rate));
    bench.put_query(600, 0, 2047, 0);
    finish_run();
  endtask

  // Every group twice completes its buffer, the second time merging with a
  // retained list of seven, so retained counts other than 8 are written and
  // read back in every slot
  task automatic run_in_order();
    int     passes = 17;
    longint rate;
    start_run();
    bench.log_accepts = 1'b1;
    bench.put_config(7, 1'b0);
    bench.end_beat();
    for (int p = 0; p < passes; p++) begin
      for (int g = 0; g < 2048; g++) bench.put_row(g, $urandom);
    end
    wait_accepted(passes * 512 + 1);
    rate = longint'(passes) * 2048 * 1000 / (bench.accept_cycles[passes * 512] - bench.accept_cycles[0]);
    $display("FIGURE in_order_rows_per_kcycle %0d", rate);
    if (rate < RATE_LIMIT) fail($sformatf("in-order rate %0d rows per 1000 cycles", rate));
    bench.put_random_config();
    bench.end_beat();
    finish_run();
  endtask

  task automatic run_flush_pairs();
    int g_light;
    start_run();
    out_ready_mode = 1;
    out_ready_percent = 80;

    // Heavy partition 0, then a second packet at once
    bench.put_unbalanced(0, 7, 240);
    bench.put_config(5, 1'b0);
    g_light = bench.group_of(7, 17);
    bench.put_row(g_light, 32'd40);
    bench.put_config(3, 1'b1);
    bench.put_row(bench.group_of(0, 3), 32'd7);
    bench.end_beat();

    // Two packets in one beat with rows between and after
    bench.put_row(g_light, 32'd1);
    bench.put_config(8, 1'b0);
    bench.put_row(g_light, 32'd2);
    bench.put_row(bench.group_of(2, 9), 32'd3);
    bench.end_beat();
    bench.put_config(6, 1'b1);
    bench.put_row(bench.group_of(2, 9), 32'd4);
    bench.put_config(2, 1'b0);
    bench.put_row(g_light, 32'd5);
    bench.end_beat();

    // A packet in every lane position
    for (int position = 0; position < 4; position++) begin
      bench.put_random_rows(12, 0, 2047, 0);
      bench.end_beat();
      for (int lane = 0; lane < 4; lane++) begin
        if (lane == position) bench.put_config($urandom_range(0, 15), lane[0]);
        else bench.put_row($urandom_range(0, 2047), $urandom);
      end
    end

    // Beats with empty lanes only
    bench.put_row(g_light, 32'd6);
    bench.end_beat();
    repeat (3) begin
      repeat (4) bench.put_lane(bench.empty_lane());
    end

    // Four packets in one beat, so three queries are empty
    for (int lane = 0; lane < 4; lane++) bench.put_config(lane + 1, lane[0]);

    // Heavy partition 7 with one group on partition 0
    bench.put_unbalanced(7, 0, 256);
    bench.put_config(7, 1'b1);
    bench.put_row(bench.group_of(0, 200), 32'd9);
    bench.put_config(1, 1'b0);
    bench.end_beat();

    // Every partition but one empty, back to back
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 60; s++) bench.put_row(bench.group_of(3, s), $urandom_range(0, 3));
      bench.put_config($urandom_range(1, 8), k[0]);
      bench.put_config($urandom_range(1, 8), ~k[0]);
    end
    drain();
    out_ready_mode = 0;
    bench.put_query(200, 0, 2047, 0);
    finish_run();
  endtask

  // Every packet changes N and direction right behind hot groups
  task automatic run_settings();
    int fields[$];
    int hot[3];
    start_run();
    for (int f = 0; f < 16; f++) fields.push_back(f);
    fields.shuffle();
    fields.push_back(8);
    fields.push_back(1);
    fields.push_back(9);
    fields.push_back(0);

    // Example of the specification under N = 3 ascending
    bench.put_config(3, 1'b0);
    bench.put_row_id(5, 32'd9, 32'd10);
    bench.put_row_id(5, 32'd4, 32'd11);
    bench.put_row_id(5, 32'd4, 32'd12);
    bench.put_row_id(5, 32'd7, 32'd13);

    foreach (fields[q]) begin
      int style;
      style = q % 3;
      bench.empty_lane_percent = (q % 2 == 0) ? 25 : 0;
      for (int h = 0; h < 3; h++) hot[h] = $urandom_range(0, 2047);
      bench.put_random_rows(60, 0, 2047, style);
      for (int g = 2040; g < 2048; g++) begin
        repeat ($urandom_range(1, 10)) bench.put_row(g, bench.draw_key(style));
      end
      for (int h = 0; h < 3; h++) begin
        repeat ($urandom_range(8, 20)) bench.put_row(hot[h], bench.draw_key(style));
      end

      // Same key and same ID give two equal records
      if (q % 4 == 1) begin
        bench.put_row_id(hot[0], 32'd3, 32'd77);
        bench.put_row_id(hot[0], 32'd3, 32'd77);
      end

      // The last rows complete buffers just ahead of the packet
      for (int i = 0; i < 8; i++) bench.put_row(hot[i % 3], bench.draw_key(style));
      bench.put_config(fields[q], $urandom_range(0, 1));
      if (q % 5 == 2) bench.end_beat();
    end
    bench.empty_lane_percent = 0;
    bench.put_query(100, 2040, 2047, 1);
    finish_run();
  endtask

  // Long stretches of out_ready low during flushes
  bit stall_active = 1'b0;

  task automatic run_out_stall();
    start_run();
    in_gap_percent = 10;
    stall_active = 1'b1;
    fork
      begin
        while (stall_active) begin
          out_ready_mode = 2;
          out_ready_level = 1'b0;
          wait_cycles($urandom_range(150, 450));
          out_ready_level = 1'b1;
          wait_cycles($urandom_range(2, 40));
          if ($urandom_range(0, 2) == 0) begin
            out_ready_mode = 1;
            out_ready_percent = 30;
            wait_cycles(100);
          end
        end
        out_ready_mode = 0;
      end
    join_none
    for (int q = 0; q < 3; q++) begin
      int low;
      low = $urandom_range(0, 1900);
      bench.put_query(500, low, low + 120, q);
    end
    drain();
    stall_active = 1'b0;
    wait_cycles(600);
    out_ready_mode = 0;
    bench.put_query(300, 0, 2047, 0);
    finish_run();
  endtask

  // BIST through the TAP, then each reset alone
  task automatic run_bist();
    bit [255:0] captured;
    longint     update_cycle;
    longint     bist_cycles;
    start_run();

    tap_reset_by_tms();
    select_ir(IR_IDCODE);
    check_idcode_selected();
    select_ir(IR_BYPASS);
    tap_dr(17, 256'h1A5C3, captured);
    if (captured[16:0] != {16'hA5C3, 1'b0}) fail($sformatf("BYPASS gave %h", captured[16:0]));
    expect_status('0, "after rst_n");

    start_bist(update_cycle);
    wait_bist_done(update_cycle, bist_cycles);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles > BIST_LIMIT) fail($sformatf("BIST took %0d cycles", bist_cycles));
    expect_status({96'd0, 8'hFF}, "after BIST");
    status_known = 1'b1;
    status_value = {96'd0, 8'hFF};
    expect_status({96'd0, 8'hFF}, "BIST status read again");

    // An empty query ends the one that was open at the start
    bench.put_random_config();
    bench.end_beat();

    // trst_n alone in mid-traffic leaves the clk side and the status alone
    max_ready_low = 1000;
    for (int q = 0; q < 4; q++) bench.put_query(300, 0, 2047, q % 3);
    bench.end_beat();
    wait_accepted(bench.beats_accepted + 100);
    @(negedge tck);
    #(4.1);
    pulse_trst(20.0);
    tap_idle(1);
    check_idcode_selected();
    drain();
    expect_status({96'd0, 8'hFF}, "after trst_n following BIST");

    // rst_n alone clears the status, leaves the instruction, and must not start BIST again
    rst_request = 8;
    wait_ready();
    status_value = '0;
    tap_dr(STATUS_LENGTH, '0, captured);
    if (captured[103:0] != '0) fail($sformatf("BIST_STATUS %h after rst_n", captured[103:0]));
    bench.put_query(400, 0, 2047, 0);
    bench.put_query(400, 0, 2047, 1);
    drain();
    expect_status('0, "traffic after rst_n");
    if (bist_starts != 1) fail("BIST started again");
    finish_run();
  endtask

  // BIST launched while rows and flushes are in flight
  task automatic run_bist_traffic();
    longint update_cycle;
    longint bist_cycles;
    start_run();
    for (int q = 0; q < 6; q++) bench.put_query(1000, 0, 2047, 0);
    bench.end_beat();
    wait_accepted(400);
    start_bist(update_cycle);
    wait_bist_done(update_cycle, bist_cycles);
    expect_status({96'd0, 8'hFF}, "BIST in traffic");
    drain();
    bench.put_random_config();
    bench.end_beat();

    // Start during a flush
    bench.put_query(1500, 0, 2047, 0);
    bench.end_beat();
    wait_accepted(bench.beats_accepted + bench.beats.size() + offer_valid);
    start_bist(update_cycle);
    bench.put_query(200, 0, 2047, 0);
    wait_bist_done(update_cycle, bist_cycles);
    expect_status({96'd0, 8'hFF}, "BIST during a flush");
    bench.put_random_config();
    bench.end_beat();
    bench.put_query(300, 0, 2047, 1);
    bench.put_query(300, 0, 2047, 0);
    finish_run();
  endtask

  // Both resets from a random start, then each reset alone in mid-traffic
  task automatic run_resets();
    bit [255:0] captured;
    longint     update_cycle;
    longint     mark;

    // Random start
    garbage_mode = 1'b1;
    repeat (24) tap_push($urandom_range(0, 1), $urandom_range(0, 1), MARK_NONE);
    repeat (4) tap_push(1'b0, 1'b0, MARK_NONE);
    tap_run(captured);

    // Both resets together at their minimum lengths
    @(posedge clk);
    rst_request = 8;
    #(0.3);
    pulse_trst(20.0);
    wait_ready();
    tap_idle(1);
    check_idcode_selected();
    status_known = 1'b1;
    status_value = '0;
    expect_status('0, "after both resets");
    max_ready_low = 1000;
    bench.put_query(300, 0, 2047, 0);
    drain();

    // rst_n alone while rows are taken; the TAP keeps BYPASS
    select_ir(IR_BYPASS);
    for (int q = 0; q < 5; q++) bench.put_query(400, 0, 2047, 0);
    bench.end_beat();
    wait_accepted(bench.beats_accepted + 150);
    rst_request = 8;
    wait_ready();
    tap_dr(9, 256'h1FF, captured);
    if (captured[8:0] != 9'h1FE) fail($sformatf("rst_n disturbed the TAP: BYPASS scan gave %h", captured[8:0]));

    // rst_n alone while a flush is sent
    while (bench.pending.size() == 0) @(posedge clk);
    mark = bench.records_taken;
    while (bench.records_taken < mark + 20) @(posedge clk);
    rst_request = 8;
    wait_ready();

    // rst_n alone in a flush, then a query with no rows, so that every
    // partition answers with its flush-done entry alone
    drain();
    bench.put_query(400, 0, 2047, 2);
    bench.end_beat();
    while (bench.pending.size() == 0) @(posedge clk);
    mark = bench.records_taken;
    while (bench.records_taken < mark + 30) @(posedge clk);
    rst_request = 8;
    wait_ready();
    bench.put_random_config();
    bench.put_query(200, 0, 2047, 0);
    bench.put_query(400, 0, 2047, 0);
    bench.end_beat();

    // rst_n alone while out_ready is held low
    out_ready_mode = 2;
    out_ready_level = 1'b0;
    while (valid_run < 30) @(posedge clk);
    rst_request = 8;
    wait_ready();
    out_ready_mode = 0;

    // A longer rst_n
    wait_accepted(bench.beats_accepted + 40);
    rst_request = 25;
    wait_ready();
    drain();

    // trst_n alone in mid-traffic, with the TAP in Shift-DR
    for (int q = 0; q < 3; q++) bench.put_query(400, 0, 2047, 1);
    bench.end_beat();
    select_ir(IR_BYPASS);
    wait_accepted(bench.beats_accepted + 60);
    tap_push(1'b1, 1'b0, MARK_NONE);
    tap_push(1'b0, 1'b0, MARK_NONE);
    tap_push(1'b0, 1'b0, MARK_NONE);
    repeat (5) tap_push(1'b0, $urandom_range(0, 1), MARK_NONE);
    tap_run(captured);
    #(2.9);
    pulse_trst(20.0);
    tap_idle(1);
    check_idcode_selected();
    drain();

    // Both resets in mid-traffic
    for (int q = 0; q < 3; q++) bench.put_query(400, 0, 2047, 0);
    bench.end_beat();
    wait_accepted(bench.beats_accepted + 120);
    @(posedge clk);
    rst_request = 8;
    #(1.7);
    pulse_trst(20.0);
    wait_ready();
    tap_idle(1);
    check_idcode_selected();
    drain();

    // rst_n during BIST stops it and clears the status
    start_bist(update_cycle);
    wait_cycles(1500);
    rst_request = 8;
    wait_ready();
    status_known = 1'b1;
    status_value = '0;
    expect_status('0, "rst_n during BIST");
    bench.put_query(300, 0, 2047, 0);
    bench.put_query(300, 0, 2047, 2);
    drain();
    expect_status('0, "traffic after rst_n during BIST");

    // trst_n during BIST lets it finish
    start_bist(update_cycle);
    wait_cycles(1200);
    #(0.6);
    pulse_trst(20.0);
    tap_idle(1);
    wait_bist_done(update_cycle, mark);
    expect_status({96'd0, 8'hFF}, "trst_n during BIST");
    bench.put_random_config();
    bench.end_beat();
    bench.put_query(300, 0, 2047, 1);
    run_reset_cases();
  endtask

  // rst_n falls at each clk cycle offset of a BIST start crossing. A BIST that
  // survives shows as a query whose end-of-flush record does not come; the first
  // one runs to the end and later ones are stopped by another rst_n.
  task automatic run_reset_bist();
    bit [255:0] captured;
    bit [103:0] expected_status;
    longint     update_cycle;
    longint     bist_cycles;
    longint     waited;
    int         lost = 0;
    string      ran_offsets = "";
    start_run();
    select_ir(IR_BIST_CTRL);
    expected_status = '0;
    for (int offset = -12; offset <= 34; offset++) begin
      fork
        tap_dr(1, 256'd1, captured);
        begin
          @(tap_capture_event);
          wait_cycles(40 + offset);
          rst_request = 8;
        end
      join
      if (captured[0] != 1'b0) fail("BIST_CTRL captured 1");
      wait_ready();
      while (cycle < tap_update_cycle + 100) @(posedge clk);

      // An empty query ends the one that a BIST start may spoil
      bench.put_random_config();
      bench.end_beat();
      bench.put_query(40, 0, 2047, 0);
      bench.end_beat();
      waited = 0;
      while (!(bench.idle() && !offer_valid) && waited < 800) begin
        @(posedge clk);
        waited++;
      end
      if (waited < 800) begin
        lost++;
        expected_status = '0;
      end else if (ran_offsets == "") begin
        ran_offsets = $sformatf(" %0d", offset);
        drain();
        expect_status({96'd0, 8'hFF}, $sformatf("BIST after rst_n at offset %0d", offset));
        select_ir(IR_BIST_CTRL);
        expected_status = {96'd0, 8'hFF};
      end else begin
        ran_offsets = {ran_offsets, $sformatf(" %0d", offset)};
        rst_request = 8;
        wait_ready();
        expected_status = '0;
      end
    end
    $display("reset_bist: BIST ran at offsets%s; lost or stopped at %0d offsets", ran_offsets, lost);
    expect_status(expected_status, "after the sweep");

    // The unit recovers for a normal BIST
    start_bist(update_cycle);
    wait_bist_done(update_cycle, bist_cycles);
    if (bist_cycles > BIST_LIMIT) fail($sformatf("BIST took %0d cycles", bist_cycles));
    expect_status({96'd0, 8'hFF}, "BIST after the sweep");
    bench.put_query(300, 0, 2047, 0);
    run_crossing_cases();
  endtask

  // TAP controller, instruction decoding and data register lengths
  task automatic run_tap();
    bit [255:0] captured;
    bit [255:0] pattern;
    bit [15:0]  ir_out;
    int         length;
    int         paths[16][$];
    start_run();
    status_known = 1'b1;
    status_value = '0;
    fork
      begin
        for (int q = 0; q < 6; q++) begin
          bench.put_query(150, 0, 2047, q % 3);
          wait_cycles(2000);
        end
      end
    join_none

    // IDCODE after reset, followed by TDI
    pattern = {$urandom, $urandom};
    tap_dr(48, pattern, captured);
    if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after reset read %h", captured[31:0]));
    if (captured[47:32] != pattern[15:0]) fail("IDCODE register does not pass TDI after 32 bits");

    // Instruction register capture and length
    tap_ir(8, 16'hF6, ir_out);
    if (ir_out[3:0] != 4'b0001) fail($sformatf("instruction register captured %b", ir_out[3:0]));
    if (ir_out[7:4] != 4'b0110) fail("instruction register is not 4 bits long");
    pattern = {$urandom, $urandom};
    tap_dr(9, pattern, captured);
    if (captured[0] != 1'b0 || captured[8:1] != pattern[7:0]) fail("BYPASS after an 8-bit instruction scan");

    // Every code: capture value and length; BIST_CTRL is left at 0
    for (int code = 0; code < 16; code++) begin
      select_ir(code[3:0]);
      length = dr_length(code[3:0]);
      pattern = {$urandom, $urandom, $urandom};
      pattern[length + 11] = 1'b0;
      tap_dr(length + 12, pattern, captured);
      if (code == IR_IDCODE) begin
        if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE read %h", captured[31:0]));
      end else if (code == IR_BIST_STATUS) begin
        if (captured[103:0] != '0) fail("BIST_STATUS not zero with no BIST");
      end else if (captured[0] != 1'b0) begin
        fail($sformatf("code %b captured 1", code[3:0]));
      end
      for (int i = 0; i < 12; i++) begin
        if (captured[length + i] != pattern[i]) fail($sformatf("code %b: data register is not %0d bits long", code[3:0], length));
      end
    end

    // Test-Logic-Reset through five TMS ones from every state
    paths[TLR] = {1, 1, 1};
    paths[RTI] = {};
    paths[SELDR] = {1};
    paths[CAPDR] = {1, 0};
    paths[SHDR] = {1, 0, 0};
    paths[EX1DR] = {1, 0, 1};
    paths[PAUDR] = {1, 0, 1, 0};
    paths[EX2DR] = {1, 0, 1, 0, 1};
    paths[UPDR] = {1, 0, 1, 1};
    paths[SELIR] = {1, 1};
    paths[CAPIR] = {1, 1, 0};
    paths[SHIR] = {1, 1, 0, 0};
    paths[EX1IR] = {1, 1, 0, 1};
    paths[PAUIR] = {1, 1, 0, 1, 0};
    paths[EX2IR] = {1, 1, 0, 1, 0, 1};
    paths[UPIR] = {1, 1, 0, 1, 1};
    for (int state = 0; state < 16; state++) begin
      select_ir(IR_BYPASS);
      foreach (paths[state][i]) tap_push(paths[state][i][0], 1'b0, MARK_NONE);
      tap_run(captured);
      if (tap_state != state) fail("bench TAP path is wrong");
      tap_reset_by_tms();
      check_idcode_selected();
    end

    // Random walk, checked by the monitor; BIST_CTRL only ever shifts zeros
    select_ir(IR_BYPASS);
    repeat (400) begin
      bit data;
      data = $urandom_range(0, 1);
      if (model_ir == IR_BIST_CTRL) data = 1'b0;
      tap_push($urandom_range(0, 1), data, MARK_NONE);
      tap_run(captured);
    end
    tap_reset_by_tms();
    check_idcode_selected();
    if (bist_starts != 0) fail("BIST started in the TAP run");
    expect_status('0, "end of the TAP run");
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Reset cases, run at the end of the resets run
  //--------------------------------------------------------------------------

  // Beats on the pins in the first cycle after rst_n rises
  bit     rst_n_seen = 1'b1;
  longint releases_offered = 0;

  always @(posedge clk) begin
    if (rst_n && !rst_n_seen && in_valid) releases_offered++;
    rst_n_seen = rst_n;
  end

  // rst_n for the given cycles, with a new query offered from the first cycle
  // after it, led by a configuration packet when asked
  task automatic reset_with_offer(input int low_cycles, input int rows, input bit packet_first);
    longint offered;
    offered = releases_offered;
    in_gap_percent = 0;
    rst_request = low_cycles;
    while (rst_n) @(posedge clk);
    if (packet_first) bench.put_random_config();
    bench.put_query(rows, 0, 2047, $urandom_range(0, 2));
    bench.end_beat();
    wait_ready();
    if (releases_offered != offered + 1) fail("no beat on the pins in the first cycle after rst_n");
  endtask

  // One random TAP step; BIST_CTRL only ever shifts zeros
  task automatic tap_random_step();
    bit [255:0] unused;
    bit         data;
    data = $urandom_range(0, 1);
    if (model_ir == IR_BIST_CTRL) data = 1'b0;
    tap_push($urandom_range(0, 1), data, MARK_NONE);
    tap_run(unused);
  endtask

  // trst_n at its minimum, released 9 ns before a rising edge of tck that
  // sees TMS low, so the controller leaves Test-Logic-Reset on that edge
  task automatic trst_then_access();
    @(negedge tck);
    #(1.0);
    tms = 1'b1;
    trst_n = 1'b0;
    #(20.0);
    trst_n = 1'b1;
    tms = 1'b0;
    check_idcode_selected();
  endtask

  // rst_n at each cycle from a flush's configuration packet being taken to
  // its first records, then at wider steps through the flush
  task automatic reset_sweep_flush();
    int     offsets[$];
    longint taken;
    for (int d = 0; d <= 47; d++) offsets.push_back(d);
    for (int d = 56; d <= 400; d += 24) offsets.push_back(d);
    foreach (offsets[i]) begin
      bench.put_random_rows(100, 0, 2047, i % 3);
      bench.put_random_config();
      bench.end_beat();
      taken = bench.beats_accepted + bench.beats.size() + offer_valid;
      wait_accepted(taken);
      wait_cycles(offsets[i]);
      reset_with_offer(8, 40, i % 2);
      drain();
    end
  endtask

  // Test-Logic-Reset by TMS while rows and a flush are in flight; IDCODE is
  // read in the first cycles after
  task automatic tms_reset_in_traffic();
    for (int i = 0; i < 3; i++) begin
      select_ir(IR_BYPASS);
      for (int q = 0; q < 2; q++) bench.put_query(300, 0, 2047, q);
      bench.end_beat();
      wait_accepted(bench.beats_accepted + 40 + 50 * i);
      tap_reset_by_tms();
      check_idcode_selected();
      drain();
    end
  endtask

  // Both resets at their minimum lengths, trst_n falling from 21 ns before
  // rst_n to 14 ns after it
  task automatic both_resets_sweep();
    real lead[$] = '{-21.3, -9.7, -3.1, 0.4, 2.6, 4.9, 7.3, 9.8, 14.2};
    foreach (lead[i]) begin
      select_ir(IR_BYPASS);
      bench.put_query(300, 0, 2047, i % 3);
      bench.end_beat();
      wait_accepted(bench.beats_accepted + 30);
      @(posedge clk);
      fork
        begin
          wait_cycles(30);
          #(0.1);
          rst_request = 8;
        end
        begin
          #(30.5 + lead[i]);
          pulse_trst(20.0);
        end
      join
      wait_ready();
      tap_idle(1);
      check_idcode_selected();
      drain();
    end
  endtask

  // Random traffic and TAP steps from a fresh seed, then a reset at a random
  // cycle, of kind 0 rst_n, 1 trst_n, 2 TMS, 3 rst_n and trst_n, 4 rst_n and
  // TMS in turn. From the sixth round on, rounds that end in rst_n drive the
  // stream pins at random, against no model.
  task automatic reset_random_rounds(input int rounds);
    int     kind;
    int     length;
    int     low;
    bit     garbage;
    longint stop;
    for (int round = 0; round < rounds; round++) begin
      void'($urandom(seed * 1000 + round));
      kind = round % 5;
      garbage = round >= 5 && kind != 1 && kind != 2;
      length = $urandom_range(50, 2500);
      $display("reset round %0d: seed %0d, kind %0d after %0d cycles", round, seed * 1000 + round, kind, length);

      // Random start
      select_ir(IR_BYPASS);
      if (garbage) begin
        checks_on = 1'b0;
        garbage_mode = 1'b1;
      end else begin
        in_gap_percent = $urandom_range(0, 30);
        bench.empty_lane_percent = $urandom_range(0, 30);
        out_ready_mode = 1;
        out_ready_percent = $urandom_range(10, 100);
        for (int q = 0; q < 4; q++) begin
          low = $urandom_range(0, 2000);
          bench.put_query($urandom_range(20, 400), low, low + $urandom_range(0, 47), q % 3);
        end
        bench.end_beat();
      end
      stop = cycle + length;
      while (cycle < stop) tap_random_step();

      // Reset
      case (kind)
        0: begin
          rst_request = $urandom_range(0, 2) == 0 ? $urandom_range(9, 30) : 8;
          wait_ready();
          tap_reset_by_tms();
        end
        1: begin
          #($urandom_range(0, 19) + 0.37);
          pulse_trst(20.0);
          tap_idle(1);
        end
        2: tap_reset_by_tms();
        3: begin
          rst_request = 8;
          #($urandom_range(0, 12) + 0.21);
          pulse_trst(20.0);
          wait_ready();
          tap_idle(1);
        end
        default: begin
          rst_request = 8;
          tap_reset_by_tms();
          wait_ready();
        end
      endcase
      check_idcode_selected();

      // Recovery
      in_gap_percent = 0;
      bench.empty_lane_percent = 0;
      out_ready_mode = 0;
      bench.put_query(200, 0, 2047, round % 3);
      drain();
    end
  endtask

  task automatic run_reset_cases();
    drain();
    cycle_limit = cycle + 400000;
    max_ready_low = 0;
    status_known = 1'b0;

    reset_sweep_flush();
    tms_reset_in_traffic();
    trst_then_access();
    select_ir(IR_BYPASS);
    trst_then_access();
    both_resets_sweep();
    reset_random_rounds(10);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Resets across the clk and tck crossings
  //--------------------------------------------------------------------------

  // A query sent once a start pulse is over ends within 800 cycles, unless
  // BIST holds the partitions
  task automatic bist_holds_traffic(output bit running);
    longint waited;
    bench.put_random_config();
    bench.end_beat();
    bench.put_query(40, 0, 2047, 0);
    bench.end_beat();
    waited = 0;
    while (!(bench.idle() && !offer_valid) && waited < 800) begin
      @(posedge clk);
      waited++;
    end
    running = waited >= 800;
  endtask

  // rst_n falls at each cycle offset from the edge of tck that enters
  // Update-DR of BIST_CTRL. The start pulse rises 10 to 20 cycles after that
  // edge and is 20 cycles wide. Falling 6 or more cycles before the edge,
  // rst_n leaves the unit ready before the pulse can rise, so BIST must run.
  // Falling 15 or more cycles after the edge, it must leave BIST stopped:
  // either BIST began and was stopped, or the pulse was still high when rst_n
  // ended and is not new. Between the two, either outcome passes.
  task automatic start_sweep_rst();
    bit [255:0] captured;
    bit         running;
    string      ran = "";
    status_known = 1'b0;
    select_ir(IR_BIST_CTRL);
    for (int offset = -16; offset <= 44; offset++) begin
      fork
        tap_dr(1, 256'd1, captured);
        begin
          @(tap_capture_event);
          wait_cycles(40 + offset);
          rst_request = 8;
        end
      join
      wait_ready();
      while (cycle < tap_update_cycle + 100) @(posedge clk);
      bist_holds_traffic(running);
      if (running) ran = {ran, $sformatf(" %0d", offset)};
      if (offset <= -6 && !running) fail($sformatf("rst_n ended before a start pulse (offset %0d) and BIST did not run", offset));
      if (offset >= 15 && running) fail($sformatf("BIST runs after rst_n at offset %0d from the start's Update-DR", offset));
      if (running) begin
        rst_request = 8;
        wait_ready();
      end
      drain();
    end
    $display("start crossing, rst_n: BIST ran at offsets%s", ran);
  endtask

  // trst_n falls at each cycle offset from the edge of tck that enters
  // Update-DR of BIST_CTRL. Before that edge there is no update, so BIST must
  // not run. From 23 cycles on, the pulse has crossed and BIST must run.
  task automatic start_sweep_trst();
    bit [255:0] captured;
    bit         running;
    string      ran = "";
    status_known = 1'b0;
    for (int offset = -20; offset <= 44; offset++) begin
      select_ir(IR_BIST_CTRL);
      fork
        tap_dr(1, 256'd1, captured);
        begin
          @(tap_capture_event);
          wait_cycles(40 + offset);
          #(0.3);
          tap_commands.delete();
          pulse_trst(20.0);
        end
      join
      tap_idle(1);
      while (cycle < tap_update_cycle + 100) @(posedge clk);
      bist_holds_traffic(running);
      if (running) ran = {ran, $sformatf(" %0d", offset)};
      if (offset < 0 && running) fail($sformatf("trst_n before Update-DR (offset %0d) and BIST runs", offset));
      if (offset >= 23 && !running) fail($sformatf("trst_n at offset %0d, after the start had crossed, and BIST did not run", offset));
      if (running) begin
        rst_request = 8;
        wait_ready();
      end
      drain();
    end
    $display("start crossing, trst_n: BIST ran at offsets%s", ran);
  endtask

  // BIST to its end with Test-Logic-Reset by TMS right after the start and
  // again while it runs. Returns the cycles from the start's Update-DR to the
  // first beat taken after BIST, which ends that long after every later start.
  task automatic status_reference(output longint resume_delay);
    longint update_cycle;
    longint bist_cycles;
    int     starts_before;
    starts_before = bist_starts;
    start_bist(update_cycle);
    tap_reset_by_tms();
    wait_cycles(100);
    bench.log_accepts = 1'b1;
    bench.accept_cycles.delete();
    bench.put_random_config();
    bench.put_query(400, 0, 2047, 0);
    bench.end_beat();
    wait_cycles(1500);
    tap_reset_by_tms();
    check_idcode_selected();
    wait_bist_done(update_cycle, bist_cycles);
    if (bist_starts != starts_before + 1) fail("Test-Logic-Reset by TMS started BIST");
    resume_delay = -1;
    for (int i = 1; i < bench.accept_cycles.size() && resume_delay < 0; i++) begin
      if (bench.accept_cycles[i] - bench.accept_cycles[i - 1] > 1000) resume_delay = bench.accept_cycles[i] - update_cycle;
    end
    bench.log_accepts = 1'b0;
    if (resume_delay < 0) fail("no stall of the stream seen while BIST ran");
    $display("status crossing: BIST started at cycle %0d, rows taken again %0d cycles after", update_cycle, resume_delay);
    drain();
    status_known = 1'b1;
    status_value = {96'd0, 8'hFF};
    expect_status({96'd0, 8'hFF}, "BIST with Test-Logic-Reset by TMS");
  endtask

  // trst_n at each cycle from one tck period before the Capture-DR of
  // BIST_STATUS into the first shift, with every done bit set. Bits shifted
  // before the reset are checked by the TAP monitor, and the status read
  // afterwards must be unchanged.
  task automatic status_sweep_trst();
    bit [255:0] captured;
    for (int offset = -25; offset <= 25; offset++) begin
      select_ir(IR_BIST_STATUS);
      fork
        tap_dr(8, '0, captured);
        begin
          @(negedge tck);
          wait_cycles(50 + offset);
          #(0.3);
          tap_commands.delete();
          pulse_trst(20.0);
        end
      join
      tap_idle(1);
      select_ir(IR_BIST_STATUS);
      tap_dr(8, '0, captured);
      if (captured[7:0] != 8'hFF) fail($sformatf("done bits %b after trst_n at offset %0d from Capture-DR", captured[7:0], offset));
    end
  endtask

  // rst_n at every third cycle from 18 before to 42 after the point where
  // the reference BIST let rows in again, which spans the done bits rising
  // and crossing into tck, so every phase of a tck period is met. A read is
  // started so that its Capture-DR comes 9 to 29 cycles after rst_n falls,
  // while the cleared done bits are crossing. It may show any done bit, but
  // no fail bit. The next read must show zero, and the stream must carry on
  // exactly.
  task automatic status_sweep_rst(input longint resume_delay);
    bit [255:0] captured;
    longint     update_cycle;
    longint     fall;
    string      seen = "";
    for (int offset = -18; offset <= 42; offset += 3) begin
      start_bist(update_cycle);
      wait_cycles(100);
      select_ir(IR_BIST_STATUS);
      bench.put_random_config();
      bench.put_query(400, 0, 2047, 1);
      bench.end_beat();
      status_known = 1'b0;
      fall = update_cycle + resume_delay + offset;
      while (cycle < fall - 41) @(posedge clk);
      fork
        tap_dr(20, '0, captured);
        begin
          while (cycle < fall) @(posedge clk);
          rst_request = 8;
        end
      join
      if (captured[19:8] != 12'd0) fail($sformatf("fail bits %h in the read as rst_n fell at offset %0d", captured[19:8], offset));
      seen = {seen, $sformatf(" %0d:%h", offset, captured[7:0])};
      status_known = 1'b1;
      status_value = '0;
      tap_dr(20, '0, captured);
      if (captured[19:0] != 20'd0) fail($sformatf("status %h after rst_n at offset %0d from the end of BIST", captured[19:0], offset));
      wait_ready();
      drain();
    end
    $display("status crossing, rst_n: done bits read as rst_n fell, by offset:%s", seen);
  endtask

  task automatic run_crossing_cases();
    longint resume_delay;
    drain();
    cycle_limit = cycle + 600000;
    max_ready_low = 0;

    start_sweep_rst();
    start_sweep_trst();
    status_reference(resume_delay);
    status_sweep_trst();
    status_sweep_rst(resume_delay);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!bench.hash_ok()) fail("bench group hash disagrees with the specification");
    case (test_name)
      "workload":     run_workload();
      "in_order":     run_in_order();
      "flush_pairs":  run_flush_pairs();
      "settings":     run_settings();
      "out_stall":    run_out_stall();
      "bist":         run_bist();
      "bist_traffic": run_bist_traffic();
      "resets":       run_resets();
      "reset_bist":   run_reset_bist();
      "tap":          run_tap();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
