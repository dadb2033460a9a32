module mtc_fifo_read_side (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sram_read,
  output logic [8:0]  sram_address,
  input  logic [40:0] sram_data,
  output logic        read_valid,
  output logic        read_channel,
  output logic [39:0] read_time,
  input  logic        read_ready,
  output logic        fifo_full,
  output logic [9:0]  read_pointer_gray,
  input  logic [9:0]  write_pointer_gray,
  output logic        request,
  input  logic        write_request,
  output logic        acknowledge,
  input  logic        write_acknowledge
);

  logic [9:0]  write_gray_seen;
  logic        write_request_seen;
  logic        write_acknowledge_seen;
  logic        settled_1;
  logic        settled_2;
  logic        armed;
  logic        write_acknowledge_late;
  logic [9:0]  read_pointer;
  logic [9:0]  write_pointer;
  logic [9:0]  write_pointer_decoded;
  logic        blocked;
  logic        issue;
  logic        read_pending;
  logic        data_valid;
  logic [40:0] data;
  logic [40:0] stage [2];
  logic [1:0]  stage_count;
  logic [1:0]  stage_count_after_take;
  logic        take;

  // write side crossings
  mtc_sync #(.WIDTH(10)) u_pointer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_pointer_gray),
    .q    (write_gray_seen)
  );

  mtc_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_request),
    .q    (write_request_seen)
  );

  mtc_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_acknowledge),
    .q    (write_acknowledge_seen)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      write_pointer_decoded[i] = ^(write_gray_seen >> i);
    end
  end

  // reset handshake, as on the write side, with empty in place of full
  // The write pointer register lags its synchronizer by one edge, so the side stays empty for one
  // edge after the acknowledge falls.
  assign blocked = request || write_acknowledge_seen || write_acknowledge_late || write_request_seen || acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
      acknowledge <= 1'b0;
      settled_1 <= 1'b0;
      settled_2 <= 1'b0;
      armed <= 1'b0;
      write_acknowledge_late <= 1'b0;
    end else begin
      write_acknowledge_late <= write_acknowledge_seen;
      settled_1 <= 1'b1;
      settled_2 <= settled_1;
      armed <= armed || settled_2 && !write_acknowledge_seen;
      request <= request && !(armed && write_acknowledge_seen);
      acknowledge <= write_request_seen && !write_acknowledge_seen || request && !armed && settled_2 && write_acknowledge_seen;
    end
  end

  // macro read
  // Reads are issued only while the output stage has room for every word in flight, so the
  // decision never waits for read_ready.
  assign issue = !blocked && write_pointer != read_pointer && {1'b0, stage_count} + {2'b00, read_pending} + {2'b00, data_valid} < 3'd2;
  assign sram_read = issue;
  assign sram_address = read_pointer[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      write_pointer <= '0;
      read_pending <= 1'b0;
      data_valid <= 1'b0;
      fifo_full <= 1'b0;
    end else begin
      if (write_request_seen) begin
        read_pointer <= '0;
      end else if (issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      read_pointer_gray <= read_pointer ^ (read_pointer >> 1);
      write_pointer <= write_pointer_decoded;
      read_pending <= issue;
      data_valid <= read_pending && !write_request_seen;
      fifo_full <= !blocked && write_pointer[8:0] == read_pointer[8:0] && write_pointer[9] != read_pointer[9];
    end
  end

  // read data go straight into this flop at every edge, one edge after the read; the macro
  // holds its output between reads
  always_ff @(posedge clk) begin
    data <= sram_data;
  end

  // show-ahead output stage
  assign take = read_valid && read_ready;
  assign stage_count_after_take = stage_count - {1'b0, take};

  always_ff @(posedge clk) begin
    if (take && stage_count == 2'd2) begin
      stage[0] <= stage[1];
    end else if (data_valid && stage_count_after_take == 2'd0) begin
      stage[0] <= data;
    end
    if (data_valid && stage_count_after_take == 2'd1) begin
      stage[1] <= data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
    end else if (write_request_seen) begin
      stage_count <= '0;
    end else begin
      stage_count <= stage_count_after_take + {1'b0, data_valid};
    end
  end

  // words read before a write side reset are withheld as soon as its request is seen
  assign read_valid = stage_count != '0 && !write_request_seen;
  assign read_channel = stage[0][40];
  assign read_time = stage[0][39:0];

endmodule
