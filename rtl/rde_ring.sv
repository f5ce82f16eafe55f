// Handler ring with its staging word, mark store, tails, grants and reads.
module rde_ring #(
  parameter int RING = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // MERGED INPUT
  input  logic            xb_valid,
  input  logic [255:0]    xb_data,
  input  logic [7:0]      xb_mask,
  input  logic [7:0]      xb_mark,
  input  logic            xb_end,
  input  logic            xb_commit,
  input  logic [2:0]      xb_fill,     // fill after the packet, with an END
  input  logic            xb_word,     // the input completes a ring word
  input  logic            xb_restart,  // the input starts again at dword 0

  // REQUESTS, INDEXED BY PORT
  input  logic [1:0]      rq_valid,
  input  logic [1:0][6:0] rq_words,
  input  logic [1:0]      rq_stop,
  output logic [1:0]      rq_done,

  // READ RETURN
  output logic [1:0]      rt_valid,
  output logic [255:0]    rt_data,
  output logic [7:0]      rt_mark,
  output logic            rt_last,
  output logic            rt_none,

  // STATUS
  output logic [6:0]      free_head,
  output logic [6:0]      ready_words,  // committed words not granted, as the tails stand
  output logic            closed,
  output logic            closed_bare  // the close left no dwords of a packet in progress
);

  // POINTERS
  logic [6:0] spec_tail;
  logic [6:0] commit_tail;
  logic [6:0] grant_head;
  logic [2:0] fill;
  logic [2:0] commit_fill;  // committed dwords of the open word
  logic       open;         // the word at the speculative tail is committed in part
  logic       dirty;        // a packet that has not ended completed the open word
  logic       pending;      // the open word is committed but not yet written
  logic       tail_moved;   // the committed tail moved at the last edge
  logic       live;         // the staging register holds dwords of a packet in progress
  logic       close;

  // INPUT MERGE
  logic [2:0]       new_dwords;
  logic [2:0]       fill_base;
  logic [2:0]       fill_sum;
  logic             word_full;
  logic             commit_end;
  logic             discard_end;
  logic             split_end;
  logic             flush;
  logic             late_flush;
  logic             restore;
  logic             from_keep;
  logic             write;
  logic [6:0]       write_addr;
  logic [2:0]       pad_len;
  logic [31:0]      pad_dword;
  logic [31:0]      lead_dword;
  logic [7:0]       below_fill;
  logic [7:0]       from_input;
  logic [7:0]       pad_here;
  logic [7:0]       lead_word;
  logic             lead_first;
  logic [7:0]       keep_stage;
  logic [7:0]       load_input;
  logic [7:0][31:0] word_data;
  logic [7:0]       word_mark;
  logic [7:0][31:0] stage_data;
  logic [7:0]       stage_mark;
  logic [7:0][31:0] stage_data_next;
  logic [7:0]       stage_mark_next;
  logic [7:0][31:0] keep_data;
  logic [7:0]       keep_mark;
  logic [7:0][31:0] keep_data_next;
  logic [7:0]       keep_mark_next;

  always_comb begin
    new_dwords = '0;
    for (int i = 0; i < 8; i++)
      new_dwords = new_dwords + 3'(xb_mask[i]);
  end

  // The new dwords run upward from the fill position, so they complete a ring
  // word exactly when they reach position 7. This keeps the popcount off the
  // write decision.
  // A commit END writes the completed word or the padded partial word, as
  // the fill and word flag from packet control say. When its dwords complete
  // a word and leave a partial one, the END writes the completed word, and
  // the padded partial word follows from the copy in the next cycle unless
  // the input completes it there or another END writes it.
  assign fill_base   = xb_restart ? 3'd0 : fill;
  assign fill_sum    = fill_base + new_dwords;
  assign word_full   = xb_valid & xb_mask[7];
  assign commit_end  = xb_end & xb_commit;
  assign discard_end = xb_end & ~xb_commit;
  assign split_end   = commit_end & xb_word & (xb_fill != 3'd0);
  assign flush       = commit_end & ~xb_word & (xb_fill != 3'd0);
  assign late_flush  = pending & ~xb_end & ~xb_word;
  assign write       = word_full | flush | from_keep;

  // A discard puts the open word back as the copy holds it, because the
  // packet may have completed it in the macro.
  assign restore    = discard_end & open & (dirty | pending);
  assign from_keep  = restore | late_flush;
  assign write_addr = from_keep ? commit_tail - 7'd1 : spec_tail;

  // The pad length is 4 x (8 - fill) bytes, so 8 - fill sits in bits 12:10.
  assign pad_len   = 3'd0 - xb_fill;
  assign pad_dword = {8'h01, 8'(RING), 3'b000, pad_len, 2'b00, 8'h00};

  // A leading pad covers the committed dwords of a word that a grant closed,
  // so dwords that the scanner rotated before it knew keep their ring-word
  // positions. A restart from the scanner drops the pad with the fill. The
  // pad goes in a cycle after the close, from the closed flag, which keeps
  // the grant compare off the staging selects. In that cycle it also
  // replaces the stale dwords in a word that the ring writes. Only the pad
  // header needs a select of its own, because the input is zero below the
  // fill unless it completes the word.
  // A discard needs no pad: its restart always arrives in the next cycle,
  // with the first slot that the scanner placed after it.
  assign lead_dword = {8'h01, 8'(RING), 3'b000, commit_fill, 2'b00, 8'h00};
  assign lead_first = lead_word[0] & ~word_full;

  // Ring word and next staging word. The staging selects also clear in
  // reset, so synthesis can drop the separate reset gate of each flop.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      below_fill[i] = 3'(i) < fill_base;
      from_input[i] = ~below_fill[i];
      pad_here[i]   = flush & (xb_fill == 3'(i));
      lead_word[i]  = closed & (3'(i) < commit_fill);
      keep_stage[i] = below_fill[i] & ~word_full & ~discard_end & ~lead_word[i] & ~rst;
      load_input[i] = ~keep_stage[i] & ~discard_end & ~rst;

      word_data[i] = ({32{below_fill[i] & ~lead_word[i]}} & stage_data[i])
                   | ({32{from_input[i]}} & xb_data[32*i +: 32])
                   | ({32{pad_here[i]}} & pad_dword)
                   | ({32{lead_word[i] & (i == 0)}} & lead_dword);
      word_mark[i] = (below_fill[i] & ~lead_word[i] & stage_mark[i]) | (from_input[i] & xb_mark[i]);

      stage_data_next[i] = ({32{keep_stage[i]}} & stage_data[i])
                         | ({32{load_input[i]}} & xb_data[32*i +: 32])
                         | ({32{lead_first & (i == 0) & ~rst}} & lead_dword);
      stage_mark_next[i] = (keep_stage[i] & stage_mark[i]) | (load_input[i] & xb_mark[i]);
    end
  end

  // STAGING REGISTER
  logic stage_en;
  logic stage_clk;

  assign stage_en = rst | xb_valid | xb_end | closed;

  rde_icg u_stage_icg (
    .clk     (clk),
    .en      (stage_en),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_data <= '0;
      stage_mark <= '0;
    end else begin
      stage_data <= stage_data_next;
      stage_mark <= stage_mark_next;
    end
  end

  // OPEN WORD COPY
  // Read only while a word is open, which a commit END must load first, so
  // it carries no reset.
  logic       keep_clk;
  logic       keep_load;
  logic [5:0] keep_row;
  logic       keep_valid;

  assign keep_load = flush | split_end;

  rde_icg u_keep_icg (
    .clk     (clk),
    .en      (keep_load),
    .scan_en (scan_en),
    .gclk    (keep_clk)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (split_end) begin
        keep_data_next[i] = ({32{3'(i) < xb_fill}} & xb_data[32*i +: 32])
                          | ({32{3'(i) == xb_fill}} & pad_dword);
        keep_mark_next[i] = (3'(i) < xb_fill) & xb_mark[i];
      end else begin
        keep_data_next[i] = word_data[i];
        keep_mark_next[i] = word_mark[i];
      end
    end
  end

  always_ff @(posedge keep_clk) begin
    keep_data <= keep_data_next;
    keep_mark <= keep_mark_next;
  end

  // The copy stands in for the macro word at keep_row while keep_valid is
  // high. A word that the input completes there holds dwords that are not
  // committed, or a new word after a wrap, so it clears the flag. A write
  // from the copy sets it again.
  always_ff @(posedge clk) begin
    if (rst) begin
      keep_row   <= '0;
      keep_valid <= 1'b0;
    end else begin
      if (keep_load)
        keep_row <= spec_tail[5:0] + 6'(split_end);
      if (keep_load || from_keep)
        keep_valid <= 1'b1;
      else if (word_full && spec_tail[5:0] == keep_row)
        keep_valid <= 1'b0;
    end
  end

  // TAILS AND FILL
  // A commit leaves its partial word at the speculative tail, open for the
  // next packet. An END is taken before a close in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      spec_tail   <= '0;
      commit_tail <= '0;
      fill        <= '0;
      commit_fill <= '0;
      open        <= 1'b0;
      dirty       <= 1'b0;
      pending     <= 1'b0;
      tail_moved  <= 1'b0;
      live        <= 1'b0;
      closed      <= 1'b0;
      closed_bare <= 1'b0;
    end else begin
      if (discard_end)
        spec_tail <= commit_tail;
      else if (word_full || close)
        spec_tail <= spec_tail + 7'd1;

      if (commit_end)
        commit_tail <= spec_tail + 7'(word_full) + 7'(xb_fill != 3'd0);

      if (xb_end)
        fill <= xb_fill;
      else if (xb_valid || xb_restart)
        fill <= fill_sum;

      if (xb_end)
        commit_fill <= xb_fill;

      if (discard_end || close)
        open <= 1'b0;
      else if (commit_end)
        open <= xb_fill != 3'd0;

      dirty       <= open & ~xb_end & (dirty | word_full);
      pending     <= split_end;
      tail_moved  <= commit_end & (~open | dirty | split_end);
      live        <= ~xb_end & (live | xb_valid);
      closed      <= close;
      closed_bare <= close & (xb_end | ~live & ~xb_valid);
    end
  end

  // MARK STORE
  // The marks follow their ring word by one cycle, which keeps the late write
  // decision away from the 512 mark flops. A read of a word issues in the
  // cycle after its write at the earliest and takes the marks a cycle later,
  // so no read sees the delay.
  logic             mark_pending;
  logic [5:0]       mark_row;
  logic [7:0]       mark_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_pending <= 1'b0;
      mark_row     <= '0;
      mark_held    <= '0;
    end else begin
      mark_pending <= write;
      mark_row     <= write_addr[5:0];
      mark_held    <= from_keep ? keep_mark : word_mark;
    end
  end

  // The reset rides on the row loads and a zero mark word, so every mark flop
  // keeps a single hold mux instead of a hold mux and a reset gate.
  logic [63:0]      mark_load;
  logic [7:0]       mark_wdata;
  logic [63:0][7:0] mark_store;

  assign mark_wdata = rst ? 8'h00 : mark_held;

  always_comb begin
    for (int a = 0; a < 64; a++)
      mark_load[a] = rst | (mark_pending & (mark_row == 6'(a)));
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 64; a++) begin
      if (mark_load[a])
        mark_store[a] <= mark_wdata;
    end
  end

  // GRANTS
  // The open word is held back from grants from the cycle in which a packet
  // that has not ended completes it, until that packet's END. The lock comes
  // from flops only, so both limits are ready beside the request counts.
  logic            lock;
  logic [6:0]      grantable;
  logic            none_left;
  logic            one_left;
  logic [1:0][6:0] want;
  logic [7:0]      want_sum;
  logic            fits_both;
  logic            fits_first;
  logic            takes_all;
  logic [6:0]      occupancy;    // committed tail a cycle late, less the grant head
  logic [6:0]      head_after_all;
  logic [6:0]      head_after_first;
  logic [6:0]      head_after_both;
  logic [1:0][6:0] grant_start;
  logic [1:0][6:0] grant_end;
  logic [1:0]      grant_none;
  logic [6:0]      occupancy_next;
  logic [1:0]      new_none;
  logic [1:0]      new_single;

  assign lock      = open & ~tail_moved & (dirty | xb_word);
  assign grantable = lock ? occupancy - 7'd1 : occupancy;
  assign none_left = lock ? occupancy == 7'd1 : occupancy == 7'd0;
  assign one_left  = lock ? occupancy == 7'd2 : occupancy == 7'd1;

  // A count above 64 needs no clip, because occupancy never exceeds 64.
  always_comb begin
    for (int p = 0; p < 2; p++)
      want[p] = rq_valid[p] ? rq_words[p] : 7'd0;
  end

  // Both outcomes of the minimum are formed beside the compare, so only a
  // select follows it.
  assign want_sum         = {1'b0, want[0]} + {1'b0, want[1]};
  assign fits_both        = want_sum <= {1'b0, grantable};
  assign fits_first       = want[0] <= grantable;
  assign takes_all        = want_sum >= {1'b0, grantable};
  assign ready_words      = commit_tail - grant_head;
  assign head_after_all   = grant_head + grantable;
  assign head_after_first = grant_head + want[0];
  assign head_after_both  = grant_head + want[0] + want[1];

  assign grant_start[0] = grant_head;
  assign grant_start[1] = fits_first ? head_after_first : head_after_all;
  assign grant_end[0]   = grant_start[1];
  assign grant_end[1]   = fits_both ? head_after_both : head_after_all;
  assign grant_none[0]  = (want[0] == 7'd0) | none_left;
  assign grant_none[1]  = (want[1] == 7'd0) | (want[0] >= grantable);
  assign occupancy_next = fits_both ? ready_words - want[0] - want[1] : ready_words - grantable;

  // When the committed tail did not just move, the open word is the last word
  // that occupancy counts, so a grant of every grantable word takes it.
  assign close = open & ~tail_moved & ~lock & ~discard_end & takes_all;

  // A new grant is read at once only when it starts at the grant head, so
  // the none and single-word tests can skip the port 0 share.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      new_none[p]   = (rq_words[p] == 7'd0) | none_left;
      new_single[p] = ((rq_words[p] == 7'd1) & ~none_left)
                    | (one_left & (rq_words[p] != 7'd0));
    end
  end

  // READ ISSUE
  logic [1:0]      range_busy;
  logic [1:0]      range_none;
  logic [1:0][6:0] range_next;
  logic [1:0][6:0] range_end;
  logic            turn;                 // port 1 goes first on a tie
  logic            both_new;
  logic [1:0]      can_go;
  logic [1:0]      pick_none;
  logic [1:0]      pick_last;
  logic [1:0][6:0] pick_addr;
  logic [1:0]      pick_copy;
  logic [1:0]      ready;
  logic [1:0]      pick;
  logic [1:0]      issue;
  logic            issue_none;
  logic            issue_last;
  logic            issue_copy;
  logic            macro_port;
  logic [5:0]      read_addr;
  logic            read_en;

  assign both_new  = rq_valid[0] & rq_valid[1];
  assign can_go[0] = (range_busy[0] | rq_valid[0]) & ~rq_stop[0];
  assign can_go[1] = (range_busy[1] | rq_valid[1]) & ~rq_stop[1] & ~both_new;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (range_busy[p]) begin
        pick_none[p] = range_none[p];
        pick_last[p] = range_none[p] | (range_next[p] + 7'd1 == range_end[p]);
        pick_addr[p] = range_next[p];
      end else begin
        pick_none[p] = new_none[p];
        pick_last[p] = new_none[p] | new_single[p];
        pick_addr[p] = grant_head;
      end
      pick_copy[p] = keep_valid & ~keep_load & (pick_addr[p][5:0] == keep_row) & ~pick_none[p];
    end
  end

  // A read of the word that the copy holds is served from the copy, and a
  // none response reads nothing, so both can go beside a write. The copy
  // read waits while the copy loads, because the read register takes the
  // copy a cycle later. During a write a port that can go this way takes
  // the turn from one that waits for the macro.
  assign ready    = can_go & ({2{~write}} | pick_none | pick_copy);
  assign pick[0]  = ready[0] & (~ready[1] | ~turn);
  assign pick[1]  = ready[1] & (~ready[0] | turn);
  assign issue    = pick;

  assign issue_none = pick[1] ? pick_none[1] : pick_none[0];
  assign issue_last = pick[1] ? pick_last[1] : pick_last[0];
  assign issue_copy = pick[1] ? pick_copy[1] : pick_copy[0];

  // The macro's address follows the turn alone, which keeps the write
  // decision off its pins. In a cycle without a write it names the same
  // port as the pick.
  assign macro_port = can_go[1] & (~can_go[0] | turn);
  assign read_addr  = macro_port ? pick_addr[1][5:0] : pick_addr[0][5:0];
  assign read_en    = (can_go[0] | can_go[1]) & ~(macro_port ? pick_none[1] : pick_none[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      range_busy <= '0;
      range_none <= '0;
      range_next <= '0;
      range_end  <= '0;
      turn       <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (rq_valid[p]) begin
          range_busy[p] <= ~(issue[p] & issue_last);
          range_none[p] <= grant_none[p];
          range_next[p] <= issue[p] ? grant_head + 7'd1 : grant_start[p];
          range_end[p]  <= grant_end[p];
        end else if (issue[p]) begin
          range_busy[p] <= ~issue_last;
          range_next[p] <= range_next[p] + 7'd1;
        end
      end

      if (issue[0])
        turn <= 1'b1;
      else if (issue[1])
        turn <= 1'b0;
    end
  end

  // GRANT HEAD, OCCUPANCY AND FREE HEAD
  logic [1:0]      reading;
  logic [1:0][6:0] age;
  logic            oldest_is_0;

  assign reading     = range_busy & ~range_none;
  assign age[0]      = grant_head - range_next[0];
  assign age[1]      = grant_head - range_next[1];
  assign oldest_is_0 = reading[0] & (~reading[1] | (age[0] >= age[1]));

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_head <= '0;
      occupancy  <= '0;
      free_head  <= '0;
    end else begin
      grant_head <= grant_end[1];
      occupancy  <= occupancy_next;
      if (oldest_is_0)
        free_head <= range_next[0];
      else if (reading[1])
        free_head <= range_next[1];
      else
        free_head <= grant_head;
    end
  end

  // MACRO
  logic [255:0] mem_rdata;

  rde_sram_1p_64x256 u_mem (
    .clk   (clk),
    .ce    (write | read_en),
    .we    (write),
    .addr  (write ? write_addr[5:0] : read_addr),
    .wdata (from_keep ? keep_data : word_data),
    .rdata (mem_rdata)
  );

  // READ PIPELINE
  logic       read_valid;
  logic       read_port;
  logic       read_none;
  logic       read_last;
  logic       read_copy;
  logic [1:0][63:0] pick_hot;
  logic [63:0] read_hot;               // one-hot mark store row
  logic [7:0]  mark_read;

  // The mark row is held one-hot, so the store's read is an AND-OR of flops
  // and not a 64-way select behind a decoder on the path to rt_mark.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int a = 0; a < 64; a++)
        pick_hot[p][a] = pick_addr[p][5:0] == 6'(a);
    end
  end

  always_comb begin
    mark_read = '0;
    for (int a = 0; a < 64; a++)
      mark_read = mark_read | (mark_store[a] & {8{read_hot[a]}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_port  <= 1'b0;
      read_none  <= 1'b0;
      read_last  <= 1'b0;
      read_copy  <= 1'b0;
      read_hot   <= '0;
      rq_done    <= '0;
    end else begin
      read_valid <= issue[0] | issue[1];
      read_port  <= issue[1];
      read_none  <= issue_none;
      read_last  <= issue_last;
      read_copy  <= issue_copy;
      read_hot   <= macro_port ? pick_hot[1] : pick_hot[0];
      rq_done    <= issue & {2{issue_last}};
    end
  end

  // The read register loads every cycle and rt_valid qualifies it.
  always_ff @(posedge clk) begin
    if (rst) begin
      rt_valid <= '0;
      rt_data  <= '0;
      rt_mark  <= '0;
      rt_last  <= 1'b0;
      rt_none  <= 1'b0;
    end else begin
      rt_valid <= {read_valid & read_port, read_valid & ~read_port};
      rt_data  <= read_none ? '0 : read_copy ? keep_data : mem_rdata;
      rt_mark  <= read_none ? '0 : read_copy ? keep_mark : mark_read;
      rt_last  <= read_valid & read_last;
      rt_none  <= read_valid & read_none;
    end
  end

endmodule
