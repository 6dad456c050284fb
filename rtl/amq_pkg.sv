// ============================================================================
// amq_pkg.sv  Shared widths, field positions and register addresses
// ============================================================================

package amq_pkg;

  // Sizes
  localparam int NUM_PORTS         = 4;
  localparam int WORD_BITS         = 128;
  localparam int BEAT_BITS         = 256;
  localparam int MAX_WORDS         = 4;
  localparam int PAYLOAD_WORDS     = 2048;
  localparam int PTR_BITS          = 11;
  localparam int NUM_BANKS         = 8;
  localparam int BANK_ROWS         = 256;
  localparam int FIFO_WORDS        = 32;
  localparam int PORT_CREDITS      = 16;
  localparam int CREDIT_START_WAIT = 16;
  localparam int DESC_BITS         = 18;
  localparam int HANDLERS          = 256;
  localparam int RING_STATE_BITS   = 46;

  // Header fields
  localparam int HDR_HANDLER_LSB   = 0;
  localparam int HDR_VERSION_LSB   = 8;
  localparam int HDR_WCOUNT_LSB    = 12;
  localparam int HDR_BYTES_LSB     = 16;
  localparam int HDR_SEQ_LSB       = 32;
  localparam int HDR_CRC_LSB       = 96;
  localparam logic [3:0] HDR_VERSION = 4'h1;

  // Word descriptor fields
  localparam int DESC_HANDLER_LSB  = 0;
  localparam int DESC_WCOUNT_LSB   = 8;
  localparam int DESC_BYTES_LSB    = 11;

  // Handler map entry fields
  localparam int HMAP_RING_LSB     = 0;
  localparam int HMAP_PORTS_LSB    = 8;
  localparam int HMAP_LIMIT_LSB    = 12;
  localparam int HMAP_VALID_BIT    = 31;

  // Ring state row fields
  localparam int RS_TAIL_LSB       = 0;
  localparam int RS_START_LSB      = 11;
  localparam int RS_MSGS_LSB       = 22;
  localparam int RS_BYTES_LSB      = 30;
  localparam int RS_SEQ_LSB        = 42;

  // Doorbell fields
  localparam int DB_RING_LSB       = 0;
  localparam int DB_START_LSB      = 8;
  localparam int DB_WORDS_LSB      = 19;
  localparam int DB_MSGS_LSB       = 27;
  localparam int DB_BYTES_LSB      = 35;
  localparam int DB_SEQ_LSB        = 47;
  localparam int DB_REASON_LSB     = 51;
  localparam logic [1:0] REASON_COUNT = 2'd1;
  localparam logic [1:0] REASON_BYTES = 2'd2;
  localparam logic [1:0] REASON_AGE   = 2'd3;

  // Consume fields
  localparam int CONS_RING_LSB     = 0;
  localparam int CONS_HEAD_LSB     = 8;

  // Register ring frame
  localparam int FRAME_BYTES       = 7;
  localparam int CMD_WRITE_BIT     = 7;
  localparam int CMD_READ_BIT      = 6;
  localparam int CMD_RESPONSE_BIT  = 5;
  localparam int CMD_ERROR_BIT     = 4;
  localparam logic [3:0] NODE_TOP  = 4'd0;

  // Top registers
  localparam logic [31:0] TOP_ID       = 32'h414D_5101;
  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_CONTROL  = 16'h0004;
  localparam logic [15:0] REG_STATUS   = 16'h0008;
  localparam logic [15:0] REG_HMAP_IDX = 16'h000C;
  localparam logic [15:0] REG_HMAP_DAT = 16'h0010;
  localparam logic [15:0] REG_DROP_HND = 16'h0014;
  localparam logic [15:0] REG_DROP_LEN = 16'h0018;
  localparam logic [15:0] REG_CONS_ERR = 16'h001C;
  localparam logic [15:0] REG_AXI_ERR  = 16'h0020;
  localparam logic [15:0] REG_RING_BASE = 16'h0100;
  localparam logic [15:0] AGE_TICK_RESET = 16'd900;

  // Partition registers
  localparam logic [31:0] PORT_ID       = 32'h414D_5001;
  localparam logic [15:0] REG_MSG_COUNT = 16'h0004;
  localparam logic [15:0] REG_CRC_ERR   = 16'h0008;
  localparam logic [15:0] REG_HDR_ERR   = 16'h000C;
  localparam logic [15:0] REG_CREDIT_ERR = 16'h0010;
  localparam logic [15:0] REG_WORDS_OUT = 16'h0014;

  // AXI read beats (two payload words each)
  localparam int         BEAT_ADDR_BITS  = 10;
  localparam logic [2:0] AXI_SIZE_BEAT   = 3'd5;
  localparam logic [1:0] AXI_RESP_OKAY   = 2'b00;
  localparam logic [1:0] AXI_RESP_SLVERR = 2'b10;

endpackage
