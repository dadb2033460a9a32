module mtc_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tag_valid,
  input  logic        tag_channel,
  input  logic [39:0] tag_time,
  input  logic [11:0] tag_micro,
  input  logic        command_valid,
  input  logic [2:0]  command_op,
  input  logic [3:0]  command_address,
  input  logic [79:0] command_data,
  output logic        command_done,
  output logic [31:0] read_data,
  output logic        fifo_write,
  output logic        fifo_channel,
  output logic [39:0] fifo_time,
  input  logic        fifo_ready
);

  logic        capture_valid;
  logic [1:0]  capture_in;
  logic        capture_channel;
  logic [39:0] capture_time;
  logic [11:0] capture_micro;

  logic [15:0] offset_0;
  logic [15:0] offset_1;
  logic [11:0] gate_low_0;
  logic [11:0] gate_high_0;
  logic [11:0] gate_low_1;
  logic [11:0] gate_high_1;
  logic [11:0] gate_low;
  logic [11:0] gate_high;

  logic        in_gate;
  logic [16:0] low_sum_0;
  logic [16:0] low_sum_1;
  logic [23:0] high_next;
  logic        adjusted_valid;
  logic [1:0]  adjusted_pass;
  logic [1:0]  adjusted_gated;
  logic [39:0] adjusted_sum_0;
  logic [39:0] adjusted_sum_1;

  logic [1:0]  tag_in;
  logic [1:0]  gated;
  logic [1:0]  dropped;
  logic [1:0]  push;
  logic [1:0]  full;
  logic        head_valid_0;
  logic        head_valid_1;
  logic [39:0] head_time_0;
  logic [39:0] head_time_1;
  logic        pop_0;
  logic        pop_1;
  logic        merge_idle;
  logic        merge_empty;
  logic        flush;

  // pin capture, with a valid flag per channel for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_in <= '0;
    end else begin
      capture_valid <= tag_valid;
      capture_in <= {tag_valid & tag_channel, tag_valid & ~tag_channel};
    end
  end

  always_ff @(posedge clk) begin
    capture_channel <= tag_channel;
    capture_time <= tag_time;
    capture_micro <= tag_micro;
  end

  // offset and gate
  assign gate_low = capture_channel ? gate_low_1 : gate_low_0;
  assign gate_high = capture_channel ? gate_high_1 : gate_high_0;
  assign in_gate = capture_micro >= gate_low && capture_micro <= gate_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjusted_valid <= 1'b0;
      adjusted_pass <= '0;
      adjusted_gated <= '0;
    end else begin
      adjusted_valid <= capture_valid;
      adjusted_pass <= capture_in & {2{in_gate}};
      adjusted_gated <= capture_in & {2{~in_gate}};
    end
  end

  // offset add as a 16-bit add that selects the upper 24 bits or their increment
  // both sums are kept: the own one is the adjusted time, the other one feeds the merge bound
  assign low_sum_0 = {1'b0, capture_time[15:0]} + {1'b0, offset_0};
  assign low_sum_1 = {1'b0, capture_time[15:0]} + {1'b0, offset_1};
  assign high_next = capture_time[39:16] + 24'd1;

  always_ff @(posedge clk) begin
    adjusted_sum_0 <= {low_sum_0[16] ? high_next : capture_time[39:16], low_sum_0[15:0]};
    adjusted_sum_1 <= {low_sum_1[16] ? high_next : capture_time[39:16], low_sum_1[15:0]};
  end

  // queue entry, every counter event straight from a flop or one gate behind it
  assign tag_in = capture_in;
  assign gated = adjusted_gated;
  assign push = adjusted_pass & ~full;
  assign dropped = adjusted_pass & full;

  mtc_ingress_queue u_queue_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push[0]),
    .push_time (adjusted_sum_0),
    .pop       (pop_0),
    .head_valid(head_valid_0),
    .head_time (head_time_0),
    .full      (full[0])
  );

  mtc_ingress_queue u_queue_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push[1]),
    .push_time (adjusted_sum_1),
    .pop       (pop_1),
    .head_valid(head_valid_1),
    .head_time (head_time_1),
    .full      (full[1])
  );

  // merge
  mtc_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .seen_valid  (adjusted_valid),
    .seen_sum_0  (adjusted_sum_0),
    .seen_sum_1  (adjusted_sum_1),
    .head_valid_0(head_valid_0),
    .head_time_0 (head_time_0),
    .head_valid_1(head_valid_1),
    .head_time_1 (head_time_1),
    .pop_0       (pop_0),
    .pop_1       (pop_1),
    .idle        (merge_idle),
    .fifo_write  (fifo_write),
    .fifo_channel(fifo_channel),
    .fifo_time   (fifo_time),
    .fifo_ready  (fifo_ready)
  );

  assign merge_empty = !head_valid_0 && !head_valid_1 && merge_idle;

  // settings, counters and commands
  mtc_tdc_registers u_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_address(command_address),
    .command_data   (command_data),
    .command_done   (command_done),
    .read_data      (read_data),
    .tag_in         (tag_in),
    .gated          (gated),
    .dropped        (dropped),
    .merge_empty    (merge_empty),
    .flush          (flush),
    .offset_0       (offset_0),
    .offset_1       (offset_1),
    .gate_low_0     (gate_low_0),
    .gate_high_0    (gate_high_0),
    .gate_low_1     (gate_low_1),
    .gate_high_1    (gate_high_1)
  );

endmodule
