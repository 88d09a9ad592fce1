// Two layers of the eight-record bitonic network in one stage
// A layer exchanges records DISTANCE apart, and records whose index has the
// BLOCK bit set are ordered high to low, so that neighbouring runs of BLOCK
// records form bitonic sequences (BLOCK = 8 gives a half-cleaner). The two
// layers split the records into two groups of four that never meet.
module tns_part_sort_stage #(
  parameter FIRST_BLOCK = 2,
  parameter FIRST_DISTANCE = 1,
  parameter SECOND_BLOCK = 4,
  parameter SECOND_DISTANCE = 2
) (
  input  wire [519:0] records_in,
  output wire [519:0] records_out
);

  genvar i;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_group
      if ((i & (FIRST_DISTANCE | SECOND_DISTANCE)) == 0) begin : g_exchange
        localparam A = i;
        localparam B = i + FIRST_DISTANCE;
        localparam C = i + SECOND_DISTANCE;
        localparam D = i + FIRST_DISTANCE + SECOND_DISTANCE;

        tns_part_exchange_group #(
          .AB_DOWN ((A & FIRST_BLOCK) != 0),
          .CD_DOWN ((C & FIRST_BLOCK) != 0),
          .AC_DOWN ((A & SECOND_BLOCK) != 0),
          .BD_DOWN ((B & SECOND_BLOCK) != 0)
        ) u_group (
          .a     (records_in[65*A +: 65]),
          .b     (records_in[65*B +: 65]),
          .c     (records_in[65*C +: 65]),
          .d     (records_in[65*D +: 65]),
          .a_out (records_out[65*A +: 65]),
          .b_out (records_out[65*B +: 65]),
          .c_out (records_out[65*C +: 65]),
          .d_out (records_out[65*D +: 65])
        );
      end
    end
  endgenerate

endmodule
