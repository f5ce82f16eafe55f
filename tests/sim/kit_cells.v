// Zero-delay models of the kit cells that the wrappers instantiate, for the project's own simulations.
`timescale 1ps/1ps

module ICGx1_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module DFFHQNx1_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output reg QN, input D, input SETN, input RESETN, input CLK);
  wire preset_only = SETN & ~RESETN;

  // Clear (SETN low) and preset (RESETN low) are levels, clear first. A
  // preset still held when a clear ends acts at once.
  always @(posedge CLK or negedge SETN or posedge preset_only)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;

  // A level held from time 0 has no edge, so it is applied once at the start.
  /* verilator lint_off INITIALDLY */
  initial begin
    #0;
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
  end
  /* verilator lint_on INITIALDLY */
endmodule

module INVx1_ASAP7_75t_SL (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_SL (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module BUFx4_ASAP7_75t_SL (output Y, input A);
  assign Y = A;
endmodule
