// BIST launched from the TAP on the tns_top netlist, counted in clk cycles
`timescale 1ns / 1ps

module tns_top_bist_tb;

  localparam [31:0] IDCODE_VALUE = 32'h17E5_1001;
  localparam [3:0]  IR_BIST_CTRL = 4'b0100;
  localparam [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam integer STATUS_LENGTH = 104;

  reg          clk = 1'b0;
  reg          tck = 1'b0;
  reg          rst_n = 1'b0;
  reg          trst_n = 1'b0;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  wire         tdo;
  wire         in_ready;
  wire [127:0] out_data;
  wire         out_valid;
  wire [35:0]  scan_out;

  tns_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (512'd0),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (1'b1),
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

  // clk at 1 GHz
  always #0.5 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  integer cycle_limit;
  integer update_cycle;
  integer capture_cycle;
  integer start_cycle;
  integer done_cycle;
  integer polls;
  integer errors = 0;
  reg [STATUS_LENGTH-1:0] status;

  // One tck period of 20 ns: TMS and TDI change while tck is low, TDO is read at the rising edge
  task tap_step(input mode, input data, output sampled);
    begin
      tms = mode;
      tdi = data;
      #10.0;
      tck = 1'b1;
      sampled = tdo;
      #10.0;
      tck = 1'b0;
    end
  endtask

  task tap_reset;
    reg unused;
    integer i;
    begin
      for (i = 0; i < 5; i = i + 1) begin
        tap_step(1'b1, 1'b0, unused);
      end
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // Instruction scan from Run-Test/Idle back to Run-Test/Idle
  task tap_instruction(input [3:0] code);
    reg unused;
    integer i;
    begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (i = 0; i < 4; i = i + 1) begin
        tap_step(i == 3, code[i], unused);
      end
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // Data scan of LENGTH bits, least significant first, marking the Capture-DR and Update-DR edges
  task tap_data(input integer length, input [STATUS_LENGTH-1:0] data_in, output [STATUS_LENGTH-1:0] data_out);
    reg unused;
    reg sampled;
    integer i;
    begin
      data_out = {STATUS_LENGTH{1'b0}};
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      capture_cycle = cycle;
      tap_step(1'b0, 1'b0, unused);
      for (i = 0; i < length; i = i + 1) begin
        tap_step(i == length - 1, data_in[i], sampled);
        data_out[i] = sampled;
      end
      tap_step(1'b1, 1'b0, unused);
      update_cycle = cycle;
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  integer part;

  initial begin
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      cycle_limit = 20000;
    end

    // Both resets, then every clk register is cleared
    #40.0;
    trst_n = 1'b1;
    repeat (16) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // tck edges stay 0.2 ns off every clk edge
    repeat (16) @(posedge clk);
    #0.2;

    tap_reset;
    tap_data(32, {STATUS_LENGTH{1'b0}}, status);
    $display("bist_gate: IDCODE %h", status[31:0]);
    if (status[31:0] !== IDCODE_VALUE) begin
      $display("bist_gate: FAIL IDCODE read %h, expected %h", status[31:0], IDCODE_VALUE);
      $fatal(1);
    end

    tap_instruction(IR_BIST_STATUS);
    tap_data(STATUS_LENGTH, {STATUS_LENGTH{1'b0}}, status);
    if (status !== {STATUS_LENGTH{1'b0}}) begin
      $display("bist_gate: FAIL status after reset %h", status);
      $fatal(1);
    end

    // Start, then poll the done bits until all eight are set
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, {{STATUS_LENGTH-1{1'b0}}, 1'b1}, status);
    start_cycle = update_cycle;
    $display("bist_gate: BIST started at clk cycle %0d", start_cycle);
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    status = {STATUS_LENGTH{1'b0}};
    while (status[7:0] !== 8'hFF && cycle - start_cycle <= cycle_limit) begin
      tap_data(8, {STATUS_LENGTH{1'b0}}, status);
      polls = polls + 1;
    end
    if (status[7:0] !== 8'hFF) begin
      $display("bist_gate: FAIL done bits %b after %0d cycles, limit %0d", status[7:0], cycle - start_cycle,
               cycle_limit);
      $fatal(1);
    end
    done_cycle = capture_cycle - start_cycle;
    $display("bist_gate: all done bits set by cycle %0d, after %0d polls", done_cycle, polls);
    if (done_cycle > cycle_limit) begin
      $display("bist_gate: FAIL BIST took %0d cycles, limit %0d", done_cycle, cycle_limit);
      errors = errors + 1;
    end

    // Full status with every fail bit
    tap_data(STATUS_LENGTH, {STATUS_LENGTH{1'b0}}, status);
    if (status[7:0] !== 8'hFF) begin
      $display("bist_gate: FAIL done bits fell to %b", status[7:0]);
      errors = errors + 1;
    end
    for (part = 0; part < 8; part = part + 1) begin
      if (status[8 + 12 * part +: 12] !== 12'd0) begin
        $display("bist_gate: FAIL partition %0d, fail bits of macros 11 to 0: %b", part, status[8 + 12 * part +: 12]);
        errors = errors + 1;
      end
    end
    $display("bist_gate: status %h", status);

    if (errors == 0) begin
      $display("bist_gate: PASS, 96 macros passed in %0d cycles, limit %0d", done_cycle, cycle_limit);
      $finish;
    end else begin
      $display("bist_gate: FAIL, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
