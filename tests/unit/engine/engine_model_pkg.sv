package engine_model_pkg;

  localparam int LEVELS = 32;

  class engine_model;
    longint unsigned count [2][2][LEVELS][16];
    bit              saturation [LEVELS];
    bit              half;
    int unsigned     tags;
    int unsigned     order_drops;

    bit              window_valid [LEVELS][2];
    longint unsigned newest [LEVELS][2];
    int              weight [LEVELS][2][16];
    bit              pending_valid [LEVELS][2];
    int              pending_weight [LEVELS][2];
    bit              final_valid [LEVELS][2];
    longint unsigned final_bin [LEVELS][2];
    int              final_weight [LEVELS][2];
    bit              last_valid;
    longint unsigned last_time;
    bit              last_seen [2];
    int unsigned     visits;
    int unsigned     errors;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int h = 0; h < 2; h++)
        for (int s = 0; s < 2; s++)
          for (int k = 0; k < LEVELS; k++)
            for (int j = 0; j < 16; j++)
              count[h][s][k][j] = 0;
      foreach (saturation[k]) saturation[k] = 0;
      half = 0;
      tags = 0;
      order_drops = 0;
      visits = 0;
      restart();
    endfunction

    function void restart();
      for (int k = 0; k < LEVELS; k++) begin
        for (int c = 0; c < 2; c++) begin
          window_valid[k][c] = 0;
          pending_valid[k][c] = 0;
          final_valid[k][c] = 0;
        end
      end
      last_valid = 0;
      last_seen[0] = 0;
      last_seen[1] = 0;
    endfunction

    function void swap();
      half = ~half;
    endfunction

    function void clear();
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < LEVELS; k++)
          for (int j = 0; j < 16; j++)
            count[~half][s][k][j] = 0;
      foreach (saturation[k]) saturation[k] = 0;
    endfunction

    static function longint unsigned mask(int k);
      return (64'd1 << (40 - k)) - 1;
    endfunction

    // x earlier than y, both bins of level k
    static function bit earlier(longint unsigned x, longint unsigned y, int k);
      longint unsigned difference;
      difference = (y - x) & mask(k);
      return difference != 0 && difference < (64'd1 << (39 - k));
    endfunction

    function void visit(bit c, int k, longint unsigned t, int w);
      bit              o;
      longint unsigned old_own;
      longint unsigned old_other;
      longint unsigned d;
      longint unsigned b;
      o = ~c;
      visits++;
      old_own = newest[k][c];
      old_other = newest[k][o];

      // correlation
      if (window_valid[k][o]) begin
        d = (t - newest[k][o]) & mask(k);
        if (d > 15) begin
          window_valid[k][o] = 0;
        end else begin
          for (int j = int'(d); j < 16; j++) begin
            longint unsigned p;
            p = longint'(w) * longint'(weight[k][o][int'((t - j) & 15)]);
            if (p != 0) count[half][c ? 0 : 1][k][j] += p;
          end
        end
      end

      // own window
      d = (t - newest[k][c]) & mask(k);
      if (!window_valid[k][c] || d > 15) begin
        for (int i = 0; i < 16; i++) weight[k][c][i] = 0;
      end else begin
        for (longint unsigned i = 1; i < d; i++) weight[k][c][int'((newest[k][c] + i) & 15)] = 0;
      end
      weight[k][c][int'(t & 15)] = w;
      newest[k][c] = t;
      window_valid[k][c] = 1;

      // coarsening
      if (k < LEVELS - 1) begin
        b = t >> 1;
        if (pending_valid[k][c] && (old_own >> 1) == b) begin
          if (pending_weight[k][c] + w > 4095) begin
            pending_weight[k][c] = 4095;
            saturation[k+1] = 1;
          end else begin
            pending_weight[k][c] += w;
          end
        end else begin
          if (pending_valid[k][c]) begin
            if (final_valid[k+1][c]) errors++;
            final_valid[k+1][c] = 1;
            final_bin[k+1][c] = old_own >> 1;
            final_weight[k+1][c] = pending_weight[k][c];
          end
          pending_valid[k][c] = 1;
          pending_weight[k][c] = w;
        end
        if (pending_valid[k][o] && (old_other >> 1) != b) begin
          if (final_valid[k+1][o]) errors++;
          final_valid[k+1][o] = 1;
          final_bin[k+1][o] = old_other >> 1;
          final_weight[k+1][o] = pending_weight[k][o];
          pending_valid[k][o] = 0;
        end
      end
    endfunction

    function void tag(bit c, longint unsigned t);
      longint unsigned difference;
      bit              drop;
      difference = (last_time - t) & mask(0);
      drop = 0;
      if (last_valid) begin
        if (difference != 0 && difference < (64'd1 << 39)) drop = 1;
        if (difference == 0 && last_seen[c]) drop = 1;
      end
      if (drop) begin
        order_drops++;
        return;
      end
      tags++;
      if (last_valid && difference == 0) begin
        last_seen[c] = 1;
      end else begin
        last_seen[0] = ~c;
        last_seen[1] = c;
      end
      last_valid = 1;
      last_time = t;
      visit(c, 0, t, 1);

      // deepest final first, earlier bin first, channel 0 on a tie
      forever begin
        int k;
        bit c_next;
        k = 0;
        for (int level = LEVELS - 1; level > 0; level--) begin
          if (final_valid[level][0] || final_valid[level][1]) begin
            k = level;
            break;
          end
        end
        if (k == 0) break;
        if (final_valid[k][0] && final_valid[k][1]) c_next = earlier(final_bin[k][1], final_bin[k][0], k);
        else c_next = final_valid[k][1];
        final_valid[k][c_next] = 0;
        visit(c_next, k, final_bin[k][c_next], final_weight[k][c_next]);
      end
    endfunction

    function bit [31:0] saturation_word();
      bit [31:0] word;
      for (int k = 0; k < LEVELS; k++) word[k] = saturation[k];
      return word;
    endfunction
  endclass

endpackage
