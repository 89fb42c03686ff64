// Wrapper of one 64x256 tag SRAM macro.
module ram_64x256 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
