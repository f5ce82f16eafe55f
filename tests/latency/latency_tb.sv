// Bench that times a packet from the FIFO read of its last beat to occ_words.
`timescale 1ps/1ps

module latency_tb #(
  parameter int LANES = 1
);

  localparam int RX_HALF     = 640;
  localparam int APB_HALF    = 5000;
  localparam int REF_HALF    = 3200;
  localparam int SCAN_HALF   = 5000;
  localparam int CORE_PERIOD = 960;

  localparam logic [11:0] A_CTRL     = 12'h004;
  localparam logic [11:0] A_PLL_CFG  = 12'h008;
  localparam logic [11:0] A_STATUS   = 12'h00C;
  localparam logic [11:0] A_PKT_GOOD = 12'h020;

  localparam int RECORD_AREA = 1464;  // 1,500-byte IP packet less the IP, UDP and batch headers

  localparam logic [15:0] BATCH_PORT  = 16'h4B52;
  localparam logic [15:0] BATCH_MAGIC = 16'h4B52;

  // CLOCKS
  logic rx_clk      = 1'b0;
  logic apb_pclk    = 1'b0;
  logic pll_ref_clk = 1'b0;
  logic scan_clk    = 1'b0;

  initial begin
    #370;
    forever #RX_HALF rx_clk = ~rx_clk;
  end

  initial begin
    #1300;
    forever #APB_HALF apb_pclk = ~apb_pclk;
  end

  initial begin
    #900;
    forever #REF_HALF pll_ref_clk = ~pll_ref_clk;
  end

  initial begin
    #2100;
    forever #SCAN_HALF scan_clk = ~scan_clk;
  end

  // DESIGN
  logic              rx_valid = 1'b0;
  logic              rx_sop   = 1'b0;
  logic              rx_eop   = 1'b0;
  logic              rx_err   = 1'b0;
  logic [5:0]        rx_empty = '0;
  logic [511:0]      rx_data  = '0;
  logic [1:0]        req_valid = '0;
  logic [1:0]        req_ready;
  logic [1:0][2:0]   req_ring  = '0;
  logic [1:0][6:0]   req_words = '0;
  logic [1:0]        rsp_valid;
  logic [1:0]        rsp_ready = '0;
  logic [1:0][255:0] rsp_data;
  logic [1:0][7:0]   rsp_sop;
  logic [1:0]        rsp_last;
  logic [1:0]        rsp_none;
  logic [55:0]       occ_words;
  logic              occ_valid;
  logic              clk_core_out;
  logic              apb_psel    = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite  = 1'b0;
  logic [11:0]       apb_paddr   = '0;
  logic [31:0]       apb_pwdata  = '0;
  logic [3:0]        apb_pstrb   = '0;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              rst_n = 1'b0;
  logic [15:0]       scan_out;

  kiensa_rde #(.LANES(LANES)) dut (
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
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s", $time, text);
  endfunction

  // APB
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_pstrb   = 4'hF;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    #(APB_HALF - 100);
    while (!apb_pready) begin
      @(posedge apb_pclk);
      #(2 * APB_HALF - 100);
    end
    rdata = apb_prdata;
    if (apb_pslverr) fail($sformatf("APB error at address 0x%03h", addr));
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'd0, data);
  endtask

  // FRAMES
  // IPv4 without tags, with IHL 5 unless given. The packet number rides in
  // the IP identification and in the batch sequence number.
  class frame_t;
    int          id;
    byte         bytes[$];
    int          records;
    int          ring_dwords[8];
    int          cycles[8];
    string       group = "";
  endclass

  frame_t frames[$];
  int     record_serial = 0;
  string  group_name = "";

  function automatic frame_t build_frame(int lengths[$], int rings[$], int ihl = 5);
    frame_t f = new();
    int     area = 0;
    int     dwords[8] = '{default: 0};
    int     udp_length;
    int     ip_length;

    foreach (lengths[i]) area += lengths[i];
    udp_length = 16 + area;
    ip_length  = 4 * ihl + udp_length;
    f.id = frames.size();
    f.records = lengths.size();
    f.cycles = '{default: -1};
    f.group = group_name;

    // Ethernet
    f.bytes = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
                8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02,
                8'h08, 8'h00};

    // IPv4
    f.bytes.push_back(8'h40 | 8'(ihl));
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'(ip_length >> 8));
    f.bytes.push_back(8'(ip_length));
    f.bytes.push_back(8'(f.id >> 8));
    f.bytes.push_back(8'(f.id));
    f.bytes.push_back(8'h40);
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'h40);
    f.bytes.push_back(8'd17);
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'h00);
    for (int i = 0; i < 4; i++) f.bytes.push_back(i == 3 ? 8'h01 : 8'h0A);
    for (int i = 0; i < 4; i++) f.bytes.push_back(i == 3 ? 8'h02 : 8'h0A);
    repeat (4 * (ihl - 5)) f.bytes.push_back(8'h01);

    // UDP
    f.bytes.push_back(8'h9C);
    f.bytes.push_back(8'h40);
    f.bytes.push_back(BATCH_PORT[15:8]);
    f.bytes.push_back(BATCH_PORT[7:0]);
    f.bytes.push_back(8'(udp_length >> 8));
    f.bytes.push_back(8'(udp_length));
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'h00);

    // Batch header
    f.bytes.push_back(BATCH_MAGIC[15:8]);
    f.bytes.push_back(BATCH_MAGIC[7:0]);
    f.bytes.push_back(8'h01);
    f.bytes.push_back(8'h00);
    for (int i = 3; i >= 0; i--) f.bytes.push_back(8'(f.id >> (8 * i)));

    // Records
    foreach (lengths[i]) begin
      f.bytes.push_back(8'(lengths[i] >> 8));
      f.bytes.push_back(8'(lengths[i]));
      f.bytes.push_back(8'(rings[i]));
      f.bytes.push_back(8'h00);
      for (int b = 4; b < lengths[i]; b++) f.bytes.push_back(8'(record_serial * 7 + b));
      dwords[rings[i]] += lengths[i] / 4;
      record_serial++;
    end

    f.ring_dwords = dwords;
    frames.push_back(f);
    if (verbose) begin
      string shape = "";
      string starts = "";
      int    offset = 14 + 4 * ihl + 16;
      int    last_beat = -1;
      // A beat is 64 bytes; each record begins with its header.
      foreach (lengths[i]) begin
        shape = {shape, $sformatf(" %0d/%0d", lengths[i], rings[i])};
        if (offset / 64 != last_beat) starts = {starts, $sformatf(" %0d", offset / 64)};
        last_beat = offset / 64;
        offset += lengths[i];
      end
      $display("packet %0d: %0d beats, records (bytes/ring)%s, record headers in beats%s",
               f.id, (f.bytes.size() + 63) / 64, shape, starts);
    end
    return f;
  endfunction

  // MAC
  // Beats are driven on every rx_clk cycle and frames follow back to back.
  frame_t mac_queue[$];
  frame_t mac_frame;
  int     mac_beat = 0;

  always @(negedge rx_clk) begin
    if (mac_frame == null && mac_queue.size() > 0) begin
      mac_frame = mac_queue.pop_front();
      mac_beat  = 0;
    end
    if (mac_frame != null) begin
      automatic int length = mac_frame.bytes.size();
      automatic int beats  = (length + 63) / 64;
      rx_valid = 1'b1;
      rx_sop   = mac_beat == 0;
      rx_eop   = mac_beat == beats - 1;
      rx_empty = rx_eop ? 6'(64 * beats - length) : 6'd0;
      for (int b = 0; b < 64; b++) begin
        automatic int index = 64 * mac_beat + b;
        rx_data[8*b +: 8] = index < length ? mac_frame.bytes[index] : 8'h00;
      end
      mac_beat++;
      if (mac_beat == beats) mac_frame = null;
    end else begin
      rx_valid = 1'b0;
      rx_sop   = 1'b0;
      rx_eop   = 1'b0;
      rx_empty = '0;
    end
  end

  // EGRESS DRAIN
  // Each port keeps a request up and steps to the next ring when it is taken.
  // Port 1 starts half way round. Requests ask for 64 words, because with 16
  // the drain falls behind 16-byte records at line rate and the rings fill
  // until packets are dropped.
  bit         drain = 1'b0;
  logic [1:0] ready_seen = '0;

  always @(negedge clk_core_out) begin
    for (int p = 0; p < 2; p++) begin
      if (req_valid[p] && ready_seen[p]) req_ring[p] = req_ring[p] + 3'd1;
      req_valid[p] = drain;
      req_words[p] = 7'd64;
      rsp_ready[p] = 1'b1;
      ready_seen[p] = req_ready[p];
    end
  end

  initial req_ring[1] = 3'd4;

  // CORE CYCLES
  longint core_cycle = 0;
  longint last_rise  = -1;

  always @(posedge clk_core_out) begin
    if (occ_valid && last_rise >= 0 && $time - last_rise != longint'(CORE_PERIOD))
      fail($sformatf("core clock period %0d ps", $time - last_rise));
    last_rise = $time;
    core_cycle++;
  end

  // PACKET NUMBER OF EACH FIFO ENTRY
  // The writer's entries are recorded from its own ports, so a packet is
  // known by number when the reader reaches its last beat.
  int entry_packet [64];
  bit entry_eop    [64];
  int writing      = -1;

  always @(negedge rx_clk) begin
    if (dut.u_fifo_wr.wr_en) begin
      if (dut.u_fifo_wr.wr_entry[512])
        writing = int'({dut.u_fifo_wr.wr_entry[8*18 +: 8], dut.u_fifo_wr.wr_entry[8*19 +: 8]});
      if (dut.u_fifo_wr.wr_entry[521])
        fail($sformatf("packet %0d aborted in the FIFO writer", writing));
      entry_packet[dut.u_fifo_wr.wr_addr] = writing;
      entry_eop[dut.u_fifo_wr.wr_addr]    = dut.u_fifo_wr.wr_entry[513];
    end
  end

  // DROPS
  // A dropped packet never gets its count, so the drop is reported as it
  // happens rather than as a time-out.
  string drop_names [7] = '{"", "", "MAC error", "filter", "malformed", "record", "ring full"};

  always @(negedge clk_core_out) begin
    for (int i = 2; i < 7; i++)
      if (dut.u_pktctl.outcome[i]) fail($sformatf("packet dropped by the core, %s", drop_names[i]));
  end

  // OCCUPANCY PROBES
  logic [7:0][6:0] grant_head;
  logic [7:0][6:0] free_head;
  logic [7:0][6:0] commit_tail;
  logic [7:0]      commit_end;

  for (genvar r = 0; r < 8; r++) begin : g_probe
    assign grant_head[r]  = dut.g_ring[r].u_ring.grant_head;
    assign free_head[r]   = dut.g_ring[r].u_ring.free_head;
    assign commit_tail[r] = dut.g_ring[r].u_ring.commit_tail;
    assign commit_end[r]  = dut.g_ring[r].u_ring.xb_end & dut.g_ring[r].u_ring.xb_commit;
  end

  // LATENCY
  // Cycle c runs from rising edge c of the core clock. A read is issued by
  // the edge that raises rd_en, and a count shows from the edge that loads
  // it into occ_words, so the latency is the difference of the two cycles.
  // occ_words lags the grant head and the committed tail by one cycle, so
  // the words granted up to the cycle before are added back.
  // A packet's records can all go into the open word that the occupancy
  // already counts, so a packet counts once its commit END at the ring has
  // reached occ_words: the committed tail as it stands after the END must
  // show, and no earlier than two edges after the END, the committed tail's
  // edge and that of occ_words.
  typedef struct {
    int     packet;
    longint issued;
    longint ended;
    longint target;
  } pending_t;

  pending_t pending [8][$];
  longint   granted [8];
  longint   committed [8];
  longint   granted_before [8];
  longint   committed_before [8];
  logic [6:0] grant_head_seen [8];
  logic [6:0] commit_tail_seen [8];
  longint   dwords_total [8];
  longint   words_alone [8];     // words of the packets if each closed its own
  int       packets_on [8];
  int       ends_seen [8];
  int       worst [8];
  int       best [8];
  int       measured [8];
  int       packets_read = 0;
  bit       tracking = 1'b0;
  bit       verbose = 1'b0;

  always @(negedge clk_core_out) begin
    if (!occ_valid) begin
      tracking = 1'b0;
    end else if (!tracking) begin
      tracking = 1'b1;
      for (int r = 0; r < 8; r++) begin
        grant_head_seen[r]  = grant_head[r];
        commit_tail_seen[r] = commit_tail[r];
        granted[r]          = 0;
        committed[r]        = 0;
        granted_before[r]   = 0;
        committed_before[r] = 0;
        if (occ_words[7*r +: 7] != 7'd0) fail($sformatf("ring %0d occupancy %0d out of reset", r, occ_words[7*r +: 7]));
      end
    end else begin
      // Read of a last beat
      if (dut.u_fifo_rd.rd_en) begin
        automatic logic [5:0] address = dut.u_fifo_rd.rd_addr;
        automatic logic [63:0] flags  = dut.u_fifo.u_bank[8].u_mem.u_macro.mem[address];
        if (flags[1] != entry_eop[address])
          fail($sformatf("FIFO entry %0d eop %0b, written as %0b", address, flags[1], entry_eop[address]));
        if (flags[1]) begin
          automatic int packet = entry_packet[address];
          if (packet != packets_read)
            fail($sformatf("last beat of packet %0d read, packet %0d expected", packet, packets_read));
          if (verbose)
            $display("cycle %0d: packet %0d last beat read, %0d beats in the scanner queue",
                     core_cycle, packet, dut.u_scanner.stored);
          for (int r = 0; r < 8; r++) begin
            automatic longint dwords = longint'(frames[packet].ring_dwords[r]);
            if (dwords == 0) continue;
            dwords_total[r] += dwords;
            words_alone[r]  += (dwords + 7) / 8;
            packets_on[r]++;
            pending[r].push_back('{packet, core_cycle, -1, -1});
          end
          packets_read++;
        end
      end

      for (int r = 0; r < 8; r++) begin
        longint shown;
        granted[r]   += longint'(7'(grant_head[r] - grant_head_seen[r]));
        committed[r] += longint'(7'(commit_tail[r] - commit_tail_seen[r]));
        grant_head_seen[r]  = grant_head[r];
        commit_tail_seen[r] = commit_tail[r];

        shown = longint'(occ_words[7*r +: 7]) + granted_before[r];
        if (shown != committed_before[r])
          fail($sformatf("ring %0d: occupancy %0d and %0d words granted, %0d committed",
                         r, occ_words[7*r +: 7], granted_before[r], committed_before[r]));

        // Commit END of the oldest packet not yet ended on this ring
        if (commit_end[r]) begin
          automatic int waiting = -1;
          ends_seen[r]++;
          foreach (pending[r][i])
            if (pending[r][i].ended < 0) begin
              waiting = i;
              break;
            end
          if (waiting < 0) fail($sformatf("ring %0d: commit END with no packet read", r));
          else pending[r][waiting].ended = core_cycle;
        end
        foreach (pending[r][i])
          if (pending[r][i].ended >= 0 && pending[r][i].target < 0 && core_cycle > pending[r][i].ended)
            pending[r][i].target = committed[r];

        while (pending[r].size() > 0 && pending[r][0].target >= 0 && core_cycle >= pending[r][0].ended + 2
               && shown >= pending[r][0].target) begin
          automatic pending_t done = pending[r].pop_front();
          automatic int cycles = int'(core_cycle - done.issued);
          if (verbose)
            $display("cycle %0d: packet %0d on ring %0d after %0d cycles", core_cycle, done.packet, r, cycles);
          frames[done.packet].cycles[r] = cycles;
          if (measured[r] == 0 || cycles > worst[r]) worst[r] = cycles;
          if (measured[r] == 0 || cycles < best[r]) best[r] = cycles;
          measured[r]++;
        end

        granted_before[r]      = granted[r];
        committed_before[r] = committed[r];
      end
    end
  end

  // CASES
  // idle      one short packet at a time into an empty pipeline
  // held16    16-byte records, several windows per beat, so beats wait in the queue
  // linerate  records of the smallest line-rate size, 1,500-byte packets back to back
  // p1        one 1,024-byte record into one ring behind a backlog
  // mixed     48-byte records on every ring, then a tail of 16-byte records to ring 0 or 7
  // fourstart a last beat of four 16-byte records, alone and behind a backlog
  // random    bursts of one to four frames of 16 to 1,024-byte records, four seeds
  // perframe  the same with rings drawn for each frame and IPv4 options, four more seeds
  //           (+first_seed=N runs either case from seed N: the generator's four
  //           seeds are then N to N + 3)
  string case_name = "idle";
  int    lanes;
  int    line_rate_bytes;

  function automatic void queue_frame(int lengths[$], int rings[$]);
    mac_queue.push_back(build_frame(lengths, rings));
  endfunction

  function automatic void queue_round_robin(int count, int record_bytes, int records);
    for (int n = 0; n < count; n++) begin
      int lengths[$];
      int rings[$];
      for (int i = 0; i < records; i++) begin
        lengths.push_back(record_bytes);
        rings.push_back((record_serial + i) % 8);
      end
      queue_frame(lengths, rings);
    end
  endfunction

  task automatic queue_long(int ring, int backlog_ring);
    for (int n = 0; n < 3; n++) queue_frame('{1024}, '{(backlog_ring + n) % 8});
    queue_frame('{1024}, '{ring});
  endtask

  task automatic settle(int quiet_cycles = 200, bit empty_rings = 1'b0);
    int quiet = 0;
    int sent  = frames.size();
    bit busy;
    while (quiet < quiet_cycles) begin
      @(negedge clk_core_out);
      busy = mac_queue.size() > 0 || mac_frame != null || packets_read != sent;
      foreach (pending[r]) busy |= pending[r].size() > 0;
      if (empty_rings) busy |= occ_words != '0 || free_head != grant_head;
      quiet = busy ? 0 : quiet + 1;
    end
  endtask

  // MIXED PACKETS
  // Each packet has 24 records of 48 bytes on rings 0 to 7 in turn, then a
  // tail of 16-byte records to ring 0 or 7. Its latency is the larger of its
  // counts at rings 0 and 7.
  int tail_rings [2] = '{0, 7};
  int tail_sizes [6] = '{4, 8, 12, 16, 24, 32};
  int tail_sent  [2][6];
  int tail_best  [2][6];
  int tail_worst [2][6];

  task automatic send_mixed(int t, int n);
    int     lengths[$];
    int     rings[$];
    frame_t f;
    int     cycles;

    for (int i = 0; i < 24; i++) begin
      lengths.push_back(48);
      rings.push_back(i % 8);
    end
    for (int i = 0; i < tail_sizes[n]; i++) begin
      lengths.push_back(16);
      rings.push_back(tail_rings[t]);
    end
    f = build_frame(lengths, rings);
    mac_queue.push_back(f);
    settle();

    if (f.cycles[0] < 0 || f.cycles[7] < 0) begin
      fail($sformatf("packet %0d not measured on rings 0 and 7", f.id));
      return;
    end
    cycles = f.cycles[0] > f.cycles[7] ? f.cycles[0] : f.cycles[7];
    if (tail_sent[t][n] == 0 || cycles < tail_best[t][n]) tail_best[t][n] = cycles;
    if (tail_sent[t][n] == 0 || cycles > tail_worst[t][n]) tail_worst[t][n] = cycles;
    tail_sent[t][n]++;
  endtask

  // FOUR STARTS IN THE LAST BEAT
  // With IHL 8 the record area starts at dword 0 of the parser's second beat,
  // so an area of whole beats that ends in four 16-byte records puts four
  // record starts in the last beat. The beats ahead of it hold one record of
  // lead bytes, or 16-byte records to other rings, which give every beat
  // four starts.
  localparam int FOUR_START_SHAPES = 10;

  int four_start_lead [FOUR_START_SHAPES] = '{0, 64, 128, 64, 128, 192, 256, 320, 384, 448};
  bit four_start_small[FOUR_START_SHAPES] = '{0, 1, 1, 0, 0, 0, 0, 0, 0, 0};

  function automatic void queue_four_start(int ring, bit one_ring, int shape);
    int lengths[$];
    int rings[$];
    if (four_start_small[shape]) begin
      for (int i = 0; i < four_start_lead[shape] / 16; i++) begin
        lengths.push_back(16);
        rings.push_back((ring + 4 + i) % 8);
      end
    end else if (four_start_lead[shape] > 0) begin
      lengths.push_back(four_start_lead[shape]);
      rings.push_back((ring + 5) % 8);
    end
    for (int i = 0; i < 4; i++) begin
      lengths.push_back(16);
      rings.push_back(one_ring ? ring : (ring + i) % 8);
    end
    mac_queue.push_back(build_frame(lengths, rings, 8));
  endfunction

  // RANDOM MIX
  // Record sizes are drawn up to a bound of 16, 64, 256 or 1,024 bytes, so
  // that short records are as common as long ones. A ring takes at most
  // RANDOM_RING_WORDS words in a burst, counting a pad word for each packet,
  // and the next burst waits for every ring to be read empty. A ring that is
  // written in every cycle reads nothing, so a larger burst to one ring would
  // be dropped as ring full.
  localparam int RANDOM_SEEDS      = 4;
  localparam int RANDOM_BURSTS     = 80;
  localparam int RANDOM_RING_WORDS = 48;

  int unsigned random_state;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % unsigned'(high - low + 1));
  endfunction

  // The per-frame mix also draws the rings for every frame and 0 to 10 IPv4
  // option words for every burst, which gives first frames of long records
  // over several rings after an idle gap.
  function automatic void queue_random_burst(bit per_frame = 1'b0);
    int frame_count = random_range(1, 4);
    bit one_ring    = random_range(0, 1) == 1;
    int burst_ring  = random_range(0, 7);
    int ihl         = 5;
    int used[8]     = '{default: 0};

    if (per_frame) ihl = 5 + random_range(0, 10);

    for (int n = 0; n < frame_count; n++) begin
      int lengths[$];
      int rings[$];
      int dwords[8] = '{default: 0};
      int area      = 4 * random_range(4, RECORD_AREA / 4 - (ihl - 5));
      int bound     = 4 << (2 * random_range(1, 4));
      int total     = 0;

      if (per_frame) begin
        one_ring   = random_range(0, 1) == 1;
        burst_ring = random_range(0, 7);
      end

      forever begin
        int length = 4 * random_range(4, bound / 4);
        int ring   = one_ring ? burst_ring : random_range(0, 7);
        if (total + length > area) break;
        if (used[ring] + (dwords[ring] + length / 4 + 7) / 8 + 1 > RANDOM_RING_WORDS) break;
        lengths.push_back(length);
        rings.push_back(ring);
        dwords[ring] += length / 4;
        total += length;
      end
      if (lengths.size() == 0) continue;

      foreach (dwords[r])
        if (dwords[r] > 0) used[r] += (dwords[r] + 7) / 8 + 1;
      mac_queue.push_back(build_frame(lengths, rings, ihl));
    end
  endfunction

  // A packet's count is the latest over its rings, and every ring that it
  // writes must have measured it.
  task automatic report_groups(int limit);
    int packets[string];
    int worst[string];
    int over[string];
    int total_over  = 0;
    int total_worst = 0;

    foreach (frames[i]) begin
      automatic string group = frames[i].group;
      automatic int    cycles = -1;
      for (int r = 0; r < 8; r++) begin
        if (frames[i].ring_dwords[r] == 0) continue;
        if (frames[i].cycles[r] < 0) fail($sformatf("packet %0d (%s) not measured on ring %0d", i, group, r));
        else if (frames[i].cycles[r] > cycles) cycles = frames[i].cycles[r];
      end
      if (!packets.exists(group)) begin
        packets[group] = 0;
        worst[group]   = 0;
        over[group]    = 0;
      end
      packets[group]++;
      if (cycles > worst[group]) worst[group] = cycles;
      if (cycles > limit) over[group]++;
    end

    foreach (packets[group]) begin
      $display("GROUP %s %s: %0d packets, worst %0d cycles, %0d over %0d", case_name, group, packets[group],
               worst[group], over[group], limit);
      total_over += over[group];
      if (worst[group] > total_worst) total_worst = worst[group];
    end
    $display("OVER %s %0d %0d %0d", case_name, total_over, frames.size(), total_worst);
  endtask

  // MAIN
  logic [31:0] value;
  int          records_sent;
  int          timeout_ns = 20000;
  int          limit = 14;
  int          first_seed = 1;
  bit          all_rings;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (case_name == "mixed") timeout_ns = 100000;  // 144 packets, about 40 us
    if (case_name == "fourstart") timeout_ns = 60000;  // 136 packets, about 25 us
    if (case_name == "random") timeout_ns = 100000;    // 651 packets, about 40 us
    if (case_name == "perframe") timeout_ns = 100000;  // 736 packets
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("first_seed=%d", first_seed));
    all_rings = case_name == "fourstart" || case_name == "random" || case_name == "perframe";
    void'($value$plusargs("timeout_ns=%d", timeout_ns));
    verbose = $test$plusargs("verbose");

    // Line rate needs 48 bytes per window, shared by the LANES starts.
    lanes = dut.LANES;
    line_rate_bytes = (48 / lanes + 3) / 4 * 4;
    $display("LANES %0d", lanes);

    // Reset, PLL and enable
    #50000;
    rst_n = 1'b1;
    repeat (4) @(posedge apb_pclk);

    apb_write(A_PLL_CFG, 32'h0000_0314);
    apb_write(A_CTRL, 32'h2);
    do apb_read(A_STATUS, value); while (value[1:0] != 2'b11);
    apb_write(A_CTRL, 32'h3);
    repeat (20) @(posedge rx_clk);
    drain = 1'b1;

    case (case_name)
      "idle": begin
        repeat (6) begin
          queue_frame('{24, 24}, '{0, 7});
          settle();
        end
      end
      "held16": begin
        queue_round_robin(8, 16, 30);
        settle();
      end
      "linerate": begin
        queue_round_robin(24, line_rate_bytes, RECORD_AREA / line_rate_bytes);
        settle();
      end
      "p1": begin
        queue_long(0, 1);
        settle();
        queue_long(7, 4);
        settle();
      end
      "mixed": begin
        // The count can depend on the packet before by a cycle, so on each
        // ring every tail size is sent after every tail size.
        foreach (tail_rings[t]) begin
          foreach (tail_sizes[m]) begin
            foreach (tail_sizes[n]) begin
              send_mixed(t, m);
              send_mixed(t, n);
            end
          end
        end
        foreach (tail_sent[t, n])
          $display("MIXED %0d records of 16 bytes to ring %0d: %0d to %0d cycles in %0d packets",
                   tail_sizes[n], tail_rings[t], tail_best[t][n], tail_worst[t][n], tail_sent[t][n]);
      end
      "fourstart": begin
        for (int shape = 0; shape < FOUR_START_SHAPES; shape++) begin
          group_name = $sformatf("alone, lead of %0d bytes", four_start_lead[shape]);
          if (four_start_small[shape]) group_name = {group_name, " in 16-byte records"};
          for (int ring = 0; ring < 8; ring++) begin
            queue_four_start(ring, ring % 2 == 1, shape);
            settle();
          end
        end
        for (int ring = 0; ring < 8; ring++) begin
          group_name = "backlog";
          for (int n = 0; n < 3; n++) queue_frame('{1024}, '{(ring + 4 + n) % 8});
          group_name = "behind 1 KB records";
          queue_four_start(ring, ring % 2 == 0, ring % FOUR_START_SHAPES);
          settle();
          group_name = "backlog";
          queue_round_robin(2, 16, 30);
          group_name = "behind 16-byte records";
          queue_four_start(ring, ring % 2 == 1, (ring + 3) % FOUR_START_SHAPES);
          settle();
        end
      end
      "random", "perframe": begin
        for (int seed = first_seed; seed < first_seed + RANDOM_SEEDS; seed++) begin
          group_name = $sformatf("seed %0d", seed);
          random_state = 32'h9E3779B9 * (case_name == "random" ? seed : seed + RANDOM_SEEDS);
          repeat (RANDOM_BURSTS) begin
            queue_random_burst(case_name == "perframe");
            settle(16, 1'b1);
          end
        end
      end
      default: begin
        fail($sformatf("unknown case %s", case_name));
      end
    endcase

    // Counter copies are at most 200 ns old.
    drain = 1'b0;
    #400000;
    records_sent = 0;
    foreach (frames[i]) records_sent += frames[i].records;
    for (int c = 0; c < 9; c++) begin
      logic [31:0] expected;
      apb_read(A_PKT_GOOD + 12'(4 * c), value);
      expected = c == 0 ? frames.size() : c == 1 ? records_sent : 0;
      if (value != expected)
        fail($sformatf("counter at 0x%03h reads %0d, expected %0d", A_PKT_GOOD + 12'(4 * c), value, expected));
    end

    // A word that a grant closed adds at most one word to the next packet.
    foreach (committed[r]) begin
      if (ends_seen[r] != packets_on[r])
        fail($sformatf("ring %0d: %0d commit ENDs for %0d packets", r, ends_seen[r], packets_on[r]));
      if (committed[r] < (dwords_total[r] + 7) / 8 || committed[r] > words_alone[r] + longint'(packets_on[r]))
        fail($sformatf("ring %0d committed %0d words for %0d dwords in %0d packets, expected %0d to %0d",
                       r, committed[r], dwords_total[r], packets_on[r], (dwords_total[r] + 7) / 8,
                       words_alone[r] + longint'(packets_on[r])));
    end

    if (case_name == "linerate")
      $display("RECORDS %0d bytes at LANES = %0d", line_rate_bytes, lanes);
    if (all_rings) report_groups(limit);
    foreach (best[r]) begin
      if (!all_rings && r != 0 && r != 7) continue;
      if (measured[r] == 0) begin
        fail($sformatf("no packet measured on ring %0d", r));
        continue;
      end
      $display("PACKETS %s %0d %0d measured, %0d to %0d cycles", case_name, r, measured[r], best[r], worst[r]);
      $display("LATENCY %s %0d %0d", case_name, r, worst[r]);
    end

    if (errors == 0) $display("BENCH PASS %s", case_name);
    else $display("BENCH FAIL %s: %0d errors", case_name, errors);
    $finish;
  end

  // The main block reads the time limit at time 0, so counting starts later.
  initial begin
    #1000;
    repeat (timeout_ns - 1) #1000;
    $display("ERROR %0t ps: case %s timed out", $time, case_name);
    $display("BENCH FAIL %s: timeout", case_name);
    $finish;
  end

endmodule
