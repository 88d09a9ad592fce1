// Row stream input with the group hash, a beat register and a one-beat skid
// The skid lets in_ready come straight from a flip-flop while the dispatcher
// still takes one beat a cycle. Each lane keeps its kind, key and row ID, and
// its group is hashed to a partition and slot before the registers, which
// keeps the hash out of the dispatcher's credit decision.
module tns_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [511:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         in_valid,
  output reg          in_ready,
  output reg          beat_valid,
  output reg  [307:0] beat,
  input  wire         beat_pop
);

  // kind, partition, slot, row ID and key of each lane
  wire [307:0] lanes;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [10:0] hashed;

      tns_group_hash u_hash (
        .group  (in_data[128*lane+74:128*lane+64]),
        .hashed (hashed)
      );

      assign lanes[77*lane+76:77*lane] = {in_data[128*lane+127:128*lane+126], hashed, in_data[128*lane+63:128*lane]};
    end
  endgenerate

  reg         skid_valid;
  reg [307:0] skid;

  wire accept = in_valid & in_ready;
  wire beat_free = !beat_valid | beat_pop;
  wire skid_next = !beat_free & (skid_valid | accept);

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      beat_valid <= !beat_free | skid_valid | accept;
      skid_valid <= skid_next;
      in_ready <= !skid_next;
    end
  end

  // beat and skid data, clock gated
  wire beat_clk;
  wire skid_clk;

  tns_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_free),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  tns_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge beat_clk) begin
    beat <= skid_valid ? skid : lanes;
  end

  always @(posedge skid_clk) begin
    skid <= lanes;
  end

endmodule
