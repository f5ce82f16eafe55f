// Scan testbench: applies one stimulus line per scan_clk cycle and records scan_out.
`timescale 1ns/1ps

module tb_scan;

  logic        scan_clk = 1'b1;
  logic        scan_en  = 1'b1;
  logic        rst_n    = 1'b1;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  // Functional inputs are held low, clocks included, so that only scan_clk runs.
  kiensa_rde dut (
    .rx_clk        (1'b0),
    .rx_valid      (1'b0),
    .rx_sop        (1'b0),
    .rx_eop        (1'b0),
    .rx_err        (1'b0),
    .rx_empty      (6'd0),
    .rx_data       (512'd0),
    .eg0_req_valid (1'b0),
    .eg0_req_ready (),
    .eg0_req_ring  (3'd0),
    .eg0_req_words (7'd0),
    .eg0_rsp_valid (),
    .eg0_rsp_ready (1'b0),
    .eg0_rsp_data  (),
    .eg0_rsp_sop   (),
    .eg0_rsp_last  (),
    .eg0_rsp_none  (),
    .eg1_req_valid (1'b0),
    .eg1_req_ready (),
    .eg1_req_ring  (3'd0),
    .eg1_req_words (7'd0),
    .eg1_rsp_valid (),
    .eg1_rsp_ready (1'b0),
    .eg1_rsp_data  (),
    .eg1_rsp_sop   (),
    .eg1_rsp_last  (),
    .eg1_rsp_none  (),
    .occ_words     (),
    .occ_valid     (),
    .clk_core_out  (),
    .apb_pclk      (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .rst_n         (rst_n),
    .pll_ref_clk   (1'b0),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STIMULUS AND RESPONSE
  // Line n is applied at the falling edge ahead of rising edge n, and the
  // sample taken there is scan_out after rising edge n - 1.
  string  stimulus_path;
  string  response_path;
  integer stimulus;
  integer response;
  integer fields;
  integer cycle;
  integer shift;
  integer reset_n;
  integer bits;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) ||
        !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "tb_scan: +stimulus= and +response= are required");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "tb_scan: cannot open %s or %s", stimulus_path, response_path);
    end

    cycle = 0;
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%d %d %h\n", shift, reset_n, bits);
      if (fields != 3) begin
        break;
      end
      @(negedge scan_clk);
      $fdisplay(response, "%0d %04h", cycle, scan_out);
      scan_en = shift[0];
      rst_n   = reset_n[0];
      scan_in = bits[15:0];
      if (shift == 0) begin
        $display("CAPTURE_CYCLE %0d", cycle);
      end
      cycle = cycle + 1;
    end
    @(negedge scan_clk);
    $fdisplay(response, "%0d %04h", cycle, scan_out);
    $fclose(response);
    $display("tb_scan: %0d cycles", cycle);
    $finish;
  end

endmodule
