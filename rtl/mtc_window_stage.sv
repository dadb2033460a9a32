module mtc_window_stage #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  visit_valid,
  input  logic [4:0]            visit_level,
  input  logic                  visit_channel,
  input  logic                  visit_half,
  input  logic [11:0]           visit_weight,
  input  logic [3:0]            visit_bin,
  input  logic                  visit_correlate,
  input  logic [3:0]            visit_distance,
  input  logic [15:0]           visit_write_bins,

  output logic [1:0]            window_enable,
  output logic [1:0]            window_write,
  output logic [1:0][7:0]       window_address,
  output logic [1:0][63:0]      window_write_data,
  output logic [1:0][63:0]      window_write_mask,
  input  logic [1:0][63:0]      window_read_data,

  output logic                  group_push,
  output logic                  group_counted,
  output logic [4:0]            group_level,
  output logic                  group_sign,
  output logic                  group_half,
  output logic [3:0][3:0]       group_valid,
  output logic [3:0][3:0][23:0] group_product,

  output logic                  busy
);

  localparam int LANE_CYCLES = (16 + LANES - 1) / LANES;
  localparam int CYCLE_BITS = (LANE_CYCLES > 1) ? $clog2(LANE_CYCLES) : 1;

  // window access, three words per visit
  logic        access_active;
  logic [1:0]  access_word;
  logic [4:0]  access_level;
  logic        access_channel;
  logic        access_half;
  logic [11:0] access_weight;
  logic [3:0]  access_bin;
  logic        access_correlate;
  logic [3:0]  access_distance;
  logic [15:0] access_write_bins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_active <= 1'b0;
      access_word <= '0;
    end else if (visit_valid) begin
      access_active <= 1'b1;
      access_word <= '0;
    end else if (access_active) begin
      access_active <= access_word != 2'd2;
      access_word <= access_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_valid) begin
      access_level <= visit_level;
      access_channel <= visit_channel;
      access_half <= visit_half;
      access_weight <= visit_weight;
      access_bin <= visit_bin;
      access_correlate <= visit_correlate;
      access_distance <= visit_distance;
      access_write_bins <= visit_write_bins;
    end
  end

  // own window: new weight and cleared bins
  // a window is 16 bins of 12 bits packed low bin first over rows {level, word} (word 0 to 2),
  // so bin b sits in bits 12b to 12b + 11 of the 192 bits and bins 5 and 10 straddle two words
  logic [191:0] own_data;
  logic [191:0] own_mask;

  always_comb begin
    for (int bin = 0; bin < 16; bin++) begin
      own_data[bin*12 +: 12] = (access_bin == 4'(bin)) ? access_weight : 12'd0;
      own_mask[bin*12 +: 12] = {12{access_write_bins[bin]}};
    end
  end

  logic [63:0] word_data;
  logic [63:0] word_mask;

  always_comb begin
    case (access_word)
      2'd0: begin
        word_data = own_data[63:0];
        word_mask = own_mask[63:0];
      end
      2'd1: begin
        word_data = own_data[127:64];
        word_mask = own_mask[127:64];
      end
      default: begin
        word_data = own_data[191:128];
        word_mask = own_mask[191:128];
      end
    endcase
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic own_write;
    logic other_read;

    assign own_write = access_active & (access_channel == 1'(macro));
    assign other_read = access_active & (access_channel != 1'(macro)) & access_correlate;
    assign window_enable[macro] = own_write | other_read;
    assign window_write[macro] = own_write;
    assign window_address[macro] = {1'b0, access_level, access_word};
    assign window_write_data[macro] = word_data;
    assign window_write_mask[macro] = own_write ? word_mask : 64'd0;
  end

  // read data go straight into flops at the macro pins
  logic [1:0][63:0] capture;

  always_ff @(posedge clk) begin
    capture <= window_read_data;
  end

  // read words arrive two cycles after their access
  logic [1:0] read_delay_valid;
  logic [1:0] read_delay_last;
  logic [1:0] read_delay_word_1;
  logic [1:0] read_delay_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay_valid <= '0;
    end else begin
      read_delay_valid <= {read_delay_valid[0], access_active};
    end
  end

  always_ff @(posedge clk) begin
    read_delay_last <= {read_delay_last[0], access_word == 2'd2};
    read_delay_word_1 <= {read_delay_word_1[0], access_word == 2'd1};
    read_delay_other <= {read_delay_other[0], ~access_channel};
  end

  // visit held until its window is complete
  logic [4:0]  held_level;
  logic        held_channel;
  logic        held_half;
  logic [11:0] held_weight;
  logic        held_correlate;
  logic [3:0]  held_distance;

  always_ff @(posedge clk) begin
    if (access_active && access_word == 2'd2) begin
      held_level <= access_level;
      held_channel <= access_channel;
      held_half <= access_half;
      held_weight <= access_weight;
      held_correlate <= access_correlate;
      held_distance <= access_distance;
    end
  end

  logic [63:0]  word_0;
  logic [63:0]  word_1;
  logic [63:0]  other_capture;
  logic         window_complete;

  assign other_capture = capture[read_delay_other[1]];
  assign window_complete = read_delay_valid[1] & read_delay_last[1];

  always_ff @(posedge clk) begin
    if (read_delay_valid[1] && !read_delay_last[1] && !read_delay_word_1[1]) begin
      word_0 <= other_capture;
    end
    if (read_delay_valid[1] && read_delay_word_1[1]) begin
      word_1 <= other_capture;
    end
  end

  // lanes
  logic [15:0][11:0]      lane_window;
  logic [11:0]            lane_weight;
  logic                   lane_correlate;
  logic [3:0]             lane_distance;
  logic [4:0]             lane_level;
  logic                   lane_sign;
  logic                   lane_half;
  logic                   lane_active;
  logic [CYCLE_BITS-1:0]  lane_cycle;
  logic                   lane_last;

  assign lane_last = lane_active & (lane_cycle == CYCLE_BITS'(LANE_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      lane_cycle <= '0;
    end else if (window_complete) begin
      lane_active <= 1'b1;
      lane_cycle <= '0;
    end else if (lane_active) begin
      lane_active <= ~lane_last;
      lane_cycle <= lane_cycle + 1'b1;
    end
  end

  // rotate at load so that lag j sits at entry j: entry j holds bin (T - j) mod 16
  logic [15:0][11:0] loaded_window;
  logic [15:0][11:0] lag_window;

  assign loaded_window = {other_capture, word_1, word_0};

  logic [4:0][15:0][11:0] rotate;

  for (genvar lag = 0; lag < 16; lag++) begin : g_reverse
    assign rotate[0][lag] = loaded_window[(16 - lag) % 16];
  end

  // the rotate amount is held in four copies, one for each group of four lags, to split its fan-out of 192
  (* keep *) logic [3:0][3:0] rotate_amount;

  always_ff @(posedge clk) begin
    if (access_active && access_word == 2'd2) begin
      rotate_amount <= {4{access_bin}};
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_rotate
    for (genvar lag = 0; lag < 16; lag++) begin : g_lag
      assign rotate[stage+1][lag] = rotate_amount[lag / 4][stage] ? rotate[stage][(lag + 16 - (1 << stage)) % 16] : rotate[stage][lag];
    end
  end

  assign lag_window = rotate[4];

  always_ff @(posedge clk) begin
    if (window_complete) begin
      lane_window <= lag_window;
      lane_weight <= held_weight;
      lane_correlate <= held_correlate;
      lane_distance <= held_distance;
      lane_level <= held_level;
      lane_sign <= ~held_channel;
      lane_half <= held_half;
    end
  end

  // bin select, registered ahead of the multipliers
  logic                   select_active;
  logic [CYCLE_BITS-1:0]  select_cycle;
  logic [LANES-1:0][11:0] select_bin;
  logic [LANES-1:0]       select_enable;
  logic [LANES-1:0][11:0] select_weight;
  logic                   select_correlate;
  logic [4:0]             select_level;
  logic                   select_sign;
  logic                   select_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_active <= 1'b0;
    end else begin
      select_active <= lane_active;
    end
  end

  always_ff @(posedge clk) begin
    select_cycle <= lane_cycle;
    if (lane_active) begin
      select_correlate <= lane_correlate;
      select_level <= lane_level;
      select_sign <= lane_sign;
      select_half <= lane_half;
    end
  end

  // the weight is copied for each lane to keep its fan-out off the multipliers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [5:0] lag;

    assign lag = 6'(lane_cycle) * 6'(LANES) + 6'(lane);

    always_ff @(posedge clk) begin
      if (lane_active) begin
        select_weight[lane] <= lane_weight;
        select_bin[lane] <= lane_window[lag[3:0]];
        select_enable[lane] <= lane_correlate & (lag < 6'd16) & (lag >= {2'b00, lane_distance});
      end
    end
  end

  // partial products, one cycle after the select
  logic                   product_active;
  logic [CYCLE_BITS-1:0]  product_cycle;
  logic                   product_last;
  logic                   product_correlate;
  logic [4:0]             product_level;
  logic                   product_sign;
  logic                   product_half;

  assign product_last = product_active & (product_cycle == CYCLE_BITS'(LANE_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_active <= 1'b0;
    end else begin
      product_active <= select_active;
    end
  end

  always_ff @(posedge clk) begin
    product_cycle <= select_cycle;
    if (select_active) begin
      product_correlate <= select_correlate;
      product_level <= select_level;
      product_sign <= select_sign;
      product_half <= select_half;
    end
  end

  logic [LANES-1:0][23:0] lane_product;
  logic [LANES-1:0]       lane_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mtc_lane u_lane (
      .clk           (clk),
      .bin_weight    (select_bin[lane]),
      .weight        (select_weight[lane]),
      .enable        (select_enable[lane]),
      .product       (lane_product[lane]),
      .product_valid (lane_valid[lane])
    );
  end

  // products by lag
  logic [15:0][23:0] lag_product;
  logic [15:0]       lag_valid;

  for (genvar lag = 0; lag < 16; lag++) begin : g_lag
    localparam int LANE = lag % LANES;
    localparam int CYCLE = lag / LANES;

    always_ff @(posedge clk) begin
      if (product_active && product_cycle == CYCLE_BITS'(CYCLE)) begin
        lag_product[lag] <= lane_product[LANE];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lag_valid[lag] <= 1'b0;
      end else if (product_active && product_cycle == CYCLE_BITS'(CYCLE)) begin
        lag_valid[lag] <= lane_valid[LANE];
      end
    end
  end

  // groups by count macro, lag j in macro j mod 4 at slot j / 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_push <= 1'b0;
      group_counted <= 1'b0;
    end else begin
      group_push <= product_last;
      group_counted <= product_last & product_correlate;
    end
  end

  always_ff @(posedge clk) begin
    if (product_last) begin
      group_level <= product_level;
      group_sign <= product_sign;
      group_half <= product_half;
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_group
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign group_valid[macro][slot] = lag_valid[slot*4 + macro];
      assign group_product[macro][slot] = lag_product[slot*4 + macro];
    end
  end

  assign busy = access_active | (|read_delay_valid) | lane_active | select_active | product_active | group_push;

endmodule
