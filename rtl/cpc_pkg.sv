package cpc_pkg;

  // sizing
  localparam int NUM_BANKS = 16;
  localparam int QUEUE_DEPTH = 40;
  localparam int HELD_DEPTH = 4;
  localparam int SCAN_CHAINS = 56;
  localparam int BANK_BITS = 5;

  // tap widths
  localparam int REQ_W = 128;
  localparam int SNP_W = 96;
  localparam int RSP_W = 64;
  localparam int DAT_W = 64;
  localparam int NUM_LANES = 4;

  // lanes, in the order events enter a bank
  localparam int LANE_REQ = 0;
  localparam int LANE_SNP = 1;
  localparam int LANE_RSP = 2;
  localparam int LANE_DAT = 3;

  // common flit fields
  localparam int FLIT_OPCODE_LSB = 0;
  localparam int FLIT_CLUSTER_LSB = 4;
  localparam int FLIT_FLAG_BIT = 7;
  localparam int FLIT_REQUESTER_LSB = 8;
  localparam int FLIT_TXN_LSB = 11;
  localparam int FLIT_STATE_LSB = 19;
  localparam int FLIT_LINE_LSB = 22;
  localparam int LINE_W = 40;

  // opcodes
  localparam logic [3:0] REQ_READ_SHARED = 4'd0;
  localparam logic [3:0] REQ_READ_UNIQUE = 4'd1;
  localparam logic [3:0] REQ_CLEAN_UNIQUE = 4'd2;
  localparam logic [3:0] REQ_WRITE_BACK = 4'd3;
  localparam logic [3:0] REQ_EVICT = 4'd4;
  localparam logic [3:0] SNP_SHARED = 4'd0;
  localparam logic [3:0] SNP_UNIQUE = 4'd1;
  localparam logic [3:0] RSP_SNP_RESP = 4'd0;
  localparam logic [3:0] RSP_COMP = 4'd1;
  localparam logic [3:0] DAT_COMP_DATA = 4'd0;
  localparam logic [3:0] DAT_COPY_BACK = 4'd1;

  // cache states
  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_SC = 3'd1;
  localparam logic [2:0] STATE_UC = 3'd2;
  localparam logic [2:0] STATE_UD = 3'd3;
  localparam logic [2:0] STATE_SD = 3'd4;

  // event word
  localparam int EVENT_W = 64;
  localparam int EV_CHANNEL_LSB = 0;
  localparam int EV_OPCODE_LSB = 2;
  localparam int EV_MALFORMED_BIT = 5;
  localparam int EV_MALFORMED_CODE_BIT = 6;
  localparam int EV_CLUSTER_LSB = 7;
  localparam int EV_REQUESTER_LSB = 10;
  localparam int EV_TXN_LSB = 13;
  localparam int EV_STATE_LSB = 21;
  localparam int EV_ENTRY_LSB = 24;
  localparam int EV_TAG_LSB = 32;

  // table A word
  localparam int TA_VALID_BIT = 0;
  localparam int TA_TAG_LSB = 1;
  localparam int TA_REQUESTER_LSB = 33;
  localparam int TA_TXN_LSB = 36;
  localparam int TA_OPCODE_LSB = 44;
  localparam int TA_STAMP_LSB = 47;

  // table B word
  localparam int TB_SNOOPED_LSB = 0;
  localparam int TB_ANSWERED_LSB = 8;
  localparam int TB_STATES_LSB = 16;
  localparam int TB_PENDING_LSB = 32;
  localparam int TB_MARK_BIT = 40;
  localparam int TB_MARK_STAMP_LSB = 41;
  localparam int TB_MARK_FULL_BIT = 56;

  localparam int STAMP_W = 15;
  localparam int TIMEOUT_W = 14;

  // record body, record bits [127:32]
  localparam int RECORD_BODY_W = 96;
  localparam int RECORD_W = 128;

  localparam logic [3:0] CLASS_CONSISTENCY = 4'd1;
  localparam logic [3:0] CLASS_LEGALITY = 4'd2;
  localparam logic [3:0] CLASS_RACE = 4'd3;
  localparam logic [3:0] CLASS_TIMEOUT = 4'd4;
  localparam logic [3:0] CLASS_UNEXPECTED = 4'd5;
  localparam logic [3:0] CLASS_MALFORMED = 4'd6;
  localparam logic [3:0] CLASS_CAPACITY = 4'd8;

  // link packets
  localparam logic [3:0] PKT_WRITE = 4'd1;
  localparam logic [3:0] PKT_READ = 4'd2;
  localparam logic [3:0] PKT_RECORD = 4'd5;
  localparam logic [3:0] PKT_REGISTER = 4'd6;
  // the type that a malformed configuration packet crosses with, so that
  // the error unit discards and counts it
  localparam logic [3:0] PKT_DISCARD = 4'd0;

  // writable registers and the width of their fields
  localparam logic [7:0] CFG_ADDR_CTRL = 8'h00;
  localparam logic [7:0] CFG_ADDR_TIMEOUT = 8'h01;
  localparam int CTRL_W = 5;

  localparam logic [31:0] DESIGN_ID = 32'h4350_4302;

  // counter increments from fault collection, per cycle
  localparam int INC_W = $clog2(NUM_BANKS + 1);
  localparam int INC_DROPPED_W = $clog2(NUM_LANES * NUM_BANKS + 1);

endpackage
