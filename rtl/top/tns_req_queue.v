// Request queue of one partition, up to four writes and one send a cycle
// DEPTH counts the output register, which drives the partition's request port,
// so the ring holds DEPTH-1 entries. When the ring is empty the first lane
// written also goes straight to the output register. The output register sends its
// entry when the queue holds a request credit of the partition, and every send
// is also the dispatcher's credit pulse for this queue.
module tns_req_queue #(
  parameter DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   write,
  input  wire [291:0] lane_entry,
  output reg          send,
  output reg  [72:0]  head,
  input  wire         req_credit
);

  localparam SLOTS = DEPTH - 1;
  localparam INDEX_WIDTH = (SLOTS > 8) ? 4 : (SLOTS > 4) ? 3 : 2;
  localparam [INDEX_WIDTH:0] LAST_SLOT = SLOTS - 1;
  localparam [INDEX_WIDTH:0] WRAP = SLOTS;

  reg [INDEX_WIDTH-1:0] write_index;
  reg [INDEX_WIDTH-1:0] read_index;
  reg [INDEX_WIDTH:0]   count;
  reg                   head_full;
  reg                   credit_back;
  reg [2:0]             credit;

  // first lane written, taken by the output register when the ring is empty
  wire       ring_empty = count == {INDEX_WIDTH+1{1'b0}};
  wire       head_free = !head_full | send;
  wire       bypass = ring_empty & head_free & (|write);
  wire [3:0] first = write & ~{|write[2:0], |write[1:0], write[0], 1'b0};

  wire [72:0] first_entry = ({73{first[0]}} & lane_entry[72:0]) | ({73{first[1]}} & lane_entry[145:73]) | ({73{first[2]}} & lane_entry[218:146]) | ({73{first[3]}} & lane_entry[291:219]);

  // place of each lane among this cycle's writes
  wire [INDEX_WIDTH:0] order0 = {INDEX_WIDTH+1{1'b0}};
  wire [INDEX_WIDTH:0] order1 = order0 + {{INDEX_WIDTH{1'b0}}, write[0]};
  wire [INDEX_WIDTH:0] order2 = order1 + {{INDEX_WIDTH{1'b0}}, write[1]};
  wire [INDEX_WIDTH:0] order3 = order2 + {{INDEX_WIDTH{1'b0}}, write[2]};
  wire [INDEX_WIDTH:0] written = order3 + {{INDEX_WIDTH{1'b0}}, write[3]};
  wire [4*INDEX_WIDTH+3:0] order = {order3, order2, order1, order0};

  wire [INDEX_WIDTH:0] write_sum = {1'b0, write_index} + written;
  wire [INDEX_WIDTH-1:0] write_index_next = (write_sum > LAST_SLOT) ? write_sum[INDEX_WIDTH-1:0] - WRAP[INDEX_WIDTH-1:0] : write_sum[INDEX_WIDTH-1:0];

  // ring storage, one clock gate an entry
  wire [73*SLOTS-1:0] storage;

  genvar lane;
  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      localparam [INDEX_WIDTH:0] NUMBER = slot;
      wire [INDEX_WIDTH:0] distance = (NUMBER >= {1'b0, write_index}) ? NUMBER - {1'b0, write_index} : NUMBER + WRAP - {1'b0, write_index};
      wire [3:0] hit;
      wire       slot_clk;
      reg [72:0] data;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_hit
        assign hit[lane] = write[lane] & (order[(INDEX_WIDTH+1)*lane+:INDEX_WIDTH+1] == distance);
      end

      tns_clock_gate u_gate (
        .clk         (clk),
        .enable      (|hit),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= ({73{hit[0]}} & lane_entry[72:0]) | ({73{hit[1]}} & lane_entry[145:73]) | ({73{hit[2]}} & lane_entry[218:146]) | ({73{hit[3]}} & lane_entry[291:219]);
      end

      assign storage[73*slot+:73] = data;
    end
  endgenerate

  // output register and partition credits
  // A bypassed entry is also written to the ring and read out of it at once.
  wire       load = head_free & !ring_empty;
  wire       read = load | bypass;
  wire       head_full_next = read | (head_full & !send);
  wire [2:0] credit_next = credit - {2'd0, send} + {2'd0, credit_back};
  wire       head_clk;

  tns_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head <= ring_empty ? first_entry : storage[73*read_index+:73];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= {INDEX_WIDTH{1'b0}};
      read_index <= {INDEX_WIDTH{1'b0}};
      count <= {INDEX_WIDTH+1{1'b0}};
      head_full <= 1'b0;
      send <= 1'b0;
      credit_back <= 1'b0;
      credit <= 3'd6;
    end else begin
      write_index <= write_index_next;
      read_index <= (read && read_index == LAST_SLOT[INDEX_WIDTH-1:0]) ? {INDEX_WIDTH{1'b0}} : read_index + {{INDEX_WIDTH-1{1'b0}}, read};
      count <= count + written - {{INDEX_WIDTH{1'b0}}, read};
      head_full <= head_full_next;
      send <= head_full_next & (credit_next != 3'd0);
      credit_back <= req_credit;
      credit <= credit_next;
    end
  end

endmodule
