// Sizes and register addresses shared by the lane partition and the top.
package trn_pkg;

  // LANE SIZES
  localparam int NUM_LANES       = 8;
  localparam int NUM_DQ          = 8;
  localparam int SYMBOLS         = 20;               // symbols per DQ per ck_phy cycle
  localparam int SYMBOLS_CHECKED = 20;               // 10 to 20, the first symbols of each cycle
  localparam int READ_MULT       = (SYMBOLS_CHECKED == SYMBOLS) ? 1 : 2;
  localparam int EYES            = 2 * NUM_DQ;
  localparam int RX_BITS         = NUM_DQ * SYMBOLS * 2;
  localparam int CODE_BITS       = NUM_DQ * 22;
  localparam int CMD_BITS        = 8;
  localparam int COUNT_BITS      = 8;
  localparam int LFSR_BITS       = 15;

  // CODES
  localparam int DELAY_BITS = 8;
  localparam int REF_BITS   = 7;

  // MEMORIES
  localparam int MAP_WORD   = EYES * COUNT_BITS;
  localparam int MAP_ADDR   = 8;
  localparam int TABLE_WORD = 28;
  localparam int TABLE_ADDR = 6;

  // TRAINING READ COMMAND
  localparam logic [7:0] CMD_IDLE  = 8'h00;
  localparam logic [7:0] CMD_BEAT0 = 8'hC5;
  localparam int GRANT_LATENCY     = 3;              // ck_half cycles from handshake to the first beat

  // LANE CONFIGURATION ADDRESSES
  localparam logic [7:0] CFG_SEED         = 8'h00;   // 0x00 to 0x07, one per DQ
  localparam logic [7:0] CFG_READ_LATENCY = 8'h08;
  localparam logic [7:0] CFG_BURST        = 8'h09;
  localparam logic [7:0] CFG_DWELL        = 8'h0A;
  localparam logic [7:0] CFG_STEPS        = 8'h0C;
  localparam logic [7:0] CFG_TRAINED      = 8'h10;   // 0x10 to 0x17, one per DQ

  // LANE CONFIGURATION RESET VALUES
  localparam logic [7:0] RESET_READ_LATENCY = 8'd32;
  localparam logic [3:0] RESET_BURST        = 4'd2;
  localparam logic [7:0] RESET_DWELL        = 8'd4;
  localparam logic [3:0] RESET_DELAY_STEP   = 4'd1;
  localparam logic [3:0] RESET_REF_STEP     = 4'd1;

  // TOP REGISTER ADDRESSES
  localparam logic [15:0] REG_ID               = 16'h0000;
  localparam logic [15:0] REG_CONTROL          = 16'h0004;
  localparam logic [15:0] REG_START            = 16'h0008;
  localparam logic [15:0] REG_STATUS           = 16'h000C;
  localparam logic [15:0] REG_SEARCH_CYCLES    = 16'h0010;
  localparam logic [15:0] REG_RETRAIN_INTERVAL = 16'h0014;
  localparam logic [15:0] REG_RETRAIN_STAGGER  = 16'h0018;
  localparam logic [15:0] REG_SLOT_SPACING     = 16'h001C;
  localparam logic [15:0] REG_WINDOW           = 16'h0020;
  localparam logic [15:0] REG_PASS_THRESHOLD   = 16'h0024;
  localparam logic [15:0] REG_FAIL             = 16'h0040;   // 0x40 + 4 * channel
  localparam logic [15:0] REG_LANE_CFG         = 16'h1000;   // 0x1000 + 0x100 * lane + 4 * cfg address
  localparam logic [15:0] REG_TABLE            = 16'h4000;   // 0x4000 + 4 * entry
  localparam logic [15:0] REG_MAP              = 16'h8000;   // 0x8000 + 0x1000 * channel + 16 * word + 4 * part
  localparam logic [31:0] ID_VALUE             = 32'h5452_4E02;   // revision 2

  // TOP REGISTER RESET VALUES
  localparam logic [23:0] RESET_RETRAIN_INTERVAL = 24'h00_1000;
  localparam logic [15:0] RESET_RETRAIN_STAGGER  = 16'd256;
  localparam logic [7:0]  RESET_SLOT_SPACING     = 8'd16;
  localparam logic [5:0]  RESET_WINDOW           = 6'd16;

endpackage
