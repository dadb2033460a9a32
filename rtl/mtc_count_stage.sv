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
  output logic                    busy,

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

  // frames
  // A pair of updates reads both counts, writes back the second update of the frame before, then writes its first
  // update. A single update reads its count and writes back the second of the frame before. A host read reads,
  // writes back, then takes the data. Each sum is registered two cycles after its read, so the second update of
  // a frame waits in the write-back register for the next frame's write slot, or for an idle cycle.
  typedef enum logic [1:0] {
    FRAME_PAIR,
    FRAME_SINGLE,
    FRAME_HOST
  } frame_kind_t;

  logic        frame_active;
  logic [1:0]  frame_cycle;
  frame_kind_t frame_kind;
  logic        frame_end;
  logic        frame_last;
  logic        frame_free;
  logic [8:0]  first_address;
  logic [8:0]  second_address;
  logic [23:0] first_product;
  logic [23:0] second_product;
  logic        read_pending;
  logic [8:0]  read_pending_address;
  logic        start_read;
  logic        start_update;
  logic        pop;

  always_comb begin
    case (frame_kind)
      FRAME_PAIR: frame_end = frame_cycle == 2'd3;
      FRAME_SINGLE: frame_end = frame_cycle == 2'd1;
      default: frame_end = frame_cycle == 2'd2;
    endcase
  end

  assign frame_last = frame_active & frame_end;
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

  queue_room: assert property (@(posedge clk) disable iff (!rst_n) !(push && occupancy == OCCUPANCY_BITS'(DEPTH)));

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
      frame_kind <= FRAME_SINGLE;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= frame_active & (frame_kind == FRAME_HOST) & (frame_cycle == 2'd2);
      if (read_start) begin
        read_pending <= 1'b1;
      end else if (start_read) begin
        read_pending <= 1'b0;
      end
      if (start_read || start_update) begin
        frame_active <= 1'b1;
        frame_cycle <= '0;
        if (start_read) begin
          frame_kind <= FRAME_HOST;
        end else if (second_found) begin
          frame_kind <= FRAME_PAIR;
        end else begin
          frame_kind <= FRAME_SINGLE;
        end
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
      first_address <= read_pending_address;
    end else if (start_update) begin
      first_address <= {queue_half[read_pointer], queue_sign[read_pointer], queue_level[read_pointer], first_slot};
      second_address <= {queue_half[read_pointer], queue_sign[read_pointer], queue_level[read_pointer], second_slot};
      first_product <= queue_product[read_pointer][first_slot];
      second_product <= queue_product[read_pointer][second_slot];
    end
  end

  // read data go straight into a flop at the macro pins
  logic [63:0] capture;

  always_ff @(posedge clk) begin
    capture <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (frame_active && frame_kind == FRAME_HOST && frame_cycle == 2'd2) begin
      read_data <= capture;
    end
  end

  // update reads, followed to their sum
  logic        read_first;
  logic        read_second;
  logic        fetched_first;
  logic        fetched_second;
  logic        sum_valid;
  logic        sum_back;
  logic [8:0]  sum_address;
  logic [23:0] sum_product;
  logic [8:0]  fetched_address;

  assign read_first = frame_active & (frame_kind != FRAME_HOST) & (frame_cycle == 2'd0);
  assign read_second = frame_active & (frame_kind == FRAME_PAIR) & (frame_cycle == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_first <= 1'b0;
      fetched_second <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      fetched_first <= read_first;
      fetched_second <= read_second;
      sum_valid <= fetched_first | fetched_second;
    end
  end

  // sum, with the write-back value forwarded
  // The write-back register holds the second update of the frame before, whose write may come after this
  // update's read. It is the newest value of its address, so it replaces the read data on an equal address.
  // The address compare is made a cycle ahead, against the write-back entry that the sum will see.
  logic        back_valid;
  logic        back_unwritten;
  logic [8:0]  back_address;
  logic [63:0] back_sum;
  logic [63:0] first_sum;
  logic        back_load;
  logic        next_back_valid;
  logic [8:0]  next_back_address;
  (* keep *) logic [7:0] forward;
  logic [63:0] operand;
  logic [63:0] sum;
  logic        back_slot;
  logic        back_write;
  logic        first_write;

  assign back_load = sum_valid & sum_back;
  assign next_back_valid = back_load | (back_valid & ~clear_write);
  assign next_back_address = back_load ? sum_address : back_address;
  assign fetched_address = fetched_second ? second_address : first_address;

  // the frame registers still hold the update one cycle after its read
  always_ff @(posedge clk) begin
    if (fetched_first || fetched_second) begin
      sum_back <= fetched_second | (frame_kind == FRAME_SINGLE);
      sum_address <= fetched_address;
      sum_product <= fetched_second ? second_product : first_product;
      forward <= {8{next_back_valid & (fetched_address == next_back_address)}};
    end
  end

  // the forward flag is held eight times over, each copy choosing one byte
  for (genvar part = 0; part < 8; part++) begin : g_operand
    assign operand[part*8 +: 8] = forward[part] ? back_sum[part*8 +: 8] : capture[part*8 +: 8];
  end
  // count plus product, written out so that no carry chain is long: the low 24 bits from 6-bit pieces that
  // choose their sum by a look-ahead carry, the upper 40 bits incremented by the last carry, with the carries
  // of the increment built in groups of eight bits. The piece and group signals are kept so that synthesis
  // cannot fold them into one long chain.
  (* keep *) logic [4:0] low_carry;
  logic [3:0] piece_generate;
  logic [3:0] piece_transfer;
  (* keep *) logic [4:0] group_ones;
  (* keep *) logic [4:0] groups_below;
  (* keep *) logic [39:0] upper_below;
  logic [39:0] upper;

  assign low_carry[0] = 1'b0;
  assign upper = operand[63:24];

  for (genvar piece = 0; piece < 4; piece++) begin : g_low
    (* keep *) logic [6:0] plain;
    (* keep *) logic [6:0] carried;

    assign plain = {1'b0, operand[piece*6 +: 6]} + {1'b0, sum_product[piece*6 +: 6]};
    assign carried = {1'b0, operand[piece*6 +: 6]} + {1'b0, sum_product[piece*6 +: 6]} + 7'd1;
    assign sum[piece*6 +: 6] = low_carry[piece] ? carried[5:0] : plain[5:0];
    assign piece_generate[piece] = plain[6];
    assign piece_transfer[piece] = carried[6];
  end

  assign low_carry[1] = piece_generate[0];
  assign low_carry[2] = piece_generate[1] | piece_transfer[1] & piece_generate[0];
  assign low_carry[3] = piece_generate[2] | piece_transfer[2] & piece_generate[1] | piece_transfer[2] & piece_transfer[1] & piece_generate[0];
  assign low_carry[4] = piece_generate[3] | piece_transfer[3] & piece_generate[2] | piece_transfer[3] & piece_transfer[2] & piece_generate[1]
                      | piece_transfer[3] & piece_transfer[2] & piece_transfer[1] & piece_generate[0];

  for (genvar group = 0; group < 5; group++) begin : g_upper
    assign group_ones[group] = &upper[group*8 +: 8];

    if (group == 0) begin : g_first
      assign groups_below[group] = 1'b1;
    end else begin : g_later
      assign groups_below[group] = &group_ones[group-1:0];
    end

    assign upper_below[group*8] = groups_below[group];
    for (genvar offset = 1; offset < 8; offset++) begin : g_bit
      assign upper_below[group*8 + offset] = groups_below[group] & (&upper[group*8 +: offset]);
    end
  end

  assign sum[63:24] = upper ^ ({40{low_carry[4]}} & upper_below);

  assign back_slot = frame_active & (frame_kind == FRAME_PAIR ? frame_cycle == 2'd2 : frame_cycle == 2'd1);
  assign back_write = back_unwritten & ~clear_write & (back_slot | ~frame_active);
  assign first_write = frame_active & (frame_kind == FRAME_PAIR) & (frame_cycle == 2'd3);

  always_ff @(posedge clk) begin
    if (back_load) begin
      back_address <= sum_address;
      back_sum <= sum;
    end
    if (sum_valid && !sum_back) begin
      first_sum <= sum;
    end
  end

  // a clear makes the kept sum stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
      back_unwritten <= 1'b0;
    end else begin
      back_valid <= next_back_valid;
      if (back_load) begin
        back_unwritten <= 1'b1;
      end else if (back_write) begin
        back_unwritten <= 1'b0;
      end
    end
  end

  back_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(back_load && back_unwritten && !back_write));
  back_in_time: assert property (@(posedge clk) disable iff (!rst_n) !(back_slot && back_load));

  assign busy = frame_active | fetched_first | fetched_second | sum_valid | back_unwritten;

  // macro port, every write data bit straight from a flop
  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = first_address;
    sram_write_data = first_sum;
    if (clear_write) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = clear_address;
      sram_write_data = '0;
    end else if (back_write) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = back_address;
      sram_write_data = back_sum;
    end else if (frame_active) begin
      case (frame_cycle)
        2'd0: sram_enable = 1'b1;
        2'd1: begin
          sram_enable = frame_kind == FRAME_PAIR;
          sram_address = second_address;
        end
        2'd3: begin
          sram_enable = first_write;
          sram_write = 1'b1;
        end
        default: ;
      endcase
    end
  end

endmodule
