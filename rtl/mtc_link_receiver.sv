module mtc_link_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [2:0]  op,
  input  logic [11:0] address,
  input  logic [79:0] data,
  output logic        acknowledge,
  output logic        error,
  output logic [63:0] response,
  output logic        run_set,
  output logic        run_clear,
  input  logic        running,
  output logic        command_valid,
  output logic [2:0]  command_op,
  output logic [11:0] command_address,
  output logic [79:0] command_data,
  input  logic        command_done,
  input  logic [63:0] command_read_data
);

  import mtc_pkg::*;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    RUN_WAIT,
    EXECUTE,
    ANSWER
  } state_t;

  state_t state;
  logic   request_seen;
  logic   run_target;
  logic   answer_load;
  logic   answer_error;

  // the reset value of 1 keeps a request that was high before the reset from being served
  mtc_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
      command_valid <= 1'b0;
      run_set <= 1'b0;
      run_clear <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      run_set <= 1'b0;
      run_clear <= 1'b0;

      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (command_op == OP_RUN) begin
            run_set <= 1'b1;
            state <= RUN_WAIT;
          end else if (command_op == OP_STOP) begin
            run_clear <= 1'b1;
            state <= RUN_WAIT;
          end else if (!running) begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else begin
            command_valid <= 1'b1;
            state <= EXECUTE;
          end
        end

        // the answer waits for the run flop, so the fabric never reads an old clock state after it
        RUN_WAIT: begin
          if (running == run_target) begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end

        EXECUTE: begin
          if (command_done) begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          acknowledge <= 1'b0;
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  assign run_target = (command_op == OP_RUN);

  // command fields, taken once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      command_op <= op;
      command_address <= address;
      command_data <= data;
    end
  end

  // answer
  assign answer_load = (state == DECODE && command_op != OP_RUN && command_op != OP_STOP && !running)
                     || (state == RUN_WAIT && running == run_target)
                     || (state == EXECUTE && command_done);
  assign answer_error = (state == DECODE);

  // no reset here: a reset must not change the answer while the sender may still be sampling it
  always_ff @(posedge clk) begin
    if (answer_load) begin
      error <= answer_error;
      response <= (state == EXECUTE) ? command_read_data : 64'd0;
    end
  end

endmodule
