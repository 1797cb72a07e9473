// Field layouts, codes and register addresses of the signal and wait engine.
package swe_pkg;

  // SIZES
  localparam int CONNECTIONS = 512;
  localparam int CONN_W      = 9;
  localparam int PSN_W       = 24;
  localparam int INDEX_W     = 11;
  localparam int SLOTS       = 1024;
  localparam int SLOT_W      = 10;
  localparam int VALUE_W     = 64;
  localparam int TAG_W       = 16;
  localparam int COND_W      = 3;
  localparam int ACK_SLOTS   = 8;

  // SIGNAL DESCRIPTOR (north, 112 bits)
  localparam int DESC_CONN_LSB    = 0;   // [8:0]
  localparam int DESC_PSN_LSB     = 9;   // [32:9]
  localparam int DESC_INDEX_LSB   = 33;  // [43:33]
  localparam int DESC_OP_BIT      = 44;  // 0 set, 1 add
  localparam int DESC_OPERAND_LSB = 48;  // [111:48], bits 47:45 reserved

  // WAIT REQUEST (north, 96 bits)
  localparam int WAIT_INDEX_LSB = 0;     // [10:0]
  localparam int WAIT_COND_LSB  = 11;    // [13:11], bits 15:14 reserved
  localparam int WAIT_TAG_LSB   = 16;    // [31:16]
  localparam int WAIT_VALUE_LSB = 32;    // [95:32]

  // WAKE-UP (east, 96 bits)
  localparam int WAKE_TAG_LSB   = 0;     // [15:0]
  localparam int WAKE_INDEX_LSB = 16;    // [26:16], bits 31:27 zero
  localparam int WAKE_VALUE_LSB = 32;    // [95:32], the word when the condition was met

  // WORD WRITE-THROUGH (east, 80 bits)
  localparam int WORD_INDEX_LSB = 0;     // [10:0], bits 15:11 zero
  localparam int WORD_VALUE_LSB = 16;    // [79:16], the word after the update

  // OPERATIONS AND CONDITIONS
  localparam logic OP_SET = 1'b0;
  localparam logic OP_ADD = 1'b1;

  localparam logic [2:0] COND_EQ = 3'd0;
  localparam logic [2:0] COND_NE = 3'd1;
  localparam logic [2:0] COND_GT = 3'd2;
  localparam logic [2:0] COND_GE = 3'd3;
  localparam logic [2:0] COND_LT = 3'd4;
  localparam logic [2:0] COND_LE = 3'd5;

  // STATUS CODES
  localparam logic [1:0] WAKE_MET      = 2'd0;  // condition met, woken
  localparam logic [1:0] WAKE_REJECTED = 2'd1;  // bucket and overflow store full
  localparam logic [1:0] WAKE_INVALID  = 2'd2;  // condition code 6 or 7

  localparam logic [1:0] WORD_SET   = 2'd0;
  localparam logic [1:0] WORD_ADD   = 2'd1;
  localparam logic [1:0] WORD_ERROR = 2'd2;     // reserved for the ack flush revision

  // REGISTER ADDRESSES (32-bit word addresses)
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h001;
  localparam logic [11:0] REG_CLOSE        = 12'h002;
  localparam logic [11:0] REG_CLOSE_STATUS = 12'h003;
  localparam logic [11:0] REG_DROPPED_ACKS = 12'h004;
  localparam logic [11:0] REG_FREE_SLOTS   = 12'h005;
  localparam logic [11:0] REG_LANE_BASE    = 12'h010;  // + 8 * lane + counter
  localparam logic [11:0] REG_SPILL_FLAGS  = 12'h030;  // reserved, spill flag revision
  localparam logic [11:0] REG_FLUSH_STATUS = 12'h031;  // reserved, ack flush revision

  localparam int CNT_SIGNALS = 0;
  localparam int CNT_WAITS   = 1;
  localparam int CNT_WAKES   = 2;
  localparam int CNT_SPILLS  = 3;
  localparam int CNT_REJECTS = 4;

  localparam logic [31:0] ENGINE_ID = 32'h5357_0100;

endpackage
