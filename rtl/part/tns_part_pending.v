// Pending-merge list: full slots waiting for a merge issue, oldest first
module tns_part_pending (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       push,
  input  wire [7:0] push_slot,
  input  wire       pop,

  output wire [7:0] head_slot,
  output wire       empty,
  output wire       full
);

  localparam DEPTH = 8;

  reg  [2:0]         write_pointer;
  reg  [2:0]         read_pointer;
  reg  [3:0]         fill_level;
  wire [DEPTH*8-1:0] slots;

  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      localparam [2:0] INDEX = e;

      reg [7:0] slot;

      always @(posedge clk) begin
        if (push && (write_pointer == INDEX)) begin
          slot <= push_slot;
        end
      end

      assign slots[8*e +: 8] = slot;
    end
  endgenerate

  assign head_slot = slots[8*read_pointer +: 8];
  assign empty = fill_level == 4'd0;
  assign full = fill_level == DEPTH;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill_level <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill_level <= fill_level + {3'd0, push} - {3'd0, pop};
    end
  end

endmodule
