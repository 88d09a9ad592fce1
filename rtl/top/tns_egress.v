// Result stream output with the inverse hash and the end-of-flush record
// Records from the chain become result records in the output register. The
// flush-done entries of the eight partitions are counted, and only the eighth
// leaves, as the end-of-flush record. Taking that record at the port is sent
// back to the dispatcher, which then lets the next configuration packet go.
module tns_egress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         chain_valid,
  input  wire [79:0]  chain_entry,
  output wire         chain_take,
  output wire [127:0] out_data,
  output reg          out_valid,
  input  wire         out_ready,
  output reg          flush_finished
);

  reg [79:0] record;
  reg [2:0]  done_count;

  assign out_data = {48'd0, record};

  // group from partition and slot
  wire [10:0] hashed = chain_entry[79:69];
  wire [10:0] mixed = hashed ^ {6'd0, hashed[10:6]};
  wire [10:0] group = mixed * 11'd1041;

  wire flush_done = chain_entry[0];
  wire end_of_flush = flush_done & (done_count == 3'd7);
  wire emit = chain_valid & !out_valid & (!flush_done | end_of_flush);

  // An entry is taken only into an empty output register, so the late out_ready
  // drives nothing but out_valid. The chain brings one entry in two cycles at most.
  assign chain_take = chain_valid & !out_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      done_count <= 3'd0;
      flush_finished <= 1'b0;
    end else begin
      out_valid <= emit | (out_valid & !out_ready);
      if (chain_take & flush_done) begin
        done_count <= done_count + 3'd1;
      end
      flush_finished <= out_valid & out_ready & record[79];
    end
  end

  wire record_clk;

  tns_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    record <= end_of_flush ? {1'b1, 79'd0} : {1'b0, chain_entry[1], chain_entry[68:66], group, chain_entry[33:2], chain_entry[65:34]};
  end

endmodule
