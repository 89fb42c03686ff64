// Mask register loaded with an enable that the bus reset gates.

module reset_reach_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic lite_rst_n,
  input  logic test_mode,
  input  logic write,
  input  logic [7:0] write_data,
  output logic [7:0] mask,
  output logic [7:0] shadow
);

  logic bus_rst_n;
  logic config_rst_n;
  logic write_held;
  logic apply;
  logic shadow_clk;

  // RESETS
  reset_sync u_bus_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .reset_n (bus_rst_n)
  );

  reset_sync u_config_sync (
    .clk     (clk),
    .clear_n (lite_rst_n),
    .reset_n (config_rst_n)
  );

  // WRITE
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= write;
    end
  end

  assign apply = bus_rst_n && write_held;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      mask <= '1;
    end else if (apply) begin
      mask <= write_data;
    end
  end

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= write_data;
  end

endmodule
