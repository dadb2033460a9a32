module mtc_engine
  import mtc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_engine_n,
  input  logic        rst_count_n,
  input  logic        tag_valid,
  input  logic        tag_channel,
  input  logic [39:0] tag_time,
  output logic        tag_ready,
  input  logic        fifo_full,
  input  logic        command_valid,
  input  logic [2:0]  command_op,
  input  logic [11:0] command_address,
  output logic        command_done,
  output logic [63:0] read_data,
  output logic        stat_busy,
  output logic        stat_half,
  output logic        stat_overflow,
  output logic        stat_saturated
);

  localparam int LANE_CYCLES = (16 + LANES - 1) / LANES;
  localparam int PITCH = (LANE_CYCLES > 3) ? LANE_CYCLES : 3;
  localparam int QUEUE_DEPTH = 4;

  logic        active_half;
  logic        swap_hold;
  logic        restart_start;
  logic        restart_done;
  logic        clear_start;
  logic        clear_active;
  logic        clear_done;
  logic        initialized;
  logic        issue_room;
  logic        count_empty;
  logic        holds_tag;
  logic        holds_final;
  logic        visit_busy;
  logic        visit_issued;
  logic        visit_uncounted;
  logic        window_busy;
  logic        tag_accepted;
  logic        tag_dropped;
  logic [31:0] saturation_set;
  logic [3:0]  visits_in_flight;

  // scheduler to window stage
  logic        visit_valid;
  logic [4:0]  visit_level;
  logic        visit_channel;
  logic        visit_half;
  logic [11:0] visit_weight;
  logic [3:0]  visit_bin;
  logic        visit_correlate;
  logic [3:0]  visit_distance;
  logic [15:0] visit_write_bins;

  mtc_scheduler #(
    .PITCH (PITCH)
  ) u_scheduler (
    .clk              (clk),
    .rst_n            (rst_engine_n),
    .tag_valid        (tag_valid),
    .tag_channel      (tag_channel),
    .tag_time         (tag_time),
    .tag_ready        (tag_ready),
    .intake_enable    (initialized),
    .issue_enable     (issue_room),
    .swap_hold        (swap_hold),
    .active_half      (active_half),
    .restart_start    (restart_start),
    .restart_done     (restart_done),
    .holds_tag        (holds_tag),
    .holds_final      (holds_final),
    .visit_busy       (visit_busy),
    .visit_issued     (visit_issued),
    .visit_uncounted  (visit_uncounted),
    .tag_accepted     (tag_accepted),
    .tag_dropped      (tag_dropped),
    .saturation_set   (saturation_set),
    .visit_valid      (visit_valid),
    .visit_level      (visit_level),
    .visit_channel    (visit_channel),
    .visit_half       (visit_half),
    .visit_weight     (visit_weight),
    .visit_bin        (visit_bin),
    .visit_correlate  (visit_correlate),
    .visit_distance   (visit_distance),
    .visit_write_bins (visit_write_bins)
  );

  // window macros
  logic [1:0]       window_enable;
  logic [1:0]       window_write;
  logic [1:0][7:0]  window_address;
  logic [1:0][63:0] window_write_data;
  logic [1:0][63:0] window_write_mask;
  logic [1:0][63:0] window_read_data;

  // window stage to count bank
  logic                  group_push;
  logic                  group_counted;
  logic [4:0]            group_level;
  logic                  group_sign;
  logic                  group_half;
  logic [3:0][3:0]       group_valid;
  logic [3:0][3:0][23:0] group_product;

  mtc_window_stage #(
    .LANES (LANES)
  ) u_window_stage (
    .clk               (clk),
    .rst_n             (rst_engine_n),
    .visit_valid       (visit_valid),
    .visit_level       (visit_level),
    .visit_channel     (visit_channel),
    .visit_half        (visit_half),
    .visit_weight      (visit_weight),
    .visit_bin         (visit_bin),
    .visit_correlate   (visit_correlate),
    .visit_distance    (visit_distance),
    .visit_write_bins  (visit_write_bins),
    .window_enable     (window_enable),
    .window_write      (window_write),
    .window_address    (window_address),
    .window_write_data (window_write_data),
    .window_write_mask (window_write_mask),
    .window_read_data  (window_read_data),
    .group_push        (group_push),
    .group_counted     (group_counted),
    .group_level       (group_level),
    .group_sign        (group_sign),
    .group_half        (group_half),
    .group_valid       (group_valid),
    .group_product     (group_product),
    .busy              (window_busy)
  );

  mtc_sram_1p_256x64 u_window_0 (
    .clk        (clk),
    .enable     (window_enable[0]),
    .write      (window_write[0]),
    .address    (window_address[0]),
    .write_data (window_write_data[0]),
    .write_mask (window_write_mask[0]),
    .read_data  (window_read_data[0])
  );

  mtc_sram_1p_256x64 u_window_1 (
    .clk        (clk),
    .enable     (window_enable[1]),
    .write      (window_write[1]),
    .address    (window_address[1]),
    .write_data (window_write_data[1]),
    .write_mask (window_write_mask[1]),
    .read_data  (window_read_data[1])
  );

  // visits that may still enqueue a group, held against queue room
  // a visit takes room in every queue at issue and returns it at step 2 when it does not
  // correlate, or when its group is pushed. The queues therefore never overflow.
  logic [3:0] in_flight_next;

  always_comb begin
    in_flight_next = visits_in_flight;
    if (visit_issued) begin
      in_flight_next = in_flight_next + 4'd1;
    end
    if (visit_uncounted) begin
      in_flight_next = in_flight_next - 4'd1;
    end
    if (group_counted) begin
      in_flight_next = in_flight_next - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      visits_in_flight <= '0;
    end else begin
      visits_in_flight <= in_flight_next;
    end
  end

  // count macros
  logic [3:0]       count_enable;
  logic [3:0]       count_write;
  logic [3:0][8:0]  count_address;
  logic [3:0][63:0] count_write_data;
  logic [3:0][63:0] count_read_data;
  logic             count_read_start;
  logic             count_read_valid;
  logic [63:0]      count_read_data_out;

  mtc_count_bank #(
    .DEPTH (QUEUE_DEPTH)
  ) u_count_bank (
    .clk              (clk),
    .rst_n            (rst_count_n),
    .group_push       (group_push),
    .group_level      (group_level),
    .group_sign       (group_sign),
    .group_half       (group_half),
    .group_valid      (group_valid),
    .group_product    (group_product),
    .visits_in_flight (visits_in_flight),
    .issue_room       (issue_room),
    .empty            (count_empty),
    .read_start       (count_read_start),
    .read_index       (command_address[10:0]),
    .read_valid       (count_read_valid),
    .read_data        (count_read_data_out),
    .clear_start      (clear_start),
    .active_half      (active_half),
    .clear_active     (clear_active),
    .clear_done       (clear_done),
    .initialized      (initialized),
    .sram_enable      (count_enable),
    .sram_write       (count_write),
    .sram_address     (count_address),
    .sram_write_data  (count_write_data),
    .sram_read_data   (count_read_data)
  );

  mtc_sram_1p_512x64 u_count_0 (
    .clk        (clk),
    .enable     (count_enable[0]),
    .write      (count_write[0]),
    .address    (count_address[0]),
    .write_data (count_write_data[0]),
    .write_mask ({64{1'b1}}),
    .read_data  (count_read_data[0])
  );

  mtc_sram_1p_512x64 u_count_1 (
    .clk        (clk),
    .enable     (count_enable[1]),
    .write      (count_write[1]),
    .address    (count_address[1]),
    .write_data (count_write_data[1]),
    .write_mask ({64{1'b1}}),
    .read_data  (count_read_data[1])
  );

  mtc_sram_1p_512x64 u_count_2 (
    .clk        (clk),
    .enable     (count_enable[2]),
    .write      (count_write[2]),
    .address    (count_address[2]),
    .write_data (count_write_data[2]),
    .write_mask ({64{1'b1}}),
    .read_data  (count_read_data[2])
  );

  mtc_sram_1p_512x64 u_count_3 (
    .clk        (clk),
    .enable     (count_enable[3]),
    .write      (count_write[3]),
    .address    (count_address[3]),
    .write_data (count_write_data[3]),
    .write_mask ({64{1'b1}}),
    .read_data  (count_read_data[3])
  );

  // status and counters
  logic        busy_now;
  logic [31:0] tags;
  logic [31:0] order_drops;
  logic [31:0] busy_cycles;
  logic [31:0] saturation;
  logic        overflow;

  assign busy_now = tag_valid | holds_tag | holds_final | visit_busy | window_busy | (visits_in_flight != '0) | ~count_empty | clear_active;

  always_ff @(posedge clk or negedge rst_count_n) begin
    if (!rst_count_n) begin
      stat_busy <= 1'b0;
      stat_saturated <= 1'b0;
    end else begin
      stat_busy <= busy_now;
      stat_saturated <= |saturation;
    end
  end

  // counters in two halves, the upper one counting when a flag says the lower one is all ones
  // busy cycles are counted from the stat_busy register, which keeps the wide busy term off the enables
  logic [2:0]       count_event;
  logic [2:0][31:0] counter;

  assign count_event = {stat_busy, tag_dropped, tag_accepted};
  assign tags = counter[0];
  assign order_drops = counter[1];
  assign busy_cycles = counter[2];

  // the incremented halves are kept so that the event stays an enable and does not enter the carry chain
  for (genvar index = 0; index < 3; index++) begin : g_counter
    logic low_full;
    (* keep *) logic [15:0] low_next;
    (* keep *) logic [15:0] high_next;

    assign low_next = counter[index][15:0] + 16'd1;
    assign high_next = counter[index][31:16] + 16'd1;

    always_ff @(posedge clk or negedge rst_count_n) begin
      if (!rst_count_n) begin
        counter[index] <= '0;
        low_full <= 1'b0;
      end else if (count_event[index]) begin
        counter[index][15:0] <= low_next;
        low_full <= counter[index][15:0] == 16'hFFFE;
        if (low_full) begin
          counter[index][31:16] <= high_next;
        end
      end
    end

    low_full_check: assert property (@(posedge clk) disable iff (!rst_count_n) low_full == (counter[index][15:0] == 16'hFFFF));
  end

  // commands
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_READ,
    STATE_RESTART,
    STATE_SWAP,
    STATE_CLEAR
  } command_state_t;

  command_state_t command_state;
  logic [2:0]     op;
  logic [11:0]    address;
  logic           drained;
  logic [31:0]    register_data;

  assign drained = ~holds_final & ~visit_busy & ~window_busy & (visits_in_flight == '0) & count_empty;
  assign count_read_start = (command_state == STATE_WAIT) & initialized & ~clear_active & (op == OP_READ) & ~address[11];

  always_comb begin
    case (address)
      CORE_TAGS: register_data = tags;
      CORE_ORDER_DROPS: register_data = order_drops;
      CORE_BUSY_CYCLES: register_data = busy_cycles;
      CORE_SATURATION: register_data = saturation;
      CORE_ENGINE_STATUS: register_data = {28'd0, overflow, clear_active, stat_busy, active_half};
      default: register_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      op <= command_op;
      address <= command_address;
    end
  end

  always_ff @(posedge clk or negedge rst_count_n) begin
    if (!rst_count_n) begin
      command_state <= STATE_IDLE;
      command_done <= 1'b0;
      read_data <= '0;
      active_half <= 1'b0;
      swap_hold <= 1'b0;
      restart_start <= 1'b0;
      clear_start <= 1'b0;
      saturation <= '0;
      overflow <= 1'b0;
    end else begin
      command_done <= 1'b0;
      restart_start <= 1'b0;
      clear_start <= 1'b0;
      saturation <= saturation | saturation_set;
      if (fifo_full) begin
        overflow <= 1'b1;
      end
      case (command_state)
        STATE_IDLE: begin
          if (command_valid) begin
            command_state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (initialized && !clear_active) begin
            case (op)
              OP_READ: begin
                if (address[11]) begin
                  read_data <= {32'd0, register_data};
                  command_done <= 1'b1;
                  command_state <= STATE_IDLE;
                end else begin
                  command_state <= STATE_READ;
                end
              end
              OP_RESTART: begin
                restart_start <= 1'b1;
                command_state <= STATE_RESTART;
              end
              OP_SWAP: begin
                swap_hold <= 1'b1;
                command_state <= STATE_SWAP;
              end
              OP_CLEAR: begin
                clear_start <= 1'b1;
                saturation <= '0;
                overflow <= 1'b0;
                command_state <= STATE_CLEAR;
              end
              default: begin
                command_done <= 1'b1;
                command_state <= STATE_IDLE;
              end
            endcase
          end
        end
        STATE_READ: begin
          if (count_read_valid) begin
            read_data <= count_read_data_out;
            command_done <= 1'b1;
            command_state <= STATE_IDLE;
          end
        end
        STATE_RESTART: begin
          if (restart_done) begin
            command_done <= 1'b1;
            command_state <= STATE_IDLE;
          end
        end
        STATE_SWAP: begin
          if (drained) begin
            active_half <= ~active_half;
            swap_hold <= 1'b0;
            command_done <= 1'b1;
            command_state <= STATE_IDLE;
          end
        end
        default: begin
          if (clear_done) begin
            command_done <= 1'b1;
            command_state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign stat_half = active_half;
  assign stat_overflow = overflow;

endmodule
