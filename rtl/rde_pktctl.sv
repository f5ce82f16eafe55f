// Packet control: ring room, lane kills, commit or discard at END, core counters.
module rde_pktctl #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_cnt,
  input  logic [LANES:0]      sc_lane_valid,
  input  logic [LANES:0][2:0] sc_lane_ring,
  input  logic [LANES:0][3:0] sc_lane_len,
  input  logic [LANES:0]      sc_lane_start,
  input  logic                sc_end,
  input  logic                sc_discard,
  input  logic [2:0]          sc_reason,
  input  logic [7:0]          sc_restart,
  input  logic [7:0][6:0]     free_head,
  input  logic [7:0]          ring_closed,
  output logic [LANES:0]      lane_kill,
  output logic [7:0]          pk_end,
  output logic [7:0]          pk_commit,
  output logic [7:0][2:0]     pk_fill,
  output logic [7:0]          pk_word,
  output logic [7:0]          pk_restart,
  output logic [6:0][31:0]    cnt_core
);

  localparam int PKT_GOOD       = 0;
  localparam int REC_GOOD       = 1;
  localparam int DROP_MAC_ERR   = 2;
  localparam int DROP_FILTER    = 3;
  localparam int DROP_MALFORMED = 4;
  localparam int DROP_RECORD    = 5;
  localparam int DROP_RING_FULL = 6;

  // RING COPIES
  // The fill follows the scanner's through kills, ENDs and restarts, so
  // that a ring can take it at a commit.
  logic [7:0][6:0] spec_tail;
  logic [7:0][6:0] commit_tail;
  logic [7:0][2:0] fill;
  logic [7:0]      got;          // the packet has reached this ring
  logic [7:0]      open;         // the ring may hold an open word
  logic [7:0][1:0] open_seen;    // open, one and two cycles back
  logic [7:0]      end_before;   // END two slots back
  logic [7:0]      commit_before;
  logic [7:0]      full;         // the packet met this ring without room
  logic [7:0][6:0] free_seen;    // free head, one more cycle late
  logic [11:0]     rec_count;

  assign pk_fill = fill;

  // RING CLOSES
  // A ring reports a close a cycle after it, when the ENDs of the last two
  // slots may not have reached it yet. The first of those ENDs decides: a
  // commit moves both tails by the closed word, and a discard returns the
  // ring to its committed tail, which the close does not move.
  logic [7:0]      first_commit;
  logic [7:0]      first_discard;
  logic [7:0]      move_spec;
  logic [7:0]      move_commit;
  logic [7:0]      close_open;
  logic [7:0][6:0] spec_now;
  logic [7:0][6:0] commit_now;
  logic [7:0]      open_now;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      first_commit[r]  = end_before[r] ? commit_before[r] : pk_commit[r];
      first_discard[r] = end_before[r] ? ~commit_before[r] : pk_end[r] & ~pk_commit[r];
      move_spec[r]     = ring_closed[r] & ~first_discard[r];
      move_commit[r]   = ring_closed[r] & first_commit[r];
      close_open[r]    = ring_closed[r] & ~end_before[r] & ~pk_end[r];
      spec_now[r]      = spec_tail[r] + 7'(move_spec[r]);
      commit_now[r]    = commit_tail[r] + 7'(move_commit[r]);
      open_now[r]      = open[r] & ~close_open[r];
    end
  end

  // A discard restarts its rings with the slot behind its END, which is on
  // sc_* now, so that slot's dwords count from 0.
  logic [7:0] dropped;
  logic [7:0] restart;

  assign dropped = pk_end & ~pk_commit;
  assign restart = sc_restart | dropped;

  // ROOM AND KILLS
  // Until a close is known here, the ring may write one word past the copy,
  // so a ring that may hold an open word keeps a word of margin. That lasts
  // two cycles past a commit that completes the open word, which a close
  // can still overtake.
  logic [7:0][4:0] fill_sum;
  logic [7:0]      lane_to;
  logic [7:0]      word;         // the slot completes a ring word
  logic [7:0]      margin;
  logic [7:0]      room;
  logic [7:0]      room_two;     // room for a completed word and a partial one
  logic [7:0]      blocked;
  logic [7:0]      advance;
  logic [7:0][6:0] in_use;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      fill_sum[r] = {2'd0, restart[r] ? 3'd0 : fill[r]};
      lane_to[r]  = 1'b0;
      for (int k = 0; k <= LANES; k++) begin
        if (sc_lane_valid[k] && sc_lane_ring[k] == 3'(r)) begin
          fill_sum[r] = fill_sum[r] + {1'b0, sc_lane_len[k]};
          lane_to[r]  = 1'b1;
        end
      end
      word[r]    = fill_sum[r] >= 5'd8;
      margin[r]  = open[r] | (|open_seen[r]);
      in_use[r]  = spec_tail[r] - free_seen[r] + 7'(margin[r]);
      room[r]     = ~in_use[r][6];
      room_two[r] = ~in_use[r][6] & (in_use[r] != 7'd63);
      blocked[r] = full[r] | word[r] & ~room[r];
      advance[r] = word[r] & ~blocked[r];
    end
    for (int k = 0; k <= LANES; k++) begin
      lane_kill[k] = sc_lane_valid[k] & blocked[sc_lane_ring[k]];
    end
  end

  // END DECISION
  // Only a ring that the packet reached gets the END, so a ring that the
  // packet passed by keeps its staging clock off. The lanes of an END slot
  // add to its words and pads like any other.
  logic [7:0] got_now;
  logic [7:0] pad;
  logic       ring_full;
  logic       commit;
  logic [3:0] starts;

  always_comb begin
    ring_full = 1'b0;
    for (int r = 0; r < 8; r++) begin
      got_now[r] = got[r] | lane_to[r];
      pad[r]     = got_now[r] & fill_sum[r][2:0] != 3'd0;
      ring_full |= blocked[r] | pad[r] & ~(word[r] ? room_two[r] : room[r]);
    end
    commit = ~sc_discard & ~ring_full;
    starts = '0;
    for (int k = 0; k <= LANES; k++) begin
      starts = starts + 4'(sc_lane_valid[k] & sc_lane_start[k]);
    end
  end

  // A commit leaves the partial word open at the speculative tail.
  always_ff @(posedge clk) begin
    if (rst) begin
      spec_tail     <= '0;
      commit_tail   <= '0;
      fill          <= '0;
      got           <= '0;
      open          <= '0;
      open_seen     <= '0;
      end_before    <= '0;
      commit_before <= '0;
      full          <= '0;
      free_seen     <= '0;
      rec_count     <= '0;
      pk_end        <= '0;
      pk_commit     <= '0;
      pk_word       <= '0;
      pk_restart    <= '0;
    end else begin
      free_seen     <= free_head;
      pk_end        <= {8{sc_end}} & got_now;
      pk_commit     <= {8{sc_end & commit}} & got_now;
      pk_word       <= advance;
      pk_restart    <= restart;
      end_before    <= pk_end;
      commit_before <= pk_commit;
      for (int r = 0; r < 8; r++) begin
        fill[r]      <= fill_sum[r][2:0];
        open_seen[r] <= {open_seen[r][0], open[r]};
      end
      if (sc_end) begin
        for (int r = 0; r < 8; r++) begin
          if (got_now[r] && commit) begin
            spec_tail[r]   <= spec_now[r] + 7'(advance[r]);
            commit_tail[r] <= spec_now[r] + 7'(advance[r]) + 7'(pad[r]);
            open[r]        <= pad[r];
          end else if (got_now[r]) begin
            spec_tail[r]   <= commit_now[r];
            commit_tail[r] <= commit_now[r];
            open[r]        <= 1'b0;
          end else begin
            spec_tail[r]   <= spec_now[r];
            commit_tail[r] <= commit_now[r];
            open[r]        <= open_now[r];
          end
        end
        got       <= '0;
        full      <= '0;
        rec_count <= '0;
      end else begin
        for (int r = 0; r < 8; r++) begin
          spec_tail[r]   <= spec_now[r] + 7'(advance[r]);
          commit_tail[r] <= commit_now[r];
          open[r]        <= open_now[r];
        end
        got       <= got_now;
        full      <= blocked;
        rec_count <= rec_count + 12'(starts);
      end
    end
  end

  // COUNTERS
  // The outcome is registered first, so each counter adds in a cycle of its own.
  logic [6:0]  outcome;
  logic [11:0] rec_add;

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome <= '0;
      rec_add <= '0;
    end else begin
      outcome[PKT_GOOD]       <= sc_end & commit;
      outcome[REC_GOOD]       <= sc_end & commit;
      outcome[DROP_MAC_ERR]   <= sc_end & sc_discard & sc_reason == 3'd1;
      outcome[DROP_FILTER]    <= sc_end & sc_discard & sc_reason == 3'd2;
      outcome[DROP_MALFORMED] <= sc_end & sc_discard & sc_reason == 3'd3;
      outcome[DROP_RECORD]    <= sc_end & sc_discard & sc_reason == 3'd5;
      outcome[DROP_RING_FULL] <= sc_end & ~sc_discard & ring_full;
      rec_add                 <= rec_count + 12'(starts);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_cnt) begin
      cnt_core <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (i == REC_GOOD) begin
          if (outcome[i]) begin
            cnt_core[i] <= cnt_core[i] + 32'(rec_add);
          end
        end else begin
          cnt_core[i] <= cnt_core[i] + 32'(outcome[i]);
        end
      end
    end
  end

endmodule
