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
  input  logic [7:0][6:0]     free_head,
  output logic [LANES:0]      lane_kill,
  output logic [7:0]          pk_end,
  output logic [7:0]          pk_commit,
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
  logic [7:0][6:0] spec_tail;
  logic [7:0][6:0] commit_tail;
  logic [7:0][2:0] fill;
  logic [7:0]      full;         // the packet met this ring without room
  logic [7:0][6:0] free_seen;    // free head, one more cycle late
  logic [11:0]     rec_count;

  // ROOM AND KILLS
  logic [7:0][4:0] fill_sum;
  logic [7:0]      word;         // the slot completes a ring word
  logic [7:0]      room;
  logic [7:0]      blocked;
  logic [7:0][6:0] in_use;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      fill_sum[r] = {2'd0, fill[r]};
      for (int k = 0; k <= LANES; k++) begin
        if (sc_lane_valid[k] && sc_lane_ring[k] == 3'(r)) begin
          fill_sum[r] = fill_sum[r] + {1'b0, sc_lane_len[k]};
        end
      end
      word[r]    = fill_sum[r] >= 5'd8;
      in_use[r]  = spec_tail[r] - free_seen[r];
      room[r]    = ~in_use[r][6];
      blocked[r] = full[r] | word[r] & ~room[r];
    end
    for (int k = 0; k <= LANES; k++) begin
      lane_kill[k] = sc_lane_valid[k] & blocked[sc_lane_ring[k]];
    end
  end

  // END DECISION
  // Only a ring that holds words or a partial word of the packet gets the
  // END, so a ring that the packet passed by keeps its staging clock off.
  // The lanes of an END slot add to its words and pads like any other.
  logic [7:0] pad;
  logic [7:0] touched;
  logic       ring_full;
  logic       commit;
  logic [3:0] starts;

  always_comb begin
    ring_full = 1'b0;
    for (int r = 0; r < 8; r++) begin
      pad[r]     = fill_sum[r][2:0] != 3'd0;
      touched[r] = pad[r] | word[r] | spec_tail[r] != commit_tail[r];
      ring_full |= blocked[r] | pad[r] & ~room[r];
    end
    commit = ~sc_discard & ~ring_full;
    starts = '0;
    for (int k = 0; k <= LANES; k++) begin
      starts = starts + 4'(sc_lane_valid[k] & sc_lane_start[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_tail   <= '0;
      commit_tail <= '0;
      fill        <= '0;
      full        <= '0;
      free_seen   <= '0;
      rec_count   <= '0;
      pk_end      <= '0;
      pk_commit   <= '0;
    end else begin
      free_seen <= free_head;
      pk_end    <= {8{sc_end}} & touched;
      pk_commit <= {8{sc_end & commit}} & touched;
      if (sc_end) begin
        for (int r = 0; r < 8; r++) begin
          if (commit) begin
            spec_tail[r]   <= spec_tail[r] + 7'(pad[r] | word[r]);
            commit_tail[r] <= spec_tail[r] + 7'(pad[r] | word[r]);
          end else begin
            spec_tail[r] <= commit_tail[r];
          end
        end
        fill      <= '0;
        full      <= '0;
        rec_count <= '0;
      end else begin
        for (int r = 0; r < 8; r++) begin
          if (!blocked[r]) begin
            spec_tail[r] <= spec_tail[r] + 7'(word[r]);
            fill[r]      <= fill_sum[r][2:0];
          end
        end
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
