// Ingress FIFO reader with read credits, in the core clock domain.
module rde_fifo_rd (
  input  logic         clk,
  input  logic         rst,
  input  logic [6:0]   wr_gray_sync,
  input  logic [575:0] rd_entry,
  input  logic         credit_scan,
  input  logic         credit_parse,
  output logic         rd_en,
  output logic [5:0]   rd_addr,
  output logic [6:0]   rd_gray,
  output logic         fb_valid,
  output logic [511:0] fb_data,
  output logic         fb_sop,
  output logic         fb_eop,
  output logic         fb_err,
  output logic [5:0]   fb_empty,
  output logic         fb_abort
);

  localparam logic [2:0] CREDITS = 3'd6;

  // READ ISSUE
  logic [6:0] rd_ptr;
  logic [6:0] rd_ptr_next;
  logic [2:0] credits;

  // Both pointers are Gray coded, so the empty test compares them directly.
  assign rd_en   = ~rst & (credits != 3'd0) & (wr_gray_sync != rd_gray);
  assign rd_addr = rd_ptr[5:0];

  assign rd_ptr_next = rd_ptr + 7'(rd_en);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + 3'(credit_scan) + 3'(credit_parse) - 3'(rd_en);
    end
  end

  // READ REGISTER
  logic entry_valid;         // the macro output holds the entry read last cycle

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      fb_valid    <= 1'b0;
      fb_data     <= '0;
      fb_sop      <= 1'b0;
      fb_eop      <= 1'b0;
      fb_err      <= 1'b0;
      fb_empty    <= '0;
      fb_abort    <= 1'b0;
    end else begin
      entry_valid <= rd_en;
      fb_valid    <= entry_valid;
      fb_data     <= rd_entry[511:0];
      fb_sop      <= rd_entry[512];
      fb_eop      <= rd_entry[513];
      fb_err      <= rd_entry[514];
      fb_empty    <= rd_entry[520:515];
      fb_abort    <= rd_entry[521];
    end
  end

endmodule
