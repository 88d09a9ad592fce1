// Compare-exchange of two merge records
module tns_part_compare_exchange (
  input  wire [64:0] first,
  input  wire [64:0] second,
  output wire [64:0] lower,
  output wire [64:0] higher
);

  wire swap;

  // Invalid bits decide first, so unknown data in an invalid record stays out of simulation results
  assign swap = (first[64] != second[64]) ? first[64] : (second[63:0] < first[63:0]);
  assign lower = swap ? second : first;
  assign higher = swap ? first : second;

endmodule
