// Append decision for the row at the head of the request buffer
module tns_part_append #(
  parameter NETWORK_WIDTH = 8
) (
  input  wire                     head_row,
  input  wire [3:0]               fill,
  input  wire                     issue,
  input  wire                     bist_busy,
  input  wire                     pending_full,

  output wire                     append,
  output wire [NETWORK_WIDTH-1:0] bank_write,
  output wire [3:0]               fill_next,
  output wire                     slot_complete
);

  localparam integer LAST_INDEX = NETWORK_WIDTH - 1;
  localparam [3:0] LAST = LAST_INDEX[3:0];

  wire completes;

  // A full slot waits for its merge, and the row that fills a slot needs room in the pending list
  assign completes = fill == LAST;
  assign append = head_row & ~issue & ~bist_busy & (fill <= LAST) & ~(completes & pending_full);
  assign fill_next = fill + 4'd1;
  assign slot_complete = append & completes;

  genvar i;

  generate
    for (i = 0; i < NETWORK_WIDTH; i = i + 1) begin : g_bank
      localparam [3:0] INDEX = i;

      assign bank_write[i] = append & (fill == INDEX);
    end
  endgenerate

endmodule
