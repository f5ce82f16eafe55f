// Occupancy output register for the eight rings.
module rde_occ (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0][6:0] occupancy,
  output logic [55:0]     occ_words
);

  always_ff @(posedge clk) begin
    if (rst)
      occ_words <= '0;
    else
      occ_words <= occupancy;
  end

endmodule
