package kvc_pkg;

  // sizing
  localparam int SKID_DEPTH = 12;
  localparam int FILL_DEPTH = 4;
  localparam int RSP_SLICE_DEPTH = 4;
  localparam int FILL_QUEUE_DEPTH = 4;
  localparam int MOVE_TABLE_DEPTH = 24;
  localparam int DESC_QUEUE_DEPTH = 128;
  localparam int PATH_RECORDS = 4;

  // geometry
  localparam int BANKS = 4;
  localparam int SLOTS = 256;
  localparam int BEATS = 8;
  localparam int DATA_W = 256;
  localparam int PAR_W = 32;
  localparam int LSLOT_W = 6;
  localparam int WINDOW = 64;

  // packet types, pkt_in word 0 bits 63:60
  localparam logic [3:0] PKT_ACCEPT = 4'h1;
  localparam logic [3:0] PKT_ALLOC = 4'h2;
  localparam logic [3:0] PKT_CFG_WRITE = 4'h3;
  localparam logic [3:0] PKT_CFG_READ = 4'h4;
  localparam logic [3:0] PKT_SLOT_READ = 4'h5;

  // report types, pkt_out word 0 bits 31:28
  localparam logic [3:0] RPT_FREE = 4'h1;
  localparam logic [3:0] RPT_ALLOC = 4'h2;
  localparam logic [3:0] RPT_ERROR = 4'h3;
  localparam logic [3:0] RPT_CFG_DATA = 4'h4;
  localparam logic [3:0] RPT_SLOT = 4'h5;

  // error codes, error report bits 27:24
  localparam logic [3:0] ERR_OFFSET = 4'h1;
  localparam logic [3:0] ERR_MASK = 4'h2;
  localparam logic [3:0] ERR_FRAMING = 4'h3;
  localparam logic [3:0] ERR_TYPE = 4'h4;
  localparam logic [3:0] ERR_PARITY = 4'h5;
  localparam logic [3:0] ERR_ADDRESS = 4'h6;
  localparam logic [3:0] ERR_FILL_OVERRUN = 4'h7;

  // configuration registers
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_FREE_COUNT = 8'h01;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;

  // slot states in the slot map
  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_DRAFT = 2'd1;
  localparam logic [1:0] STATE_COMMITTED = 2'd2;

endpackage
