module mtc_count_stage #(
  parameter int DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    push,
  input  logic [4:0]              push_level,
  input  logic                    push_sign,
  input  logic                    push_half,
  input  logic [3:0]              push_valid,
  input  logic [3:0][23:0]        push_product,
  output logic [$clog2(DEPTH):0]  occupancy,

  input  logic                    hold,
  output logic                    frame_active,

  input  logic                    read_start,
  input  logic [8:0]              read_address,
  output logic                    read_valid,
  output logic [63:0]             read_data,

  input  logic                    clear_write,
  input  logic [8:0]              clear_address,

  output logic                    sram_enable,
  output logic                    sram_write,
  output logic [8:0]              sram_address,
  output logic [63:0]             sram_write_data,
  input  logic [63:0]             sram_read_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int OCCUPANCY_BITS = POINTER_BITS + 1;

  // group queue
  logic [4:0]       queue_level [DEPTH];
  logic             queue_sign [DEPTH];
  logic             queue_half [DEPTH];
  logic [3:0]       queue_valid [DEPTH];
  logic [3:0][23:0] queue_product [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // first two updates of the head group
  logic [3:0] head_valid;
  logic [3:0] first_select;
  logic [3:0] second_select;
  logic [1:0] first_slot;
  logic [1:0] second_slot;
  logic       second_found;
  logic [3:0] remaining;

  assign head_valid = queue_valid[read_pointer];

  always_comb begin
    first_select = '0;
    second_select = '0;
    first_slot = '0;
    second_slot = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (head_valid[slot]) begin
        second_select = first_select;
        second_slot = first_slot;
        first_select = 4'b0001 << slot;
        first_slot = 2'(slot);
      end
    end
  end

  assign second_found = second_select != '0;
  assign remaining = head_valid & ~first_select & ~second_select;

  // frame: read a, read b, write a, write b
  // both updates of a frame come from one group, so their addresses differ, and the next
  // frame reads only after both writes. No address is ever read while an update to it is
  // in flight, so no forwarding path is needed.
  logic        frame_read;
  logic [1:0]  frame_cycle;
  logic        frame_last;
  logic        frame_free;
  logic        frame_b_valid;
  logic [8:0]  frame_address_a;
  logic [8:0]  frame_address_b;
  logic [23:0] frame_product_a;
  logic [23:0] frame_product_b;
  logic        read_pending;
  logic [8:0]  read_pending_address;
  logic        start_read;
  logic        start_update;
  logic        pop;

  assign frame_last = frame_active & ((frame_cycle == 2'd3) | ((frame_cycle == 2'd2) & ~frame_b_valid));
  assign frame_free = ~frame_active | frame_last;
  assign start_read = frame_free & ~hold & read_pending;
  assign start_update = frame_free & ~hold & ~read_pending & (occupancy != '0);
  assign pop = start_update & (remaining == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      occupancy <= occupancy + OCCUPANCY_BITS'(push) - OCCUPANCY_BITS'(pop);
    end
  end

  queue_room: assert property (@(posedge clk) !(push && occupancy == OCCUPANCY_BITS'(DEPTH)));

  always_ff @(posedge clk) begin
    if (push) begin
      queue_level[write_pointer] <= push_level;
      queue_sign[write_pointer] <= push_sign;
      queue_half[write_pointer] <= push_half;
      queue_valid[write_pointer] <= push_valid;
      queue_product[write_pointer] <= push_product;
    end
    if (start_update && !pop) begin
      queue_valid[read_pointer] <= remaining;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_cycle <= '0;
      frame_read <= 1'b0;
      frame_b_valid <= 1'b0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= frame_active & frame_read & (frame_cycle == 2'd2);
      if (read_start) begin
        read_pending <= 1'b1;
      end else if (start_read) begin
        read_pending <= 1'b0;
      end
      if (start_read || start_update) begin
        frame_active <= 1'b1;
        frame_cycle <= '0;
        frame_read <= start_read;
        frame_b_valid <= start_update & second_found;
      end else if (frame_last) begin
        frame_active <= 1'b0;
      end else if (frame_active) begin
        frame_cycle <= frame_cycle + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_pending_address <= read_address;
    end
    if (start_read) begin
      frame_address_a <= read_pending_address;
    end else if (start_update) begin
      frame_address_a <= {queue_half[read_pointer], queue_sign[read_pointer], queue_level[read_pointer], first_slot};
      frame_address_b <= {queue_half[read_pointer], queue_sign[read_pointer], queue_level[read_pointer], second_slot};
      frame_product_a <= queue_product[read_pointer][first_slot];
      frame_product_b <= queue_product[read_pointer][second_slot];
    end
  end

  // read data go straight into a flop at the macro pins
  logic [63:0] capture;

  always_ff @(posedge clk) begin
    capture <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (frame_active && frame_read && frame_cycle == 2'd2) begin
      read_data <= capture;
    end
  end

  // macro port
  logic [23:0] frame_product;

  assign frame_product = frame_cycle[0] ? frame_product_b : frame_product_a;

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = frame_cycle[0] ? frame_address_b : frame_address_a;
    sram_write_data = capture + {40'd0, frame_product};
    if (clear_write) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = clear_address;
      sram_write_data = '0;
    end else if (frame_active) begin
      case (frame_cycle)
        2'd0: sram_enable = 1'b1;
        2'd1: sram_enable = frame_b_valid;
        2'd2: begin
          sram_enable = ~frame_read;
          sram_write = 1'b1;
        end
        default: begin
          sram_enable = 1'b1;
          sram_write = 1'b1;
        end
      endcase
    end
  end

endmodule
