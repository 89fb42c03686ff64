// Lite clock divider, reset synchronizers and the AXI4-Lite output gate.

module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic lite_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_rst_west_n,
  output logic core_rst_east_n,
  output logic lite_clk,
  output logic lite_phase,
  output logic bus_rst_n,
  output logic config_rst_n,
  output logic bus_block      // high while the AXI4-Lite ready and valid outputs are held low
);

  logic phase;
  logic either_rst_n;

  // CORE RESET
  reset_sync u_core_sync (
    .clk        (clk),
    .clear_n    (rst_n),
    .reset_n    (core_rst_n)
  );

  // Each strip takes the core reset from a third stage of its own, placed
  // beside it, so that only one wire crosses the slice in that cycle. With
  // the synchronizer's second stage alone in the north band, the reset
  // reached the strips through 1.3 ns of buffers. The stages are fed from the
  // second stage, because the first may feed nothing but the second. The
  // strips therefore leave reset one cycle after the synchronizer, with the
  // partitions, which register the reset once more at their edge.
  logic core_reset;               // high while the synchronized core reset is held

  assign core_reset = !core_rst_n;

  DFFASRHQNx1_ASAP7_75t_L u_core_west (
    .CLK    (clk),
    .D      (core_reset),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (core_rst_west_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_core_east (
    .CLK    (clk),
    .D      (core_reset),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (core_rst_east_n)
  );

  // LITE CLOCK
  // The phase is held low through the core reset, so lite_clk stops and its
  // first edge comes two cycles after the synchronized reset ends.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign lite_phase = phase;

  clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (test_mode),
    .gated_clk   (lite_clk)
  );

  // LITE RESETS
  assign either_rst_n = rst_n & lite_rst_n;

  reset_sync u_bus_sync (
    .clk        (lite_clk),
    .clear_n    (either_rst_n),
    .reset_n    (bus_rst_n)
  );

  reset_sync u_config_sync (
    .clk        (lite_clk),
    .clear_n    (lite_rst_n),
    .reset_n    (config_rst_n)
  );

  // OUTPUT GATE
  // Cleared straight from the reset ports because lite_clk is stopped during a
  // core reset. It opens one lite_clk edge after the bus reset releases.
  DFFASRHQNx1_ASAP7_75t_L u_bus_gate (
    .CLK    (lite_clk),
    .D      (bus_rst_n),
    .RESETN (either_rst_n),
    .SETN   (1'b1),
    .QN     (bus_block)
  );

endmodule
