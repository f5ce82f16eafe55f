// Record scanner: beat queue, two-beat window, record chain and lane controls.
module rde_scanner #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // PARSER BEATS
  input  logic                pb_valid,
  input  logic [511:0]        pb_data,
  input  logic [3:0]          pb_first,
  input  logic [3:0]          pb_last,
  input  logic                pb_none,
  input  logic                pb_end,
  input  logic                pb_drop,
  input  logic [2:0]          pb_reason,
  output logic                credit_scan,
  output logic                scan_window,
  output logic                scan_full,

  // RING EVENTS
  input  logic [7:0]          ring_bare,   // a close left the ring no dwords in progress
  input  logic [7:0]          pk_end,
  input  logic [7:0]          pk_commit,

  // SLOT TO LANES AND PACKET CONTROL
  output logic [511:0]        sc_window,
  output logic [LANES:0]      sc_lane_valid,
  output logic [LANES:0][2:0] sc_lane_ring,
  output logic [LANES:0][3:0] sc_lane_off,
  output logic [LANES:0][3:0] sc_lane_len,
  output logic [LANES:0][2:0] sc_lane_rot,
  output logic [LANES:0][2:0] sc_lane_rot0,  // rotation without the ring's fill
  output logic [LANES:0]      sc_lane_start,
  output logic                sc_end,
  output logic                sc_discard,
  output logic [2:0]          sc_reason,
  output logic [7:0]          sc_restart
);

  localparam int NP = 32;          // dwords of the head and next beats
  localparam int NQ = 40;          // start positions kept across a pop
  localparam int NS = 1 << LANES;  // ring patterns of the last start lane

  typedef struct packed {
    logic [511:0] data;
    logic [3:0]   first;
    logic [3:0]   last;
    logic         none;
    logic         eop;
    logic         drop;
    logic [2:0]   reason;
  } beat_t;

  // Header fields of a beat, one set per dword, and its region bounds.
  typedef struct packed {
    logic [15:0]      ok;
    logic [15:0][2:0] ring;
    logic [15:0][8:0] len;
    logic [3:0]       first;
    logic [3:0]       last;
    logic             none;
    logic             eop;
  } fields_t;

  // BEAT STORE
  // Beats stay in their store entry until popped. Only the header fields of
  // the head and next beats move on a pop.
  beat_t        in_beat;
  beat_t        store [6];
  logic [5:0]   head_slot;    // one-hot store entry of the head beat
  logic [5:0]   next_slot;
  logic [5:0]   third_slot;
  logic [2:0]   write_slot;
  logic [2:0]   stored;       // beats held, the head included
  logic [511:0] head_data;
  logic [511:0] next_data;
  logic         head_drop;
  logic [2:0]   head_reason;
  beat_t        third_beat;
  logic         head_valid;
  logic         next_valid;
  logic         pop;
  logic         pop_early;

  assign in_beat    = {pb_data, pb_first, pb_last, pb_none, pb_end, pb_drop, pb_reason};
  assign next_slot  = {head_slot[4:0], head_slot[5]};
  assign third_slot = {next_slot[4:0], next_slot[5]};

  always_comb begin
    head_data   = '0;
    head_drop   = 1'b0;
    head_reason = '0;
    next_data   = '0;
    third_beat  = '0;
    for (int j = 0; j < 6; j++) begin
      head_data   |= {512{head_slot[j]}} & store[j].data;
      head_drop   |= head_slot[j] & store[j].drop;
      head_reason |= {3{head_slot[j]}} & store[j].reason;
      next_data   |= {512{next_slot[j]}} & store[j].data;
      third_beat  |= {$bits(beat_t){third_slot[j]}} & store[j];
    end
  end

  always_ff @(posedge clk) begin
    if (pb_valid) begin
      store[write_slot] <= in_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot   <= 6'd1;
      write_slot  <= '0;
      stored      <= '0;
      head_valid  <= 1'b0;
      next_valid  <= 1'b0;
      credit_scan <= 1'b0;
    end else begin
      if (pop) begin
        head_slot <= next_slot;
      end
      if (pb_valid) begin
        write_slot <= write_slot == 3'd5 ? 3'd0 : write_slot + 3'd1;
      end
      stored      <= stored + 3'(pb_valid) - 3'(pop);
      head_valid  <= pop ? next_valid | pb_valid : head_valid | pb_valid;
      next_valid  <= pop ? stored > 3'd2 | next_valid & pb_valid : next_valid | head_valid & pb_valid;
      credit_scan <= pop;
    end
  end

  // HEADER FIELDS
  fields_t head;
  fields_t next;
  fields_t in_fields;
  fields_t third_fields;

  function automatic fields_t header_fields(input logic [511:0] data, input logic [3:0] first,
                                            input logic [3:0] last, input logic none, input logic eop);
    header_fields.first = first;
    header_fields.last  = last;
    header_fields.none  = none;
    header_fields.eop   = eop;
    for (int i = 0; i < 16; i++) begin
      logic [15:0] bytes;
      logic [7:0]  handler;
      logic        pad;
      bytes   = {data[32*i +: 8], data[32*i+8 +: 8]};
      handler = data[32*i+16 +: 8];
      pad     = data[32*i+24];
      header_fields.ring[i] = handler[2:0];
      header_fields.len[i]  = bytes[10:2];
      header_fields.ok[i]   = bytes[1:0] == 2'd0
                            && bytes[15:11] == 5'd0
                            && bytes[10:4] != 7'd0
                            && !(bytes[10] && bytes[9:2] != 8'd0)
                            && handler[7:3] == 5'd0
                            && !pad;
    end
  endfunction

  assign in_fields    = header_fields(pb_data, pb_first, pb_last, pb_none, pb_end);
  assign third_fields = header_fields(third_beat.data, third_beat.first, third_beat.last, third_beat.none, third_beat.eop);

  // The pop reaches the field registers through their clock gates, because
  // a pop decided late in the cycle cannot be buffered out to a hold mux at
  // each of the 436 flops in time. The data selects use registered terms
  // only (next_valid and stored > 2 each imply that the register selected
  // holds a beat).
  logic head_load;
  logic next_load;
  logic head_clk;
  logic next_clk;

  assign head_load = rst | pop | ~head_valid;
  assign next_load = rst | pop | ~next_valid;

  rde_icg u_head_icg (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  rde_icg u_next_icg (
    .clk     (clk),
    .en      (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= next_valid ? next : in_fields;
  end

  always_ff @(posedge next_clk) begin
    next <= stored > 3'd2 ? third_fields : in_fields;
  end

  // WINDOW STATE
  logic [15:0]     p_hot;        // window start in the head beat
  logic [23:0]     q_hot;        // next record start while it lies below 24
  logic [8:0]      q_bin;        // next record start
  logic [2:0]      carry_ring;
  logic            in_record;    // the last window stopped inside a record
  logic            bad_record;   // an invalid header was met, skip to the end beat
  logic            spent;        // the head beat was consumed as the next beat
  logic            fresh;        // waiting for the first beat of a packet
  logic [7:0][2:0] fill;         // ring fills before the slot on sc_*

  logic [3:0]      p_bin;
  logic [15:0]     p_upto;       // bit x: p at or below x
  logic [8:0]      rem_hot;      // dwords left of the carry, one-hot up to 8
  logic            rem_long;
  logic            rem_any;
  logic [3:0]      rem_short;
  logic [NP-1:0]   q_before;
  logic [NQ-1:0]   q_dec;
  logic            active;

  // The carry length comes from the two one-hot pointers, not from a subtraction.
  always_comb begin
    logic below;
    p_bin   = '0;
    below   = 1'b0;
    rem_hot = '0;
    for (int x = 0; x < 16; x++) begin
      p_bin     |= {4{p_hot[x]}} & 4'(x);
      below     |= p_hot[x];
      p_upto[x] = below;
      for (int d = 0; d <= 8; d++) begin
        rem_hot[d] |= p_hot[x] & q_hot[x+d];
      end
    end
    rem_short = '0;
    for (int d = 0; d <= 8; d++) begin
      rem_short |= {4{rem_hot[d]}} & 4'(d);
    end
    if (rem_long) begin
      rem_short = 4'd9;
    end
  end

  assign rem_long = ~|rem_hot;
  assign rem_any  = ~rem_hot[0];
  assign active   = head_valid & ~bad_record & ~spent & ~head.none;

  // Scanner pace for the FIFO reader
  assign scan_window = active;
  assign scan_full   = head_valid & head.first == 4'd0 & head.last == 4'd15 & ~head.none;

  always_comb begin
    for (int x = 0; x < NP; x++) begin
      q_before[x] = 9'(x) < q_bin;
    end
    for (int y = 0; y < NQ; y++) begin
      q_dec[y] = q_bin == 9'(y);
    end
  end

  // RING RESTARTS
  // A close restarts a ring only when no slot rotated by the old fill
  // reaches it after the grant: the slots of the grant's cycle and the two
  // before. A discard is known from registers while the slot behind its END
  // is on sc_*, so it always restarts the ring with that slot, whose lanes
  // take the rotation without the fill.
  logic [7:0] sent;            // the slot on sc_* has a lane to the ring
  logic [7:0] sent_one;        // one slot earlier
  logic [7:0] sent_two;
  logic [7:0] restart_close;
  logic [7:0] restart_drop;
  logic [7:0] restart;

  always_comb begin
    sent = '0;
    for (int k = 0; k <= LANES; k++) begin
      for (int r = 0; r < 8; r++) begin
        sent[r] |= sc_lane_valid[k] & sc_lane_ring[k] == 3'(r);
      end
    end
  end

  assign restart_close = ring_bare & ~(sent | sent_one | sent_two);
  assign restart_drop  = pk_end & ~pk_commit;
  assign restart       = restart_close | restart_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_one <= '0;
      sent_two <= '0;
    end else begin
      sent_one <= sent;
      sent_two <= sent_one;
    end
  end

  // RING FILLS AFTER THE PREVIOUS SLOT
  // The fills carry across an END, so a commit leaves the ring's partial
  // word open for the next packet. A restart clears the fill ahead of the
  // lanes on sc_*, which a close restart never has for the ring.
  logic [7:0][2:0] fill_now;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      fill_now[r] = restart[r] ? 3'd0 : fill[r];
      for (int k = 0; k <= LANES; k++) begin
        if (sc_lane_valid[k] && sc_lane_ring[k] == 3'(r)) begin
          fill_now[r] = fill_now[r] + sc_lane_len[k][2:0];
        end
      end
    end
  end

  // WINDOW LIMITS
  logic          extend;
  logic [NP-1:0] in_win;       // inside the region and less than 16 dwords past p
  logic [15:0]   last_hot;
  logic [15:0]   next_last_hot;
  logic [NP-1:0] p_far;        // bit x: x at or past p + 8

  assign extend = next_valid & ~head.eop & ~next.none;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      last_hot[x]      = head.last == 4'(x);
      next_last_hot[x] = next.last == 4'(x);
      in_win[x]        = 4'(x) <= head.last;
      in_win[x+16]     = extend & 4'(x) <= next.last & ~p_upto[x];
    end
    for (int x = 0; x < NP; x++) begin
      if (x < 8) begin
        p_far[x] = 1'b0;
      end else if (x < 24) begin
        p_far[x] = p_upto[x-8];
      end else begin
        p_far[x] = 1'b1;
      end
    end
  end

  // HEADER DECODE
  logic [NP-1:0][31:0]   dword;
  logic [NP-1:0]         hdr_ok;
  logic [NP-1:0][2:0]    hdr_ring;
  logic [NP-1:0][8:0]    hdr_len;
  logic [NP-1:0][16:4]   len_hot;     // length in dwords, one-hot from 4 to 16
  logic [NP-1:0][16:0]   len_above;   // bit d: length above d dwords
  logic [NP-1:0][4:0]    len_sat;     // length in dwords, 17 for anything longer
  logic [NP-1:0][8:0]    rec_stop;    // position after the record
  logic [NP-1:0][NP-1:0] rec_cover;   // bit y: y lies before the end of the record at x
  logic [NP-1:0]         ring_old;    // carry ring, inside the window
  logic [NP-1:0][7:0]    ring_hot;

  assign dword    = {next_data, head_data};
  assign hdr_ok   = {next.ok, head.ok};
  assign hdr_ring = {next.ring, head.ring};
  assign hdr_len  = {next.len, head.len};

  always_comb begin
    for (int x = 0; x < NP; x++) begin
      for (int d = 4; d <= 16; d++) begin
        len_hot[x][d] = hdr_len[x] == 9'(d);
      end
      for (int d = 0; d <= 16; d++) begin
        len_above[x][d] = hdr_len[x] > 9'(d);
      end
      len_sat[x]  = len_above[x][16] ? 5'd17 : hdr_len[x][4:0];
      rec_stop[x] = 9'(x) + hdr_len[x];
      for (int y = 0; y < NP; y++) begin
        if (y < x) begin
          rec_cover[x][y] = 1'b1;
        end else if (y - x <= 16) begin
          rec_cover[x][y] = len_above[x][y - x];
        end else begin
          rec_cover[x][y] = len_above[x][16];
        end
      end
      ring_old[x] = in_win[x] & hdr_ring[x] == carry_ring;
      for (int r = 0; r < 8; r++) begin
        ring_hot[x][r] = hdr_ring[x] == 3'(r);
      end
    end
  end

  // PROBES
  // Probe 0 is the last region dword of the head, probe 1 that of the next
  // beat. The window consumes a beat when it passes its probe.
  logic [1:0][NP-1:0] probe_hot;
  logic [1:0][NP-1:0] probe_upto;   // bit x: x at or below the probe
  logic [1:0][NP-1:0] probe_cover;  // bit x: the record at x covers the probe
  logic [1:0]         probe_in;
  logic [1:0]         probe_carry;  // the carry segment covers the probe

  always_comb begin
    probe_hot[0] = {16'd0, last_hot};
    probe_hot[1] = extend ? {next_last_hot, 16'd0} : '0;
    for (int j = 0; j < 2; j++) begin
      logic above;
      above = 1'b0;
      for (int x = NP - 1; x >= 0; x--) begin
        above             |= probe_hot[j][x];
        probe_upto[j][x]  = above;
        probe_cover[j][x] = |(probe_hot[j] & rec_cover[x]);
      end
      probe_in[j]    = |(probe_hot[j] & in_win);
      probe_carry[j] = |(probe_hot[j] & q_before) & ~(rem_long & |(probe_hot[j] & p_far));
    end
  end

  // RECORD CHAIN
  // Start k is one-hot over buffer positions. Start 1 comes from the carry
  // register, each later start is the previous one plus its length.
  logic [LANES+1:1][NQ-1:0]  start;
  logic [LANES+1:1][NP-1:0]  prior;       // bit x: x lies before start k
  logic [LANES+1:2][8:0]     start_bin;
  logic [LANES+1:2][1:0]     prior_probe; // probe j lies before start k
  logic [LANES:1][1:0]       start_upto;  // start k at or below probe j
  logic [LANES:1]            ok_at;       // valid header at start k inside the window
  logic [LANES:1]            bad_at;      // invalid header at start k inside the window
  logic [LANES:1][2:0]       ring_at;
  logic [LANES:1][7:0]       ring_hot_at;
  logic [LANES:1][16:4]      len_hot_at;
  logic [LANES:1][8:0]       len_above_at;
  logic [LANES:1][4:0]       len_at;
  logic [LANES:1][7:0]       room_at;     // bit d: start k plus d lies inside the window
  logic [LANES:1][4:0]       pos_at;
  logic [LANES:1][LANES-1:0] differs;     // bit m: ring of start k differs from lane m

  always_comb begin
    start        = '0;
    prior        = '0;
    start_bin    = '0;
    prior_probe  = '0;
    start_upto   = '0;
    ok_at        = '0;
    bad_at       = '0;
    ring_at      = '0;
    len_hot_at   = '0;
    len_above_at = '0;
    len_at       = '0;
    ring_hot_at  = '0;
    room_at      = '0;
    pos_at       = '0;
    differs      = '0;
    start[1]     = NQ'(q_hot);
    prior[1]     = q_before;
    for (int k = 1; k <= LANES; k++) begin
      for (int x = 0; x < NP; x++) begin
        ok_at[k]        |= start[k][x] & hdr_ok[x] & in_win[x];
        bad_at[k]       |= start[k][x] & ~hdr_ok[x] & in_win[x];
        ring_at[k]      |= {3{start[k][x]}} & hdr_ring[x];
        len_hot_at[k]   |= {13{start[k][x]}} & len_hot[x];
        len_above_at[k] |= {9{start[k][x]}} & len_above[x][8:0];
        len_at[k]       |= {5{start[k][x]}} & len_sat[x];
        ring_hot_at[k]  |= {8{start[k][x]}} & ring_hot[x];
        pos_at[k]       |= {5{start[k][x]}} & 5'(x);
        prior[k+1]      |= {NP{start[k][x]}} & rec_cover[x];
        start_bin[k+1]  |= {9{start[k][x]}} & rec_stop[x];
        for (int j = 0; j < 2; j++) begin
          prior_probe[k+1][j] |= start[k][x] & probe_cover[j][x];
          start_upto[k][j]    |= start[k][x] & probe_upto[j][x];
        end
        for (int d = 4; d <= 16; d++) begin
          if (x + d < NQ) begin
            start[k+1][x+d] |= start[k][x] & len_hot[x][d];
          end
        end
        for (int d = 0; d < 8; d++) begin
          if (x + d < NP) begin
            room_at[k][d] |= start[k][x] & in_win[x+d];
          end
        end
      end

      // A start past the buffer, or none at all, bounds nothing in the window.
      prior[k+1]       |= {NP{~|start[k][NP-1:0]}};
      prior_probe[k+1] |= {2{~|start[k][NP-1:0]}};

      // A start outside the window counts as a new ring for every lane, so
      // its cap lies past the start and never cuts an earlier record.
      differs[k][0] = ~|(start[k][NP-1:0] & ring_old);
      for (int m = 1; m < k; m++) begin
        logic same;
        same = 1'b0;
        for (int x = 0; x < NP; x++) begin
          same |= start[k][x] & in_win[x] & hdr_ring[x] == ring_at[m];
        end
        differs[k][m] = ~same;
      end
    end
  end

  // RING CAPS
  // The ninth dword of a ring in this cycle lies at p + 8 plus the dwords of
  // earlier lanes that go to other rings. Pattern s holds those lanes as a
  // bit set, and cap_from[s] marks the positions at or past that cap.
  logic [NS-1:0][NP-1:0]  cap_from;
  logic [NS-1:0][1:0]     cap_probe;   // cap of pattern s at or below probe j
  logic [LANES:1][NS-1:0] pat_is;      // ring pattern of start k is s

  always_comb begin
    cap_from = '0;
    for (int s = 0; s < NS; s++) begin
      int top;
      int base;
      top = 0;
      for (int m = 0; m < LANES; m++) begin
        if (s >= (1 << m)) begin
          top = m;
        end
      end
      base = s - (1 << top);
      for (int x = 8; x < NP; x++) begin
        if (s == 0) begin
          cap_from[s][x] = p_far[x];
        end else if (s == (1 << (top + 1)) - 1) begin
          cap_from[s][x] = ~prior[top+1][x-8];
        end else begin
          for (int d = 4; d <= 16; d++) begin
            if (x - d >= 0) begin
              cap_from[s][x] |= len_hot_at[top][d] & cap_from[base][x-d];
            end
          end
        end
      end
      for (int j = 0; j < 2; j++) begin
        cap_probe[s][j] = |(cap_from[s] & probe_hot[j]);
      end
    end
    pat_is = '0;
    for (int k = 1; k <= LANES; k++) begin
      for (int s = 0; s < (1 << k); s++) begin
        pat_is[k][s] = differs[k] == LANES'(s);
      end
    end
  end

  // LANE BUDGETS
  // Every value that depends on the ring pattern is formed for each pattern
  // and selected last, because the pattern of the last lane arrives last.
  logic [LANES:1][NS-1:0][5:0]      ahead_len;   // dwords of earlier lanes to the same ring
  logic [LANES:1][NS-1:0]           fits;        // the ring takes the header dword
  logic [LANES:1][NS-1:0]           cap_inside;  // the ring cap falls inside the record
  logic [LANES:1][NS-1:0][3:0]      len_by_pat;
  logic [LANES:1][NS-1:0][7:0][2:0] rot_by_pat;  // by pattern and ring

  always_comb begin
    ahead_len  = '0;
    fits       = '0;
    cap_inside = '0;
    len_by_pat = '0;
    rot_by_pat = '0;
    for (int k = 1; k <= LANES; k++) begin
      for (int s = 0; s < (1 << k); s++) begin
        logic [7:0] room;
        if (s % 2 == 0) begin
          ahead_len[k][s] = {2'd0, rem_short};
        end
        for (int m = 1; m < k; m++) begin
          if ((s & (1 << m)) == 0) begin
            ahead_len[k][s] = ahead_len[k][s] + {1'b0, len_at[m]};
          end
        end
        fits[k][s]       = ahead_len[k][s] < 6'd8;
        cap_inside[k][s] = ~fits[k][s];
        for (int t = 0; t <= 8; t++) begin
          if (ahead_len[k][s] == 6'(8 - t)) begin
            cap_inside[k][s] = len_above_at[k][t];
          end
        end
        for (int d = 0; d < 8; d++) begin
          room[d] = room_at[k][d] & len_above_at[k][d] & (6'(d) + ahead_len[k][s] < 6'd8);
        end
        len_by_pat[k][s] = count8(room);
        for (int r = 0; r < 8; r++) begin
          rot_by_pat[k][s][r] = fill_now[r] + ahead_len[k][s][2:0];
        end
      end
    end
  end

  // Thermometer of up to eight positions to a count.
  function automatic logic [3:0] count8(input logic [7:0] therm);
    count8[3] = therm[7];
    count8[2] = therm[3] & ~therm[7];
    count8[1] = therm[1] & ~therm[3] | therm[5] & ~therm[7];
    count8[0] = therm[0] & ~therm[1] | therm[2] & ~therm[3] | therm[4] & ~therm[5] | therm[6] & ~therm[7];
  endfunction

  // LANE CHAIN
  logic                 carry_done;   // the carry segment ends inside the window
  logic [LANES+1:1]     reach;        // the window reaches start k
  logic [LANES+1:0]     used;
  logic [LANES:1]       trunc;        // lane k stops inside its record
  logic [LANES:1][1:0]  hold;         // lane k, if used, covers probe j
  logic [LANES:1][3:0]  lane_len;
  logic [LANES:1][3:0]  lane_off;
  logic [LANES:1][2:0]  lane_rot;
  logic [LANES:1][2:0]  lane_rot0;
  logic [1:0]           passed;       // the window passes probe j
  logic                 consumed;
  logic                 consumed_next;
  logic                 in_record_next;
  logic                 bad_next;
  logic [3:0]           carry_len;

  assign carry_done = ~rem_long & (rem_hot[0] | |(q_hot[23:1] & in_win[22:0]));

  always_comb begin
    used      = '0;
    reach     = '0;
    trunc     = '0;
    hold      = '0;
    lane_len  = '0;
    lane_rot  = '0;
    lane_rot0 = '0;
    used[0]   = 1'b1;
    reach[1]  = carry_done;
    for (int k = 1; k <= LANES; k++) begin
      logic fit;
      logic cut;
      logic win_cut;
      fit = 1'b0;
      cut = 1'b0;
      for (int s = 0; s < (1 << k); s++) begin
        fit          |= pat_is[k][s] & fits[k][s];
        cut          |= pat_is[k][s] & cap_inside[k][s];
        lane_len[k]  |= {4{pat_is[k][s]}} & len_by_pat[k][s];
        lane_rot0[k] |= {3{pat_is[k][s]}} & ahead_len[k][s][2:0];
        for (int r = 0; r < 8; r++) begin
          lane_rot[k] |= {3{pat_is[k][s] & ring_hot_at[k][r]}} & rot_by_pat[k][s][r];
        end
        for (int j = 0; j < 2; j++) begin
          hold[k][j] |= pat_is[k][s] & ~cap_probe[s][j];
        end
      end
      win_cut = 1'b0;
      for (int l = 4; l <= 8; l++) begin
        win_cut |= len_hot_at[k][l] & ~room_at[k][l-1];
      end
      used[k]    = reach[k] & ok_at[k] & fit;
      reach[k+1] = used[k] & ~cut;
      trunc[k]   = cut | win_cut;
      for (int j = 0; j < 2; j++) begin
        hold[k][j] &= start_upto[k][j] & prior_probe[k+1][j];
      end
      lane_off[k] = 4'(pos_at[k] - {1'b0, p_bin});
    end
  end

  always_comb begin
    in_record_next = ~used[1] & rem_any & ~carry_done;
    bad_next       = 1'b0;
    for (int k = 1; k <= LANES; k++) begin
      in_record_next |= used[k] & ~used[k+1] & trunc[k];
      bad_next       |= reach[k] & bad_at[k];
    end
    for (int j = 0; j < 2; j++) begin
      passed[j] = probe_carry[j];
      for (int k = 1; k <= LANES; k++) begin
        passed[j] |= used[k] & hold[k][j];
      end
      passed[j] &= probe_in[j];
    end
  end

  assign consumed      = passed[0];
  assign consumed_next = passed[1];

  always_comb begin
    logic [7:0] room;
    for (int d = 0; d < 8; d++) begin
      room[d] = rem_long | |(rem_hot & ~9'((2 << d) - 1));
      room[d] &= |(p_hot & in_win[d +: 16]);
    end
    carry_len = count8(room);
  end

  // WINDOW END
  // Positions past an invalid header, the last start, a ring cap or the
  // window limit are not kept. The first position not kept is the next p.
  logic [NP-1:0]         keep_base;
  logic [NS-1:0][NP-1:0] stop_by_pat;
  logic [NP-1:0]         stop_hot;

  always_comb begin
    keep_base = in_win & prior[LANES+1];
    if (rem_long) begin
      keep_base &= ~cap_from[0];
    end
    for (int k = 1; k <= LANES; k++) begin
      keep_base &= prior[k] | {NP{~bad_at[k]}};
      if (k < LANES) begin
        for (int s = 0; s < (1 << k); s++) begin
          if (pat_is[k][s] && cap_inside[k][s]) begin
            keep_base &= ~cap_from[s];
          end
        end
      end
    end
    stop_hot = '0;
    for (int s = 0; s < NS; s++) begin
      logic [NP-1:0] keep;
      keep = keep_base & ~cap_from[s];
      stop_by_pat[s] = ~keep & {keep[NP-2:0], 1'b1};
      stop_hot |= {NP{pat_is[LANES][s]}} & stop_by_pat[s];
    end
  end

  // NEXT CARRY
  // The next record start is the first start that the window did not reach.
  logic [LANES+1:1] open;
  logic [NQ-1:0]    open_hot;
  logic [8:0]       open_bin;
  logic [2:0]       open_ring;
  logic [15:0]      p_next;
  logic [23:0]      q_hot_next;
  logic [8:0]       q_bin_next;

  always_comb begin
    open_hot  = '0;
    open_bin  = '0;
    open_ring = '0;
    for (int k = 1; k <= LANES + 1; k++) begin
      open[k] = used[k-1] & ~used[k];
    end
    open_bin  |= {9{open[1]}} & q_bin;
    open_ring |= {3{open[1]}} & carry_ring;
    for (int k = 2; k <= LANES + 1; k++) begin
      open_hot  |= {NQ{open[k]}} & start[k];
      open_bin  |= {9{open[k]}} & start_bin[k];
      open_ring |= {3{open[k]}} & ring_at[k-1];
    end
    if (open[1]) begin
      open_hot = q_dec;
    end
  end

  // PACKET START AFTER THE LAST BEAT
  logic [3:0]  first_next;
  logic [15:0] first_next_hot;

  assign first_next = next_valid ? next.first : pb_first;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      first_next_hot[x] = first_next == 4'(x);
    end
  end

  assign pop_early  = head_valid & (head.none | bad_record | spent);
  assign pop        = pop_early | active & consumed;
  assign q_hot_next = pop ? (head.eop ? 24'(first_next_hot) : open_hot[39:16]) : open_hot[23:0];
  assign q_bin_next = pop ? (head.eop ? 9'(first_next) : open_bin - 9'd16) : open_bin;
  assign p_next     = pop ? (extend ? stop_hot[31:16] : head.eop ? first_next_hot : 16'd1) : stop_hot[15:0];

  // END WITH THE LAST WINDOW
  // The END goes out with the window that consumes the packet's last beat.
  // A ring takes at most eight dwords in that window, so it completes at
  // most one word there and keeps at most one partial word, which it writes
  // in the next cycle.
  logic end_now;

  assign end_now = active & consumed & head.eop;

  // END SLOT
  logic        end_slot;
  logic [3:0]  first_after_end;
  logic        head_valid_after_end;
  logic [15:0] head_first_hot;
  logic [15:0] pb_first_hot;

  // An END slot pops only a beat that is known at the start of the cycle,
  // so the next packet's start is taken from the early pop.
  assign end_slot             = head_valid & (head.none | (bad_record | spent) & head.eop);
  assign first_after_end      = pop_early ? (next_valid ? next.first : pb_first) : (head_valid ? head.first : pb_first);
  assign head_valid_after_end = pop_early ? next_valid | pb_valid : head_valid | pb_valid;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      head_first_hot[x] = first_after_end == 4'(x);
      pb_first_hot[x]   = pb_first == 4'(x);
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      p_hot      <= 16'd1;
      q_hot      <= 24'd1;
      q_bin      <= '0;
      carry_ring <= '0;
      in_record  <= 1'b0;
      bad_record <= 1'b0;
      spent      <= 1'b0;
      fresh      <= 1'b1;
      fill       <= '0;
    end else begin
      if (end_slot) begin
        p_hot      <= head_first_hot;
        q_hot      <= 24'(head_first_hot);
        q_bin      <= 9'(first_after_end);
        in_record  <= 1'b0;
        bad_record <= 1'b0;
        spent      <= 1'b0;
        fresh      <= ~head_valid_after_end;
      end else if (active) begin
        p_hot      <= p_next;
        q_hot      <= q_hot_next;
        q_bin      <= q_bin_next;
        carry_ring <= open_ring;
        in_record  <= in_record_next & ~end_now;
        bad_record <= bad_next;
        spent      <= extend & consumed_next;
        fresh      <= pop & head.eop & ~next_valid & ~pb_valid;
      end else if (spent) begin
        spent      <= 1'b0;
      end else if (fresh && pb_valid && !head_valid) begin
        p_hot      <= pb_first_hot;
        q_hot      <= 24'(pb_first_hot);
        q_bin      <= 9'(pb_first);
        fresh      <= 1'b0;
      end
      fill <= fill_now;
    end
  end

  // SLOT REGISTER
  logic [15:0][31:0] window;

  always_comb begin
    window = '0;
    for (int w = 0; w < 16; w++) begin
      for (int x = 0; x < 16; x++) begin
        window[w] |= {32{p_hot[x]}} & dword[x+w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sc_lane_valid <= '0;
      sc_end        <= 1'b0;
      sc_restart    <= '0;
    end else begin
      sc_lane_valid <= {LANES+1{active}} & {used[LANES:1], rem_any};
      sc_end        <= end_slot | end_now;
      sc_restart    <= restart_close;
    end
  end

  always_ff @(posedge clk) begin
    sc_window       <= window;
    sc_lane_ring[0] <= carry_ring;
    sc_lane_off[0]  <= '0;
    sc_lane_len[0]  <= carry_len;
    sc_lane_rot[0]  <= fill_now[carry_ring];
    sc_lane_rot0[0] <= '0;
    for (int k = 1; k <= LANES; k++) begin
      sc_lane_ring[k] <= ring_at[k];
      sc_lane_off[k]  <= lane_off[k];
      sc_lane_len[k]  <= lane_len[k];
      sc_lane_rot[k]  <= lane_rot[k];
      sc_lane_rot0[k] <= lane_rot0[k];
    end
    sc_discard <= head_drop | bad_record | (end_slot ? in_record : in_record_next);
    sc_reason  <= head_drop ? head_reason : 3'd5;
  end

  assign sc_lane_start = {sc_lane_valid[LANES:1], 1'b0};

endmodule
