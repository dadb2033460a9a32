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
  logic [3:0]  write_index;

  assign write_index = count - {3'b000, pop};

  // entries shift towards the head, so the head is a flop in front of the merge compare
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == 4'(i)) begin
        entry[i] <= push_time;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {3'b000, push} - {3'b000, pop};
    end
  end

  assign head_valid = count != '0;
  assign head_time = entry[0];
  assign full = count == 4'(DEPTH);

endmodule
