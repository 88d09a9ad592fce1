// Reset synchronizer: asserts at once, releases after two clock edges
// In test mode the pin drives the reset directly, so scan capture can control it.
module tns_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  input  wire test_mode,
  output wire rst_n_sync
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = test_mode ? rst_n_async : stage2;

endmodule
