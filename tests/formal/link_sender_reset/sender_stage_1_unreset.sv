module mtc_reset_sync_stage_1_unreset (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);
  logic stage_1;
  logic stage_2;
  always_ff @(posedge clk) begin
    stage_1 <= 1'b1;
  end
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_2 <= 1'b0;
    end else begin
      stage_2 <= stage_1;
    end
  end
  assign rst_out_n = stage_2;
endmodule
module mtc_link_sender_stage_1_unreset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        start,
  output logic        ready,
  output logic        done,
  output logic        done_error,
  output logic        target_in_reset,
  output logic        request,
  input  logic        acknowledge,
  input  logic        error,
  input  logic        target_rst_n
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    WAIT,
    RELEASE
  } state_t;

  state_t state;
  logic   acknowledge_seen;
  logic   target_reset_local_n;
  logic   request_hold_n;
  logic   request_clear_n;
  logic   request_rst_n;
  logic   reject;
  logic   finish;

  // target reset brought onto our clock, asserted at once and at least two edges long
  mtc_reset_sync u_target_reset_sync (
    .clk      (clk),
    .rst_in_n (target_rst_n),
    .rst_out_n(target_reset_local_n)
  );

  // a second stage pair holds the request low until the state machine has seen the reset end;
  // in scan mode it takes the port reset, so shifting the first pair never resets it
  assign request_hold_n = scan_mode ? target_rst_n : target_reset_local_n;

  mtc_reset_sync_stage_1_unreset u_request_reset_sync (
    .clk      (clk),
    .rst_in_n (request_hold_n),
    .rst_out_n(request_clear_n)
  );

  // these synchronizers run through a fabric reset, so they are valid when it ends
  mtc_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_target_state_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (~target_reset_local_n),
    .q    (target_in_reset)
  );

  mtc_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  assign ready = (state == IDLE && !request && !acknowledge_seen) || target_in_reset;
  assign reject = start && target_in_reset;
  assign finish = (state == SETUP && target_in_reset) || (state == WAIT && (target_in_reset || acknowledge_seen));

  // handshake state, reset with the fabric
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= reject || finish;

      case (state)
        IDLE: begin
          if (start && !target_in_reset && ready) begin
            state <= SETUP;
          end else if (request && acknowledge_seen) begin
            state <= RELEASE;
          end
        end

        SETUP: begin
          state <= finish ? RELEASE : WAIT;
        end

        WAIT: begin
          if (finish) begin
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!acknowledge_seen && !target_in_reset) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the request is cleared by the target reset but survives a fabric reset, which leaves it to
  // be finished from IDLE; after a target reset it stays low until target_in_reset has fallen,
  // so a request raised before the reset was seen can never reach the receiver as a pulse
  assign request_rst_n = scan_mode ? target_rst_n : request_clear_n;

  always_ff @(posedge clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (state == SETUP && !target_in_reset) begin
      request <= 1'b1;
    end else if (finish || (state == IDLE && acknowledge_seen)) begin
      request <= 1'b0;
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (reject) begin
      done_error <= 1'b1;
    end else if (finish) begin
      done_error <= target_in_reset || error;
    end
  end

endmodule
