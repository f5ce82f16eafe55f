// Ingress FIFO reader with read credits and a hold on last beats, in the core clock domain.
module rde_fifo_rd #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [6:0]   wr_gray_sync,
  input  logic [575:0] rd_entry,
  input  logic [63:0]  entry_eop,
  input  logic         credit_scan,
  input  logic         credit_parse,
  input  logic         scan_window,
  input  logic         scan_full,
  output logic         rd_en,
  output logic [5:0]   rd_addr,
  output logic [6:0]   rd_gray,
  output logic         fb_valid,
  output logic [511:0] fb_data,
  output logic         fb_sop,
  output logic         fb_eop,
  output logic         fb_err,
  output logic [5:0]   fb_empty,
  output logic         fb_abort
);

  localparam logic [2:0] CREDITS = 3'd6;
  localparam logic [2:0] WORST   = LANES == 1 ? 3'd4 : 3'd2;  // windows one beat can take
  localparam logic [4:0] LIMIT   = 5'd5;

  // READ ISSUE
  logic [6:0] rd_ptr;
  logic [6:0] rd_ptr_next;
  logic [2:0] credits;
  logic [2:0] credits_now;
  logic [4:0] work;          // scan cycles queued ahead of the next read
  logic       last_beat;
  logic       hold;

  // Credits come back from registers, so they are spent in the cycle they
  // arrive. A last beat waits until the scan work ahead of it is short.
  assign credits_now = credits + 3'(credit_scan) + 3'(credit_parse);
  assign last_beat   = entry_eop[rd_ptr[5:0]];
  assign hold        = last_beat & (work > LIMIT);

  // Both pointers are Gray coded, so the empty test compares them directly.
  assign rd_en   = ~rst & (credits_now != 3'd0) & (wr_gray_sync != rd_gray) & ~hold;
  assign rd_addr = rd_ptr[5:0];

  assign rd_ptr_next = rd_ptr + 7'(rd_en);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
      credits <= CREDITS;
    end else begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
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
  // catches long records in one ring, which have few headers.
  logic       window_seen;   // the scanner ran a window in the cycle of credit_scan
  logic       full_seen;
  logic [1:0] stalls;        // windows past the first on the beat in scan
  logic [2:0] windows;
  logic [2:0] windows_last;
  logic [3:0] pace;
  logic [3:0] pace_last;
  logic [3:0] pace_two;      // lowest of the last two paces
  logic [2:0] fewest;

  assign windows  = 3'(stalls) + 3'd1;
  assign pace     = 4'(windows) + 4'(windows_last);
  assign pace_two = pace < pace_last ? pace : pace_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_seen  <= 1'b0;
      full_seen    <= 1'b0;
      stalls       <= '0;
      windows_last <= 3'd1;
      pace_last    <= 4'd2;
      fewest        <= 3'd1;
    end else begin
      window_seen <= scan_window;
      full_seen   <= scan_full;
      if (credit_scan) begin
        stalls <= '0;
      end else if (window_seen && stalls != 2'd3) begin
        stalls <= stalls + 2'd1;
      end
      if (credit_scan && full_seen) begin
        windows_last <= windows;
        pace_last    <= pace;
        fewest        <= pace_two[3:1];
      end
    end
  end

  // BEAT ESTIMATE
  // Headers are looked for on the parser's dword grid, two bytes on, as the
  // entry leaves the macro. Each record start ends a window, so the windows
  // of a beat are its starts shared over the lanes. Three starts or more in
  // one ring also take two windows, by the ring's eight dwords per cycle. In
  // a first beat only dwords 13 to 15 can open the region.
  logic [15:0]  tail;        // last two bytes of the entry read before
  logic [511:0] shifted;
  logic [15:0]  candidate;
  logic [7:0]   rings;       // rings named by the candidates
  logic [4:0]   starts;
  logic [4:0]   starts_lane;
  logic [2:0]   estimate;

  assign shifted = {rd_entry[495:0], tail};

  always_comb begin
    starts = '0;
    rings  = '0;
    for (int i = 0; i < 16; i++) begin
      logic [15:0] bytes;
      logic [7:0]  handler;
      bytes   = {shifted[32*i +: 8], shifted[32*i+8 +: 8]};
      handler = shifted[32*i+16 +: 8];
      candidate[i] = bytes[1:0] == 2'd0
                   && bytes[15:11] == 5'd0
                   && bytes[10:4] != 7'd0
                   && !(bytes[10] && bytes[9:2] != 8'd0)
                   && handler[7:3] == 5'd0
                   && !shifted[32*i+24]
                   && (!rd_entry[512] || i >= 13);
      starts += 5'(candidate[i]);
      for (int r = 0; r < 8; r++) begin
        rings[r] |= candidate[i] & shifted[32*i+16 +: 3] == 3'(r);
      end
    end
    starts_lane = starts / 5'(LANES);
    if (starts >= 5'd3 && (rings & (rings - 8'd1)) == 8'd0) begin
      starts_lane = 5'(WORST);
    end
    if (starts_lane >= 5'(WORST)) begin
      estimate = WORST;
    end else if (starts_lane > 5'(fewest)) begin
      estimate = starts_lane[2:0];
    end else begin
      estimate = fewest;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end else if (entry_valid) begin
      tail <= rd_entry[511:496];
    end
  end

  // WORK AHEAD
  // Estimates follow the beats through the read register and the parser.
  // A beat that reaches the scanner queue moves into a copy of the queue and
  // leaves it with its credit. A beat still in the macro counts as the worst
  // case, since its estimate is not known yet.
  logic       parse_valid;
  logic       shift_valid;
  logic [2:0] fb_estimate;
  logic [2:0] parse_estimate;
  logic [2:0] shift_estimate;
  logic [4:0] in_flight;     // estimates between the macro and the queue
  logic [2:0] queue_estimate [6];
  logic [2:0] push_slot;
  logic [2:0] pop_slot;
  logic       push;
  logic [4:0] queued;        // sum of the estimates in the queue copy
  logic [2:0] head_estimate;
  logic [2:0] head_windows;
  logic [2:0] done;          // windows already run on the head beat

  assign push          = shift_valid & ~credit_parse;
  assign head_estimate = queue_estimate[pop_slot];

  // The beat popped last cycle is still in the copy, and its credit drops
  // it here. Otherwise the head has run the windows counted so far.
  assign head_windows = 3'(stalls) + 3'(window_seen);
  assign done         = credit_scan ? head_estimate
                      : queued == 5'd0 ? 3'd0
                      : head_windows < head_estimate ? head_windows
                      : head_estimate - 3'd1;
  assign work         = queued + in_flight - 5'(done);

  always_ff @(posedge clk) begin
    fb_estimate    <= estimate;
    parse_estimate <= fb_estimate;
    shift_estimate <= parse_estimate;
    if (push) begin
      queue_estimate[push_slot] <= shift_estimate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_valid <= 1'b0;
      shift_valid <= 1'b0;
      push_slot   <= '0;
      pop_slot    <= '0;
      queued      <= '0;
      in_flight   <= '0;
    end else begin
      parse_valid <= fb_valid;
      shift_valid <= parse_valid;
      if (push) begin
        push_slot <= push_slot == 3'd5 ? 3'd0 : push_slot + 3'd1;
      end
      if (credit_scan) begin
        pop_slot <= pop_slot == 3'd5 ? 3'd0 : pop_slot + 3'd1;
      end
      queued    <= queued + (push ? 5'(shift_estimate) : 5'd0) - (credit_scan ? 5'(head_estimate) : 5'd0);
      in_flight <= (rd_en ? 5'(WORST) : 5'd0)
                 + (entry_valid ? 5'(estimate) : 5'd0)
                 + (fb_valid ? 5'(fb_estimate) : 5'd0)
                 + (parse_valid ? 5'(parse_estimate) : 5'd0);
    end
  end

endmodule
