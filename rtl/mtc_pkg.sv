package mtc_pkg;

  localparam int LEVELS = 32;
  localparam int LAGS = 16;
  localparam int TIME_BITS = 40;
  localparam int WEIGHT_BITS = 12;
  localparam int COUNT_BITS = 64;

  // command register codes
  localparam logic [31:0] COMMAND_APPLY = 32'd1;
  localparam logic [31:0] COMMAND_FLUSH = 32'd2;
  localparam logic [31:0] COMMAND_RESTART = 32'd3;
  localparam logic [31:0] COMMAND_SWAP = 32'd4;
  localparam logic [31:0] COMMAND_CLEAR = 32'd5;
  localparam logic [31:0] COMMAND_TDC_RUN = 32'd6;
  localparam logic [31:0] COMMAND_TDC_STOP = 32'd7;
  localparam logic [31:0] COMMAND_CORE_RUN = 32'd8;
  localparam logic [31:0] COMMAND_CORE_STOP = 32'd9;

  // operations carried by a domain link
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_APPLY = 3'd1;
  localparam logic [2:0] OP_FLUSH = 3'd2;
  localparam logic [2:0] OP_RESTART = 3'd3;
  localparam logic [2:0] OP_SWAP = 3'd4;
  localparam logic [2:0] OP_CLEAR = 3'd5;
  localparam logic [2:0] OP_RUN = 3'd6;
  localparam logic [2:0] OP_STOP = 3'd7;

  // bus addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_OFFSET_0 = 16'h0010;
  localparam logic [15:0] ADDRESS_OFFSET_1 = 16'h0014;
  localparam logic [15:0] ADDRESS_GATE_0 = 16'h0018;
  localparam logic [15:0] ADDRESS_GATE_1 = 16'h001C;
  localparam logic [15:0] ADDRESS_TDC_FIRST = 16'h0100;
  localparam logic [15:0] ADDRESS_TDC_LAST = 16'h0120;
  localparam logic [15:0] ADDRESS_CORE_FIRST = 16'h0200;
  localparam logic [15:0] ADDRESS_CORE_LAST = 16'h0210;
  localparam logic [15:0] ADDRESS_COUNT_FIRST = 16'h8000;
  localparam logic [15:0] ADDRESS_COUNT_LAST = 16'hBFFC;

  localparam logic [31:0] IDENTITY = 32'h4D54_4331;
  localparam logic [31:0] GATE_RESET = 32'h0FFF_0000;

  // read addresses inside a domain: word index of the bus address
  localparam logic [3:0] TDC_TAGS_IN_0 = 4'd0;
  localparam logic [3:0] TDC_TAGS_IN_1 = 4'd1;
  localparam logic [3:0] TDC_GATED_0 = 4'd2;
  localparam logic [3:0] TDC_GATED_1 = 4'd3;
  localparam logic [3:0] TDC_QUEUE_DROPS_0 = 4'd4;
  localparam logic [3:0] TDC_QUEUE_DROPS_1 = 4'd5;
  localparam logic [3:0] TDC_APPLIED_OFFSETS = 4'd6;
  localparam logic [3:0] TDC_APPLIED_GATE_0 = 4'd7;
  localparam logic [3:0] TDC_APPLIED_GATE_1 = 4'd8;

  localparam logic [11:0] CORE_TAGS = 12'h800;
  localparam logic [11:0] CORE_ORDER_DROPS = 12'h801;
  localparam logic [11:0] CORE_BUSY_CYCLES = 12'h802;
  localparam logic [11:0] CORE_SATURATION = 12'h803;
  localparam logic [11:0] CORE_ENGINE_STATUS = 12'h804;

endpackage
