// Mid-spine register for the lane bus to nodes 2 and 3, their credits and the end of a flush
module tns_spine_mid (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   lane_valid_in,
  input  wire [3:0]   lane_flush_in,
  input  wire [11:0]  lane_partition_in,
  input  wire [31:0]  lane_slot_in,
  input  wire [127:0] lane_key_in,
  input  wire [127:0] lane_id_in,
  output reg  [3:0]   lane_valid_out,
  output reg  [3:0]   lane_flush_out,
  output reg  [11:0]  lane_partition_out,
  output reg  [31:0]  lane_slot_out,
  output reg  [127:0] lane_key_out,
  output reg  [127:0] lane_id_out,
  input  wire [3:0]   credit_in,
  output reg  [3:0]   credit_out,
  input  wire         flush_finished_in,
  output reg          flush_finished_out
);

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_out <= 4'd0;
      credit_out <= 4'd0;
      flush_finished_out <= 1'b0;
    end else begin
      lane_valid_out <= lane_valid_in;
      credit_out <= credit_in;
      flush_finished_out <= flush_finished_in;
    end
  end

  always @(posedge clk) begin
    lane_flush_out <= lane_flush_in;
    lane_partition_out <= lane_partition_in;
    lane_slot_out <= lane_slot_in;
    lane_key_out <= lane_key_in;
    lane_id_out <= lane_id_in;
  end

endmodule
