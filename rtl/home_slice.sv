// Home slice top level: clocking, ingress, egress, registers and eight sub-banks.

module home_slice
  import home_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic lite_rst_n,
  output logic lite_phase,

  input  logic req_in_valid,
  input  logic [REQ_W-1:0] req_in_data,
  output logic req_in_credit,
  input  logic rsp_in_valid,
  input  logic [RSP_W-1:0] rsp_in_data,
  output logic rsp_in_credit,
  input  logic unb_in_valid,
  input  logic [UNB_W-1:0] unb_in_data,
  output logic unb_in_credit,

  output logic req_out_valid,
  output logic [REQ_W-1:0] req_out_data,
  input  logic req_out_credit,
  output logic rsp_out_valid,
  output logic [RSP_W-1:0] rsp_out_data,
  input  logic rsp_out_credit,

  input  logic [31:0] s_axil_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] s_axil_awprot,     // accepted and ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [31:0] s_axil_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] s_axil_arprot,     // accepted and ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,          // bits 35 to 32 are read once the top's chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic core_rst_west_n;
  logic core_rst_east_n;
  logic lite_clk;
  logic bus_rst_n;
  logic config_rst_n;
  logic bus_block;

  clock_reset u_clock_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .lite_rst_n      (lite_rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .core_rst_west_n (core_rst_west_n),
    .core_rst_east_n (core_rst_east_n),
    .lite_clk        (lite_clk),
    .lite_phase      (lite_phase),
    .bus_rst_n       (bus_rst_n),
    .config_rst_n    (config_rst_n),
    .bus_block       (bus_block)
  );

  // PARTITION NETS
  logic [WAYS-1:0] way_mask;
  logic hash_active;
  logic hash_copied;
  logic ready;
  logic request_event;

  logic [7:0] sb_req_in_valid;
  logic [1:0][SB_REQ_W-1:0] row_req_data;
  logic [7:0] sb_req_in_credit;
  logic [7:0] sb_rsp_in_valid;
  logic [1:0][SB_RSP_W-1:0] row_rsp_data;
  logic [7:0] sb_rsp_in_credit;
  logic [7:0] sb_unb_in_valid;
  logic [1:0][SB_UNB_W-1:0] row_unb_data;
  logic [7:0] sb_unb_in_credit;
  logic [7:0] sb_req_out_valid;
  logic [7:0][SB_OREQ_W-1:0] sb_req_out_data;
  logic [7:0] sb_req_out_credit;
  logic [7:0] sb_rsp_out_valid;
  logic [7:0][SB_RSP_W-1:0] sb_rsp_out_data;
  logic [7:0] sb_rsp_out_credit;
  logic [7:0] evt_hit;
  logic [7:0] evt_miss;

  // INGRESS
  ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_west_n),
    .hash_active   (hash_active),
    .hash_copied   (hash_copied),
    .req_in_valid  (req_in_valid),
    .req_in_data   (req_in_data),
    .req_in_credit (req_in_credit),
    .rsp_in_valid  (rsp_in_valid),
    .rsp_in_data   (rsp_in_data),
    .rsp_in_credit (rsp_in_credit),
    .unb_in_valid  (unb_in_valid),
    .unb_in_data   (unb_in_data),
    .unb_in_credit (unb_in_credit),
    .sb_req_valid  (sb_req_in_valid),
    .sb_req_data   (row_req_data),
    .sb_req_credit (sb_req_in_credit),
    .sb_rsp_valid  (sb_rsp_in_valid),
    .sb_rsp_data   (row_rsp_data),
    .sb_rsp_credit (sb_rsp_in_credit),
    .sb_unb_valid  (sb_unb_in_valid),
    .sb_unb_data   (row_unb_data),
    .sb_unb_credit (sb_unb_in_credit),
    .ready         (ready),
    .request_event (request_event)
  );

  // EGRESS
  egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_east_n),
    .hash_active    (hash_active),
    .ready          (ready),
    .sb_req_valid   (sb_req_out_valid),
    .sb_req_data    (sb_req_out_data),
    .sb_req_credit  (sb_req_out_credit),
    .sb_rsp_valid   (sb_rsp_out_valid),
    .sb_rsp_data    (sb_rsp_out_data),
    .sb_rsp_credit  (sb_rsp_out_credit),
    .req_out_valid  (req_out_valid),
    .req_out_data   (req_out_data),
    .req_out_credit (req_out_credit),
    .rsp_out_valid  (rsp_out_valid),
    .rsp_out_data   (rsp_out_data),
    .rsp_out_credit (rsp_out_credit)
  );

  // REGISTERS
  lite_regs u_lite_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lite_clk       (lite_clk),
    .lite_phase     (lite_phase),
    .bus_rst_n      (bus_rst_n),
    .config_rst_n   (config_rst_n),
    .bus_block      (bus_block),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .request_event  (request_event),
    .response_event (rsp_out_valid),
    .hit_events     (evt_hit),
    .miss_events    (evt_miss),
    .way_mask       (way_mask),
    .hash_active    (hash_active),
    .hash_copied    (hash_copied)
  );

  // SUB-BANKS
  home_subbank u_subbank_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .way_mask       (way_mask),
    .req_in_valid   (sb_req_in_valid[0]),
    .req_in_data    (row_req_data[0]),
    .req_in_credit  (sb_req_in_credit[0]),
    .rsp_in_valid   (sb_rsp_in_valid[0]),
    .rsp_in_data    (row_rsp_data[0]),
    .rsp_in_credit  (sb_rsp_in_credit[0]),
    .unb_in_valid   (sb_unb_in_valid[0]),
    .unb_in_data    (row_unb_data[0]),
    .unb_in_credit  (sb_unb_in_credit[0]),
    .req_out_valid  (sb_req_out_valid[0]),
    .req_out_data   (sb_req_out_data[0]),
    .req_out_credit (sb_req_out_credit[0]),
    .rsp_out_valid  (sb_rsp_out_valid[0]),
    .rsp_out_data   (sb_rsp_out_data[0]),
    .rsp_out_credit (sb_rsp_out_credit[0]),
    .evt_hit        (evt_hit[0]),
    .evt_miss       (evt_miss[0])
  );

  home_subbank u_subbank_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .way_mask       (way_mask),
    .req_in_valid   (sb_req_in_valid[1]),
    .req_in_data    (row_req_data[0]),
    .req_in_credit  (sb_req_in_credit[1]),
    .rsp_in_valid   (sb_rsp_in_valid[1]),
    .rsp_in_data    (row_rsp_data[0]),
    .rsp_in_credit  (sb_rsp_in_credit[1]),
    .unb_in_valid   (sb_unb_in_valid[1]),
    .unb_in_data    (row_unb_data[0]),
    .unb_in_credit  (sb_unb_in_credit[1]),
    .req_out_valid  (sb_req_out_valid[1]),
    .req_out_data   (sb_req_out_data[1]),
    .req_out_credit (sb_req_out_credit[1]),
    .rsp_out_valid  (sb_rsp_out_valid[1]),
    .rsp_out_data   (sb_rsp_out_data[1]),
    .rsp_out_credit (sb_rsp_out_credit[1]),
    .evt_hit        (evt_hit[1]),
    .evt_miss       (evt_miss[1])
  );

  home_subbank u_subbank_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .way_mask       (way_mask),
    .req_in_valid   (sb_req_in_valid[2]),
    .req_in_data    (row_req_data[0]),
    .req_in_credit  (sb_req_in_credit[2]),
    .rsp_in_valid   (sb_rsp_in_valid[2]),
    .rsp_in_data    (row_rsp_data[0]),
    .rsp_in_credit  (sb_rsp_in_credit[2]),
    .unb_in_valid   (sb_unb_in_valid[2]),
    .unb_in_data    (row_unb_data[0]),
    .unb_in_credit  (sb_unb_in_credit[2]),
    .req_out_valid  (sb_req_out_valid[2]),
    .req_out_data   (sb_req_out_data[2]),
    .req_out_credit (sb_req_out_credit[2]),
    .rsp_out_valid  (sb_rsp_out_valid[2]),
    .rsp_out_data   (sb_rsp_out_data[2]),
    .rsp_out_credit (sb_rsp_out_credit[2]),
    .evt_hit        (evt_hit[2]),
    .evt_miss       (evt_miss[2])
  );

  home_subbank u_subbank_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .way_mask       (way_mask),
    .req_in_valid   (sb_req_in_valid[3]),
    .req_in_data    (row_req_data[0]),
    .req_in_credit  (sb_req_in_credit[3]),
    .rsp_in_valid   (sb_rsp_in_valid[3]),
    .rsp_in_data    (row_rsp_data[0]),
    .rsp_in_credit  (sb_rsp_in_credit[3]),
    .unb_in_valid   (sb_unb_in_valid[3]),
    .unb_in_data    (row_unb_data[0]),
    .unb_in_credit  (sb_unb_in_credit[3]),
    .req_out_valid  (sb_req_out_valid[3]),
    .req_out_data   (sb_req_out_data[3]),
    .req_out_credit (sb_req_out_credit[3]),
    .rsp_out_valid  (sb_rsp_out_valid[3]),
    .rsp_out_data   (sb_rsp_out_data[3]),
    .rsp_out_credit (sb_rsp_out_credit[3]),
    .evt_hit        (evt_hit[3]),
    .evt_miss       (evt_miss[3])
  );

  home_subbank u_subbank_4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .way_mask       (way_mask),
    .req_in_valid   (sb_req_in_valid[4]),
    .req_in_data    (row_req_data[1]),
    .req_in_credit  (sb_req_in_credit[4]),
    .rsp_in_valid   (sb_rsp_in_valid[4]),
    .rsp_in_data    (row_rsp_data[1]),
    .rsp_in_credit  (sb_rsp_in_credit[4]),
    .unb_in_valid   (sb_unb_in_valid[4]),
    .unb_in_data    (row_unb_data[1]),
    .unb_in_credit  (sb_unb_in_credit[4]),
    .req_out_valid  (sb_req_out_valid[4]),
    .req_out_data   (sb_req_out_data[4]),
    .req_out_credit (sb_req_out_credit[4]),
    .rsp_out_valid  (sb_rsp_out_valid[4]),
    .rsp_out_data   (sb_rsp_out_data[4]),
    .rsp_out_credit (sb_rsp_out_credit[4]),
    .evt_hit        (evt_hit[4]),
    .evt_miss       (evt_miss[4])
  );

  home_subbank u_subbank_5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .way_mask       (way_mask),
    .req_in_valid   (sb_req_in_valid[5]),
    .req_in_data    (row_req_data[1]),
    .req_in_credit  (sb_req_in_credit[5]),
    .rsp_in_valid   (sb_rsp_in_valid[5]),
    .rsp_in_data    (row_rsp_data[1]),
    .rsp_in_credit  (sb_rsp_in_credit[5]),
    .unb_in_valid   (sb_unb_in_valid[5]),
    .unb_in_data    (row_unb_data[1]),
    .unb_in_credit  (sb_unb_in_credit[5]),
    .req_out_valid  (sb_req_out_valid[5]),
    .req_out_data   (sb_req_out_data[5]),
    .req_out_credit (sb_req_out_credit[5]),
    .rsp_out_valid  (sb_rsp_out_valid[5]),
    .rsp_out_data   (sb_rsp_out_data[5]),
    .rsp_out_credit (sb_rsp_out_credit[5]),
    .evt_hit        (evt_hit[5]),
    .evt_miss       (evt_miss[5])
  );

  home_subbank u_subbank_6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .way_mask       (way_mask),
    .req_in_valid   (sb_req_in_valid[6]),
    .req_in_data    (row_req_data[1]),
    .req_in_credit  (sb_req_in_credit[6]),
    .rsp_in_valid   (sb_rsp_in_valid[6]),
    .rsp_in_data    (row_rsp_data[1]),
    .rsp_in_credit  (sb_rsp_in_credit[6]),
    .unb_in_valid   (sb_unb_in_valid[6]),
    .unb_in_data    (row_unb_data[1]),
    .unb_in_credit  (sb_unb_in_credit[6]),
    .req_out_valid  (sb_req_out_valid[6]),
    .req_out_data   (sb_req_out_data[6]),
    .req_out_credit (sb_req_out_credit[6]),
    .rsp_out_valid  (sb_rsp_out_valid[6]),
    .rsp_out_data   (sb_rsp_out_data[6]),
    .rsp_out_credit (sb_rsp_out_credit[6]),
    .evt_hit        (evt_hit[6]),
    .evt_miss       (evt_miss[6])
  );

  home_subbank u_subbank_7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .way_mask       (way_mask),
    .req_in_valid   (sb_req_in_valid[7]),
    .req_in_data    (row_req_data[1]),
    .req_in_credit  (sb_req_in_credit[7]),
    .rsp_in_valid   (sb_rsp_in_valid[7]),
    .rsp_in_data    (row_rsp_data[1]),
    .rsp_in_credit  (sb_rsp_in_credit[7]),
    .unb_in_valid   (sb_unb_in_valid[7]),
    .unb_in_data    (row_unb_data[1]),
    .unb_in_credit  (sb_unb_in_credit[7]),
    .req_out_valid  (sb_req_out_valid[7]),
    .req_out_data   (sb_req_out_data[7]),
    .req_out_credit (sb_req_out_credit[7]),
    .rsp_out_valid  (sb_rsp_out_valid[7]),
    .rsp_out_data   (sb_rsp_out_data[7]),
    .rsp_out_credit (sb_rsp_out_credit[7]),
    .evt_hit        (evt_hit[7]),
    .evt_miss       (evt_miss[7])
  );

  // TOP SCAN CHAINS
  // The flow stitches chains 32 to 35 through the top's own flops.
  assign scan_out[35:32] = 4'd0;

endmodule
