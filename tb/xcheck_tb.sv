// Four-state check that no control output of the home slice is unknown once both resets have acted.
`timescale 1ns/1ps

module xcheck_tb;

  import home_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic lite_phase;
  logic req_in_valid = 1'b0;
  logic [REQ_W-1:0] req_in_data = '0;
  logic req_in_credit;
  logic rsp_in_valid = 1'b0;
  logic [RSP_W-1:0] rsp_in_data = '0;
  logic rsp_in_credit;
  logic unb_in_valid = 1'b0;
  logic [UNB_W-1:0] unb_in_data = '0;
  logic unb_in_credit;
  logic req_out_valid;
  logic [REQ_W-1:0] req_out_data;
  logic req_out_credit = 1'b0;
  logic rsp_out_valid;
  logic [RSP_W-1:0] rsp_out_data;
  logic rsp_out_credit = 1'b0;
  logic [31:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [31:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [35:0] scan_out;
  int errors = 0;
  int credits = 0;
  bit checking = 1'b0;

  always #0.625 clk = ~clk;

  home_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .lite_phase     (lite_phase),
    .req_in_valid   (req_in_valid),
    .req_in_data    (req_in_data),
    .req_in_credit  (req_in_credit),
    .rsp_in_valid   (rsp_in_valid),
    .rsp_in_data    (rsp_in_data),
    .rsp_in_credit  (rsp_in_credit),
    .unb_in_valid   (unb_in_valid),
    .unb_in_data    (unb_in_data),
    .unb_in_credit  (unb_in_credit),
    .req_out_valid  (req_out_valid),
    .req_out_data   (req_out_data),
    .req_out_credit (req_out_credit),
    .rsp_out_valid  (rsp_out_valid),
    .rsp_out_data   (rsp_out_data),
    .rsp_out_credit (rsp_out_credit),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'b000),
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
    .s_axil_arprot  (3'b000),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'h0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  wire [19:0] controls = {lite_phase, req_in_credit, rsp_in_credit, unb_in_credit, req_out_valid, rsp_out_valid,
                          s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rresp,
                          s_axil_rvalid, 4'b0000};

  always @(negedge clk) begin
    if (checking && $isunknown(controls)) begin
      errors++;
      if (errors <= 5) $display("XCHECK FAIL at %0t: control outputs %b", $time, controls);
    end
    if (checking && req_in_credit === 1'b1) credits++;
  end

  // One miss through the slice, so that the tag and data paths are exercised from their cleared state.
  initial begin
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (8) begin
      @(negedge clk);
      req_out_credit = 1'b1;
      rsp_out_credit = 1'b1;
    end
    @(negedge clk);
    req_out_credit = 1'b0;
    rsp_out_credit = 1'b0;
    wait (credits > 0);
    repeat (2) @(negedge clk);
    req_in_valid = 1'b1;
    req_in_data = {OP_GETS, 6'd3, 8'h00, 38'h12_3456_7B, 8'h00};
    @(negedge clk);
    req_in_valid = 1'b0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = 32'h0;
    repeat (200) @(negedge clk);
    s_axil_arvalid = 1'b0;
    // Eight credits after reset and one more for the GetS that left the queue.
    if (credits != 9) begin
      errors++;
      $display("XCHECK FAIL: %0d request credits, expected 9", credits);
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d unknown samples", errors);
    $finish;
  end

  initial begin
    #2000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
