// Result port: flush lists a record a cycle, then the flush-done entry, on result credits
// The first record of a flush list is taken straight from M7 when a credit is
// held, and the rest from the M7 register in rank order. The list is done when
// its last record has been sent, which lets the flush walk issue the next merge.
module tns_part_result (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         credit_return,

  input  wire         list_start,
  input  wire [63:0]  list_first,
  input  wire [3:0]   list_start_count,
  input  wire [7:0]   list_start_slot,
  input  wire         list_start_descending,

  input  wire [511:0] list_records,
  input  wire [3:0]   list_count,
  input  wire [7:0]   list_slot,
  input  wire         list_descending,

  input  wire         done_request,
  output wire         list_done,
  output wire         done_sent,

  output reg          res_valid,
  output reg  [7:0]   res_slot,
  output reg  [2:0]   res_rank,
  output reg  [31:0]  res_key,
  output reg  [31:0]  res_id,
  output reg          res_last,
  output reg          res_flush_done
);

  localparam [1:0] CREDITS = 2'd2;

  reg  [1:0]  credits;
  reg         list_active;
  reg  [2:0]  list_rank;
  wire        credit_available;
  wire        send_first;
  wire        send_next;
  wire        send;
  wire        first_last;
  wire        next_last;
  wire [63:0] next_record;

  assign credit_available = (credits != 2'd0) | credit_return;
  assign send_first = list_start & credit_available;
  assign send_next = list_active & credit_available;
  assign send = send_first | send_next | done_sent;
  assign done_sent = done_request & credit_available;

  assign first_last = list_start_count == 4'd1;
  assign next_last = ({1'b0, list_rank} + 4'd1) == list_count;
  assign next_record = list_records[64*list_rank +: 64];
  assign list_done = (send_first & first_last) | (send_next & next_last);

  // Credits and list position
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
      list_active <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      credits <= credits + {1'b0, credit_return} - {1'b0, send};
      res_valid <= send;
      if (list_start) begin
        list_active <= ~(send_first & first_last);
        list_rank <= {2'd0, send_first};
      end else if (send_next) begin
        list_active <= ~next_last;
        list_rank <= list_rank + 3'd1;
      end
    end
  end

  // Output register
  wire clk_result;

  tns_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always @(posedge clk_result) begin
    if (!rst_n) begin
      res_last <= 1'b0;
      res_flush_done <= 1'b0;
    end else if (send_first) begin
      res_slot <= list_start_slot;
      res_rank <= 3'd0;
      res_key <= list_first[63:32] ^ {32{list_start_descending}};
      res_id <= list_first[31:0];
      res_last <= first_last;
      res_flush_done <= 1'b0;
    end else if (send_next) begin
      res_slot <= list_slot;
      res_rank <= list_rank;
      res_key <= next_record[63:32] ^ {32{list_descending}};
      res_id <= next_record[31:0];
      res_last <= next_last;
      res_flush_done <= 1'b0;
    end else begin
      res_slot <= 8'd0;
      res_rank <= 3'd0;
      res_key <= 32'd0;
      res_id <= 32'd0;
      res_last <= 1'b0;
      res_flush_done <= 1'b1;
    end
  end

endmodule
