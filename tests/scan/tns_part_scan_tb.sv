// Scan shift testbench for the tns_part netlist, checked against its chain description
`timescale 1ns / 1ps

module tns_part_scan_tb;

  `include "scan_chains.svh"

  reg         clk;
  reg         rst_n;
  reg         scan_en;
  reg         test_mode;
  reg  [3:0]  scan_in;
  wire [3:0]  scan_out;

  wire        req_credit;
  wire        res_valid;
  wire [7:0]  res_slot;
  wire [2:0]  res_rank;
  wire [31:0] res_key;
  wire [31:0] res_id;
  wire        res_last;
  wire        res_flush_done;
  wire        bist_done;
  wire [11:0] bist_fail;

  tns_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (1'b0),
    .req_kind       (1'b0),
    .req_slot       (8'd0),
    .req_key        (32'd0),
    .req_id         (32'd0),
    .req_n          (4'd0),
    .req_descending (1'b0),
    .req_credit     (req_credit),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_rank       (res_rank),
    .res_key        (res_key),
    .res_id         (res_id),
    .res_last       (res_last),
    .res_flush_done (res_flush_done),
    .res_credit     (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  reg [CHAINS-1:0] stream [0:STREAM_CYCLES-1];

  integer errors;
  integer snapshot_errors;
  integer mismatches [0:CHAINS-1];
  integer measured_length [0:CHAINS-1];
  integer off_edge [0:CHAINS-1];
  reg     steady [0:CHAINS-1];

  function integer length_of(input integer chain);
    length_of = LENGTHS[32*chain +: 32];
  endfunction

  task check_flop(input integer chain, input integer position, input actual, input expected);
    if (actual !== expected) begin
      if (snapshot_errors < 10) begin
        $display("snapshot: chain %0d position %0d holds %b, expected %b", chain, position, actual, expected);
      end
      snapshot_errors = snapshot_errors + 1;
    end
  endtask

  task check_snapshot;
    `include "scan_snapshot.svh"
  endtask

  // Output of every chain in the low phase ahead of a rising edge
  task observe(input integer cycle);
    integer chain;
    integer length;
    reg     expected;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = length_of(chain);

        if (cycle == MARKER_CYCLE) begin
          steady[chain] = scan_out[chain];
        end
        if (cycle > MARKER_CYCLE && cycle <= MEASURE_END_CYCLE && measured_length[chain] < 0
            && (steady[chain] === 1'b0 || steady[chain] === 1'b1) && scan_out[chain] !== steady[chain]) begin
          measured_length[chain] = cycle - MARKER_CYCLE;
        end

        if (cycle >= length) begin
          expected = stream[cycle - length][chain] ^ PARITIES[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
    end
  endtask

  integer  cycle;
  integer  chain;
  realtime last_rise;
  realtime last_fall;
  reg [CHAINS-1:0] scan_out_before;

  // scan_out may change only at its chain's launch edge
  always @(scan_out) begin : launch_check
    integer bit_index;
    for (bit_index = 0; bit_index < CHAINS; bit_index = bit_index + 1) begin
      if (cycle > 0 && scan_out[bit_index] !== scan_out_before[bit_index]
          && $realtime != (LAUNCH_RISE[bit_index] ? last_rise : last_fall)) begin
        if (off_edge[bit_index] < 3) begin
          $display("chain %0d: scan_out changed at %0.1f ns, off its %0s edge", bit_index, $realtime,
                   LAUNCH_RISE[bit_index] ? "rising" : "falling");
        end
        off_edge[bit_index] = off_edge[bit_index] + 1;
      end
    end
    scan_out_before = scan_out;
  end

  initial begin
    $readmemb("scan_stream.mem", stream);
    errors = 0;
    snapshot_errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      measured_length[chain] = -1;
      off_edge[chain] = 0;
    end

    // Shift mode pins and period as the description gives them
    `SHIFT_CLOCK = 1'b0;
    `include "scan_shift_mode.svh"
    scan_in = {CHAINS{1'b0}};
    cycle = 0;
    #(PERIOD / 2);

    // Each bit is driven half a cycle ahead of its chain's capture edge
    for (cycle = 0; cycle < STREAM_CYCLES; cycle = cycle + 1) begin
      #(PERIOD * 0.1);
      scan_in = (scan_in & CAPTURE_FALL) | (stream[cycle] & ~CAPTURE_FALL);
      #(PERIOD * 0.3);
      observe(cycle);
      if (cycle == SNAPSHOT_CYCLE) begin
        check_snapshot;
      end
      #(PERIOD * 0.1);
      `SHIFT_CLOCK = 1'b1;
      last_rise = $realtime;
      #(PERIOD * 0.1);
      scan_in = (scan_in & ~CAPTURE_FALL) | (stream[cycle] & CAPTURE_FALL);
      #(PERIOD * 0.4);
      `SHIFT_CLOCK = 1'b0;
      last_fall = $realtime;
    end

    // Results per chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: described %0d flops parity %0d, measured %0d parity %b, %0d mismatches, %0d off edge",
               chain, length_of(chain), PARITIES[chain], measured_length[chain], steady[chain],
               mismatches[chain], off_edge[chain]);
      if (measured_length[chain] != length_of(chain) || steady[chain] !== PARITIES[chain]
          || mismatches[chain] != 0 || off_edge[chain] != 0) begin
        errors = errors + 1;
      end
    end
    $display("snapshot: %0d flops checked, %0d wrong", FLOPS, snapshot_errors);
    if (snapshot_errors != 0) begin
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("scan shift: PASS, %0d chains, %0d shift cycles", CHAINS, STREAM_CYCLES);
      $finish;
    end else begin
      $display("scan shift: FAIL, %0d checks failed", errors);
      $fatal(1);
    end
  end

endmodule
