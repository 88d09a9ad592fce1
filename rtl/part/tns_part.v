// Partition of the grouped top-N selector: row buffers, merge pipeline, flush and BIST
// Rows enter a six-entry request buffer and are appended to their slot's
// buffer, one bank per row. A full buffer is queued for a merge that reads all
// banks at once, sorts them and merges them with the slot's retained list. A
// flush walks every occupied slot through the same pipeline to the result port.
module tns_part #(
  parameter NETWORK_WIDTH = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        req_valid,
  input  wire        req_kind,
  input  wire [7:0]  req_slot,
  input  wire [31:0] req_key,
  input  wire [31:0] req_id,
  input  wire [3:0]  req_n,
  input  wire        req_descending,
  output wire        req_credit,

  output wire        res_valid,
  output wire [7:0]  res_slot,
  output wire [2:0]  res_rank,
  output wire [31:0] res_key,
  output wire [31:0] res_id,
  output wire        res_last,
  output wire        res_flush_done,
  input  wire        res_credit,

  input  wire        bist_start,
  output wire        bist_done,
  output wire [11:0] bist_fail,

  input  wire        scan_en,
  input  wire        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]  scan_out
);

  localparam [3:0] FULL = NETWORK_WIDTH[3:0];

  genvar i;

  // Input register
  reg        reset_n;
  reg        req_valid_q;
  reg        req_kind_q;
  reg [7:0]  req_slot_q;
  reg [31:0] req_key_q;
  reg [31:0] req_id_q;
  reg [3:0]  req_n_q;
  reg        req_descending_q;
  reg        res_credit_q;
  reg        bist_start_q;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The input strobes leave reset with the pin, a cycle ahead of the rest, so an entry in
  // the first cycle after reset reaches the request buffer as it leaves reset
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      res_credit_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      res_credit_q <= res_credit;
      bist_start_q <= bist_start;
    end
  end

  always @(posedge clk) begin
    req_kind_q <= req_kind;
    req_slot_q <= req_slot;
    req_key_q <= req_key;
    req_id_q <= req_id;
    req_n_q <= req_n;
    req_descending_q <= req_descending;
  end

  // Request buffer, a flush keeps its settings in the key field
  wire        head_valid;
  wire [72:0] head_entry;
  wire        head_kind;
  wire [7:0]  head_slot;
  wire [31:0] head_key;
  wire [31:0] head_id;
  wire        append;
  wire        done_sent;
  wire [31:0] entry_key;

  assign entry_key = req_kind_q ? {27'd0, req_descending_q, req_n_q} : req_key_q;
  assign head_kind = head_entry[72];
  assign head_slot = head_entry[71:64];
  assign head_key = head_entry[63:32];
  assign head_id = head_entry[31:0];

  tns_part_request_buffer u_request_buffer (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (req_valid_q),
    .push_entry ({req_kind_q, req_slot_q, entry_key, req_id_q}),
    .pop        (append | done_sent),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .credit     (req_credit)
  );

  // Merge issue
  wire       pending_empty;
  wire       pending_full;
  wire [7:0] pending_slot;
  wire       merge_grant;
  wire       scoreboard_empty;
  wire       walk_valid;
  wire [7:0] walk_slot;
  wire       issue;
  wire [7:0] issue_slot;
  wire [3:0] fill_read;

  assign issue = merge_grant | walk_valid;
  assign issue_slot = walk_valid ? walk_slot : pending_slot;

  tns_part_scoreboard u_scoreboard (
    .clk          (clk),
    .rst_n        (reset_n),
    .request      (~pending_empty),
    .request_slot (pending_slot),
    .grant        (merge_grant),
    .empty        (scoreboard_empty)
  );

  // Append
  wire [NETWORK_WIDTH-1:0] bank_write;
  wire [3:0]               fill_next;
  wire                     slot_complete;
  wire                     bist_busy;

  tns_part_append #(.NETWORK_WIDTH(NETWORK_WIDTH)) u_append (
    .head_row      (head_valid & ~head_kind),
    .fill          (fill_read),
    .issue         (issue),
    .bist_busy     (bist_busy),
    .pending_full  (pending_full),
    .append        (append),
    .bank_write    (bank_write),
    .fill_next     (fill_next),
    .slot_complete (slot_complete)
  );

  tns_part_pending u_pending (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (slot_complete),
    .push_slot (head_slot),
    .pop       (merge_grant),
    .head_slot (pending_slot),
    .empty     (pending_empty),
    .full      (pending_full)
  );

  // Counts
  wire         bist_clear;
  wire         retained_read;
  wire         retained_clear;
  wire [7:0]   retained_read_slot;
  wire [3:0]   retained_count;
  wire         final_valid;
  wire         final_flush;
  wire [7:0]   final_slot;
  wire         final_descending;
  wire [3:0]   final_count;
  wire [511:0] final_records;
  wire         retained_write;
  wire [255:0] occupied;

  assign retained_write = final_valid & ~final_flush;

  tns_part_counts u_counts (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .clear                (bist_clear),
    .fill_write           (append | issue),
    .fill_write_slot      (issue ? issue_slot : head_slot),
    .fill_write_value     (issue ? 4'd0 : fill_next),
    .fill_read_slot       (walk_valid ? walk_slot : head_slot),
    .fill_read_value      (fill_read),
    .retained_write       (retained_write | retained_clear),
    .retained_write_slot  (retained_write ? final_slot : retained_read_slot),
    .retained_write_value (retained_write ? final_count : 4'd0),
    .retained_read_slot   (retained_read_slot),
    .retained_read_value  (retained_count),
    .occupied             (occupied)
  );

  // Flush walk
  wire       flush_active;
  wire       done_request;
  wire       list_done;
  wire [3:0] query_n;
  wire       query_descending;

  tns_part_flush_walk u_flush_walk (
    .clk              (clk),
    .rst_n            (reset_n),
    .head_flush       (head_valid & head_kind),
    .head_settings    (head_key[4:0]),
    .pending_empty    (pending_empty),
    .scoreboard_empty (scoreboard_empty),
    .bist_busy        (bist_busy),
    .occupied         (occupied),
    .list_done        (list_done),
    .done_sent        (done_sent),
    .walk_valid       (walk_valid),
    .walk_slot        (walk_slot),
    .flush_active     (flush_active),
    .done_request     (done_request),
    .query_n          (query_n),
    .query_descending (query_descending)
  );

  // Merge pipeline
  wire [NETWORK_WIDTH*64-1:0] bank_data;
  wire [NETWORK_WIDTH*64-1:0] bank_capture;
  wire [511:0]                retained_data;
  wire [511:0]                retained_capture;
  wire                        bist_capture;
  wire                        list_start;
  wire [63:0]                 list_first;
  wire [3:0]                  list_start_count;
  wire [7:0]                  list_start_slot;
  wire                        list_start_descending;

  tns_part_merge #(.NETWORK_WIDTH(NETWORK_WIDTH)) u_merge (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .issue_valid           (issue),
    .issue_flush           (walk_valid),
    .issue_slot            (issue_slot),
    .issue_fill            (walk_valid ? fill_read : FULL),
    .query_n               (query_n),
    .query_descending      (query_descending),
    .bank_data             (bank_data),
    .bist_capture          (bist_capture),
    .retained_read         (retained_read),
    .retained_clear        (retained_clear),
    .retained_read_slot    (retained_read_slot),
    .retained_count        (retained_count),
    .retained_data         (retained_data),
    .list_start            (list_start),
    .list_first            (list_first),
    .list_start_count      (list_start_count),
    .list_start_slot       (list_start_slot),
    .list_start_descending (list_start_descending),
    .final_valid           (final_valid),
    .final_flush           (final_flush),
    .final_slot            (final_slot),
    .final_descending      (final_descending),
    .final_count           (final_count),
    .final_records         (final_records),
    .bank_capture          (bank_capture),
    .retained_capture      (retained_capture)
  );

  // Result port
  tns_part_result u_result (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .credit_return         (res_credit_q),
    .list_start            (list_start),
    .list_first            (list_first),
    .list_start_count      (list_start_count),
    .list_start_slot       (list_start_slot),
    .list_start_descending (list_start_descending),
    .list_records          (final_records),
    .list_count            (final_count),
    .list_slot             (final_slot),
    .list_descending       (final_descending),
    .done_request          (done_request),
    .list_done             (list_done),
    .done_sent             (done_sent),
    .res_valid             (res_valid),
    .res_slot              (res_slot),
    .res_rank              (res_rank),
    .res_key               (res_key),
    .res_id                (res_id),
    .res_last              (res_last),
    .res_flush_done        (res_flush_done)
  );

  // BIST engine
  wire         bist_run;
  wire         bist_write;
  wire [7:0]   bist_address;
  wire [63:0]  bist_bank_data;
  wire [127:0] bist_retained_data;

  tns_part_bist #(.NETWORK_WIDTH(NETWORK_WIDTH)) u_bist (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .start            (bist_start_q),
    .flush_active     (flush_active),
    .pending_empty    (pending_empty),
    .scoreboard_empty (scoreboard_empty),
    .bank_capture     (bank_capture),
    .retained_capture (retained_capture),
    .busy             (bist_busy),
    .run              (bist_run),
    .capture          (bist_capture),
    .clear_counts     (bist_clear),
    .write            (bist_write),
    .address          (bist_address),
    .bank_data        (bist_bank_data),
    .retained_data    (bist_retained_data),
    .done             (bist_done),
    .fail             (bist_fail)
  );

  // Banks, written at append and read together at merge issue
  wire [7:0]  bank_address;
  wire [63:0] bank_write_data;

  assign bank_address = issue ? issue_slot : head_slot;
  assign bank_write_data = {head_key ^ {32{query_descending}}, head_id};

  generate
    for (i = 0; i < NETWORK_WIDTH; i = i + 1) begin : g_bank
      tns_sram_256x64 u_bank (
        .clk          (clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .enable       (issue | bank_write[i]),
        .write        (bank_write[i]),
        .address      (bank_address),
        .write_data   (bank_write_data),
        .bist_enable  (bist_run),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_bank_data),
        .read_data    (bank_data[64*i +: 64])
      );
    end
  endgenerate

  // Retained lists, read at M3 and written at M8
  wire [7:0] retained_address;

  assign retained_address = retained_write ? final_slot : retained_read_slot;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_retained
      tns_sram_256x128 u_retained (
        .clk          (clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .enable       (retained_read | retained_write),
        .write        (retained_write),
        .address      (retained_address),
        .write_data   (final_records[128*i +: 128]),
        .bist_enable  (bist_run),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_retained_data),
        .read_data    (retained_data[128*i +: 128])
      );
    end
  endgenerate

  assign scan_out = 4'd0;

endmodule
