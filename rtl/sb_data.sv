// Data SRAMs of one sub-bank and the line path to the response output queue.
module sb_data
  import home_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // ACCESS AT LOOKUP, ONE SET PER WAY GROUP
  input  logic [1:0] data_enable,
  input  logic [1:0] data_write,
  input  logic [1:0][7:0] data_address,
  input  logic [LINE_W-1:0] write_line,

  // RESPONSE HEADER IN THE READ CYCLE
  input  logic rsp_valid,
  input  sb_hdr_t rsp_header,
  input  logic rsp_has_data,

  // OUTPUT QUEUE WRITE
  output logic rsp_push,
  output sb_rsp_t rsp_flit
);

  localparam int QUARTER_W = LINE_W / 4;

  // DATA SRAMS
  logic [1:0][3:0][QUARTER_W-1:0] read_data;
  logic read_group;

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      ram_256x128 u_data (
        .clk(clk),
        .enable(data_enable[g]),
        .write(data_write[g]),
        .address(data_address[g]),
        .write_data(write_line[QUARTER_W*q +: QUARTER_W]),
        .read_data(read_data[g][q])
      );
    end
  end

  // A read enables one group only.
  always_ff @(posedge clk) begin
    read_group <= data_enable[1];
  end

  // LINE REGISTER
  // Retry carries a zero line, so the register loads zero when no data was read.
  logic header_valid;
  sb_hdr_t header;
  logic [LINE_W-1:0] line;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    header <= rsp_header;
    line <= rsp_has_data ? read_data[read_group] : '0;
  end

  assign rsp_push = header_valid;
  assign rsp_flit.hdr = header;
  assign rsp_flit.line = line;

endmodule
