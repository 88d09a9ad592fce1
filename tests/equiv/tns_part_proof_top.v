// Partition with its own clock, for proofs that step on the formal global clock
module tns_part_proof_top (
  input  wire        rst_n,
  input  wire        req_valid,
  input  wire        req_kind,
  input  wire [7:0]  req_slot,
  input  wire [31:0] req_key,
  input  wire [31:0] req_id,
  input  wire [3:0]  req_n,
  input  wire        req_descending,
  input  wire        res_credit,
  input  wire        bist_start,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in
);

  // The clock toggles on every step, so each cycle is two steps and no
  // stretch of steps passes without an edge, which induction needs.
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  tns_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_slot       (req_slot),
    .req_key        (req_key),
    .req_id         (req_id),
    .req_n          (req_n),
    .req_descending (req_descending),
    .req_credit     (),
    .res_valid      (),
    .res_slot       (),
    .res_rank       (),
    .res_key        (),
    .res_id         (),
    .res_last       (),
    .res_flush_done (),
    .res_credit     (res_credit),
    .bist_start     (bist_start),
    .bist_done      (),
    .bist_fail      (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       ()
  );

endmodule
