// Flush walk and query settings
// A flush at the head of the request buffer starts once no ordinary merge is
// pending or in flight and BIST is not waiting. It then selects the lowest
// occupied slot for one flush merge at a time, and asks for the flush-done
// entry when no slot is left. The flush leaves the buffer with that entry,
// and its N and direction become the settings of the next query.
module tns_part_flush_walk (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         head_flush,
  input  wire [4:0]   head_settings,
  input  wire         pending_empty,
  input  wire         scoreboard_empty,
  input  wire         bist_busy,
  input  wire [255:0] occupied,
  input  wire         list_done,
  input  wire         done_sent,

  output reg          walk_valid,
  output reg  [7:0]   walk_slot,
  output reg          flush_active,
  output wire         done_request,
  output reg  [3:0]   query_n,
  output reg          query_descending
);

  // Lowest set bit of sixteen
  function [3:0] lowest_index;
    input [15:0] bits;
    integer k;
    begin
      lowest_index = 4'd0;
      for (k = 15; k >= 0; k = k - 1) begin
        if (bits[k]) begin
          lowest_index = k[3:0];
        end
      end
    end
  endfunction

  // Find-first over the occupied slots
  wire [15:0] group_occupied;
  wire [63:0] group_first;
  wire [3:0]  first_group;
  wire [7:0]  first_slot;
  wire        any_occupied;

  genvar g;

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      assign group_occupied[g] = |occupied[16*g +: 16];
      assign group_first[4*g +: 4] = lowest_index(occupied[16*g +: 16]);
    end
  endgenerate

  assign first_group = lowest_index(group_occupied);
  assign first_slot = {first_group, group_first[4*first_group +: 4]};
  assign any_occupied = |group_occupied;

  // Walk control
  reg  list_busy;
  wire flush_go;
  wire walk_load;

  assign flush_go = head_flush & (flush_active | (pending_empty & scoreboard_empty & ~bist_busy));
  assign walk_load = flush_go & ~list_busy & any_occupied;
  assign done_request = flush_go & ~list_busy & ~any_occupied;

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      list_busy <= 1'b0;
      flush_active <= 1'b0;
      query_n <= 4'd8;
      query_descending <= 1'b0;
    end else begin
      walk_valid <= walk_load;
      list_busy <= (list_busy | walk_load) & ~list_done;
      flush_active <= (flush_active | flush_go) & ~done_sent;
      if (done_sent) begin
        query_n <= head_settings[3:0];
        query_descending <= head_settings[4];
      end
    end
  end

  always @(posedge clk) begin
    if (walk_load) begin
      walk_slot <= first_slot;
    end
  end

endmodule
