module mtc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        tdc_request,
  output logic [2:0]  tdc_op,
  output logic [11:0] tdc_address,
  output logic [79:0] tdc_data,
  input  logic        tdc_acknowledge,
  input  logic        tdc_error,
  input  logic [63:0] tdc_response,
  input  logic        tdc_rst_n,
  input  logic        tdc_running,

  output logic        core_request,
  output logic [2:0]  core_op,
  output logic [11:0] core_address,
  output logic [79:0] core_data,
  input  logic        core_acknowledge,
  input  logic        core_error,
  input  logic [63:0] core_response,
  input  logic        core_rst_n,
  input  logic        core_running
);

  import mtc_pkg::*;

  typedef enum logic [2:0] {
    READY,
    COMMAND,
    LINK,
    FINISH,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  typedef enum logic [2:0] {
    SELECT_NONE,
    SELECT_ID,
    SELECT_STATUS,
    SELECT_OFFSET_0,
    SELECT_OFFSET_1,
    SELECT_GATE_0,
    SELECT_GATE_1,
    SELECT_COUNT_HIGH
  } select_t;

  typedef enum logic [1:0] {
    STEP_LAST,
    STEP_PROBE,
    STEP_FLUSH,
    STEP_PROBE_FLUSH
  } step_t;

  state_t      state;
  select_t     read_select;
  select_t     write_select;
  step_t       step;

  logic        transfer;
  logic        phase_end;
  logic        address_bad;
  logic        is_fabric;
  logic        is_tdc;
  logic        is_core;
  logic        is_count;
  select_t     fabric_select;
  logic        fabric_writable;
  logic        is_command;

  logic        link_core;
  logic        link_started;
  logic        count_low;
  logic [2:0]  link_op;
  logic [11:0] link_address;
  logic [31:0] read_word;
  logic [31:0] fabric_word;

  logic [15:0] offset_0;
  logic [15:0] offset_1;
  logic [11:0] gate_0_low;
  logic [11:0] gate_0_high;
  logic [11:0] gate_1_low;
  logic [11:0] gate_1_high;
  logic [31:0] count_high;

  logic        tdc_start;
  logic        tdc_ready;
  logic        tdc_done;
  logic        tdc_done_error;
  logic        tdc_in_reset;
  logic        tdc_running_seen;

  logic        core_start;
  logic        core_ready;
  logic        core_done;
  logic        core_done_error;
  logic        core_in_reset;
  logic        core_running_seen;

  logic        link_ready;
  logic        link_in_reset;
  logic        link_accept;
  logic        link_done;
  logic        link_error;
  logic [63:0] link_response;
  logic [2:0]  field_op;
  logic [11:0] field_address;
  logic [79:0] field_data;

  // address phase
  assign transfer = hsel && hready && htrans[1];
  assign phase_end = (state == READY || state == FINISH || state == ERROR_SECOND);

  assign address_bad = (hsize != 3'd2) || (haddr[1:0] != 2'b00);
  assign is_fabric = (haddr[15:5] == 11'd0) && (haddr[4:2] != 3'd3);
  assign is_tdc = (haddr[15:6] == 10'h004) && (haddr[5:2] <= 4'd8);
  assign is_core = (haddr[15:5] == 11'h010) && (haddr[4:2] <= 3'd4);
  assign is_count = (haddr[15:14] == 2'b10);
  assign is_command = (haddr[4:2] == 3'd1);

  always_comb begin
    fabric_writable = 1'b1;
    case (haddr[4:2])
      3'd0: begin
        fabric_select = SELECT_ID;
        fabric_writable = 1'b0;
      end
      3'd2: begin
        fabric_select = SELECT_STATUS;
        fabric_writable = 1'b0;
      end
      3'd4: fabric_select = SELECT_OFFSET_0;
      3'd5: fabric_select = SELECT_OFFSET_1;
      3'd6: fabric_select = SELECT_GATE_0;
      3'd7: fabric_select = SELECT_GATE_1;
      default: fabric_select = SELECT_NONE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      read_select <= SELECT_NONE;
      write_select <= SELECT_NONE;
      step <= STEP_LAST;
      link_core <= 1'b0;
      link_started <= 1'b0;
      count_low <= 1'b0;
      link_op <= OP_READ;
    end else begin
      if (phase_end) begin
        read_select <= SELECT_NONE;
        write_select <= SELECT_NONE;
        state <= READY;
      end

      if (phase_end && transfer) begin
        step <= STEP_LAST;
        link_started <= 1'b0;
        count_low <= 1'b0;
        link_op <= OP_READ;

        if (address_bad) begin
          state <= ERROR_FIRST;
        end else if (is_fabric && is_command) begin
          if (hwrite) begin
            state <= COMMAND;
          end
        end else if (is_fabric) begin
          if (!hwrite) begin
            read_select <= fabric_select;
          end else if (fabric_writable) begin
            write_select <= fabric_select;
          end else begin
            state <= ERROR_FIRST;
          end
        end else if (is_count && !hwrite && haddr[2]) begin
          read_select <= SELECT_COUNT_HIGH;
        end else if (is_count && !hwrite) begin
          state <= LINK;
          link_core <= 1'b1;
          count_low <= 1'b1;
        end else if (is_core && !hwrite) begin
          state <= LINK;
          link_core <= 1'b1;
        end else if (is_tdc && !hwrite) begin
          state <= LINK;
          link_core <= 1'b0;
        end else begin
          state <= ERROR_FIRST;
        end
      end

      // command decode, from the write data of the first data cycle
      if (state == COMMAND) begin
        state <= LINK;

        case (hwdata)
          COMMAND_APPLY: begin
            link_core <= 1'b0;
            link_op <= OP_APPLY;
          end
          // flush: a core read first as well, because a full fifo behind a stopped or reset
          // core would never take the queued tags and the bus would wait for good
          COMMAND_FLUSH: begin
            link_core <= 1'b1;
            link_op <= OP_READ;
            step <= STEP_PROBE_FLUSH;
          end
          // restart: a core read first, so that a stopped or reset core fails it before the
          // flush has acted, then the flush, then the restart itself
          COMMAND_RESTART: begin
            link_core <= 1'b1;
            link_op <= OP_READ;
            step <= STEP_PROBE;
          end
          COMMAND_SWAP: begin
            link_core <= 1'b1;
            link_op <= OP_SWAP;
          end
          COMMAND_CLEAR: begin
            link_core <= 1'b1;
            link_op <= OP_CLEAR;
          end
          COMMAND_TDC_RUN: begin
            link_core <= 1'b0;
            link_op <= OP_RUN;
          end
          COMMAND_TDC_STOP: begin
            link_core <= 1'b0;
            link_op <= OP_STOP;
          end
          COMMAND_CORE_RUN: begin
            link_core <= 1'b1;
            link_op <= OP_RUN;
          end
          COMMAND_CORE_STOP: begin
            link_core <= 1'b1;
            link_op <= OP_STOP;
          end
          default: begin
            state <= ERROR_FIRST;
          end
        endcase
      end

      // link transfer
      if (state == LINK) begin
        if (link_accept) begin
          link_started <= 1'b1;
        end

        if (link_done && link_error) begin
          state <= ERROR_FIRST;
        end else if (link_done && step == STEP_PROBE) begin
          step <= STEP_FLUSH;
          link_started <= 1'b0;
          link_core <= 1'b0;
          link_op <= OP_FLUSH;
        end else if (link_done && step == STEP_PROBE_FLUSH) begin
          step <= STEP_LAST;
          link_started <= 1'b0;
          link_core <= 1'b0;
          link_op <= OP_FLUSH;
        end else if (link_done && step == STEP_FLUSH) begin
          step <= STEP_LAST;
          link_started <= 1'b0;
          link_core <= 1'b1;
          link_op <= OP_RESTART;
        end else if (link_done) begin
          state <= FINISH;
        end
      end

      if (state == ERROR_FIRST) begin
        state <= ERROR_SECOND;
      end
    end
  end

  // link address
  always_ff @(posedge clk) begin
    if (phase_end && transfer && is_count) begin
      link_address <= {1'b0, haddr[13:3]};
    end else if (phase_end && transfer && is_core) begin
      link_address <= CORE_TAGS | {9'd0, haddr[4:2]};
    end else if (phase_end && transfer) begin
      link_address <= {8'd0, haddr[5:2]};
    end else if (state == COMMAND && (hwdata == COMMAND_RESTART || hwdata == COMMAND_FLUSH)) begin
      link_address <= CORE_ENGINE_STATUS;
    end else if (state == COMMAND || (state == LINK && link_done)) begin
      link_address <= 12'd0;
    end
  end

  assign link_ready = link_core ? core_ready : tdc_ready;
  assign link_in_reset = link_core ? core_in_reset : tdc_in_reset;
  assign link_done = link_core ? core_done : tdc_done;
  assign link_error = link_core ? core_done_error : tdc_done_error;
  assign link_response = link_core ? core_response : tdc_response;

  // both links share one set of fields, so a transfer starts only while neither request is
  // high; a target in reset is answered at once and needs no fields
  assign link_accept = (state == LINK) && !link_started && link_ready && ((!tdc_request && !core_request) || link_in_reset);
  assign tdc_start = link_accept && !link_core;
  assign core_start = link_accept && link_core;

  always_ff @(posedge clk) begin
    if (link_accept && !link_in_reset) begin
      field_op <= link_op;
      field_address <= link_address;
      field_data <= {gate_1_high, gate_1_low, gate_0_high, gate_0_low, offset_1, offset_0};
    end
  end

  assign tdc_op = field_op;
  assign tdc_address = field_address;
  assign tdc_data = field_data;
  assign core_op = field_op;
  assign core_address = field_address;
  assign core_data = field_data;

  // read data of a link transfer, which the receiver holds after its acknowledge; bits 63:32
  // of a count are kept for the high-word read
  always_ff @(posedge clk) begin
    if (state == LINK && link_done) begin
      read_word <= (link_op == OP_READ) ? link_response[31:0] : 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_high <= 32'd0;
    end else if (state == LINK && link_done && !link_error && count_low) begin
      count_high <= link_response[63:32];
    end
  end

  // fabric registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_0 <= 16'd0;
      offset_1 <= 16'd0;
      gate_0_low <= GATE_RESET[11:0];
      gate_0_high <= GATE_RESET[27:16];
      gate_1_low <= GATE_RESET[11:0];
      gate_1_high <= GATE_RESET[27:16];
    end else begin
      case (write_select)
        SELECT_OFFSET_0: offset_0 <= hwdata[15:0];
        SELECT_OFFSET_1: offset_1 <= hwdata[15:0];
        SELECT_GATE_0: begin
          gate_0_low <= hwdata[11:0];
          gate_0_high <= hwdata[27:16];
        end
        SELECT_GATE_1: begin
          gate_1_low <= hwdata[11:0];
          gate_1_high <= hwdata[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (read_select)
      SELECT_ID: fabric_word = IDENTITY;
      SELECT_STATUS: fabric_word = {28'd0, core_in_reset, tdc_in_reset, core_running_seen, tdc_running_seen};
      SELECT_OFFSET_0: fabric_word = {16'd0, offset_0};
      SELECT_OFFSET_1: fabric_word = {16'd0, offset_1};
      SELECT_GATE_0: fabric_word = {4'd0, gate_0_high, 4'd0, gate_0_low};
      SELECT_GATE_1: fabric_word = {4'd0, gate_1_high, 4'd0, gate_1_low};
      SELECT_COUNT_HIGH: fabric_word = count_high;
      default: fabric_word = 32'd0;
    endcase
  end

  // bus outputs; hreadyout follows the synchronized reset so that it rises at the edge that
  // releases the slave
  assign hrdata = (state == FINISH) ? read_word : fabric_word;
  assign hreadyout = rst_n && phase_end;
  assign hresp = (state == ERROR_FIRST || state == ERROR_SECOND);

  // links
  mtc_link_sender u_tdc_sender (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .start          (tdc_start),
    .ready          (tdc_ready),
    .done           (tdc_done),
    .done_error     (tdc_done_error),
    .target_in_reset(tdc_in_reset),
    .request        (tdc_request),
    .acknowledge    (tdc_acknowledge),
    .error          (tdc_error),
    .target_rst_n   (tdc_rst_n)
  );

  mtc_link_sender u_core_sender (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .start          (core_start),
    .ready          (core_ready),
    .done           (core_done),
    .done_error     (core_done_error),
    .target_in_reset(core_in_reset),
    .request        (core_request),
    .acknowledge    (core_acknowledge),
    .error          (core_error),
    .target_rst_n   (core_rst_n)
  );

  // clock states for STATUS
  mtc_sync #(
    .WIDTH(2)
  ) u_running_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    ({core_running, tdc_running}),
    .q    ({core_running_seen, tdc_running_seen})
  );

endmodule
