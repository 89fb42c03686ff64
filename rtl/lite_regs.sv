// AXI4-Lite configuration registers and the core-domain event counters.

module lite_regs
  import home_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic lite_clk,
  input  logic lite_phase,
  input  logic bus_rst_n,
  input  logic config_rst_n,
  input  logic bus_block,

  input  logic [31:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  // No register has bits above 7.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [31:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  input  logic request_event,
  input  logic response_event,
  input  logic [7:0] hit_events,
  input  logic [7:0] miss_events,

  output logic [WAYS-1:0] way_mask,
  output logic hash_active,
  output logic hash_copied
);

  // REGISTER MAP
  localparam logic [2:0] SELECT_WAY_MASK = 3'd0;
  localparam logic [2:0] SELECT_HASH_SELECT = 3'd1;
  localparam logic [2:0] SELECT_HASH_ACTIVE = 3'd2;
  localparam logic [2:0] SELECT_REQUESTS = 3'd3;
  localparam logic [2:0] SELECT_RESPONSES = 3'd4;
  localparam logic [2:0] SELECT_HITS = 3'd5;
  localparam logic [2:0] SELECT_MISSES = 3'd6;
  localparam logic [2:0] SELECT_UNMAPPED = 3'd7;

  function automatic logic [2:0] select_of(input logic [31:0] address);
    case (address)
      32'h00: return SELECT_WAY_MASK;
      32'h04: return SELECT_HASH_SELECT;
      32'h08: return SELECT_HASH_ACTIVE;
      32'h10: return SELECT_REQUESTS;
      32'h14: return SELECT_RESPONSES;
      32'h18: return SELECT_HITS;
      32'h1C: return SELECT_MISSES;
      default: return SELECT_UNMAPPED;
    endcase
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int index = 0; index < 8; index++) begin
      count = count + 4'(bits[index]);
    end
    return count;
  endfunction

  logic [WAYS-1:0] way_mask_lite;
  logic hash_select;
  logic [31:0] requests;
  logic [31:0] responses;
  logic [31:0] hits;
  logic [31:0] misses;

  // BUS STATE
  // The ports are gated by bus_block, which rises as soon as a reset is asserted.
  // Registers take their handshakes and loads from bus_open instead, which falls only
  // on a lite_clk edge. An asserted reset therefore never reaches the enable of a
  // register that it does not clear, so a register that keeps its value through the
  // reset holds either its old value or a whole written one.
  logic bus_open;
  logic config_open;

  always_ff @(posedge lite_clk) begin
    if (!bus_rst_n) begin
      bus_open <= 1'b0;
    end else begin
      bus_open <= 1'b1;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!config_rst_n) begin
      config_open <= 1'b0;
    end else begin
      config_open <= 1'b1;
    end
  end

  // WRITE CHANNEL
  logic write_address_held;
  logic write_data_held;
  logic write_response_valid;
  logic [2:0] write_select;
  logic [7:0] write_byte;
  logic write_strobe;
  logic write_apply;
  logic write_address_take;
  logic write_data_take;

  assign s_axil_awready = !bus_block && !write_address_held && !write_response_valid;
  assign s_axil_wready = !bus_block && !write_data_held && !write_response_valid;
  assign s_axil_bvalid = !bus_block && write_response_valid;
  assign write_address_take = s_axil_awvalid && bus_open && !write_address_held && !write_response_valid;
  assign write_data_take = s_axil_wvalid && bus_open && !write_data_held && !write_response_valid;

  // A write held when lite_clk stops for a core reset is dropped at the first
  // edge after the restart, when bus_open is low.
  assign write_apply = bus_open && write_address_held && write_data_held;

  always_ff @(posedge lite_clk) begin
    if (!bus_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response_valid <= 1'b0;
      s_axil_bresp <= 2'b00;
    end else begin
      write_address_held <= (write_address_held || write_address_take) && !write_apply;
      write_data_held <= (write_data_held || write_data_take) && !write_apply;
      write_response_valid <= write_apply || (write_response_valid && !s_axil_bready);
      if (write_apply) begin
        s_axil_bresp <= {write_select == SELECT_UNMAPPED, 1'b0};
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (write_address_take) begin
      write_select <= select_of(s_axil_awaddr);
    end
    if (write_data_take) begin
      write_byte <= s_axil_wdata[7:0];
      write_strobe <= s_axil_wstrb[0];
    end
  end

  // CONFIGURATION
  always_ff @(posedge lite_clk) begin
    if (!config_rst_n) begin
      way_mask_lite <= '1;
      hash_select <= 1'b0;
    end else begin
      if (write_apply && write_strobe && write_select == SELECT_WAY_MASK) begin
        way_mask_lite <= write_byte;
      end
      if (write_apply && write_strobe && write_select == SELECT_HASH_SELECT) begin
        hash_select <= write_byte[0];
      end
    end
  end

  // READ CHANNEL
  // The data register loads one lite_clk cycle after the address handshake,
  // so a counter is sampled between the two handshakes and a write taken
  // with the read is not yet visible.
  logic read_address_held;
  logic read_data_valid;
  logic [2:0] read_select;
  logic [31:0] read_value;
  logic read_address_take;

  assign s_axil_arready = !bus_block && !read_address_held && !read_data_valid;
  assign read_address_take = s_axil_arvalid && bus_open && !read_address_held && !read_data_valid;
  assign s_axil_rvalid = !bus_block && read_data_valid;

  always_ff @(posedge lite_clk) begin
    if (!bus_rst_n) begin
      read_address_held <= 1'b0;
      read_data_valid <= 1'b0;
      s_axil_rresp <= 2'b00;
    end else begin
      read_address_held <= read_address_take;
      read_data_valid <= read_address_held || (read_data_valid && !s_axil_rready);
      if (read_address_held) begin
        s_axil_rresp <= {read_select == SELECT_UNMAPPED, 1'b0};
      end
    end
  end

  always_comb begin
    case (read_select)
      SELECT_WAY_MASK: read_value = {24'd0, way_mask_lite};
      SELECT_HASH_SELECT: read_value = {31'd0, hash_select};
      SELECT_HASH_ACTIVE: read_value = {31'd0, hash_active};
      SELECT_REQUESTS: read_value = requests;
      SELECT_RESPONSES: read_value = responses;
      SELECT_HITS: read_value = hits;
      SELECT_MISSES: read_value = misses;
      SELECT_UNMAPPED: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (read_address_take) begin
      read_select <= select_of(s_axil_araddr);
    end
    if (read_address_held) begin
      s_axil_rdata <= read_value;
    end
  end

  // CORE DOMAIN COPIES
  // lite_clk is clk gated, so the core domain samples lite registers directly.
  logic lite_edge_seen;

  always_ff @(posedge clk) begin
    way_mask <= way_mask_lite;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lite_edge_seen <= 1'b0;
      hash_copied <= 1'b0;
      hash_active <= 1'b0;
    end else begin
      lite_edge_seen <= lite_edge_seen || lite_phase;
      hash_copied <= hash_copied || (lite_edge_seen && config_open);
      if (!hash_copied && lite_edge_seen && config_open) begin
        hash_active <= hash_select;
      end
    end
  end

  // EVENT COUNTERS
  // Events come from across the slice, so each is registered first. Those
  // registers have no reset, so that the core reset need not reach them
  // wherever they are placed: their sources are cleared within a cycle of the
  // reset, long before the counters are released.
  logic request_pulse;
  logic response_pulse;
  logic [7:0] hit_pulses;
  logic [7:0] miss_pulses;

  always_ff @(posedge clk) begin
    request_pulse <= request_event;
    response_pulse <= response_event;
    hit_pulses <= hit_events;
    miss_pulses <= miss_events;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests <= 32'd0;
      responses <= 32'd0;
      hits <= 32'd0;
      misses <= 32'd0;
    end else begin
      requests <= requests + 32'(request_pulse);
      responses <= responses + 32'(response_pulse);
      hits <= hits + 32'(count_ones(hit_pulses));
      misses <= misses + 32'(count_ones(miss_pulses));
    end
  end

endmodule
