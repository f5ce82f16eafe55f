// Ingress FIFO storage and Gray pointer synchronizers.
module rde_fifo (
  input  logic         clk_wr,
  input  logic         clk_rd,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [575:0] wr_entry,
  input  logic [2:0]   wr_work,
  input  logic [6:0]   wr_gray,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [575:0] rd_entry,
  input  logic [6:0]   rd_gray,
  output logic [6:0]   wr_gray_sync,
  output logic [6:0]   rd_gray_sync,
  output logic [63:0]  entry_eop,
  output logic [63:0][2:0] entry_work
);

  // REGISTER FILE BANKS
  for (genvar b = 0; b < 9; b++) begin : u_bank
    rde_sram_2c_64x64 u_mem (
      .wclk  (clk_wr),
      .wen   (wr_en),
      .waddr (wr_addr),
      .wdata (wr_entry[64*b +: 64]),
      .wmask ({64{1'b1}}),
      .rclk  (clk_rd),
      .ren   (rd_en),
      .raddr (rd_addr),
      .rdata (rd_entry[64*b +: 64])
    );
  end

  // LAST BEAT FLAGS AND SCAN WINDOWS
  // A copy of each entry's eop bit and scan windows lets the reader see a
  // last beat, and the work of every beat, before it reads them. The reader
  // looks only at entries that the synchronized write pointer covers, the
  // same rule as for the banks, so the copies are stable. Each entry has
  // its own enable, because a write at a variable index elaborates to a
  // bitwise mux that the four-state check cannot build.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    always_ff @(posedge clk_wr) begin
      if (wr_en && wr_addr == 6'(e)) begin
        entry_eop[e]  <= wr_entry[513];
        entry_work[e] <= wr_work;
      end
    end
  end

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < 7; i++) begin : g_wr_sync
    rde_sync u_sync (
      .clk (clk_rd),
      .d   (wr_gray[i]),
      .q   (wr_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 7; i++) begin : g_rd_sync
    rde_sync u_sync (
      .clk (clk_wr),
      .d   (rd_gray[i]),
      .q   (rd_gray_sync[i])
    );
  end

endmodule
