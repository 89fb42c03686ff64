// AXI4-Lite master that moves on the slice's lite_clk edges, found through lite_phase.

module axil_master (
  input  logic        clk,
  input  logic        lite_phase,
  input  logic        bus_reset,
  output logic [31:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [31:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import bench_pkg::*;

  // Outputs change only at falling clk edges, and a handshake is judged on the values seen there in a cycle
  // that ends on a lite_clk edge.
  longint edge_count = 0;          // lite_clk edges so far
  longint aw_edge = -1;            // edge of the last handshake on each channel
  longint w_edge = -1;
  longint ar_edge = -1;
  longint b_edge = -1;
  longint r_edge = -1;
  int protocol_errors = 0;

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(negedge clk) begin
    if (lite_phase) edge_count <= edge_count + 1;
  end

  // RESPONSE CHANNEL CHECKS
  always @(negedge clk) begin
    if (!bus_reset && lite_phase) begin
      if (bvalid && !(bresp inside {RESP_OKAY, RESP_SLVERR})) begin
        protocol_errors++;
        $display("BENCH FAIL axil: bresp %b", bresp);
      end
      if (rvalid && !(rresp inside {RESP_OKAY, RESP_SLVERR})) begin
        protocol_errors++;
        $display("BENCH FAIL axil: rresp %b", rresp);
      end
    end
  end

  // WRITE
  // order 0 sends address and data together, 1 the address first, 2 the data first.
  task automatic write(input logic [31:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order,
                       output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit edge_pending;
    address_done = 1'b0;
    data_done = 1'b0;
    edge_pending = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response_taken = 1'b0;
    completed = 1'b0;
    response = 2'b11;
    @(negedge clk);
    awaddr = address;
    awprot = 3'(address);
    wdata = data;
    wstrb = strobe;
    awvalid = order != 2;
    wvalid = order != 1;
    bready = 1'b1;
    forever begin
      if (bus_reset) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
      if (edge_pending) begin
        edge_pending = 1'b0;
        if (address_taken) begin
          awvalid = 1'b0;
          address_done = 1'b1;
        end
        if (data_taken) begin
          wvalid = 1'b0;
          data_done = 1'b1;
        end
        if (response_taken) begin
          bready = 1'b0;
          completed = 1'b1;
          return;
        end
        if (order == 1 && address_done && !data_done) wvalid = 1'b1;
        if (order == 2 && data_done && !address_done) awvalid = 1'b1;
      end
      if (lite_phase) begin
        address_taken = awvalid && awready;
        data_taken = wvalid && wready;
        response_taken = bvalid && bready;
        if (address_taken) aw_edge = edge_count;
        if (data_taken) w_edge = edge_count;
        if (response_taken) begin
          b_edge = edge_count;
          response = bresp;
          if (!address_done || !data_done) begin
            protocol_errors++;
            $display("BENCH FAIL axil: write response before its address and data");
          end
        end
        edge_pending = 1'b1;
      end
      @(negedge clk);
    end
  endtask

  // TWO WRITES
  // The second address is offered as soon as the first is taken, and the first data follows after hold
  // lite_clk edges. second_early tells whether the second address was taken before the first response.
  task automatic write_pair(input logic [31:0] first_address, input logic [31:0] first_data,
                            input logic [31:0] second_address, input logic [31:0] second_data, input int hold,
                            output logic [1:0] first_response, output logic [1:0] second_response,
                            output bit second_early, output bit completed);
    bit first_address_done;
    bit second_address_done;
    bit first_data_done;
    bit second_data_done;
    bit first_response_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit edge_pending;
    logic [1:0] response;
    int held;
    int edges;
    first_address_done = 1'b0;
    second_address_done = 1'b0;
    first_data_done = 1'b0;
    second_data_done = 1'b0;
    first_response_done = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response_taken = 1'b0;
    edge_pending = 1'b0;
    response = 2'b11;
    held = 0;
    edges = 0;
    first_response = 2'b11;
    second_response = 2'b11;
    second_early = 1'b0;
    completed = 1'b0;
    @(negedge clk);
    awaddr = first_address;
    awprot = 3'b000;
    awvalid = 1'b1;
    wdata = first_data;
    wstrb = 4'hF;
    wvalid = 1'b0;
    bready = 1'b1;
    forever begin
      if (bus_reset || edges > 64) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
      if (edge_pending) begin
        edge_pending = 1'b0;
        if (address_taken) begin
          if (!first_address_done) begin
            first_address_done = 1'b1;
            awaddr = second_address;
          end
          else begin
            second_address_done = 1'b1;
            awvalid = 1'b0;
            if (!first_response_done) second_early = 1'b1;
          end
        end
        if (data_taken) begin
          wvalid = 1'b0;
          if (!first_data_done) first_data_done = 1'b1;
          else second_data_done = 1'b1;
        end
        if (response_taken) begin
          if (!first_response_done) begin
            first_response_done = 1'b1;
            first_response = response;
          end
          else begin
            second_response = response;
            bready = 1'b0;
            completed = 1'b1;
            return;
          end
        end
        if (first_address_done && !first_data_done && !wvalid) begin
          if (held >= hold) wvalid = 1'b1;
          held++;
        end
        if (first_response_done && second_address_done && first_data_done && !second_data_done && !wvalid) begin
          wdata = second_data;
          wvalid = 1'b1;
        end
      end
      if (lite_phase) begin
        address_taken = awvalid && awready;
        data_taken = wvalid && wready;
        response_taken = bvalid && bready;
        if (address_taken) aw_edge = edge_count;
        if (data_taken) w_edge = edge_count;
        if (response_taken) begin
          b_edge = edge_count;
          response = bresp;
        end
        edges++;
        edge_pending = 1'b1;
      end
      @(negedge clk);
    end
  endtask

  // READ
  task automatic read(input logic [31:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    bit address_done;
    bit address_taken;
    bit data_taken;
    bit edge_pending;
    address_done = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    edge_pending = 1'b0;
    completed = 1'b0;
    data = '0;
    response = 2'b11;
    @(negedge clk);
    araddr = address;
    arprot = 3'(address >> 2);
    arvalid = 1'b1;
    rready = 1'b1;
    forever begin
      if (bus_reset) begin
        arvalid = 1'b0;
        rready = 1'b0;
        return;
      end
      if (edge_pending) begin
        edge_pending = 1'b0;
        if (address_taken) begin
          arvalid = 1'b0;
          address_done = 1'b1;
        end
        if (data_taken) begin
          rready = 1'b0;
          completed = 1'b1;
          return;
        end
      end
      if (lite_phase) begin
        address_taken = arvalid && arready;
        data_taken = rvalid && rready;
        if (address_taken) ar_edge = edge_count;
        if (data_taken) begin
          r_edge = edge_count;
          data = rdata;
          response = rresp;
          if (!address_done) begin
            protocol_errors++;
            $display("BENCH FAIL axil: read data before its address");
          end
        end
        edge_pending = 1'b1;
      end
      @(negedge clk);
    end
  endtask

endmodule
