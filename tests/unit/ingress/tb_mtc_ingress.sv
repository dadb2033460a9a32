`timescale 1ns / 1ps

module tb_mtc_ingress;

  import mtc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tag_valid = 1'b0;
  logic        tag_channel = 1'b0;
  logic [39:0] tag_time = '0;
  logic [11:0] tag_micro = '0;
  logic        command_valid = 1'b0;
  logic [2:0]  command_op = '0;
  logic [3:0]  command_address = '0;
  logic [79:0] command_data = '0;
  logic        command_done;
  logic [31:0] read_data;
  logic        fifo_write;
  logic        fifo_channel;
  logic [39:0] fifo_time;
  logic        fifo_ready = 1'b0;

  mtc_ingress dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tag_valid      (tag_valid),
    .tag_channel    (tag_channel),
    .tag_time       (tag_time),
    .tag_micro      (tag_micro),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_address(command_address),
    .command_data   (command_data),
    .command_done   (command_done),
    .read_data      (read_data),
    .fifo_write     (fifo_write),
    .fifo_channel   (fifo_channel),
    .fifo_time      (fifo_time),
    .fifo_ready     (fifo_ready)
  );

  always #5 clk = ~clk;

  // bench model state
  typedef struct {
    longint      sample_edge;
    bit          channel;
    logic [39:0] raw;
    logic [39:0] sum_0;
    logic [39:0] sum_1;
    bit          in_gate;
  } presented_t;

  presented_t  presented [$];
  int          expected_0 [$];
  int          expected_1 [$];
  longint      edge_count = 0;
  int          errors = 0;
  int          tests_passed = 0;
  int          tests_failed = 0;
  int          outputs = 0;
  int          skipped [2];
  int          tags_in [2];
  int          tags_gated [2];
  logic [15:0] offset [2];
  logic [11:0] gate_low [2];
  logic [11:0] gate_high [2];
  bit          drops_allowed = 1'b0;
  bit          release_check = 1'b1;
  bit          order_valid = 1'b0;
  logic [39:0] last_time;
  bit          last_channel;
  bit          flushing = 1'b0;
  longint      flush_done_edge = -1;
  longint      last_write_edge = -1;
  bit          ready_random = 1'b0;
  bit          ready_low = 1'b0;

  function automatic bit earlier(input logic [39:0] x, input logic [39:0] y);
    logic [39:0] difference;
    difference = y - x;
    return !difference[39] && difference != '0;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // fifo ready, registered in the real write side, which reports full while in reset
  always @(posedge clk) begin
    if (!rst_n || ready_low) begin
      fifo_ready <= 1'b0;
    end else if (ready_random) begin
      fifo_ready <= ($urandom % 3) != 0;
    end else begin
      fifo_ready <= 1'b1;
    end
  end

  // output monitor
  function automatic int pending_other(input bit channel, input longint last_edge);
    int count;
    count = 0;
    if (channel) begin
      foreach (expected_0[i]) begin
        if (presented[expected_0[i]].sample_edge <= last_edge) begin
          count++;
        end
      end
    end else begin
      foreach (expected_1[i]) begin
        if (presented[expected_1[i]].sample_edge <= last_edge) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  task automatic check_release(input bit channel, input logic [39:0] adjusted, input longint decision_edge);
    int          newest;
    logic [39:0] bound;
    bit          allowed;
    newest = -1;
    for (int i = presented.size() - 1; i >= 0; i--) begin
      if (presented[i].sample_edge <= decision_edge - 3) begin
        newest = i;
        break;
      end
    end
    if (newest < 0) begin
      fail($sformatf("tag %0h left before any tag reached a queue", adjusted));
      return;
    end
    if (channel) begin
      bound = presented[newest].sum_0;
      allowed = earlier(adjusted, bound);
    end else begin
      bound = presented[newest].sum_1;
      allowed = !earlier(bound, adjusted);
    end
    if (!allowed && pending_other(channel, decision_edge - 3) == 0) begin
      fail($sformatf("channel %0d tag %0h left past its bound %0h", channel, adjusted, bound));
    end
  endtask

  task automatic check_output(input bit channel, input logic [39:0] adjusted);
    int index;
    if (order_valid) begin
      if (earlier(adjusted, last_time) || (adjusted == last_time && last_channel && !channel)) begin
        fail($sformatf("order: channel %0d %0h after channel %0d %0h", channel, adjusted, last_channel, last_time));
      end
    end
    order_valid = 1'b1;
    last_time = adjusted;
    last_channel = channel;
    if (release_check && !flushing) begin
      check_release(channel, adjusted, edge_count);
    end
    if (channel) begin
      while (drops_allowed && expected_1.size() > 0 && presented[expected_1[0]].sum_1 != adjusted) begin
        void'(expected_1.pop_front());
        skipped[1]++;
      end
      if (expected_1.size() == 0) begin
        fail($sformatf("unexpected channel 1 tag %0h", adjusted));
        return;
      end
      index = expected_1.pop_front();
      if (presented[index].sum_1 != adjusted) begin
        fail($sformatf("channel 1 tag %0h, expected %0h", adjusted, presented[index].sum_1));
      end
    end else begin
      while (drops_allowed && expected_0.size() > 0 && presented[expected_0[0]].sum_0 != adjusted) begin
        void'(expected_0.pop_front());
        skipped[0]++;
      end
      if (expected_0.size() == 0) begin
        fail($sformatf("unexpected channel 0 tag %0h", adjusted));
        return;
      end
      index = expected_0.pop_front();
      if (presented[index].sum_0 != adjusted) begin
        fail($sformatf("channel 0 tag %0h, expected %0h", adjusted, presented[index].sum_0));
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({fifo_write, command_done})) begin
        fail("control output unknown after reset");
      end
      if (fifo_write) begin
        outputs++;
        last_write_edge = edge_count;
        check_output(fifo_channel, fifo_time);
      end
    end
  end

  // stimulus
  task automatic next_cycle();
    @(posedge clk);
    #1;
    tag_valid = 1'b0;
    command_valid = 1'b0;
  endtask

  task automatic apply_model(input logic [79:0] data);
    offset[0] = data[15:0];
    offset[1] = data[31:16];
    gate_low[0] = data[43:32];
    gate_high[0] = data[55:44];
    gate_low[1] = data[67:56];
    gate_high[1] = data[79:68];
  endtask

  // drives one tag in the current cycle, sampled at the next edge
  task automatic present(input bit channel, input logic [39:0] raw, input logic [11:0] micro);
    presented_t entry;
    tag_valid = 1'b1;
    tag_channel = channel;
    tag_time = raw;
    tag_micro = micro;
    entry.sample_edge = edge_count + 1;
    entry.channel = channel;
    entry.raw = raw;
    entry.sum_0 = raw + {24'h0, offset[0]};
    entry.sum_1 = raw + {24'h0, offset[1]};
    entry.in_gate = micro >= gate_low[channel] && micro <= gate_high[channel];
    presented.push_back(entry);
    tags_in[channel]++;
    if (!entry.in_gate) begin
      tags_gated[channel]++;
    end else if (channel) begin
      expected_1.push_back(presented.size() - 1);
    end else begin
      expected_0.push_back(presented.size() - 1);
    end
  endtask

  task automatic command(input logic [2:0] op, input logic [3:0] address, input logic [79:0] data, output logic [31:0] result);
    int waited;
    next_cycle();
    command_valid = 1'b1;
    command_op = op;
    command_address = address;
    command_data = data;
    if (op == OP_APPLY) begin
      apply_model(data);
    end
    if (op == OP_FLUSH) begin
      flushing = 1'b1;
    end
    waited = 0;
    @(posedge clk);
    #1;
    command_valid = 1'b0;
    forever begin
      @(negedge clk);
      if (command_done) begin
        break;
      end
      waited++;
      if (waited > 5000) begin
        fail($sformatf("command %0d never completed", op));
        break;
      end
    end
    result = read_data;
    if (op == OP_FLUSH) begin
      flush_done_edge = edge_count;
      flushing = 1'b0;
      order_valid = 1'b0;
    end
  endtask

  task automatic read_register(input logic [3:0] address, output logic [31:0] value);
    command(OP_READ, address, '0, value);
  endtask

  task automatic apply_settings(input logic [15:0] offset_0, input logic [15:0] offset_1, input logic [11:0] low_0,
                                input logic [11:0] high_0, input logic [11:0] low_1, input logic [11:0] high_1);
    logic [31:0] ignored;
    command(OP_APPLY, '0, {high_1, low_1, high_0, low_0, offset_1, offset_0}, ignored);
  endtask

  task automatic flush_queues();
    logic [31:0] ignored;
    command(OP_FLUSH, '0, '0, ignored);
    idle(5);
    if (last_write_edge > flush_done_edge) begin
      fail("FLUSH completed before its last tag was written");
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  // reset with a tag in the first cycle after release
  task automatic reset_dut(input bit with_first_tag);
    next_cycle();
    rst_n = 1'b0;
    presented.delete();
    expected_0.delete();
    expected_1.delete();
    for (int c = 0; c < 2; c++) begin
      skipped[c] = 0;
      tags_in[c] = 0;
      tags_gated[c] = 0;
      offset[c] = '0;
      gate_low[c] = 12'h000;
      gate_high[c] = 12'hFFF;
    end
    order_valid = 1'b0;
    repeat (3) begin
      next_cycle();
    end
    rst_n = 1'b1;
    if (with_first_tag) begin
      present(1'b0, 40'd5, 12'd7);
    end
  endtask

  // no tag that may leave is held, and none that must wait has left
  task automatic check_settled();
    int          newest;
    logic [39:0] head;
    if (drops_allowed) begin
      return;
    end
    newest = presented.size() - 1;
    if (expected_0.size() > 0 && expected_1.size() > 0) begin
      fail("both queues hold tags after settling");
    end else if (expected_0.size() > 0) begin
      head = presented[expected_0[0]].sum_0;
      if (!earlier(presented[newest].sum_1, head)) begin
        fail($sformatf("channel 0 tag %0h held below its bound", head));
      end
    end else if (expected_1.size() > 0) begin
      head = presented[expected_1[0]].sum_1;
      if (earlier(head, presented[newest].sum_0)) begin
        fail($sformatf("channel 1 tag %0h held below its bound", head));
      end
    end
  endtask

  // counters against the model, after a flush
  task automatic check_counters();
    logic [31:0] value;
    int          drops;
    for (int c = 0; c < 2; c++) begin
      read_register(TDC_TAGS_IN_0 + 4'(c), value);
      if (value != 32'(tags_in[c])) begin
        fail($sformatf("TAGS_IN_%0d %0d, expected %0d", c, value, tags_in[c]));
      end
      read_register(TDC_GATED_0 + 4'(c), value);
      if (value != 32'(tags_gated[c])) begin
        fail($sformatf("GATED_%0d %0d, expected %0d", c, value, tags_gated[c]));
      end
      drops = skipped[c] + (c == 0 ? expected_0.size() : expected_1.size());
      read_register(TDC_QUEUE_DROPS_0 + 4'(c), value);
      if (value != 32'(drops)) begin
        fail($sformatf("QUEUE_DROPS_%0d %0d, expected %0d", c, value, drops));
      end
      if (!drops_allowed && drops != 0) begin
        fail($sformatf("channel %0d lost %0d tags", c, drops));
      end
    end
  endtask

  task automatic finish_test(input string name, input int errors_before);
    idle(20);
    check_settled();
    flush_queues();
    idle(10);
    check_counters();
    if (errors == errors_before) begin
      tests_passed++;
      $display("PASS %s (%0d tags out)", name, outputs);
    end else begin
      tests_failed++;
      $display("FAIL %s", name);
    end
  endtask

  // random stream with up to gap idle cycles between tags
  task automatic stream(input int count, input logic [39:0] start, input int step, input int gap, input int channel_bias);
    logic [39:0] now;
    now = start;
    for (int i = 0; i < count; i++) begin
      next_cycle();
      present(($urandom % 100) < channel_bias, now, 12'($urandom));
      now = now + 40'($urandom % 32'(step + 1));
      if (gap > 0) begin
        idle($urandom % (gap + 1));
      end
    end
  endtask

  // tests
  task automatic test_reset_values();
    int          errors_at_start;
    logic [31:0] value;
    logic [31:0] wanted [16];
    errors_at_start = errors;
    reset_dut(1'b0);
    foreach (wanted[i]) begin
      wanted[i] = '0;
    end
    wanted[TDC_APPLIED_GATE_0] = GATE_RESET;
    wanted[TDC_APPLIED_GATE_1] = GATE_RESET;
    for (int i = 0; i < 16; i++) begin
      read_register(4'(i), value);
      if (value !== wanted[i]) begin
        fail($sformatf("register %0d reads %0h after reset, expected %0h", i, value, wanted[i]));
      end
    end
    finish_test("reset values", errors_at_start);
  endtask

  task automatic test_merge_order();
    int errors_at_start;
    errors_at_start = errors;
    reset_dut(1'b1);
    stream(3000, 40'd100, 20, 0, 50);
    finish_test("merge order, equal offsets", errors_at_start);
  endtask

  task automatic test_offsets_gates();
    int          errors_at_start;
    logic [31:0] value;
    errors_at_start = errors;
    reset_dut(1'b1);
    apply_settings(16'd37, 16'd500, 12'd100, 12'd3000, 12'd0, 12'hFFF);
    read_register(TDC_APPLIED_OFFSETS, value);
    if (value != {16'd500, 16'd37}) begin
      fail($sformatf("APPLIED_OFFSETS %0h", value));
    end
    read_register(TDC_APPLIED_GATE_0, value);
    if (value != {4'h0, 12'd3000, 4'h0, 12'd100}) begin
      fail($sformatf("APPLIED_GATE_0 %0h", value));
    end
    stream(2000, 40'd5000, 400, 1, 50);
    idle(20);
    apply_settings(16'hFFFF, 16'hFFFF, 12'd0, 12'hFFF, 12'd10, 12'd5);
    stream(1000, 40'd2000000, 300, 0, 50);
    idle(20);
    apply_settings(16'd0, 16'd9, 12'd2048, 12'd2048, 12'd4095, 12'd4095);
    stream(500, 40'd4000000, 30, 0, 50);
    for (int i = 0; i < 20; i++) begin
      next_cycle();
      present(1'(i), 40'd5000000 + 40'(i), i[0] ? 12'd4095 : 12'd2048);
    end
    finish_test("offsets and gates", errors_at_start);
  endtask

  task automatic test_bound_one_cycle_apart();
    int          errors_at_start;
    logic [39:0] now;
    errors_at_start = errors;
    reset_dut(1'b1);
    apply_settings(16'd10, 16'd0, 12'd0, 12'hFFF, 12'd0, 12'hFFF);
    now = 40'd100;
    for (int i = 0; i < 400; i++) begin
      next_cycle();
      present(1'b0, now, 12'd1);
      next_cycle();
      present(1'b1, now + 40'd1, 12'd1);
      now = now + 40'($urandom % 15);
      idle($urandom % 3);
    end
    idle(20);
    check_settled();
    apply_settings(16'd0, 16'd10, 12'd0, 12'hFFF, 12'd0, 12'hFFF);
    now = now + 40'd1000;
    for (int i = 0; i < 400; i++) begin
      next_cycle();
      present(1'b1, now, 12'd1);
      next_cycle();
      now = now + 40'($urandom % 12);
      present(1'b0, now, 12'd1);
      now = now + 40'($urandom % 15);
    end
    finish_test("bound with unequal offsets, tags one cycle apart", errors_at_start);
  endtask

  task automatic test_ties();
    int          errors_at_start;
    logic [39:0] now;
    errors_at_start = errors;
    reset_dut(1'b1);
    apply_settings(16'd5, 16'd5, 12'd0, 12'hFFF, 12'd0, 12'hFFF);
    now = 40'd1000;
    for (int i = 0; i < 300; i++) begin
      next_cycle();
      present(i[0], now, 12'd1);
      next_cycle();
      present(!i[0], now, 12'd1);
      if (i % 3 == 0) begin
        next_cycle();
        present(1'b1, now, 12'd1);
      end
      now = now + 40'd1 + 40'($urandom % 2);
      idle($urandom % 2);
    end
    idle(20);
    check_settled();
    apply_settings(16'd3, 16'd0, 12'd0, 12'hFFF, 12'd0, 12'hFFF);
    now = now + 40'd10;
    for (int i = 0; i < 300; i++) begin
      next_cycle();
      present(1'b0, now, 12'd1);
      next_cycle();
      present(1'b1, now + 40'd3, 12'd1);
      now = now + 40'd3;
    end
    finish_test("ties", errors_at_start);
  endtask

  task automatic test_silent_channel();
    int errors_at_start;
    int outputs_before;
    errors_at_start = errors;
    reset_dut(1'b1);
    drops_allowed = 1'b1;
    apply_settings(16'd200, 16'd0, 12'd0, 12'hFFF, 12'd0, 12'hFFF);
    outputs_before = outputs;
    stream(3000, 40'd10000, 10, 0, 0);
    idle(20);
    if (outputs - outputs_before < 300) begin
      fail($sformatf("silent channel: only %0d tags left a full queue", outputs - outputs_before));
    end
    if (skipped[0] == 0) begin
      fail("silent channel: the queue never filled");
    end
    finish_test("silent channel with a full queue", errors_at_start);
    drops_allowed = 1'b0;
  endtask

  task automatic test_flush();
    int          errors_at_start;
    int          outputs_before;
    logic [39:0] now;
    errors_at_start = errors;
    reset_dut(1'b1);
    apply_settings(16'd5000, 16'd0, 12'd0, 12'hFFF, 12'd0, 12'hFFF);
    now = 40'd20000;
    for (int i = 0; i < 6; i++) begin
      next_cycle();
      present(1'b0, now, 12'd1);
      now = now + 40'd7;
    end
    idle(30);
    if (expected_0.size() != 6) begin
      fail($sformatf("flush: %0d of 6 held tags left errors_at_start FLUSH", 6 - expected_0.size()));
    end
    check_settled();
    outputs_before = outputs;
    flush_queues();
    if (outputs - outputs_before != 6 || expected_0.size() != 0) begin
      fail($sformatf("flush: %0d of 6 tags sent", outputs - outputs_before));
    end

    // flush while the fifo refuses tags
    for (int i = 0; i < 8; i++) begin
      next_cycle();
      present(1'b0, now, 12'd1);
      now = now + 40'd3;
    end
    ready_random = 1'b1;
    release_check = 1'b0;
    idle(10);
    flush_queues();
    if (expected_0.size() != 0) begin
      fail("flush under stalls left tags behind");
    end
    ready_random = 1'b0;
    release_check = 1'b1;

    // flush that must wait for the fifo to take its last tag
    next_cycle();
    present(1'b0, now, 12'd1);
    idle(10);
    ready_low = 1'b1;
    fork
      flush_queues();
      begin
        repeat (30) begin
          @(negedge clk);
        end
        if (!flushing) begin
          fail("FLUSH completed while its last tag waited for the fifo");
        end
        ready_low = 1'b0;
      end
    join
    if (expected_0.size() != 0) begin
      fail("flush behind a full fifo left tags behind");
    end

    // flush of empty queues
    outputs_before = outputs;
    flush_queues();
    if (outputs != outputs_before) begin
      fail("flush of empty queues sent a tag");
    end
    finish_test("flush", errors_at_start);
  endtask

  task automatic test_wrap();
    int errors_at_start;
    errors_at_start = errors;
    reset_dut(1'b0);
    apply_settings(16'd0, 16'd30, 12'd0, 12'hFFF, 12'd0, 12'hFFF);
    stream(2000, 40'hFF_FFFF_F000, 40, 0, 50);
    finish_test("wrap of the 40-bit time", errors_at_start);
  endtask

  task automatic test_random_stalls();
    int errors_at_start;
    errors_at_start = errors;
    reset_dut(1'b1);
    drops_allowed = 1'b1;
    release_check = 1'b0;
    ready_random = 1'b1;
    apply_settings(16'd40, 16'd3, 12'd200, 12'd3900, 12'd0, 12'd4000);
    stream(6000, 40'd777, 25, 1, 60);
    ready_random = 1'b0;
    finish_test("random fifo stalls", errors_at_start);
    drops_allowed = 1'b0;
    release_check = 1'b1;
  endtask

  task automatic test_apply_mid_stream();
    int          errors_at_start;
    logic [39:0] now;
    logic [79:0] data;
    errors_at_start = errors;
    reset_dut(1'b1);
    apply_settings(16'd10, 16'd20, 12'd0, 12'hFFF, 12'd0, 12'hFFF);
    now = 40'd3000;
    for (int i = 0; i < 600; i++) begin
      next_cycle();

      // new settings in the same cycle as a tag, which must already use them
      if (i == 300) begin
        data = {12'd4000, 12'd1000, 12'd3000, 12'd500, 16'd60, 16'd90};
        command_valid = 1'b1;
        command_op = OP_APPLY;
        command_data = data;
        apply_model(data);
      end

      present(1'($urandom), now, 12'($urandom));
      now = now + 40'($urandom % 30);
    end
    finish_test("apply while tags flow", errors_at_start);
  endtask

  task automatic test_reset_mid_traffic();
    int errors_at_start;
    errors_at_start = errors;
    reset_dut(1'b1);
    apply_settings(16'd300, 16'd0, 12'd0, 12'hFFF, 12'd0, 12'hFFF);
    stream(200, 40'd100, 5, 0, 70);
    reset_dut(1'b1);
    stream(500, 40'd50, 5, 0, 50);
    finish_test("reset in mid-traffic", errors_at_start);
  endtask

  initial begin
    for (int c = 0; c < 2; c++) begin
      offset[c] = '0;
      gate_low[c] = '0;
      gate_high[c] = 12'hFFF;
    end
    test_reset_values();
    test_merge_order();
    test_offsets_gates();
    test_bound_one_cycle_apart();
    test_ties();
    test_silent_channel();
    test_flush();
    test_wrap();
    test_random_stalls();
    test_apply_mid_stream();
    test_reset_mid_traffic();
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || errors != 0) begin
      $fatal(1, "ingress testbench failed");
    end
    $finish;
  end

endmodule
