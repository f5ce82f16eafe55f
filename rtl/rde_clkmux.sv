// Static clock select for test, behind kit cells.
module rde_clkmux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel_test,
  output logic clk
);

  logic sel_func;

  INVx1_ASAP7_75t_SL u_inv (
    .A  (sel_test),
    .Y  (sel_func)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk_func),
    .A2 (sel_func),
    .B1 (clk_test),
    .B2 (sel_test),
    .Y  (clk)
  );

endmodule
