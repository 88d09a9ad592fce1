// Scan shift testbench for the tns_top netlist with its partitions, checked against its chain description
`timescale 1ns / 1ps

module tns_top_scan_tb;

  `include "scan_chains.svh"

  // Shift clock of 100 MHz
  localparam real PERIOD = 10.0;

  reg          clk;
  reg          rst_n;
  reg          scan_en;
  reg          test_mode;
  reg  [35:0]  scan_in;
  wire [35:0]  scan_out;

  wire         in_ready;
  wire [127:0] out_data;
  wire         out_valid;
  wire         tdo;

  // The TAP is held in reset with tck stopped, since its flops are on no chain
  tns_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (512'd0),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .tck       (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (1'b0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  reg [CHAINS-1:0] stream [0:STREAM_CYCLES-1];

  integer errors;
  integer snapshot_errors;
  integer mismatches [0:CHAINS-1];
  integer measured_length [0:CHAINS-1];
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

  integer cycle;
  integer chain;

  initial begin
    $readmemb("scan_stream.mem", stream);
    errors = 0;
    snapshot_errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      measured_length[chain] = -1;
    end

    // Shift mode from the start; reset is held, since shifting must not depend on it
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = {CHAINS{1'b0}};
    #(PERIOD / 2);

    for (cycle = 0; cycle < STREAM_CYCLES; cycle = cycle + 1) begin
      scan_in = stream[cycle];
      #(PERIOD * 0.4);
      observe(cycle);
      if (cycle == SNAPSHOT_CYCLE) begin
        check_snapshot;
      end
      #(PERIOD * 0.1);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // Results per chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: described %0d flops parity %0d, measured %0d flops parity %b, %0d output mismatches",
               chain, length_of(chain), PARITIES[chain], measured_length[chain], steady[chain],
               mismatches[chain]);
      if (measured_length[chain] != length_of(chain) || steady[chain] !== PARITIES[chain]
          || mismatches[chain] != 0) begin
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
