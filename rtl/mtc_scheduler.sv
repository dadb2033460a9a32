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
  logic [39:0] last_time;
  logic [1:0]  last_seen;
  logic [39:0] order_difference;
  logic        order_check;
  logic        order_earlier;
  logic        order_repeat;
  logic        order_drop;
  logic        order_accept;

  assign order_check = input_valid & ~accepted_valid;
  assign order_difference = last_time - input_time;
  assign order_earlier = last_valid & (order_difference != '0) & ~order_difference[39];
  assign order_repeat = last_valid & (order_difference == '0) & last_seen[input_channel];
  assign order_drop = order_earlier | order_repeat;
  assign order_accept = order_check & ~order_drop;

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
  logic [39:0]       pick_bin [2];
  logic [11:0]       pick_weight [2];

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      final_any[level] = |final_valid[level];
    end
    final_deeper[LEVELS-1] = 1'b0;
    for (int level = LEVELS - 2; level >= 0; level--) begin
      final_deeper[level] = final_deeper[level+1] | final_any[level+1];
    end
    final_pick = final_any & ~final_deeper;
  end

  assign holds_final = |final_any;

  always_comb begin
    pick_level = '0;
    pick_valid = '0;
    for (int channel = 0; channel < 2; channel++) begin
      pick_bin[channel] = '0;
      pick_weight[channel] = '0;
    end
    for (int level = 1; level < LEVELS; level++) begin
      if (final_pick[level]) begin
        pick_level = pick_level | 5'(level);
        pick_valid = pick_valid | final_valid[level];
        for (int channel = 0; channel < 2; channel++) begin
          pick_bin[channel] = pick_bin[channel] | final_bin_view[level][channel];
          pick_weight[channel] = pick_weight[channel] | final_weight_view[level][channel];
        end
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
        if (last_valid && order_difference == '0) begin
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
      last_time <= input_time;
    end
  end

  // issue: candidate entries
  logic [4:0]  candidate_level;
  logic [1:0]  candidate_valid;
  logic [39:0] candidate_bin [2];
  logic [11:0] candidate_weight [2];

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
      candidate_valid <= pick_valid;
      candidate_bin <= pick_bin;
      candidate_weight <= pick_weight;
    end else if (issue_tag) begin
      candidate_level <= '0;
      candidate_valid <= accepted_channel ? 2'b10 : 2'b01;
      candidate_bin[0] <= accepted_time;
      candidate_bin[1] <= accepted_time;
      candidate_weight[0] <= 12'd1;
      candidate_weight[1] <= 12'd1;
    end
  end

  // channel choice: earlier bin, channel 0 on a tie
  logic [39:0] candidate_mask;
  logic [39:0] candidate_top;
  logic [39:0] pair_difference;
  logic        channel_1_earlier;
  logic        select_channel;

  assign candidate_mask = TIME_MASK >> candidate_level;
  assign candidate_top = candidate_mask & ~(candidate_mask >> 1);
  assign pair_difference = (candidate_bin[0] - candidate_bin[1]) & candidate_mask;
  assign channel_1_earlier = (pair_difference != '0) & ((pair_difference & candidate_top) == '0);
  assign select_channel = candidate_valid[1] & (~candidate_valid[0] | channel_1_earlier);

  // level state read
  logic        step_1;
  logic        step_2;
  logic [4:0]  level_q;
  logic        channel_q;
  logic [39:0] time_q;
  logic [11:0] weight_q;
  logic [39:0] state_newest [2];
  logic [1:0]  state_window_valid;
  logic [1:0]  state_pending_valid;
  logic [11:0] state_pending_weight [2];

  assign step_1 = phase == PHASE_BITS'(1);
  assign step_2 = phase == PHASE_BITS'(2);

  always_ff @(posedge clk) begin
    if (step_1) begin
      level_q <= candidate_level;
      channel_q <= select_channel;
      time_q <= candidate_bin[select_channel];
      weight_q <= candidate_weight[select_channel];
      state_window_valid <= window_valid[candidate_level];
      state_pending_valid <= pending_valid[candidate_level];
      for (int channel = 0; channel < 2; channel++) begin
        state_newest[channel] <= newest_view[candidate_level][channel];
        state_pending_weight[channel] <= pending_weight_view[candidate_level][channel];
      end
    end
  end

  // visit
  logic        own;
  logic        other;
  logic [39:0] level_mask;
  logic [39:0] other_difference;
  logic [39:0] own_difference;
  logic        other_recent;
  logic        own_recent;
  logic        correlate;
  logic        stale;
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
  assign level_mask = TIME_MASK >> level_q;
  assign other_difference = (time_q - state_newest[other]) & level_mask;
  assign own_difference = (time_q - state_newest[own]) & level_mask;
  assign other_recent = other_difference[39:4] == '0;
  assign own_recent = state_window_valid[own] & (own_difference[39:4] == '0);
  assign correlate = state_window_valid[other] & other_recent;
  assign stale = state_window_valid[other] & ~other_recent;

  // same-bin merge, one cycle
  assign merge = state_pending_valid[own] & (state_newest[own][39:1] == time_q[39:1]);
  assign release_own = state_pending_valid[own] & ~merge;
  assign release_other = state_pending_valid[other] & (state_newest[other][39:1] != time_q[39:1]);
  assign merge_sum = {1'b0, state_pending_weight[own]} + {1'b0, weight_q};
  assign saturate = merge & merge_sum[12];
  assign next_pending_weight = merge ? (merge_sum[12] ? 12'hFFF : merge_sum[11:0]) : weight_q;

  always_comb begin
    release_channel = '0;
    release_channel[own] = release_own;
    release_channel[other] = release_other;
  end

  // own bins to write: the new bin and the skipped ones
  always_comb begin
    for (int bin = 0; bin < 16; bin++) begin
      logic [3:0] age;
      age = time_q[3:0] - 4'(bin);
      write_bins[bin] = ~own_recent | (age < own_difference[3:0]) | (age == '0);
    end
  end

  // level state write
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int WIDTH = TIME_BITS - level;

    logic       here;
    logic [WIDTH-1:0] newest [2];

    assign here = step_2 & (level_q == 5'(level));

    always_ff @(posedge clk) begin
      if (here) begin
        newest[own] <= time_q[WIDTH-1:0];
      end
    end

    logic [1:0] window_flag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_flag <= '0;
      end else if (restart_clear) begin
        window_flag <= '0;
      end else if (here) begin
        window_flag[own] <= 1'b1;
        if (stale) begin
          window_flag[other] <= 1'b0;
        end
      end
    end

    assign window_valid[level] = window_flag;

    for (genvar channel = 0; channel < 2; channel++) begin : g_view
      assign newest_view[level][channel] = 40'(newest[channel]);
    end

    if (level < LEVELS - 1) begin : g_pending
      logic [11:0] weight [2];

      always_ff @(posedge clk) begin
        if (here) begin
          weight[own] <= next_pending_weight;
        end
      end

      logic [1:0]  flag;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          flag <= '0;
        end else if (restart_clear) begin
          flag <= '0;
        end else if (here) begin
          flag[own] <= 1'b1;
          if (release_other) begin
            flag[other] <= 1'b0;
          end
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

      assign below = step_2 & (level_q == 5'(level - 1));

      for (genvar channel = 0; channel < 2; channel++) begin : g_channel
        logic flag;

        always_ff @(posedge clk) begin
          if (below && release_channel[channel]) begin
            bin[channel] <= state_newest[channel][WIDTH:1];
            weight[channel] <= state_pending_weight[channel];
          end
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            flag <= 1'b0;
          end else if (restart_clear) begin
            flag <= 1'b0;
          end else if (below && release_channel[channel]) begin
            flag <= 1'b1;
          end else if (here && own == 1'(channel)) begin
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
  assign visit_uncounted = step_2 & ~correlate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      saturation_set <= '0;
    end else begin
      visit_valid <= step_2;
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
      visit_distance <= other_difference[3:0];
      visit_write_bins <= write_bins;
    end
  end

endmodule
