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

  // x is earlier than y when (y - x) mod 2^40 lies in [1, 2^39 - 1]
  function automatic logic earlier(input logic [39:0] x, input logic [39:0] y);
    logic [39:0] difference;
    difference = y - x;
    return !difference[39] && difference != '0;
  endfunction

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
  assign one_first = earlier(head_time_1, head_time_0);
  assign zero_in_bound = !earlier(bound_0, head_time_0);
  assign one_in_bound = earlier(head_time_1, bound_1);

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

  always_ff @(posedge clk) begin
    if (pop_0 || pop_1) begin
      fifo_channel <= pop_1;
      fifo_time <= pop_1 ? head_time_1 : head_time_0;
    end
  end

  assign fifo_write = output_valid && fifo_ready;
  assign idle = !output_valid;

endmodule
