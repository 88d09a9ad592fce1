// Scoreboard of ordinary merges in flight and the merge issue rules
// Each entry holds the slot of one merge and its age, which is the stage the
// merge has reached (1 to 8, 0 is a free entry). An issue needs a free entry,
// no merge of age 5, whose retained write at M8 would meet the new merge's
// read at M3, and no merge of the same slot younger than 6, whose write the new
// merge's read would miss.
module tns_part_scoreboard (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       request,
  input  wire [7:0] request_slot,

  output wire       grant,
  output wire       empty
);

  localparam ENTRIES = 5;
  localparam [3:0] WRITE_GAP = 4'd5;
  localparam [3:0] SLOT_GAP = 4'd6;
  localparam [3:0] LAST_STAGE = 4'd8;

  wire [ENTRIES-1:0] busy;
  wire [ENTRIES-1:0] blocking;
  wire [ENTRIES-1:0] allocate;
  wire [ENTRIES:0]   free_below;

  assign free_below[0] = 1'b0;

  genvar e;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      reg [7:0] slot;
      reg [3:0] age;

      assign busy[e] = age != 4'd0;
      assign blocking[e] = (age == WRITE_GAP) | (busy[e] & (slot == request_slot) & (age < SLOT_GAP));
      assign allocate[e] = grant & ~busy[e] & ~free_below[e];
      assign free_below[e+1] = free_below[e] | ~busy[e];

      always @(posedge clk) begin
        if (!rst_n) begin
          age <= 4'd0;
        end else if (allocate[e]) begin
          age <= 4'd1;
        end else if (age == LAST_STAGE) begin
          age <= 4'd0;
        end else if (busy[e]) begin
          age <= age + 4'd1;
        end
      end

      always @(posedge clk) begin
        if (allocate[e]) begin
          slot <= request_slot;
        end
      end
    end
  endgenerate

  assign grant = request & free_below[ENTRIES] & ~(|blocking);
  assign empty = ~(|busy);

endmodule
