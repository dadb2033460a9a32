module mtc_scheduler
  import mtc_pkg::*;
#(
  parameter int PITCH = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tag_valid,
  input  logic        tag_channel,
  input  logic [39:0] tag_time,
  output logic        tag_ready,

  input  logic        intake_enable,
  input  logic        issue_enable,
  input  logic        swap_hold,
  input  logic        active_half,
  input  logic        restart_start,
  output logic        restart_done,

  output logic        holds_tag,
  output logic        holds_final,
  output logic        visit_busy,
  output logic        visit_issued,
  output logic        visit_uncounted,

  output logic        tag_accepted,
  output logic        tag_dropped,
  output logic [31:0] saturation_set,

  output logic        visit_valid,
  output logic [4:0]  visit_level,
  output logic        visit_channel,
  output logic        visit_half,
  output logic [11:0] visit_weight,
  output logic [3:0]  visit_bin,
  output logic        visit_correlate,
  output logic [3:0]  visit_distance,
  output logic [15:0] visit_write_bins
);

  localparam int PHASE_BITS = $clog2(PITCH);
  localparam logic [TIME_BITS-1:0] TIME_MASK = '1;

  // input register
  logic        input_valid;
  logic        input_channel;
  logic [39:0] input_time;
  logic        accepted_valid;
  logic        accepted_channel;
  logic [39:0] accepted_time;
  logic        tag_taken;

  assign tag_ready = intake_enable & (~input_valid | ~accepted_valid);
  assign tag_taken = tag_valid & tag_ready;

  // order check
  logic        last_valid;
  logic [1:0]  last_seen;
  logic        order_same;
  logic        order_before;
  logic        order_check;
  logic        order_earlier;
  logic        order_repeat;
  logic        order_drop;
  logic        order_accept;

  assign order_check = input_valid & ~accepted_valid;
  assign order_earlier = last_valid & ~order_same & order_before;
  assign order_repeat = last_valid & order_same & last_seen[input_channel];
  assign order_drop = order_earlier | order_repeat;
  assign order_accept = order_check & ~order_drop;

  // the input is earlier than the last accepted tag, which accepted_time still holds, when the times differ and
  // bit 39 of (last - input) is 0: the top bits and a compare of the 39 bits below, built from 8-bit pieces
  // joined from the top, with the piece signals kept so that synthesis cannot fold them into one long chain
  logic       last_less;
  (* keep *) logic [4:0] order_piece_equal;
  (* keep *) logic [4:0] order_piece_less;

  for (genvar piece = 0; piece < 5; piece++) begin : g_order
    logic [7:0] input_part;
    logic [7:0] last_part;

    assign input_part = (piece == 4) ? {1'b0, input_time[38:32]} : input_time[piece*8 +: 8];
    assign last_part = (piece == 4) ? {1'b0, accepted_time[38:32]} : accepted_time[piece*8 +: 8];
    assign order_piece_equal[piece] = input_part == last_part;
    assign order_piece_less[piece] = last_part < input_part;
  end

  assign last_less = order_piece_less[4] | order_piece_equal[4] & (order_piece_less[3] | order_piece_equal[3] & (order_piece_less[2] | order_piece_equal[2] & (order_piece_less[1] | order_piece_equal[1] & order_piece_less[0])));
  assign order_same = (&order_piece_equal) & (input_time[39] == accepted_time[39]);
  assign order_before = ~(input_time[39] ^ accepted_time[39] ^ last_less);

  // level state, zero-extended views
  logic [39:0] newest_view [LEVELS][2];
  logic [11:0] pending_weight_view [LEVELS][2];
  logic [39:0] final_bin_view [LEVELS][2];
  logic [11:0] final_weight_view [LEVELS][2];
  logic [1:0]  window_valid [LEVELS];
  logic [1:0]  pending_valid [LEVELS];
  logic [1:0]  final_valid [LEVELS];

  // phase and issue
  logic [PHASE_BITS-1:0] phase;
  logic                  phase_idle;
  logic                  issue_final;
  logic                  issue_tag;
  logic                  restart_pending;
  logic                  restart_clear;
  logic [3:0]            quiet_count;

  assign phase_idle = phase == '0;
  assign visit_busy = ~phase_idle;
  assign holds_tag = input_valid | accepted_valid;

  // deepest level with a final entry
  logic [LEVELS-1:0] final_any;
  logic [LEVELS-1:0] final_deeper;
  logic [LEVELS-1:0] final_pick;
  logic [4:0]        pick_level;
  logic [1:0]        pick_valid;

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      final_any[level] = |final_valid[level];
    end
    for (int level = 0; level < LEVELS; level++) begin
      final_deeper[level] = |(final_any >> (level + 1));
    end
    final_pick = final_any & ~final_deeper;
  end

  assign holds_final = |final_any;

  always_comb begin
    pick_level = '0;
    pick_valid = '0;
    for (int level = 1; level < LEVELS; level++) begin
      if (final_pick[level]) begin
        pick_level = pick_level | 5'(level);
        pick_valid = pick_valid | final_valid[level];
      end
    end
  end

  assign issue_final = phase_idle & issue_enable & holds_final;
  assign issue_tag = phase_idle & issue_enable & ~holds_final & accepted_valid & ~swap_hold;
  assign visit_issued = issue_final | issue_tag;

  // restart waits for a quiet input and an empty level stage
  assign restart_clear = restart_pending & (quiet_count == 4'd8) & ~tag_valid & ~holds_tag & ~holds_final & phase_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (tag_valid) begin
      quiet_count <= '0;
    end else if (quiet_count != 4'd8) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      restart_done <= 1'b0;
    end else begin
      restart_done <= restart_clear;
      if (restart_start) begin
        restart_pending <= 1'b1;
      end else if (restart_clear) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // intake control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      accepted_valid <= 1'b0;
      last_valid <= 1'b0;
      last_seen <= '0;
      tag_accepted <= 1'b0;
      tag_dropped <= 1'b0;
    end else begin
      tag_accepted <= order_accept;
      tag_dropped <= order_check & order_drop;
      if (tag_taken) begin
        input_valid <= 1'b1;
      end else if (order_check) begin
        input_valid <= 1'b0;
      end
      if (order_accept) begin
        accepted_valid <= 1'b1;
      end else if (issue_tag) begin
        accepted_valid <= 1'b0;
      end
      if (restart_clear) begin
        last_valid <= 1'b0;
      end else if (order_accept) begin
        last_valid <= 1'b1;
        if (last_valid && order_same) begin
          last_seen[input_channel] <= 1'b1;
        end else begin
          last_seen <= input_channel ? 2'b10 : 2'b01;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_taken) begin
      input_channel <= tag_channel;
      input_time <= tag_time;
    end
    if (order_accept) begin
      accepted_channel <= input_channel;
      accepted_time <= input_time;
    end
  end

  // issue: level and channels of the candidate, its bins are read at step 1
  // the level is also held one-hot, which selects the level state without a decoder
  logic [4:0] candidate_level;
  logic [LEVELS-1:0] candidate_hot;
  logic [1:0] candidate_valid;
  logic       candidate_tag;
  logic       candidate_order;
  logic       release_order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (visit_issued || !phase_idle) begin
      phase <= (phase == PHASE_BITS'(PITCH - 1)) ? '0 : phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_final) begin
      candidate_level <= pick_level;
      candidate_hot <= final_pick;
      candidate_valid <= pick_valid;
      candidate_tag <= 1'b0;
      candidate_order <= release_order;
    end else if (issue_tag) begin
      candidate_level <= '0;
      candidate_hot <= LEVELS'(1);
      candidate_valid <= accepted_channel ? 2'b10 : 2'b01;
      candidate_tag <= 1'b1;
      candidate_order <= 1'b0;
    end
  end

  // channel choice: earlier bin, channel 0 on a tie
  // Both final entries of a level are only ever released together, by the visit just before, since the
  // deepest level is always visited first. Their order is therefore taken from that visit's pending bins.
  logic select_channel;

  assign select_channel = candidate_valid[1] & (~candidate_valid[0] | candidate_order);

  // level state read, arranged by own and other channel
  // accepted_time still holds the issued tag at step 1, because the next tag is accepted at that edge at the
  // earliest
  logic        step_1;
  logic        step_2;
  logic [4:0]  level_q;
  logic        channel_q;
  logic [39:0] time_q;
  logic [11:0] weight_q;
  logic [39:0] newest_own;
  logic [39:0] newest_other;
  logic        window_valid_own;
  logic        window_valid_other;
  logic        pending_valid_own;
  logic        pending_valid_other;
  logic [11:0] pending_weight_own;
  logic [11:0] pending_weight_other;
  logic [39:0] level_mask;

  assign step_1 = phase == PHASE_BITS'(1);
  assign step_2 = phase == PHASE_BITS'(2);

  // state of the candidate level, for both channels
  logic [1:0][39:0] level_newest;
  logic [1:0][39:0] level_final_bin;
  logic [1:0][11:0] level_final_weight;
  logic [1:0][11:0] level_pending_weight;
  logic [1:0]       level_window_valid;
  logic [1:0]       level_pending_valid;

  always_comb begin
    level_newest = '0;
    level_final_bin = '0;
    level_final_weight = '0;
    level_pending_weight = '0;
    level_window_valid = '0;
    level_pending_valid = '0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int channel = 0; channel < 2; channel++) begin
        level_newest[channel] = level_newest[channel] | ({40{candidate_hot[level]}} & newest_view[level][channel]);
        level_final_bin[channel] = level_final_bin[channel] | ({40{candidate_hot[level]}} & final_bin_view[level][channel]);
        level_final_weight[channel] = level_final_weight[channel] | ({12{candidate_hot[level]}} & final_weight_view[level][channel]);
        level_pending_weight[channel] = level_pending_weight[channel] | ({12{candidate_hot[level]}} & pending_weight_view[level][channel]);
      end
      level_window_valid = level_window_valid | ({2{candidate_hot[level]}} & window_valid[level]);
      level_pending_valid = level_pending_valid | ({2{candidate_hot[level]}} & pending_valid[level]);
    end
  end

  always_ff @(posedge clk) begin
    if (step_1) begin
      level_q <= candidate_level;
      level_mask <= TIME_MASK >> candidate_level;
      channel_q <= select_channel;
      time_q <= candidate_tag ? accepted_time : level_final_bin[select_channel];
      weight_q <= candidate_tag ? 12'd1 : level_final_weight[select_channel];
      newest_own <= level_newest[select_channel];
      newest_other <= level_newest[~select_channel];
      window_valid_own <= level_window_valid[select_channel];
      window_valid_other <= level_window_valid[~select_channel];
      pending_valid_own <= level_pending_valid[select_channel];
      pending_valid_other <= level_pending_valid[~select_channel];
      pending_weight_own <= level_pending_weight[select_channel];
      pending_weight_other <= level_pending_weight[~select_channel];
    end
  end

  // level and channel of the visit as one-hot flags, registered at step 1 so that the writes of step 2 need no
  // decoder behind the phase
  logic [LEVELS-1:0][1:0] visit_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_slot <= '0;
    end else begin
      for (int level = 0; level < LEVELS; level++) begin
        visit_slot[level] <= {2{step_1 & candidate_hot[level]}} & (select_channel ? 2'b10 : 2'b01);
      end
    end
  end

  hot_level: assert property (@(posedge clk) disable iff (!rst_n) step_1 |-> candidate_hot == (LEVELS'(1) << candidate_level));

  slot_in_step_2: assert property (@(posedge clk) disable iff (!rst_n) visit_slot != '0 |-> step_2);

  pair_order: assert property (@(posedge clk) disable iff (!rst_n)
    issue_final && pick_valid == 2'b11 |-> pick_level == level_q + 5'd1);

  nothing_deeper: assert property (@(posedge clk) disable iff (!rst_n)
    step_2 && level_q != 5'(LEVELS - 1) |-> final_valid[level_q + 5'd1] == '0);

  // visit
  logic        own;
  logic        other;
  logic [1:0]  compared_recent;
  logic [39:0] release_mask;
  logic [39:0] release_top;
  logic        release_high;
  logic        release_low;
  logic        channel_1_earlier;
  logic [3:0]  other_difference;
  logic [3:0]  own_difference;
  logic        other_recent;
  logic        own_recent;
  logic        correlate;
  logic        stale;
  logic        stale_pending;
  logic        merge;
  logic        release_own;
  logic        release_other;
  logic [12:0] merge_sum;
  logic        saturate;
  logic [11:0] next_pending_weight;
  logic [15:0] write_bins;
  logic [1:0]  release_channel;

  assign own = channel_q;
  assign other = ~channel_q;
  assign other_difference = time_q[3:0] - newest_other[3:0];
  assign own_difference = time_q[3:0] - newest_own[3:0];
  assign other_recent = compared_recent[1];
  assign own_recent = window_valid_own & compared_recent[0];
  assign correlate = window_valid_other & other_recent;
  assign stale = window_valid_other & ~other_recent;

  // same-bin merge, one cycle
  assign merge = pending_valid_own & (newest_own[39:1] == time_q[39:1]);
  assign release_own = pending_valid_own & ~merge;
  assign release_other = pending_valid_other & (newest_other[39:1] != time_q[39:1]);
  assign merge_sum = {1'b0, pending_weight_own} + {1'b0, weight_q};
  assign saturate = merge & merge_sum[12];
  assign next_pending_weight = merge ? (merge_sum[12] ? 12'hFFF : merge_sum[11:0]) : weight_q;

  always_comb begin
    release_channel = '0;
    release_channel[own] = release_own;
    release_channel[other] = release_other;
  end

  // window reach: (time - newest) mod 2^n below 16 for bins of n = 40 - level bits, without a subtraction
  // The bits above bit 3 must equal those of the newest bin, or those plus one where the low four bits borrow.
  // The increment is compared bit by bit against the carries of the newest bin, built in groups of six bits.
  // The group signals are kept so that synthesis cannot fold them into one long chain.
  logic [1:0][39:0] compared_newest;

  assign compared_newest[0] = newest_own;
  assign compared_newest[1] = newest_other;

  for (genvar side = 0; side < 2; side++) begin : g_recent
    logic [35:0] high_time;
    logic [35:0] high_newest;
    logic [35:0] high_mask;
    logic [35:0] carry;
    (* keep *) logic [5:0] group_ones;
    (* keep *) logic [5:0] groups_below;
    (* keep *) logic [5:0] group_same;
    (* keep *) logic [5:0] group_next;

    assign high_time = time_q[39:4];
    assign high_newest = compared_newest[side][39:4];
    assign high_mask = level_mask[39:4];

    for (genvar group = 0; group < 6; group++) begin : g_group
      assign group_ones[group] = &high_newest[group*6 +: 6];

      if (group == 0) begin : g_first
        assign groups_below[group] = 1'b1;
      end else begin : g_later
        assign groups_below[group] = &group_ones[group-1:0];
      end

      assign carry[group*6] = groups_below[group];
      for (genvar offset = 1; offset < 6; offset++) begin : g_carry
        assign carry[group*6 + offset] = groups_below[group] & (&high_newest[group*6 +: offset]);
      end

      assign group_same[group] = ((high_time[group*6 +: 6] ^ high_newest[group*6 +: 6]) & high_mask[group*6 +: 6]) == '0;
      assign group_next[group] = ((high_time[group*6 +: 6] ^ high_newest[group*6 +: 6] ^ carry[group*6 +: 6]) & high_mask[group*6 +: 6]) == '0;
    end

    assign compared_recent[side] = (time_q[3:0] < compared_newest[side][3:0]) ? &group_next : &group_same;
  end

  // order of the released bins at level k + 1, as the channel choice at issue compares them
  // The sign of their difference modulo 2^n is the top bits of both and a compare of the bits below, built from
  // 8-bit pieces joined from the top, with the piece signals kept as above.
  logic [39:0] release_own_bin;
  logic [39:0] release_other_bin;
  logic [39:0] release_below;
  logic        below_less;
  (* keep *) logic [4:0] piece_equal;
  (* keep *) logic [4:0] piece_less;
  (* keep *) logic [4:0] piece_own_top;
  (* keep *) logic [4:0] piece_other_top;

  assign release_own_bin = {1'b0, newest_own[39:1]};
  assign release_other_bin = {1'b0, newest_other[39:1]};
  assign release_mask = level_mask >> 1;
  assign release_top = release_mask & ~(release_mask >> 1);
  assign release_below = release_mask >> 1;

  for (genvar piece = 0; piece < 5; piece++) begin : g_release
    logic [7:0] own_part;
    logic [7:0] other_part;

    assign own_part = release_own_bin[piece*8 +: 8] & release_below[piece*8 +: 8];
    assign other_part = release_other_bin[piece*8 +: 8] & release_below[piece*8 +: 8];
    assign piece_equal[piece] = own_part == other_part;
    assign piece_less[piece] = own_part < other_part;
    assign piece_own_top[piece] = (release_own_bin[piece*8 +: 8] & release_top[piece*8 +: 8]) != '0;
    assign piece_other_top[piece] = (release_other_bin[piece*8 +: 8] & release_top[piece*8 +: 8]) != '0;
  end

  assign below_less = piece_less[4] | piece_equal[4] & (piece_less[3] | piece_equal[3] & (piece_less[2] | piece_equal[2] & (piece_less[1] | piece_equal[1] & piece_less[0])));
  assign release_high = (|piece_own_top) ^ (|piece_other_top) ^ below_less;
  assign release_low = ~&piece_equal;
  assign channel_1_earlier = own ? (release_high & release_low) : (release_low & ~release_high);

  always_ff @(posedge clk) begin
    if (step_2) begin
      release_order <= channel_1_earlier;
    end
  end

  // own bins to write: the new bin and the skipped ones
  always_comb begin
    for (int bin = 0; bin < 16; bin++) begin
      logic [3:0] age;
      age = time_q[3:0] - 4'(bin);
      write_bins[bin] = ~own_recent | (age < own_difference) | (age == '0);
    end
  end

  // level state write
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int WIDTH = TIME_BITS - level;

    logic       here;
    logic [WIDTH-1:0] newest [2];

    assign here = |visit_slot[level];

    always_ff @(posedge clk) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (visit_slot[level][channel]) begin
          newest[channel] <= time_q[WIDTH-1:0];
        end
      end
    end

    logic [1:0] window_flag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_flag <= '0;
      end else if (restart_clear) begin
        window_flag <= '0;
      end else if (here) begin
        window_flag <= window_flag | visit_slot[level];
      end else if (stale_pending && level_q == 5'(level)) begin
        window_flag[other] <= 1'b0;
      end
    end

    assign window_valid[level] = window_flag;

    for (genvar channel = 0; channel < 2; channel++) begin : g_view
      assign newest_view[level][channel] = 40'(newest[channel]);
    end

    if (level < LEVELS - 1) begin : g_pending
      logic [11:0] weight [2];

      always_ff @(posedge clk) begin
        for (int channel = 0; channel < 2; channel++) begin
          if (visit_slot[level][channel]) begin
            weight[channel] <= next_pending_weight;
          end
        end
      end

      logic [1:0]  flag;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          flag <= '0;
        end else if (restart_clear) begin
          flag <= '0;
        end else if (here) begin
          flag <= release_other ? visit_slot[level] : (flag | visit_slot[level]);
        end
      end

      assign pending_valid[level] = flag;
      assign pending_weight_view[level] = weight;
    end else begin : g_no_pending
      assign pending_valid[level] = '0;
      assign pending_weight_view[level][0] = '0;
      assign pending_weight_view[level][1] = '0;
    end

    if (level > 0) begin : g_final
      logic [WIDTH-1:0] bin [2];
      logic [11:0]      weight [2];
      logic             below;

      assign below = |visit_slot[level-1];

      for (genvar channel = 0; channel < 2; channel++) begin : g_channel
        logic flag;

        // the entry is loaded at every visit of the level below and only its flag follows the release, because
        // no final entry of a deeper level is valid while a level is visited
        always_ff @(posedge clk) begin
          if (below) begin
            bin[channel] <= (own == 1'(channel)) ? newest_own[WIDTH:1] : newest_other[WIDTH:1];
            weight[channel] <= (own == 1'(channel)) ? pending_weight_own : pending_weight_other;
          end
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            flag <= 1'b0;
          end else if (restart_clear) begin
            flag <= 1'b0;
          end else if (below && release_channel[channel]) begin
            flag <= 1'b1;
          end else if (visit_slot[level][channel]) begin
            flag <= 1'b0;
          end
        end

        assign final_valid[level][channel] = flag;
        assign final_bin_view[level][channel] = 40'(bin[channel]);
        assign final_weight_view[level][channel] = weight[channel];
      end
    end else begin : g_no_final
      assign final_valid[level] = '0;
      for (genvar channel = 0; channel < 2; channel++) begin : g_channel
        assign final_bin_view[level][channel] = '0;
        assign final_weight_view[level][channel] = '0;
      end
    end
  end

  // visit command to the window stage
  // the half is taken at step 2, which is safe because a swap waits until no visit is in flight
  // A stale other window is cleared and an uncounted visit is released one cycle after step 2, from registers.
  // The next visit reads the window flags at its step 1, two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      visit_uncounted <= 1'b0;
      stale_pending <= 1'b0;
      saturation_set <= '0;
    end else begin
      visit_valid <= step_2;
      visit_uncounted <= step_2 & ~correlate;
      stale_pending <= step_2 & stale;
      saturation_set <= '0;
      if (step_2 && saturate) begin
        saturation_set[level_q + 5'd1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_2) begin
      visit_level <= level_q;
      visit_channel <= own;
      visit_half <= active_half;
      visit_weight <= weight_q;
      visit_bin <= time_q[3:0];
      visit_correlate <= correlate;
      visit_distance <= other_difference;
      visit_write_bins <= write_bins;
    end
  end

endmodule
