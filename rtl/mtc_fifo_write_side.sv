module mtc_fifo_write_side (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_valid,
  output logic       write_ready,
  output logic       sram_write,
  output logic [8:0] sram_address,
  output logic [9:0] write_pointer_gray,
  input  logic [9:0] read_pointer_gray,
  output logic       request,
  input  logic       read_request,
  output logic       acknowledge,
  input  logic       read_acknowledge
);

  logic [9:0] read_gray_seen;
  logic       read_request_seen;
  logic       read_acknowledge_seen;
  logic       settled_1;
  logic       settled_2;
  logic       armed;
  logic [9:0] write_pointer;
  logic [9:0] write_pointer_next;
  logic [9:0] read_pointer;
  logic [9:0] read_pointer_decoded;
  logic       write_fire;
  logic       blocked;
  logic       full_next;

  // read side crossings
  mtc_sync #(.WIDTH(10)) u_pointer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_pointer_gray),
    .q    (read_gray_seen)
  );

  mtc_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_request),
    .q    (read_request_seen)
  );

  mtc_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_acknowledge),
    .q    (read_acknowledge_seen)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_pointer_decoded[i] = ^(read_gray_seen >> i);
    end
  end

  // reset handshake
  // The request is set by this side's own reset and the acknowledge answers the read side's request.
  // Either one, or the other side's copy of it, holds the side full until both handshakes are over.
  // After a reset the request ends only on an acknowledge seen low and then high, because a high one
  // may still answer the request from before the reset. While it sees that high one, the side raises
  // its own acknowledge, and each side withholds its acknowledge while it sees the other's.
  assign blocked = request || read_acknowledge_seen || read_request_seen || acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
      acknowledge <= 1'b0;
      settled_1 <= 1'b0;
      settled_2 <= 1'b0;
      armed <= 1'b0;
    end else begin
      settled_1 <= 1'b1;
      settled_2 <= settled_1;
      armed <= armed || settled_2 && !read_acknowledge_seen;
      request <= request && !(armed && read_acknowledge_seen);
      acknowledge <= read_request_seen && !read_acknowledge_seen || request && !armed && settled_2 && read_acknowledge_seen;
    end
  end

  // pointers
  assign write_fire = write_valid && write_ready;
  assign write_pointer_next = write_pointer + {9'h000, write_fire};
  assign full_next = write_pointer_next[8:0] == read_pointer[8:0] && write_pointer_next[9] != read_pointer[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      read_pointer <= '0;
      write_ready <= 1'b0;
    end else begin
      if (read_request_seen) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer_next;
      end

      // published one edge after the write, so the reader never addresses an entry being written
      write_pointer_gray <= write_pointer ^ (write_pointer >> 1);

      read_pointer <= read_pointer_decoded;
      write_ready <= !blocked && !full_next;
    end
  end

  assign sram_write = write_fire;
  assign sram_address = write_pointer[8:0];

endmodule
