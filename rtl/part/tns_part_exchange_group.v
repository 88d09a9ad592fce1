// Two compare-exchange layers on a group of four records, with one compare depth
// The first layer exchanges a with b and c with d, and the second exchanges what
// then stands in the places of a and c, and of b and d. Every record that the
// second layer sees is one of a, b, c and d, so we compare all six pairs at once
// and let the first-layer results pick the second-layer ones. Each output is then
// a 4:1 selection of the inputs. A DOWN parameter puts the higher record first.
module tns_part_exchange_group #(
  parameter AB_DOWN = 0,
  parameter CD_DOWN = 0,
  parameter AC_DOWN = 0,
  parameter BD_DOWN = 0
) (
  input  wire [64:0] a,
  input  wire [64:0] b,
  input  wire [64:0] c,
  input  wire [64:0] d,
  output wire [64:0] a_out,
  output wire [64:0] b_out,
  output wire [64:0] c_out,
  output wire [64:0] d_out
);

  localparam AB_FLIP = (AB_DOWN != 0);
  localparam CD_FLIP = (CD_DOWN != 0);
  localparam AC_FLIP = (AC_DOWN != 0);
  localparam BD_FLIP = (BD_DOWN != 0);

  // Six comparisons
  wire a_after_b;
  wire c_after_d;
  wire a_after_c;
  wire a_after_d;
  wire b_after_c;
  wire b_after_d;

  tns_part_record_compare u_compare_ab (
    .first       (a),
    .second      (b),
    .first_after (a_after_b)
  );

  tns_part_record_compare u_compare_cd (
    .first       (c),
    .second      (d),
    .first_after (c_after_d)
  );

  tns_part_record_compare u_compare_ac (
    .first       (a),
    .second      (c),
    .first_after (a_after_c)
  );

  tns_part_record_compare u_compare_ad (
    .first       (a),
    .second      (d),
    .first_after (a_after_d)
  );

  tns_part_record_compare u_compare_bc (
    .first       (b),
    .second      (c),
    .first_after (b_after_c)
  );

  tns_part_record_compare u_compare_bd (
    .first       (b),
    .second      (d),
    .first_after (b_after_d)
  );

  // First layer. Every swap is kept, so that synthesis leaves each output a plain 4:1 selection.
  (* keep *) wire ab_swap;
  (* keep *) wire cd_swap;
  wire [64:0] pair_a;
  wire [64:0] pair_b;
  wire [64:0] pair_c;
  wire [64:0] pair_d;

  assign ab_swap = a_after_b ^ AB_FLIP;
  assign cd_swap = c_after_d ^ CD_FLIP;

  assign pair_a = ab_swap ? b : a;
  assign pair_b = ab_swap ? a : b;
  assign pair_c = cd_swap ? d : c;
  assign pair_d = cd_swap ? c : d;

  // Second layer, its comparisons picked by the first layer's swaps
  wire ac_after;
  wire bd_after;
  (* keep *) wire ac_swap;
  (* keep *) wire bd_swap;

  assign ac_after = ab_swap ? (cd_swap ? b_after_d : b_after_c) : (cd_swap ? a_after_d : a_after_c);
  assign bd_after = ab_swap ? (cd_swap ? a_after_c : a_after_d) : (cd_swap ? b_after_c : b_after_d);
  assign ac_swap = ac_after ^ AC_FLIP;
  assign bd_swap = bd_after ^ BD_FLIP;

  assign a_out = ac_swap ? pair_c : pair_a;
  assign c_out = ac_swap ? pair_a : pair_c;
  assign b_out = bd_swap ? pair_d : pair_b;
  assign d_out = bd_swap ? pair_b : pair_d;

endmodule
