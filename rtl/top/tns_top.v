// Heliotrope-TNS top level with the spine, the TAP and eight partitions
// Rows enter at the south end, are hashed to a partition and slot and travel
// north on a lane bus to the node beside their partition. Results run north
// through the nodes to the egress. Node j serves u_part<j> (west) and
// u_part<j+4> (east), node 0 at the south end.
module tns_top #(
  parameter QUEUE_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [511:0] in_data,
  input  wire         in_valid,
  output wire         in_ready,
  output wire [127:0] out_data,
  output wire         out_valid,
  input  wire         out_ready,
  input  wire         tck,
  input  wire         tms,
  input  wire         tdi,
  output wire         tdo,
  input  wire         trst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [35:0]  scan_out
);

  assign scan_out = 36'd0;

  // resets
  wire core_rst_n;
  wire ingress_rst_n;

  tns_reset_pipe u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .ingress_rst_n (ingress_rst_n)
  );

  // ingress and dispatch
  wire         beat_valid;
  wire [307:0] beat;
  wire         beat_pop;
  wire [7:0]   credit_return;
  wire         flush_finished;
  wire         flush_finished_mid;

  tns_ingress u_ingress (
    .clk        (clk),
    .rst_n      (ingress_rst_n),
    .scan_en    (scan_en),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .beat_valid (beat_valid),
    .beat       (beat),
    .beat_pop   (beat_pop)
  );

  wire [3:0]   south_valid;
  wire [3:0]   south_flush;
  wire [11:0]  south_partition;
  wire [31:0]  south_slot;
  wire [127:0] south_key;
  wire [127:0] south_id;

  tns_dispatch #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .beat_pop       (beat_pop),
    .credit_return  (credit_return),
    .flush_finished (flush_finished_mid),
    .lane_valid     (south_valid),
    .lane_flush     (south_flush),
    .lane_partition (south_partition),
    .lane_slot      (south_slot),
    .lane_key       (south_key),
    .lane_id        (south_id)
  );

  // mid-spine register for nodes 2 and 3
  wire [3:0]   north_valid;
  wire [3:0]   north_flush;
  wire [11:0]  north_partition;
  wire [31:0]  north_slot;
  wire [127:0] north_key;
  wire [127:0] north_id;
  wire [7:0]   queue_credit;
  wire [3:0]   far_credit;

  tns_spine_mid u_mid (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lane_valid_in      (south_valid),
    .lane_flush_in      (south_flush),
    .lane_partition_in  (south_partition),
    .lane_slot_in       (south_slot),
    .lane_key_in        (south_key),
    .lane_id_in         (south_id),
    .lane_valid_out     (north_valid),
    .lane_flush_out     (north_flush),
    .lane_partition_out (north_partition),
    .lane_slot_out      (north_slot),
    .lane_key_out       (north_key),
    .lane_id_out        (north_id),
    .credit_in          ({queue_credit[7:6], queue_credit[3:2]}),
    .credit_out         (far_credit),
    .flush_finished_in  (flush_finished),
    .flush_finished_out (flush_finished_mid)
  );

  assign credit_return = {far_credit[3:2], queue_credit[5:4], far_credit[1:0], queue_credit[1:0]};

  // BIST start from the TAP
  wire bist_start_tck;
  wire bist_start;

  tns_bist_start u_bist_start (
    .clk        (clk),
    .rst_n      (ingress_rst_n),
    .start_tck  (bist_start_tck),
    .bist_start (bist_start)
  );

  // partition ports, indexed by partition
  wire [3:0]   part_rst_n;
  wire [3:0]   part_bist_start;
  wire [7:0]   req_valid;
  wire [7:0]   req_kind;
  wire [63:0]  req_slot;
  wire [255:0] req_key;
  wire [255:0] req_id;
  wire [31:0]  req_n;
  wire [7:0]   req_descending;
  wire [7:0]   req_credit;
  wire [7:0]   res_valid;
  wire [63:0]  res_slot;
  wire [23:0]  res_rank;
  wire [255:0] res_key;
  wire [255:0] res_id;
  wire [7:0]   res_last;
  wire [7:0]   res_flush_done;
  wire [7:0]   res_credit;
  wire [7:0]   part_bist_done;
  wire [95:0]  part_bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0]  part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]   bist_done;
  wire [95:0]  bist_fail;

  // result chain, node 0 to the egress
  wire [4:0]   chain_valid;
  wire [399:0] chain_entry;
  wire [4:1]   chain_take;

  // nothing lies south of node 0
  /* verilator lint_off UNUSEDSIGNAL */
  wire         chain_start_take;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chain_valid[0] = 1'b0;
  assign chain_entry[79:0] = 80'd0;

  tns_node #(
    .NODE        (0),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_node0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (south_valid),
    .lane_flush      (south_flush),
    .lane_partition  (south_partition),
    .lane_slot       (south_slot),
    .lane_key        (south_key),
    .lane_id         (south_id),
    .queue_credit    ({queue_credit[4], queue_credit[0]}),
    .chain_in_valid  (chain_valid[0]),
    .chain_in        (chain_entry[79:0]),
    .chain_in_take   (chain_start_take),
    .chain_out_valid (chain_valid[1]),
    .chain_out       (chain_entry[159:80]),
    .chain_out_take  (chain_take[1]),
    .bist_start      (bist_start),
    .bist_done       ({bist_done[4], bist_done[0]}),
    .bist_fail       ({bist_fail[59:48], bist_fail[11:0]}),
    .part_rst_n      (part_rst_n[0]),
    .part_bist_start (part_bist_start[0]),
    .req_valid       ({req_valid[4], req_valid[0]}),
    .req_kind        ({req_kind[4], req_kind[0]}),
    .req_slot        ({req_slot[39:32], req_slot[7:0]}),
    .req_key         ({req_key[159:128], req_key[31:0]}),
    .req_id          ({req_id[159:128], req_id[31:0]}),
    .req_n           ({req_n[19:16], req_n[3:0]}),
    .req_descending  ({req_descending[4], req_descending[0]}),
    .req_credit      ({req_credit[4], req_credit[0]}),
    .res_valid       ({res_valid[4], res_valid[0]}),
    .res_slot        ({res_slot[39:32], res_slot[7:0]}),
    .res_rank        ({res_rank[14:12], res_rank[2:0]}),
    .res_key         ({res_key[159:128], res_key[31:0]}),
    .res_id          ({res_id[159:128], res_id[31:0]}),
    .res_last        ({res_last[4], res_last[0]}),
    .res_flush_done  ({res_flush_done[4], res_flush_done[0]}),
    .res_credit      ({res_credit[4], res_credit[0]}),
    .part_bist_done  ({part_bist_done[4], part_bist_done[0]}),
    .part_bist_fail  ({part_bist_fail[59:48], part_bist_fail[11:0]})
  );

  tns_node #(
    .NODE        (1),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_node1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (south_valid),
    .lane_flush      (south_flush),
    .lane_partition  (south_partition),
    .lane_slot       (south_slot),
    .lane_key        (south_key),
    .lane_id         (south_id),
    .queue_credit    ({queue_credit[5], queue_credit[1]}),
    .chain_in_valid  (chain_valid[1]),
    .chain_in        (chain_entry[159:80]),
    .chain_in_take   (chain_take[1]),
    .chain_out_valid (chain_valid[2]),
    .chain_out       (chain_entry[239:160]),
    .chain_out_take  (chain_take[2]),
    .bist_start      (bist_start),
    .bist_done       ({bist_done[5], bist_done[1]}),
    .bist_fail       ({bist_fail[71:60], bist_fail[23:12]}),
    .part_rst_n      (part_rst_n[1]),
    .part_bist_start (part_bist_start[1]),
    .req_valid       ({req_valid[5], req_valid[1]}),
    .req_kind        ({req_kind[5], req_kind[1]}),
    .req_slot        ({req_slot[47:40], req_slot[15:8]}),
    .req_key         ({req_key[191:160], req_key[63:32]}),
    .req_id          ({req_id[191:160], req_id[63:32]}),
    .req_n           ({req_n[23:20], req_n[7:4]}),
    .req_descending  ({req_descending[5], req_descending[1]}),
    .req_credit      ({req_credit[5], req_credit[1]}),
    .res_valid       ({res_valid[5], res_valid[1]}),
    .res_slot        ({res_slot[47:40], res_slot[15:8]}),
    .res_rank        ({res_rank[17:15], res_rank[5:3]}),
    .res_key         ({res_key[191:160], res_key[63:32]}),
    .res_id          ({res_id[191:160], res_id[63:32]}),
    .res_last        ({res_last[5], res_last[1]}),
    .res_flush_done  ({res_flush_done[5], res_flush_done[1]}),
    .res_credit      ({res_credit[5], res_credit[1]}),
    .part_bist_done  ({part_bist_done[5], part_bist_done[1]}),
    .part_bist_fail  ({part_bist_fail[71:60], part_bist_fail[23:12]})
  );

  tns_node #(
    .NODE        (2),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_node2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (north_valid),
    .lane_flush      (north_flush),
    .lane_partition  (north_partition),
    .lane_slot       (north_slot),
    .lane_key        (north_key),
    .lane_id         (north_id),
    .queue_credit    ({queue_credit[6], queue_credit[2]}),
    .chain_in_valid  (chain_valid[2]),
    .chain_in        (chain_entry[239:160]),
    .chain_in_take   (chain_take[2]),
    .chain_out_valid (chain_valid[3]),
    .chain_out       (chain_entry[319:240]),
    .chain_out_take  (chain_take[3]),
    .bist_start      (bist_start),
    .bist_done       ({bist_done[6], bist_done[2]}),
    .bist_fail       ({bist_fail[83:72], bist_fail[35:24]}),
    .part_rst_n      (part_rst_n[2]),
    .part_bist_start (part_bist_start[2]),
    .req_valid       ({req_valid[6], req_valid[2]}),
    .req_kind        ({req_kind[6], req_kind[2]}),
    .req_slot        ({req_slot[55:48], req_slot[23:16]}),
    .req_key         ({req_key[223:192], req_key[95:64]}),
    .req_id          ({req_id[223:192], req_id[95:64]}),
    .req_n           ({req_n[27:24], req_n[11:8]}),
    .req_descending  ({req_descending[6], req_descending[2]}),
    .req_credit      ({req_credit[6], req_credit[2]}),
    .res_valid       ({res_valid[6], res_valid[2]}),
    .res_slot        ({res_slot[55:48], res_slot[23:16]}),
    .res_rank        ({res_rank[20:18], res_rank[8:6]}),
    .res_key         ({res_key[223:192], res_key[95:64]}),
    .res_id          ({res_id[223:192], res_id[95:64]}),
    .res_last        ({res_last[6], res_last[2]}),
    .res_flush_done  ({res_flush_done[6], res_flush_done[2]}),
    .res_credit      ({res_credit[6], res_credit[2]}),
    .part_bist_done  ({part_bist_done[6], part_bist_done[2]}),
    .part_bist_fail  ({part_bist_fail[83:72], part_bist_fail[35:24]})
  );

  tns_node #(
    .NODE        (3),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_node3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (north_valid),
    .lane_flush      (north_flush),
    .lane_partition  (north_partition),
    .lane_slot       (north_slot),
    .lane_key        (north_key),
    .lane_id         (north_id),
    .queue_credit    ({queue_credit[7], queue_credit[3]}),
    .chain_in_valid  (chain_valid[3]),
    .chain_in        (chain_entry[319:240]),
    .chain_in_take   (chain_take[3]),
    .chain_out_valid (chain_valid[4]),
    .chain_out       (chain_entry[399:320]),
    .chain_out_take  (chain_take[4]),
    .bist_start      (bist_start),
    .bist_done       ({bist_done[7], bist_done[3]}),
    .bist_fail       ({bist_fail[95:84], bist_fail[47:36]}),
    .part_rst_n      (part_rst_n[3]),
    .part_bist_start (part_bist_start[3]),
    .req_valid       ({req_valid[7], req_valid[3]}),
    .req_kind        ({req_kind[7], req_kind[3]}),
    .req_slot        ({req_slot[63:56], req_slot[31:24]}),
    .req_key         ({req_key[255:224], req_key[127:96]}),
    .req_id          ({req_id[255:224], req_id[127:96]}),
    .req_n           ({req_n[31:28], req_n[15:12]}),
    .req_descending  ({req_descending[7], req_descending[3]}),
    .req_credit      ({req_credit[7], req_credit[3]}),
    .res_valid       ({res_valid[7], res_valid[3]}),
    .res_slot        ({res_slot[63:56], res_slot[31:24]}),
    .res_rank        ({res_rank[23:21], res_rank[11:9]}),
    .res_key         ({res_key[255:224], res_key[127:96]}),
    .res_id          ({res_id[255:224], res_id[127:96]}),
    .res_last        ({res_last[7], res_last[3]}),
    .res_flush_done  ({res_flush_done[7], res_flush_done[3]}),
    .res_credit      ({res_credit[7], res_credit[3]}),
    .part_bist_done  ({part_bist_done[7], part_bist_done[3]}),
    .part_bist_fail  ({part_bist_fail[95:84], part_bist_fail[47:36]})
  );

  tns_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .chain_valid    (chain_valid[4]),
    .chain_entry    (chain_entry[399:320]),
    .chain_take     (chain_take[4]),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .flush_finished (flush_finished)
  );

  // TAP and BIST status
  wire [103:0] bist_status;

  tns_bist_status u_bist_status (
    .tck       (tck),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .status    (bist_status)
  );

  tns_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_status (bist_status),
    .bist_start  (bist_start_tck)
  );

  // partitions

  tns_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .req_valid      (req_valid[0]),
    .req_kind       (req_kind[0]),
    .req_slot       (req_slot[7:0]),
    .req_key        (req_key[31:0]),
    .req_id         (req_id[31:0]),
    .req_n          (req_n[3:0]),
    .req_descending (req_descending[0]),
    .req_credit     (req_credit[0]),
    .res_valid      (res_valid[0]),
    .res_slot       (res_slot[7:0]),
    .res_rank       (res_rank[2:0]),
    .res_key        (res_key[31:0]),
    .res_id         (res_id[31:0]),
    .res_last       (res_last[0]),
    .res_flush_done (res_flush_done[0]),
    .res_credit     (res_credit[0]),
    .bist_start     (part_bist_start[0]),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[11:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (part_scan_out[3:0])
  );


  tns_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .req_valid      (req_valid[1]),
    .req_kind       (req_kind[1]),
    .req_slot       (req_slot[15:8]),
    .req_key        (req_key[63:32]),
    .req_id         (req_id[63:32]),
    .req_n          (req_n[7:4]),
    .req_descending (req_descending[1]),
    .req_credit     (req_credit[1]),
    .res_valid      (res_valid[1]),
    .res_slot       (res_slot[15:8]),
    .res_rank       (res_rank[5:3]),
    .res_key        (res_key[63:32]),
    .res_id         (res_id[63:32]),
    .res_last       (res_last[1]),
    .res_flush_done (res_flush_done[1]),
    .res_credit     (res_credit[1]),
    .bist_start     (part_bist_start[1]),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[23:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (part_scan_out[7:4])
  );


  tns_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .req_valid      (req_valid[2]),
    .req_kind       (req_kind[2]),
    .req_slot       (req_slot[23:16]),
    .req_key        (req_key[95:64]),
    .req_id         (req_id[95:64]),
    .req_n          (req_n[11:8]),
    .req_descending (req_descending[2]),
    .req_credit     (req_credit[2]),
    .res_valid      (res_valid[2]),
    .res_slot       (res_slot[23:16]),
    .res_rank       (res_rank[8:6]),
    .res_key        (res_key[95:64]),
    .res_id         (res_id[95:64]),
    .res_last       (res_last[2]),
    .res_flush_done (res_flush_done[2]),
    .res_credit     (res_credit[2]),
    .bist_start     (part_bist_start[2]),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[35:24]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (part_scan_out[11:8])
  );


  tns_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .req_valid      (req_valid[3]),
    .req_kind       (req_kind[3]),
    .req_slot       (req_slot[31:24]),
    .req_key        (req_key[127:96]),
    .req_id         (req_id[127:96]),
    .req_n          (req_n[15:12]),
    .req_descending (req_descending[3]),
    .req_credit     (req_credit[3]),
    .res_valid      (res_valid[3]),
    .res_slot       (res_slot[31:24]),
    .res_rank       (res_rank[11:9]),
    .res_key        (res_key[127:96]),
    .res_id         (res_id[127:96]),
    .res_last       (res_last[3]),
    .res_flush_done (res_flush_done[3]),
    .res_credit     (res_credit[3]),
    .bist_start     (part_bist_start[3]),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[47:36]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (part_scan_out[15:12])
  );


  tns_part u_part4 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .req_valid      (req_valid[4]),
    .req_kind       (req_kind[4]),
    .req_slot       (req_slot[39:32]),
    .req_key        (req_key[159:128]),
    .req_id         (req_id[159:128]),
    .req_n          (req_n[19:16]),
    .req_descending (req_descending[4]),
    .req_credit     (req_credit[4]),
    .res_valid      (res_valid[4]),
    .res_slot       (res_slot[39:32]),
    .res_rank       (res_rank[14:12]),
    .res_key        (res_key[159:128]),
    .res_id         (res_id[159:128]),
    .res_last       (res_last[4]),
    .res_flush_done (res_flush_done[4]),
    .res_credit     (res_credit[4]),
    .bist_start     (part_bist_start[0]),
    .bist_done      (part_bist_done[4]),
    .bist_fail      (part_bist_fail[59:48]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (part_scan_out[19:16])
  );


  tns_part u_part5 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .req_valid      (req_valid[5]),
    .req_kind       (req_kind[5]),
    .req_slot       (req_slot[47:40]),
    .req_key        (req_key[191:160]),
    .req_id         (req_id[191:160]),
    .req_n          (req_n[23:20]),
    .req_descending (req_descending[5]),
    .req_credit     (req_credit[5]),
    .res_valid      (res_valid[5]),
    .res_slot       (res_slot[47:40]),
    .res_rank       (res_rank[17:15]),
    .res_key        (res_key[191:160]),
    .res_id         (res_id[191:160]),
    .res_last       (res_last[5]),
    .res_flush_done (res_flush_done[5]),
    .res_credit     (res_credit[5]),
    .bist_start     (part_bist_start[1]),
    .bist_done      (part_bist_done[5]),
    .bist_fail      (part_bist_fail[71:60]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (part_scan_out[23:20])
  );


  tns_part u_part6 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .req_valid      (req_valid[6]),
    .req_kind       (req_kind[6]),
    .req_slot       (req_slot[55:48]),
    .req_key        (req_key[223:192]),
    .req_id         (req_id[223:192]),
    .req_n          (req_n[27:24]),
    .req_descending (req_descending[6]),
    .req_credit     (req_credit[6]),
    .res_valid      (res_valid[6]),
    .res_slot       (res_slot[55:48]),
    .res_rank       (res_rank[20:18]),
    .res_key        (res_key[223:192]),
    .res_id         (res_id[223:192]),
    .res_last       (res_last[6]),
    .res_flush_done (res_flush_done[6]),
    .res_credit     (res_credit[6]),
    .bist_start     (part_bist_start[2]),
    .bist_done      (part_bist_done[6]),
    .bist_fail      (part_bist_fail[83:72]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (part_scan_out[27:24])
  );


  tns_part u_part7 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .req_valid      (req_valid[7]),
    .req_kind       (req_kind[7]),
    .req_slot       (req_slot[63:56]),
    .req_key        (req_key[255:224]),
    .req_id         (req_id[255:224]),
    .req_n          (req_n[31:28]),
    .req_descending (req_descending[7]),
    .req_credit     (req_credit[7]),
    .res_valid      (res_valid[7]),
    .res_slot       (res_slot[63:56]),
    .res_rank       (res_rank[23:21]),
    .res_key        (res_key[255:224]),
    .res_id         (res_id[255:224]),
    .res_last       (res_last[7]),
    .res_flush_done (res_flush_done[7]),
    .res_credit     (res_credit[7]),
    .bist_start     (part_bist_start[3]),
    .bist_done      (part_bist_done[7]),
    .bist_fail      (part_bist_fail[95:84]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (part_scan_out[31:28])
  );

endmodule
