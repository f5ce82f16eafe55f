// Four-state bench that flags any unknown control output once its reset has acted.
`timescale 1ps/1ps

module xcheck_tb;

  localparam integer RUN_NS       = 4000;   // checked time after the traffic
  localparam integer LIMIT_NS     = 12000;
  localparam integer SAMPLE_PS    = 120;
  localparam integer MIN_CORE     = 3000;
  localparam integer MIN_APB      = 300;

  // CLOCKS
  reg rx_clk      = 1'b0;
  reg apb_pclk    = 1'b0;
  reg pll_ref_clk = 1'b0;
  reg scan_clk    = 1'b0;

  always #640  rx_clk      = ~rx_clk;
  always #5000 apb_pclk    = ~apb_pclk;
  always #3200 pll_ref_clk = ~pll_ref_clk;
  always #5000 scan_clk    = ~scan_clk;

  // DESIGN
  reg          rx_valid = 1'b0;
  reg          rx_sop   = 1'b0;
  reg          rx_eop   = 1'b0;
  reg          rx_err   = 1'b0;
  reg  [5:0]   rx_empty = 6'd0;
  reg  [511:0] rx_data  = 512'd0;
  reg  [1:0]   req_valid = 2'b00;
  wire [1:0]   req_ready;
  reg  [2:0]   req_ring [0:1];
  reg  [6:0]   req_words [0:1];
  wire [1:0]   rsp_valid;
  reg  [1:0]   rsp_ready = 2'b11;
  wire [255:0] rsp_data [0:1];
  wire [7:0]   rsp_sop [0:1];
  wire [1:0]   rsp_last;
  wire [1:0]   rsp_none;
  wire [55:0]  occ_words;
  wire         occ_valid;
  wire         clk_core_out;
  reg          apb_psel    = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite  = 1'b0;
  reg  [11:0]  apb_paddr   = 12'd0;
  reg  [31:0]  apb_pwdata  = 32'd0;
  reg  [3:0]   apb_pstrb   = 4'd0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  reg          rst_n = 1'b1;
  wire [15:0]  scan_out;

  kiensa_rde dut (
    .rx_clk        (rx_clk),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_err        (rx_err),
    .rx_empty      (rx_empty),
    .rx_data       (rx_data),
    .eg0_req_valid (req_valid[0]),
    .eg0_req_ready (req_ready[0]),
    .eg0_req_ring  (req_ring[0]),
    .eg0_req_words (req_words[0]),
    .eg0_rsp_valid (rsp_valid[0]),
    .eg0_rsp_ready (rsp_ready[0]),
    .eg0_rsp_data  (rsp_data[0]),
    .eg0_rsp_sop   (rsp_sop[0]),
    .eg0_rsp_last  (rsp_last[0]),
    .eg0_rsp_none  (rsp_none[0]),
    .eg1_req_valid (req_valid[1]),
    .eg1_req_ready (req_ready[1]),
    .eg1_req_ring  (req_ring[1]),
    .eg1_req_words (req_words[1]),
    .eg1_rsp_valid (rsp_valid[1]),
    .eg1_rsp_ready (rsp_ready[1]),
    .eg1_rsp_data  (rsp_data[1]),
    .eg1_rsp_sop   (rsp_sop[1]),
    .eg1_rsp_last  (rsp_last[1]),
    .eg1_rsp_none  (rsp_none[1]),
    .occ_words     (occ_words),
    .occ_valid     (occ_valid),
    .clk_core_out  (clk_core_out),
    .apb_pclk      (apb_pclk),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .rst_n         (rst_n),
    .pll_ref_clk   (pll_ref_clk),
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // REPORTING
  integer errors = 0;

  task report_unknown(input [8*16-1:0] name, input [63:0] value);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("ERROR %0t ps: %0s is %b", $time, name, value);
    end
  endtask

  // DOMAIN RELEASES
  // The APB domain is out of reset once apb_pready is high after rst_n has
  // risen, and the core domain once occ_valid is high.
  reg apb_up  = 1'b0;
  reg core_up = 1'b0;

  always @(negedge apb_pclk)
    if (rst_n === 1'b1 && apb_pready === 1'b1) apb_up <= 1'b1;

  always @(negedge clk_core_out)
    if (occ_valid === 1'b1) core_up <= 1'b1;

  // CHECKS
  integer apb_samples   = 0;
  integer core_samples  = 0;
  integer clock_samples = 0;
  integer core_edges    = 0;

  always @(negedge apb_pclk) begin
    if (apb_up) begin
      apb_samples = apb_samples + 1;
      if (^apb_pready === 1'bx)  report_unknown("apb_pready", apb_pready);
      if (^apb_pslverr === 1'bx) report_unknown("apb_pslverr", apb_pslverr);
      if (^occ_valid === 1'bx)   report_unknown("occ_valid", occ_valid);
    end
  end

  always @(negedge clk_core_out) begin
    if (core_up) begin
      core_samples = core_samples + 1;
      if (^req_ready === 1'bx) report_unknown("eg_req_ready", req_ready);
      if (^rsp_valid === 1'bx) report_unknown("eg_rsp_valid", rsp_valid);
      if (^rsp_last === 1'bx)  report_unknown("eg_rsp_last", rsp_last);
      if (^rsp_none === 1'bx)  report_unknown("eg_rsp_none", rsp_none);
      if (^occ_valid === 1'bx) report_unknown("occ_valid", occ_valid);
      if (^occ_words === 1'bx) report_unknown("occ_words", occ_words);
    end
  end

  // The clock output is sampled on a bench tick, since an unknown clock has
  // no edges to sample on.
  always #SAMPLE_PS begin
    if (apb_up) begin
      clock_samples = clock_samples + 1;
      if (^clk_core_out === 1'bx) report_unknown("clk_core_out", clk_core_out);
    end
  end

  always @(posedge clk_core_out) core_edges = core_edges + 1;

  // APB
  reg [31:0] read_value;
  reg        read_error;

  task apb_access(input write, input [11:0] addr, input [31:0] wdata);
    begin
      @(negedge apb_pclk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = addr;
      apb_pwdata  = wdata;
      apb_pstrb   = 4'hF;
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      #4900;
      while (apb_pready !== 1'b1) #10000;
      read_value = apb_prdata;
      read_error = apb_pslverr;
      @(negedge apb_pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
    end
  endtask

  // FRAME
  // One IPv4/UDP batch packet with three 24-byte records for rings 0, 7 and 3.
  reg [7:0]   frame [0:127];
  integer     frame_length;

  task build_frame(input [15:0] id);
    integer i;
    integer r;
    reg [2:0] ring;
    begin
      for (i = 0; i < 128; i = i + 1) frame[i] = 8'h00;
      frame_length = 50 + 3 * 24;
      frame[0] = 8'h02; frame[5] = 8'h01; frame[6] = 8'h02; frame[11] = 8'h02;
      frame[12] = 8'h08; frame[13] = 8'h00;
      frame[14] = 8'h45;
      frame[16] = 8'h00; frame[17] = 8'(frame_length - 14);
      frame[18] = id[15:8]; frame[19] = id[7:0];
      frame[22] = 8'h40; frame[23] = 8'd17;
      frame[26] = 8'h0A; frame[29] = 8'h01; frame[30] = 8'h0A; frame[33] = 8'h02;
      frame[34] = 8'h9C; frame[35] = 8'h40;
      frame[36] = 8'h4B; frame[37] = 8'h52;
      frame[38] = 8'h00; frame[39] = 8'(frame_length - 34);
      frame[42] = 8'h4B; frame[43] = 8'h52; frame[44] = 8'h01;
      frame[48] = id[15:8]; frame[49] = id[7:0];
      for (r = 0; r < 3; r = r + 1) begin
        ring = r == 0 ? 3'd0 : r == 1 ? 3'd7 : 3'd3;
        frame[50 + 24 * r + 1] = 8'd24;
        frame[50 + 24 * r + 2] = {5'd0, ring};
        for (i = 4; i < 24; i = i + 1) frame[50 + 24 * r + i] = 8'(id + i);
      end
    end
  endtask

  task send_frame;
    integer beat;
    integer b;
    integer beats;
    begin
      beats = (frame_length + 63) / 64;
      for (beat = 0; beat < beats; beat = beat + 1) begin
        @(negedge rx_clk);
        rx_valid = 1'b1;
        rx_sop   = beat == 0;
        rx_eop   = beat == beats - 1;
        rx_empty = rx_eop ? 6'(64 * beats - frame_length) : 6'd0;
        for (b = 0; b < 64; b = b + 1)
          rx_data[8*b +: 8] = 64 * beat + b < frame_length ? frame[64 * beat + b] : 8'h00;
      end
      @(negedge rx_clk);
      rx_valid = 1'b0;
      rx_sop   = 1'b0;
      rx_eop   = 1'b0;
      rx_empty = 6'd0;
    end
  endtask

  // EGRESS
  task request(input integer port, input [2:0] ring, input [6:0] words);
    begin
      @(negedge clk_core_out);
      while (req_ready[port] !== 1'b1) @(negedge clk_core_out);
      req_valid[port] = 1'b1;
      req_ring[port]  = ring;
      req_words[port] = words;
      @(negedge clk_core_out);
      req_valid[port] = 1'b0;
      while (!(rsp_valid[port] === 1'b1 && rsp_last[port] === 1'b1)) @(negedge clk_core_out);
    end
  endtask

  // SEQUENCE
  integer polls;

  initial begin
    req_ring[0] = 3'd0; req_ring[1] = 3'd0;
    req_words[0] = 7'd0; req_words[1] = 7'd0;

    if (!$test$plusargs("no_reset")) rst_n = 1'b0;
    #40000;
    rst_n = 1'b1;

    apb_access(1'b1, 12'h008, 32'h0000_0314);
    apb_access(1'b1, 12'h004, 32'h0000_0002);
    polls = 0;
    read_value = 32'd0;
    while (read_value[1:0] !== 2'b11 && polls < 200) begin
      apb_access(1'b0, 12'h00C, 32'd0);
      polls = polls + 1;
    end
    if (read_value[1:0] !== 2'b11) begin
      $display("ERROR %0t ps: the core did not come up (STATUS %h)", $time, read_value);
      errors = errors + 1;
    end
    apb_access(1'b1, 12'h004, 32'h0000_0003);
    repeat (10) @(negedge rx_clk);

    // Traffic and requests
    fork
      begin
        build_frame(16'd1);
        send_frame;
        build_frame(16'd2);
        send_frame;
      end
      begin
        request(0, 3'd0, 7'd0);
        request(1, 3'd5, 7'd4);
        #300000;
        request(0, 3'd0, 7'd8);
        request(1, 3'd7, 7'd8);
        request(0, 3'd3, 7'd100);
      end
      begin
        apb_access(1'b0, 12'h020, 32'd0);
        apb_access(1'b0, 12'h0FC, 32'd0);
        apb_access(1'b1, 12'h000, 32'd0);
        apb_access(1'b0, 12'h024, 32'd0);
      end
    join

    #(RUN_NS * 1000);
    apb_access(1'b0, 12'h020, 32'd0);
    if (read_value !== 32'd2) begin
      $display("ERROR %0t ps: PKT_GOOD reads %h, expected 2", $time, read_value);
      errors = errors + 1;
    end

    $display("SAMPLES apb %0d core %0d clock %0d, %0d core edges", apb_samples, core_samples,
             clock_samples, core_edges);
    if (core_samples < MIN_CORE || apb_samples < MIN_APB) begin
      $display("ERROR %0t ps: too few samples checked", $time);
      errors = errors + 1;
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(LIMIT_NS * 1000);
    $display("ERROR %0t ps: time limit reached", $time);
    $display("XCHECK FAIL: time limit");
    $finish;
  end

endmodule
