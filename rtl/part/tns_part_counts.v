// Fill and retained counts of the 256 slots
// Both arrays are flip-flops, one 4-bit count a slot, clocked in groups of 16
// slots through their own clock gates. A fill-count write waits a cycle in a
// register before it reaches the array, so the fill gates are enabled from that
// register. Until the write lands, the register is forwarded to the fill read
// port and to the occupied vector, which therefore show it from the next cycle.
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

  // Fill write register
  // Group and entry are held one-hot, and a second entry vector marks a
  // non-zero count, so that the occupied vector takes the write in flight
  // through one gate. A clear drops the write beside it and the one in
  // flight, as it would have overwritten both in the array.
  reg [15:0] delayed_group;
  reg [15:0] delayed_entry;
  reg [15:0] delayed_nonzero;
  reg [3:0]  delayed_value;

  always @(posedge clk) begin
    if (clear_all) begin
      delayed_group <= 16'd0;
    end else begin
      delayed_group <= fill_write ? 16'd1 << fill_write_slot[7:4] : 16'd0;
    end
  end

  always @(posedge clk) begin
    delayed_entry <= 16'd1 << fill_write_slot[3:0];
    delayed_nonzero <= {15'd0, fill_write_value != 4'd0} << fill_write_slot[3:0];
    delayed_value <= fill_write_value;
  end

  genvar group;
  genvar entry;

  generate
    for (group = 0; group < 16; group = group + 1) begin : g_group
      localparam [3:0] GROUP = group;

      wire clk_fill;
      wire clk_retained;

      tns_clock_gate u_gate_fill (
        .clk         (clk),
        .enable      (clear_all | delayed_group[group]),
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

        reg  [3:0] fill;
        reg  [3:0] retained;
        wire       forward;
        wire [3:0] fill_current;

        assign forward = delayed_group[group] & delayed_entry[entry];
        assign fill_current = forward ? delayed_value : fill;

        always @(posedge clk_fill) begin
          if (clear_all) begin
            fill <= 4'd0;
          end else begin
            fill <= fill_current;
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
        assign occupied[16*group+entry] = ((|fill) & ~forward) | (delayed_group[group] & delayed_nonzero[entry]) | (|retained);
      end
    end
  endgenerate

  // Read ports
  // The write in flight is matched against the read slot beside the 256-way
  // read and replaces its result, so the wide fan-out of the write register
  // stays off the read path.
  wire read_forward;

  assign read_forward = delayed_group[fill_read_slot[7:4]] & delayed_entry[fill_read_slot[3:0]];
  assign fill_read_value = read_forward ? delayed_value : fill_counts[4*fill_read_slot +: 4];
  assign retained_read_value = retained_counts[4*retained_read_slot +: 4];

endmodule
