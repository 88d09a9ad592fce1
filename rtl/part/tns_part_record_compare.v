// Record order: first after second, invalid bit first, then a 64-bit prefix compare
module tns_part_record_compare (
  input  wire [64:0] first,
  input  wire [64:0] second,
  output wire        first_after
);

  genvar k;

  // Bit greater and equal. The lowest slice of each level never needs an equal term.
  wire [63:0] bit_greater;
  wire [63:1] bit_equal;

  assign bit_greater = first[63:0] & ~second[63:0];
  assign bit_equal = ~(first[63:1] ^ second[63:1]);

  // Greater and equal over slices of 2, 4, 8, 16 and 32 bits. Synthesis sees a lot of slack
  // here and would rebuild the tree as a ripple chain, so each level is kept.
  (* keep *) wire [31:0] greater_2;
  (* keep *) wire [31:1] equal_2;
  (* keep *) wire [15:0] greater_4;
  (* keep *) wire [15:1] equal_4;
  (* keep *) wire [7:0]  greater_8;
  (* keep *) wire [7:1]  equal_8;
  (* keep *) wire [3:0]  greater_16;
  (* keep *) wire [3:1]  equal_16;
  (* keep *) wire [1:0]  greater_32;
  (* keep *) wire        equal_32;
  (* keep *) wire        data_greater;

  generate
    for (k = 0; k < 32; k = k + 1) begin : g_2
      assign greater_2[k] = bit_greater[2*k+1] | bit_equal[2*k+1] & bit_greater[2*k];

      if (k > 0) begin : g_equal
        assign equal_2[k] = bit_equal[2*k+1] & bit_equal[2*k];
      end
    end

    for (k = 0; k < 16; k = k + 1) begin : g_4
      assign greater_4[k] = greater_2[2*k+1] | equal_2[2*k+1] & greater_2[2*k];

      if (k > 0) begin : g_equal
        assign equal_4[k] = equal_2[2*k+1] & equal_2[2*k];
      end
    end

    for (k = 0; k < 8; k = k + 1) begin : g_8
      assign greater_8[k] = greater_4[2*k+1] | equal_4[2*k+1] & greater_4[2*k];

      if (k > 0) begin : g_equal
        assign equal_8[k] = equal_4[2*k+1] & equal_4[2*k];
      end
    end

    for (k = 0; k < 4; k = k + 1) begin : g_16
      assign greater_16[k] = greater_8[2*k+1] | equal_8[2*k+1] & greater_8[2*k];

      if (k > 0) begin : g_equal
        assign equal_16[k] = equal_8[2*k+1] & equal_8[2*k];
      end
    end
  endgenerate

  assign greater_32[1] = greater_16[3] | equal_16[3] & greater_16[2];
  assign greater_32[0] = greater_16[1] | equal_16[1] & greater_16[0];
  assign equal_32 = equal_16[3] & equal_16[2];
  assign data_greater = greater_32[1] | equal_32 & greater_32[0];

  // Invalid bits decide first, so unknown data in an invalid record stays out of simulation results
  assign first_after = (first[64] != second[64]) ? first[64] : data_greater;

endmodule
