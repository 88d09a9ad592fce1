// Result chain stage of one node, merging its two partitions and the chain from the south
// A grant is held from a group's first entry until its last record, and a
// flush-done entry is a group of one, so groups never interleave. The output
// register takes a new entry only when it is empty at the start of the cycle,
// which keeps the hop's ready local to the next stage at half rate.
module tns_chain_merge #(
  parameter NODE = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        west_valid,
  input  wire [76:0] west_entry,
  output wire        west_take,
  input  wire        east_valid,
  input  wire [76:0] east_entry,
  output wire        east_take,
  input  wire        chain_in_valid,
  input  wire [79:0] chain_in,
  output wire        chain_in_take,
  output reg         chain_out_valid,
  output reg  [79:0] chain_out,
  input  wire        chain_out_take
);

  localparam [2:0] WEST = NODE;
  localparam [2:0] EAST = NODE + 4;

  reg [1:0] owner;
  reg       locked;
  reg [2:0] grant;

  wire [2:0] request = {chain_in_valid, east_valid, west_valid};

  // round robin after the last owner
  always @* begin
    if (locked) begin
      grant = request & {owner == 2'd2, owner == 2'd1, owner == 2'd0};
    end else begin
      case (owner)
        2'd0: grant = request[1] ? 3'b010 : request[2] ? 3'b100 : {2'b00, request[0]};
        2'd1: grant = request[2] ? 3'b100 : request[0] ? 3'b001 : {1'b0, request[1], 1'b0};
        default: grant = request[0] ? 3'b001 : request[1] ? 3'b010 : {request[2], 2'b00};
      endcase
    end
  end

  wire [2:0]  take = grant & {3{!chain_out_valid}};
  wire        moved = |take;
  wire [79:0] selected = ({80{grant[0]}} & {WEST, west_entry}) | ({80{grant[1]}} & {EAST, east_entry}) | ({80{grant[2]}} & chain_in);
  wire        group_end = selected[1] | selected[0];

  assign west_take = take[0];
  assign east_take = take[1];
  assign chain_in_take = take[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      owner <= 2'd2;
      locked <= 1'b0;
      chain_out_valid <= 1'b0;
    end else begin
      if (moved) begin
        owner <= {take[2], take[1]};
        locked <= !group_end;
      end
      chain_out_valid <= moved | (chain_out_valid & !chain_out_take);
    end
  end

  wire chain_clk;

  tns_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (moved),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always @(posedge chain_clk) begin
    chain_out <= selected;
  end

endmodule
