// Bad input for scripts/bist_gate_sim.sh: fakeram_256x64 with bit 17 of word 90 stuck at 1 in the
// one instance named by +stuck_partition=u_partK and +stuck_macro=NAME, and no fault elsewhere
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
  reg stuck = 1'b0;

  function automatic bit contains(input string text, input string part);
    integer i;
    contains = 1'b0;
    for (i = 0; i + part.len() <= text.len(); i = i + 1) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        contains = 1'b1;
      end
    end
  endfunction

  // The path reads tns_top_bist_tb.dut.u_partK.tns_part.NAME under Verilator's hierarchical build
  string path;
  string partition;
  string macro;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("stuck_partition=%s", partition) && $value$plusargs("stuck_macro=%s", macro)) begin
      stuck = contains(path, {".", partition, "."}) && contains(path, macro);
    end
    if (stuck) begin
      $display("fakeram_256x64: bit %0d of word %0d stuck at 1 in %s", STUCK_BIT, STUCK_WORD, path);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (stuck && addr_in == STUCK_WORD) begin
        rd_out[STUCK_BIT] <= 1'b1;
      end
    end
  end

endmodule
