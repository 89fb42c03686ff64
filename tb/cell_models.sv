// Models of the kit cells that the RTL instantiates, written from their Liberty functions for Verilator.

// The kit's own Verilog builds these cells from primitive tables. Verilator evaluates such a table
// as soon as its clock changes, so flops in series all take their new value on one edge.

module DFFASRHQNx1_ASAP7_75t_L (
  output wire QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);

  logic state;                  // QN as stored
  bit powered = 1'b0;

  initial powered = 1'b1;

  // SETN wins when both are low, as in the Liberty. The power-up event sets a flop whose clear
  // is low from the start and whose clock is stopped.
  always @(posedge CLK or negedge RESETN or negedge SETN or posedge powered) begin
    if (!SETN) begin
      state <= 1'b0;
    end else if (!RESETN) begin
      state <= 1'b1;
    end else begin
      state <= !D;
    end
  end

  assign QN = state;

endmodule

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  logic enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
