`ifdef HANDSHAKE_ASSUMED
`define HANDSHAKE
`define HANDSHAKE_INVARIANT(x) assume (x);
`else
`define HANDSHAKE_INVARIANT(x) assert (x);
`endif

`ifdef POINTERS_ASSUMED
`define POINTERS
`define POINTER_INVARIANT(x) assume (x);
`else
`define POINTER_INVARIANT(x) assert (x);
`endif

module fifo_reset_check #(
  parameter int ADDRESS_BITS = 9,
  parameter int BALANCE_BITS = 11,
  parameter int QUIET_STEPS = 120,
  parameter int DRAIN_STEPS = 120
) (
  input logic write_clk,
  input logic read_clk,
  input logic write_reset_in_n,
  input logic read_reset_in_n,
  input logic write_valid,
  input logic read_ready,
  input logic mark
);

  logic write_rst_n;
  logic read_rst_n;
  logic write_ready;
  logic sram_write;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS:0] write_pointer_gray;
  logic [ADDRESS_BITS:0] read_pointer_gray;
  logic write_request;
  logic write_acknowledge;
  logic read_request;
  logic read_acknowledge;
  logic sram_read;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [40:0] sram_data;
  logic read_valid;
  logic read_channel;
  logic [39:0] read_time;
  logic fifo_full;

  // reset release at a clock edge, as the domain reset synchronizers give it
  always_ff @(posedge write_clk or negedge write_reset_in_n) begin
    if (!write_reset_in_n) begin
      write_rst_n <= 1'b0;
    end else begin
      write_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge read_clk or negedge read_reset_in_n) begin
    if (!read_reset_in_n) begin
      read_rst_n <= 1'b0;
    end else begin
      read_rst_n <= 1'b1;
    end
  end

  mtc_fifo_write_side u_write_side (
    .clk               (write_clk),
    .rst_n             (write_rst_n),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .sram_write        (sram_write),
    .sram_address      (write_address),
    .write_pointer_gray(write_pointer_gray),
    .read_pointer_gray (read_pointer_gray),
    .request           (write_request),
    .read_request      (read_request),
    .acknowledge       (write_acknowledge),
    .read_acknowledge  (read_acknowledge)
  );

  mtc_fifo_read_side u_read_side (
    .clk               (read_clk),
    .rst_n             (read_rst_n),
    .sram_read         (sram_read),
    .sram_address      (read_address),
    .sram_data         (sram_data),
    .read_valid        (read_valid),
    .read_channel      (read_channel),
    .read_time         (read_time),
    .read_ready        (read_ready),
    .fifo_full         (fifo_full),
    .read_pointer_gray (read_pointer_gray),
    .write_pointer_gray(write_pointer_gray),
    .request           (read_request),
    .write_request     (write_request),
    .acknowledge       (read_acknowledge),
    .write_acknowledge (write_acknowledge)
  );

  // clock edges and reset assertions, seen at the solver step
  logic started = 1'b0;
  logic write_clk_past = 1'b0;
  logic read_clk_past = 1'b0;
  logic write_rst_n_past = 1'b0;
  logic read_rst_n_past = 1'b0;
  logic write_edge;
  logic read_edge;
  logic write_reset_event;
  logic read_reset_event;

  always @($global_clock) begin
    started <= 1'b1;
    write_clk_past <= write_clk;
    read_clk_past <= read_clk;
    write_rst_n_past <= write_rst_n;
    read_rst_n_past <= read_rst_n;
  end

  assign write_edge = write_clk && !write_clk_past;
  assign read_edge = read_clk && !read_clk_past;
  assign write_reset_event = !write_rst_n && write_rst_n_past;
  assign read_reset_event = !read_rst_n && read_rst_n_past;

  always @* begin
    if (!started) begin
      assume (!write_reset_in_n && !read_reset_in_n);
    end
  end

  // what a port sampled at an edge: its value one step earlier
  logic write_fire_past = 1'b0;
  logic [ADDRESS_BITS-1:0] write_address_past = '0;
  logic take_past = 1'b0;
  logic marked_data_past = 1'b0;
  logic write_fire;
  logic take;
  logic write_fire_at_edge;
  logic take_at_edge;

  assign write_fire = sram_write && write_rst_n;
  assign take = read_valid && read_ready && read_rst_n;

  always @($global_clock) begin
    write_fire_past <= write_fire;
    write_address_past <= write_address;
    take_past <= take;
    marked_data_past <= read_channel;
  end

  assign write_fire_at_edge = write_edge && write_fire_past && write_rst_n;
  assign take_at_edge = read_edge && take_past && read_rst_n;

  // one marked write, chosen by the solver; every other entry reads as unmarked
  logic marked = 1'b0;
  logic marked_present = 1'b0;
  logic [ADDRESS_BITS-1:0] marked_address = '0;
  logic marked_delivered = 1'b0;
  logic stale_by_read_reset = 1'b0;
  logic stale_by_write_reset = 1'b0;
  logic [1:0] stale_read_edges = '0;
  logic read_word_marked = 1'b0;

  always @($global_clock) begin
    if (write_fire_at_edge && mark && !marked) begin
      marked <= 1'b1;
      marked_present <= 1'b1;
      marked_address <= write_address_past;
    end else if (write_fire_at_edge && marked && write_address_past == marked_address) begin
      marked_present <= 1'b0;
    end

    if (marked && read_reset_event) begin
      stale_by_read_reset <= 1'b1;
    end
    if (marked && write_reset_event) begin
      stale_by_write_reset <= 1'b1;
    end
    if (stale_by_write_reset && read_edge && stale_read_edges != 2'd3) begin
      stale_read_edges <= stale_read_edges + 2'd1;
    end

    if (take_at_edge && marked_data_past) begin
      marked_delivered <= 1'b1;
    end
  end

  // macro port b: output registered at a read edge and held between reads
  logic sram_read_past = 1'b0;
  logic [ADDRESS_BITS-1:0] read_address_past = '0;

  always @($global_clock) begin
    sram_read_past <= sram_read && read_rst_n;
    read_address_past <= read_address;
    if (read_edge && sram_read_past) begin
      read_word_marked <= marked && marked_present && read_address_past == marked_address;
    end
  end

  assign sram_data = {read_word_marked, 40'h0};

  // words written and not yet taken since the last reset of either side; a word taken in the first
  // two read edges after a write reset began is not counted, as the request is still on its way
  logic [BALANCE_BITS-1:0] balance = '0;
  logic balance_top = 1'b0;
  logic overdrawn = 1'b0;
  logic [1:0] read_edges_since_write_reset = 2'd3;
  logic counted_take;

  assign counted_take = take_at_edge && read_edges_since_write_reset >= 2'd2;

  always @($global_clock) begin
    if (write_reset_event) begin
      read_edges_since_write_reset <= 2'd0;
    end else if (read_edge && read_edges_since_write_reset != 2'd3) begin
      read_edges_since_write_reset <= read_edges_since_write_reset + 2'd1;
    end

    // the check stops at the top of the balance until the next reset
    if (write_reset_event || read_reset_event) begin
      balance <= '0;
      balance_top <= 1'b0;
      overdrawn <= 1'b0;
    end else if (!balance_top) begin
      if (counted_take && !write_fire_at_edge && balance == '0) begin
        overdrawn <= 1'b1;
      end else if (write_fire_at_edge && !counted_take) begin
        if (balance == '1) begin
          balance_top <= 1'b1;
        end else begin
          balance <= balance + 1'b1;
        end
      end else if (counted_take && !write_fire_at_edge) begin
        balance <= balance - 1'b1;
      end
    end
  end

`ifdef HANDSHAKE
  // handshake flops inside the sides, driven by the probe script after flattening; kept so that
  // a task which reads only some of them still finds them all
  (* keep *) logic write_settled_1;
  (* keep *) logic write_settled_2;
  (* keep *) logic write_armed;
  (* keep *) logic write_read_request_1;
  (* keep *) logic write_read_request_seen;
  (* keep *) logic write_read_acknowledge_1;
  (* keep *) logic write_read_acknowledge_seen;
  (* keep *) logic read_settled_1;
  (* keep *) logic read_settled_2;
  (* keep *) logic read_armed;
  (* keep *) logic read_write_acknowledge_late;
  (* keep *) logic read_write_request_1;
  (* keep *) logic read_write_request_seen;
  (* keep *) logic read_write_acknowledge_1;
  (* keep *) logic read_write_acknowledge_seen;
  // pointers, their copies and the read side's words in flight, also driven by the probe script
  (* keep *) logic [ADDRESS_BITS:0] write_side_pointer;
  (* keep *) logic [ADDRESS_BITS:0] write_side_read_gray_1;
  (* keep *) logic [ADDRESS_BITS:0] write_side_read_gray_2;
  (* keep *) logic [ADDRESS_BITS:0] write_side_read_pointer;
  (* keep *) logic [ADDRESS_BITS:0] read_side_pointer;
  (* keep *) logic [ADDRESS_BITS:0] read_side_write_gray_1;
  (* keep *) logic [ADDRESS_BITS:0] read_side_write_gray_2;
  (* keep *) logic [ADDRESS_BITS:0] read_side_write_pointer;
  (* keep *) logic read_side_pending;
  (* keep *) logic read_side_late;
  (* keep *) logic read_side_data_valid;
  (* keep *) logic [1:0] read_side_stage_count;
  logic write_in_reset;
  logic read_in_reset;

  assign write_in_reset = !write_rst_n;
  assign read_in_reset = !read_rst_n;

  // Whether each side has cleared since the other side's last reset, and how many of its edges
  // followed that reset. They change in the step of the event, so they line up with the flops.
  // In a step with both resets the write reset counts as the earlier one.
  logic read_cleared;
  logic write_cleared;
  logic read_cleared_past = 1'b0;
  logic write_cleared_past = 1'b1;
  logic read_edges_past_1 = 1'b0;
  logic read_edges_past_2 = 1'b0;
  logic write_edges_past_1 = 1'b0;
  logic write_edges_past_2 = 1'b0;
  logic read_write_request_seen_past = 1'b0;
  logic write_read_request_seen_past = 1'b0;
  logic read_edges_after_write_reset_1;
  logic read_edges_after_write_reset_2;
  logic write_edges_after_read_reset_1;
  logic write_edges_after_read_reset_2;

  always @* begin
    if (read_reset_event) begin
      read_cleared = 1'b1;
    end else if (write_reset_event) begin
      read_cleared = 1'b0;
    end else begin
      read_cleared = read_cleared_past || read_edge && read_rst_n_past && read_write_request_seen_past;
    end

    if (read_reset_event) begin
      write_cleared = 1'b0;
    end else if (write_reset_event) begin
      write_cleared = 1'b1;
    end else begin
      write_cleared = write_cleared_past || write_edge && write_rst_n_past && write_read_request_seen_past;
    end

    // at least one and at least two edges
    if (write_reset_event) begin
      read_edges_after_write_reset_1 = 1'b0;
      read_edges_after_write_reset_2 = 1'b0;
    end else begin
      read_edges_after_write_reset_1 = read_edges_past_1 || read_edge;
      read_edges_after_write_reset_2 = read_edge ? read_edges_past_1 : read_edges_past_2;
    end

    if (read_reset_event) begin
      write_edges_after_read_reset_1 = 1'b0;
      write_edges_after_read_reset_2 = 1'b0;
    end else begin
      write_edges_after_read_reset_1 = write_edges_past_1 || write_edge;
      write_edges_after_read_reset_2 = write_edge ? write_edges_past_1 : write_edges_past_2;
    end
  end

  always @($global_clock) begin
    read_cleared_past <= read_cleared;
    write_cleared_past <= write_cleared;
    read_edges_past_1 <= read_edges_after_write_reset_1;
    read_edges_past_2 <= read_edges_after_write_reset_2;
    write_edges_past_1 <= write_edges_after_read_reset_1;
    write_edges_past_2 <= write_edges_after_read_reset_2;
    read_write_request_seen_past <= read_write_request_seen;
    write_read_request_seen_past <= write_read_request_seen;
  end

  // a side that is not blocked two of its edges after the other side's reset has cleared since
  logic read_open;
  logic write_open;

  assign read_open = read_rst_n && !(read_request || read_acknowledge || read_write_acknowledge_seen ||
                                     read_write_acknowledge_late || read_write_request_seen);
  assign write_open = write_rst_n && !(write_request || write_acknowledge || write_read_acknowledge_seen ||
                                       write_read_request_seen);

  always @* begin
    if (started) begin
      `HANDSHAKE_INVARIANT(!read_open || !read_edges_after_write_reset_2 || read_cleared)
      `HANDSHAKE_INVARIANT(!write_open || !write_edges_after_read_reset_2 || write_cleared)

`ifndef CLEARING_ONLY
      // four-phase states of both handshakes
`include "handshake_invariants.svh"
`endif
    end
  end
`endif

`ifdef POINTERS
  localparam int DEPTH = 2 ** ADDRESS_BITS;

  function automatic logic [ADDRESS_BITS:0] binary(input logic [ADDRESS_BITS:0] gray);
    for (int i = 0; i <= ADDRESS_BITS; i++) begin
      binary[i] = ^(gray >> i);
    end
  endfunction

  // each pointer and copy as its distance behind the write pointer, modulo twice the depth
  logic [ADDRESS_BITS:0] write_gray_lag;
  logic [ADDRESS_BITS:0] read_side_write_1_lag;
  logic [ADDRESS_BITS:0] read_side_write_2_lag;
  logic [ADDRESS_BITS:0] read_side_write_lag;
  logic [ADDRESS_BITS:0] read_lag;
  logic [ADDRESS_BITS:0] read_gray_lag;
  logic [ADDRESS_BITS:0] write_side_read_1_lag;
  logic [ADDRESS_BITS:0] write_side_read_2_lag;
  logic [ADDRESS_BITS:0] write_side_read_lag;
  logic [ADDRESS_BITS:0] read_gray_behind_read;

  assign write_gray_lag = write_side_pointer - binary(write_pointer_gray);
  assign read_side_write_1_lag = write_side_pointer - binary(read_side_write_gray_1);
  assign read_side_write_2_lag = write_side_pointer - binary(read_side_write_gray_2);
  assign read_side_write_lag = write_side_pointer - read_side_write_pointer;
  assign read_lag = write_side_pointer - read_side_pointer;
  assign read_gray_lag = write_side_pointer - binary(read_pointer_gray);
  assign write_side_read_1_lag = write_side_pointer - binary(write_side_read_gray_1);
  assign write_side_read_2_lag = write_side_pointer - binary(write_side_read_gray_2);
  assign write_side_read_lag = write_side_pointer - write_side_read_pointer;
  assign read_gray_behind_read = read_side_pointer - binary(read_pointer_gray);

  always @* begin
    if (started) begin
`include "pointer_invariants.svh"
    end
  end
`endif

`ifdef SAFETY
`ifdef POINTERS
  // The balance as it stands after this step's events, when the flops have already moved. A word
  // still in the grade's late read stage while the write side's request is seen is dropped.
  logic [BALANCE_BITS-1:0] balance_next;
  logic balance_top_next;
  logic [BALANCE_BITS:0] words_held;

  always @* begin
    balance_next = balance;
    balance_top_next = balance_top;
    if (write_reset_event || read_reset_event) begin
      balance_next = '0;
      balance_top_next = 1'b0;
    end else if (!balance_top) begin
      if (write_fire_at_edge && !counted_take) begin
        if (balance == '1) begin
          balance_top_next = 1'b1;
        end else begin
          balance_next = balance + 1'b1;
        end
      end else if (counted_take && !write_fire_at_edge && balance != '0) begin
        balance_next = balance - 1'b1;
      end
    end
  end

  assign words_held = read_lag + read_side_pending + (read_side_late && !read_write_request_seen) + read_side_data_valid +
                      read_side_stage_count;
`endif

  always @* begin
    if (started) begin
`ifndef COUNT_ONLY
      // a marked word is never taken after a read side reset that followed its write
      if (take_at_edge && marked_data_past) assert (!stale_by_read_reset);
      // nor from the third read edge after a write side reset that followed its write
      if (take_at_edge && marked_data_past) assert (!(stale_by_write_reset && stale_read_edges >= 2'd2));
      // a marked word is taken at most once
      if (take_at_edge && marked_data_past) assert (!marked_delivered);
`endif
`ifndef MARKED_ONLY
      // no more words are taken since a reset than were written since it
      assert (!overdrawn);
`ifdef POINTERS
      // once both sides have cleared, the balance covers every word written and not yet taken
      assert (!(read_cleared && write_cleared) || balance_top_next || words_held <= balance_next);
`endif
`endif
    end
  end
`endif

`ifdef LIVENESS
  // both clocks run, with rising edges at most three steps apart
  logic [1:0] write_idle = '0;
  logic [1:0] read_idle = '0;
  logic [7:0] quiet = '0;

  always @($global_clock) begin
    write_idle <= write_edge ? 2'd0 : write_idle + 2'd1;
    read_idle <= read_edge ? 2'd0 : read_idle + 2'd1;
    if (!write_rst_n || !read_rst_n) begin
      quiet <= '0;
    end else if (quiet != 8'hff) begin
      quiet <= quiet + 8'd1;
    end
  end

  always @* begin
    assume (write_idle != 2'd3);
    assume (read_idle != 2'd3);
    assume (read_ready);
    assume (!write_valid || (quiet > QUIET_STEPS && quiet <= QUIET_STEPS + 8));
    if (started && quiet > QUIET_STEPS && write_rst_n && read_rst_n) begin
      // both handshakes are over and the write side takes a word
      assert (!write_request && !write_acknowledge && !read_request && !read_acknowledge);
      assert (write_ready);
    end
    // the words written at the start of a quiet period are all delivered
    if (started && quiet > QUIET_STEPS + DRAIN_STEPS && write_rst_n && read_rst_n) begin
      assert (balance == '0 && !balance_top);
    end
  end
`endif

endmodule
