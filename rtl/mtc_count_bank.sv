module mtc_count_bank #(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  group_push,
  input  logic [4:0]            group_level,
  input  logic                  group_sign,
  input  logic                  group_half,
  input  logic [3:0][3:0]       group_valid,
  input  logic [3:0][3:0][23:0] group_product,

  input  logic [3:0]            visits_in_flight,
  output logic                  issue_room,
  output logic                  empty,

  input  logic                  read_start,
  input  logic [10:0]           read_index,
  output logic                  read_valid,
  output logic [63:0]           read_data,

  input  logic                  clear_start,
  input  logic                  active_half,
  output logic                  clear_active,
  output logic                  clear_done,
  output logic                  initialized,

  output logic [3:0]            sram_enable,
  output logic [3:0]            sram_write,
  output logic [3:0][8:0]       sram_address,
  output logic [3:0][63:0]      sram_write_data,
  input  logic [3:0][63:0]      sram_read_data
);

  localparam int OCCUPANCY_BITS = $clog2(DEPTH) + 1;

  // clear of one half, or of both after reset
  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_RUN
  } clear_state_t;

  clear_state_t clear_state;
  logic         clear_both;
  logic [8:0]   clear_row;
  logic         clear_last;
  logic         clear_write;
  logic [8:0]   clear_address;
  logic [3:0]   stage_busy;

  assign clear_active = clear_state != CLEAR_IDLE;
  assign clear_write = clear_state == CLEAR_RUN;
  assign clear_last = clear_both ? (clear_row == 9'd511) : (clear_row == 9'd255);
  assign clear_address = clear_both ? clear_row : {~active_half, clear_row[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state <= CLEAR_DRAIN;
      clear_both <= 1'b1;
      clear_row <= '0;
      clear_done <= 1'b0;
      initialized <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_start) begin
            clear_state <= CLEAR_DRAIN;
            clear_both <= 1'b0;
          end
        end
        CLEAR_DRAIN: begin
          clear_row <= '0;
          if (stage_busy == '0) begin
            clear_state <= CLEAR_RUN;
          end
        end
        default: begin
          clear_row <= clear_row + 9'd1;
          if (clear_last) begin
            clear_state <= CLEAR_IDLE;
            clear_done <= 1'b1;
            initialized <= 1'b1;
          end
        end
      endcase
    end
  end

  // readout address: count {h, s, k, j} is in macro j mod 4 at {h, s, k, j / 4}
  logic [3:0]       stage_read_start;
  logic [3:0]       stage_read_valid;
  logic [3:0][63:0] stage_read_data;
  logic [3:0][OCCUPANCY_BITS-1:0] occupancy;
  logic [3:0]       room;

  always_comb begin
    stage_read_start = '0;
    stage_read_start[read_index[1:0]] = read_start;
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_stage
    logic [5:0] demand;

    assign demand = 6'(occupancy[macro]) + 6'(visits_in_flight);
    assign room[macro] = demand < 6'(DEPTH);

    mtc_count_stage #(
      .DEPTH (DEPTH)
    ) u_stage (
      .clk             (clk),
      .rst_n           (rst_n),
      .push            (group_push & (|group_valid[macro])),
      .push_level      (group_level),
      .push_sign       (group_sign),
      .push_half       (group_half),
      .push_valid      (group_valid[macro]),
      .push_product    (group_product[macro]),
      .occupancy       (occupancy[macro]),
      .hold            (clear_active),
      .busy            (stage_busy[macro]),
      .read_start      (stage_read_start[macro]),
      .read_address    ({read_index[10:4], read_index[3:2]}),
      .read_valid      (stage_read_valid[macro]),
      .read_data       (stage_read_data[macro]),
      .clear_write     (clear_write),
      .clear_address   (clear_address),
      .sram_enable     (sram_enable[macro]),
      .sram_write      (sram_write[macro]),
      .sram_address    (sram_address[macro]),
      .sram_write_data (sram_write_data[macro]),
      .sram_read_data  (sram_read_data[macro])
    );
  end

  assign issue_room = &room;

  always_comb begin
    empty = 1'b1;
    for (int macro = 0; macro < 4; macro++) begin
      if (occupancy[macro] != '0 || stage_busy[macro]) begin
        empty = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |stage_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (stage_read_valid[macro]) begin
        read_data <= stage_read_data[macro];
      end
    end
  end

endmodule
