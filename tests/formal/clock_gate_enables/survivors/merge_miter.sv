module merge_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic        seen_valid,
  input logic [39:0] seen_sum_0,
  input logic [39:0] seen_sum_1,
  input logic        head_valid_0,
  input logic [39:0] head_time_0,
  input logic        head_valid_1,
  input logic [39:0] head_time_1,
  input logic        fifo_ready
);

  logic        pop_0_a, pop_0_b, pop_1_a, pop_1_b, idle_a, idle_b, write_a, write_b, channel_a, channel_b;
  logic [39:0] time_a, time_b;

  mtc_merge a (.clk, .rst_n, .flush, .seen_valid, .seen_sum_0, .seen_sum_1, .head_valid_0, .head_time_0,
    .head_valid_1, .head_time_1, .pop_0(pop_0_a), .pop_1(pop_1_a), .idle(idle_a), .fifo_write(write_a),
    .fifo_channel(channel_a), .fifo_time(time_a), .fifo_ready);
  mtc_merge_mutant b (.clk, .rst_n, .flush, .seen_valid, .seen_sum_0, .seen_sum_1, .head_valid_0, .head_time_0,
    .head_valid_1, .head_time_1, .pop_0(pop_0_b), .pop_1(pop_1_b), .idle(idle_b), .fifo_write(write_b),
    .fifo_channel(channel_b), .fifo_time(time_b), .fifo_ready);

  // both start in reset with the same unreset registers; the output word counts only where the fifo takes it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (a.bound_0 == b.bound_0 && a.bound_1 == b.bound_1);
      assume (a.fifo_channel == b.fifo_channel && a.fifo_time == b.fifo_time);
    end
    if (started && rst_n) begin
      assert (pop_0_a == pop_0_b);
      assert (pop_1_a == pop_1_b);
      assert (idle_a == idle_b);
      assert (write_a == write_b);
      if (write_a) begin
        assert (channel_a == channel_b);
        assert (time_a == time_b);
      end
    end
  end

endmodule
