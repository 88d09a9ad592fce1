// Merge pipeline M0 to M7 of the partition
// A merge enters at M0 with its slot and settings and moves one stage a cycle,
// never stalling. M2 to M4 sort the new buffer with a bitonic network, M5 and
// M6 merge it with the retained list that is read at M3, each stage doing two
// network layers at one compare depth, and M7 truncates the result to N. The M7 register is the retained-list write data of an ordinary
// merge and the list that the result port sends for a flush merge.
module tns_part_merge #(
  parameter NETWORK_WIDTH = 8
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        scan_en,

  input  wire                        issue_valid,
  input  wire                        issue_flush,
  input  wire [7:0]                  issue_slot,
  input  wire [3:0]                  issue_fill,
  input  wire [3:0]                  query_n,
  input  wire                        query_descending,

  input  wire [NETWORK_WIDTH*64-1:0] bank_data,
  input  wire                        bist_capture,

  output wire                        retained_read,
  output wire                        retained_clear,
  output wire [7:0]                  retained_read_slot,
  input  wire [3:0]                  retained_count,
  input  wire [511:0]                retained_data,

  output wire                        list_start,
  output wire [63:0]                 list_first,
  output wire [3:0]                  list_start_count,
  output wire [7:0]                  list_start_slot,
  output wire                        list_start_descending,

  output reg                         final_valid,
  output reg                         final_flush,
  output reg  [7:0]                  final_slot,
  output reg                         final_descending,
  output reg  [3:0]                  final_count,
  output reg  [511:0]                final_records,

  output wire [NETWORK_WIDTH*64-1:0] bank_capture,
  output wire [511:0]                retained_capture
);

  genvar i;

  // Stage valid bits
  reg stage0_valid;
  reg stage1_valid;
  reg stage2_valid;
  reg stage3_valid;
  reg stage4_valid;
  reg stage5_valid;
  reg stage6_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      stage0_valid <= issue_valid;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      final_valid <= stage6_valid;
    end
  end

  // Stage clocks
  wire clk_stage0;
  wire clk_stage1;
  wire clk_stage2;
  wire clk_stage3;
  wire clk_stage4;
  wire clk_retained;
  wire clk_stage5;
  wire clk_stage6;
  wire clk_final;

  tns_clock_gate u_gate_stage0 (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage0)
  );

  tns_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (stage0_valid | bist_capture),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  tns_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  tns_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  tns_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage4)
  );

  tns_clock_gate u_gate_retained (
    .clk         (clk),
    .enable      (stage3_valid | bist_capture),
    .test_enable (scan_en),
    .gated_clk   (clk_retained)
  );

  tns_clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage5)
  );

  tns_clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage6)
  );

  tns_clock_gate u_gate_final (
    .clk         (clk),
    .enable      (stage6_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_final)
  );

  // M0: issue
  reg       stage0_flush;
  reg [7:0] stage0_slot;
  reg [3:0] stage0_n;
  reg       stage0_descending;
  reg [3:0] stage0_fill;

  always @(posedge clk_stage0) begin
    stage0_flush <= issue_flush;
    stage0_slot <= issue_slot;
    stage0_n <= query_n;
    stage0_descending <= query_descending;
    stage0_fill <= issue_fill;
  end

  // M1: bank capture, records at and above the fill count are invalid
  wire [NETWORK_WIDTH*65-1:0] bank_records;
  reg  [NETWORK_WIDTH*65-1:0] stage1_bank;
  reg                         stage1_flush;
  reg  [7:0]                  stage1_slot;
  reg  [3:0]                  stage1_n;
  reg                         stage1_descending;
  wire [519:0]                stage1_records;

  generate
    for (i = 0; i < NETWORK_WIDTH; i = i + 1) begin : g_bank
      localparam [3:0] INDEX = i;

      assign bank_records[65*i +: 65] = {stage0_fill <= INDEX, bank_data[64*i +: 64]};
      assign bank_capture[64*i +: 64] = stage1_bank[65*i +: 64];
    end

    if (NETWORK_WIDTH < 8) begin : g_pad
      assign stage1_records = {{(8-NETWORK_WIDTH){1'b1, 64'd0}}, stage1_bank};
    end else begin : g_full
      assign stage1_records = stage1_bank;
    end
  endgenerate

  always @(posedge clk_stage1) begin
    stage1_bank <= bank_records;
    stage1_flush <= stage0_flush;
    stage1_slot <= stage0_slot;
    stage1_n <= stage0_n;
    stage1_descending <= stage0_descending;
  end

  // M2: sort layers 1 and 2
  wire [519:0] sorted2;
  reg  [519:0] stage2_records;
  reg          stage2_flush;
  reg  [7:0]   stage2_slot;
  reg  [3:0]   stage2_n;
  reg          stage2_descending;

  tns_part_sort_stage #(
    .FIRST_BLOCK     (2),
    .FIRST_DISTANCE  (1),
    .SECOND_BLOCK    (4),
    .SECOND_DISTANCE (2)
  ) u_sort2 (
    .records_in  (stage1_records),
    .records_out (sorted2)
  );

  always @(posedge clk_stage2) begin
    stage2_records <= sorted2;
    stage2_flush <= stage1_flush;
    stage2_slot <= stage1_slot;
    stage2_n <= stage1_n;
    stage2_descending <= stage1_descending;
  end

  // M3: sort layers 3 and 4, retained read
  wire [519:0] sorted3;
  reg  [519:0] stage3_records;
  reg          stage3_flush;
  reg  [7:0]   stage3_slot;
  reg  [3:0]   stage3_n;
  reg          stage3_descending;
  reg  [3:0]   stage3_retained_count;

  tns_part_sort_stage #(
    .FIRST_BLOCK     (4),
    .FIRST_DISTANCE  (1),
    .SECOND_BLOCK    (8),
    .SECOND_DISTANCE (4)
  ) u_sort3 (
    .records_in  (stage2_records),
    .records_out (sorted3)
  );

  assign retained_read = stage2_valid;
  assign retained_clear = stage2_valid & stage2_flush;
  assign retained_read_slot = stage2_slot;

  always @(posedge clk_stage3) begin
    stage3_records <= sorted3;
    stage3_flush <= stage2_flush;
    stage3_slot <= stage2_slot;
    stage3_n <= stage2_n;
    stage3_descending <= stage2_descending;
    stage3_retained_count <= retained_count;
  end

  // M4: sort layers 5 and 6, retained capture
  wire [519:0] sorted4;
  wire [519:0] retained_records;
  reg  [519:0] stage4_records;
  reg  [519:0] stage4_retained;
  reg          stage4_flush;
  reg  [7:0]   stage4_slot;
  reg  [3:0]   stage4_n;
  reg          stage4_descending;

  tns_part_sort_stage #(
    .FIRST_BLOCK     (8),
    .FIRST_DISTANCE  (2),
    .SECOND_BLOCK    (8),
    .SECOND_DISTANCE (1)
  ) u_sort4 (
    .records_in  (stage3_records),
    .records_out (sorted4)
  );

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_retained
      localparam [3:0] INDEX = i;

      assign retained_records[65*i +: 65] = {stage3_retained_count <= INDEX, retained_data[64*i +: 64]};
      assign retained_capture[64*i +: 64] = stage4_retained[65*i +: 64];
    end
  endgenerate

  always @(posedge clk_stage4) begin
    stage4_records <= sorted4;
    stage4_flush <= stage3_flush;
    stage4_slot <= stage3_slot;
    stage4_n <= stage3_n;
    stage4_descending <= stage3_descending;
  end

  always @(posedge clk_retained) begin
    stage4_retained <= retained_records;
  end

  // M5: better of new record i and retained record 7-i, then half-cleaner 4.
  // The select keeps the lower record of an exchange, so each group takes new
  // records i and i+4 as a and c, and their retained partners as b and d.
  wire [519:0] merged5;
  reg  [519:0] stage5_records;
  reg          stage5_flush;
  reg  [7:0]   stage5_slot;
  reg  [3:0]   stage5_n;
  reg          stage5_descending;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_select
      tns_part_exchange_group u_group (
        .a     (stage4_records[65*i +: 65]),
        .b     (stage4_retained[65*(7-i) +: 65]),
        .c     (stage4_records[65*(i+4) +: 65]),
        .d     (stage4_retained[65*(3-i) +: 65]),
        .a_out (merged5[65*i +: 65]),
        .b_out (),
        .c_out (merged5[65*(i+4) +: 65]),
        .d_out ()
      );
    end
  endgenerate

  always @(posedge clk_stage5) begin
    stage5_records <= merged5;
    stage5_flush <= stage4_flush;
    stage5_slot <= stage4_slot;
    stage5_n <= stage4_n;
    stage5_descending <= stage4_descending;
  end

  // M6: half-cleaners 2 and 1
  wire [519:0] merged6;
  reg  [519:0] stage6_records;
  reg          stage6_flush;
  reg  [7:0]   stage6_slot;
  reg  [3:0]   stage6_n;
  reg          stage6_descending;

  tns_part_sort_stage #(
    .FIRST_BLOCK     (8),
    .FIRST_DISTANCE  (2),
    .SECOND_BLOCK    (8),
    .SECOND_DISTANCE (1)
  ) u_merge6 (
    .records_in  (stage5_records),
    .records_out (merged6)
  );

  always @(posedge clk_stage6) begin
    stage6_records <= merged6;
    stage6_flush <= stage5_flush;
    stage6_slot <= stage5_slot;
    stage6_n <= stage5_n;
    stage6_descending <= stage5_descending;
  end

  // M7: truncate to N
  reg     [3:0] valid_count;
  wire    [3:0] kept_count;
  wire  [511:0] kept_records;
  integer       r;

  always @* begin
    valid_count = 4'd0;
    for (r = 0; r < 8; r = r + 1) begin
      valid_count = valid_count + {3'd0, ~stage6_records[65*r+64]};
    end
  end

  assign kept_count = (valid_count < stage6_n) ? valid_count : stage6_n;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_keep
      assign kept_records[64*i +: 64] = stage6_records[65*i +: 64];
    end
  endgenerate

  always @(posedge clk_final) begin
    final_records <= kept_records;
    final_flush <= stage6_flush;
    final_slot <= stage6_slot;
    final_descending <= stage6_descending;
    final_count <= kept_count;
  end

  // First record of a flush list goes to the result port from M7 directly
  assign list_start = stage6_valid & stage6_flush;
  assign list_first = stage6_records[63:0];
  assign list_start_count = kept_count;
  assign list_start_slot = stage6_slot;
  assign list_start_descending = stage6_descending;

endmodule
