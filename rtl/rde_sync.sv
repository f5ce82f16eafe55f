// Two-stage synchronizer for one bit, behind kit flops.
module rde_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_n;
  logic stage2_n;

  // Each stage inverts, so two in series give the input polarity.
  DFFHQNx1_ASAP7_75t_L u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  DFFHQNx1_ASAP7_75t_L u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (stage2_n)
  );

  assign q = stage2_n;

endmodule
