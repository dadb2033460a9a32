module mtc_tag_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic        write_channel,
  input  logic [39:0] write_time,
  output logic        write_ready,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic        read_channel,
  output logic [39:0] read_time,
  input  logic        read_ready,
  output logic        fifo_full
);

  logic        sram_write;
  logic [8:0]  write_address;
  logic [63:0] write_word;
  logic        sram_read;
  logic [8:0]  read_address;
  logic [63:0] read_word;
  logic [9:0]  write_pointer_gray;
  logic [9:0]  read_pointer_gray;
  logic        write_request;
  logic        write_acknowledge;
  logic        read_request;
  logic        read_acknowledge;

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
    .sram_data         ({read_word[40:32], read_word[31:0]}),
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

  // entry {23'b0, channel, time}
  assign write_word = {23'h000000, write_channel, write_time};

  mtc_sram_2p_512x32 u_fifo_lo (
    .write_clk    (write_clk),
    .write_enable (sram_write),
    .write_address(write_address),
    .write_data   (write_word[31:0]),
    .read_clk     (read_clk),
    .read_enable  (sram_read),
    .read_address (read_address),
    .read_data    (read_word[31:0])
  );

  mtc_sram_2p_512x32 u_fifo_hi (
    .write_clk    (write_clk),
    .write_enable (sram_write),
    .write_address(write_address),
    .write_data   (write_word[63:32]),
    .read_clk     (read_clk),
    .read_enable  (sram_read),
    .read_address (read_address),
    .read_data    (read_word[63:32])
  );

endmodule
