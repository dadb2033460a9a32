module tb_mtc_count_stage;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 0;
  logic rst_n = 0;
  real  period_ns = 8.695;

  // core clock from +period_ns, whole picoseconds per half period
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    period_ns = 2.0 * real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever #(period_ns / 2) clk = ~clk;
  end

  logic             push = 0;
  logic [4:0]       push_level = 0;
  logic             push_sign = 0;
  logic             push_half = 0;
  logic [3:0]       push_valid = 0;
  logic [3:0][23:0] push_product = 0;
  logic [2:0]       occupancy;
  logic             hold = 0;
  logic             busy;
  logic             read_start = 0;
  logic [8:0]       read_address = 0;
  logic             read_valid;
  logic [63:0]      read_data;
  logic             clear_write = 0;
  logic [8:0]       clear_address = 0;
  logic             sram_enable, sram_write;
  logic [8:0]       sram_address;
  logic [63:0]      sram_write_data, sram_read_data;

  mtc_count_stage #(.DEPTH(4)) dut (.*);

  mtc_sram_1p_512x64 u_sram (.clk(clk), .enable(sram_enable), .write(sram_write), .address(sram_address),
    .write_data(sram_write_data), .write_mask({64{1'b1}}), .read_data(sram_read_data));

  localparam int TIMEOUT_CYCLES = 1000;

  longint unsigned model [512];
  int errors = 0;
  int hazards = 0;

  always @(posedge clk) begin
    if (rst_n && (dut.read_first || dut.read_second) &&
        ((dut.back_unwritten && (dut.read_second ? dut.second_address : dut.first_address) == dut.back_address) ||
         (dut.sum_valid && dut.sum_back && (dut.read_second ? dut.second_address : dut.first_address) == dut.sum_address)))
      hazards++;
  end

  task automatic host_read(input logic [8:0] address, output logic [63:0] data);
    int waited;
    @(negedge clk);
    read_start = 1; read_address = address;
    @(negedge clk);
    read_start = 0;
    waited = 0;
    while (!read_valid) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) $fatal(1, "count stage: read of address %0d never returned", address);
    end
    data = read_data;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1;
    hold = 1;
    for (int a = 0; a < 512; a++) begin
      clear_write = 1; clear_address = 9'(a); model[a] = 0;
      @(negedge clk);
    end
    clear_write = 0;
    hold = 0;
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      push = 0;
      if (occupancy < 3 && $urandom_range(3, 0) != 0) begin
        push = 1;
        push_level = 5'($urandom_range(1, 0));
        push_sign = 1'($urandom_range(1, 0)) & 1'($urandom_range(1, 0));
        push_half = 0;
        push_valid = 4'($urandom_range(15, 1));
        for (int slot = 0; slot < 4; slot++) begin
          push_product[slot] = 24'($urandom_range(32'hFFFFFF, 1));
          if (push_valid[slot]) model[{push_half, push_sign, push_level, 2'(slot)}] += push_product[slot];
        end
      end
      if ($urandom_range(500, 0) == 0) begin
        @(negedge clk);
        push = 0;
        read_start = 1; read_address = 9'($urandom_range(511, 0));
        @(negedge clk);
        read_start = 0;
      end
    end
    @(negedge clk);
    push = 0;
    for (int waited = 0; busy || occupancy != 0; waited++) begin
      if (waited > TIMEOUT_CYCLES) $fatal(1, "count stage: queues never emptied");
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    for (int a = 0; a < 512; a++) begin
      logic [63:0] data;
      host_read(9'(a), data);
      if (data != model[a]) begin
        errors++;
        if (errors < 5) $display("ERROR: address %0d is %0d, model %0d", a, data, model[a]);
      end
    end
    $display("count stage: %0d reads before writes in flight, %0d errors", hazards, errors);
    if (errors != 0) $fatal(1, "count stage failed");
    $finish;
  end
endmodule
