// A bank holds its event queue, its sweeper and a read-modify-write pipeline
// over two line tables (A holds the open transaction, B its snoop state, held
// requests and lost-track mark). An operation, an event or a sweep, is issued
// every other cycle, reads both tables, is checked two cycles later and writes
// its words back in the next write slot. The operation issued right behind it
// has read the same entry too early, so it takes the write register in place
// of the read words when the entry indices are equal.
module cpc_bank
  import cpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              clearing,
  input  logic [7:0]                        clear_index,
  input  logic                              mark_all,
  input  logic                              scan_en,
  input  logic                              phase,
  input  logic [STAMP_W-1:0]                now_coarse,
  input  logic [TIMEOUT_W-1:0]              timeout,
  input  logic                              check_en,
  input  logic                              timeout_en,
  input  logic                              cap_en,
  input  logic [BANK_BITS-1:0]              bank_id,
  input  logic [NUM_LANES-1:0]              lane_valid,
  input  logic [NUM_LANES-1:0][EVENT_W-1:0] lane_event,
  output logic                              fault_valid,
  output logic [RECORD_BODY_W-1:0]          fault_record,
  output logic                              cap_valid,
  output logic [RECORD_BODY_W-1:0]          cap_record,
  input  logic                              cap_taken,
  output logic                              cnt_done,
  output logic                              cnt_marked,
  output logic                              cnt_conflict,
  output logic                              cnt_fault,
  output logic                              cnt_timeout,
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
  localparam int CODE_W = 6;
  localparam int CLASS_W = 4;

  // table bits above these are always 0 and are not registered
  localparam int A_USED = TA_STAMP_LSB + STAMP_W;
  localparam int B_USED = TB_MARK_FULL_BIT + 1;

  // record body, record bits [127:32]
  localparam int BODY_TAG_LSB = 0;
  localparam int BODY_ENTRY_LSB = 32;
  localparam int BODY_BANK_LSB = 40;
  localparam int BODY_REQUESTER_LSB = 45;
  localparam int BODY_CLUSTER_LSB = 48;
  localparam int BODY_TXN_LSB = 51;
  localparam int BODY_OPCODE_LSB = 59;
  localparam int BODY_CHANNEL_LSB = 62;
  localparam int BODY_STATE_LSB = 64;
  localparam int BODY_COUNT_LSB = 72;
  localparam int BODY_CODE_LSB = 80;
  localparam int BODY_CLASS_LSB = 86;

  localparam logic [1:0] CHANNEL_REQ = 2'd0;
  localparam logic [1:0] CHANNEL_SNP = 2'd1;
  localparam logic [1:0] CHANNEL_RSP = 2'd2;
  localparam logic [1:0] CHANNEL_DAT = 2'd3;

  // reported state per cluster in table B
  localparam logic [1:0] REPORT_I = 2'd1;
  localparam logic [1:0] REPORT_SC = 2'd2;
  localparam logic [1:0] REPORT_OTHER = 2'd3;

  localparam logic [CODE_W-1:0] CAPACITY_CONFLICT = 6'd1;
  localparam logic [CODE_W-1:0] CAPACITY_DROPPED = 6'd2;
  localparam logic [CODE_W-1:0] CAPACITY_HELD = 6'd3;

  // True while a stamp's age is at most the timeout, with the window
  // [now - timeout, now] taken modulo the stamp width.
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

  function automatic logic [RECORD_BODY_W-1:0] record_body(
    input logic [TAG_W-1:0]     tag,
    input logic [ENTRY_W-1:0]   entry,
    input logic [BANK_BITS-1:0] bank,
    input logic [ID_W-1:0]      requester,
    input logic [ID_W-1:0]      cluster,
    input logic [TXN_W-1:0]     txn,
    input logic [OP_W-1:0]      opcode,
    input logic [1:0]           channel,
    input logic [STATE_W-1:0]   state,
    input logic [COUNT_W-1:0]   count,
    input logic [CODE_W-1:0]    code,
    input logic [CLASS_W-1:0]   record_class
  );
    logic [RECORD_BODY_W-1:0] body;
    body = '0;
    body[BODY_TAG_LSB +: TAG_W] = tag;
    body[BODY_ENTRY_LSB +: ENTRY_W] = entry;
    body[BODY_BANK_LSB +: BANK_BITS] = bank;
    body[BODY_REQUESTER_LSB +: ID_W] = requester;
    body[BODY_CLUSTER_LSB +: ID_W] = cluster;
    body[BODY_TXN_LSB +: TXN_W] = txn;
    body[BODY_OPCODE_LSB +: OP_W] = opcode;
    body[BODY_CHANNEL_LSB +: 2] = channel;
    body[BODY_STATE_LSB +: STATE_W] = state;
    body[BODY_COUNT_LSB +: COUNT_W] = count;
    body[BODY_CODE_LSB +: CODE_W] = code;
    body[BODY_CLASS_LSB +: CLASS_W] = record_class;
    return body;
  endfunction

  // ---------------------------------------------------------------------
  // time base

  logic [STAMP_W-1:0] now_stamp;
  logic [STAMP_W-1:0] window_low;
  logic window_wrap;
  logic time_clk;

  // Loaded at read edges only, so an operation's read and check cycles see
  // the same time, whichever path its stamps come by.
  cpc_clock_gate u_time_gate (
    .clk     (clk),
    .enable  (rst || !phase),
    .scan_en (scan_en),
    .gclk    (time_clk)
  );

  always_ff @(posedge time_clk) begin
    now_stamp <= now_coarse;
    window_low <= now_coarse - STAMP_W'(timeout);
    window_wrap <= now_coarse < STAMP_W'(timeout);
  end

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
  logic [EVENT_W-1:0] sweep_word;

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

  always_comb begin
    sweep_word = '0;
    sweep_word[EV_ENTRY_LSB +: ENTRY_W] = sweep_entry;
  end

  // The issue register loads at issue edges only and so also serves the
  // read cycle that follows.
  logic issue_valid;
  logic issue_sweep;
  logic [EVENT_W-1:0] issue_op;
  logic [EVENT_W-1:0] issue_next;
  logic [1:0] issue_clk;
  logic [31:0] issue_low;
  logic [EVENT_W-33:0] issue_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_slot;
    end
  end

  assign issue_next = sweep_now ? sweep_word : queue_head;

  for (genvar g = 0; g < 2; g++) begin : gen_issue_gate
    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (issue_slot),
      .scan_en (scan_en),
      .gclk    (issue_clk[g])
    );
  end

  always_ff @(posedge issue_clk[0]) begin
    issue_sweep <= sweep_now;
    issue_low <= issue_next[31:0];
  end

  always_ff @(posedge issue_clk[1]) begin
    issue_high <= issue_next[EVENT_W-1:32];
  end

  assign issue_op = {issue_high, issue_low};

  // ---------------------------------------------------------------------
  // table macros

  logic write_valid;
  logic [ENTRY_W-1:0] write_entry;
  logic [A_USED-1:0] write_a;
  logic [B_USED-1:0] write_b;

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
  // never fall in one cycle. The reset clear writes every cycle.
  assign table_ce = clearing || issue_valid || write_valid;
  assign table_we = clearing || write_valid;
  assign table_addr = clearing ? clear_index : (write_valid ? write_entry : issue_op[EV_ENTRY_LSB +: ENTRY_W]);
  assign table_wdata_a = clearing ? 64'd0 : 64'(write_a);
  assign table_wdata_b = clearing ? 64'd0 : 64'(write_b);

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
  // read stage: decode, forward compare, held lookup, bank mark

  logic read_valid;
  logic read_sweep;
  logic [EVENT_W-1:0] read_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  assign read_sweep = issue_sweep;
  assign read_op = issue_op;

  logic [1:0] read_channel;
  logic [OP_W-1:0] read_opcode;
  logic read_malformed;
  logic [ID_W-1:0] read_cluster;
  logic [ID_W-1:0] read_requester;
  logic [TXN_W-1:0] read_txn;
  logic [STATE_W-1:0] read_state;
  logic [ENTRY_W-1:0] read_entry;
  logic [TAG_W-1:0] read_tag;

  assign read_channel = read_op[EV_CHANNEL_LSB +: 2];
  assign read_opcode = read_op[EV_OPCODE_LSB +: OP_W];
  assign read_malformed = read_op[EV_MALFORMED_BIT];
  assign read_cluster = read_op[EV_CLUSTER_LSB +: ID_W];
  assign read_requester = read_op[EV_REQUESTER_LSB +: ID_W];
  assign read_txn = read_op[EV_TXN_LSB +: TXN_W];
  assign read_state = read_op[EV_STATE_LSB +: STATE_W];
  assign read_entry = read_op[EV_ENTRY_LSB +: ENTRY_W];
  assign read_tag = read_op[EV_TAG_LSB +: TAG_W];

  // opcode classes
  logic read_wellformed;
  logic read_req;
  logic read_snp;
  logic read_resp;
  logic read_comp;
  logic read_snp_shared;
  logic read_snp_unique;
  logic read_comp_rsp;
  logic read_comp_data;
  logic read_copy_back;

  assign read_wellformed = !read_sweep && !read_malformed;
  assign read_req = read_wellformed && read_channel == CHANNEL_REQ;
  assign read_snp = read_wellformed && read_channel == CHANNEL_SNP;
  assign read_resp = read_wellformed && read_channel == CHANNEL_RSP && read_opcode == RSP_SNP_RESP[OP_W-1:0];
  assign read_comp_rsp = read_wellformed && read_channel == CHANNEL_RSP && read_opcode == RSP_COMP[OP_W-1:0];
  assign read_comp_data = read_wellformed && read_channel == CHANNEL_DAT && read_opcode == DAT_COMP_DATA[OP_W-1:0];
  assign read_copy_back = read_wellformed && read_channel == CHANNEL_DAT && read_opcode == DAT_COPY_BACK[OP_W-1:0];
  assign read_comp = read_comp_rsp || read_comp_data || read_copy_back;
  assign read_snp_shared = read_snp && read_opcode == SNP_SHARED[OP_W-1:0];
  assign read_snp_unique = read_snp && read_opcode == SNP_UNIQUE[OP_W-1:0];

  // event state
  logic state_i;
  logic state_sc;
  logic state_uc;
  logic state_ud;
  logic state_sd;
  logic [1:0] read_report;

  assign state_i = read_state == STATE_I;
  assign state_sc = read_state == STATE_SC;
  assign state_uc = read_state == STATE_UC;
  assign state_ud = read_state == STATE_UD;
  assign state_sd = read_state == STATE_SD;
  assign read_report = state_i ? REPORT_I : (state_sc ? REPORT_SC : REPORT_OTHER);

  // Masks over the request opcode that the event meets in the table,
  // indexed ReadShared, ReadUnique, CleanUnique, WriteBack, Evict.
  logic [REQ_KINDS-1:0] read_snoop_allowed;
  logic [REQ_KINDS-1:0] read_answer_allowed;
  logic [REQ_KINDS-1:0] read_kind_allowed;
  logic [REQ_KINDS-1:0] read_grant_allowed;
  logic [REQ_KINDS-1:0] read_unique_grant;

  assign read_snoop_allowed = {1'b0, 1'b0, read_snp_unique, read_snp_unique, read_snp_shared};
  assign read_answer_allowed = {1'b0, 1'b0, state_i, state_i, state_i || state_sc};
  assign read_kind_allowed = {read_comp_rsp, read_copy_back, read_comp_rsp, read_comp_data, read_comp_data};
  assign read_grant_allowed = {1'b1, state_uc || state_ud || state_sd, 1'b1, state_uc || state_ud, state_sc || state_uc};
  assign read_unique_grant = {1'b0, 1'b0, 1'b1, 1'b1, state_uc};

  // forwarding from the operation ahead, compared on its write register
  logic [CLUSTERS-1:0] read_requester_bit;
  logic [CLUSTERS-1:0] read_cluster_bit;
  logic read_forward;
  logic read_fwd_open;
  logic read_fwd_holds;
  logic read_fwd_requester_pending;
  logic read_fwd_mark_full;
  logic read_fwd_tag_match;
  logic read_fwd_requester_match;
  logic read_fwd_txn_match;
  logic read_fwd_mark_live;
  logic read_fwd_stamp_live;
  logic [REQ_KINDS-1:0] read_fwd_kind;
  logic read_fwd_cluster_snooped;
  logic read_fwd_cluster_answered;
  logic read_fwd_answers_done;
  logic read_fwd_not_i;

  assign read_requester_bit = CLUSTERS'(1) << read_requester;
  assign read_cluster_bit = CLUSTERS'(1) << read_cluster;
  assign read_forward = write_valid && write_entry == read_entry;
  assign read_fwd_open = write_a[TA_VALID_BIT];
  assign read_fwd_holds = write_a[TA_VALID_BIT] || write_b[TB_PENDING_LSB +: CLUSTERS] != '0;
  assign read_fwd_requester_pending = (write_b[TB_PENDING_LSB +: CLUSTERS] & read_requester_bit) != '0;
  assign read_fwd_mark_full = write_b[TB_MARK_FULL_BIT];
  assign read_fwd_tag_match = write_a[TA_TAG_LSB +: TAG_W] == read_tag;
  assign read_fwd_requester_match = write_a[TA_REQUESTER_LSB +: ID_W] == read_requester;
  assign read_fwd_txn_match = write_a[TA_TXN_LSB +: TXN_W] == read_txn;
  assign read_fwd_mark_live = write_b[TB_MARK_BIT] && stamp_live(write_b[TB_MARK_STAMP_LSB +: STAMP_W], now_stamp, window_low, window_wrap);
  assign read_fwd_stamp_live = stamp_live(write_a[TA_STAMP_LSB +: STAMP_W], now_stamp, window_low, window_wrap);
  assign read_fwd_kind = REQ_KINDS'(1) << write_a[TA_OPCODE_LSB +: OP_W];
  assign read_fwd_cluster_snooped = (write_b[TB_SNOOPED_LSB +: CLUSTERS] & read_cluster_bit) != '0;
  assign read_fwd_cluster_answered = (write_b[TB_ANSWERED_LSB +: CLUSTERS] & read_cluster_bit) != '0;
  assign read_fwd_answers_done = write_b[TB_SNOOPED_LSB +: CLUSTERS] == write_b[TB_ANSWERED_LSB +: CLUSTERS];

  always_comb begin
    read_fwd_not_i = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      read_fwd_not_i = read_fwd_not_i || write_b[TB_STATES_LSB + 2*c + 1];
    end
  end

  // bank mark
  logic bank_mark;
  logic [STAMP_W-1:0] bank_mark_stamp;
  logic bank_mark_live;

  assign bank_mark_live = bank_mark && stamp_live(bank_mark_stamp, now_stamp, window_low, window_wrap);

  // held requests
  logic [HELD_DEPTH-1:0] held_entry_slots;
  logic [HELD_DEPTH-1:0] held_hit_slot;
  logic held_hit;
  logic held_txn_match;
  logic [OP_W-1:0] held_opcode;
  logic [STAMP_W-1:0] held_stamp;
  logic held_expired;
  logic [ID_W-1:0] held_expired_requester;
  logic [TXN_W-1:0] held_expired_txn;
  logic [OP_W-1:0] held_expired_opcode;
  logic held_full;
  logic [HELD_DEPTH-1:0] held_free_slot;

  logic held_insert;
  logic [HELD_DEPTH-1:0] held_release;

  logic data_valid;
  logic data_sweep;
  logic [EVENT_W-1:0] data_op;
  logic [HELD_DEPTH-1:0] data_held_free_slot;

  cpc_held_table u_held_table (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .now_stamp         (now_stamp),
    .window_low        (window_low),
    .window_wrap       (window_wrap),
    .look_entry        (read_entry),
    .look_requester    (read_requester),
    .look_txn          (read_txn),
    .entry_slots       (held_entry_slots),
    .hit_slot          (held_hit_slot),
    .hit               (held_hit),
    .hit_txn_match     (held_txn_match),
    .hit_opcode        (held_opcode),
    .hit_stamp         (held_stamp),
    .expired           (held_expired),
    .expired_requester (held_expired_requester),
    .expired_txn       (held_expired_txn),
    .expired_opcode    (held_expired_opcode),
    .full              (held_full),
    .free_slot         (held_free_slot),
    .insert            (held_insert),
    .insert_slot       (data_held_free_slot),
    .insert_entry      (data_op[EV_ENTRY_LSB +: ENTRY_W]),
    .insert_requester  (data_op[EV_REQUESTER_LSB +: ID_W]),
    .insert_txn        (data_op[EV_TXN_LSB +: TXN_W]),
    .insert_opcode     (data_op[EV_OPCODE_LSB +: OP_W]),
    .insert_stamp      (now_stamp),
    .release_slots     (held_release)
  );

  // ---------------------------------------------------------------------
  // read-data stage

  logic [A_USED-1:0] ram_a;
  logic [B_USED-1:0] ram_b;
  logic data_forward;
  logic data_forward_words;
  logic [REQ_KINDS-1:0] data_fwd_kind;
  logic data_fwd_cluster_snooped;
  logic data_fwd_cluster_answered;
  logic data_fwd_answers_done;
  logic data_fwd_not_i;
  logic [REQ_KINDS-1:0] data_held_kind;
  logic data_fwd_open;
  logic data_fwd_holds;
  logic data_fwd_requester_pending;
  logic data_fwd_mark_full;
  logic data_fwd_tag_match;
  logic data_fwd_requester_match;
  logic data_fwd_txn_match;
  logic data_fwd_mark_live;
  logic data_fwd_stamp_live;
  logic data_bank_marked;
  logic data_req;
  logic data_snp;
  logic data_resp;
  logic data_comp;
  logic data_malformed;
  logic [REQ_KINDS-1:0] data_snoop_allowed;
  logic [REQ_KINDS-1:0] data_answer_allowed;
  logic [REQ_KINDS-1:0] data_kind_allowed;
  logic [REQ_KINDS-1:0] data_grant_allowed;
  logic [REQ_KINDS-1:0] data_unique_grant;
  logic [CLUSTERS-1:0] data_cluster_bit;
  logic [CLUSTERS-1:0] data_requester_bit;
  logic data_cluster_is_requester;
  logic [1:0] data_report;
  logic [HELD_DEPTH-1:0] data_held_entry_slots;
  logic [HELD_DEPTH-1:0] data_held_hit_slot;
  logic data_held_hit;
  logic data_held_txn_match;
  logic [OP_W-1:0] data_held_opcode;
  logic [STAMP_W-1:0] data_held_stamp;
  logic data_held_expired;
  logic [ID_W-1:0] data_held_expired_requester;
  logic [TXN_W-1:0] data_held_expired_txn;
  logic [OP_W-1:0] data_held_expired_opcode;
  logic data_held_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_sweep <= read_sweep;
    data_op <= read_op;
    ram_a <= table_rdata_a[A_USED-1:0];
    ram_b <= table_rdata_b[B_USED-1:0];
    data_forward <= read_forward;
    data_forward_words <= read_forward;
    data_fwd_kind <= read_fwd_kind;
    data_fwd_cluster_snooped <= read_fwd_cluster_snooped;
    data_fwd_cluster_answered <= read_fwd_cluster_answered;
    data_fwd_answers_done <= read_fwd_answers_done;
    data_fwd_not_i <= read_fwd_not_i;
    data_held_kind <= REQ_KINDS'(1) << held_opcode;
    data_fwd_open <= read_fwd_open;
    data_fwd_holds <= read_fwd_holds;
    data_fwd_requester_pending <= read_fwd_requester_pending;
    data_fwd_mark_full <= read_fwd_mark_full;
    data_fwd_tag_match <= read_fwd_tag_match;
    data_fwd_requester_match <= read_fwd_requester_match;
    data_fwd_txn_match <= read_fwd_txn_match;
    data_fwd_mark_live <= read_fwd_mark_live;
    data_fwd_stamp_live <= read_fwd_stamp_live;
    data_bank_marked <= bank_mark_live;
    data_req <= read_req;
    data_snp <= read_snp;
    data_resp <= read_resp;
    data_comp <= read_comp;
    data_malformed <= !read_sweep && read_malformed;
    data_snoop_allowed <= read_snoop_allowed;
    data_answer_allowed <= read_answer_allowed;
    data_kind_allowed <= read_kind_allowed;
    data_grant_allowed <= read_grant_allowed;
    data_unique_grant <= read_unique_grant;
    data_cluster_bit <= read_cluster_bit;
    data_requester_bit <= read_requester_bit;
    data_cluster_is_requester <= read_cluster == read_requester;
    data_report <= read_report;
    data_held_entry_slots <= held_entry_slots;
    data_held_hit_slot <= held_hit_slot;
    data_held_hit <= held_hit;
    data_held_txn_match <= held_txn_match;
    data_held_opcode <= held_opcode;
    data_held_stamp <= held_stamp;
    data_held_expired <= held_expired;
    data_held_expired_requester <= held_expired_requester;
    data_held_expired_txn <= held_expired_txn;
    data_held_expired_opcode <= held_expired_opcode;
    data_held_full <= held_full;
    data_held_free_slot <= held_free_slot;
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

  logic event_op;
  logic sweep_op;
  logic req;
  logic snp;
  logic resp;
  logic comp;
  logic nonreq;
  logic malformed;

  assign event_op = data_valid && !data_sweep;
  assign sweep_op = data_valid && data_sweep;
  assign req = data_valid && data_req;
  assign snp = data_valid && data_snp;
  assign resp = data_valid && data_resp;
  assign comp = data_valid && data_comp;
  assign nonreq = snp || resp || comp;
  assign malformed = data_valid && data_malformed;

  // forwarding select
  logic [A_USED-1:0] a_word;
  logic [B_USED-1:0] b_word;
  logic tag_match;
  logic requester_match;
  logic txn_match;
  logic mark_fresh;
  logic stamp_fresh;

  // The word select has its own copy of the forward bit, because it drives
  // every bit of both words and would slow the rule inputs below.
  assign a_word = data_forward_words ? write_a : ram_a;
  assign b_word = data_forward_words ? write_b : ram_b;
  assign tag_match = data_forward ? data_fwd_tag_match : ram_a[TA_TAG_LSB +: TAG_W] == data_tag;
  assign requester_match = data_forward ? data_fwd_requester_match : ram_a[TA_REQUESTER_LSB +: ID_W] == data_requester;
  assign txn_match = data_forward ? data_fwd_txn_match : ram_a[TA_TXN_LSB +: TXN_W] == data_txn;
  assign mark_fresh = stamp_live(ram_b[TB_MARK_STAMP_LSB +: STAMP_W], now_stamp, window_low, window_wrap);
  assign stamp_fresh = data_forward ? data_fwd_stamp_live : stamp_live(ram_a[TA_STAMP_LSB +: STAMP_W], now_stamp, window_low, window_wrap);

  logic [CLUSTERS-1:0] b_snooped;
  logic [CLUSTERS-1:0] b_answered;
  logic [2*CLUSTERS-1:0] b_states;
  logic [CLUSTERS-1:0] b_pending;
  logic b_mark;

  assign b_snooped = b_word[TB_SNOOPED_LSB +: CLUSTERS];
  assign b_answered = b_word[TB_ANSWERED_LSB +: CLUSTERS];
  assign b_states = b_word[TB_STATES_LSB +: 2*CLUSTERS];
  assign b_pending = b_word[TB_PENDING_LSB +: CLUSTERS];
  assign b_mark = b_word[TB_MARK_BIT];

  // entry state, each bit taken from the path that the select names
  logic entry_open;
  logic entry_awaiting;
  logic holds_line;
  logic same_line;
  logic requester_pending;
  logic mark_live;
  logic mark_full;
  logic mark_blocks;

  assign entry_open = data_forward ? data_fwd_open : ram_a[TA_VALID_BIT];
  assign holds_line = data_forward ? data_fwd_holds : (ram_a[TA_VALID_BIT] || ram_b[TB_PENDING_LSB +: CLUSTERS] != '0);
  assign requester_pending = data_forward ? data_fwd_requester_pending : (ram_b[TB_PENDING_LSB +: CLUSTERS] & data_requester_bit) != '0;
  assign mark_live = data_forward ? data_fwd_mark_live : (ram_b[TB_MARK_BIT] && mark_fresh);
  assign mark_full = data_forward ? data_fwd_mark_full : ram_b[TB_MARK_FULL_BIT];
  assign entry_awaiting = holds_line && !entry_open;
  assign same_line = holds_line && tag_match;
  assign mark_blocks = data_bank_marked || (mark_live && (mark_full || !same_line));

  // held request becoming the line's transaction
  logic held_turn;
  logic promote;
  logic promote_apply;
  logic orphan;

  assign held_turn = nonreq && entry_awaiting && same_line && requester_pending;
  assign promote = held_turn && data_held_hit;
  assign promote_apply = promote && data_held_txn_match;
  assign orphan = held_turn && !data_held_hit;

  // Rules are formed twice, for an open entry and for a held request promoted
  // by this event (which has no snoops yet), and promote picks between them
  // at the end, since it comes late through the tag compare.
  logic open_case;
  logic line_open;
  logic ids_ok;
  logic [CLUSTERS-1:0] view_snooped;
  logic [CLUSTERS-1:0] view_answered;
  logic [2*CLUSTERS-1:0] view_states;

  assign open_case = entry_open && tag_match;
  assign line_open = open_case || promote;
  assign ids_ok = promote ? data_held_txn_match : (requester_match && txn_match);
  assign view_snooped = promote ? '0 : b_snooped;
  assign view_answered = promote ? '0 : b_answered;
  assign view_states = promote ? '0 : b_states;

  // open entry: table state from the selected path
  logic [REQ_KINDS-1:0] open_kind;
  logic open_snooped;
  logic open_answered;
  logic open_answers_done;
  logic open_not_i;
  logic ram_not_i;

  always_comb begin
    ram_not_i = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      ram_not_i = ram_not_i || ram_b[TB_STATES_LSB + 2*c + 1];
    end
  end

  always_comb begin
    if (data_forward) begin
      open_kind = data_fwd_kind;
      open_snooped = data_fwd_cluster_snooped;
      open_answered = data_fwd_cluster_answered;
      open_answers_done = data_fwd_answers_done;
      open_not_i = data_fwd_not_i;
    end else begin
      open_kind = REQ_KINDS'(1) << ram_a[TA_OPCODE_LSB +: OP_W];
      open_snooped = (ram_b[TB_SNOOPED_LSB +: CLUSTERS] & data_cluster_bit) != '0;
      open_answered = (ram_b[TB_ANSWERED_LSB +: CLUSTERS] & data_cluster_bit) != '0;
      open_answers_done = ram_b[TB_SNOOPED_LSB +: CLUSTERS] == ram_b[TB_ANSWERED_LSB +: CLUSTERS];
      open_not_i = ram_not_i;
    end
  end

  // first broken rule, in the order race, consistency, legality
  logic open_broken;
  logic [2:0] open_class;
  logic [2:0] open_code;
  logic promoted_broken;
  logic [2:0] promoted_class;
  logic [2:0] promoted_code;

  always_comb begin
    open_broken = 1'b1;
    if (!(requester_match && txn_match)) begin
      open_class = CLASS_RACE[2:0];
      open_code = 3'd3;
    end else if (snp && data_cluster_is_requester) begin
      open_class = CLASS_RACE[2:0];
      open_code = 3'd2;
    end else if (resp && !open_snooped) begin
      open_class = CLASS_CONSISTENCY[2:0];
      open_code = 3'd1;
    end else if (resp && open_answered) begin
      open_class = CLASS_CONSISTENCY[2:0];
      open_code = 3'd2;
    end else if (comp && !open_answers_done) begin
      open_class = CLASS_CONSISTENCY[2:0];
      open_code = 3'd3;
    end else if (snp && open_snooped) begin
      open_class = CLASS_CONSISTENCY[2:0];
      open_code = 3'd4;
    end else if (resp && (data_answer_allowed & open_kind) == '0) begin
      open_class = CLASS_LEGALITY[2:0];
      open_code = 3'd1;
    end else if (comp && (data_kind_allowed & open_kind) == '0) begin
      open_class = CLASS_LEGALITY[2:0];
      open_code = 3'd5;
    end else if (comp && (data_grant_allowed & open_kind) == '0) begin
      open_class = CLASS_LEGALITY[2:0];
      open_code = 3'd2;
    end else if (comp && open_not_i && (data_unique_grant & open_kind) != '0) begin
      open_class = CLASS_LEGALITY[2:0];
      open_code = 3'd3;
    end else if (snp && (data_snoop_allowed & open_kind) == '0) begin
      open_class = CLASS_LEGALITY[2:0];
      open_code = 3'd4;
    end else begin
      open_broken = 1'b0;
      open_class = '0;
      open_code = '0;
    end
  end

  always_comb begin
    promoted_broken = 1'b1;
    if (!data_held_txn_match) begin
      promoted_class = CLASS_RACE[2:0];
      promoted_code = 3'd3;
    end else if (snp && data_cluster_is_requester) begin
      promoted_class = CLASS_RACE[2:0];
      promoted_code = 3'd2;
    end else if (resp) begin
      promoted_class = CLASS_CONSISTENCY[2:0];
      promoted_code = 3'd1;
    end else if (comp && (data_kind_allowed & data_held_kind) == '0) begin
      promoted_class = CLASS_LEGALITY[2:0];
      promoted_code = 3'd5;
    end else if (comp && (data_grant_allowed & data_held_kind) == '0) begin
      promoted_class = CLASS_LEGALITY[2:0];
      promoted_code = 3'd2;
    end else if (snp && (data_snoop_allowed & data_held_kind) == '0) begin
      promoted_class = CLASS_LEGALITY[2:0];
      promoted_code = 3'd4;
    end else begin
      promoted_broken = 1'b0;
      promoted_class = '0;
      promoted_code = '0;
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
    end else if (promote) begin
      rule_broken = promoted_broken;
      event_class = promoted_class;
      event_code = promoted_code;
    end else if (open_case && nonreq) begin
      rule_broken = open_broken;
      event_class = open_class;
      event_code = open_code;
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
  logic tracked;
  logic snoop_set;
  logic answer_set;
  logic complete;

  assign allocate = req && !holds_line;
  assign hold = req && same_line && !race_request;
  assign conflict = req && holds_line && !tag_match;
  assign held_overflow = hold && data_held_full;
  assign tracked = line_open && ids_ok && !fault_free;
  assign snoop_set = tracked && snp;
  assign answer_set = tracked && resp;
  assign complete = (tracked && comp) || (orphan && comp);

  // sweep
  logic sweep_open_expired;
  logic timeout_open;
  logic timeout_held;
  logic stale_pending;
  logic sweep_free;
  logic timeout_fault;

  assign sweep_open_expired = entry_open && !stamp_fresh;
  assign timeout_open = sweep_op && timeout_en && sweep_open_expired;
  assign timeout_held = sweep_op && timeout_en && !sweep_open_expired && data_held_expired;
  assign stale_pending = sweep_op && timeout_en && entry_awaiting && data_held_entry_slots == '0 && !stamp_fresh;
  assign sweep_free = timeout_open || timeout_held || stale_pending;
  assign timeout_fault = (timeout_open || timeout_held) && !data_bank_marked;

  // marks
  logic mark_set_full;
  logic mark_clear;

  // a broken rule marks the entry whether it was judged or not
  assign mark_set_full = rule_broken || orphan || held_overflow || sweep_free;
  assign mark_clear = sweep_op && b_mark && !mark_live;

  // new words
  logic [A_USED-1:0] next_a;
  logic [B_USED-1:0] next_b;
  logic [CLUSTERS-1:0] next_pending;
  logic [CLUSTERS-1:0] pending_leaving;
  logic [2*CLUSTERS-1:0] cluster_state_mask;

  assign pending_leaving = (promote_apply || (orphan && comp)) ? data_requester_bit : '0;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_state_mask[2*c +: 2] = {2{data_cluster_bit[c]}};
    end
  end

  always_comb begin
    if (fault_free || sweep_free) begin
      next_pending = '0;
    end else if (hold) begin
      next_pending = b_pending | data_requester_bit;
    end else begin
      next_pending = b_pending & ~pending_leaving;
    end
  end

  always_comb begin
    next_a = a_word;
    if (fault_free || sweep_free) begin
      next_a[TA_VALID_BIT] = 1'b0;
    end else if (allocate) begin
      next_a = '0;
      next_a[TA_VALID_BIT] = 1'b1;
      next_a[TA_TAG_LSB +: TAG_W] = data_tag;
      next_a[TA_REQUESTER_LSB +: ID_W] = data_requester;
      next_a[TA_TXN_LSB +: TXN_W] = data_txn;
      next_a[TA_OPCODE_LSB +: OP_W] = data_opcode;
      next_a[TA_STAMP_LSB +: STAMP_W] = now_stamp;
    end else if (complete) begin
      next_a[TA_VALID_BIT] = 1'b0;
      next_a[TA_STAMP_LSB +: STAMP_W] = now_stamp;
    end else if (promote_apply) begin
      next_a[TA_VALID_BIT] = 1'b1;
      next_a[TA_REQUESTER_LSB +: ID_W] = data_requester;
      next_a[TA_TXN_LSB +: TXN_W] = data_txn;
      next_a[TA_OPCODE_LSB +: OP_W] = data_held_opcode;
      next_a[TA_STAMP_LSB +: STAMP_W] = data_held_stamp;
    end
  end

  always_comb begin
    next_b = b_word;
    next_b[TB_PENDING_LSB +: CLUSTERS] = next_pending;

    // snoop state
    if (fault_free || sweep_free || allocate || complete) begin
      next_b[TB_SNOOPED_LSB +: CLUSTERS] = '0;
      next_b[TB_ANSWERED_LSB +: CLUSTERS] = '0;
      next_b[TB_STATES_LSB +: 2*CLUSTERS] = '0;
    end else begin
      next_b[TB_SNOOPED_LSB +: CLUSTERS] = view_snooped | (snoop_set ? data_cluster_bit : '0);
      next_b[TB_ANSWERED_LSB +: CLUSTERS] = view_answered | (answer_set ? data_cluster_bit : '0);
      if (answer_set) begin
        next_b[TB_STATES_LSB +: 2*CLUSTERS] = (view_states & ~cluster_state_mask) | ({CLUSTERS{data_report}} & cluster_state_mask);
      end else begin
        next_b[TB_STATES_LSB +: 2*CLUSTERS] = view_states;
      end
    end

    // lost-track mark
    if (mark_set_full || conflict) begin
      next_b[TB_MARK_BIT] = 1'b1;
      next_b[TB_MARK_STAMP_LSB +: STAMP_W] = now_stamp;
      next_b[TB_MARK_FULL_BIT] = mark_set_full || (mark_live && mark_full);
    end else if (mark_clear) begin
      next_b[TB_MARK_BIT] = 1'b0;
    end
  end

  // held-table update
  assign held_insert = hold && !data_held_full;
  assign held_release = (fault_free || sweep_free) ? data_held_entry_slots : (promote_apply ? data_held_hit_slot : '0);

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
    end else if (timeout_open) begin
      record_tag = a_word[TA_TAG_LSB +: TAG_W];
      record_requester = a_word[TA_REQUESTER_LSB +: ID_W];
      record_txn = a_word[TA_TXN_LSB +: TXN_W];
      record_opcode = a_word[TA_OPCODE_LSB +: OP_W];
      record_code = 3'd1;
      record_class = CLASS_TIMEOUT[2:0];
    end else begin
      record_tag = a_word[TA_TAG_LSB +: TAG_W];
      record_requester = data_held_expired_requester;
      record_txn = data_held_expired_txn;
      record_opcode = data_held_expired_opcode;
      record_code = 3'd2;
      record_class = CLASS_TIMEOUT[2:0];
    end
  end

  // ---------------------------------------------------------------------
  // check edge

  // write register, held for the forward of the next operation
  logic [3:0] write_clk;
  logic [31:0] write_a_low;
  logic [A_USED-33:0] write_a_high;
  logic [31:0] write_b_low;
  logic [B_USED-33:0] write_b_high;

  for (genvar g = 0; g < 4; g++) begin : gen_write_gate
    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (data_valid),
      .scan_en (scan_en),
      .gclk    (write_clk[g])
    );
  end

  always_ff @(posedge write_clk[0]) begin
    write_a_low <= next_a[31:0];
  end

  always_ff @(posedge write_clk[1]) begin
    write_a_high <= next_a[A_USED-1:32];
  end

  always_ff @(posedge write_clk[2]) begin
    write_b_low <= next_b[31:0];
  end

  always_ff @(posedge write_clk[3]) begin
    write_b_high <= next_b[B_USED-1:32];
    write_entry <= data_entry;
  end

  assign write_a = {write_a_high, write_a_low};
  assign write_b = {write_b_high, write_b_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      fault_valid <= 1'b0;
      cnt_done <= 1'b0;
      cnt_marked <= 1'b0;
      cnt_conflict <= 1'b0;
      cnt_fault <= 1'b0;
      cnt_timeout <= 1'b0;
    end else begin
      write_valid <= data_valid;
      fault_valid <= event_fault || timeout_fault;
      cnt_done <= event_op;
      cnt_marked <= event_marked;
      cnt_conflict <= conflict || held_overflow;
      cnt_fault <= event_fault;
      cnt_timeout <= timeout_fault;
    end
  end

  // A sweep's op word is zero but for its entry, so a timeout record has
  // cluster, channel and state 0.
  logic [TAG_W-1:0] fault_tag;
  logic [ENTRY_W-1:0] fault_entry;
  logic [ID_W-1:0] fault_requester;
  logic [ID_W-1:0] fault_cluster;
  logic [TXN_W-1:0] fault_txn;
  logic [OP_W-1:0] fault_opcode;
  logic [1:0] fault_channel;
  logic [STATE_W-1:0] fault_state;
  logic [2:0] fault_code;
  logic [2:0] fault_class;

  always_ff @(posedge clk) begin
    fault_tag <= record_tag;
    fault_entry <= data_entry;
    fault_requester <= record_requester;
    fault_cluster <= data_cluster;
    fault_txn <= record_txn;
    fault_opcode <= record_opcode;
    fault_channel <= data_channel;
    fault_state <= data_state;
    fault_code <= record_code;
    fault_class <= record_class;
  end

  assign fault_record = record_body(fault_tag, fault_entry, bank_id, fault_requester, fault_cluster, fault_txn, fault_opcode, fault_channel, fault_state, 8'd1, CODE_W'(fault_code), CLASS_W'(fault_class));

  // ---------------------------------------------------------------------
  // bank mark

  always_ff @(posedge clk) begin
    if (mark_all || drop_count != 3'd0) begin
      bank_mark <= 1'b1;
      bank_mark_stamp <= now_stamp;
    end else if (rst || !bank_mark_live) begin
      bank_mark <= 1'b0;
    end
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

  logic [TAG_W-1:0] cap_tag;
  logic [ENTRY_W-1:0] cap_entry;
  logic [ID_W-1:0] cap_requester;
  logic [ID_W-1:0] cap_cluster;
  logic [TXN_W-1:0] cap_txn;
  logic [OP_W-1:0] cap_opcode;
  logic [1:0] cap_channel;
  logic [STATE_W-1:0] cap_state;
  logic [1:0] cap_code;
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
    cap_count <= cap_keep ? count_kept : count_new;
  end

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
    cap_tag <= cap_from_check ? data_tag : drop_event[EV_TAG_LSB +: TAG_W];
  end

  always_ff @(posedge cap_clk[1]) begin
    if (cap_from_check) begin
      cap_entry <= data_entry;
      cap_requester <= data_requester;
      cap_cluster <= data_cluster;
      cap_txn <= data_txn;
      cap_opcode <= data_opcode;
      cap_channel <= data_channel;
      cap_state <= data_state;
      cap_code <= conflict ? CAPACITY_CONFLICT[1:0] : CAPACITY_HELD[1:0];
    end else begin
      cap_entry <= drop_event[EV_ENTRY_LSB +: ENTRY_W];
      cap_requester <= drop_event[EV_REQUESTER_LSB +: ID_W];
      cap_cluster <= drop_event[EV_CLUSTER_LSB +: ID_W];
      cap_txn <= drop_event[EV_TXN_LSB +: TXN_W];
      cap_opcode <= drop_event[EV_OPCODE_LSB +: OP_W];
      cap_channel <= drop_event[EV_CHANNEL_LSB +: 2];
      cap_state <= drop_event[EV_STATE_LSB +: STATE_W];
      cap_code <= CAPACITY_DROPPED[1:0];
    end
  end

  assign cap_record = record_body(cap_tag, cap_entry, bank_id, cap_requester, cap_cluster, cap_txn, cap_opcode, cap_channel, cap_state, cap_count, CODE_W'(cap_code), CLASS_CAPACITY);

endmodule
