// Four-state check of tns_top: control outputs are known once each reset has acted
`timescale 1ns / 1ps

module tns_top_xprop_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real TCK_PERIOD = 20.0;
  localparam integer RESET_CYCLES = 8;
  localparam integer TRST_CYCLES = 24;
  localparam integer ROW_BEATS = 48;
  localparam integer FLUSH_TIMEOUT = 4000;

  reg          clk;
  reg          rst_n;
  reg  [511:0] in_data;
  reg          in_valid;
  wire         in_ready;
  wire [127:0] out_data;
  wire         out_valid;
  reg          out_ready;
  reg          tck;
  reg          tms;
  reg          tdi;
  wire         tdo;
  reg          trst_n;
  wire [35:0]  scan_out;

  tns_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (36'd0),
    .scan_out  (scan_out)
  );

  // Partition control outputs
  wire [7:0] req_credit = {dut.u_part7.req_credit, dut.u_part6.req_credit, dut.u_part5.req_credit,
                           dut.u_part4.req_credit, dut.u_part3.req_credit, dut.u_part2.req_credit,
                           dut.u_part1.req_credit, dut.u_part0.req_credit};
  wire [7:0] res_valid = {dut.u_part7.res_valid, dut.u_part6.res_valid, dut.u_part5.res_valid,
                          dut.u_part4.res_valid, dut.u_part3.res_valid, dut.u_part2.res_valid,
                          dut.u_part1.res_valid, dut.u_part0.res_valid};
  wire [7:0] bist_done = {dut.u_part7.bist_done, dut.u_part6.bist_done, dut.u_part5.bist_done,
                          dut.u_part4.bist_done, dut.u_part3.bist_done, dut.u_part2.bist_done,
                          dut.u_part1.bist_done, dut.u_part0.bist_done};

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Checks start once the reset of each domain has acted
  reg     check_core;
  reg     check_tap;
  integer errors;
  integer cycles_checked;

  task report(input [8*12-1:0] name, input [7:0] value);
    begin
      if (errors < 20) begin
        $display("%0.2f ns: %0s is %b", $realtime, name, value);
      end
      errors = errors + 1;
    end
  endtask

  always @(negedge clk) begin
    if (check_core) begin
      cycles_checked = cycles_checked + 1;
      if (^in_ready === 1'bx) report("in_ready", {7'd0, in_ready});
      if (^out_valid === 1'bx) report("out_valid", {7'd0, out_valid});
      if (^req_credit === 1'bx) report("req_credit", req_credit);
      if (^res_valid === 1'bx) report("res_valid", res_valid);
      if (^bist_done === 1'bx) report("bist_done", bist_done);
    end
  end

  always @(posedge tck) begin
    if (check_tap && ^tdo === 1'bx) begin
      report("tdo", {7'd0, tdo});
    end
  end

  integer seed;

  // Random readiness at the result port
  always @(posedge clk) begin
    out_ready <= ($random(seed) & 3) != 0;
  end

  integer beat;
  integer lane;
  integer wait_cycles;
  integer records;
  reg     flushed;
  reg [31:0] idcode;
  integer bit_index;

  // One row: key, row ID and group in their lane fields
  function [127:0] row(input [31:0] key, input [31:0] id, input [10:0] group);
    row = {2'b01, 51'd0, group, id, key};
  endfunction

  initial begin
    seed = 7;
    errors = 0;
    cycles_checked = 0;
    check_core = 1'b0;
    check_tap = 1'b0;
    clk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    in_data = 512'd0;
    in_valid = 1'b0;
    out_ready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;

    // Both resets fall together, after every register has started unknown
    #(CLK_PERIOD * 2.25);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(1.0);
    check_tap = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD * 0.25);
    check_core = 1'b1;
    repeat (TRST_CYCLES - RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD * 0.25);
    rst_n = 1'b1;
    trst_n = 1'b1;

    // Rows for a few groups, so that merges read macros that were never written
    for (beat = 0; beat < ROW_BEATS; beat = beat + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        in_data[128 * lane +: 128] = row($random(seed), 1000 + 4 * beat + lane, ($random(seed) & 15) * 37);
      end
      in_valid = 1'b1;
      @(posedge clk);
      while (in_ready !== 1'b1) @(posedge clk);
      #(CLK_PERIOD * 0.25);
    end

    // Configuration packet: flush with N = 3
    in_data = 512'd0;
    in_data[127:126] = 2'b10;
    in_data[3:0] = 4'd3;
    @(posedge clk);
    while (in_ready !== 1'b1) @(posedge clk);
    #(CLK_PERIOD * 0.25);
    in_valid = 1'b0;
    in_data = 512'd0;

    // Results until the end-of-flush record
    flushed = 1'b0;
    records = 0;
    wait_cycles = 0;
    while (!flushed && wait_cycles < FLUSH_TIMEOUT) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        records = records + 1;
        flushed = out_data[79] === 1'b1;
      end
    end
    if (!flushed) begin
      $display("no end-of-flush record within %0d cycles", FLUSH_TIMEOUT);
      errors = errors + 1;
    end

    // IDCODE through the TAP: Run-Test/Idle, Select-DR, Capture-DR, Shift-DR
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    @(negedge tck);
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
      tms = bit_index == 31;
      @(posedge tck);
      idcode[bit_index] = tdo;
      @(negedge tck);
    end
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    repeat (4) @(negedge tck);

    $display("xprop: %0d records and the end-of-flush record after %0d cycles, IDCODE %h, %0d cycles checked",
             records - 1, wait_cycles, idcode, cycles_checked);
    if (idcode !== 32'h17E5_1001) begin
      $display("IDCODE read as %h", idcode);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("xprop: PASS");
      $finish;
    end else begin
      $display("xprop: FAIL, %0d unknown control outputs or misses", errors);
      $fatal(1);
    end
  end

endmodule
