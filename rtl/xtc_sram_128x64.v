// SRAM wrapper, 128 words of 64 bits
module xtc_sram_128x64 (
  input         clk,
  input         enable,
  input         write_enable,
  input  [6:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
