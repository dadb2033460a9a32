module mtc_ingress_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [39:0] push_time,
  input  logic        pop,
  output logic        head_valid,
  output logic [39:0] head_time,
  output logic        full
);

  localparam int DEPTH = 8;

  logic [39:0] entry [DEPTH];
  logic [3:0]  count;
  logic [2:0]  write_pointer;
  logic [7:0]  read_select;
  logic [3:0]  count_kept;
  logic [3:0]  count_popped;
  logic [7:0]  next_select;
  logic [39:0] next_time;

  // entries stay in place behind a one-hot read pointer, and the head is a register copy of the entry at the
  // pointer, so that the merge compares flops and its decision drives only the pointers and the head
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_time;
    end
  end

  assign next_select = {read_select[6:0], read_select[7]};

  always_comb begin
    next_time = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_time = next_time | ({40{next_select[i]}} & entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && count != 4'd1) begin
      head_time <= next_time;
    end else if (pop || count == '0) begin
      head_time <= push_time;
    end
  end

  // the count and full flag for both outcomes of the late pop, which only chooses between them
  // full is registered for the drop counters
  assign count_kept = count + {3'b000, push};
  assign count_popped = count + {3'b000, push} - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_select <= 8'd1;
      full <= 1'b0;
    end else begin
      count <= pop ? count_popped : count_kept;
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_select <= next_select;
      end
      full <= ~pop & (full | (push & count == 4'(DEPTH - 1)));
    end
  end

  full_count: assert property (@(posedge clk) disable iff (!rst_n) full == (count == 4'(DEPTH)));
  no_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(push && full));

  one_hot_head: assert property (@(posedge clk) disable iff (!rst_n) $onehot(read_select));

  head_copy: assert property (@(posedge clk) disable iff (!rst_n) count != '0 |-> head_time == entry[$clog2(read_select)]);

  assign head_valid = count != '0;

endmodule
