// Ingress FIFO writer in the MAC clock domain.
module rde_fifo_wr #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_cnt,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic         rx_err,
  input  logic [5:0]   rx_empty,
  input  logic [511:0] rx_data,
  input  logic         enable,
  input  logic         core_up,
  input  logic [6:0]   rd_gray_sync,
  output logic         wr_en,
  output logic [5:0]   wr_addr,
  output logic [575:0] wr_entry,
  output logic [2:0]   wr_work,
  output logic [6:0]   wr_gray,
  output logic [31:0]  cnt_overflow,
  output logic [31:0]  cnt_idle
);

  // INPUT REGISTER
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic         in_err;
  logic [5:0]   in_empty;
  logic [511:0] in_data;

  // The input register follows the counter reset, because a sop that
  // arrives while the FIFO is in reset must still be counted.
  always_ff @(posedge clk) begin
    if (rst_cnt) begin
      in_valid <= 1'b0;
      in_sop   <= 1'b0;
      in_eop   <= 1'b0;
      in_err   <= 1'b0;
      in_empty <= '0;
      in_data  <= '0;
    end else begin
      in_valid <= rx_valid;
      in_sop   <= rx_sop;
      in_eop   <= rx_eop;
      in_err   <= rx_err;
      in_empty <= rx_empty;
      in_data  <= rx_data;
    end
  end

  // ENABLE SYNCHRONIZER
  logic enable_sync;

  rde_sync u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_sync)
  );

  // FRAME BEATS FROM THE FIRST BEAT
  // A frame without an IPv4 or IPv6 type counts as LONG_BEATS. The limit
  // leaves out the entries that the pointer round trip shows in use at line
  // rate, so a jumbo frame right behind another is still taken.
  localparam logic [5:0] LONG_BEATS = 6'd56;

  logic [15:0] type_field [3];  // after 0, 1 and 2 tags
  logic [1:0]  tag_tpid;
  logic [15:0] ip4_length [3];
  logic [15:0] ip6_length [3];
  logic [16:0] ip4_end    [3];  // frame bytes plus 63
  logic [16:0] ip6_end    [3];
  logic [7:0]  beats_of   [3];
  logic [2:0]  sized_of;
  logic [1:0]  vlan;
  logic [7:0]  beats;         // from the IP length, 255 for 255 or more
  logic        sized;         // an IPv4 or IPv6 type gives the length
  logic [5:0]  need;

  function automatic logic [7:0] whole_beats(input logic [16:0] frame_end);
    return (frame_end[16:14] != 3'd0) ? 8'hFF : frame_end[13:6];
  endfunction

  // Bytes are taken from in_data directly, because a byte-array alias of it
  // renames the input flops that the scan and crossing lists name.
  for (genvar t = 0; t < 3; t++) begin : g_type
    assign type_field[t] = {in_data[8*(12+4*t) +: 8], in_data[8*(13+4*t) +: 8]};
    assign ip4_length[t] = {in_data[8*(16+4*t) +: 8], in_data[8*(17+4*t) +: 8]};
    assign ip6_length[t] = {in_data[8*(18+4*t) +: 8], in_data[8*(19+4*t) +: 8]};
    assign ip4_end[t]    = {1'b0, ip4_length[t]} + 17'(14 + 4*t + 63);
    assign ip6_end[t]    = {1'b0, ip6_length[t]} + 17'(54 + 4*t + 63);
    assign beats_of[t]   = (type_field[t] == 16'h0800) ? whole_beats(ip4_end[t]) : whole_beats(ip6_end[t]);
    assign sized_of[t]   = (type_field[t] == 16'h0800) | (type_field[t] == 16'h86DD);
  end

  for (genvar t = 0; t < 2; t++) begin : g_tpid
    assign tag_tpid[t] = (type_field[t] == 16'h8100) | (type_field[t] == 16'h88A8);
  end

  assign vlan  = ~tag_tpid[0] ? 2'd0 : ~tag_tpid[1] ? 2'd1 : 2'd2;
  assign beats = beats_of[vlan];
  assign sized = sized_of[vlan];
  assign need  = (~sized || beats > 8'(LONG_BEATS)) ? LONG_BEATS : beats[5:0];

  // FREE ENTRIES
  logic [6:0] rd_ptr_next;
  logic [6:0] rd_ptr;        // read pointer, one cycle behind its synchronizer
  logic [6:0] wr_ptr;
  logic [6:0] used;
  logic       room;          // two or more entries free
  logic       fits;          // the frame's beats fit now or at the read pace

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rd_ptr_next[i] = ^(rd_gray_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
    end else begin
      rd_ptr <= rd_ptr_next;
    end
  end

  // A difference above 64 comes only from a read pointer left over from
  // before a reset, and it reads as full.
  assign used = wr_ptr - rd_ptr;
  assign room = ~used[6] & (used[5:0] != 6'd63);

  // READ PACE
  // The read pointer is sampled every eight cycles, and the reads seen over
  // the last 32 cycles give the pace. The deficit is the beats in 32 cycles
  // that the core does not read, at least 4, so the pace never credits more
  // than seven of every eight beats of a frame.
  localparam int PACE_CYCLES = 32;
  localparam int LEAST_DEFICIT = 4;

  logic [2:0]      sample_count;
  logic [3:0][6:0] sample;          // read pointer 8, 16, 24 and 32 cycles ago
  logic [6:0]      reads;           // reads over the last 32 cycles
  logic [5:0]      deficit;
  logic [7:0]      gain;            // 16 x 32 / deficit
  logic [7:0]      gain_of [PACE_CYCLES + 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= '0;
      sample       <= '0;
      reads        <= '0;
    end else begin
      sample_count <= sample_count + 3'd1;
      if (sample_count == 3'd7) begin
        sample <= {sample[2:0], rd_ptr};
        reads  <= rd_ptr - sample[3];
      end
    end
  end

  assign deficit = reads >= 7'(PACE_CYCLES - LEAST_DEFICIT) ? 6'(LEAST_DEFICIT) : 6'(7'(PACE_CYCLES) - reads);

  for (genvar d = 0; d <= PACE_CYCLES; d++) begin : g_gain
    assign gain_of[d] = 8'(16 * PACE_CYCLES / (d < LEAST_DEFICIT ? LEAST_DEFICIT : d));
  end

  // BEATS THAT FIT AT THIS PACE
  // A frame of n beats that arrives at a beat per cycle meets about
  // n x reads / 32 reads, so it fits when n x deficit / 32 entries are free.
  // The largest such n is formed two cycles ahead of the sop, so the sop
  // compares only its own beats. Six entries are kept back from the free
  // count: two for the writes that can come meanwhile, and four because
  // reads come in bursts (the reader runs ahead of the scanner by up to six
  // beats and holds a packet's last beat).
  logic [5:0]  spare;
  logic [13:0] stretch;
  logic [7:0]  limit;          // most beats that fit with the reads expected

  assign stretch = spare * gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain  <= 8'd16;
      spare <= '0;
      limit <= '0;
    end else begin
      gain  <= gain_of[deficit];
      spare <= (used[6] || used[5:0] > 6'd57) ? 6'd0 : 6'd57 - used[5:0];
      limit <= stretch[13:12] != 2'd0 ? 8'hFF : stretch[11:4];
    end
  end

  // A frame without an IP length keeps the plain test.
  assign fits = ~used[6] & ((need <= 6'd63 - used[5:0]) | (sized & (beats <= limit)));

  // PACKET DECISIONS
  logic in_packet;           // an accepted packet is open
  logic open_gate;
  logic sop_beat;
  logic mid_beat;
  logic accept;
  logic keep;
  logic cut_full;
  logic cut_restart;
  logic write_abort;
  logic refuse_idle;
  logic refuse_full;

  assign open_gate = enable_sync & core_up & ~rst;
  assign sop_beat  = in_valid & in_sop;
  assign mid_beat  = in_valid & ~in_sop & in_packet & ~rst;

  assign accept      = sop_beat & open_gate & ~in_packet & fits;
  assign keep        = mid_beat & room;
  assign cut_full    = mid_beat & ~room;
  assign refuse_idle = sop_beat & ~open_gate;
  assign refuse_full = sop_beat & open_gate & (in_packet | ~fits);

  // A sop inside an open packet closes that packet with an abort beat in the
  // reserved entry and refuses the new one, so every packet in the FIFO ends.
  assign cut_restart = sop_beat & in_packet & ~rst;
  assign write_abort = cut_full | cut_restart;

  assign wr_en = accept | keep | write_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
    end else if (accept | keep) begin
      in_packet <= ~in_eop;
    end else if (write_abort) begin
      in_packet <= 1'b0;
    end
  end

  // ENTRY
  assign wr_addr = wr_ptr[5:0];

  assign wr_entry[511:0]   = in_data;
  assign wr_entry[512]     = in_sop & ~in_packet;
  assign wr_entry[513]     = in_eop | write_abort;
  assign wr_entry[514]     = in_err;
  assign wr_entry[520:515] = in_empty;
  assign wr_entry[521]     = write_abort;
  assign wr_entry[575:522] = '0;

  // SCAN WINDOWS OF THE BEAT
  // Headers are looked for on the parser's dword grid, two bytes on, so the
  // last two bytes of the beat before lead this one. Each record start ends
  // a window, and three starts or more in one ring take a window each, by
  // the ring's eight dwords per cycle. For the same reason a middle beat
  // whose headers all name the ring of the record that runs into it takes
  // two windows, which covers long records in one ring. The first beat of
  // such a run is left out, because inside a record of 128 bytes between
  // two rings it shares its windows with the records on either side. In a
  // first beat only dwords 13 to 15 can open the region.
  localparam logic [4:0] WORST = LANES == 1 ? 5'd4 : 5'd2;

  logic [15:0]  in_tail;
  logic [511:0] shifted;
  logic [15:0]  header;        // dwords that hold a valid record header
  logic [7:0]   header_ring;   // rings that the headers name
  logic [2:0]   last_ring;     // ring of the last header in this beat
  logic [2:0]   carry_ring;    // ring of the last header before this beat
  logic         one_ring;      // the whole beat goes to one ring
  logic         one_ring_last;
  logic [4:0]   starts;
  logic [4:0]   windows;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_tail       <= '0;
      carry_ring    <= '0;
      one_ring_last <= 1'b0;
    end else if (in_valid) begin
      in_tail       <= in_data[511:496];
      one_ring_last <= one_ring;
      if (header != 16'd0) begin
        carry_ring <= last_ring;
      end
    end
  end

  assign shifted = {in_data[495:0], in_tail};

  always_comb begin
    starts      = '0;
    header_ring = '0;
    last_ring   = '0;
    for (int i = 0; i < 16; i++) begin
      logic [15:0] bytes;
      logic [7:0]  handler;
      bytes     = {shifted[32*i +: 8], shifted[32*i+8 +: 8]};
      handler   = shifted[32*i+16 +: 8];
      header[i] = bytes[1:0] == 2'd0
                && bytes[15:11] == 5'd0
                && bytes[10:4] != 7'd0
                && !(bytes[10] && bytes[9:2] != 8'd0)
                && handler[7:3] == 5'd0
                && !shifted[32*i+24]
                && (!in_sop || i >= 13);
      starts      += 5'(header[i]);
      header_ring |= {8{header[i]}} & (8'd1 << handler[2:0]);
      if (header[i]) begin
        last_ring = handler[2:0];
      end
    end
    one_ring = !in_sop && !in_eop && (header_ring & ~(8'd1 << carry_ring)) == 8'd0;
    windows  = starts / 5'(LANES);
    if (starts >= 5'd3 && (header_ring & (header_ring - 8'd1)) == 8'd0) begin
      windows = WORST;
    end else if (one_ring && one_ring_last && windows < 5'd2) begin
      windows = 5'd2;
    end
    if (windows > WORST) begin
      windows = WORST;
    end else if (windows == 5'd0) begin
      windows = 5'd1;
    end
  end

  // Stored less one, so two bits hold 1 to 4 windows. The third bit marks a
  // middle beat with no header, which lies wholly inside one record and
  // takes two windows whatever the count says.
  assign wr_work = {header == 16'd0 && !in_sop && !in_eop, 2'(windows - 5'd1)};

  // WRITE POINTER
  logic [6:0] wr_ptr_next;

  assign wr_ptr_next = wr_ptr + 7'(wr_en);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // DROP COUNTERS
  // Each counter is split at bit 16. A flag kept with the count tells that
  // the low half is all ones, so both halves step in one cycle without a
  // 32-bit carry chain.
  logic [1:0]       count;           // overflow, idle
  logic [1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (rst_cnt) begin
      count <= '0;
    end else begin
      count <= {refuse_idle, refuse_full | cut_full};
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_counter
    logic low_full;

    always_ff @(posedge clk) begin
      if (rst_cnt) begin
        counter[c] <= '0;
        low_full   <= 1'b0;
      end else if (count[c]) begin
        counter[c][15:0] <= counter[c][15:0] + 16'd1;
        low_full         <= counter[c][15:0] == 16'hFFFE;
        if (low_full) begin
          counter[c][31:16] <= counter[c][31:16] + 16'd1;
        end
      end
    end
  end

  assign cnt_overflow = counter[0];
  assign cnt_idle     = counter[1];

endmodule
