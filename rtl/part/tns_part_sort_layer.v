// One compare-exchange layer of the eight-record bitonic network
// Records whose index has the BLOCK bit set are ordered high to low, so that
// neighbouring runs of BLOCK records form bitonic sequences. BLOCK = 8 gives a
// half-cleaner.
module tns_part_sort_layer #(
  parameter BLOCK = 2,
  parameter DISTANCE = 1
) (
  input  wire [519:0] records_in,
  output wire [519:0] records_out
);

  genvar i;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_pair
      if ((i & DISTANCE) == 0) begin : g_exchange
        wire [64:0] lower;
        wire [64:0] higher;

        tns_part_compare_exchange u_exchange (
          .first  (records_in[65*i +: 65]),
          .second (records_in[65*(i+DISTANCE) +: 65]),
          .lower  (lower),
          .higher (higher)
        );

        if ((i & BLOCK) == 0) begin : g_up
          assign records_out[65*i +: 65] = lower;
          assign records_out[65*(i+DISTANCE) +: 65] = higher;
        end else begin : g_down
          assign records_out[65*i +: 65] = higher;
          assign records_out[65*(i+DISTANCE) +: 65] = lower;
        end
      end
    end
  endgenerate

endmodule
