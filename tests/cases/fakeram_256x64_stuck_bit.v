// Bad input for scripts/bist_gate_sim.sh: fakeram_256x64 with bit 17 of word 90 stuck at 1
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  localparam [7:0] STUCK_WORD = 8'd90;
  localparam integer STUCK_BIT = 17;

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (addr_in == STUCK_WORD) begin
        rd_out[STUCK_BIT] <= 1'b1;
      end
    end
  end

endmodule
