// Ingress FIFO reader with read credits and a hold on last beats, in the core clock domain.
module rde_fifo_rd #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [6:0]       wr_gray_sync,
  input  logic [575:0]     rd_entry,
  input  logic [63:0]      entry_eop,
  input  logic [63:0][2:0] entry_work,
  input  logic             credit_scan,
  input  logic             credit_parse,
  input  logic             scan_window,
  input  logic             scan_full,
  output logic             rd_fetch,
  output logic [5:0]       rd_addr,
  output logic [6:0]       rd_gray,
  output logic             fb_valid,
  output logic [511:0]     fb_data,
  output logic             fb_sop,
  output logic             fb_eop,
  output logic             fb_err,
  output logic [5:0]       fb_empty,
  output logic             fb_abort
);

  localparam logic [2:0] CREDITS = 3'd6;
  localparam logic [2:0] WORST   = LANES == 1 ? 3'd4 : 3'd2;  // windows one beat can take
  localparam logic [5:0] LIMIT   = 6'd5;

  // READ ISSUE
  logic [6:0]  rd_ptr;
  logic [6:0]  rd_step;
  logic [6:0]  rd_skip;
  logic [6:0]  rd_gray_step;  // Gray code of the entry after the pointer
  logic [63:0] rd_hot;        // read pointer, one-hot, for the flag copies
  logic [2:0]  credits;
  logic [2:0]  credits_now;
  logic        ready;         // an entry is written and a credit is left
  logic        rd_en;         // the read pointer moves on
  logic [2:0]  over_pop;      // work ahead above LIMIT less 0, 1 or 2 if the head was popped
  logic [2:0]  over_stay;     // the same otherwise
  logic [1:0]  margin;        // windows of the last beat past two
  logic        late;          // a beat in flight would still be in scan when the last beat arrives
  logic        last_beat;
  logic        next_last;     // the entry after the pointer is a last beat
  logic        next_written;
  logic        inner;         // a middle beat with no header
  logic        enclosed;      // the same, with the next entry not a last beat
  logic        enclosed_seen; // an enclosed beat was read earlier in the packet
  logic [1:0]  count;         // windows less one, as the writer stored them
  logic [1:0]  code;          // windows less one of the entry at the pointer
  logic        hold;

  // Credits come back from registers, so they are spent in the cycle they
  // arrive. Both pointers are Gray coded, so the empty test compares them
  // directly.
  assign credits_now = credits + 3'(credit_scan) + 3'(credit_parse);
  assign ready       = ~rst & ((credits != 3'd0) | credit_scan | credit_parse) & (wr_gray_sync != rd_gray);

  // The flag copies are read through the one-hot pointer, which keeps the
  // binary pointer's fan-out to the macros and the increment.
  always_comb begin
    last_beat = 1'b0;
    inner     = 1'b0;
    next_last = 1'b0;
    count     = '0;
    for (int i = 0; i < 64; i++) begin
      last_beat |= rd_hot[i] & entry_eop[i];
      inner     |= rd_hot[i] & entry_work[i][2];
      next_last |= rd_hot[i] & entry_eop[(i + 1) % 64];
      count     |= {2{rd_hot[i]}} & entry_work[i][1:0];
    end
  end

  // BEATS INSIDE A RECORD
  // A middle beat with no header takes two windows, one per eight dwords,
  // but the writer counts one for the first such beat after a start. Its
  // count is raised to two while the reader has caught up with the writer,
  // or when an earlier beat of the packet was of the same kind. Under a
  // backlog the first one of a packet keeps its count, which leaves frames
  // of two 128-byte records as they were: raised, it held their last beats
  // long enough to cut the window before them now and then.
  // A beat just ahead of its packet's last beat keeps its count in every
  // case, because its second window runs into the last beat. The next eop
  // copy is used only once the synchronized write pointer shows it written.
  assign next_written = wr_gray_sync != rd_gray_step;
  assign enclosed     = inner & ~(next_written & next_last);
  assign code         = {count[1], count[0] | (enclosed & (~next_written | enclosed_seen))};

  // A last beat waits until the scan work ahead of it is short. Both answers
  // to that are registered, so the returned credit only picks one.
  // A last beat of three or four windows leaves less of the bound for a
  // wait, so it is held until the work ahead is one or two windows shorter.
  assign margin = code == 2'd3 ? 2'd2 : code == 2'd2 ? 2'd1 : 2'd0;
  assign hold   = last_beat & ((credit_scan ? over_pop[margin] : over_stay[margin]) | late);
  assign rd_en = ready & ~hold;

  // The macros read whenever an entry is ready, held or not, so the hold
  // stays off the macro pins. A held read fetches the same entry again.
  assign rd_fetch = ready;
  assign rd_addr  = rd_ptr[5:0];
  assign rd_step  = rd_ptr + 7'd1;
  assign rd_skip  = rd_ptr + 7'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr        <= '0;
      rd_gray       <= '0;
      rd_gray_step  <= 7'd1;
      rd_hot        <= 64'd1;
      credits       <= CREDITS;
      enclosed_seen <= 1'b0;
    end else begin
      if (rd_en) begin
        rd_ptr        <= rd_step;
        rd_gray       <= rd_step ^ (rd_step >> 1);
        rd_gray_step  <= rd_skip ^ (rd_skip >> 1);
        rd_hot        <= {rd_hot[62:0], rd_hot[63]};
        enclosed_seen <= ~last_beat & (enclosed_seen | enclosed);
      end
      credits <= credits_now - 3'(rd_en);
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

  // SCANNER PACE
  // The pace counts windows over two full beats in a row (region dwords 0
  // to 15), and half of it is the least any beat is expected to take. This
  // catches long records in one ring, which have few headers. A full beat
  // that ran a window with no beat behind it does not count, because a late
  // read cuts its windows short and raises the pace, which then holds reads
  // longer. Such a beat sets the floor back to one window instead, so that a
  // pace left high by earlier traffic cannot keep the scanner starved.
  logic       window_seen;   // the scanner ran a window in the cycle of credit_scan
  logic       alone_seen;    // and no beat stood behind the head
  logic       full_seen;
  logic       starved;       // the beat in scan had a window alone
  logic [1:0] stalls;        // windows past the first on the beat in scan
  logic [1:0] stalls_next;
  logic [2:0] windows;
  logic [2:0] windows_last;
  logic [3:0] pace;
  logic [3:0] pace_last;
  logic [3:0] pace_two;      // lowest of the last two paces
  logic [2:0] fewest;
  logic [2:0] queued;        // beats in the queue copy, one more than the scanner holds after a pop

  assign windows     = 3'(stalls) + 3'd1;
  assign pace        = 4'(windows) + 4'(windows_last);
  assign pace_two    = pace < pace_last ? pace : pace_last;
  assign stalls_next = credit_scan ? 2'd0
                     : window_seen && stalls != 2'd3 ? stalls + 2'd1
                     : stalls;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_seen  <= 1'b0;
      alone_seen   <= 1'b0;
      full_seen    <= 1'b0;
      starved      <= 1'b0;
      stalls       <= '0;
      windows_last <= 3'd1;
      pace_last    <= 4'd2;
      fewest       <= 3'd1;
    end else begin
      window_seen <= scan_window;
      alone_seen  <= scan_window & (queued - 3'(credit_scan) < 3'd2);
      full_seen   <= scan_full;
      starved     <= ~credit_scan & (starved | alone_seen);
      stalls      <= stalls_next;
      if (credit_scan && full_seen && !starved && !alone_seen) begin
        windows_last <= windows;
        pace_last    <= pace;
        fewest       <= pace_two[3:1];
      end else if (credit_scan && full_seen) begin
        fewest       <= 3'd1;
      end
    end
  end

  // BEAT ESTIMATE
  // The writer stores each entry's windows beside it, so a beat's estimate
  // is known before the read. The pace sets a floor under it. The estimate
  // is formed for each of the four stored values ahead of the lookup.
  logic [3:0][2:0] work_of;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (3'(c + 1) >= WORST) begin
        work_of[c] = WORST;
      end else if (3'(c + 1) > fewest) begin
        work_of[c] = 3'(c + 1);
      end else begin
        work_of[c] = fewest;
      end
    end
  end

  // WORK AHEAD
  // Estimates follow the beats through the macro, the read register and the
  // parser. A beat that reaches the scanner queue moves into a copy of the
  // queue and leaves it with its credit. The sum of all of them, less the
  // windows already run on the head beat, is the work ahead of the next read.
  logic       parse_valid;
  logic       shift_valid;
  logic [2:0] macro_work;
  logic [2:0] fb_work;
  logic [2:0] parse_work;
  logic [2:0] shift_work;
  logic [2:0] queue_work [6];
  logic [2:0] push_slot;
  logic [2:0] pop_slot;
  logic [2:0] pop_slot_next;
  logic [2:0] queued_next;
  logic       push;
  logic [4:0] ahead;         // estimates of the beats read and not yet popped
  logic [5:0] ahead_base;    // the same after this cycle's pop and swallow
  logic [2:0] head_work;
  logic [2:0] head_next;
  logic [2:0] head_windows;
  logic [5:0] done_next;     // windows already run on the head beat next cycle
  logic [5:0] limit_pop;
  logic [5:0] limit_stay;

  assign push      = shift_valid & ~credit_parse;
  assign head_work = queue_work[pop_slot];

  assign ahead_base = 6'(ahead)
                    - (credit_scan ? 6'(head_work) : 6'd0)
                    - (credit_parse ? 6'(shift_work) : 6'd0);

  // Next cycle's head, and the windows run on it. A head popped in this
  // cycle arrives with credit_scan, which drops its whole estimate instead.
  // A head that has run its whole estimate with a beat behind it counts
  // nothing left, because the window that pops it runs into that beat and
  // takes a start that the beat's own estimate already counts.
  assign pop_slot_next = credit_scan ? (pop_slot == 3'd5 ? 3'd0 : pop_slot + 3'd1) : pop_slot;
  assign queued_next   = queued + 3'(push) - 3'(credit_scan);
  assign head_next     = push && push_slot == pop_slot_next ? shift_work : queue_work[pop_slot_next];
  assign head_windows  = 3'(stalls_next) + 3'(scan_window);
  assign done_next     = queued_next == 3'd0 ? 6'd0
                       : head_windows < head_next ? 6'(head_windows)
                       : queued_next >= 3'd2 ? 6'(head_next)
                       : 6'(head_next - 3'd1);
  assign limit_pop     = LIMIT + 6'(head_next);
  assign limit_stay    = LIMIT + done_next;

  // NEXT HOLD TEST
  // Sums and tests are formed for every stored value, and the looked-up
  // value and the read pick among them late in the cycle.
  logic [3:0][5:0] ahead_read;
  logic [3:0][2:0] over_pop_read;
  logic [3:0][2:0] over_stay_read;
  logic [2:0]      over_pop_none;
  logic [2:0]      over_stay_none;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ahead_read[c]     = ahead_base + 6'(work_of[c]);
      for (int m = 0; m < 3; m++) begin
        over_pop_read[c][m]  = ahead_read[c] + 6'(m) > limit_pop;
        over_stay_read[c][m] = ahead_read[c] + 6'(m) > limit_stay;
      end
    end
    for (int m = 0; m < 3; m++) begin
      over_pop_none[m]  = ahead_base + 6'(m) > limit_pop;
      over_stay_none[m] = ahead_base + 6'(m) > limit_stay;
    end
  end

  // BEATS IN FLIGHT
  // The sum above holds only while the scanner has work. A beat read d
  // cycles before the last beat reaches the scanner 5 - d cycles before it,
  // and its windows start no earlier than that, so the beats still in the
  // macro, the read register and the parser must also finish in time.
  logic [2:0] flight_two;      // estimates of the beats read two, three and four cycles ago
  logic [2:0] flight_three;
  logic [2:0] flight_four;
  logic [3:0] flight_late;     // sum of the beats read two and three cycles ago
  logic [3:0] flight_all;      // and of the beat read four cycles ago
  logic       late_none;
  logic [3:0] late_read;

  assign flight_two   = entry_valid ? macro_work : 3'd0;
  assign flight_three = fb_valid ? fb_work : 3'd0;
  assign flight_four  = parse_valid ? parse_work : 3'd0;
  assign flight_late  = 4'(flight_two) + 4'(flight_three);
  assign flight_all   = flight_late + 4'(flight_four);
  assign late_none    = flight_two > 3'd2 || flight_late > 4'd3 || flight_all > 4'd4;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      late_read[c] = work_of[c] > 3'd1
                  || 4'(work_of[c]) + 4'(flight_two) > 4'd2
                  || 4'(work_of[c]) + flight_late > 4'd3
                  || 4'(work_of[c]) + flight_all > 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      macro_work <= work_of[code];
    end
    fb_work    <= macro_work;
    parse_work <= fb_work;
    shift_work <= parse_work;
    if (push) begin
      queue_work[push_slot] <= shift_work;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_valid <= 1'b0;
      shift_valid <= 1'b0;
      push_slot   <= '0;
      pop_slot    <= '0;
      queued      <= '0;
      ahead       <= '0;
      over_pop    <= '0;
      over_stay   <= '0;
      late        <= 1'b0;
    end else begin
      parse_valid <= fb_valid;
      shift_valid <= parse_valid;
      if (push) begin
        push_slot <= push_slot == 3'd5 ? 3'd0 : push_slot + 3'd1;
      end
      pop_slot  <= pop_slot_next;
      queued    <= queued_next;
      ahead     <= 5'(rd_en ? ahead_read[code] : ahead_base);
      over_pop  <= rd_en ? over_pop_read[code] : over_pop_none;
      over_stay <= rd_en ? over_stay_read[code] : over_stay_none;
      late      <= rd_en ? late_read[code] : late_none;
    end
  end

endmodule
