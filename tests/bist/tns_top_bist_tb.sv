// BIST from the TAP on the tns_top netlist, run from the test program's vectors
`timescale 1ns / 1ps

module tns_top_bist_tb;

  reg          clk = 1'b0;
  reg          tck = 1'b0;
  reg          rst_n = 1'b1;
  reg          trst_n = 1'b1;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg          in_valid = 1'b0;
  reg          out_ready = 1'b0;
  wire         tdo;
  wire         in_ready;
  wire [127:0] out_data;
  wire         out_valid;
  wire [35:0]  scan_out;

  tns_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (512'd0),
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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (36'd0),
    .scan_out  (scan_out)
  );

  // Settings from the vector file
  real    clk_period = 0.0;
  real    tck_period = 0.0;
  real    rst_low = 0.0;
  real    trst_low = 0.0;
  real    settle = 0.0;
  integer limit = -1;

  initial begin
    wait (clk_period > 0.0);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  integer cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Done at the partitions' pins, sampled away from the clk edge
  wire [7:0] done = {dut.u_part7.bist_done, dut.u_part6.bist_done, dut.u_part5.bist_done, dut.u_part4.bist_done,
                     dut.u_part3.bist_done, dut.u_part2.bist_done, dut.u_part1.bist_done, dut.u_part0.bist_done};
  integer start_cycle = -1;
  integer done_cycles = -1;
  always @(negedge clk) begin
    if (start_cycle >= 0 && done_cycles < 0 && done == 8'hFF) begin
      done_cycles = cycle - start_cycle;
    end
  end

  task hold_pin(input string pin, input integer level);
    case (pin)
      "scan_en": scan_en = level[0];
      "test_mode": test_mode = level[0];
      "in_valid": in_valid = level[0];
      "out_ready": out_ready = level[0];
      default: begin
        $display("bist_gate: FAIL the bench has no pin %s to hold", pin);
        $fatal(1);
      end
    endcase
  endtask

  string  path;
  string  line;
  string  word;
  string  name;
  string  state;
  string  note;
  string  tdo_text;
  integer file;
  integer number = 0;
  integer fields;
  integer level;
  real    value;
  integer vectors = 0;
  integer mismatches = 0;
  integer capture_cycle = -1;
  integer tms_value;
  integer tdi_value;
  reg     expected;
  reg     more;

  // Next line that is not a comment. Verilator evaluates both sides of && here, so $fgets
  // stands alone to keep it from reading a line too many.
  task next_line(output reg found);
    reg at_end;
    found = 1'b0;
    at_end = 1'b0;
    while (!found && !at_end) begin
      if ($fgets(line, file) == 0) begin
        at_end = 1'b1;
      end else begin
        number = number + 1;
        found = line.len() > 1 && line.substr(0, 0) != "#";
      end
    end
  endtask

  task cannot_read;
    $display("bist_gate: FAIL %s line %0d: cannot read '%s'", path, number, line);
    $fatal(1);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("bist_gate: FAIL no +vectors=FILE");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("bist_gate: FAIL cannot open %s", path);
      $fatal(1);
    end

    // Settings, up to the first vector
    next_line(more);
    while (more && !(line.substr(0, 0) == "0" || line.substr(0, 0) == "1")) begin
      fields = $sscanf(line, "%s", word);
      if (word == "clock") begin
        fields = $sscanf(line, "clock %s period_ns %f", name, value);
        if (fields == 2 && name == "clk") begin
          clk_period = value;
        end else if (fields == 2 && name == "tck") begin
          tck_period = value;
        end else begin
          cannot_read;
        end
      end else if (word == "hold") begin
        fields = $sscanf(line, "hold %s %d", name, level);
        if (fields != 2) begin
          cannot_read;
        end
        hold_pin(name, level);
      end else if (word == "reset") begin
        fields = $sscanf(line, "reset %s low_ns %f", name, value);
        if (fields == 2 && name == "rst_n") begin
          rst_low = value;
        end else if (fields == 2 && name == "trst_n") begin
          trst_low = value;
        end else begin
          cannot_read;
        end
      end else if (word == "settle_ns") begin
        if ($sscanf(line, "settle_ns %f", settle) != 1) begin
          cannot_read;
        end
      end else if (word == "limit_cycles") begin
        if ($sscanf(line, "limit_cycles %d", limit) != 1) begin
          cannot_read;
        end
      end else begin
        cannot_read;
      end
      next_line(more);
    end
    if (clk_period <= 0.0 || tck_period <= 0.0 || rst_low <= 0.0 || trst_low <= 0.0 || limit < 0) begin
      $display("bist_gate: FAIL %s lacks a clock, reset or limit", path);
      $fatal(1);
    end

    // Both resets fall one clk period in, since the cell models act on the falling edge
    #(clk_period);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(rst_low);
    rst_n = 1'b1;
    #(trst_low > rst_low ? trst_low - rst_low : 0.0);
    trst_n = 1'b1;
    #(settle);

    // tck edges stay a quarter of a clk period off every clk edge
    @(posedge clk);
    #(clk_period / 4.0);

    // One vector a tck period: TMS and TDI while tck is low, TDO strobed before the rising edge
    while (more) begin
      fields = $sscanf(line, "%d %d %s %s %s", tms_value, tdi_value, tdo_text, state, note);
      if (fields != 5 || !(tdo_text == "0" || tdo_text == "1")) begin
        cannot_read;
      end
      vectors = vectors + 1;
      tms = tms_value[0];
      tdi = tdi_value[0];
      #(tck_period / 2.0);
      expected = tdo_text == "1";
      if (tdo !== expected) begin
        if (mismatches < 20) begin
          $display("bist_gate: vector %0d (%s): TDO %b, expected %b", vectors, note, tdo, expected);
        end
        mismatches = mismatches + 1;
      end
      tck = 1'b1;
      if (note == "start") begin
        start_cycle = cycle;
        $display("bist_gate: BIST started by vector %0d at clk cycle %0d", vectors, cycle);
      end
      if (note == "BIST_STATUS:capture") begin
        capture_cycle = cycle;
      end
      #(tck_period / 2.0);
      tck = 1'b0;
      next_line(more);
    end
    $fclose(file);

    // Results
    $display("bist_gate: %0d vectors from %s, %0d TDO mismatches", vectors, path, mismatches);
    if (start_cycle < 0 || capture_cycle < start_cycle) begin
      $display("bist_gate: FAIL the vectors hold no start or no status capture after it");
      $fatal(1);
    end
    $display("bist_gate: BIST_STATUS captured %0d clk cycles after the start, limit %0d",
             capture_cycle - start_cycle, limit);
    if (done_cycles < 0) begin
      $display("bist_gate: partitions done %b, never all set", done);
    end else begin
      $display("bist_gate: all eight partitions done %0d clk cycles after the start", done_cycles);
      $display("FIGURE bist_cycles %0d", done_cycles);
    end
    if (mismatches == 0 && done_cycles >= 0 && capture_cycle - start_cycle <= limit) begin
      $display("bist_gate: PASS, every TDO bit as expected");
      $finish;
    end else begin
      $display("bist_gate: FAIL");
      $fatal(1);
    end
  end

endmodule
