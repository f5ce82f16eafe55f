// Receive-side record disaggregation engine, top level.
module kiensa_rde #(
  parameter int LANES = 1
) (
  // MAC INGRESS
  input  logic         rx_clk,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic         rx_err,
  input  logic [5:0]   rx_empty,
  input  logic [511:0] rx_data,

  // EGRESS PORT 0
  input  logic         eg0_req_valid,
  output logic         eg0_req_ready,
  input  logic [2:0]   eg0_req_ring,
  input  logic [6:0]   eg0_req_words,
  output logic         eg0_rsp_valid,
  input  logic         eg0_rsp_ready,
  output logic [255:0] eg0_rsp_data,
  output logic [7:0]   eg0_rsp_sop,
  output logic         eg0_rsp_last,
  output logic         eg0_rsp_none,

  // EGRESS PORT 1
  input  logic         eg1_req_valid,
  output logic         eg1_req_ready,
  input  logic [2:0]   eg1_req_ring,
  input  logic [6:0]   eg1_req_words,
  output logic         eg1_rsp_valid,
  input  logic         eg1_rsp_ready,
  output logic [255:0] eg1_rsp_data,
  output logic [7:0]   eg1_rsp_sop,
  output logic         eg1_rsp_last,
  output logic         eg1_rsp_none,

  // OCCUPANCY AND CLOCK OUT
  output logic [55:0]  occ_words,
  output logic         occ_valid,
  output logic         clk_core_out,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         rst_n,

  // PLL REFERENCE AND TEST
  input  logic         pll_ref_clk,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int NL = LANES + 1;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_rx;
  logic clk_apb;
  logic rst_core;
  logic port_enable;
  logic rst_core_cnt;
  logic rst_rx;
  logic rst_rx_cnt;
  logic rst_apb;
  logic core_up_rx;
  logic core_up_apb;
  logic lock_apb;

  logic        ctrl_enable;
  logic        ctrl_pll_en;
  logic        ctrl_core_reset;
  logic [6:0]  pll_fb_div;
  logic [3:0]  pll_ref_div;
  logic [15:0] udp_port;

  rde_clkrst u_clkrst (
    .pll_ref_clk     (pll_ref_clk),
    .rx_clk          (rx_clk),
    .apb_pclk        (apb_pclk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .pll_en          (ctrl_pll_en),
    .core_reset_sw   (ctrl_core_reset),
    .fb_div          (pll_fb_div),
    .ref_div         (pll_ref_div),
    .clk_core        (clk_core),
    .clk_rx          (clk_rx),
    .clk_apb         (clk_apb),
    .rst_core        (rst_core),
    .rst_core_cnt    (rst_core_cnt),
    .rst_rx          (rst_rx),
    .rst_rx_cnt      (rst_rx_cnt),
    .rst_apb         (rst_apb),
    .core_up_rx      (core_up_rx),
    .core_up_apb     (core_up_apb),
    .lock_apb        (lock_apb),
    .occ_valid       (occ_valid),
    .port_enable     (port_enable),
    .clk_core_out    (clk_core_out)
  );

  // INGRESS FIFO
  logic         wr_en;
  logic [5:0]   wr_addr;
  logic [575:0] wr_entry;
  logic [6:0]   wr_gray;
  logic [6:0]   wr_gray_sync;
  logic         rd_fetch;
  logic [5:0]   rd_addr;
  logic [575:0] rd_entry;
  logic [6:0]   rd_gray;
  logic [6:0]   rd_gray_sync;
  logic [31:0]  cnt_overflow;
  logic [31:0]  cnt_idle;
  logic [63:0]  entry_eop;
  logic [2:0]   wr_work;
  logic [63:0][2:0] entry_work;

  rde_fifo_wr #(.LANES(LANES)) u_fifo_wr (
    .clk          (clk_rx),
    .rst          (rst_rx),
    .rst_cnt      (rst_rx_cnt),
    .rx_valid     (rx_valid),
    .rx_sop       (rx_sop),
    .rx_eop       (rx_eop),
    .rx_err       (rx_err),
    .rx_empty     (rx_empty),
    .rx_data      (rx_data),
    .enable       (ctrl_enable),
    .core_up      (core_up_rx),
    .rd_gray_sync (rd_gray_sync),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_entry     (wr_entry),
    .wr_work      (wr_work),
    .wr_gray      (wr_gray),
    .cnt_overflow (cnt_overflow),
    .cnt_idle     (cnt_idle)
  );

  rde_fifo u_fifo (
    .clk_wr       (clk_rx),
    .clk_rd       (clk_core),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_entry     (wr_entry),
    .wr_work      (wr_work),
    .wr_gray      (wr_gray),
    .rd_en        (rd_fetch),
    .rd_addr      (rd_addr),
    .rd_entry     (rd_entry),
    .rd_gray      (rd_gray),
    .wr_gray_sync (wr_gray_sync),
    .rd_gray_sync (rd_gray_sync),
    .entry_eop    (entry_eop),
    .entry_work   (entry_work)
  );

  // CORE PIPELINE
  logic         credit_scan;
  logic         credit_parse;
  logic         scan_window;
  logic         scan_full;
  logic         fb_valid;
  logic [511:0] fb_data;
  logic         fb_sop;
  logic         fb_eop;
  logic         fb_err;
  logic [5:0]   fb_empty;
  logic         fb_abort;

  rde_fifo_rd #(.LANES(LANES)) u_fifo_rd (
    .clk          (clk_core),
    .rst          (rst_core),
    .wr_gray_sync (wr_gray_sync),
    .rd_entry     (rd_entry),
    .entry_eop    (entry_eop),
    .entry_work   (entry_work),
    .credit_scan  (credit_scan),
    .credit_parse (credit_parse),
    .scan_window  (scan_window),
    .scan_full    (scan_full),
    .rd_fetch     (rd_fetch),
    .rd_addr      (rd_addr),
    .rd_gray      (rd_gray),
    .fb_valid     (fb_valid),
    .fb_data      (fb_data),
    .fb_sop       (fb_sop),
    .fb_eop       (fb_eop),
    .fb_err       (fb_err),
    .fb_empty     (fb_empty),
    .fb_abort     (fb_abort)
  );

  logic         pb_valid;
  logic [511:0] pb_data;
  logic [3:0]   pb_first;
  logic [3:0]   pb_last;
  logic         pb_none;
  logic         pb_end;
  logic         pb_drop;
  logic [2:0]   pb_reason;

  rde_parser u_parser (
    .clk          (clk_core),
    .rst          (rst_core),
    .udp_port     (udp_port),
    .fb_valid     (fb_valid),
    .fb_data      (fb_data),
    .fb_sop       (fb_sop),
    .fb_eop       (fb_eop),
    .fb_err       (fb_err),
    .fb_empty     (fb_empty),
    .fb_abort     (fb_abort),
    .pb_valid     (pb_valid),
    .pb_data      (pb_data),
    .pb_first     (pb_first),
    .pb_last      (pb_last),
    .pb_none      (pb_none),
    .pb_end       (pb_end),
    .pb_drop      (pb_drop),
    .pb_reason    (pb_reason),
    .credit_parse (credit_parse)
  );

  logic [511:0]        sc_window;
  logic [NL-1:0]       sc_lane_valid;
  logic [NL-1:0][2:0]  sc_lane_ring;
  logic [NL-1:0][3:0]  sc_lane_off;
  logic [NL-1:0][3:0]  sc_lane_len;
  logic [NL-1:0][2:0]  sc_lane_rot;
  logic [NL-1:0][2:0]  sc_lane_rot0;
  logic [NL-1:0]       sc_lane_start;
  logic                sc_end;
  logic                sc_discard;
  logic [2:0]          sc_reason;
  logic [7:0]          sc_restart;
  logic [7:0]          ring_bare;
  logic [7:0]          pk_end;
  logic [7:0]          pk_commit;

  rde_scanner #(.LANES(LANES)) u_scanner (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .pb_valid      (pb_valid),
    .pb_data       (pb_data),
    .pb_first      (pb_first),
    .pb_last       (pb_last),
    .pb_none       (pb_none),
    .pb_end        (pb_end),
    .pb_drop       (pb_drop),
    .pb_reason     (pb_reason),
    .credit_scan   (credit_scan),
    .scan_window   (scan_window),
    .scan_full     (scan_full),
    .ring_bare     (ring_bare),
    .pk_end        (pk_end),
    .pk_commit     (pk_commit),
    .sc_window     (sc_window),
    .sc_lane_valid (sc_lane_valid),
    .sc_lane_ring  (sc_lane_ring),
    .sc_lane_off   (sc_lane_off),
    .sc_lane_len   (sc_lane_len),
    .sc_lane_rot   (sc_lane_rot),
    .sc_lane_rot0  (sc_lane_rot0),
    .sc_lane_start (sc_lane_start),
    .sc_end        (sc_end),
    .sc_discard    (sc_discard),
    .sc_reason     (sc_reason),
    .sc_restart    (sc_restart)
  );

  // PACKET CONTROL
  logic [7:0][6:0]     free_head;
  logic [NL-1:0]       lane_kill;
  logic [7:0][2:0]     pk_fill;
  logic [7:0]          pk_word;
  logic [7:0]          pk_restart;
  logic [7:0]          ring_closed;
  logic [6:0][31:0]    cnt_core;

  rde_pktctl #(.LANES(LANES)) u_pktctl (
    .clk           (clk_core),
    .rst           (rst_core),
    .rst_cnt       (rst_core_cnt),
    .sc_lane_valid (sc_lane_valid),
    .sc_lane_ring  (sc_lane_ring),
    .sc_lane_len   (sc_lane_len),
    .sc_lane_start (sc_lane_start),
    .sc_end        (sc_end),
    .sc_discard    (sc_discard),
    .sc_reason     (sc_reason),
    .sc_restart    (sc_restart),
    .free_head     (free_head),
    .ring_closed   (ring_closed),
    .lane_kill     (lane_kill),
    .pk_end        (pk_end),
    .pk_commit     (pk_commit),
    .pk_fill       (pk_fill),
    .pk_word       (pk_word),
    .pk_restart    (pk_restart),
    .cnt_core      (cnt_core)
  );

  // LANES
  logic [7:0]           ring_dropped;   // discard END in the slot before
  logic [NL-1:0]        ln_valid;
  logic [NL-1:0][2:0]   ln_ring;
  logic [NL-1:0][255:0] ln_data;
  logic [NL-1:0][7:0]   ln_mask;
  logic [NL-1:0][7:0]   ln_mark;

  assign ring_dropped = pk_end & ~pk_commit;

  for (genvar k = 0; k < NL; k++) begin : g_lane
    rde_lane u_lane (
      .clk       (clk_core),
      .rst       (rst_core),
      .scan_en   (scan_en),
      .sc_window (sc_window),
      .valid     (sc_lane_valid[k]),
      .ring      (sc_lane_ring[k]),
      .off       (sc_lane_off[k]),
      .len       (sc_lane_len[k]),
      .rot       (sc_lane_rot[k]),
      .rot0      (sc_lane_rot0[k]),
      .restart   (ring_dropped),
      .start     (sc_lane_start[k]),
      .kill      (lane_kill[k]),
      .ln_valid  (ln_valid[k]),
      .ln_ring   (ln_ring[k]),
      .ln_data   (ln_data[k]),
      .ln_mask   (ln_mask[k]),
      .ln_mark   (ln_mark[k])
    );
  end

  // CHANNELS AND RINGS
  logic [7:0]          xb_valid;
  logic [7:0][255:0]   xb_data;
  logic [7:0][7:0]     xb_mask;
  logic [7:0][7:0]     xb_mark;
  logic [7:0]          xb_end;
  logic [7:0]          xb_commit;
  logic [7:0][2:0]     xb_fill;
  logic [7:0]          xb_word;
  logic [7:0]          xb_restart;

  for (genvar c = 0; c < 2; c++) begin : g_xbar
    rde_xbar #(.LANES(LANES), .BASE(4 * c)) u_xbar (
      .clk       (clk_core),
      .rst       (rst_core),
      .ln_valid  (ln_valid),
      .ln_ring   (ln_ring),
      .ln_data   (ln_data),
      .ln_mask   (ln_mask),
      .ln_mark   (ln_mark),
      .pk_end    (pk_end[4*c+3:4*c]),
      .pk_commit (pk_commit[4*c+3:4*c]),
      .pk_fill   (pk_fill[4*c+3:4*c]),
      .pk_word   (pk_word[4*c+3:4*c]),
      .pk_restart(pk_restart[4*c+3:4*c]),
      .xb_valid  (xb_valid[4*c+3:4*c]),
      .xb_data   (xb_data[4*c+3:4*c]),
      .xb_mask   (xb_mask[4*c+3:4*c]),
      .xb_mark   (xb_mark[4*c+3:4*c]),
      .xb_end    (xb_end[4*c+3:4*c]),
      .xb_commit (xb_commit[4*c+3:4*c]),
      .xb_fill   (xb_fill[4*c+3:4*c]),
      .xb_word   (xb_word[4*c+3:4*c]),
      .xb_restart(xb_restart[4*c+3:4*c])
    );
  end

  // Request and return buses, indexed [port][ring].
  logic [1:0][7:0]        rq_valid;
  logic [1:0][6:0]        rq_words;
  logic [1:0]             rq_stop;
  logic [1:0][7:0]        rq_done;
  logic [1:0][7:0]        rt_valid;
  logic [7:0][255:0]      rt_data;
  logic [7:0][7:0]        rt_mark;
  logic [7:0]             rt_last;
  logic [7:0]             rt_none;
  logic [7:0][6:0]        ready_words;

  for (genvar r = 0; r < 8; r++) begin : g_ring
    rde_ring #(.RING(r)) u_ring (
      .clk        (clk_core),
      .rst        (rst_core),
      .scan_en    (scan_en),
      .xb_valid   (xb_valid[r]),
      .xb_data    (xb_data[r]),
      .xb_mask    (xb_mask[r]),
      .xb_mark    (xb_mark[r]),
      .xb_end     (xb_end[r]),
      .xb_commit  (xb_commit[r]),
      .xb_fill    (xb_fill[r]),
      .xb_word    (xb_word[r]),
      .xb_restart (xb_restart[r]),
      .rq_valid   ({rq_valid[1][r], rq_valid[0][r]}),
      .rq_words   (rq_words),
      .rq_stop    (rq_stop),
      .rq_done    ({rq_done[1][r], rq_done[0][r]}),
      .rt_valid   ({rt_valid[1][r], rt_valid[0][r]}),
      .rt_data    (rt_data[r]),
      .rt_mark    (rt_mark[r]),
      .rt_last    (rt_last[r]),
      .rt_none    (rt_none[r]),
      .free_head  (free_head[r]),
      .ready_words(ready_words[r]),
      .closed     (ring_closed[r]),
      .closed_bare(ring_bare[r])
    );
  end

  // EGRESS PORTS
  rde_egress u_egress0 (
    .clk        (clk_core),
    .rst        (rst_core),
    .port_enable(port_enable),
    .scan_en    (scan_en),
    .req_valid  (eg0_req_valid),
    .req_ready  (eg0_req_ready),
    .req_ring   (eg0_req_ring),
    .req_words  (eg0_req_words),
    .rsp_valid  (eg0_rsp_valid),
    .rsp_ready  (eg0_rsp_ready),
    .rsp_data   (eg0_rsp_data),
    .rsp_sop    (eg0_rsp_sop),
    .rsp_last   (eg0_rsp_last),
    .rsp_none   (eg0_rsp_none),
    .rq_valid   (rq_valid[0]),
    .rq_words   (rq_words[0]),
    .rq_stop    (rq_stop[0]),
    .rq_done    (rq_done[0]),
    .rt_valid   (rt_valid[0]),
    .rt_data    (rt_data),
    .rt_mark    (rt_mark),
    .rt_last    (rt_last),
    .rt_none    (rt_none)
  );

  rde_egress u_egress1 (
    .clk        (clk_core),
    .rst        (rst_core),
    .port_enable(port_enable),
    .scan_en    (scan_en),
    .req_valid  (eg1_req_valid),
    .req_ready  (eg1_req_ready),
    .req_ring   (eg1_req_ring),
    .req_words  (eg1_req_words),
    .rsp_valid  (eg1_rsp_valid),
    .rsp_ready  (eg1_rsp_ready),
    .rsp_data   (eg1_rsp_data),
    .rsp_sop    (eg1_rsp_sop),
    .rsp_last   (eg1_rsp_last),
    .rsp_none   (eg1_rsp_none),
    .rq_valid   (rq_valid[1]),
    .rq_words   (rq_words[1]),
    .rq_stop    (rq_stop[1]),
    .rq_done    (rq_done[1]),
    .rt_valid   (rt_valid[1]),
    .rt_data    (rt_data),
    .rt_mark    (rt_mark),
    .rt_last    (rt_last),
    .rt_none    (rt_none)
  );

  rde_occ u_occ (
    .clk        (clk_core),
    .rst        (rst_core),
    .occupancy  (ready_words),
    .occ_words  (occ_words)
  );

  // APB AND COUNTER COPIES
  logic [6:0][31:0] cnt_core_apb;
  logic [1:0][31:0] cnt_rx_apb;

  rde_snapshot #(.WIDTH(224)) u_snap_core (
    .src_clk   (clk_core),
    .src_rst   (rst_core_cnt),
    .src_data  (cnt_core),
    .dst_clk   (clk_apb),
    .dst_rst   (rst_apb),
    .dst_data  (cnt_core_apb)
  );

  rde_snapshot #(.WIDTH(64)) u_snap_rx (
    .src_clk   (clk_rx),
    .src_rst   (rst_rx_cnt),
    .src_data  ({cnt_idle, cnt_overflow}),
    .dst_clk   (clk_apb),
    .dst_rst   (rst_apb),
    .dst_data  (cnt_rx_apb)
  );

  rde_apb u_apb (
    .clk             (clk_apb),
    .rst             (rst_apb),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .lock            (lock_apb),
    .core_up         (core_up_apb),
    .cnt_core        (cnt_core_apb),
    .cnt_rx          (cnt_rx_apb),
    .ctrl_enable     (ctrl_enable),
    .ctrl_pll_en     (ctrl_pll_en),
    .ctrl_core_reset (ctrl_core_reset),
    .fb_div          (pll_fb_div),
    .ref_div         (pll_ref_div),
    .udp_port        (udp_port)
  );

  // Scan chains are stitched after placement; the outputs stay low until then.
  assign scan_out = '0;

endmodule
