// Counts of the cycles in which requests meet on one resource, bound into the RTL for the bench runs

module tns_part_collisions (
  input wire        clk,
  input wire        reset_n,
  input wire        head_valid,
  input wire        head_kind,
  input wire [7:0]  head_slot,
  input wire [3:0]  fill_read,
  input wire        issue,
  input wire [7:0]  issue_slot,
  input wire        walk_valid,
  input wire        merge_grant,
  input wire        append,
  input wire        bist_busy,
  input wire        pending_full,
  input wire        pending_empty,
  input wire [7:0]  pending_slot,
  input wire        scoreboard_empty,
  input wire        flush_active,
  input wire [2:0]  request_fill,
  input wire [19:0] ages,
  input wire [39:0] slots,
  input wire        list_waiting,
  input wire        credit_available,
  input wire [1:0]  bist_state,
  input wire        bist_start
);

  localparam [1:0] BIST_WAIT = 2'd1;

  longint count [string];
  longint last_issue [256];
  longint cycle = 0;
  longint shortest_spacing = 999999;

  initial begin
    foreach (last_issue[slot]) last_issue[slot] = -999999;
  end

  function automatic bit in_flight(input [7:0] slot, input [3:0] below);
    in_flight = 1'b0;
    for (int entry = 0; entry < 5; entry++)
      if (ages[4*entry +: 4] != 0 && ages[4*entry +: 4] < below && slots[8*entry +: 8] == slot) in_flight = 1'b1;
  endfunction

  function automatic bit age_seen(input [3:0] age);
    age_seen = 1'b0;
    for (int entry = 0; entry < 5; entry++)
      if (ages[4*entry +: 4] == age) age_seen = 1'b1;
  endfunction

  function automatic bit entries_full();
    entries_full = 1'b1;
    for (int entry = 0; entry < 5; entry++)
      if (ages[4*entry +: 4] == 0) entries_full = 1'b0;
  endfunction

  task automatic note(input string name, input bit seen);
    if (!count.exists(name)) count[name] = 0;
    if (seen) count[name]++;
  endtask

  wire head_row = head_valid & ~head_kind;
  wire head_flush = head_valid & head_kind;

  always @(posedge clk) begin
    cycle++;
    if (reset_n) begin
      note("append_meets_issue", head_row & issue & (fill_read <= 4'd7) & ~bist_busy);
      note("ninth_row_waits", head_row & (fill_read == 4'd8));
      note("append_to_slot_in_flight", append & in_flight(head_slot, 4'd9));
      note("same_slot_in_flight", issue & ~walk_valid & in_flight(issue_slot, 4'd9));
      note("same_slot_rule_holds_issue", ~pending_empty & in_flight(pending_slot, 4'd6));
      note("write_gap_holds_issue", ~pending_empty & ~merge_grant & age_seen(4'd5));
      note("scoreboard_full_holds_issue", ~pending_empty & entries_full());
      note("pending_full_holds_row", head_row & (fill_read == 4'd7) & pending_full & ~issue & ~bist_busy);
      note("flush_waits_for_merges", head_flush & ~flush_active & ~bist_busy & (~pending_empty | ~scoreboard_empty));
      note("rows_wait_behind_flush", flush_active & (request_fill >= 3'd2));
      note("request_credits_zero", request_fill == 3'd6);
      note("result_credits_zero", list_waiting & ~credit_available);
      note("bist_waits_for_traffic", (bist_state == BIST_WAIT) & (~pending_empty | ~scoreboard_empty | flush_active));
      note("rows_wait_for_bist", bist_busy & head_row);
      note("flush_waits_for_bist", bist_busy & head_flush & ~flush_active);
      note("bist_start_while_busy", bist_start & bist_busy);
      if (issue & ~walk_valid) begin
        if (cycle - last_issue[issue_slot] < shortest_spacing) shortest_spacing = cycle - last_issue[issue_slot];
        last_issue[issue_slot] = cycle;
      end
    end
  end

  final begin
    foreach (count[name]) $display("COLLISION %s %0d", name, count[name]);
    $display("COLLISION same_slot_spacing_min %0d", shortest_spacing);
  end

endmodule

module tns_dispatch_collisions (
  input wire         clk,
  input wire         rst_n,
  input wire         beat_valid,
  input wire [307:0] beat,
  input wire [3:0]   taken,
  input wire         go,
  input wire         beat_pop,
  input wire [3:0]   step,
  input wire [3:0]   lane_row,
  input wire [3:0]   lane_config,
  input wire [7:0]   room,
  input wire         flush_open
);

  longint count [string];

  task automatic note(input string name, input bit seen);
    if (!count.exists(name)) count[name] = 0;
    if (seen) count[name]++;
  endtask

  function automatic bit group_twice();
    group_twice = 1'b0;
    for (int first = 0; first < 4; first++)
      for (int second = first + 1; second < 4; second++)
        if (step[first] & step[second] & lane_row[first] & lane_row[second] &&
            beat[77*first+64 +: 11] == beat[77*second+64 +: 11]) group_twice = 1'b1;
  endfunction

  wire [3:0] pending = {4{beat_valid}} & ~taken;
  wire       step_config = |(step & lane_config);
  wire [2:0] configs = lane_config[0] + lane_config[1] + lane_config[2] + lane_config[3];

  always @(posedge clk) begin
    if (rst_n) begin
      note("two_rows_one_group", go & group_twice());
      note("config_after_rows", go & step_config & |(step & lane_row));
      note("rows_after_config", go & step_config & |(pending & ~step & lane_row));
      note("two_configs_one_beat", beat_pop & (configs >= 3'd2));
      note("queue_credits_zero", beat_valid & ~(&room));
      note("config_waits_for_flush", beat_valid & (&room) & step_config & flush_open);
    end
  end

  final begin
    foreach (count[name]) $display("COLLISION %s %0d", name, count[name]);
  end

endmodule

module tns_queue_collisions (
  input wire       clk,
  input wire       rst_n,
  input wire       head_full,
  input wire [2:0] credit
);

  longint held = 0;

  always @(posedge clk) begin
    if (rst_n && head_full && credit == 3'd0) held++;
  end

  final $display("COLLISION partition_credits_zero %0d", held);

endmodule

module tns_stream_collisions (
  input wire clk,
  input wire rst_n,
  input wire out_valid,
  input wire out_ready,
  input wire end_of_flush,
  input wire flush_open
);

  longint held_in_flush = 0;
  longint end_held = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid && !out_ready && flush_open) held_in_flush++;
    if (rst_n && out_valid && !out_ready && end_of_flush) end_held++;
  end

  final begin
    $display("COLLISION out_ready_low_in_flush %0d", held_in_flush);
    $display("COLLISION end_of_flush_held %0d", end_held);
  end

endmodule

bind tns_part tns_part_collisions u_collisions (
  .clk              (clk),
  .reset_n          (reset_n),
  .head_valid       (head_valid),
  .head_kind        (head_kind),
  .head_slot        (head_slot),
  .fill_read        (fill_read),
  .issue            (issue),
  .issue_slot       (issue_slot),
  .walk_valid       (walk_valid),
  .merge_grant      (merge_grant),
  .append           (append),
  .bist_busy        (bist_busy),
  .pending_full     (pending_full),
  .pending_empty    (pending_empty),
  .pending_slot     (pending_slot),
  .scoreboard_empty (scoreboard_empty),
  .flush_active     (flush_active),
  .request_fill     (u_request_buffer.fill_level),
  .ages             ({u_scoreboard.g_entry[4].age, u_scoreboard.g_entry[3].age, u_scoreboard.g_entry[2].age,
                      u_scoreboard.g_entry[1].age, u_scoreboard.g_entry[0].age}),
  .slots            ({u_scoreboard.g_entry[4].slot, u_scoreboard.g_entry[3].slot, u_scoreboard.g_entry[2].slot,
                      u_scoreboard.g_entry[1].slot, u_scoreboard.g_entry[0].slot}),
  .list_waiting     (u_result.list_start | u_result.list_active | done_request),
  .credit_available (u_result.credit_available),
  .bist_state       (u_bist.state),
  .bist_start       (bist_start_q)
);

bind tns_dispatch tns_dispatch_collisions u_collisions (
  .clk         (clk),
  .rst_n       (rst_n),
  .beat_valid  (beat_valid),
  .beat        (beat),
  .taken       (taken),
  .go          (go),
  .beat_pop    (beat_pop),
  .step        (step),
  .lane_row    (lane_row),
  .lane_config (lane_config),
  .room        (room),
  .flush_open  (flush_open)
);

bind tns_req_queue tns_queue_collisions u_collisions (
  .clk       (clk),
  .rst_n     (rst_n),
  .head_full (head_full),
  .credit    (credit)
);

bind tns_top tns_stream_collisions u_collisions (
  .clk          (clk),
  .rst_n        (core_rst_n),
  .out_valid    (out_valid),
  .out_ready    (out_ready),
  .end_of_flush (out_data[79]),
  .flush_open   (u_dispatch.flush_open)
);
