module tb_mtc_engine #(
  parameter int LANES = 8
);
  timeunit 1ns;
  timeprecision 1ps;

  import mtc_pkg::*;
  import engine_model_pkg::*;

  localparam int READ_BOUND = 40;

  real period_ns = 8.695;

  logic        clk;
  logic        rst_engine_n;
  logic        rst_count_n;
  logic        tag_valid;
  logic        tag_channel;
  logic [39:0] tag_time;
  logic        tag_ready;
  logic        fifo_full;
  logic        command_valid;
  logic [2:0]  command_op;
  logic [11:0] command_address;
  logic        command_done;
  logic [63:0] read_data;
  logic        stat_busy;
  logic        stat_half;
  logic        stat_overflow;
  logic        stat_saturated;

  mtc_engine #(
    .LANES (LANES)
  ) dut (.*);

  // core clock from +period_ns, whole picoseconds per half period
  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    period_ns = 2.0 * real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever #(period_ns / 2) clk = ~clk;
  end

  engine_model model;
  int unsigned failures;
  longint unsigned cycle;
  bit          in_reset;

  always @(posedge clk) cycle <= cycle + 1;

  // tag source, a show-ahead FIFO fed at each tag's arrival cycle
  typedef struct {
    bit              channel;
    longint unsigned time_stamp;
    longint unsigned arrival;
  } tag_t;

  tag_t source [$];

  tag_t        taken [$];
  engine_model history [$];
  int          history_first;
  bit          recording;
  bit          frozen;

  always @(posedge clk) begin
    if (!in_reset && tag_valid && tag_ready) begin
      if (recording) begin
        if (!frozen) begin
          engine_model copy;
          copy = new model;
          history.push_back(copy);
          if (history.size() > 4) begin
            void'(history.pop_front());
            history_first++;
          end
        end
        taken.push_back(source[0]);
      end
      model.tag(tag_channel, longint'(tag_time));
      void'(source.pop_front());
    end
  end

  always @(negedge clk) begin
    int arrived;
    arrived = 0;
    foreach (source[i]) begin
      if (source[i].arrival > cycle) break;
      arrived++;
    end
    tag_valid <= !in_reset && arrived > 0;
    if (source.size() > 0) begin
      tag_channel <= source[0].channel;
      tag_time <= source[0].time_stamp[39:0];
    end
    fifo_full <= arrived >= 512;
  end

  // no unknown output once out of reset
  always @(posedge clk) begin
    if (rst_count_n && rst_engine_n) begin
      assert (!$isunknown({tag_ready, command_done, read_data, stat_busy, stat_half, stat_overflow, stat_saturated}))
        else fail($sformatf("unknown output at cycle %0d", cycle));
    end
  end

  task automatic fail(string message);
    $display("ERROR: %s", message);
    failures++;
  endtask

  task automatic command(input logic [2:0] op, input logic [11:0] address, output logic [63:0] data, output int latency);
    int waited;
    @(negedge clk);
    command_valid <= 1'b1;
    command_op <= op;
    command_address <= address;
    @(negedge clk);
    command_valid <= 1'b0;
    waited = 1;
    while (!command_done) begin
      @(negedge clk);
      waited++;
      if (waited > 50000) begin
        fail($sformatf("command %0d did not complete", op));
        $fatal(1, "engine bench: command did not complete");
      end
    end
    data = read_data;
    latency = waited;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic [63:0] data;
    int latency;
    command(OP_READ, address, data, latency);
    if (data[63:32] != '0) fail("register read with upper half set");
    value = data[31:0];
  endtask

  task automatic simple(input logic [2:0] op);
    logic [63:0] data;
    int latency;
    command(op, '0, data, latency);
  endtask

  task automatic do_reset();
    in_reset = 1'b1;
    source.delete();
    @(negedge clk);
    rst_engine_n <= 1'b0;
    rst_count_n <= 1'b0;
    repeat (3) @(negedge clk);
    rst_engine_n <= 1'b1;
    rst_count_n <= 1'b1;
    in_reset = 1'b0;
    model.core_reset();
  endtask

  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 16) begin
      @(negedge clk);
      waited++;
      if (stat_busy || source.size() > 0) quiet = 0;
      else quiet++;
      if (waited > 5000000) begin
        fail("engine did not become idle");
        $fatal(1, "engine bench: engine did not become idle");
      end
    end
  endtask

  // merged Poisson stream of two channels at rate per channel (per second)
  longint unsigned next_time;

  task automatic add_poisson(int count, real rate, int silent_channel, real same_probability, real early_probability);
    real mean_units;
    real arrival_units;
    longint unsigned start_cycle;
    mean_units = 1.0e11 / (2.0 * rate);
    start_cycle = cycle + 4;
    arrival_units = 0.0;
    for (int i = 0; i < count; i++) begin
      tag_t tag;
      real u;
      real gap;
      u = (real'($urandom_range(1000000, 1)) / 1000000.0);
      gap = -mean_units * $ln(u);
      if (real'($urandom_range(999, 0)) < same_probability * 1000.0) gap = 0.0;
      arrival_units += gap;
      next_time += longint'(gap);
      tag.time_stamp = next_time & 64'hFF_FFFF_FFFF;
      if (real'($urandom_range(999, 0)) < early_probability * 1000.0) begin
        tag.time_stamp = (next_time - longint'($urandom_range(5000, 1))) & 64'hFF_FFFF_FFFF;
      end
      tag.channel = $urandom_range(1, 0);
      if (silent_channel >= 0) tag.channel = ~silent_channel[0];
      tag.arrival = start_cycle + longint'(arrival_units / (period_ns * 100.0));
      source.push_back(tag);
    end
  endtask

  task automatic add_tag(bit channel, longint unsigned time_stamp);
    tag_t tag;
    tag.channel = channel;
    tag.time_stamp = time_stamp & 64'hFF_FFFF_FFFF;
    tag.arrival = cycle;
    source.push_back(tag);
  endtask

  // counts and registers against the model
  task automatic check_half(int h, string phase);
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 32; k++) begin
        for (int j = 0; j < 16; j++) begin
          logic [63:0] data;
          int latency;
          command(OP_READ, {1'b0, h[0], s[0], k[4:0], j[3:0]}, data, latency);
          if (data != model.count[h][s][k][j]) begin
            if (mismatches < 8) fail($sformatf("%s: count h%0d s%0d k%0d j%0d is %0d, model %0d", phase, h, s, k, j, data, model.count[h][s][k][j]));
            mismatches++;
          end
        end
      end
    end
    if (mismatches > 0) fail($sformatf("%s: %0d counts differ in half %0d", phase, mismatches, h));
  endtask

  task automatic check_registers(string phase);
    logic [31:0] value;
    read_register(CORE_TAGS, value);
    if (value != model.tags) fail($sformatf("%s: TAGS %0d, model %0d", phase, value, model.tags));
    read_register(CORE_ORDER_DROPS, value);
    if (value != model.order_drops) fail($sformatf("%s: ORDER_DROPS %0d, model %0d", phase, value, model.order_drops));
    read_register(CORE_SATURATION, value);
    if (value != model.saturation_word()) fail($sformatf("%s: SATURATION %h, model %h", phase, value, model.saturation_word()));
    read_register(CORE_ENGINE_STATUS, value);
    if (value[0] != model.half) fail($sformatf("%s: active half %0d, model %0d", phase, value[0], model.half));
    if (value[2] != 1'b0) fail($sformatf("%s: clear still in progress", phase));
    if (stat_half != model.half) fail($sformatf("%s: stat_half differs", phase));
    if (stat_saturated != (model.saturation_word() != 0)) fail($sformatf("%s: stat_saturated differs", phase));
    if (model.errors != 0) fail($sformatf("%s: model found %0d double finals", phase, model.errors));
  endtask

  task automatic check_all(string phase);
    wait_idle();
    check_registers(phase);
    check_half(0, phase);
    check_half(1, phase);
    $display("%s: %0d tags, %0d order drops, %0d visits, %0d failures so far", phase, model.tags, model.order_drops, model.visits, failures);
  endtask

  // count reads while tags flow: bounded time only
  task automatic read_under_load(int reads);
    int worst;
    worst = 0;
    for (int i = 0; i < reads; i++) begin
      logic [63:0] data;
      int latency;
      repeat ($urandom_range(400, 20)) @(negedge clk);
      command(OP_READ, 12'($urandom_range(2047, 0)), data, latency);
      if (latency > worst) worst = latency;
    end
    if (worst > READ_BOUND) fail($sformatf("count read took %0d cycles under load", worst));
    $display("reads under load: worst %0d cycles", worst);
  endtask

  int scale;
  int swap_delay [3] = '{36, 42, 48};

  initial begin
    logic [63:0] data;
    logic [31:0] value;
    logic [31:0] busy_start;
    int latency;
    int tags_start;
    int swap_first;
    int swap_last;
    real ktags;

    if (!$value$plusargs("scale=%d", scale)) scale = 4;
    model = new();
    failures = 0;
    cycle = 0;
    in_reset = 1'b1;
    rst_engine_n = 1'b0;
    rst_count_n = 1'b0;
    tag_valid = 1'b0;
    tag_channel = 1'b0;
    tag_time = '0;
    fifo_full = 1'b0;
    command_valid = 1'b0;
    command_op = '0;
    command_address = '0;
    next_time = 40'd1000;
    repeat (4) @(negedge clk);
    rst_engine_n = 1'b1;
    rst_count_n = 1'b1;
    in_reset = 1'b0;

    // command in the first cycle after reset waits for the clear of both halves
    command(OP_READ, CORE_TAGS, data, latency);
    if (latency < 512) fail($sformatf("command completed %0d cycles after reset, before the clear", latency));
    if (data != '0) fail("TAGS not zero after reset");
    check_all("reset");

    // low rate, then a swap and high rate with reads and a clear under load
    add_poisson(500 * scale, 0.2e6, -1, 0.0, 0.0);
    check_all("poisson low rate");

    simple(OP_SWAP);
    model.swap();
    read_register(CORE_BUSY_CYCLES, busy_start);
    tags_start = model.tags;
    add_poisson(2000 * scale, 0.8e6, -1, 0.0, 0.0);
    read_under_load(20);
    simple(OP_CLEAR);
    model.clear();
    wait_idle();
    read_register(CORE_BUSY_CYCLES, value);
    ktags = real'(model.tags - tags_start) / (real'(value - busy_start) * period_ns * 1.0e-9) / 1000.0;
    $display("FIGURE engine_ktags_per_s %0d", int'(ktags));
    read_register(CORE_ENGINE_STATUS, value);
    if (value[3]) fail("overflow flag set at 2 x 0.8 million tags per second");
    check_all("poisson high rate, clear under load");

    // same-time tags and order drops
    add_tag(0, next_time + 100);
    add_tag(1, next_time + 100);
    add_tag(0, next_time + 100);
    add_tag(1, next_time + 100);
    add_tag(0, next_time + 90);
    add_tag(1, next_time + 101);
    add_tag(1, next_time + 101);
    add_tag(0, next_time + 101);
    next_time += 200;
    add_poisson(500 * scale, 0.8e6, -1, 0.2, 0.05);
    check_all("same time and order drops");
    if (model.order_drops < 3) fail("stream had too few order drops");

    // channel 1 silent, then both
    add_poisson(300 * scale, 0.8e6, 1, 0.0, 0.0);
    add_poisson(300 * scale, 0.8e6, -1, 0.0, 0.0);
    check_all("channel 1 silent");

    // restart, then a stream across the 40-bit wrap
    simple(OP_RESTART);
    model.restart();
    next_time = (64'd1 << 40) - 64'd40_000_000;
    add_poisson(1000 * scale, 0.8e6, -1, 0.0, 0.0);
    check_all("restart and wrap");
    if (next_time < (64'd1 << 40)) fail("stream did not cross the wrap");

    // one channel 1 tag, then channel 0 alone past the wrap: stale windows must stay masked
    add_tag(1, next_time + 1000);
    for (int i = 1; i <= 120; i++) add_tag(0, next_time + 1000 + longint'(i) * 64'd10_000_000_000);
    next_time += 1000 + 64'd1_200_000_000_000 + 64'd10_000_000_000;
    add_poisson(50, 0.8e6, -1, 0.0, 0.0);
    check_all("one channel past the wrap");

    // saturation: a dense burst of one channel, also filling the FIFO
    simple(OP_SWAP);
    model.swap();
    next_time = (next_time | 64'h1FFF) + 1;
    for (int i = 0; i < 4400; i++) begin
      add_tag(0, next_time + i);
      if (i % 8 == 0) add_tag(1, next_time + i);
    end
    next_time += 4400 + 20_000_000;
    add_poisson(50, 0.8e6, -1, 0.0, 0.0);
    check_all("saturation burst");
    if (model.saturation_word() == 0) fail("burst set no saturation flag");
    if (!stat_overflow) fail("overflow flag not set by a full FIFO");
    simple(OP_CLEAR);
    model.clear();
    if (stat_overflow || stat_saturated) fail("clear left a flag set");
    check_all("clear after burst");

    // reset in mid-traffic
    add_poisson(500 * scale, 0.8e6, -1, 0.0, 0.0);
    repeat (5000) @(negedge clk);
    do_reset();
    next_time += 1_000_000;
    add_poisson(200 * scale, 0.8e6, -1, 0.0, 0.0);
    check_all("reset in mid-traffic");

    // swaps while tags flow, each landing inside the cascade of the tag just taken
    foreach (swap_delay[trial]) begin
      do_reset();
      next_time += 1_000_000;
      add_poisson(300 * scale, 0.3e6, -1, 0.0, 0.0);
      taken.delete();
      history.delete();
      history_first = 0;
      frozen = 1'b0;
      recording = 1'b1;
      repeat (10000 * scale) @(negedge clk);
      do @(posedge clk); while (!(tag_valid && tag_ready));
      repeat (swap_delay[trial]) @(negedge clk);
      frozen = 1'b1;
      swap_first = history_first;
      simple(OP_SWAP);
      swap_last = taken.size();
      wait_idle();
      recording = 1'b0;
      check_swap_boundary(swap_first, swap_last);
    end

    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0) $fatal(1, "engine bench: %0d failures", failures);
    $finish;
  end

  // a swap while tags flow must fall between two tags: one boundary must reproduce both halves
  task automatic check_swap_boundary(int first, int last);
    logic [63:0] counts [2][2][32][16];
    engine_model base;
    int matched;
    if (stat_half != 1'b1) fail("swap while tags flow did not change the half");
    for (int h = 0; h < 2; h++)
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < 32; k++)
          for (int j = 0; j < 16; j++) begin
            int latency;
            command(OP_READ, {1'b0, h[0], s[0], k[4:0], j[3:0]}, counts[h][s][k][j], latency);
          end
    base = history[0];
    matched = -1;
    for (int boundary = first; boundary <= last && matched < 0; boundary++) begin
      engine_model trial;
      int mismatches;
      trial = new base;
      for (int i = history_first; i < taken.size(); i++) begin
        if (i == boundary) trial.swap();
        trial.tag(taken[i].channel, taken[i].time_stamp);
      end
      if (boundary >= taken.size()) trial.swap();
      mismatches = 0;
      for (int h = 0; h < 2; h++)
        for (int s = 0; s < 2; s++)
          for (int k = 0; k < 32; k++)
            for (int j = 0; j < 16; j++)
              if (counts[h][s][k][j] != trial.count[h][s][k][j]) mismatches++;
      if (mismatches == 0) matched = boundary;
    end
    if (matched < 0) fail($sformatf("swap while tags flow: no tag boundary between %0d and %0d gives both halves", first, last));
    else $display("swap while tags flow: boundary before tag %0d of %0d, %0d failures so far", matched, taken.size(), failures);
  endtask

endmodule
