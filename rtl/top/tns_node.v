// Spine node beside one east-west pair of partitions
// The node keeps the request queues of its west partition (NODE) and east
// partition (NODE + 4), registers every partition output, buffers results and
// merges them into the chain that runs north. Port vectors are {east, west}.
module tns_node #(
  parameter NODE = 0,
  parameter QUEUE_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   lane_valid,
  input  wire [3:0]   lane_flush,
  input  wire [11:0]  lane_partition,
  input  wire [31:0]  lane_slot,
  input  wire [127:0] lane_key,
  input  wire [127:0] lane_id,
  output wire [1:0]   queue_credit,
  input  wire         chain_in_valid,
  input  wire [79:0]  chain_in,
  output wire         chain_in_take,
  output wire         chain_out_valid,
  output wire [79:0]  chain_out,
  input  wire         chain_out_take,
  input  wire         bist_start,
  output reg  [1:0]   bist_done,
  output reg  [23:0]  bist_fail,
  output reg          part_rst_n,
  output reg          part_bist_start,
  output wire [1:0]   req_valid,
  output wire [1:0]   req_kind,
  output wire [15:0]  req_slot,
  output wire [63:0]  req_key,
  output wire [63:0]  req_id,
  output wire [7:0]   req_n,
  output wire [1:0]   req_descending,
  input  wire [1:0]   req_credit,
  input  wire [1:0]   res_valid,
  input  wire [15:0]  res_slot,
  input  wire [5:0]   res_rank,
  input  wire [63:0]  res_key,
  input  wire [63:0]  res_id,
  input  wire [1:0]   res_last,
  input  wire [1:0]   res_flush_done,
  output wire [1:0]   res_credit,
  input  wire [1:0]   part_bist_done,
  input  wire [23:0]  part_bist_fail
);

  localparam [2:0] WEST = NODE;
  localparam [2:0] EAST = NODE + 4;

  // node reset, registered once more inside the partitions
  always @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // BIST start and status
  always @(posedge clk) begin
    if (!part_rst_n) begin
      part_bist_start <= 1'b0;
      bist_done <= 2'd0;
    end else begin
      part_bist_start <= bist_start;
      bist_done <= part_bist_done;
    end
  end

  // fail bits are read only where done is set
  always @(posedge clk) begin
    bist_fail <= part_bist_fail;
  end

  // lane targets, flushes to both queues
  wire [3:0]   west_write;
  wire [3:0]   east_write;
  wire [291:0] lane_entry;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [2:0] partition = lane_partition[3*lane+2:3*lane];

      assign west_write[lane] = lane_valid[lane] & (lane_flush[lane] | (partition == WEST));
      assign east_write[lane] = lane_valid[lane] & (lane_flush[lane] | (partition == EAST));
      assign lane_entry[73*lane+72:73*lane] = {lane_flush[lane], lane_slot[8*lane+7:8*lane], lane_id[32*lane+31:32*lane], lane_key[32*lane+31:32*lane]};
    end
  endgenerate

  // request queues
  wire [145:0] head;

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_side
      wire [72:0] entry = head[73*side+72:73*side];

      tns_req_queue #(
        .DEPTH (QUEUE_DEPTH)
      ) u_queue (
        .clk        (clk),
        .rst_n      (part_rst_n),
        .scan_en    (scan_en),
        .write      (side == 0 ? west_write : east_write),
        .lane_entry (lane_entry),
        .send       (req_valid[side]),
        .head       (head[73*side+72:73*side]),
        .req_credit (req_credit[side])
      );

      assign req_kind[side] = entry[72];
      assign req_slot[8*side+7:8*side] = entry[71:64];
      assign req_id[32*side+31:32*side] = entry[63:32];
      assign req_key[32*side+31:32*side] = entry[31:0];
      assign req_n[4*side+3:4*side] = entry[3:0];
      assign req_descending[side] = entry[4];
    end
  endgenerate

  assign queue_credit = req_valid;

  // result buffers
  wire [1:0]   buffer_valid;
  wire [153:0] buffer_head;
  wire [1:0]   buffer_take;

  generate
    for (side = 0; side < 2; side = side + 1) begin : g_result
      tns_result_buffer u_buffer (
        .clk        (clk),
        .rst_n      (part_rst_n),
        .scan_en    (scan_en),
        .res_valid  (res_valid[side]),
        .res_entry  ({res_slot[8*side+7:8*side], res_rank[3*side+2:3*side], res_key[32*side+31:32*side], res_id[32*side+31:32*side], res_last[side], res_flush_done[side]}),
        .head_valid (buffer_valid[side]),
        .head       (buffer_head[77*side+76:77*side]),
        .take       (buffer_take[side]),
        .res_credit (res_credit[side])
      );
    end
  endgenerate

  // result chain
  tns_chain_merge #(
    .NODE (NODE)
  ) u_merge (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .west_valid      (buffer_valid[0]),
    .west_entry      (buffer_head[76:0]),
    .west_take       (buffer_take[0]),
    .east_valid      (buffer_valid[1]),
    .east_entry      (buffer_head[153:77]),
    .east_take       (buffer_take[1]),
    .chain_in_valid  (chain_in_valid),
    .chain_in        (chain_in),
    .chain_in_take   (chain_in_take),
    .chain_out_valid (chain_out_valid),
    .chain_out       (chain_out),
    .chain_out_take  (chain_out_take)
  );

endmodule
