// Wrapper of one 256x128 data SRAM macro.
module ram_256x128 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
