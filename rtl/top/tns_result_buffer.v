// Two-entry result buffer of one partition, returning a result credit per entry taken
// The input register captures the partition's result port and holds the younger
// entry, which moves to the spare register when a new entry arrives before it
// has been taken. The partition's two result credits keep a third entry away.
module tns_result_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        res_valid,
  input  wire [76:0] res_entry,
  output wire        head_valid,
  output wire [76:0] head,
  input  wire        take,
  output reg         res_credit
);

  reg        input_valid;
  reg [76:0] input_entry;
  reg        spare_valid;
  reg [76:0] spare_entry;

  wire move = res_valid & input_valid & !take;
  wire input_clk;
  wire spare_clk;

  assign head_valid = input_valid | spare_valid;
  assign head = spare_valid ? spare_entry : input_entry;

  tns_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  tns_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge input_clk) begin
    input_entry <= res_entry;
  end

  always @(posedge spare_clk) begin
    spare_entry <= input_entry;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      spare_valid <= 1'b0;
      res_credit <= 1'b0;
    end else begin
      input_valid <= res_valid | (input_valid & !(take & !spare_valid));
      spare_valid <= move | (spare_valid & !take);
      res_credit <= take;
    end
  end

endmodule
