// Two-stage reset synchronizer on asynchronously cleared kit flops.

module reset_sync (
  input  logic clk,
  input  logic clear_n,
  output logic reset_n
);

  logic stage_1_qn;

  // The kit flop has only QN. Presetting the first stage and clearing the
  // second gives an active-low output with no inverter in the chain.
  DFFASRHQNx1_ASAP7_75t_L u_stage_1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (stage_1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage_2 (
    .CLK    (clk),
    .D      (stage_1_qn),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (reset_n)
  );

endmodule
