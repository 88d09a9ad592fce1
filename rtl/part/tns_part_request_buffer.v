// Six-entry request buffer with one credit pulse for each entry freed
module tns_part_request_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        push,
  input  wire [72:0] push_entry,
  input  wire        pop,

  output wire        head_valid,
  output wire [72:0] head_entry,
  output reg         credit
);

  localparam DEPTH = 6;

  reg  [2:0]          write_pointer;
  reg  [2:0]          read_pointer;
  reg  [2:0]          fill_level;
  wire [DEPTH*73-1:0] entries;

  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      localparam [2:0] INDEX = e;

      wire       clk_entry;
      reg [72:0] entry;

      tns_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
      );

      always @(posedge clk_entry) begin
        entry <= push_entry;
      end

      assign entries[73*e +: 73] = entry;
    end
  endgenerate

  assign head_valid = fill_level != 3'd0;
  assign head_entry = entries[73*read_pointer +: 73];

  // Pointers and credit
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill_level <= 3'd0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      fill_level <= fill_level + {2'd0, push} - {2'd0, pop};
      credit <= pop;
    end
  end

endmodule
