// Bad case for scripts/ingress_equiv.sh: carry[3] from carry[1] in place of carry[2]
// Group hash of one lane: an odd multiply modulo 2048, then an xor-shift
//   mixed  = group * 1265 mod 2048
//   hashed = mixed ^ (mixed >> 6)
// hashed[10:8] is the partition and hashed[7:0] the slot. The egress inverts it.
//
// The multiply sits on the input path, between in_data and the ingress registers, so we write
// it as a parallel-prefix adder with balanced xor trees. 1265 = 1 + 256 + 1024 - 16, and the low
// four bits of mixed are the group's own, so only the upper seven bits are added:
//   mixed[10:4] = group[10:4] + (group[2:0] << 4) + (group[0] << 6) - group[6:0]  (mod 128)
// with -group[6:0] = ~group[6:0] + 1. Synthesis sees slack here (it does not know the input
// delay) and would rebuild the adder as a ripple chain. The kept nets steer it towards the
// shallow form, though the mapped logic does not pass through every one of them; the top's
// floorplan removes the cells left with no load.
module tns_group_hash (
  input  wire [10:0] group,
  output wire [10:0] hashed
);

  // Carry-save row: row bits 4 and 5 (mixed[8] and mixed[9]) add three operands each, in a full
  // adder whose carry moves up one bit.
  (* keep *) wire carry_5;
  (* keep *) wire carry_6;

  assign carry_5 = (group[8] & group[0]) | (group[8] & ~group[4]) | (group[0] & ~group[4]);
  assign carry_6 = (group[9] & group[1]) | (group[9] & ~group[5]) | (group[1] & ~group[5]);

  // Pairs for the xor trees
  (* keep *) wire pair_9_1;
  (* keep *) wire pair_5_carry;
  (* keep *) wire pair_10_2;
  (* keep *) wire pair_0_6;
  (* keep *) wire pair_4_10;
  (* keep *) wire pair_2_6;
  (* keep *) wire pair_3_9;
  (* keep *) wire pair_1_5;
  (* keep *) wire pair_2_8;
  (* keep *) wire pair_0_4;

  assign pair_9_1 = group[9] ^ group[1];
  assign pair_5_carry = ~group[5] ^ carry_5;
  assign pair_10_2 = group[10] ^ group[2];
  assign pair_0_6 = group[0] ^ ~group[6];
  assign pair_4_10 = group[4] ^ group[10];
  assign pair_2_6 = group[2] ^ ~group[6];
  assign pair_3_9 = group[3] ^ group[9];
  assign pair_1_5 = group[1] ^ ~group[5];
  assign pair_2_8 = group[2] ^ group[8];
  assign pair_0_4 = group[0] ^ ~group[4];

  // Propagate and generate of the two rows. Bit 0 only sends its carry, and with the carry-in
  // of one it does so when either row has a one there. Bit 4 never generates.
  (* keep *) wire [6:1] propagate;
  (* keep *) wire [3:1] generate_bit;
  (* keep *) wire       generate_5;

  assign propagate[1] = group[5] ^ ~group[1];
  assign propagate[2] = group[6] ^ ~group[2];
  assign propagate[3] = group[7] ^ ~group[3];
  assign propagate[4] = group[8] ^ pair_0_4;
  assign propagate[5] = pair_9_1 ^ pair_5_carry;
  assign propagate[6] = (pair_10_2 ^ pair_0_6) ^ carry_6;

  assign generate_bit[1] = group[5] & ~group[1];
  assign generate_bit[2] = group[6] & ~group[2];
  assign generate_bit[3] = group[7] & ~group[3];
  assign generate_5 = (group[9] ^ group[1] ^ ~group[5]) & carry_5;

  // Carries into each bit, Sklansky prefix in three levels
  (* keep *) wire [6:1] carry;
  (* keep *) wire       generate_32;
  (* keep *) wire       propagate_32;
  (* keep *) wire       propagate_54;

  assign carry[1] = group[4] | ~group[0];
  assign carry[2] = generate_bit[1] | (propagate[1] & carry[1]);
  assign generate_32 = generate_bit[3] | (propagate[3] & generate_bit[2]);
  assign propagate_32 = propagate[3] & propagate[2];
  assign propagate_54 = propagate[5] & propagate[4];

  assign carry[3] = generate_bit[2] | (propagate[2] & carry[1]);
  assign carry[4] = generate_32 | (propagate_32 & carry[2]);

  assign carry[5] = propagate[4] & carry[4];
  assign carry[6] = generate_5 | (propagate_54 & carry[4]);

  // Each output bit is an early xor of group bits with one carry last. The low five take the
  // shifted bit in the early term: hashed[i] = mixed[i] ^ mixed[i+6].
  (* keep *) wire [4:0] early;

  assign early[0] = group[0] ^ pair_2_6;
  assign early[1] = group[1] ^ propagate[3];
  assign early[2] = pair_2_8 ^ pair_0_4;
  assign early[3] = (pair_3_9 ^ pair_1_5) ^ carry_5;
  assign early[4] = (pair_4_10 ^ pair_2_6) ^ carry_6;

  assign hashed[4:0] = early ^ carry[6:2];
  assign hashed[10:5] = propagate[6:1] ^ carry[6:1];

endmodule
