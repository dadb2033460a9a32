module fifo_mutant_miter (
  input logic        write_clk,
  input logic        read_clk,
  input logic        write_reset_in_n,
  input logic        read_reset_in_n,
  input logic        write_valid,
  input logic        read_ready,
  input logic [40:0] sram_data
);

  logic write_rst_n;
  logic read_rst_n;

  // reset release at an edge of the domain clock, as the reset synchronizers give it
  always_ff @(posedge write_clk or negedge write_reset_in_n) begin
    if (!write_reset_in_n) begin
      write_rst_n <= 1'b0;
    end else begin
      write_rst_n <= 1'b1;
    end
  end

`ifdef RELEASE_WITHOUT_EDGE
  assign read_rst_n = read_reset_in_n;
`else
  always_ff @(posedge read_clk or negedge read_reset_in_n) begin
    if (!read_reset_in_n) begin
      read_rst_n <= 1'b0;
    end else begin
      read_rst_n <= 1'b1;
    end
  end
`endif

  // design as built and its mutant, on the same inputs and the same macro output
  logic        write_ready        [2];
  logic        sram_write         [2];
  logic [8:0]  write_address      [2];
  logic [9:0]  write_pointer_gray [2];
  logic [9:0]  read_pointer_gray  [2];
  logic        write_request      [2];
  logic        write_acknowledge  [2];
  logic        read_request       [2];
  logic        read_acknowledge   [2];
  logic        sram_read          [2];
  logic [8:0]  read_address       [2];
  logic        read_valid         [2];
  logic        read_channel       [2];
  logic [39:0] read_time          [2];
  logic        fifo_full          [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    mtc_fifo_write_side u_write_side (
      .clk               (write_clk),
      .rst_n             (write_rst_n),
      .write_valid       (write_valid),
      .write_ready       (write_ready[copy]),
      .sram_write        (sram_write[copy]),
      .sram_address      (write_address[copy]),
      .write_pointer_gray(write_pointer_gray[copy]),
      .read_pointer_gray (read_pointer_gray[copy]),
      .request           (write_request[copy]),
      .read_request      (read_request[copy]),
      .acknowledge       (write_acknowledge[copy]),
      .read_acknowledge  (read_acknowledge[copy])
    );
  end

  mtc_fifo_read_side u_read_side (
    .clk               (read_clk),
    .rst_n             (read_rst_n),
    .sram_read         (sram_read[0]),
    .sram_address      (read_address[0]),
    .sram_data         (sram_data),
    .read_valid        (read_valid[0]),
    .read_channel      (read_channel[0]),
    .read_time         (read_time[0]),
    .read_ready        (read_ready),
    .fifo_full         (fifo_full[0]),
    .read_pointer_gray (read_pointer_gray[0]),
    .write_pointer_gray(write_pointer_gray[0]),
    .request           (read_request[0]),
    .write_request     (write_request[0]),
    .acknowledge       (read_acknowledge[0]),
    .write_acknowledge (write_acknowledge[0])
  );

  `MUTANT u_read_side_mutant (
    .clk               (read_clk),
    .rst_n             (read_rst_n),
    .sram_read         (sram_read[1]),
    .sram_address      (read_address[1]),
    .sram_data         (sram_data),
    .read_valid        (read_valid[1]),
    .read_channel      (read_channel[1]),
    .read_time         (read_time[1]),
    .read_ready        (read_ready),
    .fifo_full         (fifo_full[1]),
    .read_pointer_gray (read_pointer_gray[1]),
    .write_pointer_gray(write_pointer_gray[1]),
    .request           (read_request[1]),
    .write_request     (write_request[1]),
    .acknowledge       (read_acknowledge[1]),
    .write_acknowledge (write_acknowledge[1])
  );

  // power-up reset of both domains
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!write_reset_in_n && !read_reset_in_n);
    end
  end

  // The macro output is free but the same for both copies. That stands for any memory content
  // only while both copies write and read the same addresses at the same edges, so the macro
  // ports are compared as well as the FIFO ports.
  always @* begin
    if (started) begin
      assert (write_ready[0] == write_ready[1]);
      assert (read_valid[0] == read_valid[1]);
      assert (fifo_full[0] == fifo_full[1]);
      if (read_valid[0]) begin
        assert (read_channel[0] == read_channel[1]);
        assert (read_time[0] == read_time[1]);
      end

      assert (sram_write[0] == sram_write[1]);
      if (sram_write[0]) assert (write_address[0] == write_address[1]);
      assert (sram_read[0] == sram_read[1]);
      if (sram_read[0]) assert (read_address[0] == read_address[1]);
    end
  end

endmodule
