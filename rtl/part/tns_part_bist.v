// March C- BIST engine for the twelve macros of the partition
// After a start the engine waits until no flush is running and the merge
// pipeline is empty, then runs March C- on all macros in parallel, first with
// a solid and then with a checkerboard background. Read data is compared two
// cycles after the read, from the bank capture register at M1 and the retained
// capture register at M4. At the end all counts are cleared, because every
// group held in the macros has been overwritten.
module tns_part_bist #(
  parameter NETWORK_WIDTH = 8
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        scan_en,
  input  wire                        start,

  input  wire                        flush_active,
  input  wire                        pending_empty,
  input  wire                        scoreboard_empty,

  input  wire [NETWORK_WIDTH*64-1:0] bank_capture,
  input  wire [511:0]                retained_capture,

  output wire                        busy,
  output wire                        run,
  output wire                        capture,
  output wire                        clear_counts,
  output wire                        write,
  output wire [7:0]                  address,
  output wire [63:0]                 bank_data,
  output wire [127:0]                retained_data,

  output reg                         done,
  output wire [11:0]                 fail
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT = 2'd1;
  localparam [1:0] RUN = 2'd2;
  localparam [1:0] DRAIN = 2'd3;
  localparam [63:0] CHECKER = {32{2'b01}};

  reg [1:0] state;
  reg       background;
  reg [2:0] element;
  reg       phase;
  reg [7:0] count;
  reg       compare1_valid;
  reg       compare1_value;
  reg       compare1_odd;
  reg       compare1_background;
  reg       compare2_valid;
  reg       compare2_value;
  reg       compare2_odd;
  reg       compare2_background;
  reg [11:0] fail_bits;

  // March C- element decode
  wire two_ops;
  wire down;
  wire read_value;
  wire write_value;
  wire value;
  wire last_op;

  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign write = two_ops ? phase : (element == 3'd0);
  assign value = write ? write_value : read_value;
  assign last_op = ~two_ops | phase;

  assign address = down ? ~count : count;
  assign bank_data = (background ? (CHECKER ^ {64{address[0]}}) : 64'd0) ^ {64{value}};
  assign retained_data = {bank_data, bank_data};

  assign busy = state != IDLE;
  assign run = state == RUN;
  assign capture = compare1_valid;
  assign clear_counts = (state == DRAIN) & ~compare1_valid;

  // Engine clock
  wire clk_bist;

  tns_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_bist)
  );

  // Sequence
  always @(posedge clk_bist) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            done <= 1'b0;
            background <= 1'b0;
            element <= 3'd0;
            phase <= 1'b0;
            count <= 8'd0;
          end
        end
        WAIT: begin
          if (~flush_active & pending_empty & scoreboard_empty) begin
            state <= RUN;
          end
        end
        RUN: begin
          phase <= ~last_op;
          if (last_op) begin
            count <= count + 8'd1;
            if (count == 8'd255) begin
              if (element == 3'd5) begin
                element <= 3'd0;
                background <= 1'b1;
                if (background) begin
                  state <= DRAIN;
                end
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        default: begin
          if (~compare1_valid) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Compare pipeline, aligned with the capture registers
  always @(posedge clk_bist) begin
    if (!rst_n) begin
      compare1_valid <= 1'b0;
      compare2_valid <= 1'b0;
    end else begin
      compare1_valid <= run & ~write;
      compare2_valid <= compare1_valid;
    end
  end

  always @(posedge clk_bist) begin
    compare1_value <= value;
    compare1_odd <= address[0];
    compare1_background <= background;
    compare2_value <= compare1_value;
    compare2_odd <= compare1_odd;
    compare2_background <= compare1_background;
  end

  wire [63:0]  expected;
  wire [11:0]  mismatch;

  assign expected = (compare2_background ? (CHECKER ^ {64{compare2_odd}}) : 64'd0) ^ {64{compare2_value}};

  genvar m;

  generate
    for (m = 0; m < 8; m = m + 1) begin : g_bank
      if (m < NETWORK_WIDTH) begin : g_present
        assign mismatch[m] = bank_capture[64*m +: 64] != expected;
      end else begin : g_absent
        assign mismatch[m] = 1'b0;
      end
    end

    for (m = 0; m < 4; m = m + 1) begin : g_retained
      assign mismatch[8+m] = retained_capture[128*m +: 128] != {expected, expected};
    end
  endgenerate

  // Sticky fail bits
  always @(posedge clk_bist) begin
    if (!rst_n) begin
      fail_bits <= 12'd0;
    end else if ((state == IDLE) && start) begin
      fail_bits <= 12'd0;
    end else if (compare2_valid) begin
      fail_bits <= fail_bits | mismatch;
    end
  end

  assign fail = fail_bits;

endmodule
