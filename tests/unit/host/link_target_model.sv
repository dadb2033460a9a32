module link_target_model #(
  parameter bit CORE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        command_valid,
  input  logic [2:0]  command_op,
  input  logic [11:0] command_address,
  input  logic [79:0] command_data,
  output logic        command_done,
  output logic [63:0] command_read_data
);

  import mtc_pkg::*;

  // executions per operation, kept across resets so the bench can count replays
  int unsigned executed [8];
  int unsigned valid_cycles;

  logic        busy;
  int          remaining;
  logic [2:0]  pending_op;
  logic [11:0] pending_address;
  logic [79:0] applied;

  initial begin
    foreach (executed[i]) begin
      executed[i] = 0;
    end
    valid_cycles = 0;
  end

  function automatic logic [63:0] read_value(logic [11:0] address, logic [79:0] settings);
    if (!CORE && address == 12'd6) begin
      return {32'd0, settings[31:16], settings[15:0]};
    end else if (!CORE && address == 12'd7) begin
      return {32'd0, 4'd0, settings[55:44], 4'd0, settings[43:32]};
    end else if (!CORE && address == 12'd8) begin
      return {32'd0, 4'd0, settings[79:68], 4'd0, settings[67:56]};
    end else if (!CORE) begin
      return {32'hFFFF_FFFF, 20'h7DC00, address};
    end else if (address[11]) begin
      return {32'hFFFF_FFFF, 20'hC0E00, address};
    end else begin
      return {9'h155, address[10:0], 12'h0A0, 20'hC0DE0, 1'b0, address[10:0]};
    end
  endfunction

  function automatic int latency(logic [2:0] op);
    if (op == OP_CLEAR) begin
      return 256;
    end else if (op == OP_FLUSH || op == OP_RESTART) begin
      return 8 + int'($urandom_range(0, 24));
    end else begin
      return int'($urandom_range(0, 6));
    end
  endfunction

  always @(posedge clk) begin
    if (command_valid && rst_n) begin
      executed[command_op] = executed[command_op] + 1;
      valid_cycles = valid_cycles + 1;
    end else begin
      valid_cycles = 0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      remaining <= 0;
      command_done <= 1'b0;
      applied <= {12'd4095, 12'd0, 12'd4095, 12'd0, 16'd0, 16'd0};
    end else begin
      command_done <= 1'b0;
      if (command_valid) begin
        busy <= 1'b1;
        remaining <= latency(command_op);
        pending_op <= command_op;
        pending_address <= command_address;
        if (command_op == OP_APPLY) begin
          applied <= command_data;
        end
      end else if (busy && remaining > 0) begin
        remaining <= remaining - 1;
      end else if (busy) begin
        busy <= 1'b0;
        command_done <= 1'b1;
        command_read_data <= (pending_op == OP_READ) ? read_value(pending_address, applied) : 64'hDEAD_BEEF_DEAD_BEEF;
      end
    end
  end

endmodule
