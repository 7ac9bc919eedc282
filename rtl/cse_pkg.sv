package cse_pkg;

  // Build options
  localparam int LANES = 2;

  // Link geometry
  localparam int CHILDREN = 8;
  localparam int CONTEXTS = 16;
  localparam int BEATS = 16;
  localparam int ELEMENT_WIDTH = 64;
  localparam int FLIT_WIDTH = 128;
  localparam int CTX_WIDTH = 4;
  localparam int BEAT_WIDTH = 4;
  localparam int OP_WIDTH = 4;
  localparam int BANK_ADDR_WIDTH = CTX_WIDTH + BEAT_WIDTH;

  // Buffer depths and credit counters
  localparam int CHILD_RX_SLOTS = 6;
  localparam int PARENT_RX_SLOTS = 8;
  localparam int TOTALS_QUEUE_SLOTS = 16;
  localparam int CREDIT_MAX = 15;
  localparam int CREDIT_WIDTH = $clog2(CREDIT_MAX + 1);
  localparam int CREDIT_START_DELAY = 12;

  // Pass-through bus
  localparam int BUS_WIDTH = 512;

  // Register port
  localparam int AXI_ADDR_WIDTH = 12;
  localparam int AXI_DATA_WIDTH = 32;

  // Op codes, bits 2:0
  localparam logic [2:0] OP_SUM = 3'd0;
  localparam logic [2:0] OP_MIN = 3'd1;
  localparam logic [2:0] OP_MAX = 3'd2;
  localparam logic [2:0] OP_AND = 3'd3;
  localparam logic [2:0] OP_OR = 3'd4;
  localparam logic [2:0] OP_XOR = 3'd5;

  // Error kinds, the bit positions of ERR_STATUS
  localparam int ERR_ILLEGAL_OP = 0;
  localparam int ERR_OP_MISMATCH = 1;
  localparam int ERR_LENGTH = 2;
  localparam int ERR_ORDER = 3;
  localparam int ERR_NO_LAST = 4;
  localparam int ERR_NOT_GATHERING = 5;
  localparam int ERR_EARLY_OFFSET = 6;
  localparam int ERR_OVERFLOW = 7;
  localparam int ERR_CREDIT = 8;
  localparam int ERR_KINDS = 9;

  // Error source codes in ERR_FIRST
  localparam logic [3:0] SOURCE_PARENT = 4'd8;

  // Register word addresses, byte address bits 11:2
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_ROOT = 10'h001;
  localparam logic [9:0] REG_CTX_CLEAR = 10'h002;
  localparam logic [9:0] REG_ERR_STATUS = 10'h003;
  localparam logic [9:0] REG_ERR_FIRST = 10'h004;
  localparam logic [9:0] REG_CTX_STOPPED = 10'h005;
  localparam logic [9:0] REG_CTX_BUSY = 10'h006;

  localparam logic [31:0] ID_VALUE = 32'h4353_4501;

  function automatic logic [ELEMENT_WIDTH-1:0] identity(input logic [2:0] op);
    case (op)
      OP_MIN: identity = 64'h7fff_ffff_ffff_ffff;
      OP_MAX: identity = 64'h8000_0000_0000_0000;
      OP_AND: identity = '1;
      default: identity = '0;
    endcase
  endfunction

endpackage
