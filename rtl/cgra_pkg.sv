package cgra_pkg;

  // array sizes
  localparam int DPU_COUNT = 4;
  localparam int COLUMN_COUNT = 4;
  localparam int LANE_COUNT = 4;
  localparam int COLUMN_SCAN_CHAINS = 8;
  localparam int ARRAY_SCAN_CHAINS = 9;

  // column storage
  localparam int CONTEXT_WIDTH = 128;
  localparam int CONTEXT_WORDS = 4;
  localparam int RF_READ_PORTS = 4;

  // dpu operations
  typedef enum logic [2:0] {
    OP_NOP  = 3'd0,
    OP_MAC  = 3'd1,
    OP_MUL  = 3'd2,
    OP_ADD  = 3'd3,
    OP_SUB  = 3'd4,
    OP_SHL  = 3'd5,
    OP_SHR  = 3'd6,
    OP_PASS = 3'd7
  } dpu_op_t;

  // operand sources, first code of each group of four
  localparam logic [4:0] SEL_ZERO = 5'd0;
  localparam logic [4:0] SEL_IMMEDIATE = 5'd1;
  localparam logic [4:0] SEL_WEST_LANE = 5'd2;
  localparam logic [4:0] SEL_EAST_LANE = 5'd6;
  localparam logic [4:0] SEL_RF_PORT = 5'd10;
  localparam logic [4:0] SEL_BANK_WORD = 5'd14;
  localparam logic [4:0] SEL_XB_LANE = 5'd18;
  localparam logic [4:0] SEL_DPU_OUTPUT = 5'd22;

  // register-file write modes
  localparam logic [1:0] RF_WRITE_NONE = 2'd0;
  localparam logic [1:0] RF_WRITE_SAMPLES = 2'd1;
  localparam logic [1:0] RF_WRITE_OUTPUTS_01 = 2'd2;
  localparam logic [1:0] RF_WRITE_OUTPUTS_23 = 2'd3;

  // operand bank modes
  localparam logic [1:0] BANK_IDLE = 2'd0;
  localparam logic [1:0] BANK_READ_PHASE = 2'd1;
  localparam logic [1:0] BANK_LOAD = 2'd2;
  localparam logic [1:0] BANK_READ_BASE = 2'd3;

  // context fields of one dpu, at offset DPU_FIELD_WIDTH * d
  localparam int DPU_FIELD_WIDTH = 20;
  localparam int FIELD_OPA_SELECT = 0;
  localparam int FIELD_OPB_SELECT = 5;
  localparam int FIELD_OP = 10;
  localparam int FIELD_SWAP = 13;
  localparam int FIELD_DRIVE_EAST = 14;
  localparam int FIELD_DRIVE_WEST = 15;
  localparam int FIELD_RF_ADDRESS = 16;

  // context fields of the column
  localparam int FIELD_IMMEDIATE = 80;
  localparam int FIELD_SHIFT = 96;
  localparam int FIELD_GROUP_LENGTH = 100;
  localparam int FIELD_STREAM = 104;
  localparam int FIELD_RF_WRITE_MODE = 105;
  localparam int FIELD_BANK_MODE = 107;
  localparam int FIELD_BANK_BASE = 109;
  localparam int FIELD_TRIGGER = 118;
  localparam int FIELD_XB_SEND = 122;

endpackage
