module mtc_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        seen_valid,
  input  logic [39:0] seen_sum_0,
  input  logic [39:0] seen_sum_1,
  input  logic        head_valid_0,
  input  logic [39:0] head_time_0,
  input  logic        head_valid_1,
  input  logic [39:0] head_time_1,
  output logic        pop_0,
  output logic        pop_1,
  output logic        idle,
  output logic        fifo_write,
  output logic        fifo_channel,
  output logic [39:0] fifo_time,
  input  logic        fifo_ready
);

  logic [39:0] bound_0;
  logic [39:0] bound_1;
  logic        one_first;
  logic        zero_in_bound;
  logic        one_in_bound;
  logic        ready_0;
  logic        ready_1;
  logic        output_free;
  logic        output_valid;

  // bounds from the newest tag that left the offset stage, R + OFFSET_1 for channel 0 and R + OFFSET_0 for channel 1
  always_ff @(posedge clk) begin
    if (seen_valid) begin
      bound_0 <= seen_sum_1;
      bound_1 <= seen_sum_0;
    end
  end

  // head selection
  // x is earlier than y when (y - x) mod 2^40 lies in [1, 2^39 - 1]: x and y differ, and bit 39 of the
  // difference, the top bits and a compare of the 39 bits below, is 0. The compare is built from 8-bit pieces
  // joined from the top, with the piece signals kept so that synthesis cannot fold them into one long chain.
  logic [2:0][39:0] compare_x;
  logic [2:0][39:0] compare_y;
  logic [2:0]       compare_earlier;

  assign compare_x = {head_time_1, bound_0, head_time_1};
  assign compare_y = {head_time_0, head_time_0, bound_1};

  for (genvar index = 0; index < 3; index++) begin : g_compare
    logic [39:0] low_x;
    logic [39:0] low_y;
    logic        y_less;
    (* keep *) logic [4:0] piece_equal;
    (* keep *) logic [4:0] piece_less;

    assign low_x = {1'b0, compare_x[index][38:0]};
    assign low_y = {1'b0, compare_y[index][38:0]};

    for (genvar piece = 0; piece < 5; piece++) begin : g_piece
      assign piece_equal[piece] = low_x[piece*8 +: 8] == low_y[piece*8 +: 8];
      assign piece_less[piece] = low_y[piece*8 +: 8] < low_x[piece*8 +: 8];
    end

    assign y_less = piece_less[4] | piece_equal[4] & (piece_less[3] | piece_equal[3] & (piece_less[2] | piece_equal[2] & (piece_less[1] | piece_equal[1] & piece_less[0])));
    assign compare_earlier[index] = ~((&piece_equal) & (compare_x[index][39] == compare_y[index][39])) & ~(compare_x[index][39] ^ compare_y[index][39] ^ y_less);
  end

  assign one_first = compare_earlier[2];
  assign zero_in_bound = !compare_earlier[1];
  assign one_in_bound = compare_earlier[0];

  assign ready_0 = head_valid_0 && (head_valid_1 ? !one_first : (flush || zero_in_bound));
  assign ready_1 = head_valid_1 && (head_valid_0 ? one_first : (flush || one_in_bound));

  // output register
  assign output_free = !output_valid || fifo_ready;
  assign pop_0 = output_free && ready_0;
  assign pop_1 = output_free && ready_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= ready_0 || ready_1;
    end
  end

  // the output word loads whenever the register is free, so that only the channel choice reaches its data
  // and not the bounds; it is written to the FIFO only behind output_valid
  logic take_one;

  assign take_one = head_valid_1 && (!head_valid_0 || one_first);

  always_ff @(posedge clk) begin
    if (output_free) begin
      fifo_channel <= take_one;
      fifo_time <= take_one ? head_time_1 : head_time_0;
    end
  end

  assign fifo_write = output_valid && fifo_ready;
  assign idle = !output_valid;

endmodule
