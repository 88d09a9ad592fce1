// Bad case for scripts/ingress_equiv.sh: carry[3] from carry[1] in place of carry[2]
// Group hash of one lane: an odd multiply modulo 2048, then an xor-shift
//   mixed  = group * 1265 mod 2048
//   hashed = mixed ^ (mixed >> 6)
// hashed[10:8] is the partition and hashed[7:0] the slot. The egress inverts it.
//
// The multiply sits on the input path, between in_data and the ingress registers, so it is
// written as one carry-save row and a parallel-prefix adder. 1265 = 1 + 256 + 1024 - 16, and
// the low four bits of mixed are the group's own, so only the upper seven are added:
//   mixed[10:4] = group[10:4] + (group[2:0] << 4) + (group[0] << 6) - group[6:0]  (mod 128)
// with -group[6:0] = ~group[6:0] + 1. Synthesis sees slack here (it does not know the input
// delay) and would rebuild an adder as a ripple chain, so each level is kept.
module tns_group_hash (
  input  wire [10:0] group,
  output wire [10:0] hashed
);

  // Carry-save row: two rows x and y and a carry-in of one. Bits 4 and 5 add three operands
  // in a full adder each; bit 6, the top bit, needs only the parity of its five.
  wire carry_5 = (group[8] & group[0]) | (group[8] & ~group[4]) | (group[0] & ~group[4]);
  wire carry_6 = (group[9] & group[1]) | (group[9] & ~group[5]) | (group[1] & ~group[5]);

  (* keep *) wire [6:0] row_x;
  (* keep *) wire [6:0] row_y;

  assign row_x[3:0] = group[7:4];
  assign row_y[3:0] = ~group[3:0];
  assign row_x[4] = group[8] ^ group[0] ^ ~group[4];
  assign row_y[4] = 1'b0;
  assign row_x[5] = group[9] ^ group[1] ^ ~group[5];
  assign row_y[5] = carry_5;
  assign row_x[6] = group[10] ^ group[2] ^ group[0] ^ ~group[6] ^ carry_6;
  assign row_y[6] = 1'b0;

  // Propagate and generate; bit 4 never generates (row_y[4] is zero)
  (* keep *) wire [6:0] propagate;
  (* keep *) wire [5:0] generate_bit;

  assign propagate = row_x ^ row_y;
  assign generate_bit = row_x[5:0] & row_y[5:0];

  // Carries into each bit, Sklansky prefix in three levels; the carry-in of one makes
  // bit 0 generate whenever either row has a one there.
  (* keep *) wire [6:1] carry;
  (* keep *) wire       generate_32;
  (* keep *) wire       propagate_32;
  (* keep *) wire       generate_54;
  (* keep *) wire       propagate_54;

  assign carry[1] = row_x[0] | row_y[0];
  assign carry[2] = generate_bit[1] | (propagate[1] & carry[1]);
  assign generate_32 = generate_bit[3] | (propagate[3] & generate_bit[2]);
  assign propagate_32 = propagate[3] & propagate[2];
  assign generate_54 = generate_bit[5] | (propagate[5] & generate_bit[4]);
  assign propagate_54 = propagate[5] & propagate[4];

  assign carry[3] = generate_bit[2] | (propagate[2] & carry[1]);
  assign carry[4] = generate_32 | (propagate_32 & carry[2]);

  assign carry[5] = generate_bit[4] | (propagate[4] & carry[4]);
  assign carry[6] = generate_54 | (propagate_54 & carry[4]);

  wire [10:0] mixed = {propagate[6:1] ^ carry[6:1], ~propagate[0], group[3:0]};

  assign hashed = mixed ^ {6'd0, mixed[10:6]};

endmodule
