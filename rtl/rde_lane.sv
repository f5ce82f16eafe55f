// Lane: extracts one segment from the window and rotates it to its ring positions.
module rde_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [511:0] sc_window,
  input  logic         valid,
  input  logic [2:0]   ring,
  input  logic [3:0]   off,
  input  logic [3:0]   len,
  input  logic [2:0]   rot,
  input  logic [2:0]   rot0,      // rotation without the ring's fill
  input  logic [7:0]   restart,   // rings that a discard restarts with this slot
  input  logic         start,
  input  logic         kill,
  output logic         ln_valid,
  output logic [2:0]   ln_ring,
  output logic [255:0] ln_data,
  output logic [7:0]   ln_mask,
  output logic [7:0]   ln_mark
);

  // POSITION SELECTS
  logic [15:0][31:0] window;
  logic [2:0]        rotation;
  logic [7:0][15:0]  pick;       // ring position j takes window dword w
  logic [7:0]        mask;
  logic [7:0]        mark;
  logic [7:0][31:0]  data;

  assign window = sc_window;

  // The restart select comes from flops, so it adds only a mux ahead of the rotation.
  assign rotation = restart[ring] ? rot0 : rot;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] index;
      logic [3:0] source;
      index   = 3'(j) - rotation;
      source  = off + {1'b0, index};
      mask[j] = {1'b0, index} < len;
      mark[j] = start & rotation == 3'(j);
      for (int w = 0; w < 16; w++) begin
        pick[j][w] = mask[j] & source == 4'(w);
      end
    end
  end

  always_comb begin
    data = '0;
    for (int j = 0; j < 8; j++) begin
      for (int w = 0; w < 16; w++) begin
        data[j] |= {32{pick[j][w]}} & window[w];
      end
    end
  end

  // LANE REGISTER
  logic load;
  logic gclk;

  assign load = valid & ~kill;

  rde_icg u_icg (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // The valid flop stays on the free clock so that it falls when the lane idles.
  always_ff @(posedge clk) begin
    if (rst) begin
      ln_valid <= 1'b0;
    end else begin
      ln_valid <= load;
    end
  end

  // Fields are read only under ln_valid, so they carry no reset.
  always_ff @(posedge gclk) begin
    ln_ring <= ring;
    ln_data <= data;
    ln_mask <= mask;
    ln_mark <= mark;
  end

endmodule
