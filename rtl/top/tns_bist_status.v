// BIST status crossing into tck, fail bits qualified by each partition's synchronized done
// The fail bits are stable whenever done is set, so they are sampled directly
// and forced to 0 for a partition whose done has not yet crossed.
module tns_bist_status (
  input  wire         tck,
  input  wire [7:0]   bist_done,
  input  wire [95:0]  bist_fail,
  output wire [103:0] status
);

  wire [7:0] done_tck;

  tns_sync #(
    .WIDTH (8)
  ) u_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_tck)
  );

  assign status[7:0] = done_tck;

  genvar part;
  generate
    for (part = 0; part < 8; part = part + 1) begin : g_part
      assign status[12*part+19:12*part+8] = bist_fail[12*part+11:12*part] & {12{done_tck[part]}};
    end
  endgenerate

endmodule
