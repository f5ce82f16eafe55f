// Reset synchronizer, asserted at once and released after two clock edges.
module rde_rst_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  // In this cell SETN low forces QN low and RESETN low forces QN high.
  // Stage 1 holds QN high in reset and loads a low QN once released;
  // stage 2 holds rst_n low in reset and follows the inverted stage 1.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (arst_n),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .SETN   (arst_n),
    .RESETN (1'b1),
    .QN     (stage2_n)
  );

  assign rst_n = stage2_n;

endmodule
