// 256x128 macro with the BIST multiplexer in front of it
// The chip enable is held low during scan shift, so shifting never writes the macro.
module tns_sram_256x128 (
  input  wire         clk,
  input  wire         test_mode,
  input  wire         scan_en,

  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,

  input  wire         bist_enable,
  input  wire         bist_write,
  input  wire [7:0]   bist_address,
  input  wire [127:0] bist_data,

  output wire [127:0] read_data
);

  wire         chip_enable;
  wire         write_enable;
  wire [7:0]   macro_address;
  wire [127:0] macro_data;

  assign chip_enable = ~(test_mode & scan_en) & (bist_enable | enable);
  assign write_enable = bist_enable ? bist_write : write;
  assign macro_address = bist_enable ? bist_address : address;
  assign macro_data = bist_enable ? bist_data : write_data;

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (write_enable),
    .wd_in   (macro_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
