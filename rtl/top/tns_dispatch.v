// Lane dispatcher with one credit counter per partition queue
// Each cycle the pending lanes of the head beat, up to and including the first
// configuration packet, go out together once every queue they need has credits
// for them. A packet needs one credit in all eight queues and also waits while
// the previous flush is open, that is until its end-of-flush record has left.
module tns_dispatch #(
  parameter QUEUE_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         beat_valid,
  input  wire [307:0] beat,
  output wire         beat_pop,
  input  wire [7:0]   credit_return,
  input  wire         flush_finished,
  output reg  [3:0]   lane_valid,
  output reg  [3:0]   lane_flush,
  output reg  [11:0]  lane_partition,
  output reg  [31:0]  lane_slot,
  output reg  [127:0] lane_key,
  output reg  [127:0] lane_id
);

  localparam [3:0] FULL_CREDIT = QUEUE_DEPTH;

  reg [3:0]  taken;
  reg        flush_open;

  // lane decode
  wire [3:0]   lane_row;
  wire [3:0]   lane_config;
  wire [11:0]  hash_partition;
  wire [31:0]  hash_slot;
  wire [127:0] entry_key;
  wire [127:0] entry_id;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [1:0]  kind = beat[77*lane+76:77*lane+75];
      wire [10:0] location = beat[77*lane+74:77*lane+64];
      wire [31:0] id = beat[77*lane+63:77*lane+32];
      wire [31:0] key = beat[77*lane+31:77*lane];
      wire [3:0]  size = key[3:0];
      wire [3:0]  clamped = (size == 4'd0) ? 4'd1 : (size > 4'd8) ? 4'd8 : size;

      assign lane_row[lane] = kind == 2'b01;
      assign lane_config[lane] = kind == 2'b10;
      assign hash_partition[3*lane+2:3*lane] = location[10:8];
      assign hash_slot[8*lane+7:8*lane] = location[7:0];
      assign entry_key[32*lane+31:32*lane] = lane_config[lane] ? {27'd0, key[4], clamped} : key;
      assign entry_id[32*lane+31:32*lane] = id;
    end
  endgenerate

  // pending lanes up to the first packet
  wire [3:0] pending = {4{beat_valid}} & ~taken;
  wire [3:0] blocked;

  assign blocked[0] = 1'b0;
  assign blocked[1] = pending[0] & lane_config[0];
  assign blocked[2] = blocked[1] | (pending[1] & lane_config[1]);
  assign blocked[3] = blocked[2] | (pending[2] & lane_config[2]);

  wire [3:0] step = pending & ~blocked;
  wire [3:0] step_row = step & lane_row;
  wire       step_config = |(step & lane_config);

  // credit counter and check for every queue
  wire [7:0] room;
  wire       go;

  genvar queue;
  generate
    for (queue = 0; queue < 8; queue = queue + 1) begin : g_queue
      localparam [2:0] PARTITION = queue;
      wire [3:0] hit;
      wire [2:0] need;
      reg  [3:0] credit;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_hit
        assign hit[lane] = step_row[lane] & (hash_partition[3*lane+2:3*lane] == PARTITION);
      end

      assign need = {2'd0, hit[0]} + {2'd0, hit[1]} + {2'd0, hit[2]} + {2'd0, hit[3]} + {2'd0, step_config};
      wire [3:0] credit_kept = credit + {3'd0, credit_return[queue]};
      wire [3:0] credit_used = credit_kept - {1'b0, need};

      assign room[queue] = credit >= {1'b0, need};

      always @(posedge clk) begin
        if (!rst_n) begin
          credit <= FULL_CREDIT;
        end else begin
          credit <= go ? credit_used : credit_kept;
        end
      end
    end
  endgenerate

  assign go = beat_valid & (&room) & !(step_config & flush_open);

  assign beat_pop = go & step[3];

  // lanes taken and the flush barrier
  always @(posedge clk) begin
    if (!rst_n) begin
      taken <= 4'd0;
      flush_open <= 1'b0;
    end else begin
      if (beat_pop) begin
        taken <= 4'd0;
      end else if (go) begin
        taken <= taken | step;
      end

      if (go & step_config) begin
        flush_open <= 1'b1;
      end else if (flush_finished) begin
        flush_open <= 1'b0;
      end
    end
  end

  // lane bus register
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
    end else begin
      lane_valid <= {4{go}} & (step_row | (step & lane_config));
    end
  end

  always @(posedge clk) begin
    lane_flush <= lane_config;
    lane_partition <= hash_partition;
    lane_slot <= hash_slot;
    lane_key <= entry_key;
    lane_id <= entry_id;
  end

endmodule
