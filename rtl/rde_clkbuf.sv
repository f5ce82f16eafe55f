// Clock buffer that drives the forwarded clock pin.
module rde_clkbuf (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_SL u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
