// BIST start crossing from tck, one clk pulse for each rising edge of the TAP's start register
// The synchronizer and the edge register are never reset, so a start level that
// is still high when rst_n ends is not taken as a new start.
module tns_bist_start (
  input  wire clk,
  input  wire rst_n,
  input  wire start_tck,
  output wire bist_start
);

  wire level;
  reg  level_before;

  tns_sync u_sync (
    .clk (clk),
    .d   (start_tck),
    .q   (level)
  );

  always @(posedge clk) begin
    level_before <= level;
  end

  assign bist_start = level & !level_before & rst_n;

endmodule
