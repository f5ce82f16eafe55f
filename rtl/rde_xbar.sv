// Channel crossbar: transport register for every lane, then a merge by OR for each ring.
module rde_xbar #(
  parameter int LANES = 2,
  parameter int BASE  = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LANES:0]        ln_valid,
  input  logic [LANES:0][2:0]   ln_ring,
  input  logic [LANES:0][255:0] ln_data,
  input  logic [LANES:0][7:0]   ln_mask,
  input  logic [LANES:0][7:0]   ln_mark,
  input  logic [3:0]            pk_end,     // rings of this channel
  input  logic [3:0]            pk_commit,
  input  logic [3:0][2:0]       pk_fill,
  input  logic [3:0]            pk_word,
  input  logic [3:0]            pk_restart,
  output logic [3:0]            xb_valid,
  output logic [3:0][255:0]     xb_data,
  output logic [3:0][7:0]       xb_mask,
  output logic [3:0][7:0]       xb_mark,
  output logic [3:0]            xb_end,
  output logic [3:0]            xb_commit,
  output logic [3:0][2:0]       xb_fill,
  output logic [3:0]            xb_word,
  output logic [3:0]            xb_restart
);

  // TRANSPORT REGISTER
  logic [LANES:0]        valid;
  logic [LANES:0][1:0]   ring;
  logic [LANES:0][255:0] data;
  logic [LANES:0][7:0]   mask;
  logic [LANES:0][7:0]   mark;

  // Only lanes bound for this channel are taken, so the ring index drops to
  // two bits. Each ring has its own END and commit flops. The lanes of a
  // discard END stop here, so a ring writes nothing at a discard but the
  // open word it puts back.
  logic [3:0] dropped;

  assign dropped = pk_end & ~pk_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid      <= '0;
      xb_end     <= '0;
      xb_commit  <= '0;
      xb_word    <= '0;
      xb_restart <= '0;
    end else begin
      for (int k = 0; k <= LANES; k++) begin
        valid[k] <= ln_valid[k] & ln_ring[k][2] == BASE[2] & ~dropped[ln_ring[k][1:0]];
      end
      xb_end     <= pk_end;
      xb_commit  <= pk_commit;
      xb_word    <= pk_word & ~dropped;
      xb_restart <= pk_restart;
    end
  end

  // The fill is read only with an END, so it carries no reset.
  always_ff @(posedge clk) begin
    for (int k = 0; k <= LANES; k++) begin
      ring[k] <= ln_ring[k][1:0];
    end
    xb_fill <= pk_fill;
    data <= ln_data;
    mask <= ln_mask;
    mark <= ln_mark;
  end

  // MERGE
  always_comb begin
    xb_valid = '0;
    xb_data  = '0;
    xb_mask  = '0;
    xb_mark  = '0;
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k <= LANES; k++) begin
        if (valid[k] && ring[k] == 2'(r)) begin
          xb_valid[r] = 1'b1;
          xb_data[r]  = xb_data[r] | data[k];
          xb_mask[r]  = xb_mask[r] | mask[k];
          xb_mark[r]  = xb_mark[r] | mark[k];
        end
      end
    end
  end

endmodule
