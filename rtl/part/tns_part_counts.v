// Fill and retained counts of the 256 slots
// Both arrays are flip-flops, one 4-bit count a slot, clocked in groups of 16
// slots through their own clock gates. Each array has one write port and one
// read port, and every slot reports whether either of its counts is non-zero.
module tns_part_counts (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         clear,

  input  wire         fill_write,
  input  wire [7:0]   fill_write_slot,
  input  wire [3:0]   fill_write_value,
  input  wire [7:0]   fill_read_slot,
  output wire [3:0]   fill_read_value,

  input  wire         retained_write,
  input  wire [7:0]   retained_write_slot,
  input  wire [3:0]   retained_write_value,
  input  wire [7:0]   retained_read_slot,
  output wire [3:0]   retained_read_value,

  output wire [255:0] occupied
);

  wire          clear_all;
  wire [1023:0] fill_counts;
  wire [1023:0] retained_counts;

  assign clear_all = ~rst_n | clear;

  genvar group;
  genvar entry;

  generate
    for (group = 0; group < 16; group = group + 1) begin : g_group
      localparam [3:0] GROUP = group;

      wire clk_fill;
      wire clk_retained;

      tns_clock_gate u_gate_fill (
        .clk         (clk),
        .enable      (clear_all | (fill_write & (fill_write_slot[7:4] == GROUP))),
        .test_enable (scan_en),
        .gated_clk   (clk_fill)
      );

      tns_clock_gate u_gate_retained (
        .clk         (clk),
        .enable      (clear_all | (retained_write & (retained_write_slot[7:4] == GROUP))),
        .test_enable (scan_en),
        .gated_clk   (clk_retained)
      );

      for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
        localparam [3:0] ENTRY = entry;

        reg [3:0] fill;
        reg [3:0] retained;

        always @(posedge clk_fill) begin
          if (clear_all) begin
            fill <= 4'd0;
          end else if (fill_write && (fill_write_slot == {GROUP, ENTRY})) begin
            fill <= fill_write_value;
          end
        end

        always @(posedge clk_retained) begin
          if (clear_all) begin
            retained <= 4'd0;
          end else if (retained_write && (retained_write_slot == {GROUP, ENTRY})) begin
            retained <= retained_write_value;
          end
        end

        assign fill_counts[64*group+4*entry +: 4] = fill;
        assign retained_counts[64*group+4*entry +: 4] = retained;
        assign occupied[16*group+entry] = (|fill) | (|retained);
      end
    end
  endgenerate

  assign fill_read_value = fill_counts[4*fill_read_slot +: 4];
  assign retained_read_value = retained_counts[4*retained_read_slot +: 4];

endmodule
