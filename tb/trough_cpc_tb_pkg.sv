// Flit, record and line-placement helpers for the Trough-CPC testbench
package trough_cpc_tb_pkg;

  // channels, in the order events enter a bank
  localparam int CH_REQ = 0;
  localparam int CH_SNP = 1;
  localparam int CH_RSP = 2;
  localparam int CH_DAT = 3;

  // opcodes
  localparam bit [3:0] OP_READ_SHARED = 4'd0;
  localparam bit [3:0] OP_READ_UNIQUE = 4'd1;
  localparam bit [3:0] OP_CLEAN_UNIQUE = 4'd2;
  localparam bit [3:0] OP_WRITE_BACK = 4'd3;
  localparam bit [3:0] OP_EVICT = 4'd4;
  localparam bit [3:0] OP_SNP_SHARED = 4'd0;
  localparam bit [3:0] OP_SNP_UNIQUE = 4'd1;
  localparam bit [3:0] OP_SNP_RESP = 4'd0;
  localparam bit [3:0] OP_COMP = 4'd1;
  localparam bit [3:0] OP_COMP_DATA = 4'd0;
  localparam bit [3:0] OP_COPY_BACK = 4'd1;

  // cache states
  localparam bit [2:0] ST_I = 3'd0;
  localparam bit [2:0] ST_SC = 3'd1;
  localparam bit [2:0] ST_UC = 3'd2;
  localparam bit [2:0] ST_UD = 3'd3;
  localparam bit [2:0] ST_SD = 3'd4;

  // record classes
  localparam int CLASS_CONSISTENCY = 1;
  localparam int CLASS_LEGALITY = 2;
  localparam int CLASS_RACE = 3;
  localparam int CLASS_TIMEOUT = 4;
  localparam int CLASS_UNEXPECTED = 5;
  localparam int CLASS_MALFORMED = 6;
  localparam int CLASS_CAPACITY = 8;

  localparam int CAP_CONFLICT = 1;
  localparam int CAP_DROPPED = 2;
  localparam int CAP_HELD_OVERFLOW = 3;

  // registers
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_TIMEOUT = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_ID = 8'h03;
  localparam bit [7:0] REG_CONFIG = 8'h04;
  localparam bit [7:0] REG_SNAP_CYCLE = 8'h10;
  localparam bit [7:0] REG_EVENTS_DONE = 8'h11;
  localparam bit [7:0] REG_EVENTS_DROPPED = 8'h12;
  localparam bit [7:0] REG_EVENTS_MARKED = 8'h13;
  localparam bit [7:0] REG_CONFLICTS = 8'h14;
  localparam bit [7:0] REG_FAULTS = 8'h15;
  localparam bit [7:0] REG_TIMEOUTS = 8'h16;
  localparam bit [7:0] REG_RECORDS_LOST = 8'h17;
  localparam bit [7:0] REG_REPORTS_LOST = 8'h18;
  localparam bit [7:0] REG_RECORDS_WRITTEN = 8'h19;
  localparam bit [7:0] REG_RX_ERRORS = 8'h1A;
  localparam int NUM_COUNTERS = 11;

  localparam bit [31:0] ID_VALUE = 32'h4350_4302;
  localparam bit [31:0] CTRL_RESET = 32'h7;
  localparam bit [31:0] CTRL_SNAPSHOT = 32'h8;
  localparam bit [31:0] CTRL_PULSES = 32'h17;
  localparam bit [31:0] TIMEOUT_RESET = 32'd320;

  // writable fields
  localparam int CTRL_WIDTH = 5;
  localparam int TIMEOUT_WIDTH = 14;

  // link packet types
  localparam bit [3:0] PKT_WRITE = 4'd1;
  localparam bit [3:0] PKT_READ = 4'd2;
  localparam bit [3:0] PKT_RECORD = 4'd5;
  localparam bit [3:0] PKT_REGISTER = 4'd6;

  // Record fields that a check may leave out
  localparam int F_TIME = 1 << 0;
  localparam int F_TAG = 1 << 1;
  localparam int F_ENTRY = 1 << 2;
  localparam int F_BANK = 1 << 3;
  localparam int F_REQUESTER = 1 << 4;
  localparam int F_CLUSTER = 1 << 5;
  localparam int F_TXN = 1 << 6;
  localparam int F_OPCODE = 1 << 7;
  localparam int F_CHANNEL = 1 << 8;
  localparam int F_STATE = 1 << 9;
  localparam int F_COUNT = 1 << 10;
  localparam int F_ALL = 32'h7FF;

  typedef struct {
    int channel;
    bit [3:0] opcode;
    bit [2:0] cluster;
    bit flag;
    bit [2:0] requester;
    bit [7:0] txn;
    bit [2:0] state;
    bit [39:0] line;
    bit [65:0] filler;
    bit bad_parity;
  } flit_t;

  typedef struct {
    bit [31:0] stamp;
    bit [31:0] tag;
    bit [7:0] entry;
    bit [4:0] bank;
    bit [2:0] requester;
    bit [2:0] cluster;
    bit [7:0] txn;
    bit [2:0] opcode;
    bit [1:0] channel;
    bit [2:0] state;
    bit [4:0] reserved_low;
    bit [7:0] count;
    bit [5:0] code;
    bit [3:0] class_id;
    bit [5:0] reserved_high;
  } record_t;

  function automatic int flit_width(int channel);
    case (channel)
      CH_REQ: return 128;
      CH_SNP: return 96;
      default: return 64;
    endcase
  endfunction

  function automatic string channel_name(int channel);
    case (channel)
      CH_REQ: return "REQ";
      CH_SNP: return "SNP";
      CH_RSP: return "RSP";
      CH_DAT: return "DAT";
      default: return "?";
    endcase
  endfunction

  function automatic string opcode_name(int channel, bit [3:0] opcode);
    case (channel)
      CH_REQ: case (opcode)
        OP_READ_SHARED: return "ReadShared";
        OP_READ_UNIQUE: return "ReadUnique";
        OP_CLEAN_UNIQUE: return "CleanUnique";
        OP_WRITE_BACK: return "WriteBack";
        OP_EVICT: return "Evict";
        default: ;
      endcase
      CH_SNP: case (opcode)
        OP_SNP_SHARED: return "SnpShared";
        OP_SNP_UNIQUE: return "SnpUnique";
        default: ;
      endcase
      CH_RSP: case (opcode)
        OP_SNP_RESP: return "SnpResp";
        OP_COMP: return "Comp";
        default: ;
      endcase
      CH_DAT: case (opcode)
        OP_COMP_DATA: return "CompData";
        OP_COPY_BACK: return "CopyBackData";
        default: ;
      endcase
      default: ;
    endcase
    return $sformatf("opcode%0d", opcode);
  endfunction

  // Case files name opcodes; -1 means not known on that channel.
  function automatic int opcode_from_name(int channel, string name);
    for (int value = 0; value < 16; value++)
      if (opcode_name(channel, 4'(value)) == name)
        return value;
    return -1;
  endfunction

  function automatic int channel_from_name(string name);
    for (int channel = 0; channel < 4; channel++)
      if (channel_name(channel) == name)
        return channel;
    return -1;
  endfunction

  function automatic int state_from_name(string name);
    case (name)
      "I": return 0;
      "SC": return 1;
      "UC": return 2;
      "UD": return 3;
      "SD": return 4;
      "-": return 0;
      default: return -1;
    endcase
  endfunction

  function automatic int class_from_name(string name);
    case (name)
      "consistency": return CLASS_CONSISTENCY;
      "legality": return CLASS_LEGALITY;
      "race": return CLASS_RACE;
      "timeout": return CLASS_TIMEOUT;
      "unexpected": return CLASS_UNEXPECTED;
      "malformed": return CLASS_MALFORMED;
      "capacity": return CLASS_CAPACITY;
      default: return name.atoi();
    endcase
  endfunction

  // Fields at their common places, with even parity in the top bit
  function automatic bit [127:0] flit_bits(flit_t f);
    bit [127:0] bits;
    int width;
    width = flit_width(f.channel);
    bits = '0;
    bits[3:0] = f.opcode;
    bits[6:4] = f.cluster;
    bits[7] = f.flag;
    bits[10:8] = f.requester;
    bits[18:11] = f.txn;
    bits[21:19] = f.state;
    bits[61:22] = f.line;
    for (int i = 62; i < width - 1; i++)
      bits[i] = f.filler[i - 62];
    bits[width - 1] = ^bits ^ f.bad_parity;
    return bits;
  endfunction

  function automatic string flit_text(flit_t f);
    return $sformatf("%s %s cluster %0d requester %0d txn %02h state %0d line %010h%s",
                     channel_name(f.channel), opcode_name(f.channel, f.opcode), f.cluster,
                     f.requester, f.txn, f.state, f.line, f.bad_parity ? " bad parity" : "");
  endfunction

  // line placement
  function automatic bit [31:0] line_tag(bit [39:0] line);
    return line[39:8];
  endfunction

  function automatic bit [7:0] line_entry(bit [39:0] line);
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32];
  endfunction

  // The bank hash is a class function, so that it is compiled once and not
  // copied into each of its many callers.
  class placement;
    static function int bank(bit [39:0] line, int num_banks);
      bit [15:0] hash;
      bit [31:0] product;
      hash = {<<{line[15:0]}} ^ line[31:16] ^ {line[39:32], line[39:32]};
      product = 32'(hash) * 32'(num_banks);
      return int'(product >> 16);
    endfunction
  endclass

  function automatic int line_bank(bit [39:0] line, int num_banks);
    return placement::bank(line, num_banks);
  endfunction

  function automatic bit [39:0] line_from_tag_entry(bit [31:0] tag, bit [7:0] entry);
    return {tag, entry ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ tag[31:24]};
  endfunction

  function automatic record_t unpack_record(bit [127:0] bits);
    record_t r;
    r.stamp = bits[31:0];
    r.tag = bits[63:32];
    r.entry = bits[71:64];
    r.bank = bits[76:72];
    r.requester = bits[79:77];
    r.cluster = bits[82:80];
    r.txn = bits[90:83];
    r.opcode = bits[93:91];
    r.channel = bits[95:94];
    r.state = bits[98:96];
    r.reserved_low = bits[103:99];
    r.count = bits[111:104];
    r.code = bits[117:112];
    r.class_id = bits[121:118];
    r.reserved_high = bits[127:122];
    return r;
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("class %0d code %0d time %0d bank %0d entry %02h tag %08h requester %0d cluster %0d txn %02h opcode %0d channel %0d state %0d count %0d",
                     r.class_id, r.code, r.stamp, r.bank, r.entry, r.tag, r.requester, r.cluster,
                     r.txn, r.opcode, r.channel, r.state, r.count);
  endfunction

  // Word 1 of a write may use only the register's field.
  function automatic bit write_legal(bit [7:0] addr, bit [31:0] data);
    case (addr)
      REG_CTRL: return (data >> CTRL_WIDTH) == 0;
      REG_TIMEOUT: return (data >> TIMEOUT_WIDTH) == 0;
      default: return 0;
    endcase
  endfunction

  // Word 0 checksum of a report packet
  function automatic bit [15:0] report_checksum(bit [31:0] w1, bit [31:0] w2, bit [31:0] w3, bit [31:0] w4);
    return w1[31:16] ^ w1[15:0] ^ w2[31:16] ^ w2[15:0] ^ w3[31:16] ^ w3[15:0] ^ w4[31:16] ^ w4[15:0];
  endfunction

endpackage
