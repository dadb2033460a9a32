module mtc_tdc_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        command_valid,
  input  logic [2:0]  command_op,
  input  logic [3:0]  command_address,
  input  logic [79:0] command_data,
  output logic        command_done,
  output logic [31:0] read_data,
  input  logic [1:0]  tag_in,
  input  logic [1:0]  gated,
  input  logic [1:0]  dropped,
  input  logic        merge_empty,
  output logic        flush,
  output logic [15:0] offset_0,
  output logic [15:0] offset_1,
  output logic [11:0] gate_low_0,
  output logic [11:0] gate_high_0,
  output logic [11:0] gate_low_1,
  output logic [11:0] gate_high_1
);

  import mtc_pkg::*;

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         selected;
  logic                read_command;
  logic                apply_command;
  logic                flush_command;
  logic                flush_done;

  assign read_command = command_valid && command_op == OP_READ;
  assign apply_command = command_valid && command_op == OP_APPLY;
  assign flush_command = command_valid && command_op == OP_FLUSH;
  assign flush_done = flush && merge_empty;

  // counters, indexed as the read addresses TDC_TAGS_IN_0 to TDC_QUEUE_DROPS_1
  assign event_pulse = {dropped[1], dropped[0], gated[1], gated[0], tag_in[1], tag_in[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_pulse[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // applied settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_0 <= '0;
      offset_1 <= '0;
      gate_low_0 <= GATE_RESET[11:0];
      gate_high_0 <= GATE_RESET[27:16];
      gate_low_1 <= GATE_RESET[11:0];
      gate_high_1 <= GATE_RESET[27:16];
    end else if (apply_command) begin
      offset_0 <= command_data[15:0];
      offset_1 <= command_data[31:16];
      gate_low_0 <= command_data[43:32];
      gate_high_0 <= command_data[55:44];
      gate_low_1 <= command_data[67:56];
      gate_high_1 <= command_data[79:68];
    end
  end

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      command_done <= 1'b0;
    end else begin
      command_done <= (command_valid && !flush_command) || flush_done;
      if (flush_command) begin
        flush <= 1'b1;
      end else if (flush_done) begin
        flush <= 1'b0;
      end
    end
  end

  // register read
  always_comb begin
    case (command_address)
      TDC_TAGS_IN_0: selected = counter[0];
      TDC_TAGS_IN_1: selected = counter[1];
      TDC_GATED_0: selected = counter[2];
      TDC_GATED_1: selected = counter[3];
      TDC_QUEUE_DROPS_0: selected = counter[4];
      TDC_QUEUE_DROPS_1: selected = counter[5];
      TDC_APPLIED_OFFSETS: selected = {offset_1, offset_0};
      TDC_APPLIED_GATE_0: selected = {4'h0, gate_high_0, 4'h0, gate_low_0};
      TDC_APPLIED_GATE_1: selected = {4'h0, gate_high_1, 4'h0, gate_low_1};
      default: selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_command) begin
      read_data <= selected;
    end
  end

endmodule
