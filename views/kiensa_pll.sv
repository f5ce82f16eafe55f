// Stand-in view written from the block's PLL figures; the clocking team's view replaces it.
`timescale 1ps/1ps

module kiensa_pll (
  input  logic       ref_clk,
  input  logic [6:0] fb_div,
  input  logic [3:0] ref_div,
  input  logic       en,
  output logic       clk_out,
  output logic       lock
);

  // OUTPUT CLOCK
  // The reference period is 6400 ps, so the half period is 3200 ps times
  // ref_div over fb_div. A zero divider stops the clock.
  int   half_period;
  logic oscillator;

  always_comb begin
    if ((fb_div == 7'd0) || (ref_div == 4'd0)) begin
      half_period = 0;
    end else begin
      half_period = (3200 * int'(ref_div)) / int'(fb_div);
    end
  end

  initial begin
    oscillator = 1'b0;
  end

  // The half period is waited in constant steps, because a delay known only
  // at run time is taken by Verilator for a possible zero delay.
  always begin
    wait (en && (half_period > 0));
    repeat (half_period / 32) #32;
    repeat (half_period % 32) #1;
    oscillator = en ? ~oscillator : 1'b0;
  end

  assign clk_out = oscillator && en;

  // LOCK
  logic [6:0] ref_edges;

  initial begin
    ref_edges = '0;
    lock      = 1'b0;
  end

  always @(posedge ref_clk or negedge en) begin
    if (!en) begin
      ref_edges <= '0;
      lock      <= 1'b0;
    end else if (!lock) begin
      ref_edges <= ref_edges + 7'd1;
      lock      <= (ref_edges == 7'd63);
    end
  end

endmodule
