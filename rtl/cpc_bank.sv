// A bank holds its event queue, its sweeper and a read-modify-write pipeline
// over two line tables (A holds the open transaction, B its snoop state, held
// requests and lost-track mark). An operation, an event or a sweep, is issued
// every other cycle, reads both tables, is checked two cycles later and writes
// its words back in the next write slot. The operation issued right behind it
// has read the same entry too early, so it takes the write register in place
// of the read words when the entry indices are equal.
module cpc_bank
  import cpc_pkg::*;
#(
  localparam int FAULT_TIME_W = 5,
  localparam int FAULT_FIELDS_W = 73,
  localparam int CAP_FIELDS_W = 72
)
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              clearing,
  input  logic [7:0]                        clear_index,
  input  logic                              mark_all,
  input  logic                              scan_en,
  input  logic                              phase,
  input  logic [STAMP_W-1:0]                now_stamp,
  input  logic [STAMP_W-1:0]                window_low,
  input  logic                              window_wrap,
  input  logic [STAMP_W-1:0]                mark_low,
  input  logic                              mark_wrap,
  input  logic                              check_en,
  input  logic                              timeout_en,
  input  logic                              cap_en,
  input  logic [NUM_LANES-1:0]              lane_valid,
  input  logic [NUM_LANES-1:0][EVENT_W-1:0] lane_event,
  input  logic [FAULT_TIME_W-1:0]           time_low_n,
  output logic                              fault_valid,
  output logic [FAULT_FIELDS_W-1:0]         fault_fields,
  input  logic                              fault_grant,
  output logic                              cap_valid,
  output logic [CAP_FIELDS_W-1:0]           cap_fields,
  input  logic                              cap_taken,
  output logic                              cnt_done,
  output logic                              cnt_marked,
  output logic                              cnt_conflict,
  output logic                              cnt_fault,
  output logic                              cnt_timeout,
  output logic                              cnt_records_lost,
  output logic [2:0]                        cnt_dropped,
  output logic                              bank_marked
);

  localparam int ENTRY_W = 8;
  localparam int TAG_W = 32;
  localparam int ID_W = 3;
  localparam int TXN_W = 8;
  localparam int OP_W = 3;
  localparam int STATE_W = 3;
  localparam int CLUSTERS = 8;
  localparam int REQ_KINDS = 5;
  localparam int COUNT_W = 8;

  // table bits above these are always 0 and are not registered
  localparam int A_USED = TA_STAMP_LSB + STAMP_W;
  localparam int B_USED = TB_MARK_FULL_BIT + 1;

  // Word B as registered. A rule reads only whether a cluster answered
  // other than I, so the low bit of each reported state is written 0 and
  // not registered.
  localparam int CB_SNOOPED_LSB = 0;
  localparam int CB_ANSWERED_LSB = 8;
  localparam int CB_NOT_I_LSB = 16;
  localparam int CB_PENDING_LSB = 24;
  localparam int CB_MARK_BIT = 32;
  localparam int CB_MARK_STAMP_LSB = 33;
  localparam int CB_MARK_FULL_BIT = 48;
  localparam int CB_W = 49;

  // Record fields as the collector takes them. The collector adds the bank
  // index and the fields that are the same for every record of a kind.
  localparam int FIELD_TAG_LSB = 0;
  localparam int FIELD_ENTRY_LSB = 32;
  localparam int FIELD_REQUESTER_LSB = 40;
  localparam int FIELD_CLUSTER_LSB = 43;
  localparam int FIELD_TXN_LSB = 46;
  localparam int FIELD_OPCODE_LSB = 54;
  localparam int FIELD_CHANNEL_LSB = 57;
  localparam int FIELD_STATE_LSB = 59;
  localparam int FIELD_CODE_LSB = 62;
  localparam int FIELD_CLASS_LSB = 65;
  localparam int FIELD_TIME_LSB = 68;
  localparam int FIELD_COUNT_LSB = 64;

  localparam logic [1:0] CHANNEL_REQ = 2'd0;
  localparam logic [1:0] CHANNEL_SNP = 2'd1;
  localparam logic [1:0] CHANNEL_RSP = 2'd2;
  localparam logic [1:0] CHANNEL_DAT = 2'd3;

  localparam logic [1:0] CAPACITY_CONFLICT = 2'd1;
  localparam logic [1:0] CAPACITY_DROPPED = 2'd2;
  localparam logic [1:0] CAPACITY_HELD = 2'd3;

  // A bank mark lasts this many units longer than an entry mark, so that the
  // sweeper has freed every entry that was open when the mark was set.
  localparam logic [STAMP_W-1:0] BANK_MARK_EXTRA = 15'd258;

  function automatic logic [CB_W-1:0] pack_b(input logic [B_USED-1:0] word);
    logic [CB_W-1:0] packed_word;
    packed_word[CB_SNOOPED_LSB +: 8] = word[TB_SNOOPED_LSB +: 8];
    packed_word[CB_ANSWERED_LSB +: 8] = word[TB_ANSWERED_LSB +: 8];
    for (int c = 0; c < 8; c++) begin
      packed_word[CB_NOT_I_LSB + c] = word[TB_STATES_LSB + 2*c + 1];
    end
    packed_word[CB_PENDING_LSB +: 8] = word[TB_PENDING_LSB +: 8];
    packed_word[CB_MARK_BIT] = word[TB_MARK_BIT];
    packed_word[CB_MARK_STAMP_LSB +: STAMP_W] = word[TB_MARK_STAMP_LSB +: STAMP_W];
    packed_word[CB_MARK_FULL_BIT] = word[TB_MARK_FULL_BIT];
    return packed_word;
  endfunction

  function automatic logic [B_USED-1:0] unpack_b(input logic [CB_W-1:0] packed_word);
    logic [B_USED-1:0] word;
    word = '0;
    word[TB_SNOOPED_LSB +: 8] = packed_word[CB_SNOOPED_LSB +: 8];
    word[TB_ANSWERED_LSB +: 8] = packed_word[CB_ANSWERED_LSB +: 8];
    for (int c = 0; c < 8; c++) begin
      word[TB_STATES_LSB + 2*c + 1] = packed_word[CB_NOT_I_LSB + c];
    end
    word[TB_PENDING_LSB +: 8] = packed_word[CB_PENDING_LSB +: 8];
    word[TB_MARK_BIT] = packed_word[CB_MARK_BIT];
    word[TB_MARK_STAMP_LSB +: STAMP_W] = packed_word[CB_MARK_STAMP_LSB +: STAMP_W];
    word[TB_MARK_FULL_BIT] = packed_word[CB_MARK_FULL_BIT];
    return word;
  endfunction

  // True while a stamp lies in the window [low, now], taken modulo the
  // stamp width. Transactions and held requests take the window of the
  // timeout, and entry marks the later bound that the top keeps for them.
  function automatic logic stamp_live(
    input logic [STAMP_W-1:0] stamp,
    input logic [STAMP_W-1:0] now,
    input logic [STAMP_W-1:0] low,
    input logic               wrap
  );
    logic from_low;
    logic to_now;
    from_low = stamp >= low;
    to_now = stamp <= now;
    return wrap ? (from_low || to_now) : (from_low && to_now);
  endfunction

  // ---------------------------------------------------------------------
  // queue, sweeper and issue

  logic issue_slot;
  logic sweep_now;
  logic [ENTRY_W-1:0] sweep_entry;
  logic queue_empty;
  logic queue_pop;
  logic [EVENT_W-1:0] queue_head;
  logic [2:0] drop_count;
  // A dropped event's malformed flags have no place in its capacity record.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [EVENT_W-1:0] drop_event;
  /* verilator lint_on UNUSEDSIGNAL */

  assign issue_slot = phase && !rst;
  assign queue_pop = issue_slot && !sweep_now;

  cpc_bank_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_event (lane_event),
    .pop        (queue_pop),
    .empty      (queue_empty),
    .head       (queue_head),
    .drop_count (drop_count),
    .drop_event (drop_event)
  );

  cpc_sweeper u_sweeper (
    .clk         (clk),
    .rst         (rst),
    .slot        (issue_slot),
    .queue_empty (queue_empty),
    .sweep       (sweep_now),
    .entry       (sweep_entry)
  );

  // The issue register loads at issue edges only and so also serves the
  // read cycle that follows. A sweep takes the queue head as it stands but
  // for its entry, and the check stage reads no other field of a sweep.
  logic issue_valid;
  logic issue_sweep;
  logic [EVENT_W-1:0] issue_next;
  logic [1:0] issue_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_slot;
    end
  end

  always_comb begin
    issue_next = queue_head;
    if (sweep_now) begin
      issue_next[EV_ENTRY_LSB +: ENTRY_W] = sweep_entry;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : gen_issue_gate
    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (issue_slot),
      .scan_en (scan_en),
      .gclk    (issue_clk[g])
    );
  end

  // The kit's flops have only an inverted output. Registers that are copied
  // on to other registers or to the macros hold their value inverted, so
  // that the copy needs no inverter.
  logic [31:0] issue_low_n;
  logic [EVENT_W-33:0] issue_high_n;

  always_ff @(posedge issue_clk[0]) begin
    issue_sweep <= sweep_now;
    issue_low_n <= ~issue_next[31:0];
  end

  always_ff @(posedge issue_clk[1]) begin
    issue_high_n <= ~issue_next[EVENT_W-1:32];
  end

  // fields that the read cycle uses
  logic [ENTRY_W-1:0] issue_entry;
  logic [ID_W-1:0] issue_requester;
  logic [TXN_W-1:0] issue_txn;

  assign issue_entry = ~issue_low_n[EV_ENTRY_LSB +: ENTRY_W];
  assign issue_requester = ~issue_low_n[EV_REQUESTER_LSB +: ID_W];
  assign issue_txn = ~issue_low_n[EV_TXN_LSB +: TXN_W];

  // ---------------------------------------------------------------------
  // table macros

  logic read_valid;
  logic data_valid;
  logic write_valid;
  logic data_sweep;
  logic data_sweep_n;
  logic [EVENT_W-1:0] data_op;
  logic [ENTRY_W-1:0] write_entry;
  logic [A_USED-1:0] write_a;
  logic [B_USED-1:0] write_b;
  logic [CB_W-1:0] write_b_packed;

  logic read_valid_n;
  logic write_valid_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_n <= 1'b1;
      data_valid <= 1'b0;
      write_valid_n <= 1'b1;
    end else begin
      read_valid_n <= ~issue_valid;
      data_valid <= ~read_valid_n;
      write_valid_n <= ~data_valid;
    end
  end

  assign read_valid = ~read_valid_n;
  assign write_valid = ~write_valid_n;

  // The operation register holds its operation through the write cycle, so
  // it also gives the write address.
  assign write_entry = data_op[EV_ENTRY_LSB +: ENTRY_W];

  logic table_ce;
  logic table_we;
  logic [ENTRY_W-1:0] table_addr;
  logic [63:0] table_wdata_a;
  logic [63:0] table_wdata_b;
  // The top bits of both words are always written 0 and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_rdata_a;
  logic [63:0] table_rdata_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reads follow issue edges and writes follow check edges, so the two
  // never fall in one cycle. The reset clear writes every cycle, and only
  // the valid, pending and mark fields need to be 0 for a free entry: every
  // other field is read only while one of them is set.
  assign table_ce = clearing || issue_valid || write_valid;
  assign table_we = clearing || write_valid;
  assign table_addr = clearing ? clear_index : (write_valid ? write_entry : issue_entry);

  always_comb begin
    table_wdata_a = 64'(write_a);
    table_wdata_b = 64'(write_b);
    table_wdata_a[TA_VALID_BIT] = write_a[TA_VALID_BIT] && !clearing;
    table_wdata_b[TB_PENDING_LSB +: CLUSTERS] = clearing ? '0 : write_b[TB_PENDING_LSB +: CLUSTERS];
    table_wdata_b[TB_MARK_BIT] = write_b[TB_MARK_BIT] && !clearing;
  end

  cpc_sram_256x64 u_table_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata_a),
    .rdata   (table_rdata_a)
  );

  cpc_sram_256x64 u_table_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata_b),
    .rdata   (table_rdata_b)
  );

  // ---------------------------------------------------------------------
  // read stage: forward compare, held lookup

  logic read_forward;
  logic [HELD_DEPTH-1:0] held_entry_slots;
  logic [HELD_DEPTH-1:0] held_hit_slot;
  logic held_txn_match;
  logic [HELD_DEPTH-1:0] held_expired_slots;

  assign read_forward = write_valid && write_entry == issue_entry;

  // held requests
  logic [HELD_DEPTH-1:0] data_entry_slots;
  logic [HELD_DEPTH-1:0] data_hit_slot;
  logic data_txn_match;
  logic [HELD_DEPTH-1:0] data_expired_slots;
  logic [OP_W-1:0] held_opcode;
  logic [STAMP_W-1:0] held_stamp;
  logic [ID_W-1:0] held_first_requester;
  logic [TXN_W-1:0] held_first_txn;
  logic [OP_W-1:0] held_first_opcode;
  logic held_full;
  logic held_insert;
  logic [HELD_DEPTH-1:0] held_release;

  cpc_held_table u_held_table (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .now_stamp        (now_stamp),
    .window_low       (window_low),
    .window_wrap      (window_wrap),
    .look_entry       (issue_entry),
    .look_requester   (issue_requester),
    .look_txn         (issue_txn),
    .entry_slots      (held_entry_slots),
    .hit_slot         (held_hit_slot),
    .hit_txn_match    (held_txn_match),
    .expired_slots    (held_expired_slots),
    .chosen_hit       (data_hit_slot),
    .chosen_expired   (data_expired_slots),
    .hit_opcode       (held_opcode),
    .hit_stamp        (held_stamp),
    .first_requester  (held_first_requester),
    .first_txn        (held_first_txn),
    .first_opcode     (held_first_opcode),
    .full             (held_full),
    .insert           (held_insert),
    .insert_entry     (data_op[EV_ENTRY_LSB +: ENTRY_W]),
    .insert_requester (data_op[EV_REQUESTER_LSB +: ID_W]),
    .insert_txn       (data_op[EV_TXN_LSB +: TXN_W]),
    .insert_opcode    (data_op[EV_OPCODE_LSB +: OP_W]),
    .insert_stamp     (now_stamp),
    .release_slots    (held_release)
  );

  // ---------------------------------------------------------------------
  // read-data stage, loaded at the edge after each read cycle

  logic [A_USED-1:0] ram_a;
  logic [CB_W-1:0] ram_b;
  logic [6:0] data_clk;

  for (genvar g = 0; g < 7; g++) begin : gen_data_gate
    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (read_valid),
      .scan_en (scan_en),
      .gclk    (data_clk[g])
    );
  end

  logic [31:0] data_low;
  logic [EVENT_W-33:0] data_high;
  logic [31:0] ram_a_low;
  logic [A_USED-33:0] ram_a_high;
  logic [A_USED-1:0] read_a;
  logic [CB_W-1:0] read_b;
  logic [31:0] ram_b_low;
  logic [CB_W-33:0] ram_b_high;

  // The write register holds the previous operation's words from its check
  // edge, which is this operation's read edge, to the next check edge. The
  // forward select is therefore made here, ahead of the read-data register,
  // and the check stage starts from registered words.
  assign read_a = read_forward ? write_a : table_rdata_a[A_USED-1:0];
  assign read_b = read_forward ? write_b_packed : pack_b(table_rdata_b[B_USED-1:0]);

  // The time base holds from this read edge through the check cycle, so the
  // stamp compares are made here and only their results are registered.
  logic read_fresh;
  logic read_mark_live;
  logic data_fresh;
  logic data_mark_live;

  assign read_fresh = stamp_live(read_a[TA_STAMP_LSB +: STAMP_W], now_stamp, window_low, window_wrap);
  assign read_mark_live = read_b[CB_MARK_BIT] && stamp_live(read_b[CB_MARK_STAMP_LSB +: STAMP_W], now_stamp, mark_low, mark_wrap);

  always_ff @(posedge data_clk[0]) begin
    data_low <= ~issue_low_n;
  end

  always_ff @(posedge data_clk[1]) begin
    data_high <= ~issue_high_n;
  end

  always_ff @(posedge data_clk[2]) begin
    ram_a_low <= read_a[31:0];
  end

  always_ff @(posedge data_clk[3]) begin
    ram_a_high <= read_a[A_USED-1:32];
  end

  always_ff @(posedge data_clk[4]) begin
    ram_b_low <= read_b[31:0];
  end

  always_ff @(posedge data_clk[5]) begin
    ram_b_high <= read_b[CB_W-1:32];
  end

  assign data_op = {data_high, data_low};
  assign data_sweep = ~data_sweep_n;
  assign ram_a = {ram_a_high, ram_a_low};
  assign ram_b = {ram_b_high, ram_b_low};

  always_ff @(posedge data_clk[6]) begin
    data_sweep_n <= ~issue_sweep;
    data_fresh <= read_fresh;
    data_mark_live <= read_mark_live;
    data_entry_slots <= held_entry_slots;
    data_hit_slot <= held_hit_slot;
    data_txn_match <= held_txn_match;
    data_expired_slots <= held_expired_slots;
  end

  logic [1:0] data_channel;
  logic [OP_W-1:0] data_opcode;
  logic data_malformed_code;
  logic [ID_W-1:0] data_cluster;
  logic [ID_W-1:0] data_requester;
  logic [TXN_W-1:0] data_txn;
  logic [STATE_W-1:0] data_state;
  logic [ENTRY_W-1:0] data_entry;
  logic [TAG_W-1:0] data_tag;

  assign data_channel = data_op[EV_CHANNEL_LSB +: 2];
  assign data_opcode = data_op[EV_OPCODE_LSB +: OP_W];
  assign data_malformed_code = data_op[EV_MALFORMED_CODE_BIT];
  assign data_cluster = data_op[EV_CLUSTER_LSB +: ID_W];
  assign data_requester = data_op[EV_REQUESTER_LSB +: ID_W];
  assign data_txn = data_op[EV_TXN_LSB +: TXN_W];
  assign data_state = data_op[EV_STATE_LSB +: STATE_W];
  assign data_entry = data_op[EV_ENTRY_LSB +: ENTRY_W];
  assign data_tag = data_op[EV_TAG_LSB +: TAG_W];

  // ---------------------------------------------------------------------
  // check stage

  // Undefined opcodes and states come only with the malformed flag, so the
  // channel and the low opcode bit tell the well-formed kinds apart.
  logic opcode_odd;
  logic event_op;
  logic sweep_op;
  logic wellformed;
  logic req;
  logic snp;
  logic resp;
  logic comp;
  logic comp_rsp;
  logic comp_data;
  logic copy_back;
  logic nonreq;
  logic malformed;

  assign opcode_odd = data_opcode[0];
  assign event_op = data_valid && !data_sweep;
  assign sweep_op = data_valid && data_sweep;
  assign wellformed = event_op && !data_op[EV_MALFORMED_BIT];
  assign malformed = event_op && data_op[EV_MALFORMED_BIT];
  assign req = wellformed && data_channel == CHANNEL_REQ;
  assign snp = wellformed && data_channel == CHANNEL_SNP;
  assign resp = wellformed && data_channel == CHANNEL_RSP && opcode_odd == RSP_SNP_RESP[0];
  assign comp_rsp = wellformed && data_channel == CHANNEL_RSP && opcode_odd == RSP_COMP[0];
  assign comp_data = wellformed && data_channel == CHANNEL_DAT && opcode_odd == DAT_COMP_DATA[0];
  assign copy_back = wellformed && data_channel == CHANNEL_DAT && opcode_odd == DAT_COPY_BACK[0];
  assign comp = comp_rsp || comp_data || copy_back;
  assign nonreq = snp || resp || comp;

  // event state
  logic state_i;
  logic state_sc;
  logic state_uc;
  logic state_ud;

  assign state_i = data_state == STATE_I;
  assign state_sc = data_state == STATE_SC;
  assign state_uc = data_state == STATE_UC;
  assign state_ud = data_state == STATE_UD;

  // Masks over the request opcode that the event meets in the table,
  // indexed ReadShared, ReadUnique, CleanUnique, WriteBack, Evict. A write
  // back may carry any defined state, since its writer may have been snooped
  // while the WriteBack was held.
  logic [REQ_KINDS-1:0] snoop_allowed;
  logic [REQ_KINDS-1:0] answer_allowed;
  logic [REQ_KINDS-1:0] kind_allowed;
  logic [REQ_KINDS-1:0] grant_allowed;
  logic [REQ_KINDS-1:0] unique_grant;
  logic [CLUSTERS-1:0] cluster_bit;
  logic [CLUSTERS-1:0] requester_bit;

  assign snoop_allowed = {1'b0, 1'b0, opcode_odd == SNP_UNIQUE[0], opcode_odd == SNP_UNIQUE[0], opcode_odd == SNP_SHARED[0]};
  assign answer_allowed = {1'b0, 1'b0, state_i, state_i, state_i || state_sc};
  assign kind_allowed = {comp_rsp, copy_back, comp_rsp, comp_data, comp_data};
  assign grant_allowed = {1'b1, 1'b1, 1'b1, state_uc || state_ud, state_sc || state_uc};
  assign unique_grant = {1'b0, 1'b0, 1'b1, 1'b1, state_uc};
  assign cluster_bit = CLUSTERS'(1) << data_cluster;
  assign requester_bit = CLUSTERS'(1) << data_requester;

  // entry words, forwarded where needed
  logic [A_USED-1:0] a_word;
  logic [CB_W-1:0] b_word;

  assign a_word = ram_a;
  assign b_word = ram_b;

  logic [CLUSTERS-1:0] b_snooped;
  logic [CLUSTERS-1:0] b_answered;
  logic [CLUSTERS-1:0] b_not_i;
  logic [CLUSTERS-1:0] b_pending;
  logic b_mark;
  logic b_mark_full;

  assign b_snooped = b_word[CB_SNOOPED_LSB +: CLUSTERS];
  assign b_answered = b_word[CB_ANSWERED_LSB +: CLUSTERS];
  assign b_not_i = b_word[CB_NOT_I_LSB +: CLUSTERS];
  assign b_pending = b_word[CB_PENDING_LSB +: CLUSTERS];
  assign b_mark = b_word[CB_MARK_BIT];
  assign b_mark_full = b_word[CB_MARK_FULL_BIT];

  // entry state
  logic entry_open;
  logic entry_awaiting;
  logic holds_line;
  logic tag_match;
  logic same_line;
  logic other_line;
  logic requester_match;
  logic txn_match;
  logic requester_pending;
  logic ids_known;
  logic stamp_fresh;
  logic mark_live;
  logic mark_blocks;

  assign entry_open = a_word[TA_VALID_BIT];
  assign holds_line = entry_open || b_pending != '0;
  assign entry_awaiting = holds_line && !entry_open;
  assign tag_match = a_word[TA_TAG_LSB +: TAG_W] == data_tag;
  assign same_line = holds_line && tag_match;
  assign other_line = holds_line && !tag_match;
  assign requester_match = a_word[TA_REQUESTER_LSB +: ID_W] == data_requester;
  assign txn_match = a_word[TA_TXN_LSB +: TXN_W] == data_txn;
  assign requester_pending = (b_pending & requester_bit) != '0;
  assign stamp_fresh = data_fresh;
  assign mark_live = data_mark_live;
  assign ids_known = (entry_open && requester_match && txn_match) || (data_hit_slot != '0 && data_txn_match);
  assign mark_blocks = bank_marked || (mark_live && (b_mark_full || !same_line || !ids_known));

  // held request becoming the line's transaction
  logic held_turn;
  logic promote;
  logic promote_apply;
  logic orphan;

  assign held_turn = nonreq && entry_awaiting && same_line && requester_pending;
  assign promote = held_turn && data_hit_slot != '0;
  assign promote_apply = promote && data_txn_match;
  assign orphan = held_turn && data_hit_slot == '0;

  // The transaction that a non-request event is judged against: the open
  // one, or else the held request that the event promotes, which has no
  // snoops yet. Selecting on the valid bit keeps the late tag compare out
  // of the rule inputs.
  logic open_case;
  logic line_open;
  logic ids_ok;
  logic line_ok;
  logic [REQ_KINDS-1:0] line_kind;
  logic [CLUSTERS-1:0] view_snooped;
  logic [CLUSTERS-1:0] view_answered;
  logic [CLUSTERS-1:0] view_not_i_bits;
  logic view_cluster_snooped;
  logic view_cluster_answered;
  logic view_answers_done;
  logic view_not_i;

  assign open_case = entry_open && tag_match;
  assign line_open = open_case || promote;
  assign ids_ok = entry_open ? (requester_match && txn_match) : data_txn_match;
  assign line_ok = line_open && ids_ok;
  assign line_kind = REQ_KINDS'(1) << (entry_open ? a_word[TA_OPCODE_LSB +: OP_W] : held_opcode);
  assign view_snooped = entry_open ? b_snooped : '0;
  assign view_answered = entry_open ? b_answered : '0;
  assign view_not_i_bits = entry_open ? b_not_i : '0;
  assign view_cluster_snooped = (view_snooped & cluster_bit) != '0;
  assign view_cluster_answered = (view_answered & cluster_bit) != '0;
  assign view_answers_done = (view_snooped & ~view_answered) == '0;
  assign view_not_i = view_not_i_bits != '0;

  // first broken rule, in the order race, consistency, legality
  logic line_broken;
  logic [2:0] line_class;
  logic [2:0] line_code;

  always_comb begin
    line_broken = 1'b1;
    if (!ids_ok) begin
      line_class = CLASS_RACE[2:0];
      line_code = 3'd3;
    end else if (snp && data_cluster == data_requester) begin
      line_class = CLASS_RACE[2:0];
      line_code = 3'd2;
    end else if (resp && !view_cluster_snooped) begin
      line_class = CLASS_CONSISTENCY[2:0];
      line_code = 3'd1;
    end else if (resp && view_cluster_answered) begin
      line_class = CLASS_CONSISTENCY[2:0];
      line_code = 3'd2;
    end else if (comp && !view_answers_done) begin
      line_class = CLASS_CONSISTENCY[2:0];
      line_code = 3'd3;
    end else if (snp && view_cluster_snooped) begin
      line_class = CLASS_CONSISTENCY[2:0];
      line_code = 3'd4;
    end else if (resp && (answer_allowed & line_kind) == '0) begin
      line_class = CLASS_LEGALITY[2:0];
      line_code = 3'd1;
    end else if (comp && (kind_allowed & line_kind) == '0) begin
      line_class = CLASS_LEGALITY[2:0];
      line_code = 3'd5;
    end else if (comp && (grant_allowed & line_kind) == '0) begin
      line_class = CLASS_LEGALITY[2:0];
      line_code = 3'd2;
    end else if (comp && view_not_i && (unique_grant & line_kind) != '0) begin
      line_class = CLASS_LEGALITY[2:0];
      line_code = 3'd3;
    end else if (snp && (snoop_allowed & line_kind) == '0) begin
      line_class = CLASS_LEGALITY[2:0];
      line_code = 3'd4;
    end else begin
      line_broken = 1'b0;
      line_class = '0;
      line_code = '0;
    end
  end

  logic race_request;
  logic unexpected;

  assign race_request = req && same_line && ((entry_open && requester_match) || requester_pending);
  assign unexpected = nonreq && !orphan;

  logic [2:0] event_class;
  logic [2:0] event_code;
  logic rule_broken;

  always_comb begin
    rule_broken = 1'b1;
    if (malformed) begin
      rule_broken = 1'b0;
      event_class = CLASS_MALFORMED[2:0];
      event_code = data_malformed_code ? 3'd2 : 3'd1;
    end else if (race_request) begin
      event_class = CLASS_RACE[2:0];
      event_code = 3'd1;
    end else if (line_open && nonreq) begin
      rule_broken = line_broken;
      event_class = line_class;
      event_code = line_code;
    end else if (unexpected) begin
      event_class = CLASS_UNEXPECTED[2:0];
      event_code = 3'd1;
    end else begin
      rule_broken = 1'b0;
      event_class = '0;
      event_code = '0;
    end
  end

  // judgement
  logic judged;
  logic event_fault;
  logic fault_free;
  logic event_marked;

  assign judged = check_en && !mark_blocks && !orphan;
  assign event_fault = malformed ? check_en : (judged && rule_broken);
  assign fault_free = !malformed && judged && rule_broken;
  assign event_marked = (req || nonreq) && check_en && (mark_blocks || orphan);

  // table updates of an event
  logic allocate;
  logic hold;
  logic conflict;
  logic held_overflow;
  logic complete;

  assign allocate = req && !holds_line;
  assign hold = req && same_line && !race_request;
  assign conflict = req && other_line;
  assign held_overflow = hold && held_full;
  assign complete = comp && (line_ok || orphan);

  // Sweep. A held request times out on its own arrival stamp, also behind a
  // younger open transaction, and a waiting entry whose held requests all
  // overflowed is freed silently on the stamp of its last completion.
  logic sweep_timing;
  logic open_expired;
  logic timeout_open;
  logic timeout_held;
  logic stale_pending;
  logic sweep_free;
  logic timeout_fault;

  assign sweep_timing = sweep_op && timeout_en;
  assign open_expired = entry_open && !stamp_fresh;
  assign timeout_open = sweep_timing && open_expired;
  assign timeout_held = sweep_timing && !open_expired && data_expired_slots != '0;
  assign stale_pending = sweep_timing && entry_awaiting && data_entry_slots == '0 && !stamp_fresh;
  assign sweep_free = timeout_open || timeout_held || stale_pending;
  assign timeout_fault = (timeout_open || timeout_held) && !bank_marked;

  // marks
  logic mark_set;
  logic mark_set_full;
  logic mark_clear;

  // A would-be fault marks the entry whether it was judged or not, but an
  // unjudged one of another line leaves the holding line judged.
  assign mark_set = rule_broken || orphan || held_overflow || sweep_free || conflict;
  assign mark_set_full = orphan || held_overflow || sweep_free || (rule_broken && (judged || !other_line));
  assign mark_clear = sweep_op && b_mark && !mark_live;

  // New words. Fields that no rule reads in the entry's next state are left
  // as they fall: the IDs, opcode and snoop state of an entry that is not
  // open, the tag and stamp of a free entry, and the mark fields of an
  // entry with no mark.
  logic [A_USED-1:0] next_a;
  logic [CB_W-1:0] next_b;
  logic [CLUSTERS-1:0] pending_leaving;

  assign pending_leaving = (promote_apply || (orphan && comp)) ? requester_bit : '0;

  always_comb begin
    next_a = a_word;
    next_a[TA_VALID_BIT] = !(fault_free || sweep_free) && (allocate || ((entry_open || promote_apply) && !complete));
    if (!holds_line) begin
      next_a[TA_TAG_LSB +: TAG_W] = data_tag;
    end
    if (!entry_open) begin
      next_a[TA_REQUESTER_LSB +: ID_W] = data_requester;
      next_a[TA_TXN_LSB +: TXN_W] = data_txn;
      next_a[TA_OPCODE_LSB +: OP_W] = data_channel == CHANNEL_REQ ? data_opcode : held_opcode;
    end
    if (allocate || complete) begin
      next_a[TA_STAMP_LSB +: STAMP_W] = now_stamp;
    end else if (promote_apply) begin
      next_a[TA_STAMP_LSB +: STAMP_W] = held_stamp;
    end
  end

  always_comb begin
    next_b = b_word;

    // pending held requests
    if (fault_free || sweep_free) begin
      next_b[CB_PENDING_LSB +: CLUSTERS] = '0;
    end else if (hold) begin
      next_b[CB_PENDING_LSB +: CLUSTERS] = b_pending | requester_bit;
    end else begin
      next_b[CB_PENDING_LSB +: CLUSTERS] = b_pending & ~pending_leaving;
    end

    // snoop state
    next_b[CB_SNOOPED_LSB +: CLUSTERS] = view_snooped | ((line_ok && snp) ? cluster_bit : '0);
    next_b[CB_ANSWERED_LSB +: CLUSTERS] = view_answered | ((line_ok && resp) ? cluster_bit : '0);
    if (line_ok && resp) begin
      next_b[CB_NOT_I_LSB +: CLUSTERS] = (view_not_i_bits & ~cluster_bit) | (state_i ? '0 : cluster_bit);
    end else begin
      next_b[CB_NOT_I_LSB +: CLUSTERS] = view_not_i_bits;
    end

    // lost-track mark
    if (mark_set) begin
      next_b[CB_MARK_BIT] = 1'b1;
      next_b[CB_MARK_STAMP_LSB +: STAMP_W] = now_stamp;
      next_b[CB_MARK_FULL_BIT] = mark_set_full || (mark_live && b_mark_full);
    end else if (mark_clear) begin
      next_b[CB_MARK_BIT] = 1'b0;
    end
  end

  // held-table update
  assign held_insert = hold && !held_full;
  assign held_release = (fault_free || sweep_free) ? data_entry_slots : (promote_apply ? data_hit_slot : '0);

  // ---------------------------------------------------------------------
  // check edge

  // write register, held for the forward of the next operation
  logic [3:0] write_clk;

  for (genvar g = 0; g < 4; g++) begin : gen_write_gate
    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (data_valid),
      .scan_en (scan_en),
      .gclk    (write_clk[g])
    );
  end

  logic [31:0] write_a_low_n;
  logic [A_USED-33:0] write_a_high_n;
  logic [31:0] write_b_low_n;
  logic [CB_W-33:0] write_b_high_n;

  always_ff @(posedge write_clk[0]) begin
    write_a_low_n <= ~next_a[31:0];
  end

  always_ff @(posedge write_clk[1]) begin
    write_a_high_n <= ~next_a[A_USED-1:32];
  end

  always_ff @(posedge write_clk[2]) begin
    write_b_low_n <= ~next_b[31:0];
  end

  always_ff @(posedge write_clk[3]) begin
    write_b_high_n <= ~next_b[CB_W-1:32];
  end

  assign write_a = ~{write_a_high_n, write_a_low_n};
  assign write_b_packed = ~{write_b_high_n, write_b_low_n};
  assign write_b = unpack_b(write_b_packed);

  // counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_done <= 1'b0;
      cnt_marked <= 1'b0;
      cnt_conflict <= 1'b0;
      cnt_fault <= 1'b0;
      cnt_timeout <= 1'b0;
    end else begin
      cnt_done <= event_op;
      cnt_marked <= event_marked;
      cnt_conflict <= conflict || held_overflow;
      cnt_fault <= event_fault;
      cnt_timeout <= timeout_fault;
    end
  end

  // ---------------------------------------------------------------------
  // fault record: one waits for the collector, and a fault that finds it
  // waiting is lost. The grant comes a cycle before the copy, and fault
  // collection stages the record at its edge, so the place is free there.

  logic fault_new;
  logic fault_open;

  assign fault_new = event_fault || timeout_fault;
  assign fault_open = !fault_valid || fault_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
      cnt_records_lost <= 1'b0;
    end else begin
      fault_valid <= fault_new || (fault_valid && !fault_grant);
      cnt_records_lost <= fault_new && !fault_open;
    end
  end

  // fields of a fault or timeout record
  logic [TAG_W-1:0] record_tag;
  logic [ID_W-1:0] record_requester;
  logic [TXN_W-1:0] record_txn;
  logic [OP_W-1:0] record_opcode;
  logic [2:0] record_code;
  logic [2:0] record_class;

  always_comb begin
    if (!data_sweep) begin
      record_tag = data_tag;
      record_requester = data_requester;
      record_txn = data_txn;
      record_opcode = data_opcode;
      record_code = event_code;
      record_class = event_class;
    end else if (open_expired) begin
      record_tag = a_word[TA_TAG_LSB +: TAG_W];
      record_requester = a_word[TA_REQUESTER_LSB +: ID_W];
      record_txn = a_word[TA_TXN_LSB +: TXN_W];
      record_opcode = a_word[TA_OPCODE_LSB +: OP_W];
      record_code = 3'd1;
      record_class = CLASS_TIMEOUT[2:0];
    end else begin
      record_tag = a_word[TA_TAG_LSB +: TAG_W];
      record_requester = held_first_requester;
      record_txn = held_first_txn;
      record_opcode = held_first_opcode;
      record_code = 3'd2;
      record_class = CLASS_TIMEOUT[2:0];
    end
  end

  // The fields load at every check edge while no record waits, so that only
  // the valid bit waits for the late judgement. Like the capacity record
  // they are held inverted, as the collector's selection takes them true.
  logic [TAG_W-1:0] fault_tag_n;
  logic [ENTRY_W-1:0] fault_entry_n;
  logic [ID_W-1:0] fault_requester_n;
  logic [ID_W-1:0] fault_cluster_n;
  logic [TXN_W-1:0] fault_txn_n;
  logic [OP_W-1:0] fault_opcode_n;
  logic [1:0] fault_channel_n;
  logic [STATE_W-1:0] fault_state_n;
  logic [2:0] fault_code_n;
  logic [2:0] fault_class_n;
  logic [FAULT_TIME_W-1:0] fault_time_n;
  logic [2:0] fault_clk;

  for (genvar g = 0; g < 3; g++) begin : gen_fault_gate
    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (data_valid && fault_open),
      .scan_en (scan_en),
      .gclk    (fault_clk[g])
    );
  end

  always_ff @(posedge fault_clk[0]) begin
    fault_tag_n <= ~record_tag;
  end

  // A sweep's cluster, channel and state are 0 in a timeout record.
  always_ff @(posedge fault_clk[1]) begin
    fault_entry_n <= ~data_entry;
    fault_requester_n <= ~record_requester;
    fault_cluster_n <= data_sweep ? '1 : ~data_cluster;
    fault_txn_n <= ~record_txn;
    fault_opcode_n <= ~record_opcode;
    fault_channel_n <= data_sweep ? '1 : ~data_channel;
    fault_state_n <= data_sweep ? '1 : ~data_state;
  end

  always_ff @(posedge fault_clk[2]) begin
    fault_code_n <= ~record_code;
    fault_class_n <= ~record_class;
    fault_time_n <= time_low_n;
  end

  always_comb begin
    fault_fields = '0;
    fault_fields[FIELD_TAG_LSB +: TAG_W] = ~fault_tag_n;
    fault_fields[FIELD_ENTRY_LSB +: ENTRY_W] = ~fault_entry_n;
    fault_fields[FIELD_REQUESTER_LSB +: ID_W] = ~fault_requester_n;
    fault_fields[FIELD_CLUSTER_LSB +: ID_W] = ~fault_cluster_n;
    fault_fields[FIELD_TXN_LSB +: TXN_W] = ~fault_txn_n;
    fault_fields[FIELD_OPCODE_LSB +: OP_W] = ~fault_opcode_n;
    fault_fields[FIELD_CHANNEL_LSB +: 2] = ~fault_channel_n;
    fault_fields[FIELD_STATE_LSB +: STATE_W] = ~fault_state_n;
    fault_fields[FIELD_CODE_LSB +: 3] = ~fault_code_n;
    fault_fields[FIELD_CLASS_LSB +: 3] = ~fault_class_n;
    fault_fields[FIELD_TIME_LSB +: FAULT_TIME_W] = ~fault_time_n;
  end

  // ---------------------------------------------------------------------
  // bank mark

  // The stamp is taken BANK_MARK_EXTRA units ahead, and the mark holds
  // without a compare until the time base reaches it. From then on it ends
  // like an entry mark, so a TIMEOUT change still applies at once.
  logic bank_mark;
  logic bank_mark_grace;
  logic [STAMP_W-1:0] bank_mark_stamp;
  logic bank_mark_live;
  logic bank_mark_set;
  logic bank_mark_clk;

  assign bank_mark_set = mark_all || drop_count != 3'd0;
  assign bank_mark_live = bank_mark && (bank_mark_grace || stamp_live(bank_mark_stamp, now_stamp, window_low, window_wrap));

  always_ff @(posedge clk) begin
    if (bank_mark_set) begin
      bank_mark <= 1'b1;
      bank_mark_grace <= 1'b1;
    end else begin
      bank_mark <= bank_mark && bank_mark_live && !rst;
      bank_mark_grace <= bank_mark_grace && now_stamp != bank_mark_stamp;
    end
  end

  cpc_clock_gate u_bank_mark_gate (
    .clk     (clk),
    .enable  (bank_mark_set),
    .scan_en (scan_en),
    .gclk    (bank_mark_clk)
  );

  always_ff @(posedge bank_mark_clk) begin
    bank_mark_stamp <= now_stamp + BANK_MARK_EXTRA;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_marked <= 1'b0;
    end else begin
      bank_marked <= bank_mark_live;
    end
  end

  assign cnt_dropped = drop_count;

  // ---------------------------------------------------------------------
  // capacity record: one waits, later capacity events add to its count

  // A conflict or held overflow joins at its check edge, so that the record
  // is first shown in the cycle of the check, as a fault is, and a drop
  // joins at the edge after it. The fields load whenever no record waits,
  // and the late check result only picks their source and the count.
  logic cap_keep;
  logic cap_from_check;
  logic cap_from_drop;
  logic [2:0] drops_added;
  logic [2:0] new_with_check;
  logic [COUNT_W:0] sum_with_drops;
  logic [COUNT_W:0] sum_with_check;
  logic [COUNT_W-1:0] count_with_drops;
  logic [COUNT_W-1:0] count_with_check;
  logic [COUNT_W-1:0] count_kept;
  logic [COUNT_W-1:0] count_new;

  logic [TAG_W-1:0] cap_tag_n;
  logic [ENTRY_W-1:0] cap_entry_n;
  logic [ID_W-1:0] cap_requester_n;
  logic [ID_W-1:0] cap_cluster_n;
  logic [TXN_W-1:0] cap_txn_n;
  logic [OP_W-1:0] cap_opcode_n;
  logic [1:0] cap_channel_n;
  logic [STATE_W-1:0] cap_state_n;
  logic [1:0] cap_code_n;
  logic [COUNT_W-1:0] cap_count_n;
  logic [COUNT_W-1:0] cap_count;

  assign cap_keep = cap_valid && !cap_taken;
  assign cap_from_check = (conflict || held_overflow) && cap_en;
  assign cap_from_drop = drop_count != 3'd0 && cap_en;
  assign drops_added = cap_from_drop ? drop_count : 3'd0;
  assign new_with_check = drops_added + 3'd1;
  assign sum_with_drops = {1'b0, cap_count} + (COUNT_W + 1)'(drops_added);
  assign sum_with_check = {1'b0, cap_count} + (COUNT_W + 1)'(new_with_check);
  assign count_with_drops = sum_with_drops[COUNT_W] ? '1 : sum_with_drops[COUNT_W-1:0];
  assign count_with_check = sum_with_check[COUNT_W] ? '1 : sum_with_check[COUNT_W-1:0];
  assign count_kept = cap_from_check ? count_with_check : count_with_drops;
  assign count_new = cap_from_check ? COUNT_W'(new_with_check) : COUNT_W'(drops_added);

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= cap_keep || cap_from_check || cap_from_drop;
    end
  end

  always_ff @(posedge clk) begin
    cap_count_n <= ~(cap_keep ? count_kept : count_new);
  end

  assign cap_count = ~cap_count_n;

  // The checked event is older than a drop of the same cycle, so it goes first.
  logic [1:0] cap_clk;

  for (genvar g = 0; g < 2; g++) begin : gen_cap_gate
    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (!cap_keep),
      .scan_en (scan_en),
      .gclk    (cap_clk[g])
    );
  end

  always_ff @(posedge cap_clk[0]) begin
    cap_tag_n <= ~(cap_from_check ? data_tag : drop_event[EV_TAG_LSB +: TAG_W]);
  end

  always_ff @(posedge cap_clk[1]) begin
    if (cap_from_check) begin
      cap_entry_n <= ~data_entry;
      cap_requester_n <= ~data_requester;
      cap_cluster_n <= ~data_cluster;
      cap_txn_n <= ~data_txn;
      cap_opcode_n <= ~data_opcode;
      cap_channel_n <= ~data_channel;
      cap_state_n <= ~data_state;
      cap_code_n <= conflict ? ~CAPACITY_CONFLICT : ~CAPACITY_HELD;
    end else begin
      cap_entry_n <= ~drop_event[EV_ENTRY_LSB +: ENTRY_W];
      cap_requester_n <= ~drop_event[EV_REQUESTER_LSB +: ID_W];
      cap_cluster_n <= ~drop_event[EV_CLUSTER_LSB +: ID_W];
      cap_txn_n <= ~drop_event[EV_TXN_LSB +: TXN_W];
      cap_opcode_n <= ~drop_event[EV_OPCODE_LSB +: OP_W];
      cap_channel_n <= ~drop_event[EV_CHANNEL_LSB +: 2];
      cap_state_n <= ~drop_event[EV_STATE_LSB +: STATE_W];
      cap_code_n <= ~CAPACITY_DROPPED;
    end
  end

  always_comb begin
    cap_fields = '0;
    cap_fields[FIELD_TAG_LSB +: TAG_W] = ~cap_tag_n;
    cap_fields[FIELD_ENTRY_LSB +: ENTRY_W] = ~cap_entry_n;
    cap_fields[FIELD_REQUESTER_LSB +: ID_W] = ~cap_requester_n;
    cap_fields[FIELD_CLUSTER_LSB +: ID_W] = ~cap_cluster_n;
    cap_fields[FIELD_TXN_LSB +: TXN_W] = ~cap_txn_n;
    cap_fields[FIELD_OPCODE_LSB +: OP_W] = ~cap_opcode_n;
    cap_fields[FIELD_CHANNEL_LSB +: 2] = ~cap_channel_n;
    cap_fields[FIELD_STATE_LSB +: STATE_W] = ~cap_state_n;
    cap_fields[FIELD_CODE_LSB +: 2] = ~cap_code_n;
    cap_fields[FIELD_COUNT_LSB +: COUNT_W] = cap_count;
  end

endmodule
