// Core reset synchronizer and a short pipeline that lets the ingress leave reset last
// Every output asserts at the first clk edge after rst_n falls. The nodes add
// one stage and the partitions another, so the ingress waits three stages.
module tns_reset_pipe (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire core_rst_n,
  output wire ingress_rst_n
);

  reg [2:0] stage;

  tns_reset_sync u_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  always @(posedge clk) begin
    if (!core_rst_n) begin
      stage <= 3'd0;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  assign ingress_rst_n = core_rst_n & stage[2];

endmodule
