module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic reset_clocked
);

  logic first_stage;
  logic second_stage_n;

  // Kit flip-flops with set and reset tied off. Scan insertion swaps only the
  // plain ones, so both stages stay off the chains and no chain ends on the
  // first stage. Each flip-flop holds the inverse of its input at QN.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (reset_n),
    .SETN   (1'b1),
    .RESETN (1'b1),
    .QN     (first_stage)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage),
    .SETN   (1'b1),
    .RESETN (1'b1),
    .QN     (second_stage_n)
  );

  assign reset_clocked = !second_stage_n;

  // the pin asserts at once, and the clocked copy holds the reset until it falls
  assign reset = !reset_n || reset_clocked;

endmodule
