// Self-checking top-level testbench of trough_cpc
module trough_cpc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import trough_cpc_tb_pkg::*;

  localparam int NUM_BANKS = cpc_pkg::NUM_BANKS;
  localparam int QUEUE_DEPTH = cpc_pkg::QUEUE_DEPTH;
  // K, the scan chain count, as Trough-CPC interface, Ports, gives it. It is
  // typed in rather than taken from the design package, so that the bench's
  // scan nets and its CONFIG value are the specification's.
  localparam int SCAN_CHAINS = 56;
  localparam real LINK_HALF_NS = 1.25;
  localparam real RESET_MIN_NS = 10.0;
  localparam int CLEAR_CYCLES = 260;
  localparam int MAX_FAILURES = 30;

  // A flit driven in cycle n is sampled at edge E + n + 1, so the first
  // flit taken (edge E + 260) is the one driven in cycle 259.
  localparam int FIRST_TAKEN = CLEAR_CYCLES - 1;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real link_offset_ns;
  real watchdog_ns;

  // ports
  logic clk;
  logic rst_n;
  logic tap_req_valid;
  logic [127:0] tap_req_flit;
  logic tap_snp_valid;
  logic [95:0] tap_snp_flit;
  logic tap_rsp_valid;
  logic [63:0] tap_rsp_flit;
  logic tap_dat_valid;
  logic [63:0] tap_dat_hdr;
  logic fault_pulse;
  logic link_clk;
  logic link_rst_n;
  logic link_rx_valid;
  logic [31:0] link_rx_data;
  logic link_rx_ready;
  logic link_tx_valid;
  logic [31:0] link_tx_data;
  logic link_tx_ready;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  trough_cpc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tap_req_valid (tap_req_valid),
    .tap_req_flit  (tap_req_flit),
    .tap_snp_valid (tap_snp_valid),
    .tap_snp_flit  (tap_snp_flit),
    .tap_rsp_valid (tap_rsp_valid),
    .tap_rsp_flit  (tap_rsp_flit),
    .tap_dat_valid (tap_dat_valid),
    .tap_dat_hdr   (tap_dat_hdr),
    .fault_pulse   (fault_pulse),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .link_rx_valid (link_rx_valid),
    .link_rx_data  (link_rx_data),
    .link_rx_ready (link_rx_ready),
    .link_tx_valid (link_tx_valid),
    .link_tx_data  (link_tx_data),
    .link_tx_ready (link_tx_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Set last by the start-up block. Every process waits for this word, so
  // that no start value of the bench's own variables is ever used.
  localparam int unsigned SETUP_DONE = 32'h5afe_c10c;
  int unsigned setup_word;

  // main domain state
  bit main_up;
  int cycle;
  int epoch;
  longint total_cycles;
  real main_fall_ns;
  real edge_e_ns;

  // ---------------------------------------------------------------------
  // failures and figures

  int failures;
  int max_latency;
  int latency_samples;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL [%0.3f ns, cycle %0d] %s", $realtime, cycle, text);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  function automatic void check_value(string what, longint got, longint want);
    if (got != want)
      fail($sformatf("%s: expected %0d, seen %0d", what, want, got));
  endfunction

  function automatic void check_range(string what, longint got, longint low, longint high);
    if (got < low || got > high)
      fail($sformatf("%s: expected %0d to %0d, seen %0d", what, low, high, got));
  endfunction

  // ---------------------------------------------------------------------
  // clocks

  // Edges are placed from absolute time, so the mean period is exact at
  // any time precision.
  initial begin
    longint edges;
    clk = 1'b0;
    edges = 0;
    wait (setup_word == SETUP_DONE);
    forever begin
      edges++;
      #(edges * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    longint edges;
    link_clk = 1'b0;
    edges = 0;
    wait (setup_word == SETUP_DONE);
    #(link_offset_ns);
    forever begin
      link_clk = ~link_clk;
      edges++;
      #(link_offset_ns + edges * LINK_HALF_NS - $realtime);
    end
  end

  function automatic longint floor_of(real value);
    longint whole;
    whole = $rtoi(value);
    if (real'(whole) > value)
      whole--;
    return whole;
  endfunction

  function automatic longint ceil_of(real value);
    longint whole;
    whole = floor_of(value);
    if (real'(whole) < value)
      whole++;
    return whole;
  endfunction

  function automatic real next_clk_negedge(real after);
    longint periods;
    periods = ceil_of(after / period_ns);
    return periods * period_ns;
  endfunction

  function automatic real next_link_negedge(real after);
    longint periods;
    periods = ceil_of((after - link_offset_ns - LINK_HALF_NS) / (2.0 * LINK_HALF_NS));
    if (periods < 0)
      periods = 0;
    return link_offset_ns + LINK_HALF_NS + periods * 2.0 * LINK_HALF_NS;
  endfunction

  // Moves a reset edge at least 40 ps away from both clocks' rising edges.
  function automatic real clear_of_edges(real at);
    real result;
    real phase;
    result = at;
    for (int round = 0; round < 8; round++) begin
      bit moved;
      moved = 0;
      phase = result - (floor_of((result - period_ns / 2.0) / period_ns) * period_ns + period_ns / 2.0);
      if (phase < 0.04 || phase > period_ns - 0.04) begin
        result += 0.09;
        moved = 1;
      end
      phase = result - (floor_of((result - link_offset_ns) / (2.0 * LINK_HALF_NS)) * 2.0 * LINK_HALF_NS + link_offset_ns);
      if (phase < 0.04 || phase > 2.0 * LINK_HALF_NS - 0.04) begin
        result += 0.09;
        moved = 1;
      end
      if (!moved)
        break;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------
  // main domain cycle count

  // cycle is n during cycle n, the period that starts at edge E + n.

  always @(posedge clk)
    if (setup_word == SETUP_DONE)
      count_cycle();

  function automatic void count_cycle();
    total_cycles++;
    if (rst_n !== 1'b1) begin
      main_up = 0;
    end else if (!main_up) begin
      main_up = 1;
      ctrl_shadow = CTRL_RESET;
      edge_e_ns = $realtime;
      cycle = 0;
      epoch++;
      start_epoch();
    end else begin
      cycle++;
    end
  endfunction

  always @(negedge rst_n) begin
    if (setup_word == SETUP_DONE)
      main_up = 0;
    main_fall_ns = $realtime;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(int at);
    while (!main_up || cycle < at)
      @(negedge clk);
  endtask

  task automatic wait_main_up();
    while (!main_up)
      @(negedge clk);
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // tap schedule

  typedef struct {
    flit_t f;
    int class_id;
    int code;
    int mask;
    int late;
    bit measure;
    string what;
  } planned_t;

  planned_t plan[longint];
  bit reset_noise;
  int events_taken;

  // A pulse from held_low to held_high that no fault window explains is
  // counted here and judged later, once the capacity records are in.
  int held_low;
  int held_high;
  int pulses_held;

  function automatic longint plan_key(int at, int channel);
    return longint'(at) * 4 + channel;
  endfunction

  function automatic void place(int at, planned_t p);
    longint key;
    key = plan_key(at, p.f.channel);
    if (!main_up || at <= cycle)
      fail($sformatf("bench: flit for cycle %0d scheduled too late (%s)", at, flit_text(p.f)));
    else if (plan.exists(key))
      fail($sformatf("bench: two flits on the %s tap in cycle %0d", channel_name(p.f.channel), at));
    else
      plan[key] = p;
  endfunction

  function automatic void send_at(int at, flit_t f);
    planned_t p;
    p.f = f;
    p.class_id = 0;
    p.code = 0;
    p.mask = F_ALL;
    p.late = 0;
    p.measure = 0;
    p.what = "";
    place(at, p);
  endfunction

  // The flit must raise fault_pulse in the cycle that the bank model gives,
  // plus late cycles where the bench allows more, and write a record of
  // this class and code.
  function automatic void expect_at(int at, flit_t f, int class_id, int code, string what,
                                    int late = 0, int mask = F_ALL);
    planned_t p;
    p.f = f;
    p.class_id = class_id;
    p.code = code;
    p.mask = mask;
    p.late = late;
    p.measure = (late == 0);
    p.what = what;
    place(at, p);
  endfunction

  // Bank issue model. A bank issues one operation at each even edge E + 2k.
  // An event driven in cycle c can issue at edge c + 4 at the earliest and
  // raises fault_pulse four cycles after its issue. A forced sweep may come
  // after 31 issues in a row and adds two cycles, which the model keeps as
  // slack instead of placing it.
  int bank_issue[NUM_BANKS];
  int bank_run[NUM_BANKS];

  typedef struct {
    int low;
    int high;
    bit waited;
  } pulse_window_t;

  function automatic pulse_window_t model_issue(int bank, int at);
    pulse_window_t w;
    int earliest;
    int issue;
    earliest = at + 4 + ((at + 4) & 1);
    issue = earliest;
    if (bank_issue[bank] + 2 > issue)
      issue = bank_issue[bank] + 2;
    if (issue <= bank_issue[bank] + 2 + 2 * (bank_run[bank] / 31))
      bank_run[bank]++;
    else
      bank_run[bank] = 1;
    bank_issue[bank] = issue;
    w.low = issue + 4;
    w.high = w.low + 2 * (bank_run[bank] / 31);
    w.waited = (issue != earliest) || (w.high != w.low);
    return w;
  endfunction

  function automatic void start_epoch();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_issue[bank] = -100;
      bank_run[bank] = 0;
    end
    plan.delete();
    events_taken = 0;
    held_low = 1;
    held_high = 0;
    pulses_held = 0;
    close_old_windows();
  endfunction

  function automatic bit [127:0] random_bits();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic flit_t noise_flit(int channel);
    flit_t f;
    f.channel = channel;
    f.opcode = 4'($urandom);
    f.cluster = 3'($urandom);
    f.flag = 1'($urandom);
    f.requester = 3'($urandom);
    f.txn = 8'($urandom);
    f.state = 3'($urandom);
    f.line = {8'($urandom), 32'($urandom)};
    f.filler = {2'($urandom), $urandom, $urandom};
    f.bad_parity = 1'($urandom);
    return f;
  endfunction

  task automatic drive_tap(int channel, bit valid, bit [127:0] bits);
    case (channel)
      CH_REQ: begin
        tap_req_valid = valid;
        tap_req_flit = bits;
      end
      CH_SNP: begin
        tap_snp_valid = valid;
        tap_snp_flit = bits[95:0];
      end
      CH_RSP: begin
        tap_rsp_valid = valid;
        tap_rsp_flit = bits[63:0];
      end
      default: begin
        tap_dat_valid = valid;
        tap_dat_hdr = bits[63:0];
      end
    endcase
  endtask

  // Taps change at the falling edge, so each flit is stable around the
  // rising edge that samples it.
  always @(negedge clk)
    if (setup_word == SETUP_DONE)
      drive_cycle();

  task automatic drive_cycle();
    if (main_up) begin
      monitor_pulse();
      for (int channel = 0; channel < 4; channel++) begin
        longint key;
        key = plan_key(cycle, channel);
        if (plan.exists(key)) begin
          planned_t p;
          p = plan[key];
          plan.delete(key);
          drive_tap(channel, 1'b1, flit_bits(p.f));
          if (cycle >= FIRST_TAKEN) begin
            pulse_window_t w;
            events_taken++;
            w = model_issue(line_bank(p.f.line, NUM_BANKS), cycle);
            if (p.class_id != 0)
              expect_from_flit(p, cycle, w);
          end else if (p.class_id != 0) begin
            fail($sformatf("bench: fault expected of a flit before the first taken cycle (%s)", p.what));
          end
        end else if (reset_noise && cycle < FIRST_TAKEN - 1) begin
          drive_tap(channel, 1'($urandom), flit_bits(noise_flit(channel)));
        end else begin
          drive_tap(channel, 1'b0, random_bits());
        end
      end
    end else begin
      for (int channel = 0; channel < 4; channel++)
        drive_tap(channel, reset_noise ? 1'($urandom) : 1'b0, flit_bits(noise_flit(channel)));
    end
  endtask

  // ---------------------------------------------------------------------
  // scoreboard of expected faults, fault_pulse and records

  typedef struct {
    int epoch;
    int class_id;
    int code;
    int mask;
    int bank;
    bit [7:0] entry;
    bit [31:0] tag;
    bit [2:0] requester;
    bit [2:0] cluster;
    bit [2:0] state;
    bit [2:0] opcode;
    bit [7:0] txn;
    int channel;
    int tap;
    int low;
    int high;
    bit matched;
    bit window_closed;
    bit may_lose;
    bit void_after_reset;
    bit measure;
    string what;
  } expect_t;

  expect_t expects[$];
  int open_windows[$];
  bit pulse_seen[longint];
  int pulse_cycles;
  bit capacity_allowed;

  typedef struct {
    record_t r;
    int epoch;
    int arrival_cycle;
    int arrival_index;
  } seen_record_t;

  seen_record_t capacity_seen[$];
  real packet_start_ns;
  real stale_from_ns;
  seen_record_t fault_seen[$];
  int records_received;

  function automatic longint pulse_key(int at_epoch, int at_cycle);
    return (longint'(at_epoch) << 32) | longint'(unsigned'(at_cycle));
  endfunction

  function automatic void expect_from_flit(planned_t p, int tap, pulse_window_t w);
    expect_t e;
    e.epoch = epoch;
    e.class_id = p.class_id;
    e.code = p.code;
    e.mask = p.mask;
    e.bank = line_bank(p.f.line, NUM_BANKS);
    e.entry = line_entry(p.f.line);
    e.tag = line_tag(p.f.line);
    e.requester = p.f.requester;
    e.cluster = p.f.cluster;
    e.state = p.f.state;
    e.opcode = p.f.opcode[2:0];
    e.txn = p.f.txn;
    e.channel = p.f.channel;
    e.tap = tap;
    e.low = w.low;
    e.high = w.high + p.late;
    e.matched = 0;
    e.window_closed = 0;
    e.may_lose = 0;
    e.void_after_reset = 0;
    e.measure = p.measure && !w.waited;
    e.what = $sformatf("%s (%s in cycle %0d)", p.what, flit_text(p.f), tap);
    expects.push_back(e);
    open_windows.push_back(expects.size() - 1);
  endfunction

  // A timeout, or any fault whose event the bench does not drive itself
  function automatic void expect_window(int class_id, int code, bit [39:0] line, int requester,
                                        bit [7:0] txn, int opcode, int low, int high, int mask,
                                        string what);
    expect_t e;
    e.epoch = epoch;
    e.class_id = class_id;
    e.code = code;
    e.mask = mask;
    e.bank = line_bank(line, NUM_BANKS);
    e.entry = line_entry(line);
    e.tag = line_tag(line);
    e.requester = 3'(requester);
    e.cluster = 0;
    e.state = 0;
    e.opcode = 3'(opcode);
    e.txn = txn;
    e.channel = CH_REQ;
    e.tap = low;
    e.low = low;
    e.high = high;
    e.matched = 0;
    e.window_closed = 0;
    e.may_lose = 0;
    e.void_after_reset = 0;
    e.measure = 0;
    e.what = what;
    expects.push_back(e);
    open_windows.push_back(expects.size() - 1);
  endfunction

  function automatic void close_old_windows();
    int kept[$];
    foreach (open_windows[i]) begin
      int index;
      index = open_windows[i];
      if (expects[index].epoch != epoch) begin
        expects[index].window_closed = 1;
        expects[index].may_lose = 1;
      end else begin
        kept.push_back(index);
      end
    end
    open_windows = kept;
  endfunction

  function automatic bit pulse_in(int at_epoch, int low, int high);
    for (int at = low; at <= high; at++)
      if (pulse_seen.exists(pulse_key(at_epoch, at)))
        return 1;
    return 0;
  endfunction

  function automatic void monitor_pulse();
    int kept[$];
    bit explained;
    if ($isunknown(fault_pulse))
      fail("fault_pulse is unknown after reset");
    if (fault_pulse === 1'b1) begin
      pulse_seen[pulse_key(epoch, cycle)] = 1;
      pulse_cycles++;
      explained = 0;
      foreach (open_windows[i]) begin
        int index;
        index = open_windows[i];
        if (expects[index].low <= cycle && cycle <= expects[index].high)
          explained = 1;
      end
      if (!explained && held_low <= cycle && cycle <= held_high)
        pulses_held++;
      else if (!explained)
        fail($sformatf("fault_pulse high in cycle %0d, but no fault is expected then", cycle));
    end
    foreach (open_windows[i]) begin
      int index;
      index = open_windows[i];
      if (expects[index].high < cycle) begin
        expects[index].window_closed = 1;
        if (!pulse_in(epoch, expects[index].low, expects[index].high) && !expects[index].may_lose)
          fail($sformatf("expected fault_pulse in cycles %0d to %0d for %0d.%0d %s, none seen",
                         expects[index].low, expects[index].high, expects[index].class_id,
                         expects[index].code, expects[index].what));
      end else begin
        kept.push_back(index);
      end
    end
    open_windows = kept;
  endfunction

  // fault_pulse in a main reset
  //
  // A fault of the cycle in which rst_n falls may still raise fault_pulse at
  // the first clk edge after the fall, but from the second edge the pulse is
  // low. The pulse is sampled at the falling edge, as everywhere in the bench.
  int reset_edges;

  always @(negedge rst_n)
    if (setup_word == SETUP_DONE && epoch > 0) begin
      repeat (2) @(posedge clk);
      reset_edges = 2;
      if (rst_n !== 1'b0)
        fail("bench: rst_n rose before the second clk edge of a main reset, fault_pulse not checked");
      while (rst_n === 1'b0) begin
        @(negedge clk);
        if (fault_pulse !== 1'b0)
          fail($sformatf("fault_pulse %b after clk edge %0d of the main reset from %0.3f ns, expected low from the second edge",
                         fault_pulse, reset_edges, main_fall_ns));
        @(posedge clk);
        reset_edges++;
      end
    end

  function automatic string field_diff(string name, longint got, longint want);
    if (got == want)
      return "";
    return $sformatf(" %s %0h (expected %0h)", name, got, want);
  endfunction

  function automatic void score_record(record_t r);
    int found;
    string diff;
    seen_record_t s;
    records_received++;
    s.r = r;
    s.epoch = epoch;
    s.arrival_cycle = cycle;
    s.arrival_index = records_received;
    if (r.reserved_low != 0 || r.reserved_high != 0)
      fail($sformatf("record with reserved bits set: %s", record_text(r)));
    if (r.class_id == CLASS_CAPACITY) begin
      capacity_seen.push_back(s);
      if (r.code < 1 || r.code > 3)
        fail($sformatf("capacity record with an undefined code: %s", record_text(r)));
      if (!capacity_allowed)
        fail($sformatf("capacity record where no conflict, drop or overflow can occur: %s", record_text(r)));
      return;
    end
    fault_seen.push_back(s);
    if (r.class_id < 1 || r.class_id > 6) begin
      fail($sformatf("record of an undefined class: %s", record_text(r)));
      return;
    end
    found = -1;
    foreach (expects[i]) begin
      if (found < 0 && !expects[i].matched && expects[i].class_id == r.class_id &&
          expects[i].code == r.code &&
          (!(expects[i].mask & F_BANK) || expects[i].bank == r.bank) &&
          (!(expects[i].mask & F_ENTRY) || expects[i].entry == r.entry) &&
          (!(expects[i].mask & F_TAG) || expects[i].tag == r.tag) &&
          (!(expects[i].mask & F_CHANNEL) || expects[i].channel == r.channel))
        found = i;
    end
    if (found < 0) begin
      fail($sformatf("record that no injected fault explains: %s", record_text(r)));
      return;
    end
    expects[found].matched = 1;
    if (expects[found].void_after_reset && packet_start_ns > stale_from_ns)
      fail($sformatf("record from before both resets reported after them: %s", record_text(r)));
    diff = "";
    if (expects[found].mask & F_REQUESTER)
      diff = {diff, field_diff("requester", r.requester, expects[found].requester)};
    if (expects[found].mask & F_CLUSTER)
      diff = {diff, field_diff("cluster", r.cluster, expects[found].cluster)};
    if (expects[found].mask & F_TXN)
      diff = {diff, field_diff("txn", r.txn, expects[found].txn)};
    if (expects[found].mask & F_OPCODE)
      diff = {diff, field_diff("opcode", r.opcode, expects[found].opcode)};
    if (expects[found].mask & F_STATE)
      diff = {diff, field_diff("state", r.state, expects[found].state)};
    if (expects[found].mask & F_COUNT)
      diff = {diff, field_diff("count", r.count, 1)};
    if (diff != "")
      fail($sformatf("record fields differ for %s:%s", expects[found].what, diff));
    if (expects[found].mask & F_TIME) begin
      int pulse_at;
      pulse_at = int'(r.stamp) + 1;
      if (pulse_at < expects[found].low || pulse_at > expects[found].high)
        fail($sformatf("record time %0d for %s: fault_pulse cycle %0d is outside %0d to %0d",
                       r.stamp, expects[found].what, pulse_at, expects[found].low, expects[found].high));
      else if (!pulse_seen.exists(pulse_key(expects[found].epoch, pulse_at)))
        fail($sformatf("record time %0d for %s, but fault_pulse was low in cycle %0d",
                       r.stamp, expects[found].what, pulse_at));
      else if (expects[found].measure) begin
        latency_samples++;
        if (pulse_at - expects[found].tap > max_latency)
          max_latency = pulse_at - expects[found].tap;
      end
    end
  endfunction

  function automatic int outstanding_expects();
    int count;
    count = 0;
    foreach (expects[i])
      if (!expects[i].matched && !expects[i].may_lose)
        count++;
    return count;
  endfunction

  function automatic void forgive_outstanding(bit void_them);
    foreach (expects[i])
      if (!expects[i].matched) begin
        expects[i].may_lose = 1;
        expects[i].void_after_reset = void_them;
      end
  endfunction

  function automatic void report_outstanding();
    foreach (expects[i])
      if (!expects[i].matched && !expects[i].may_lose) begin
        fail($sformatf("no record for expected fault %0d.%0d %s", expects[i].class_id,
                       expects[i].code, expects[i].what));
        expects[i].may_lose = 1;
      end
  endfunction

  // ---------------------------------------------------------------------
  // safety island on the link

  typedef struct {
    bit [31:0] data;
    bit hold_after;
  } rx_word_t;

  typedef struct {
    bit [7:0] addr;
    int ticket;
  } pending_read_t;

  rx_word_t rx_queue[$];
  int rx_pushed;
  int rx_taken;
  bit rx_hold;
  int rx_gap_percent;
  bit rx_offered;
  bit rx_moved;
  bit rx_last_in_reset;
  real rx_last_taken_ns;
  bit rx_watch;
  real rx_watch_edge_ns;
  real link_release_ns;

  bit tx_hold;
  int tx_stall_percent;
  bit tx_ready_given;
  bit tx_valid_seen;
  bit [31:0] tx_data_seen;
  bit tx_must_hold;
  bit [31:0] tx_held_word;

  bit link_reset_flag;
  int main_reset_edges;
  bit idle_due;
  bit link_checks;
  int link_up_cycles;
  int link_reset_edges;

  pending_read_t pending_reads[$];
  pending_read_t orphan_reads[$];
  bit [31:0] answers[int];
  int next_ticket;

  bit [31:0] packet_words[$];
  int expected_seq;
  int packets_received;
  int registers_received;
  int packets_started;
  int words_received;
  int register_order[$];

  always @(negedge link_rst_n)
    if (setup_word == SETUP_DONE)
      link_reset_flag = 1;

  // Both resets reach the link outputs at link_clk edges. The outputs that a
  // reset drops are low right after the second rising edge that samples it
  // low, and a word offered at either of those edges moves for both sides.
  localparam int RESET_EDGES = 2;

  // A word moves at a rising link_clk edge where valid and ready are both
  // high. The island counts the words that moved there, whatever a reset
  // did to link_rx_ready since it last looked.
  always @(posedge link_clk)
    if (setup_word == SETUP_DONE) begin
      rx_moved = (link_rx_valid === 1'b1 && link_rx_ready === 1'b1);
      if (rst_n !== 1'b1)
        main_reset_edges++;
      else
        main_reset_edges = 0;
      if (link_rst_n !== 1'b1)
        link_reset_edges++;
      else
        link_reset_edges = 0;
    end

  // early island

  // In this mode the island's flop samples link_rx_ready ISLAND_SAMPLE_NS
  // before each rising link_clk edge, which the 1.25 ns output budget
  // allows, and its own sample decides whether a word moved. Each such
  // decision is checked against the edge.
  localparam real ISLAND_SAMPLE_NS = 1.0;

  bit island_early;
  bit rx_ready_early;
  bit rx_out_of_step;

  always @(negedge link_clk)
    if (setup_word == SETUP_DONE && island_early) begin
      #(LINK_HALF_NS - ISLAND_SAMPLE_NS);
      rx_ready_early = (link_rx_ready === 1'b1);
    end

  always @(negedge link_clk)
    if (setup_word == SETUP_DONE)
      island_step();

  task automatic island_step();

    // transfers at the rising edge just passed
    if (!link_reset_flag && link_rst_n === 1'b1) begin
      if (island_early && rx_offered && rx_ready_early != rx_moved) begin
        rx_out_of_step = 1;
        fail($sformatf("link out of step at the rising link_clk edge at %0.3f ns: the island saw link_rx_ready %0d %0.1f ns before it, and word %h %s",
                       $realtime - LINK_HALF_NS, rx_ready_early, ISLAND_SAMPLE_NS, rx_queue[0].data,
                       rx_moved ? "moved" : "did not move"));
      end
      if (rx_offered && (island_early ? rx_ready_early : rx_moved)) begin
        rx_word_t word;
        word = rx_queue.pop_front();
        rx_taken++;
        rx_offered = 0;
        rx_last_taken_ns = $realtime;
        rx_last_in_reset = main_reset_edges > 0;
        if (rx_watch) begin
          rx_watch = 0;
          rx_watch_edge_ns = $realtime - LINK_HALF_NS;
        end
        if (word.hold_after)
          rx_hold = 1;
      end
      if (tx_valid_seen && tx_ready_given)
        take_report_word(tx_data_seen);
      tx_must_hold = tx_valid_seen && !tx_ready_given;
      tx_held_word = tx_data_seen;
    end else begin
      tx_must_hold = 0;
      if (link_reset_flag)
        link_reset_seen();
    end
    link_reset_flag = 0;

    // outputs as they stand for the next rising edge
    tx_valid_seen = (link_tx_valid === 1'b1);
    tx_data_seen = link_tx_data;
    if (link_rst_n !== 1'b1) begin
      link_up_cycles = 0;
      if (link_reset_edges >= RESET_EDGES && (link_rx_ready !== 1'b0 || link_tx_valid !== 1'b0))
        fail($sformatf("link_rx_ready %b and link_tx_valid %b during the link reset, %0d rising link_clk edges into it",
                       link_rx_ready, link_tx_valid, link_reset_edges));
    end else begin
      link_up_cycles++;
    end
    if (rst_n !== 1'b1 && link_checks && main_reset_edges >= RESET_EDGES && link_rx_ready !== 1'b0)
      fail($sformatf("link_rx_ready %b while rst_n is low, %0d rising link_clk edges into the reset",
                     link_rx_ready, main_reset_edges));
    if (idle_due && tx_valid_seen && link_rst_n === 1'b1)
      fail("no idle link cycle after a report packet");

    // The main reset reaches the link domain through a synchronizer, so a
    // new packet is allowed to appear up to three link cycles after it.
    if (tx_valid_seen && !tx_must_hold && packet_words.size() == 0 && rst_n !== 1'b1 &&
        $realtime - main_fall_ns > 6.0 * LINK_HALF_NS)
      fail("a new report packet offered while the main domain is in reset");
    idle_due = 0;
    if (link_checks && link_up_cycles > 2 && main_up) begin
      if ($isunknown(link_rx_ready) || $isunknown(link_tx_valid) || $isunknown(link_tx_data))
        fail($sformatf("link output unknown after reset: rx_ready %b tx_valid %b tx_data %h",
                       link_rx_ready, link_tx_valid, link_tx_data));
      if ($isunknown(scan_out))
        fail("scan_out unknown after reset");
    end
    if (tx_must_hold && link_rst_n === 1'b1 && (!tx_valid_seen || tx_data_seen !== tx_held_word))
      fail($sformatf("link_tx_valid word %h withdrawn or changed before it was taken (now valid %b word %h)",
                     tx_held_word, link_tx_valid, link_tx_data));

    // the island's own drive for the next rising edge
    if (!rx_offered)
      rx_offered = rx_queue.size() > 0 && !rx_hold && ($urandom_range(99) >= rx_gap_percent);
    link_rx_valid = rx_offered;
    link_rx_data = rx_offered ? rx_queue[0].data : $urandom;
    tx_ready_given = !tx_hold && ($urandom_range(99) >= tx_stall_percent);
    link_tx_ready = tx_ready_given;
  endtask

  // A link reset cuts the packet being received, restarts the sequence
  // numbers and loses the answers to reads still waiting.
  function automatic void link_reset_seen();
    if (packet_words.size() > 0)
      note($sformatf("report packet cut by the link reset after %0d words", packet_words.size()));
    packet_words.delete();
    expected_seq = 0;
    foreach (pending_reads[i])
      orphan_reads.push_back(pending_reads[i]);
    pending_reads.delete();
  endfunction

  function automatic void take_report_word(bit [31:0] word);
    words_received++;
    if (packet_words.size() == 0) begin
      bit [3:0] kind;
      packets_started++;
      packet_start_ns = $realtime;
      kind = word[31:28];
      if (kind != PKT_RECORD && kind != PKT_REGISTER)
        fail($sformatf("report packet of type %0d (word %h)", kind, word));
      if (word[27:24] != 4'(expected_seq))
        fail($sformatf("report packet sequence number %0d, expected %0d", word[27:24], expected_seq));
      expected_seq = (word[27:24] + 1) % 16;
    end
    packet_words.push_back(word);
    if (packet_words.size() == 5) begin
      idle_due = 1;
      finish_packet();
    end
  endfunction

  function automatic void finish_packet();
    bit [31:0] w[5];
    bit [15:0] sum;
    for (int i = 0; i < 5; i++)
      w[i] = packet_words[i];
    packet_words.delete();
    packets_received++;
    sum = report_checksum(w[1], w[2], w[3], w[4]);
    if (w[0][15:0] != sum)
      fail($sformatf("report checksum %04h, expected %04h (words %h %h %h %h %h)", w[0][15:0], sum,
                     w[0], w[1], w[2], w[3], w[4]));
    if (w[0][31:28] == PKT_REGISTER) begin
      pending_read_t read;
      registers_received++;
      register_order.push_back(packets_received);
      if (w[2] != 0 || w[3] != 0 || w[4] != 0)
        fail($sformatf("register packet with words 2 to 4 not zero: %h %h %h", w[2], w[3], w[4]));
      if (pending_reads.size() > 0) begin
        read = pending_reads.pop_front();
      end else if (orphan_reads.size() > 0) begin
        read = orphan_reads.pop_front();
      end else begin
        fail($sformatf("register packet for address %02h with no read outstanding", w[0][23:16]));
        return;
      end
      if (w[0][23:16] != read.addr)
        fail($sformatf("register packet for address %02h, expected %02h", w[0][23:16], read.addr));
      answers[read.ticket] = w[1];
    end else if (w[0][31:28] == PKT_RECORD) begin
      if (w[0][23:16] != 0)
        fail($sformatf("record packet with address field %02h", w[0][23:16]));
      score_record(unpack_record({w[4], w[3], w[2], w[1]}));
    end
  endfunction

  // link requests

  int ctrl_shadow;
  int read_limit_cycles;

  function automatic void push_packet(bit [31:0] word0, bit [31:0] word1, bit hold_between = 0);
    rx_word_t word;
    word.data = word0;
    word.hold_after = hold_between;
    rx_queue.push_back(word);
    word.data = word1;
    word.hold_after = 0;
    rx_queue.push_back(word);
    rx_pushed += 2;
  endfunction

  task automatic wait_rx_taken(int target, string what);
    int waited;
    waited = 0;
    while (rx_taken < target) begin
      @(negedge link_clk);
      waited++;
      if (waited > read_limit_cycles) begin
        fail($sformatf("%s: configuration words not taken after %0d link cycles", what, waited));
        return;
      end
    end
  endtask

  task automatic write_reg(bit [7:0] addr, bit [31:0] data);
    if (!write_legal(addr, data))
      fail($sformatf("bench: write of %h to %02h is malformed", data, addr));
    push_packet({PKT_WRITE, 20'h0, addr}, data);
    wait_rx_taken(rx_pushed, $sformatf("write of %h to %02h", data, addr));
    repeat (13) @(posedge clk);
    if (addr == REG_CTRL)
      ctrl_shadow = data & ~CTRL_SNAPSHOT;
  endtask

  function automatic int post_read(bit [7:0] addr);
    pending_read_t read;
    read.addr = addr;
    read.ticket = next_ticket++;
    pending_reads.push_back(read);
    push_packet({PKT_READ, 20'h0, addr}, 32'h0);
    return read.ticket;
  endfunction

  task automatic wait_answer(int ticket, output bit [31:0] value, input string what);
    int waited;
    waited = 0;
    while (!answers.exists(ticket)) begin
      @(negedge link_clk);
      waited++;
      if (waited > read_limit_cycles) begin
        fail($sformatf("no register packet for %s after %0d link cycles", what, waited));
        value = 32'hdead_beef;
        return;
      end
    end
    value = answers[ticket];
    answers.delete(ticket);
  endtask

  task automatic read_reg(bit [7:0] addr, output bit [31:0] value);
    int ticket;
    ticket = post_read(addr);
    wait_answer(ticket, value, $sformatf("read of %02h", addr));
  endtask

  task automatic expect_reg(bit [7:0] addr, bit [31:0] want, string what);
    bit [31:0] value;
    read_reg(addr, value);
    if (value !== want)
      fail($sformatf("%s (register %02h): expected %h, seen %h", what, addr, want, value));
  endtask

  // counters

  // counter indices, from SNAP_CYCLE at 0x10
  localparam int C_SNAP_CYCLE = 0;
  localparam int C_EVENTS_DONE = 1;
  localparam int C_EVENTS_DROPPED = 2;
  localparam int C_EVENTS_MARKED = 3;
  localparam int C_CONFLICTS = 4;
  localparam int C_FAULTS = 5;
  localparam int C_TIMEOUTS = 6;
  localparam int C_RECORDS_LOST = 7;
  localparam int C_REPORTS_LOST = 8;
  localparam int C_RECORDS_WRITTEN = 9;
  localparam int C_RX_ERRORS = 10;

  bit [31:0] counter_value[NUM_COUNTERS];
  bit [31:0] counter_base[NUM_COUNTERS];

  function automatic string counter_name(int index);
    case (index)
      0: return "SNAP_CYCLE";
      1: return "EVENTS_DONE";
      2: return "EVENTS_DROPPED";
      3: return "EVENTS_MARKED";
      4: return "CONFLICTS";
      5: return "FAULTS";
      6: return "TIMEOUTS";
      7: return "RECORDS_LOST";
      8: return "REPORTS_LOST";
      9: return "RECORDS_WRITTEN";
      default: return "RX_ERRORS";
    endcase
  endfunction

  // A write takes effect at the fourth or fifth rising clk edge after the
  // link_clk edge that took its last word, and a snapshot is taken there.
  int snap_low;
  int snap_high;

  task automatic snapshot();
    int first_edge;
    write_reg(REG_CTRL, ctrl_shadow | 8);
    first_edge = floor_of((rx_last_taken_ns - LINK_HALF_NS - edge_e_ns) / period_ns) + 1;
    snap_low = first_edge + 2;
    snap_high = first_edge + 4;
    repeat (8) @(posedge clk);
  endtask

  task automatic read_counters();
    int tickets[NUM_COUNTERS];
    snapshot();
    for (int i = 0; i < NUM_COUNTERS; i++)
      tickets[i] = post_read(REG_SNAP_CYCLE + 8'(i));
    for (int i = 0; i < NUM_COUNTERS; i++)
      wait_answer(tickets[i], counter_value[i], counter_name(i));
    check_range("SNAP_CYCLE against the snapshot write", counter_value[C_SNAP_CYCLE], snap_low, snap_high);
  endtask

  function automatic longint counter_delta(int index);
    return longint'(counter_value[index] - counter_base[index]);
  endfunction

  function automatic void keep_counters();
    counter_base = counter_value;
  endfunction

  function automatic void show_counters(string where);
    string text;
    text = where;
    for (int i = 0; i < NUM_COUNTERS; i++)
      text = {text, $sformatf(" %s=%0d", counter_name(i), counter_value[i])};
    note(text);
  endfunction

  // ---------------------------------------------------------------------
  // resets

  // Both resets start low at time zero and are released apart from the
  // clock edges, so that edge E is well defined. The design's assertions
  // are held off until then, because in the first cycles their $past terms
  // read the start values of flops that no reset has reached yet.
  task automatic power_on();
    $assertoff;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(clear_of_edges(next_link_negedge(25.0 + link_offset_ns)) - $realtime);
    link_rst_n = 1'b1;
    #(next_clk_negedge($realtime + 3.0) - $realtime);
    rst_n = 1'b1;
    wait_main_up();
    $asserton;
    link_checks = 1;
  endtask

  task automatic main_reset_at(real assert_at, real length_ns);
    if (assert_at > $realtime)
      #(assert_at - $realtime);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic link_reset_at(real assert_at, real length_ns);
    if (assert_at > $realtime)
      #(assert_at - $realtime);
    link_rst_n = 1'b0;
    rx_queue.delete();
    rx_hold = 0;
    rx_offered = 0;
    rx_taken = rx_pushed;
    #(length_ns);
    link_rst_n = 1'b1;
    link_release_ns = $realtime;
  endtask

  // Main reset of the minimum length, released at a falling clk edge
  task automatic main_reset(real length_ns = RESET_MIN_NS);
    real release_at;
    release_at = next_clk_negedge($realtime + length_ns + 0.1);
    main_reset_at(release_at - length_ns, length_ns);
    forgive_outstanding(0);
    wait_main_up();
  endtask

  // Link reset of the minimum length, asserted just after a falling
  // link_clk edge so that no word moves at the next rising edge
  task automatic link_reset(real length_ns = RESET_MIN_NS);
    real release_at;
    @(negedge link_clk);
    release_at = clear_of_edges($realtime + 0.2 + length_ns);
    link_reset_at(release_at - length_ns, length_ns);
  endtask

  // first configuration word after a reset

  function automatic longint link_edge_after(real at);
    return floor_of((at - link_offset_ns) / (2.0 * LINK_HALF_NS)) + 1;
  endfunction

  function automatic real link_edge_time(longint index);
    return link_offset_ns + index * 2.0 * LINK_HALF_NS;
  endfunction

  function automatic real clk_edge_after(real at);
    return (floor_of((at - period_ns / 2.0) / period_ns) + 1) * period_ns + period_ns / 2.0;
  endfunction

  // A main reset release clear of both clocks' edges, whose edge E + 259
  // is also at least 100 ps from every rising link_clk edge.
  function automatic real main_release_clear(real at);
    real result;
    result = clear_of_edges(at);
    for (int round = 0; round < 40; round++) begin
      real edge_259;
      real phase;
      edge_259 = clk_edge_after(result) + (CLEAR_CYCLES - 1) * period_ns;
      phase = edge_259 - link_edge_time(link_edge_after(edge_259) - 1);
      if (phase >= 0.1 && phase <= 2.0 * LINK_HALF_NS - 0.1)
        break;
      result = clear_of_edges(result + 0.3);
    end
    return result;
  endfunction

  // The link term is edge L + 3, L being the first rising link_clk edge
  // after the release of link_rst_n. The main term is the third rising
  // link_clk edge after edge E + 259.
  function automatic longint first_word_edge(bit after_link, bit after_main);
    longint taken_edge;
    longint main_edge;
    taken_edge = 0;
    if (after_link)
      taken_edge = link_edge_after(link_release_ns) + 3;
    if (after_main) begin
      main_edge = link_edge_after(edge_e_ns + (CLEAR_CYCLES - 1) * period_ns) + 2;
      if (main_edge > taken_edge)
        taken_edge = main_edge;
    end
    return taken_edge;
  endfunction

  // The island offers its word from before the reset ends, so the word is
  // taken at the first edge at which link_rx_ready is high.
  task automatic check_first_word(string where, bit after_link, bit after_main);
    longint want;
    longint seen;
    wait_rx_taken(rx_pushed, {where, ": first word after the reset"});
    if (rx_watch) begin
      fail($sformatf("%s: first word after the reset not taken", where));
      return;
    end
    want = first_word_edge(after_link, after_main);
    seen = link_edge_after(rx_watch_edge_ns - LINK_HALF_NS);
    if (seen != want)
      fail($sformatf("%s: first word after the reset taken at the link_clk edge at %0.3f ns, expected at %0.3f ns (%0d link cycle%s %s)",
                     where, rx_watch_edge_ns, link_edge_time(want), seen > want ? seen - want : want - seen,
                     (seen - want == 1 || want - seen == 1) ? "" : "s", seen > want ? "late" : "early"));
  endtask

  // Main reset of the minimum length, with a read offered from before its
  // release, once link_rx_ready has fallen
  task automatic main_reset_offering(bit [7:0] addr, output int ticket);
    real release_at;
    release_at = main_release_clear(next_clk_negedge($realtime + RESET_MIN_NS + 0.1));
    fork
      main_reset_at(release_at - RESET_MIN_NS, RESET_MIN_NS);
      begin
        wait (rst_n === 1'b0 && link_rx_ready === 1'b0);
        #0.1;
        rx_watch = 1;
        ticket = post_read(addr);
      end
    join
    forgive_outstanding(0);
    wait_main_up();
  endtask

  // Every bank is marked in cycle 259, and a bank mark lasts T + 258 units
  // of 64 cycles, so a small TIMEOUT shortens the wait only a little.
  localparam int BANK_MARK_UNITS = 258;

  function automatic int bank_mark_end(int set_cycle, int timeout_value);
    return set_cycle + 64 * (timeout_value + BANK_MARK_UNITS + 2) + 8;
  endfunction

  task automatic settle(int timeout_value);
    write_reg(REG_TIMEOUT, timeout_value);
    wait_until(bank_mark_end(FIRST_TAKEN, timeout_value));
  endtask

  task automatic reset_and_settle(int timeout_value);
    main_reset();
    settle(timeout_value);
  endtask

  // ---------------------------------------------------------------------
  // traffic helpers

  typedef struct {
    bit [39:0] line;
    bit [2:0] requester;
    bit [7:0] txn;
  } txn_t;

  bit entry_used[int];
  int scenario_bank;
  int at;

  function automatic bit [39:0] random_line();
    return {8'($urandom), 32'($urandom)};
  endfunction

  // A line on an entry that no other line of the run has used
  function automatic bit [39:0] fresh_line(int bank = -1);
    bit [39:0] line;
    int key;
    for (int tries = 0; tries < 100000; tries++) begin
      line = random_line();
      key = line_bank(line, NUM_BANKS) * 256 + line_entry(line);
      if ((bank < 0 || line_bank(line, NUM_BANKS) == bank) && !entry_used.exists(key)) begin
        entry_used[key] = 1;
        return line;
      end
    end
    fail($sformatf("bench: no free entry left in bank %0d", bank));
    return line;
  endfunction

  // A line on a given bank and entry
  function automatic bit [39:0] line_at(int bank, int entry);
    bit [39:0] line;
    for (int tries = 0; tries < 100000; tries++) begin
      line = line_from_tag_entry($urandom, 8'(entry));
      if (line_bank(line, NUM_BANKS) == bank) begin
        entry_used[bank * 256 + entry] = 1;
        return line;
      end
    end
    fail("bench: no line found for a bank and entry");
    return line;
  endfunction

  // Another line on the same bank and entry
  function automatic bit [39:0] entry_mate(bit [39:0] line);
    bit [39:0] mate;
    for (int tries = 0; tries < 100000; tries++) begin
      mate = line_from_tag_entry($urandom, line_entry(line));
      if (mate != line && line_bank(mate, NUM_BANKS) == line_bank(line, NUM_BANKS))
        return mate;
    end
    fail("bench: no line found to share an entry");
    return line;
  endfunction

  function automatic txn_t make_txn(bit [39:0] line, int requester);
    txn_t t;
    t.line = line;
    t.requester = 3'(requester);
    t.txn = 8'($urandom);
    return t;
  endfunction

  // Each directed scenario goes to the next bank in turn.
  function automatic txn_t scenario_txn(int requester = 0);
    scenario_bank = (scenario_bank + 1) % NUM_BANKS;
    return make_txn(fresh_line(scenario_bank), requester);
  endfunction

  function automatic flit_t make_flit(int channel, bit [3:0] opcode, int cluster, bit [2:0] state, txn_t t);
    flit_t f;
    f.channel = channel;
    f.opcode = opcode;
    f.cluster = 3'(cluster);
    f.flag = 1'($urandom);
    f.requester = t.requester;
    f.txn = t.txn;
    f.state = state;
    f.line = t.line;
    f.filler = {2'($urandom), $urandom, $urandom};
    f.bad_parity = 0;
    return f;
  endfunction

  // Fields that a flit's kind leaves ignored take random values.
  function automatic flit_t req(bit [3:0] opcode, txn_t t);
    return make_flit(CH_REQ, opcode, $urandom, 3'($urandom), t);
  endfunction

  function automatic flit_t snp(bit [3:0] opcode, int cluster, txn_t t);
    return make_flit(CH_SNP, opcode, cluster, 3'($urandom), t);
  endfunction

  function automatic flit_t rsp(bit [3:0] opcode, int cluster, bit [2:0] state, txn_t t);
    if (opcode == OP_COMP)
      return make_flit(CH_RSP, opcode, $urandom, 3'($urandom), t);
    return make_flit(CH_RSP, opcode, cluster, state, t);
  endfunction

  function automatic flit_t dat(bit [3:0] opcode, bit [2:0] state, txn_t t);
    return make_flit(CH_DAT, opcode, $urandom, state, t);
  endfunction

  // Events of one step in every bank go out one cycle apart, so each bank
  // sees one event every 16 cycles.
  function automatic int bank_slot(int base, int step_index, int bank);
    return base + 16 * step_index + bank;
  endfunction

  function automatic flit_t bad_parity(flit_t f);
    flit_t g;
    g = f;
    g.bad_parity = 1;
    return g;
  endfunction

  function automatic flit_t with_opcode(flit_t f, bit [3:0] opcode);
    flit_t g;
    g = f;
    g.opcode = opcode;
    return g;
  endfunction

  // scenario cursor
  function automatic void step(flit_t f, int gap = 4);
    at += gap;
    send_at(at, f);
  endfunction

  function automatic void step_fault(flit_t f, int class_id, int code, string what, int gap = 4);
    at += gap;
    expect_at(at, f, class_id, code, what);
  endfunction

  function automatic void same_cycle(flit_t f);
    send_at(at, f);
  endfunction

  function automatic void next_scenario();
    at += 24;
  endfunction

  // Waits out the scheduled traffic and the records it raises.
  task automatic drain(int limit_cycles = 3000);
    int waited;
    wait_until(at + 12);
    waited = 0;
    while ((outstanding_expects() > 0 || rx_queue.size() > 0 || pending_reads.size() > 0 ||
            packet_words.size() > 0 || open_windows.size() > 0) && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    wait_link_quiet(40, 4 * limit_cycles);
    report_outstanding();
  endtask

  // Waits until link_tx_valid has been low for a number of link cycles.
  task automatic wait_link_quiet(int quiet_cycles, int limit_cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < limit_cycles) begin
      @(negedge link_clk);
      waited++;
      if (link_tx_valid === 1'b1 || tx_hold)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // Checks the counters against the bench's own count of this epoch.
  task automatic check_fault_counters(string where, int faults, int timeouts, int conflicts,
                                      int marked, int drops);
    read_counters();
    show_counters(where);
    check_value({where, ": FAULTS"}, counter_value[C_FAULTS], faults);
    check_value({where, ": TIMEOUTS"}, counter_value[C_TIMEOUTS], timeouts);
    check_value({where, ": CONFLICTS"}, counter_value[C_CONFLICTS], conflicts);
    if (marked >= 0)
      check_value({where, ": EVENTS_MARKED"}, counter_value[C_EVENTS_MARKED], marked);
    check_value({where, ": EVENTS_DROPPED"}, counter_value[C_EVENTS_DROPPED], drops);
    check_value({where, ": EVENTS_DONE + EVENTS_DROPPED against flits taken"},
                counter_value[C_EVENTS_DONE] + counter_value[C_EVENTS_DROPPED], events_taken);
    check_value({where, ": RECORDS_LOST"}, counter_value[C_RECORDS_LOST], 0);
  endtask

  // ---------------------------------------------------------------------
  // test: workload

  typedef struct {
    int start;
    bit [3:0] opcode;
    bit [2:0] requester;
    bit [7:0] txn;
    bit [39:0] line;
    bit [2:0] snooped;
    bit [2:0] snoop_state;
    bit [2:0] grant;
  } workload_txn_t;

  workload_txn_t workload[$];

  localparam string WORKLOAD_FILE = "tests/cases/workload.txn";

  function automatic bit is_blank(byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d;
  endfunction
  localparam int WORKLOAD_TRANSACTIONS = 12100;

  function automatic bit load_workload_file();
    int fd;
    int line_no;
    string text;
    fd = $fopen(WORKLOAD_FILE, "r");
    if (fd == 0)
      return 0;
    line_no = 0;
    while ($fgets(text, fd) > 0) begin
      workload_txn_t w;
      int start;
      int opcode;
      int requester;
      int txn;
      longint line;
      int snooped;
      int snoop_state;
      int grant;
      line_no++;
      if (text.len() == 0 || text[0] == "#" || is_blank(text[0]))
        continue;
      if ($sscanf(text, "%h %h %h %h %h %h %h %h", start, opcode, requester, txn, line, snooped,
                  snoop_state, grant) != 8) begin
        fail($sformatf("%s line %0d: eight hex fields expected: %s", WORKLOAD_FILE, line_no, text));
        continue;
      end
      w.start = start;
      w.opcode = 4'(opcode);
      w.requester = 3'(requester);
      w.txn = 8'(txn);
      w.line = 40'(line);
      w.snooped = 3'(snooped);
      w.snoop_state = 3'(snoop_state);
      w.grant = 3'(grant);
      workload.push_back(w);
    end
    $fclose(fd);
    note($sformatf("workload: %0d transactions from %s", workload.size(), WORKLOAD_FILE));
    return 1;
  endfunction

  // Same kind of traffic as the reference model writes: one legal
  // transaction starts every cycle, on a uniform random line.
  function automatic void generate_workload();
    for (int i = 0; i < WORKLOAD_TRANSACTIONS; i++) begin
      workload_txn_t w;
      w.start = i;
      w.opcode = $urandom_range(1) ? OP_READ_UNIQUE : OP_READ_SHARED;
      w.requester = 3'($urandom_range(3));
      w.txn = 8'($urandom);
      w.line = random_line();
      do
        w.snooped = 3'($urandom_range(3));
      while (w.snooped == w.requester);
      if (w.opcode == OP_READ_SHARED) begin
        w.snoop_state = $urandom_range(1) ? ST_SC : ST_I;
        w.grant = (w.snoop_state == ST_SC || $urandom_range(1)) ? ST_SC : ST_UC;
      end else begin
        w.snoop_state = ST_I;
        w.grant = $urandom_range(1) ? ST_UD : ST_UC;
      end
      workload.push_back(w);
    end
    note($sformatf("workload: %s not found, %0d transactions generated from seed %0d",
                   WORKLOAD_FILE, workload.size(), seed));
  endfunction

  function automatic flit_t workload_flit(workload_txn_t w, int channel);
    flit_t f;
    txn_t t;
    t.line = w.line;
    t.requester = w.requester;
    t.txn = w.txn;
    case (channel)
      CH_REQ: f = make_flit(CH_REQ, w.opcode, $urandom, $urandom, t);
      CH_SNP: f = make_flit(CH_SNP, w.opcode == OP_READ_SHARED ? OP_SNP_SHARED : OP_SNP_UNIQUE,
                            w.snooped, $urandom, t);
      CH_RSP: f = make_flit(CH_RSP, OP_SNP_RESP, w.snooped, w.snoop_state, t);
      default: f = make_flit(CH_DAT, OP_COMP_DATA, $urandom, w.grant, t);
    endcase
    return f;
  endfunction

  task automatic test_workload();
    int base;
    int last_start;
    bit [31:0] snap_cycle[2];
    bit [31:0] snap_done[2];
    real rate;
    int cap_conflicts;
    int cap_drops;

    if (!load_workload_file())
      generate_workload();
    capacity_allowed = 1;
    settle(3);

    // schedule every flit up front
    base = cycle + 20;
    last_start = 0;
    foreach (workload[i]) begin
      send_at(base + workload[i].start, workload_flit(workload[i], CH_REQ));
      send_at(base + workload[i].start + 6, workload_flit(workload[i], CH_SNP));
      send_at(base + workload[i].start + 26, workload_flit(workload[i], CH_RSP));
      send_at(base + workload[i].start + 40, workload_flit(workload[i], CH_DAT));
      if (workload[i].start > last_start)
        last_start = workload[i].start;
    end
    if (last_start < 12000)
      fail($sformatf("workload: transactions start over %0d cycles, at least 12000 needed", last_start + 1));

    // window of about 10,000 cycles from 1,000 cycles after the first event
    for (int k = 0; k < 2; k++) begin
      int tickets[2];
      wait_until(base + 985 + 10000 * k);
      snapshot();
      tickets[0] = post_read(REG_SNAP_CYCLE);
      tickets[1] = post_read(REG_EVENTS_DONE);
      wait_answer(tickets[0], snap_cycle[k], "SNAP_CYCLE");
      wait_answer(tickets[1], snap_done[k], "EVENTS_DONE");
      if (k == 0)
        $display("FIGURE window_start_ns %0.1f", edge_e_ns + snap_cycle[k] * period_ns);
      else
        $display("FIGURE window_end_ns %0.1f", edge_e_ns + snap_cycle[k] * period_ns);
    end
    note($sformatf("workload window: cycles %0d to %0d, events %0d to %0d", snap_cycle[0], snap_cycle[1],
                   snap_done[0], snap_done[1]));
    check_range("workload window start", snap_cycle[0], base + 900, base + 1100);
    check_range("workload window length", snap_cycle[1] - snap_cycle[0], 9900, 10100);
    rate = real'(snap_done[1] - snap_done[0]) / real'(snap_cycle[1] - snap_cycle[0]);
    $display("FIGURE events_per_cycle %0.3f", rate);

    at = base + last_start + 40;
    drain(4000);
    read_counters();
    show_counters("workload end");
    $display("FIGURE lost_events %0d", counter_value[C_EVENTS_DROPPED]);
    check_value("workload: flits taken against EVENTS_DONE + EVENTS_DROPPED",
                counter_value[C_EVENTS_DONE] + counter_value[C_EVENTS_DROPPED], events_taken);
    check_value("workload: FAULTS", counter_value[C_FAULTS], 0);
    check_value("workload: TIMEOUTS", counter_value[C_TIMEOUTS], 0);
    check_value("workload: RECORDS_LOST", counter_value[C_RECORDS_LOST], 0);
    cap_conflicts = 0;
    cap_drops = 0;
    foreach (capacity_seen[i]) begin
      if (capacity_seen[i].r.code == CAP_DROPPED)
        cap_drops += capacity_seen[i].r.count;
      else
        cap_conflicts += capacity_seen[i].r.count;
    end
    check_value("workload: capacity records against RECORDS_WRITTEN",
                capacity_seen.size() + counter_value[C_REPORTS_LOST], counter_value[C_RECORDS_WRITTEN]);
    if (counter_value[C_REPORTS_LOST] == 0) begin
      check_value("workload: capacity record counts against CONFLICTS", cap_conflicts, counter_value[C_CONFLICTS]);
      check_value("workload: capacity record counts against EVENTS_DROPPED", cap_drops, counter_value[C_EVENTS_DROPPED]);
    end
    note($sformatf("workload: %0d capacity records, %0d conflicts, %0d marked events",
                   capacity_seen.size(), counter_value[C_CONFLICTS], counter_value[C_EVENTS_MARKED]));
  endtask

  // ---------------------------------------------------------------------
  // test: faults

  // Fault records of one bank two cycles apart. A record waits from the
  // cycle after its check and is copied into the record register in that
  // cycle, so the bank's place is free again for its next check and neither
  // record is lost. The pairs start in every phase of the store's round of
  // eight cycles, each pair in a bank of its own.
  task automatic records_two_cycles_apart();
    localparam int PAIRS = 8;
    localparam int SPACING = 18;
    txn_t lines[2 * PAIRS];
    int taps[2 * PAIRS];
    int base;
    int first_record;
    int last;
    bit want[int];
    bit [31:0] status;

    read_counters();
    keep_counters();
    base = cycle + 8;
    base += base & 1;
    first_record = fault_seen.size();
    for (int k = 0; k < PAIRS; k++) begin
      scenario_bank = (scenario_bank + 1) % NUM_BANKS;
      for (int i = 0; i < 2; i++) begin
        int index;
        index = 2 * k + i;
        lines[index] = make_txn(fresh_line(scenario_bank), 0);
        lines[index].txn = 8'(i + 1);
        taps[index] = base + SPACING * k + 2 * i;
        expect_at(taps[index], snp(OP_SNP_SHARED, 1, lines[index]), CLASS_UNEXPECTED, 1,
                  $sformatf("%s of two fault records two cycles apart in bank %0d", i == 0 ? "first" : "second",
                            scenario_bank));
        want[taps[index] + 8] = 1;
      end
    end
    last = taps[2 * PAIRS - 1];
    at = last;
    drain();
    check_pulses("records two cycles apart", want, base, last + 12);

    // every record, in the order of its time
    if (fault_seen.size() - first_record != 2 * PAIRS) begin
      fail($sformatf("records two cycles apart: %0d fault records reported, %0d expected",
                     fault_seen.size() - first_record, 2 * PAIRS));
    end else begin
      for (int index = 0; index < 2 * PAIRS; index++) begin
        record_t r;
        r = fault_seen[first_record + index].r;
        if (r.tag != line_tag(lines[index].line) || r.entry != line_entry(lines[index].line) ||
            r.stamp != taps[index] + 7) begin
          fail($sformatf("records two cycles apart: record %0d reported is %s, expected line %010h of time %0d",
                         index, record_text(r), lines[index].line, taps[index] + 7));
          break;
        end
      end
    end

    read_counters();
    check_value("records two cycles apart: FAULTS", counter_delta(C_FAULTS), 2 * PAIRS);
    check_value("records two cycles apart: RECORDS_WRITTEN", counter_delta(C_RECORDS_WRITTEN), 2 * PAIRS);
    check_value("records two cycles apart: RECORDS_LOST", counter_delta(C_RECORDS_LOST), 0);
    check_value("records two cycles apart: REPORTS_LOST", counter_delta(C_REPORTS_LOST), 0);
    read_reg(REG_STATUS, status);
    check_value("records two cycles apart: STATUS (no bank mark, no record lost)", status, 0);
  endtask

  // A snoop on an idle line frees and marks its entry, and a ReadShared
  // then opens under the mark. Its events apply their updates although one
  // of them, a SnpResp from a cluster that was not snooped, would be
  // consistency 1 and restarts the mark. The completion comes once the mark
  // has ended and is judged. The one snooped cluster has answered and SC
  // is a legal grant, so it is no fault, whoever else answered.
  task automatic completion_after_an_unsnooped_answer();
    localparam int T = 2;
    txn_t t;
    txn_t stray;

    write_reg(REG_CTRL, 32'h5);
    write_reg(REG_TIMEOUT, T);
    read_counters();
    keep_counters();
    t = scenario_txn(0);
    t.txn = 8'd1;
    stray = make_txn(t.line, 7);
    stray.txn = 8'd9;
    at = cycle + 8;
    step_fault(snp(OP_SNP_SHARED, 1, stray), CLASS_UNEXPECTED, 1, "snoop on an idle line, which marks its entry");
    step(req(OP_READ_SHARED, t), 1);
    step(snp(OP_SNP_SHARED, 2, t), 1);
    step(rsp(OP_SNP_RESP, 2, ST_I, t), 1);
    step(rsp(OP_SNP_RESP, 5, ST_I, t), 1);

    // The restarted mark has ended 64 (T + 1) cycles after its check.
    step(dat(OP_COMP_DATA, ST_SC, t), 320);
    drain();
    read_counters();
    check_value("completion after an unsnooped answer: FAULTS", counter_delta(C_FAULTS), 1);
    check_value("completion after an unsnooped answer: RECORDS_WRITTEN", counter_delta(C_RECORDS_WRITTEN), 1);
    check_value("completion after an unsnooped answer: RECORDS_LOST", counter_delta(C_RECORDS_LOST), 0);
    if (counter_delta(C_EVENTS_MARKED) < 1)
      fail("completion after an unsnooped answer: EVENTS_MARKED did not count the SnpResp from cluster 5");
    write_reg(REG_CTRL, CTRL_RESET);
    write_reg(REG_TIMEOUT, 1);
  endtask

  // Fault records of two banks in one cycle, and a second record of the
  // higher bank two cycles later. A record of bank 15 first sets the round
  // robin, so the lower bank is copied first and the higher bank's older
  // record one cycle after, which frees its place for the newer record.
  // Where that cycle is a read slot with the lower bank's record held, the
  // copy slips a cycle and the newer record finds the place taken and is lost.
  task automatic records_behind_another_bank();
    localparam int ROUNDS = 16;
    localparam int SPACING = 114;
    localparam int LEAD = 20;
    txn_t leader[ROUNDS];
    txn_t lower[ROUNDS];
    txn_t higher[ROUNDS];
    txn_t behind[ROUNDS];
    int taps[ROUNDS];
    bit kept[ROUNDS];
    bit [39:0] record_lines[$];
    int record_times[$];
    string record_names[$];
    int first;
    int lost;
    int first_record;
    int reported;
    int ticket;
    bit want[int];
    bit [31:0] status;

    read_counters();
    keep_counters();
    first_record = fault_seen.size();

    // The bench counts cycle n from edge E as the block's time base does, so
    // a tap's cycle modulo 8 is its phase against the read slots (3 modulo
    // 8). Taps are even so that each event issues four cycles after its tap;
    // SPACING is 2 modulo 8, so the rounds take phases 0, 2, 4 and 6 in turn.
    first = cycle + LEAD + 40;
    first += (8 - first % 8) % 8;
    lost = 0;
    for (int k = 0; k < ROUNDS; k++) begin
      int c;
      c = first + SPACING * k;
      taps[k] = c;
      kept[k] = (c + 9) % 8 != 3;
      if (!kept[k])
        lost++;

      leader[k] = make_txn(fresh_line(NUM_BANKS - 1), 0);
      leader[k].txn = 8'd9;
      lower[k] = make_txn(fresh_line(k % 7), 0);
      lower[k].txn = 8'd1;
      higher[k] = make_txn(fresh_line(7 + k % 8), 0);
      higher[k].txn = 8'd1;
      behind[k] = make_txn(fresh_line(7 + k % 8), 0);
      behind[k].txn = 8'd2;

      expect_at(c - LEAD, snp(OP_SNP_SHARED, 1, leader[k]), CLASS_UNEXPECTED, 1,
                "snoop in bank 15 ahead of two banks' records");
      expect_at(c, snp(OP_SNP_SHARED, 1, lower[k]), CLASS_UNEXPECTED, 1,
                $sformatf("snoop in bank %0d beside a response in bank %0d", k % 7, 7 + k % 8));
      expect_at(c, rsp(OP_SNP_RESP, 1, ST_I, higher[k]), CLASS_UNEXPECTED, 1,
                $sformatf("response in bank %0d beside a snoop in bank %0d", 7 + k % 8, k % 7));

      // The lost record is only sent, so that the scoreboard waits for no
      // record of it. Its pulse is checked with the others below.
      if (kept[k])
        expect_at(c + 2, snp(OP_SNP_SHARED, 1, behind[k]), CLASS_UNEXPECTED, 1,
                  $sformatf("snoop in bank %0d two cycles behind its first fault", 7 + k % 8));
      else
        send_at(c + 2, snp(OP_SNP_SHARED, 1, behind[k]));
      want[c - LEAD + 8] = 1;
      want[c + 8] = 1;
      want[c + 10] = 1;

      // records in the order written
      record_lines.push_back(leader[k].line);
      record_times.push_back(c - LEAD + 7);
      record_names.push_back("bank 15 record");
      record_lines.push_back(lower[k].line);
      record_times.push_back(c + 7);
      record_names.push_back("lower bank's record");
      record_lines.push_back(higher[k].line);
      record_times.push_back(c + 7);
      record_names.push_back("higher bank's older record");
      if (kept[k]) begin
        record_lines.push_back(behind[k].line);
        record_times.push_back(c + 9);
        record_names.push_back("higher bank's newer record");
      end
    end
    hold_pulses(first - LEAD, taps[ROUNDS - 1] + 14);

    // STATUS after the first round, which loses no record
    wait_until(first + 16);
    ticket = post_read(REG_STATUS);
    wait_rx_taken(rx_pushed, "STATUS read after the first round");
    if (cycle + 5 >= taps[1] + 9)
      fail("bench: STATUS read after the first round takes effect after the second round's loss");
    wait_answer(ticket, status, "STATUS");
    check_value("records behind another bank: STATUS after the first round (no bank mark, no record lost)",
                status, 0);

    at = taps[ROUNDS - 1] + 2;
    drain();
    check_pulses("records behind another bank", want, first - LEAD, taps[ROUNDS - 1] + 14);

    // every kept record, in order
    reported = fault_seen.size() - first_record;
    for (int index = 0; index < reported && index < record_lines.size(); index++) begin
      record_t r;
      r = fault_seen[first_record + index].r;
      if (r.tag != line_tag(record_lines[index]) || r.entry != line_entry(record_lines[index]) ||
          r.stamp != record_times[index]) begin
        fail($sformatf("records behind another bank: record %0d reported is %s, expected the %s, line %010h of time %0d",
                       index, record_text(r), record_names[index], record_lines[index], record_times[index]));
        break;
      end
    end
    if (reported != record_lines.size())
      fail($sformatf("records behind another bank: %0d fault records reported, %0d expected", reported,
                     record_lines.size()));

    read_counters();
    check_value("records behind another bank: FAULTS", counter_delta(C_FAULTS), 4 * ROUNDS);
    check_value("records behind another bank: RECORDS_WRITTEN", counter_delta(C_RECORDS_WRITTEN),
                record_lines.size());
    check_value("records behind another bank: RECORDS_LOST", counter_delta(C_RECORDS_LOST), lost);
    check_value("records behind another bank: REPORTS_LOST", counter_delta(C_REPORTS_LOST), 0);
    read_reg(REG_STATUS, status);
    check_value("records behind another bank: STATUS (no bank mark, a record lost)", status, 2);
  endtask

  task automatic test_faults();
    txn_t t;
    txn_t u;
    int faults;
    int base;

    settle(1);
    at = cycle + 8;

    // snoop-response consistency
    t = scenario_txn(0);
    step(req(OP_READ_SHARED, t));
    step_fault(rsp(OP_SNP_RESP, 2, ST_I, t), CLASS_CONSISTENCY, 1, "SnpResp from a cluster not snooped");
    next_scenario();
    t = scenario_txn(1);
    step(req(OP_READ_SHARED, t));
    step(snp(OP_SNP_SHARED, 2, t));
    step(rsp(OP_SNP_RESP, 2, ST_SC, t));
    step_fault(rsp(OP_SNP_RESP, 2, ST_I, t), CLASS_CONSISTENCY, 2, "second SnpResp from one cluster");
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_READ_SHARED, t));
    step(snp(OP_SNP_SHARED, 0, t));
    step_fault(dat(OP_COMP_DATA, ST_SC, t), CLASS_CONSISTENCY, 3, "CompData before the SnpResp");
    next_scenario();
    t = scenario_txn(3);
    step(req(OP_CLEAN_UNIQUE, t));
    step(snp(OP_SNP_UNIQUE, 1, t));
    step(snp(OP_SNP_UNIQUE, 2, t));
    step(rsp(OP_SNP_RESP, 1, ST_I, t));
    step_fault(rsp(OP_COMP, 0, 0, t), CLASS_CONSISTENCY, 3, "Comp with one snoop unanswered");
    next_scenario();
    t = scenario_txn(0);
    step(req(OP_READ_UNIQUE, t));
    step(snp(OP_SNP_UNIQUE, 1, t));
    step_fault(snp(OP_SNP_UNIQUE, 1, t), CLASS_CONSISTENCY, 4, "second snoop to one cluster");
    next_scenario();

    // state-transition legality
    t = scenario_txn(0);
    step(req(OP_READ_UNIQUE, t));
    step(snp(OP_SNP_UNIQUE, 3, t));
    step_fault(rsp(OP_SNP_RESP, 3, ST_SC, t), CLASS_LEGALITY, 1, "SnpResp SC to SnpUnique");
    next_scenario();
    t = scenario_txn(1);
    step(req(OP_READ_SHARED, t));
    step(snp(OP_SNP_SHARED, 0, t));
    step_fault(rsp(OP_SNP_RESP, 0, ST_UD, t), CLASS_LEGALITY, 1, "SnpResp UD to SnpShared");
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_READ_SHARED, t));
    step_fault(dat(OP_COMP_DATA, ST_UD, t), CLASS_LEGALITY, 2, "ReadShared granted UD");
    next_scenario();
    t = scenario_txn(3);
    step(req(OP_READ_UNIQUE, t));
    step_fault(dat(OP_COMP_DATA, ST_SC, t), CLASS_LEGALITY, 2, "ReadUnique granted SC");
    next_scenario();
    t = scenario_txn(0);
    step(req(OP_WRITE_BACK, t));
    step(dat(OP_COPY_BACK, ST_I, t));
    next_scenario();
    t = scenario_txn(1);
    step(req(OP_READ_SHARED, t));
    step_fault(dat(OP_COMP_DATA, ST_I, t), CLASS_LEGALITY, 2, "ReadShared granted I");
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_READ_SHARED, t));
    step(snp(OP_SNP_SHARED, 3, t));
    step(rsp(OP_SNP_RESP, 3, ST_SC, t));
    step_fault(dat(OP_COMP_DATA, ST_UC, t), CLASS_LEGALITY, 3, "UC granted while cluster 3 kept SC");
    next_scenario();
    t = scenario_txn(3);
    step(req(OP_READ_SHARED, t));
    step(snp(OP_SNP_SHARED, 1, t));
    step(rsp(OP_SNP_RESP, 1, ST_SC, t));
    step_fault(dat(OP_COMP_DATA, ST_UD, t), CLASS_LEGALITY, 2, "UD granted to ReadShared while cluster 1 kept SC");
    next_scenario();
    t = scenario_txn(0);
    step(req(OP_READ_SHARED, t));
    step(snp(OP_SNP_SHARED, 2, t));
    step(rsp(OP_SNP_RESP, 2, ST_I, t));
    step(dat(OP_COMP_DATA, ST_UC, t));
    next_scenario();
    t = scenario_txn(3);
    step(req(OP_READ_SHARED, t));
    step_fault(snp(OP_SNP_UNIQUE, 1, t), CLASS_LEGALITY, 4, "SnpUnique for ReadShared");
    next_scenario();
    t = scenario_txn(0);
    step(req(OP_READ_UNIQUE, t));
    step_fault(snp(OP_SNP_SHARED, 1, t), CLASS_LEGALITY, 4, "SnpShared for ReadUnique");
    next_scenario();
    t = scenario_txn(1);
    step(req(OP_WRITE_BACK, t));
    step_fault(snp(OP_SNP_SHARED, 2, t), CLASS_LEGALITY, 4, "snoop for WriteBack");
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_EVICT, t));
    step_fault(snp(OP_SNP_UNIQUE, 0, t), CLASS_LEGALITY, 4, "snoop for Evict");
    next_scenario();
    t = scenario_txn(3);
    step(req(OP_READ_SHARED, t));
    step_fault(rsp(OP_COMP, 0, 0, t), CLASS_LEGALITY, 5, "Comp for ReadShared");
    next_scenario();
    t = scenario_txn(0);
    step(req(OP_CLEAN_UNIQUE, t));
    step_fault(dat(OP_COMP_DATA, ST_UC, t), CLASS_LEGALITY, 5, "CompData for CleanUnique");
    next_scenario();
    t = scenario_txn(1);
    step(req(OP_WRITE_BACK, t));
    step_fault(rsp(OP_COMP, 0, 0, t), CLASS_LEGALITY, 5, "Comp for WriteBack");
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_EVICT, t));
    step_fault(dat(OP_COPY_BACK, ST_UC, t), CLASS_LEGALITY, 5, "CopyBackData for Evict");
    next_scenario();

    // same-line races
    t = scenario_txn(0);
    step(req(OP_READ_SHARED, t));
    u = t;
    u.txn = t.txn + 1;
    step_fault(req(OP_READ_UNIQUE, u), CLASS_RACE, 1, "second request from the requester");
    next_scenario();
    t = scenario_txn(1);
    step(req(OP_READ_SHARED, t));
    step_fault(snp(OP_SNP_SHARED, 1, t), CLASS_RACE, 2, "snoop to the requester");
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_READ_SHARED, t));
    u = t;
    u.txn = t.txn ^ 8'h5a;
    step_fault(snp(OP_SNP_SHARED, 0, u), CLASS_RACE, 3, "snoop with another txn_id");
    next_scenario();
    t = scenario_txn(3);
    step(req(OP_READ_UNIQUE, t));
    step(snp(OP_SNP_UNIQUE, 0, t));
    u = t;
    u.requester = 1;
    step_fault(rsp(OP_SNP_RESP, 0, ST_I, u), CLASS_RACE, 3, "SnpResp with another requester");
    next_scenario();
    t = scenario_txn(0);
    step(req(OP_READ_SHARED, t));
    u = t;
    u.requester = 2;
    step_fault(dat(OP_COMP_DATA, ST_SC, u), CLASS_RACE, 3, "CompData to another requester");
    next_scenario();

    // unexpected
    t = scenario_txn(0);
    step_fault(snp(OP_SNP_SHARED, 1, t), CLASS_UNEXPECTED, 1, "SnpShared on an idle line");
    next_scenario();
    t = scenario_txn(1);
    step_fault(rsp(OP_SNP_RESP, 2, ST_I, t), CLASS_UNEXPECTED, 1, "SnpResp on an idle line");
    next_scenario();
    t = scenario_txn(2);
    step_fault(rsp(OP_COMP, 0, 0, t), CLASS_UNEXPECTED, 1, "Comp on an idle line");
    next_scenario();
    t = scenario_txn(3);
    step_fault(dat(OP_COMP_DATA, ST_SC, t), CLASS_UNEXPECTED, 1, "CompData on an idle line");
    next_scenario();
    t = scenario_txn(0);
    step_fault(dat(OP_COPY_BACK, ST_UD, t), CLASS_UNEXPECTED, 1, "CopyBackData on an idle line");
    next_scenario();

    // parity errors on each tap
    t = scenario_txn(0);
    step_fault(bad_parity(req(OP_READ_SHARED, t)), CLASS_MALFORMED, 1, "REQ parity error");
    next_scenario();
    t = scenario_txn(1);
    step_fault(bad_parity(snp(OP_SNP_SHARED, 2, t)), CLASS_MALFORMED, 1, "SNP parity error on an idle line");
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_READ_SHARED, t));
    step(snp(OP_SNP_SHARED, 1, t));
    step_fault(bad_parity(rsp(OP_SNP_RESP, 1, ST_SC, t)), CLASS_MALFORMED, 1, "RSP parity error");
    step(rsp(OP_SNP_RESP, 1, ST_SC, t));
    step(dat(OP_COMP_DATA, ST_SC, t));
    next_scenario();
    t = scenario_txn(3);
    step(req(OP_READ_UNIQUE, t));
    step_fault(bad_parity(dat(OP_COMP_DATA, ST_UD, t)), CLASS_MALFORMED, 1, "DAT parity error");
    step(dat(OP_COMP_DATA, ST_UD, t));
    next_scenario();

    // undefined opcodes and states
    t = scenario_txn(0);
    step_fault(with_opcode(req(OP_READ_SHARED, t), 5), CLASS_MALFORMED, 2, "REQ opcode 5");
    next_scenario();
    t = scenario_txn(1);
    step_fault(with_opcode(req(OP_READ_SHARED, t), 15), CLASS_MALFORMED, 2, "REQ opcode 15");
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_READ_SHARED, t));
    step_fault(with_opcode(snp(OP_SNP_SHARED, 1, t), 2), CLASS_MALFORMED, 2, "SNP opcode 2");
    step(snp(OP_SNP_SHARED, 1, t));
    step(rsp(OP_SNP_RESP, 1, ST_I, t));
    step(dat(OP_COMP_DATA, ST_UC, t));
    next_scenario();
    t = scenario_txn(3);
    step_fault(with_opcode(rsp(OP_SNP_RESP, 1, ST_I, t), 9), CLASS_MALFORMED, 2, "RSP opcode 9");
    next_scenario();
    t = scenario_txn(0);
    step_fault(with_opcode(dat(OP_COMP_DATA, ST_SC, t), 3), CLASS_MALFORMED, 2, "DAT opcode 3");
    next_scenario();
    t = scenario_txn(1);
    step(req(OP_READ_SHARED, t));
    step(snp(OP_SNP_SHARED, 2, t));
    step_fault(rsp(OP_SNP_RESP, 2, 3'd5, t), CLASS_MALFORMED, 2, "SnpResp state 5");
    step(rsp(OP_SNP_RESP, 2, ST_I, t));
    step_fault(dat(OP_COMP_DATA, 3'd7, t), CLASS_MALFORMED, 2, "CompData state 7");
    step(dat(OP_COMP_DATA, ST_UC, t));
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_WRITE_BACK, t));
    step_fault(dat(OP_COPY_BACK, 3'd6, t), CLASS_MALFORMED, 2, "CopyBackData state 6");
    step(dat(OP_COPY_BACK, ST_SC, t));
    next_scenario();
    t = scenario_txn(3);
    step_fault(bad_parity(with_opcode(snp(OP_SNP_SHARED, 1, t), 4'hc)), CLASS_MALFORMED, 1,
               "parity error and undefined opcode");
    next_scenario();
    t = scenario_txn(0);
    step(req(OP_READ_UNIQUE, t));
    step_fault(bad_parity(dat(OP_COMP_DATA, 3'd7, t)), CLASS_MALFORMED, 1, "parity error and undefined state");
    step(dat(OP_COMP_DATA, ST_UD, t));
    next_scenario();

    // ignored fields are not read
    t = scenario_txn(3);
    step(make_flit(CH_REQ, OP_CLEAN_UNIQUE, 6, 3'd7, t));
    step(make_flit(CH_SNP, OP_SNP_UNIQUE, 1, 3'd6, t));
    step(rsp(OP_SNP_RESP, 1, ST_I, t));
    step(make_flit(CH_RSP, OP_COMP, 7, 3'd5, t));
    next_scenario();

    // several rules broken at once
    t = scenario_txn(0);
    step(req(OP_READ_SHARED, t));
    u = t;
    u.txn = t.txn + 8'd3;
    step_fault(rsp(OP_SNP_RESP, 2, ST_I, u), CLASS_RACE, 3, "SnpResp unsnooped and with another txn_id");
    next_scenario();
    t = scenario_txn(1);
    step(req(OP_READ_SHARED, t));
    step_fault(snp(OP_SNP_UNIQUE, 1, t), CLASS_RACE, 2, "SnpUnique to the requester of a ReadShared");
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_READ_SHARED, t));
    u = t;
    u.txn = t.txn + 8'd9;
    step_fault(snp(OP_SNP_SHARED, 2, u), CLASS_RACE, 3, "snoop to the requester with another txn_id");
    next_scenario();
    t = scenario_txn(3);
    step(req(OP_CLEAN_UNIQUE, t));
    step_fault(dat(OP_COMP_DATA, ST_I, t), CLASS_LEGALITY, 5, "CompData I for CleanUnique");
    next_scenario();
    t = scenario_txn(2);
    step(req(OP_READ_SHARED, t));
    step(snp(OP_SNP_SHARED, 0, t));
    step_fault(dat(OP_COMP_DATA, ST_UD, t), CLASS_CONSISTENCY, 3, "UD granted before the SnpResp");
    next_scenario();
    t = scenario_txn(3);
    step_fault(bad_parity(snp(OP_SNP_SHARED, 0, t)), CLASS_MALFORMED, 1, "parity error on an idle line");
    next_scenario();
    t = scenario_txn(0);
    step(req(OP_READ_SHARED, t));
    u = t;
    u.requester = 3;
    step_fault(with_opcode(dat(OP_COMP_DATA, ST_SC, u), 2), CLASS_MALFORMED, 2, "undefined opcode from another requester");
    step(dat(OP_COMP_DATA, ST_SC, t));
    drain();

    // Every bank: a completion before the snoop answer, and a ReadShared
    // whose second snoop follows an SC answer and carries UC in its ignored
    // state field.
    base = cycle + 8;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      flit_t second;
      t = make_txn(fresh_line(bank), bank % 8);
      u = make_txn(fresh_line(bank), (bank + 3) % 8);
      send_at(bank_slot(base, 0, bank), req(OP_READ_SHARED, t));
      send_at(bank_slot(base, 1, bank), snp(OP_SNP_SHARED, (bank + 1) % 8, t));
      expect_at(bank_slot(base, 2, bank), dat(OP_COMP_DATA, ST_SC, t), CLASS_CONSISTENCY, 3,
                $sformatf("CompData before the SnpResp in bank %0d", bank));
      send_at(bank_slot(base, 3, bank), req(OP_READ_SHARED, u));
      send_at(bank_slot(base, 4, bank), snp(OP_SNP_SHARED, (bank + 4) % 8, u));
      send_at(bank_slot(base, 5, bank), rsp(OP_SNP_RESP, (bank + 4) % 8, ST_SC, u));
      second = snp(OP_SNP_SHARED, (bank + 5) % 8, u);
      second.state = ST_UC;
      send_at(bank_slot(base, 6, bank), second);
      send_at(bank_slot(base, 7, bank), rsp(OP_SNP_RESP, (bank + 5) % 8, ST_I, u));
      send_at(bank_slot(base, 8, bank), dat(OP_COMP_DATA, ST_SC, u));
    end
    at = bank_slot(base, 8, NUM_BANKS - 1);
    drain();

    // no judgement with the check enable off, and no marked count either
    write_reg(REG_CTRL, 32'h6);
    at = cycle + 4;
    step(snp(OP_SNP_SHARED, 1, scenario_txn(0)));
    drain();
    write_reg(REG_CTRL, CTRL_RESET);
    at = cycle + 4;
    step_fault(snp(OP_SNP_SHARED, 1, scenario_txn(0)), CLASS_UNEXPECTED, 1, "fault after checks are enabled again");
    drain();

    faults = 0;
    foreach (expects[i])
      faults++;
    check_fault_counters("faults", faults, 0, 0, 0, 0);
    check_value("faults: RECORDS_WRITTEN", counter_value[C_RECORDS_WRITTEN], faults);
    check_value("faults: REPORTS_LOST", counter_value[C_REPORTS_LOST], 0);

    records_two_cycles_apart();
    completion_after_an_unsnooped_answer();
    records_behind_another_bank();
  endtask

  // ---------------------------------------------------------------------
  // test: forward

  task automatic test_forward();
    txn_t a;
    txn_t b;
    txn_t c;
    txn_t d;
    int faults;
    int conflict_at;

    settle(1);
    at = cycle + 8;
    capacity_allowed = 1;

    // one line at the bank's rate, three transactions and a race
    a = scenario_txn(0);
    step(req(OP_READ_UNIQUE, a), 2);
    step(snp(OP_SNP_UNIQUE, 1, a), 2);
    step(snp(OP_SNP_UNIQUE, 2, a), 2);
    step(snp(OP_SNP_UNIQUE, 3, a), 2);
    step(rsp(OP_SNP_RESP, 1, ST_I, a), 2);
    step(rsp(OP_SNP_RESP, 2, ST_I, a), 2);
    step(rsp(OP_SNP_RESP, 3, ST_I, a), 2);
    step(dat(OP_COMP_DATA, ST_UD, a), 2);
    b = make_txn(a.line, 2);
    step(req(OP_READ_SHARED, b), 2);
    step(snp(OP_SNP_SHARED, 0, b), 2);
    step(rsp(OP_SNP_RESP, 0, ST_SC, b), 2);
    step(dat(OP_COMP_DATA, ST_SC, b), 2);
    c = make_txn(a.line, 2);
    step(req(OP_WRITE_BACK, c), 2);
    step(dat(OP_COPY_BACK, ST_SC, c), 2);
    d = make_txn(a.line, 1);
    step(req(OP_READ_SHARED, d), 2);
    step_fault(snp(OP_SNP_SHARED, 1, d), CLASS_RACE, 2, "snoop to the requester at the bank's rate", 2);
    step(dat(OP_COMP_DATA, ST_SC, d), 2);
    next_scenario();

    // same-cycle events enter in the order REQ, SNP, RSP, DAT
    a = scenario_txn(1);
    step(req(OP_READ_UNIQUE, a));
    same_cycle(snp(OP_SNP_UNIQUE, 2, a));
    step(rsp(OP_SNP_RESP, 2, ST_I, a), 2);
    same_cycle(dat(OP_COMP_DATA, ST_UC, a));
    b = make_txn(a.line, 3);
    step(req(OP_READ_SHARED, b), 2);
    same_cycle(snp(OP_SNP_SHARED, 1, b));
    same_cycle(rsp(OP_SNP_RESP, 1, ST_SC, b));
    same_cycle(dat(OP_COMP_DATA, ST_SC, b));
    c = make_txn(a.line, 0);
    step(req(OP_READ_SHARED, c), 2);
    expect_at(at, snp(OP_SNP_SHARED, 0, c), CLASS_RACE, 2, "snoop to the requester in the request's cycle");
    next_scenario();

    // one entry, two lines: the second request is a capacity conflict and
    // the holding line is still judged
    a = scenario_txn(0);
    b = make_txn(entry_mate(a.line), 1);
    step(req(OP_READ_SHARED, a), 2);
    step(req(OP_READ_SHARED, b), 2);
    conflict_at = at;
    step(dat(OP_COMP_DATA, ST_UC, a), 2);
    step(dat(OP_COMP_DATA, ST_SC, b), 2);
    next_scenario();

    // one entry reused by another line at the bank's rate
    c = scenario_txn(2);
    d = make_txn(entry_mate(c.line), 3);
    step(req(OP_READ_SHARED, c), 2);
    step(dat(OP_COMP_DATA, ST_SC, c), 2);
    step(req(OP_READ_UNIQUE, d), 2);
    step(dat(OP_COMP_DATA, ST_UC, d), 2);
    step(req(OP_EVICT, c), 2);
    step(rsp(OP_COMP, 0, 0, c), 2);
    next_scenario();

    // a fault of one line frees the entry that the other line holds
    c = scenario_txn(0);
    d = make_txn(entry_mate(c.line), 1);
    step(req(OP_READ_SHARED, c), 2);
    step_fault(snp(OP_SNP_SHARED, 2, d), CLASS_UNEXPECTED, 1, "snoop of a line whose entry holds another line", 2);
    step(dat(OP_COMP_DATA, ST_SC, c), 2);

    drain();
    faults = 0;
    foreach (expects[i])
      faults++;
    check_fault_counters("forward", faults, 0, 1, 3, 0);
    check_conflict_record("forward", 0, b, OP_READ_SHARED, conflict_at);
  endtask

  // ---------------------------------------------------------------------
  // test: sweep

  bit busy_stop;
  bit busy_done;
  int busy_events;

  // Keeps one bank's queue from emptying: a few requests up front, then
  // 31 events every 64 cycles, which is the rate the bank serves beside
  // its forced sweeps.
  task automatic busy_traffic(int bank, int start);
    txn_t pool[$];
    txn_t open_txns[$];
    int slot;
    int next_at;
    for (int i = 0; i < 20; i++)
      pool.push_back(make_txn(fresh_line(bank), i % 4));
    slot = 0;
    next_at = start;
    while (!busy_stop || open_txns.size() > 0) begin
      wait_until(next_at - 2);
      if (open_txns.size() >= 6 || (busy_stop && open_txns.size() > 0)) begin
        txn_t t;
        t = open_txns.pop_front();
        send_at(next_at, dat(OP_COMP_DATA, ST_SC, t));
        pool.push_back(t);
      end else begin
        txn_t t;
        t = pool.pop_front();
        t.txn = 8'($urandom);
        send_at(next_at, req(OP_READ_SHARED, t));
        open_txns.push_back(t);
      end
      busy_events++;
      slot++;
      if (slot < 6)
        next_at = next_at + 1;
      else
        next_at = start + 6 + ((slot - 6) * 64 + 30) / 31;
    end
    at = next_at;
    busy_done = 1;
  endtask

  // A timeout comes 64 T + 1 to 64 (T + 1) + 16,385 cycles after the check
  // of the request, which is in cycle tap + 7 or tap + 8 in an idle bank.
  // In a bank whose queue stays empty every slot is a sweep, so the pass
  // takes 512 cycles and the bound shrinks to match.
  localparam int IDLE_PASS = 512;

  function automatic void expect_timeout(int code, txn_t t, bit [3:0] opcode, int tap, int timeout_value,
                                         string what, int pass = 16384);
    int check;
    check = tap + 7 + (tap & 1);
    expect_window(CLASS_TIMEOUT, code, t.line, t.requester, t.txn, opcode,
                  check + 64 * timeout_value + 1 + 1, check + 64 * (timeout_value + 1) + pass + 1 + 1, F_ALL, what);
  endfunction

  // Every bank: four held requests in the four places of the held-request
  // table, on entries far apart, each left waiting after its line's open
  // transaction completes, and one stalled transaction. Each times out
  // within an idle sweeper pass. The second round inverts the entries,
  // clusters, IDs and kinds of the first.
  bit [7:0] round_txn[NUM_BANKS][5];

  task automatic timeouts_every_bank(int timeout_value, int round);
    int entries[5];
    int base;
    int first;
    bit [3:0] held_opcode;
    base = cycle + 8;
    first = expects.size();
    entries = '{16, 80, 144, 208, 48};
    held_opcode = round == 0 ? OP_WRITE_BACK : OP_EVICT;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int place = 0; place < 5; place++) begin
        txn_t owner;
        txn_t held;
        int owner_cluster;
        int held_cluster;
        int entry;
        entry = round == 0 ? entries[place] : 255 - entries[place];
        owner_cluster = (bank + place) % 8;
        held_cluster = (owner_cluster + 1 + (bank + place) % 7) % 8;
        if (round == 1) begin
          owner_cluster = 7 - owner_cluster;
          held_cluster = 7 - held_cluster;
        end
        owner = make_txn(line_at(bank, entry), owner_cluster);
        if (round == 0)
          round_txn[bank][place] = owner.txn;
        else
          owner.txn = ~round_txn[bank][place];
        if (place == 4) begin
          send_at(bank_slot(base, 12, bank), req(OP_READ_UNIQUE, owner));
          expect_timeout(1, owner, OP_READ_UNIQUE, bank_slot(base, 12, bank), timeout_value,
                         $sformatf("stalled transaction in bank %0d", bank), IDLE_PASS + 32);
        end else begin
          held = make_txn(owner.line, held_cluster);
          held.txn = ~owner.txn;
          send_at(bank_slot(base, place, bank), req(OP_READ_SHARED, owner));
          send_at(bank_slot(base, 4 + place, bank), req(held_opcode, held));
          send_at(bank_slot(base, 8 + place, bank), dat(OP_COMP_DATA, ST_SC, owner));
          expect_timeout(2, held, held_opcode, bank_slot(base, 4 + place, bank), timeout_value,
                         $sformatf("held request in place %0d of bank %0d", place, bank), IDLE_PASS + 32);
        end
      end
    end
    at = bank_slot(base, 12, NUM_BANKS - 1);
    wait_matched(first, 64 * (timeout_value + 1) + 4000, "timeouts in every bank");
    drain();
  endtask

  bit matched_in_time;

  task automatic wait_any_matched(int first, int limit_cycles, string what);
    for (int waited = 0; waited < limit_cycles; waited++) begin
      for (int i = first; i < expects.size(); i++)
        if (expects[i].matched)
          return;
      @(negedge clk);
    end
    fail($sformatf("%s: no expected record seen within %0d cycles", what, limit_cycles));
  endtask

  task automatic wait_matched(int first, int limit_cycles, string what);
    int waited;
    waited = 0;
    matched_in_time = 1;
    while (waited < limit_cycles) begin
      bit done;
      done = 1;
      for (int i = first; i < expects.size(); i++)
        if (!expects[i].matched)
          done = 0;
      if (done)
        return;
      @(negedge clk);
      waited++;
    end
    matched_in_time = 0;
    fail($sformatf("%s: expected records not seen within %0d cycles", what, limit_cycles));
  endtask

  // Stalled transactions on neighbouring entries of an idle bank time out
  // on consecutive sweeper slots, so their records are two cycles apart and
  // neither may be lost. The requests are checked within one unit of 64
  // cycles, so they age together. A pair whose ageing falls between its two
  // visits times out a pass apart instead, so there are two pairs half a
  // pass apart, and at least one of them ages clear of its visits.
  task automatic timeouts_on_neighbouring_entries(int timeout_value);
    int bank;
    int low;
    int entries[4];
    txn_t stalled[4];
    int start;
    int first;
    int first_record;
    int together;
    int found;
    bit [31:0] stamps[4];
    bit [31:0] status;

    scenario_bank = (scenario_bank + 1) % NUM_BANKS;
    bank = scenario_bank;
    low = -1;
    for (int e = 0; e < 127 && low < 0; e++)
      if (!entry_used.exists(bank * 256 + e) && !entry_used.exists(bank * 256 + e + 1) &&
          !entry_used.exists(bank * 256 + e + 128) && !entry_used.exists(bank * 256 + e + 129))
        low = e;
    if (low < 0) begin
      fail($sformatf("bench: no free neighbouring entries in bank %0d", bank));
      return;
    end
    entries = '{low, low + 1, low + 128, low + 129};
    read_counters();
    keep_counters();

    // checks in cycles 23 to 29 of a unit
    start = cycle + 8;
    start += (16 - start % 64 + 64) % 64;
    first = expects.size();
    first_record = fault_seen.size();
    for (int i = 0; i < 4; i++) begin
      stalled[i] = make_txn(line_at(bank, entries[i]), i);
      send_at(start + 2 * i, req(OP_READ_UNIQUE, stalled[i]));
      expect_timeout(1, stalled[i], OP_READ_UNIQUE, start + 2 * i, timeout_value,
                     $sformatf("stalled transaction on entry %02h of bank %0d", entries[i], bank), IDLE_PASS + 32);
    end
    at = start + 6;
    wait_matched(first, 64 * (timeout_value + 1) + 2 * IDLE_PASS + 200, "timeouts on neighbouring entries");
    drain();

    // both records of a pair, and in the order of their times
    found = 0;
    for (int i = 0; i < 4; i++)
      for (int k = first_record; k < fault_seen.size(); k++)
        if (fault_seen[k].r.class_id == CLASS_TIMEOUT && fault_seen[k].r.bank == bank &&
            fault_seen[k].r.entry == entries[i]) begin
          stamps[i] = fault_seen[k].r.stamp;
          found++;
        end
    for (int k = first_record + 1; k < fault_seen.size(); k++)
      if (fault_seen[k].r.stamp < fault_seen[k - 1].r.stamp)
        fail($sformatf("timeouts on neighbouring entries: record of time %0d reported after one of time %0d",
                       fault_seen[k].r.stamp, fault_seen[k - 1].r.stamp));
    if (found == 4) begin
      together = 0;
      for (int pair = 0; pair < 2; pair++)
        if (stamps[2 * pair + 1] - stamps[2 * pair] == 2 || stamps[2 * pair] - stamps[2 * pair + 1] == 2)
          together++;
      note($sformatf("timeouts on neighbouring entries of bank %0d: entries %02h %02h %02h %02h at times %0d %0d %0d %0d",
                     bank, entries[0], entries[1], entries[2], entries[3], stamps[0], stamps[1], stamps[2], stamps[3]));
      if (together == 0)
        fail("bench: timeouts on neighbouring entries: no pair timed out on consecutive sweeper slots");
    end

    read_counters();
    check_value("timeouts on neighbouring entries: TIMEOUTS", counter_delta(C_TIMEOUTS), 4);
    check_value("timeouts on neighbouring entries: RECORDS_WRITTEN", counter_delta(C_RECORDS_WRITTEN), 4);
    check_value("timeouts on neighbouring entries: RECORDS_LOST", counter_delta(C_RECORDS_LOST), 0);
    check_value("timeouts on neighbouring entries: REPORTS_LOST", counter_delta(C_REPORTS_LOST), 0);
    read_reg(REG_STATUS, status);
    check_value("timeouts on neighbouring entries: STATUS (no bank mark, no record lost)", status, 0);
  endtask

  task automatic test_sweep();
    localparam int T = 2;
    localparam int LONG_T = 12;
    txn_t stalled[3];
    txn_t open_line;
    txn_t held;
    txn_t younger;
    txn_t quick;
    int first;
    int held_at;
    int younger_marked;
    int busy_bank;
    int last;
    int timeouts;
    txn_t t;

    settle(T);
    timeouts_every_bank(T, 0);
    timeouts_every_bank(T, 1);
    at = cycle + 8;

    // stalled transactions in idle banks
    for (int i = 0; i < 3; i++) begin
      bit [3:0] opcode;
      opcode = i == 0 ? OP_READ_SHARED : (i == 1 ? OP_READ_UNIQUE : OP_CLEAN_UNIQUE);
      stalled[i] = scenario_txn(i);
      at += 4;
      send_at(at, req(opcode, stalled[i]));
      expect_timeout(1, stalled[i], opcode, at, T, $sformatf("stalled transaction %0d", i));
    end

    // a held request never served after the open one completes
    open_line = scenario_txn(0);
    held = make_txn(open_line.line, 1);
    step(req(OP_READ_SHARED, open_line));
    step(req(OP_READ_UNIQUE, held));
    expect_timeout(2, held, OP_READ_UNIQUE, at, T, "held request not served");
    step(dat(OP_COMP_DATA, ST_UC, open_line));

    // Completions just before the sweep may find them aged. There are many
    // of them in one bank, so that the sweeper meets several while open.
    scenario_bank = (scenario_bank + 1) % NUM_BANKS;
    for (int i = 0; i < 24; i++) begin
      quick = make_txn(fresh_line(scenario_bank), i % 4);
      send_at(at + 4 + 21 * i, req(OP_READ_SHARED, quick));
      send_at(at + 4 + 21 * i + 64 * T - 2, dat(OP_COMP_DATA, ST_SC, quick));
    end
    at = at + 4 + 21 * 23 + 64 * T - 2;
    wait_matched(0, 2 * 16384, "sweep in idle banks");
    wait_until(at + 4);

    // a TIMEOUT change applies at once to an open transaction
    write_reg(REG_TIMEOUT, 300);
    stalled[0] = scenario_txn(2);
    at = cycle + 8;
    send_at(at, req(OP_READ_SHARED, stalled[0]));
    wait_until(at + 200);
    write_reg(REG_TIMEOUT, T);
    first = expects.size();
    expect_timeout(1, stalled[0], OP_READ_SHARED, at, T, "stalled transaction after TIMEOUT was lowered");
    wait_matched(first, 16384 + 600, "TIMEOUT lowered");

    // An older held request times out on an open entry when the home node
    // served a younger one first. The younger is requested 700 cycles later,
    // so it stays young for more than one idle sweeper pass (512 cycles)
    // after the older one has aged.
    write_reg(REG_TIMEOUT, LONG_T);
    open_line = scenario_txn(0);
    held = make_txn(open_line.line, 1);
    younger = make_txn(open_line.line, 2);
    at = cycle + 8;
    first = expects.size();
    step(req(OP_READ_SHARED, open_line));
    step(req(OP_READ_UNIQUE, held));
    held_at = at;
    step(req(OP_READ_SHARED, younger), 700);
    note($sformatf("sweep: older held request in cycle %0d, younger one in cycle %0d", held_at, at));
    step(dat(OP_COMP_DATA, ST_SC, open_line));
    step(snp(OP_SNP_SHARED, 3, younger));
    expect_timeout(2, held, OP_READ_UNIQUE, held_at, LONG_T, "older held request behind a younger open one");
    wait_matched(first, 64 * (LONG_T + 1) + 16384, "older held request");
    younger_marked = 0;
    if (matched_in_time) begin
      younger_marked = 2;
      at = cycle + 4;
      step(rsp(OP_SNP_RESP, 3, ST_I, younger));
      step(dat(OP_COMP_DATA, ST_SC, younger));
      wait_until(at + 4);
    end
    write_reg(REG_TIMEOUT, T);

    // no timeout with the timeout enable off, and timeouts with the check
    // enable off
    write_reg(REG_CTRL, 32'h5);
    t = scenario_txn(2);
    at = cycle + 4;
    step(req(OP_READ_SHARED, t));
    wait_until(at + 64 * (T + 2) + 1200);
    write_reg(REG_CTRL, 32'h6);
    first = expects.size();
    expect_window(CLASS_TIMEOUT, 1, t.line, t.requester, t.txn, OP_READ_SHARED, cycle - 14, cycle + 16385 + 1,
                  F_ALL, "timeout once timeouts are enabled again, with checking off");
    wait_matched(first, 16384 + 40, "timeouts enabled again");
    write_reg(REG_CTRL, CTRL_RESET);

    // Stalled transactions in a bank whose sweeper gets only forced slots,
    // one every 16 entries, so that the forced sweeps reach one of them
    // within about 1,000 cycles of its ageing. The traffic stops at the
    // first timeout, and the others follow from idle sweeps.
    busy_bank = (scenario_bank + 1) % NUM_BANKS;
    first = expects.size();
    at = cycle + 8;
    for (int i = 0; i < 16; i++) begin
      txn_t t;
      t = make_txn(line_at(busy_bank, 16 * i + 5), i % 4);
      send_at(at + i, req(OP_READ_UNIQUE, t));
      expect_timeout(1, t, OP_READ_UNIQUE, at + i, T, $sformatf("stalled transaction %0d in a busy bank", i));
      last = expects.size() - 1;
      expects[last].high += 2 * 16;
    end
    busy_stop = 0;
    busy_done = 0;
    busy_events = 0;
    fork
      busy_traffic(busy_bank, at + 16);
    join_none
    wait_any_matched(first, 64 * (T + 1) + 16384 + 40, "busy bank");
    busy_stop = 1;
    wait (busy_done);
    note($sformatf("sweep: %0d events to bank %0d before its first timeout", busy_events, busy_bank));
    wait_matched(first, 64 * (T + 1) + 1200, "stalled transactions after the busy bank went idle");

    drain();
    timeouts_on_neighbouring_entries(T);
    timeouts = 0;
    foreach (expects[i])
      timeouts++;
    check_fault_counters("sweep", 0, timeouts, 0, younger_marked, 0);
  endtask

  // ---------------------------------------------------------------------
  // test: capacity

  // Replays a burst into one idle bank, with one issue at each even edge
  // and a place freed by an issue taking a new event at the same edge. The
  // edge at which an event reaches the queue is not fixed by the interface:
  // edge c + 4 with an issue straight from an empty queue, or edge c + 3
  // with issues only from events already waiting, give the same latencies.
  // The slot after 31 event issues in a row goes to a forced sweep, or
  // after force_after issues where a check asks what another cadence would
  // give. Returns the drops of one reading.
  localparam int FORCE_AFTER = 31;

  function automatic int predict_drops(int cycles[$], int arrival, bit bypass, output int first_drop,
                                       output int last_drop, input int force_after = FORCE_AFTER);
    int dropped[int];
    int drops;
    drop_cycles(cycles, arrival, bypass, force_after, dropped);
    drops = 0;
    first_drop = -1;
    last_drop = -1;
    foreach (dropped[at]) begin
      drops += dropped[at];
      if (first_drop < 0)
        first_drop = at;
      last_drop = at;
    end
    return drops;
  endfunction

  // The same replay, giving the drops of each tap cycle
  function automatic void drop_cycles(int cycles[$], int arrival, bit bypass, int force_after,
                                      ref int dropped[int]);
    int waiting;
    int next;
    int run;
    waiting = 0;
    next = 0;
    run = 0;
    dropped.delete();
    for (int edge_at = cycles[0] + arrival; next < cycles.size() || waiting > 0; edge_at++) begin
      int arriving[$];
      while (next < cycles.size() && cycles[next] + arrival == edge_at)
        arriving.push_back(cycles[next++]);
      if (edge_at % 2 == 0) begin
        if (run == force_after) begin
          run = 0;
        end else if (waiting > 0) begin
          waiting--;
          run++;
        end else if (bypass && arriving.size() > 0) begin
          void'(arriving.pop_front());
          run++;
        end else begin
          run = 0;
        end
      end
      foreach (arriving[i]) begin
        if (waiting < QUEUE_DEPTH)
          waiting++;
        else if (dropped.exists(arriving[i]))
          dropped[arriving[i]]++;
        else
          dropped[arriving[i]] = 1;
      end
    end
  endfunction

  function automatic int cap_first_time(int bank);
    foreach (capacity_seen[i])
      if (capacity_seen[i].r.code == CAP_DROPPED && capacity_seen[i].r.bank == bank)
        return capacity_seen[i].r.stamp;
    return -1;
  endfunction

  task automatic check_conflict_record(string where, int index, txn_t t, bit [3:0] opcode, int tap);
    record_t r;
    if (capacity_seen.size() != index + 1) begin
      fail($sformatf("%s: %0d capacity records, %0d expected", where, capacity_seen.size(), index + 1));
      return;
    end
    r = capacity_seen[index].r;
    check_value({where, ": conflict record code"}, r.code, CAP_CONFLICT);
    check_value({where, ": conflict record count"}, r.count, 1);
    check_value({where, ": conflict record bank"}, r.bank, line_bank(t.line, NUM_BANKS));
    check_value({where, ": conflict record entry"}, r.entry, line_entry(t.line));
    check_value({where, ": conflict record tag"}, r.tag, line_tag(t.line));
    check_value({where, ": conflict record requester"}, r.requester, t.requester);
    check_value({where, ": conflict record txn"}, r.txn, t.txn);
    check_value({where, ": conflict record opcode"}, r.opcode, opcode);
    check_value({where, ": conflict record channel"}, r.channel, CH_REQ);
    check_value({where, ": conflict record time"}, r.stamp, tap + 7 + (tap & 1));
  endtask

  // ---------------------------------------------------------------------
  // fault collection and capacity pulses

  // A capacity event, with the time that a record of its own would have and
  // the number of events it stands for, or a fault record (code 0)
  typedef struct {
    int bank;
    int at;
    int count;
    int code;
  } collect_in_t;

  // A record as written to the store, with the cycle it was taken in
  typedef struct {
    int bank;
    int at;
    int count;
    int code;
    int taken;
  } collect_out_t;

  function automatic int next_in_turn(bit asking[NUM_BANKS], int last);
    for (int i = 1; i <= NUM_BANKS; i++)
      if (asking[(last + i) % NUM_BANKS])
        return (last + i) % NUM_BANKS;
    return -1;
  endfunction

  // Fault collection cycle by cycle, from an idle start, as Trough-CPC
  // interface gives it in section Records. cap_last and fault_last are the
  // banks last taken of each kind since the main reset, -1 for none. Returns
  // the largest number of banks that had a capacity record waiting at once.
  function automatic int collect(collect_in_t inputs[$], int cap_last, int fault_last,
                                 ref collect_out_t written[$]);
    int counts[longint];
    int codes[longint];
    bit faults[longint];
    int first;
    int last;
    int most;
    bit shown[NUM_BANKS];
    int shown_at[NUM_BANKS];
    int shown_count[NUM_BANKS];
    int shown_code[NUM_BANKS];
    bit asking[NUM_BANKS];
    bit taking[NUM_BANKS];
    bit waiting[NUM_BANKS];
    int waiting_at[NUM_BANKS];
    bit held;

    written.delete();
    first = inputs[0].at;
    last = first;
    foreach (inputs[i]) begin
      longint key;
      key = longint'(inputs[i].at) * NUM_BANKS + inputs[i].bank;
      if (inputs[i].at < first)
        first = inputs[i].at;
      if (inputs[i].at > last)
        last = inputs[i].at;
      if (inputs[i].code == 0) begin
        faults[key] = 1;
      end else if (!counts.exists(key)) begin
        counts[key] = inputs[i].count;
        codes[key] = inputs[i].code;
      end else begin
        counts[key] += inputs[i].count;
        if (inputs[i].code != CAP_DROPPED)
          codes[key] = inputs[i].code;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      shown[b] = 0;
      asking[b] = 0;
      taking[b] = 0;
      waiting[b] = 0;
    end
    held = 0;
    most = 0;

    for (int n = first - 1; n < first + 100000; n++) begin
      bit any_taking;
      bit any_waiting;
      bit any_asking;
      bit busy;
      int grant;
      int start;
      int waiting_now;
      any_taking = 0;
      any_waiting = 0;
      any_asking = 0;
      waiting_now = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        any_taking |= taking[b];
        any_waiting |= waiting[b];
        any_asking |= asking[b];
        waiting_now += shown[b];
      end
      if (waiting_now > most)
        most = waiting_now;

      // into the record register: a take, else a fault record
      grant = -1;
      if (any_taking) begin
        for (int b = 0; b < NUM_BANKS; b++)
          if (taking[b])
            written.push_back('{b, shown_at[b], shown_count[b], shown_code[b], n});
      end else if (any_waiting && !(held && n % 8 == 3)) begin
        grant = next_in_turn(waiting, fault_last);
        fault_last = grant;
        written.push_back('{grant, waiting_at[grant], 1, 0, n});
      end

      // a take starts
      start = -1;
      if (any_asking && !any_waiting && !any_taking && !(held && n % 8 == 3)) begin
        start = next_in_turn(asking, cap_last);
        cap_last = start;
      end

      // the next cycle
      held = any_taking || grant >= 0 || (held && n % 8 == 3);
      if (grant >= 0)
        waiting[grant] = 0;
      busy = held;
      for (int b = 0; b < NUM_BANKS; b++) begin
        longint key;
        int count;
        key = longint'(n + 1) * NUM_BANKS + b;
        count = counts.exists(key) ? counts[key] : 0;
        asking[b] = shown[b] && !taking[b];
        if (shown[b] && !taking[b]) begin
          shown_count[b] = shown_count[b] + count > 255 ? 255 : shown_count[b] + count;
        end else if (count > 0) begin
          shown[b] = 1;
          shown_at[b] = n + 1;
          shown_count[b] = count > 255 ? 255 : count;
          shown_code[b] = codes[key];
        end else begin
          shown[b] = 0;
        end
        taking[b] = (b == start);
        key = longint'(n) * NUM_BANKS + b;
        if (faults.exists(key)) begin
          waiting[b] = 1;
          waiting_at[b] = n;
        end
        busy |= shown[b] || taking[b] || waiting[b] || asking[b];
      end
      if (n > last && !busy)
        break;
    end
    return most;
  endfunction

  // bank of the last record reported since the main reset
  function automatic int last_bank(seen_record_t seen[$]);
    for (int i = seen.size() - 1; i >= 0; i--)
      if (seen[i].epoch == epoch)
        return seen[i].r.bank;
    return -1;
  endfunction

  function automatic string collected_text(collect_out_t c);
    return $sformatf("bank %0d time %0d count %0d code %0d", c.bank, c.at, c.count, c.code);
  endfunction

  // The capacity records from index from on are exactly those of the model.
  function automatic bit same_capacity_records(int from, collect_out_t written[$]);
    int index;
    index = from;
    foreach (written[i])
      if (written[i].code != 0) begin
        record_t r;
        if (index >= capacity_seen.size())
          return 0;
        r = capacity_seen[index].r;
        if (r.bank != written[i].bank || r.stamp != written[i].at || r.count != written[i].count ||
            r.code != written[i].code)
          return 0;
        index++;
      end
    return index == capacity_seen.size();
  endfunction

  function automatic void show_capacity_difference(string where, int from, collect_out_t written[$]);
    int index;
    index = from;
    foreach (written[i])
      if (written[i].code != 0) begin
        record_t r;
        if (index >= capacity_seen.size()) begin
          fail($sformatf("%s: capacity record missing, expected %s", where, collected_text(written[i])));
        end else begin
          r = capacity_seen[index].r;
          if (r.bank != written[i].bank || r.stamp != written[i].at || r.count != written[i].count ||
              r.code != written[i].code)
            fail($sformatf("%s: capacity record %0d is bank %0d time %0d count %0d code %0d, expected %s",
                           where, index - from, r.bank, r.stamp, r.count, r.code, collected_text(written[i])));
        end
        index++;
      end
    for (int i = index; i < capacity_seen.size(); i++)
      fail($sformatf("%s: capacity record beyond the model's: %s", where, record_text(capacity_seen[i].r)));
  endfunction

  function automatic void check_capacity_records(string where, int from, collect_out_t written[$]);
    if (!same_capacity_records(from, written))
      show_capacity_difference(where, from, written);
  endfunction

  // Records reported after arrival index first, fault and capacity ones in
  // one sequence, against the model's order of writing
  function automatic void check_record_order(string where, int first, collect_out_t written[$]);
    int banks[$];
    int kinds[$];
    for (int index = first + 1; index <= records_received; index++) begin
      foreach (fault_seen[i])
        if (fault_seen[i].arrival_index == index) begin
          banks.push_back(fault_seen[i].r.bank);
          kinds.push_back(0);
        end
      foreach (capacity_seen[i])
        if (capacity_seen[i].arrival_index == index) begin
          banks.push_back(capacity_seen[i].r.bank);
          kinds.push_back(1);
        end
    end
    if (banks.size() != written.size()) begin
      fail($sformatf("%s: %0d records reported, %0d expected", where, banks.size(), written.size()));
      return;
    end
    foreach (written[i])
      if (banks[i] != written[i].bank || kinds[i] != (written[i].code != 0)) begin
        fail($sformatf("%s: record %0d written is a %s record of bank %0d, expected a %s record of bank %0d",
                       where, i, kinds[i] ? "capacity" : "fault", banks[i],
                       written[i].code != 0 ? "capacity" : "fault", written[i].bank));
        return;
      end
  endfunction

  // Capacity records that start in the cycle after a take of their bank
  function automatic int starts_after_take(collect_out_t written[$]);
    int found;
    found = 0;
    foreach (written[i])
      for (int k = 0; k < i; k++)
        if (written[i].code != 0 && written[k].code != 0 && written[k].bank == written[i].bank &&
            written[i].at == written[k].taken + 1)
          found++;
    return found;
  endfunction

  function automatic void hold_pulses(int low, int high);
    held_low = low;
    held_high = high;
    pulses_held = 0;
  endfunction

  // fault_pulse from low to high is high exactly in the cycles of want.
  function automatic void check_pulses(string where, bit want[int], int low, int high);
    for (int at = low; at <= high; at++) begin
      bit seen;
      seen = pulse_seen.exists(pulse_key(epoch, at));
      if (seen && !want.exists(at))
        fail($sformatf("%s: fault_pulse high in cycle %0d, with no fault or new capacity record in the cycle before",
                       where, at));
      else if (!seen && want.exists(at))
        fail($sformatf("%s: fault_pulse low in cycle %0d, expected high", where, at));
    end
    held_low = 1;
    held_high = 0;
  endfunction

  // Pulses of the fault records and of the new capacity records of a model
  // run, with CTRL bit 4 set in cycles pulses_from to pulses_to
  function automatic void pulses_of(collect_out_t written[$], int pulses_from, int pulses_to, ref bit want[int]);
    foreach (written[i])
      if (written[i].code == 0 || (pulses_from <= written[i].at && written[i].at <= pulses_to))
        want[written[i].at + 1] = 1;
  endfunction

  // Drops of one bank as model inputs, under reading 0 (a flit reaches the
  // queue at edge c + 4, or issues from an empty queue) or 1 (edge c + 3)
  function automatic void drop_inputs(int bank, int cycles[$], int reading, ref collect_in_t inputs[$]);
    int dropped[int];
    drop_cycles(cycles, reading == 0 ? 4 : 3, reading == 0, FORCE_AFTER, dropped);
    foreach (dropped[at])
      inputs.push_back('{bank, at + 4, dropped[at], CAP_DROPPED});
  endfunction

  // The drop records of one bank from index from on are those of the model
  // under one of the two readings. Returns the reading, or -1.
  function automatic int check_drop_records(string where, int from, int bank, int cycles[$],
                                            ref collect_out_t written[$]);
    collect_in_t inputs[$];
    for (int reading = 0; reading < 2; reading++) begin
      inputs.delete();
      drop_inputs(bank, cycles, reading, inputs);
      void'(collect(inputs, -1, -1, written));
      if (same_capacity_records(from, written))
        return reading;
    end
    inputs.delete();
    drop_inputs(bank, cycles, 0, inputs);
    void'(collect(inputs, -1, -1, written));
    show_capacity_difference(where, from, written);
    return -1;
  endfunction

  // Flits into one idle bank under a bank mark: four a cycle for 12 cycles,
  // which fill the queue, then two a cycle (SNP and RSP) for tail cycles.
  // From the 12th cycle on every cycle drops under both readings.
  localparam int FILL_CYCLES = 12;

  function automatic void drop_burst(int bank, int start, int tail, ref int cycles[$]);
    txn_t requester_line;
    requester_line = make_txn(fresh_line(bank), bank % 8);
    cycles.delete();
    for (int k = 0; k < FILL_CYCLES + tail; k++)
      for (int channel = 0; channel < 4; channel++)
        if (k < FILL_CYCLES || channel == CH_SNP || channel == CH_RSP) begin
          send_at(start + k, marked_filler(channel, bank, requester_line));
          cycles.push_back(start + k);
        end
  endfunction

  // Drop cycles of a burst, which must not depend on the reading
  function automatic void burst_drop_cycles(string where, int cycles[$], ref int dropped[int]);
    int other[int];
    drop_cycles(cycles, 4, 1, FORCE_AFTER, dropped);
    drop_cycles(cycles, 3, 0, FORCE_AFTER, other);
    if (dropped.size() != other.size())
      fail($sformatf("bench: %s: the two readings drop in %0d and %0d cycles", where, dropped.size(), other.size()));
    foreach (dropped[at])
      if (!other.exists(at))
        fail($sformatf("bench: %s: tap cycle %0d drops under one reading only", where, at));
  endfunction

  // Writes CTRL, from cycle earliest on, so that the write lands in the
  // cycle of a record of times when it takes effect at the fourth rising
  // clk edge after the link_clk edge that takes its last word (on_fourth),
  // or at the fifth. Returns the cycle of the fourth edge. The packet goes
  // in just after a falling link_clk edge, so the island offers its words
  // at the next two falling edges. The link must be idle.
  task automatic write_ctrl_at(bit [31:0] value, int earliest, bit times[int], bit on_fourth, string what,
                               output int fourth);
    forever begin
      @(negedge link_clk);
      fourth = floor_of(($realtime + 5.0 * LINK_HALF_NS - edge_e_ns) / period_ns) + 4;
      if (fourth >= earliest && times.exists(on_fourth ? fourth : fourth + 1))
        break;
      if (!main_up || fourth > earliest + 80) begin
        fail($sformatf("bench: %s: no falling link_clk edge to aim the write from", what));
        break;
      end
    end
    #0.1;
    push_packet({PKT_WRITE, 20'h0, REG_CTRL}, value);
    wait_rx_taken(rx_pushed, what);
    ctrl_shadow = value & ~CTRL_SNAPSHOT;
    repeat (8) @(posedge clk);
  endtask

  // EC-2 with drops: four tap cycles in a row drop at the full queue of an
  // idle bank. The record of the first cycle's drops is taken two cycles
  // after its time, so the next two cycles' drops join it, and those of the
  // fourth cycle, one cycle after the take, start a second record with a
  // count of its own. With CTRL bit 4 set each record pulses once.
  task automatic drops_at_take(string where, int bank, bit pulses, inout int last_drop);
    int cycles[$];
    int dropped[int];
    int start;
    int from;
    int reading;
    collect_out_t written[$];
    bit want[int];

    from = capacity_seen.size();
    start = cycle + 8;
    drop_burst(bank, start, 3, cycles);
    burst_drop_cycles(where, cycles, dropped);
    if (dropped.size() != 4)
      fail($sformatf("bench: %s: drops in %0d tap cycles, four intended", where, dropped.size()));
    hold_pulses(start, start + FILL_CYCLES + 20);
    at = start + FILL_CYCLES + 3;
    drain();
    reading = check_drop_records(where, from, bank, cycles, written);
    if (written.size() != 2 || starts_after_take(written) != 1)
      fail($sformatf("bench: %s: the model gives %0d records, not two split at a take", where, written.size()));
    if (pulses)
      pulses_of(written, 0, 1 << 30, want);
    check_pulses(where, want, start, start + FILL_CYCLES + 20);
    foreach (dropped[tap])
      if (tap > last_drop)
        last_drop = tap;
    if (written.size() == 2)
      note($sformatf("%s: drop records of times %0d and %0d, counts %0d and %0d (reading %0d)", where,
                     written[0].at, written[1].at, written[0].count, written[1].count, reading));
  endtask

  // CTRL bit 2 clear with bit 4 set: a conflict and drops are counted, and
  // give neither a capacity record nor a pulse.
  task automatic no_records_no_pulses(string where, int bank, inout int last_drop);
    int cycles[$];
    int drops[2];
    int first_drop;
    int burst_last;
    int start;
    int from;
    txn_t holder;
    bit want[int];

    write_reg(REG_CTRL, 32'h13);
    read_counters();
    keep_counters();
    from = capacity_seen.size();
    start = cycle + 8;
    holder = scenario_txn(0);
    send_at(start - 4, req(OP_READ_SHARED, holder));
    drop_burst(bank, start, 3, cycles);
    send_at(start + FILL_CYCLES + 8, req(OP_READ_UNIQUE, make_txn(entry_mate(holder.line), 1)));
    hold_pulses(start, start + FILL_CYCLES + 40);
    at = start + FILL_CYCLES + 8;
    drain();
    check_pulses(where, want, start, start + FILL_CYCLES + 40);
    check_value({where, ": capacity records"}, capacity_seen.size(), from);
    read_counters();
    drops[0] = predict_drops(cycles, 4, 1, first_drop, burst_last);
    if (burst_last > last_drop)
      last_drop = burst_last;
    drops[1] = predict_drops(cycles, 3, 0, first_drop, burst_last);
    if (burst_last > last_drop)
      last_drop = burst_last;
    check_value({where, ": CONFLICTS"}, counter_delta(C_CONFLICTS), 1);
    if (counter_delta(C_EVENTS_DROPPED) != drops[0] && counter_delta(C_EVENTS_DROPPED) != drops[1])
      fail($sformatf("%s: EVENTS_DROPPED expected %0d (or %0d), seen %0d", where, drops[0], drops[1],
                     counter_delta(C_EVENTS_DROPPED)));
    keep_counters();
    write_reg(REG_CTRL, CTRL_RESET);
  endtask

  // EC-2 with conflicts. Three fault records of cycle f go to the store
  // ahead of a conflict record of bank X of the same cycle, so its take
  // starts in cycle f + 4 at the earliest, later when the record register
  // holds a record in a read slot (phase sets f modulo 8). Conflicts of X
  // every two cycles join the record up to its take cycle, and the next
  // starts a new record. A conflict of a second bank in cycle f shares the
  // pulse of cycle f + 1 with the faults.
  task automatic conflicts_at_take(string where, int phase, ref collect_out_t all_written[$]);
    txn_t holder;
    txn_t other;
    int banks[5];
    int c;
    int first_index;
    int from;
    collect_in_t inputs[$];
    collect_out_t written[$];
    bit want[int];

    for (int i = 0; i < 5; i++) begin
      scenario_bank = (scenario_bank + 1) % NUM_BANKS;
      banks[i] = scenario_bank;
    end
    holder = make_txn(fresh_line(banks[0]), 0);
    other = make_txn(fresh_line(banks[1]), 0);
    at = cycle + 8;
    step(req(OP_READ_SHARED, holder));
    step(req(OP_READ_SHARED, other));

    // c is even, and f = c + 7
    c = at + 16;
    c += (phase + 1 - c % 8 + 8) % 8;
    first_index = records_received;
    from = capacity_seen.size();
    send_at(c - 1, req(OP_READ_UNIQUE, make_txn(entry_mate(other.line), 1)));
    inputs.push_back('{banks[1], c + 7, 1, CAP_CONFLICT});
    for (int k = 0; k < 5; k++) begin
      send_at(c + 2 * k, req(OP_READ_UNIQUE, make_txn(entry_mate(holder.line), 1 + k % 3)));
      inputs.push_back('{banks[0], c + 2 * k + 7, 1, CAP_CONFLICT});
    end
    for (int channel = CH_SNP; channel <= CH_DAT; channel++) begin
      flit_t f;
      f = make_flit(channel, 4'h0, 1, ST_I, make_txn(fresh_line(banks[channel + 1]), 2));
      expect_at(c, bad_parity(f), CLASS_MALFORMED, 1, $sformatf("%s: fault in the cycle of two conflicts", where));
      inputs.push_back('{banks[channel + 1], c + 7, 1, 0});
    end
    void'(collect(inputs, last_bank(capacity_seen), last_bank(fault_seen), written));
    hold_pulses(c, c + 30);
    at = c + 8;
    drain();
    check_capacity_records(where, from, written);
    check_record_order(where, first_index, written);
    pulses_of(written, 0, 1 << 30, want);
    check_pulses(where, want, c, c + 30);
    foreach (written[i]) begin
      if (written[i].code != 0 && written[i].bank == banks[0])
        note($sformatf("%s: record of time %0d (f + %0d), count %0d, taken in f + %0d", where, written[i].at,
                       written[i].at - c - 7, written[i].count, written[i].taken - c - 7));
      all_written.push_back(written[i]);
    end
  endtask

  // Held-request overflows with CTRL bit 4 set: each overflow starts a
  // record of its own and pulses in the cycle after its check.
  task automatic overflow_pulses(string where, output int overflowed);
    localparam int LINES = 8;
    txn_t owners[LINES];
    txn_t waiting[LINES];
    int taps[LINES];
    int bank;
    int from;
    int first;
    int depth;
    collect_in_t inputs[$];
    collect_out_t written[$];
    bit want[int];

    scenario_bank = (scenario_bank + 1) % NUM_BANKS;
    bank = scenario_bank;
    from = capacity_seen.size();
    at = cycle + 8;
    first = at;
    for (int i = 0; i < LINES; i++) begin
      owners[i] = make_txn(fresh_line(bank), 0);
      waiting[i] = make_txn(owners[i].line, 1 + i % 3);
      step(req(OP_READ_SHARED, owners[i]));
      step(req(OP_READ_SHARED, waiting[i]));
      taps[i] = at;
    end
    hold_pulses(first, at + 20);
    drain();

    depth = LINES;
    overflowed = 0;
    for (int i = from; i < capacity_seen.size(); i++)
      for (int k = 0; k < LINES; k++)
        if (line_entry(waiting[k].line) == capacity_seen[i].r.entry && k < depth)
          depth = k;
    if (depth == 0 || depth == LINES) begin
      fail($sformatf("%s: no held-request overflow among %0d held requests in one bank", where, LINES));
    end else begin
      overflowed = LINES - depth;
      for (int k = depth; k < LINES; k++)
        inputs.push_back('{bank, taps[k] + 7 + (taps[k] & 1), 1, CAP_HELD_OVERFLOW});
      void'(collect(inputs, last_bank(capacity_seen), -1, written));
      check_capacity_records(where, from, written);
      pulses_of(written, 0, 1 << 30, want);
    end
    check_pulses(where, want, first, taps[LINES - 1] + 20);

    // every request is served
    at = cycle + 8;
    for (int i = 0; i < LINES; i++)
      step(dat(OP_COMP_DATA, ST_SC, owners[i]));
    for (int i = 0; i < LINES; i++)
      step(dat(OP_COMP_DATA, ST_UC, waiting[i]));
    drain();
  endtask

  // A capacity storm in every bank at once, with CTRL bit 4 set. Each bank
  // holds one open line and takes a conflicting request every 16 cycles,
  // and a fault a cycle keeps the store busy for a while, so that the
  // records of all banks wait and merge together. The records, their order
  // among the fault records and every pulse follow the model.
  task automatic capacity_storm_every_bank();
    localparam int ROUNDS = 10;
    localparam int FAULTS_FROM = 40;
    localparam int FAULT_CYCLES = 32;
    txn_t holders[NUM_BANKS];
    int storm_at;
    int first_index;
    int from;
    int most;
    int high;
    collect_in_t inputs[$];
    collect_out_t written[$];
    bit want[int];

    write_reg(REG_CTRL, CTRL_PULSES);
    read_counters();
    keep_counters();
    storm_at = cycle + 8;
    for (int b = 0; b < NUM_BANKS; b++) begin
      holders[b] = make_txn(fresh_line(b), 0);
      send_at(storm_at + b, req(OP_READ_SHARED, holders[b]));
    end
    storm_at += NUM_BANKS + 16;
    first_index = records_received;
    from = capacity_seen.size();
    for (int k = 0; k < ROUNDS * NUM_BANKS; k++) begin
      int tap;
      int bank;
      tap = storm_at + k;
      bank = k % NUM_BANKS;
      send_at(tap, req(OP_READ_UNIQUE, make_txn(entry_mate(holders[bank].line), 1 + k % 3)));
      inputs.push_back('{bank, tap + 7 + (tap & 1), 1, CAP_CONFLICT});
      if (k >= FAULTS_FROM && k < FAULTS_FROM + FAULT_CYCLES) begin
        bank = (k + NUM_BANKS / 2) % NUM_BANKS;
        expect_at(tap, bad_parity(snp(OP_SNP_SHARED, 2, make_txn(fresh_line(bank), 1))), CLASS_MALFORMED, 1,
                  "fault among the conflicts of every bank");
        inputs.push_back('{bank, tap + 7 + (tap & 1), 1, 0});
      end
    end
    most = collect(inputs, last_bank(capacity_seen), last_bank(fault_seen), written);
    if (most != NUM_BANKS)
      fail($sformatf("bench: capacity storm: at most %0d banks wait with a capacity record at once", most));
    high = storm_at + ROUNDS * NUM_BANKS + 12;
    hold_pulses(storm_at, high);
    at = storm_at + ROUNDS * NUM_BANKS;
    drain(6000);
    check_capacity_records("capacity storm", from, written);
    check_record_order("capacity storm", first_index, written);
    pulses_of(written, 0, 1 << 30, want);
    check_pulses("capacity storm", want, storm_at, high);
    read_counters();
    check_value("capacity storm: CONFLICTS", counter_delta(C_CONFLICTS), ROUNDS * NUM_BANKS);
    check_value("capacity storm: FAULTS", counter_delta(C_FAULTS), FAULT_CYCLES);
    check_value("capacity storm: RECORDS_LOST", counter_delta(C_RECORDS_LOST), 0);
    check_value("capacity storm: REPORTS_LOST", counter_delta(C_REPORTS_LOST), 0);
    note($sformatf("capacity storm: %0d conflicts in %0d capacity records, %0d of them started in the cycle after a take",
                   ROUNDS * NUM_BANKS, capacity_seen.size() - from, starts_after_take(written)));
    write_reg(REG_CTRL, CTRL_RESET);
  endtask

  // CTRL writes that take effect in the cycle of a capacity record. A drop
  // storm in one bank under its mark gives a record every three cycles. Bit
  // 4 is set by a write that meets a record's time if it lands at the fourth
  // clk edge, and cleared by one that does so at the fifth, so that one of
  // the two takes effect in the cycle of a record. SNAP_CYCLE gives the edge
  // of each, and a record pulses exactly when bit 4 is set in its cycle.
  task automatic pulse_enable_mid_storm(int bank);
    localparam int TAIL = 200;
    int cycles[$];
    int dropped[int];
    int start;
    int from;
    int reading;
    int aimed[2];
    int landed[2];
    bit [31:0] value;
    bit times[int];
    collect_in_t inputs[$];
    collect_out_t written[$];
    bit want[int];

    from = capacity_seen.size();
    start = cycle + 8;
    drop_burst(bank, start, TAIL, cycles);
    burst_drop_cycles("CTRL bit 4 in a drop storm", cycles, dropped);
    foreach (dropped[tap])
      inputs.push_back('{bank, tap + 4, dropped[tap], CAP_DROPPED});
    void'(collect(inputs, -1, -1, written));
    hold_pulses(start, start + FILL_CYCLES + TAIL + 12);

    foreach (written[i])
      times[written[i].at] = 1;
    write_ctrl_at(CTRL_PULSES | CTRL_SNAPSHOT, start + 40, times, 1, "CTRL bit 4 set in a drop storm", aimed[0]);
    read_reg(REG_SNAP_CYCLE, value);
    landed[0] = value + 1;
    write_ctrl_at(CTRL_RESET | CTRL_SNAPSHOT, cycle + 24, times, 0, "CTRL bit 4 cleared in a drop storm", aimed[1]);
    if (aimed[1] > start + FILL_CYCLES + TAIL - 12)
      fail("bench: CTRL bit 4 in a drop storm: the storm ends before the second write");
    read_reg(REG_SNAP_CYCLE, value);
    landed[1] = value + 1;
    at = start + FILL_CYCLES + TAIL;
    drain();

    reading = check_drop_records("CTRL bit 4 in a drop storm", from, bank, cycles, written);
    pulses_of(written, landed[0], landed[1] - 1, want);
    check_pulses("CTRL bit 4 in a drop storm", want, start, start + FILL_CYCLES + TAIL + 12);
    for (int i = 0; i < 2; i++) begin
      string change;
      string place;
      check_range("CTRL bit 4 in a drop storm: edge of the write", landed[i], aimed[i], aimed[i] + 1);
      change = i == 0 ? "set" : "cleared";
      place = times.exists(landed[i]) ? "the time of a capacity record" : "no capacity record's time";
      note($sformatf("CTRL bit 4 %s from cycle %0d, %s", change, landed[i], place));
    end
  endtask

  task automatic test_capacity();
    localparam int T = 2;
    txn_t a;
    txn_t b;
    txn_t c;
    txn_t probe;
    int conflict_at;
    int burst_at;
    int burst_events;
    int burst_bank;
    int drops;
    int marked;
    bit [31:0] status;
    txn_t burst_lines[$];
    int burst_cycles[$];
    int predicted;
    int predicted_early;
    int first_drop;
    int last_drop;
    int first_drop_early;
    int last_drop_early;
    int cap_first;
    int cap_sum;
    int mark_set;
    int overflowed;
    collect_out_t written[$];
    collect_out_t all_written[$];
    bit want[int];

    // The burst comes first, under the bank marks of the reset, as drops
    // are handled whatever the marks. One wait then ends both marks.
    write_reg(REG_TIMEOUT, T);
    wait_until(FIRST_TAKEN + 4);
    capacity_allowed = 1;
    read_counters();
    keep_counters();

    // full queue: four flits a cycle to one bank
    scenario_bank = (scenario_bank + 1) % NUM_BANKS;
    burst_bank = scenario_bank;
    for (int i = 0; i < 19; i++)
      burst_lines.push_back(make_txn(fresh_line(burst_bank), i % 4));
    burst_at = cycle + 8;
    burst_events = 0;
    for (int k = 0; k < 19; k++) begin
      if (k < 16) begin
        send_at(burst_at + k, req(OP_READ_SHARED, burst_lines[k]));
        burst_cycles.push_back(burst_at + k);
      end
      if (k >= 1 && k < 17) begin
        send_at(burst_at + k, snp(OP_SNP_SHARED, (burst_lines[k - 1].requester + 1) % 4, burst_lines[k - 1]));
        burst_cycles.push_back(burst_at + k);
      end
      if (k >= 2 && k < 18) begin
        send_at(burst_at + k, rsp(OP_SNP_RESP, (burst_lines[k - 2].requester + 1) % 4, ST_I, burst_lines[k - 2]));
        burst_cycles.push_back(burst_at + k);
      end
      if (k >= 3) begin
        send_at(burst_at + k, dat(OP_COMP_DATA, ST_UC, burst_lines[k - 3]));
        burst_cycles.push_back(burst_at + k);
      end
    end
    burst_events = burst_cycles.size();
    predicted = predict_drops(burst_cycles, 4, 1, first_drop, last_drop);
    predicted_early = predict_drops(burst_cycles, 3, 0, first_drop_early, last_drop_early);
    wait_until(burst_at + 22);
    read_reg(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("capacity: STATUS %h during the bank mark, bit 0 expected set", status));

    // no fault under the bank mark
    probe = make_txn(fresh_line(burst_bank), 1);
    at = cycle + 4;
    step(snp(OP_SNP_SHARED, 2, probe));
    drain();
    read_counters();
    drops = counter_delta(C_EVENTS_DROPPED);
    marked = counter_delta(C_EVENTS_MARKED);
    note($sformatf("capacity: burst of %0d events to bank %0d from cycle %0d, %0d dropped (%0d from cycle %0d, or %0d from cycle %0d expected), %0d marked",
                   burst_events, burst_bank, burst_at, drops, predicted, first_drop, predicted_early, first_drop_early, marked));
    if (drops != predicted && drops != predicted_early)
      fail($sformatf("capacity: EVENTS_DROPPED after the burst: expected %0d (or %0d), seen %0d",
                     predicted, predicted_early, drops));
    if (drops == predicted_early && (drops != predicted || cap_first_time(burst_bank) == first_drop_early + 4)) begin
      first_drop = first_drop_early;
      last_drop = last_drop_early;
    end
    check_value("capacity: FAULTS under the bank mark", counter_delta(C_FAULTS), 0);
    if (marked < 1)
      fail("capacity: EVENTS_MARKED did not count the probe under the bank mark");
    cap_sum = 0;
    cap_first = -1;
    foreach (capacity_seen[i])
      if (capacity_seen[i].r.code == CAP_DROPPED) begin
        cap_sum += capacity_seen[i].r.count;
        check_value("capacity: drop record bank", capacity_seen[i].r.bank, burst_bank);
        if (cap_first < 0)
          cap_first = capacity_seen[i].r.stamp;
      end
    check_value("capacity: drop record counts against EVENTS_DROPPED", cap_sum, drops);
    check_value("capacity: time of the first drop record (tap cycle + 4)", cap_first, first_drop + 4);
    keep_counters();

    // EC-2 with CTRL bit 4 clear, as in revision 1: the burst's drops join
    // a record up to its take cycle, and the next starts a new record.
    void'(check_drop_records("capacity: burst records", 0, burst_bank, burst_cycles, written));
    drops_at_take("capacity: drops at a take, bit 4 clear", (burst_bank + 1) % NUM_BANKS, 0, last_drop);
    write_reg(REG_CTRL, CTRL_PULSES);
    drops_at_take("capacity: drops at a take, bit 4 set", (burst_bank + 2) % NUM_BANKS, 1, last_drop);
    no_records_no_pulses("capacity: bit 4 with capacity records off", (burst_bank + 3) % NUM_BANKS, last_drop);
    read_counters();
    keep_counters();

    // the bank mark has ended: the bank faults again, and no entry left
    // open by the drops times out
    wait_until(bank_mark_end(last_drop + 4, T));
    read_reg(REG_STATUS, status);
    check_value("capacity: STATUS after the marks ended", status, 0);
    probe = make_txn(fresh_line(burst_bank), 1);
    at = cycle + 4;
    step_fault(snp(OP_SNP_SHARED, 2, probe), CLASS_UNEXPECTED, 1, "snoop after the bank mark ended");
    drain();
    read_counters();
    keep_counters();

    // capacity conflict: the holding line is still judged
    cap_sum = capacity_seen.size();
    at = cycle + 8;
    a = scenario_txn(0);
    b = make_txn(entry_mate(a.line), 1);
    step(req(OP_READ_SHARED, a));
    step(req(OP_READ_UNIQUE, b));
    conflict_at = at;
    step(snp(OP_SNP_SHARED, 1, a));
    step_fault(rsp(OP_SNP_RESP, 1, ST_UC, a), CLASS_LEGALITY, 1, "holding line judged under a conflict mark");
    drain();
    check_conflict_record("capacity", cap_sum, b, OP_READ_UNIQUE, conflict_at);

    // Would-be faults of other lines restart the conflict mark, and the
    // holding line is judged all the same.
    at = cycle + 8;
    a = scenario_txn(0);
    b = make_txn(entry_mate(a.line), 1);
    c = make_txn(entry_mate(a.line), 2);
    step(req(OP_READ_SHARED, a));
    step(req(OP_READ_SHARED, b));
    conflict_at = at;
    step(snp(OP_SNP_UNIQUE, 2, b));
    step(dat(OP_COMP_DATA, ST_UC, c));
    step(snp(OP_SNP_SHARED, 1, a));
    step_fault(rsp(OP_SNP_RESP, 1, ST_UD, a), CLASS_LEGALITY, 1,
               "holding line judged after other lines' events restarted the conflict mark");
    drain();
    check_conflict_record("capacity", cap_sum + 1, b, OP_READ_SHARED, conflict_at);

    // The fault mark has ended, and a larger TIMEOUT does not revive it:
    // the same entry faults again. TIMEOUT is raised soon after the end,
    // before a sweep is likely to have visited the entry.
    mark_set = fault_seen[fault_seen.size() - 1].r.stamp;
    wait_until(mark_set + 64 * (T + 1) + 2);
    write_reg(REG_TIMEOUT, 300);
    at = cycle + 8;
    step_fault(snp(OP_SNP_SHARED, 3, b), CLASS_UNEXPECTED, 1, "snoop after the entry mark ended");
    drain();
    write_reg(REG_TIMEOUT, T);
    read_counters();
    check_value("capacity: CONFLICTS", counter_delta(C_CONFLICTS), 2);
    check_value("capacity: EVENTS_MARKED under the conflict mark", counter_delta(C_EVENTS_MARKED), 2);
    check_value("capacity: FAULTS", counter_delta(C_FAULTS), 3);
    keep_counters();

    // a conflict counted without a record when capacity records are off
    write_reg(REG_CTRL, 32'h3);
    a = scenario_txn(0);
    b = make_txn(entry_mate(a.line), 1);
    cap_sum = capacity_seen.size();
    at = cycle + 4;
    step(req(OP_READ_SHARED, a));
    step(req(OP_READ_SHARED, b));
    step(dat(OP_COMP_DATA, ST_SC, a));
    drain();
    check_value("capacity: capacity records while disabled", capacity_seen.size(), cap_sum);

    // a conflict counted and recorded with the check enable off
    write_reg(REG_CTRL, 32'h6);
    a = scenario_txn(0);
    b = make_txn(entry_mate(a.line), 2);
    at = cycle + 4;
    step(req(OP_READ_SHARED, a));
    step(req(OP_READ_UNIQUE, b));
    conflict_at = at;
    step(dat(OP_COMP_DATA, ST_SC, a));
    drain();
    check_conflict_record("capacity with checking off", cap_sum, b, OP_READ_UNIQUE, conflict_at);
    write_reg(REG_CTRL, CTRL_RESET);
    read_counters();
    check_value("capacity: CONFLICTS with records or checking off", counter_delta(C_CONFLICTS), 2);
    check_value("capacity: FAULTS at the end", counter_delta(C_FAULTS), 0);
    keep_counters();

    // CTRL bit 4 with no marks: a conflict pulses in the cycle after its
    // check. The lines opened from here on stay open, so TIMEOUT is raised
    // for the rest of the run.
    write_reg(REG_TIMEOUT, 300);
    write_reg(REG_CTRL, CTRL_PULSES);
    a = scenario_txn(0);
    b = make_txn(entry_mate(a.line), 1);
    cap_sum = capacity_seen.size();
    at = cycle + 8;
    step(req(OP_READ_SHARED, a));
    step(req(OP_READ_UNIQUE, b));
    conflict_at = at;
    hold_pulses(conflict_at, conflict_at + 20);
    drain();
    check_conflict_record("capacity with bit 4", cap_sum, b, OP_READ_UNIQUE, conflict_at);
    want[conflict_at + 8 + (conflict_at & 1)] = 1;
    check_pulses("capacity: conflict with bit 4", want, conflict_at, conflict_at + 20);

    // EC-2 with conflicts held behind faults, at each phase of the read slot
    for (int phase = 1; phase < 8; phase += 2)
      conflicts_at_take($sformatf("capacity: conflicts at a take, f mod 8 = %0d", phase), phase, all_written);
    cap_sum = 0;
    foreach (all_written[i])
      if (all_written[i].count > 1)
        cap_sum++;
    if (starts_after_take(all_written) == 0 || cap_sum == 0)
      fail($sformatf("bench: conflicts at a take: %0d merged records, %0d started in the cycle after a take",
                     cap_sum, starts_after_take(all_written)));

    overflow_pulses("capacity: held-request overflows with bit 4", overflowed);
    write_reg(REG_CTRL, CTRL_RESET);
    read_counters();
    check_value("capacity: CONFLICTS with bit 4", counter_delta(C_CONFLICTS), 1 + 4 * 6 + overflowed);
    check_value("capacity: FAULTS with bit 4", counter_delta(C_FAULTS), 4 * 3);
    check_value("capacity: RECORDS_LOST", counter_delta(C_RECORDS_LOST), 0);
  endtask

  // ---------------------------------------------------------------------
  // test: storm

  task automatic test_storm();
    localparam int CONFLICTS_SENT = 240;
    localparam int LEAD = 16;
    localparam int STORM_CYCLES = CONFLICTS_SENT + 2 * LEAD;
    localparam int CONFLICT_BANKS = 8;
    txn_t holders[$];
    int conflicts_per_bank[NUM_BANKS];
    int first_conflict_at[NUM_BANKS];
    int storm_at;
    int faults;
    int last_fault_index;
    int first_capacity_index;
    int records_before;
    int during_storm;
    int fault_banks;
    int bank;
    int written;
    bit [31:0] status;

    // The storm runs under the bank marks of the reset: parity errors are
    // judged and conflicts handled whatever the marks.
    wait_until(FIRST_TAKEN + 4);
    capacity_allowed = 1;
    fault_banks = NUM_BANKS - CONFLICT_BANKS;

    // one open line for each conflict, each on its own entry
    at = cycle + 8;
    for (int k = 0; k < CONFLICTS_SENT; k++) begin
      txn_t h;
      h = make_txn(fresh_line(fault_banks + k % CONFLICT_BANKS), 0);
      holders.push_back(h);
      at += 1;
      send_at(at, req(OP_READ_SHARED, h));
    end
    wait_until(at + 40);
    read_counters();
    keep_counters();

    // The storm: three faults a cycle in the fault banks, and from LEAD
    // cycles in a conflict a cycle in the others. The faults start first
    // and end last, so fault records are always waiting while the
    // conflicts come.
    storm_at = cycle + 8;
    for (int b = 0; b < NUM_BANKS; b++) begin
      conflicts_per_bank[b] = 0;
      first_conflict_at[b] = -1;
    end
    faults = 0;
    for (int k = 0; k < STORM_CYCLES; k++) begin
      if (k >= LEAD && k < LEAD + CONFLICTS_SENT) begin
        txn_t t;
        t = make_txn(entry_mate(holders[k - LEAD].line), 1);
        send_at(storm_at + k, req(OP_READ_UNIQUE, t));
        bank = line_bank(t.line, NUM_BANKS);
        conflicts_per_bank[bank]++;
        if (first_conflict_at[bank] < 0)
          first_conflict_at[bank] = storm_at + k;
      end
      for (int j = 0; j < 3; j++) begin
        flit_t f;
        txn_t v;
        v = make_txn(fresh_line((3 * k + j) % fault_banks), 1 + j);
        case (j)
          0: f = snp(OP_SNP_SHARED, 2, v);
          1: f = rsp(OP_SNP_RESP, 3, ST_I, v);
          default: f = dat(OP_COMP_DATA, ST_SC, v);
        endcase
        expect_at(storm_at + k, bad_parity(f), CLASS_MALFORMED, 1, "storm parity error");
        faults++;
      end
    end
    at = storm_at + STORM_CYCLES;
    wait_until(storm_at + 20);
    records_before = records_received;
    read_reg(REG_STATUS, status);
    wait_until(at + 8);
    during_storm = records_received - records_before;

    // Lost records are expected here, so unmatched storm faults are let go
    // and the counters account for them instead.
    forgive_outstanding(0);
    drain(6000);
    read_counters();
    show_counters("storm");
    check_value("storm: FAULTS", counter_delta(C_FAULTS), faults);
    check_value("storm: CONFLICTS", counter_delta(C_CONFLICTS), CONFLICTS_SENT);
    check_value("storm: TIMEOUTS", counter_delta(C_TIMEOUTS), 0);
    check_value("storm: EVENTS_DROPPED", counter_delta(C_EVENTS_DROPPED), 0);
    if (counter_delta(C_RECORDS_LOST) == 0)
      fail("storm: RECORDS_LOST stayed 0 while the banks raised records faster than the store takes them");
    if (counter_delta(C_REPORTS_LOST) == 0)
      fail("storm: REPORTS_LOST stayed 0 while records were written faster than the link reports them");
    if (status[1] !== 1'b1)
      fail($sformatf("storm: STATUS %h during the storm, bit 1 (a record was lost) expected set", status));
    written = counter_delta(C_RECORDS_WRITTEN);
    check_value("storm: fault records written", written - capacity_seen.size(), faults - counter_delta(C_RECORDS_LOST));
    check_value("storm: records reported and lost against RECORDS_WRITTEN",
                fault_seen.size() + capacity_seen.size() + counter_delta(C_REPORTS_LOST), written);

    // one capacity record per bank, after every fault record of the storm
    check_value("storm: capacity records", capacity_seen.size(), CONFLICT_BANKS);
    last_fault_index = 0;
    foreach (fault_seen[i])
      if (fault_seen[i].arrival_index > last_fault_index)
        last_fault_index = fault_seen[i].arrival_index;
    first_capacity_index = records_received + 1;
    foreach (capacity_seen[i]) begin
      record_t r;
      r = capacity_seen[i].r;
      if (capacity_seen[i].arrival_index < first_capacity_index)
        first_capacity_index = capacity_seen[i].arrival_index;
      check_value("storm: capacity record code", r.code, CAP_CONFLICT);
      if (r.bank < fault_banks || r.bank >= NUM_BANKS)
        fail($sformatf("storm: capacity record for bank %0d, which had no conflict", r.bank));
      else if (conflicts_per_bank[r.bank] < 0)
        fail($sformatf("storm: second capacity record for bank %0d", r.bank));
      else begin
        check_value($sformatf("storm: capacity record count of bank %0d", r.bank), r.count,
                    conflicts_per_bank[r.bank]);
        check_value($sformatf("storm: capacity record time of bank %0d", r.bank), r.stamp,
                    first_conflict_at[r.bank] + 7 + (first_conflict_at[r.bank] & 1));
        conflicts_per_bank[r.bank] = -1;
      end
    end
    if (first_capacity_index < last_fault_index)
      fail($sformatf("storm: a capacity record came as record %0d, before fault record %0d",
                     first_capacity_index, last_fault_index));

    // at least 60% of the link's rate of one packet in 15 ns
    if (during_storm < int'(0.6 * (STORM_CYCLES - 12) * period_ns / (12.0 * LINK_HALF_NS)))
      fail($sformatf("storm: only %0d records reported during the storm", during_storm));
    note($sformatf("storm: %0d faults, %0d fault records and %0d capacity records reported, %0d during the storm",
                   faults, fault_seen.size(), capacity_seen.size(), during_storm));

    // the lost-record bit stays until a main reset
    read_reg(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("storm: STATUS %h after the storm, bit 1 expected still set", status));
    main_reset();
    wait_until(FIRST_TAKEN + 4);
    read_reg(REG_STATUS, status);
    check_value("storm: STATUS after a main reset (banks marked, no record lost)", status, 1);
    drop_storm();
    capacity_storm_every_bank();
    pulse_enable_mid_storm(5);
  endtask

  // time of the first capacity record of a bank from a given record on
  function automatic int r_first_time(int bank, int from);
    for (int i = from; i < capacity_seen.size(); i++)
      if (capacity_seen[i].r.bank == bank)
        return capacity_seen[i].r.stamp;
    return -1;
  endfunction

  function automatic bit [39:0] line_in_bank(int bank);
    bit [39:0] line;
    for (int tries = 0; tries < 100000; tries++) begin
      line = random_line();
      if (line_bank(line, NUM_BANKS) == bank)
        return line;
    end
    fail("bench: no line found in a bank");
    return line;
  endfunction

  // Two flits a cycle to one bank overflow its queue, while parity errors
  // in eight other banks keep fault records waiting, so the bank's drop
  // record merges far more than 255 drops before the store takes it.
  task automatic drop_storm();
    localparam int LEAD = 12;
    localparam int BURST = 240;
    localparam int DROP_BANK = NUM_BANKS - 1;
    int start;
    int faults;
    int drops;
    int predicted;
    int predicted_early;
    int first_drop;
    int last_drop;
    int first_drop_early;
    int last_drop_early;
    int capacity_before;
    int burst_cycles[$];
    record_t r;

    read_counters();
    keep_counters();

    // every bank is still marked from the reset: a snoop on an idle line
    // raises no fault anywhere
    start = cycle + 8;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      send_at(start + bank, snp(OP_SNP_SHARED, 1, make_txn(line_in_bank(bank), 2)));
    at = start + NUM_BANKS;
    drain();
    read_counters();
    check_value("drop storm: snoops under the reset marks counted as marked", counter_delta(C_EVENTS_MARKED), NUM_BANKS);
    check_value("drop storm: faults under the reset marks", counter_delta(C_FAULTS), 0);
    keep_counters();

    capacity_before = capacity_seen.size();
    start = cycle + 8;
    faults = 0;
    for (int k = 0; k < BURST + 2 * LEAD; k++) begin
      txn_t t;
      t = make_txn(line_in_bank(k % 8), 1);
      expect_at(start + k, bad_parity(req(OP_READ_SHARED, t)), CLASS_MALFORMED, 1, "drop storm parity error");
      t = make_txn(line_in_bank((k + 4) % 8), 2);
      expect_at(start + k, bad_parity(dat(OP_COMP_DATA, ST_SC, t)), CLASS_MALFORMED, 1, "drop storm parity error");
      faults += 2;
      if (k >= LEAD && k < LEAD + BURST) begin
        t = make_txn(line_in_bank(DROP_BANK), 3);
        send_at(start + k, snp(OP_SNP_SHARED, 0, t));
        send_at(start + k, rsp(OP_SNP_RESP, 0, ST_I, t));
        burst_cycles.push_back(start + k);
        burst_cycles.push_back(start + k);
      end
    end
    predicted = predict_drops(burst_cycles, 4, 1, first_drop, last_drop);
    predicted_early = predict_drops(burst_cycles, 3, 0, first_drop_early, last_drop_early);
    at = start + BURST + 2 * LEAD;
    wait_until(at + 12);
    forgive_outstanding(0);
    drain(6000);
    read_counters();
    show_counters("drop storm");
    drops = counter_delta(C_EVENTS_DROPPED);
    note($sformatf("drop storm: %0d events to bank %0d, %0d dropped (%0d or %0d expected)", burst_cycles.size(),
                   DROP_BANK, drops, predicted, predicted_early));
    if (drops != predicted && drops != predicted_early)
      fail($sformatf("drop storm: EVENTS_DROPPED expected %0d (or %0d), seen %0d", predicted, predicted_early, drops));
    if (drops == predicted_early && (drops != predicted || r_first_time(DROP_BANK, capacity_before) == first_drop_early + 4))
      first_drop = first_drop_early;
    if (drops < 256)
      fail($sformatf("drop storm: only %0d drops, too few to fill a capacity record's count", drops));
    check_value("drop storm: FAULTS", counter_delta(C_FAULTS), faults);
    check_value("drop storm: CONFLICTS", counter_delta(C_CONFLICTS), 0);
    check_value("drop storm: EVENTS_DONE", counter_delta(C_EVENTS_DONE), faults + burst_cycles.size() - drops);
    check_value("drop storm: EVENTS_MARKED", counter_delta(C_EVENTS_MARKED), burst_cycles.size() - drops);
    check_value("drop storm: records written", counter_delta(C_RECORDS_WRITTEN),
                faults - counter_delta(C_RECORDS_LOST) + capacity_seen.size() - capacity_before);
    if (capacity_seen.size() != capacity_before + 1) begin
      fail($sformatf("drop storm: %0d capacity records, one expected", capacity_seen.size() - capacity_before));
      return;
    end
    r = capacity_seen[capacity_before].r;
    check_value("drop storm: capacity record code", r.code, CAP_DROPPED);
    check_value("drop storm: capacity record bank", r.bank, DROP_BANK);
    check_value("drop storm: capacity record count, saturated", r.count, 255);
    if (drops == predicted || drops == predicted_early)
      check_value("drop storm: capacity record time (tap cycle + 4)", r.stamp, first_drop + 4);
    drops_every_bank();
  endtask

  // Flits on idle lines of a bank that is marked, which are never faults.
  // REQ repeats one line from one cluster, so it raises no conflict.
  function automatic flit_t marked_filler(int channel, int bank, txn_t requester_line);
    txn_t t;
    t = make_txn(line_in_bank(bank), $urandom_range(7));
    case (channel)
      CH_REQ: return req(OP_READ_SHARED, requester_line);
      CH_SNP: return snp(OP_SNP_SHARED, (t.requester + 1) % 8, t);
      CH_RSP: return rsp(OP_SNP_RESP, (t.requester + 1) % 8, ST_I, t);
      default: return dat(OP_COMP_DATA, ST_SC, t);
    endcase
  endfunction

  // Drops in every bank under the marks of the reset. A short burst of four
  // flits a cycle into one bank at a time gives its drop records, with
  // their counts and the time of the first drop. Then four banks at a time
  // take one flit a cycle each for 240 cycles, so their queues stay full
  // and the drops count every forced sweep.
  task automatic drops_every_bank();
    localparam int BURST = 14;
    localparam int SPACING = 60;
    localparam int FLOOD = 240;
    int base;
    int capacity_before;
    int drops;
    int expected_drops[2];
    int first_drop[NUM_BANKS][2];
    int drops_of_bank[NUM_BANKS][2];
    int reading;
    int last_drop;
    txn_t requester_line[NUM_BANKS];

    read_counters();
    keep_counters();
    capacity_before = capacity_seen.size();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      requester_line[bank] = make_txn(fresh_line(bank), bank % 8);
    base = cycle + 8;
    expected_drops = '{0, 0};
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int cycles[$];
      for (int k = 0; k < BURST; k++)
        for (int channel = 0; channel < 4; channel++) begin
          send_at(base + SPACING * bank + k, marked_filler(channel, bank, requester_line[bank]));
          cycles.push_back(base + SPACING * bank + k);
        end
      drops_of_bank[bank][0] = predict_drops(cycles, 4, 1, first_drop[bank][0], last_drop);
      drops_of_bank[bank][1] = predict_drops(cycles, 3, 0, first_drop[bank][1], last_drop);
      expected_drops[0] += drops_of_bank[bank][0];
      expected_drops[1] += drops_of_bank[bank][1];
    end
    at = base + SPACING * NUM_BANKS;
    drain();
    read_counters();
    drops = counter_delta(C_EVENTS_DROPPED);
    note($sformatf("drops in every bank: %0d dropped (%0d or %0d expected)", drops, expected_drops[0], expected_drops[1]));
    reading = drops == expected_drops[0] ? 0 : 1;
    if (drops != expected_drops[reading])
      fail($sformatf("drops in every bank: EVENTS_DROPPED expected %0d (or %0d), seen %0d",
                     expected_drops[0], expected_drops[1], drops));
    check_value("drops in every bank: CONFLICTS", counter_delta(C_CONFLICTS), 0);
    check_value("drops in every bank: FAULTS", counter_delta(C_FAULTS), 0);
    check_value("drops in every bank: REPORTS_LOST", counter_delta(C_REPORTS_LOST), 0);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int count;
      int first_time;
      count = 0;
      first_time = -1;
      for (int i = capacity_before; i < capacity_seen.size(); i++)
        if (capacity_seen[i].r.bank == bank) begin
          check_value($sformatf("drops in bank %0d: record code", bank), capacity_seen[i].r.code, CAP_DROPPED);
          count += capacity_seen[i].r.count;
          if (first_time < 0)
            first_time = capacity_seen[i].r.stamp;
        end
      check_value($sformatf("drops in bank %0d: record counts", bank), count, drops_of_bank[bank][reading]);
      if (first_time != first_drop[bank][reading] + 4 && first_time != first_drop[bank][1 - reading] + 4)
        fail($sformatf("drops in bank %0d: first record time %0d, expected %0d (tap cycle + 4)", bank, first_time,
                       first_drop[bank][reading] + 4));
    end
    keep_counters();

    // four full queues at a time
    base = cycle + 8;
    expected_drops = '{0, 0};
    for (int group = 0; group < NUM_BANKS / 4; group++)
      for (int channel = 0; channel < 4; channel++) begin
        int bank;
        int cycles[$];
        bank = 4 * group + channel;
        for (int k = 0; k < FLOOD; k++) begin
          send_at(base + FLOOD * group + k, marked_filler(channel, bank, requester_line[bank]));
          cycles.push_back(base + FLOOD * group + k);
        end
        expected_drops[0] += predict_drops(cycles, 4, 1, first_drop[bank][0], last_drop);
        expected_drops[1] += predict_drops(cycles, 3, 0, first_drop[bank][1], last_drop);
      end
    at = base + FLOOD * NUM_BANKS / 4;
    drain(6000);
    read_counters();
    show_counters("full queues");
    drops = counter_delta(C_EVENTS_DROPPED);
    note($sformatf("full queues: %0d dropped (%0d or %0d expected)", drops, expected_drops[0], expected_drops[1]));
    if (drops != expected_drops[0] && drops != expected_drops[1])
      fail($sformatf("full queues: EVENTS_DROPPED expected %0d (or %0d), seen %0d",
                     expected_drops[0], expected_drops[1], drops));
    check_value("full queues: EVENTS_DONE + EVENTS_DROPPED against flits taken",
                counter_value[C_EVENTS_DONE] + counter_value[C_EVENTS_DROPPED], events_taken);
    check_value("full queues: FAULTS", counter_delta(C_FAULTS), 0);
    sweep_cadence_every_bank(requester_line);
  endtask

  // Flood length, from shortest on, for one flit a cycle into an idle bank
  // from cycle start. Both readings of predict_drops give the same drops
  // there, and a forced sweep after other event issues instead of
  // FORCE_AFTER gives other drops under either reading.
  function automatic int cadence_flood(int start, int shortest, int other);
    int cycles[$];
    int first_drop;
    int last_drop;
    for (int length = shortest; length < shortest + 128; length++) begin
      int right[2];
      int wrong[2];
      cycles.delete();
      for (int k = 0; k < length; k++)
        cycles.push_back(start + k);
      right[0] = predict_drops(cycles, 4, 1, first_drop, last_drop);
      right[1] = predict_drops(cycles, 3, 0, first_drop, last_drop);
      wrong[0] = predict_drops(cycles, 4, 1, first_drop, last_drop, other);
      wrong[1] = predict_drops(cycles, 3, 0, first_drop, last_drop, other);
      if (right[0] == right[1] && wrong[0] != right[0] && wrong[1] != right[0])
        return length;
    end
    fail($sformatf("bench: no flood from cycle %0d tells a forced sweep after %0d issues from one after %0d",
                   start, other, FORCE_AFTER));
    return shortest;
  endfunction

  // Forced-sweep cadence in every bank, still under the marks. Four banks
  // at a time take one flit a cycle each, one bank a tap, in two floods of
  // at least 300 cycles, so each queue stays full for more than 100 issue
  // slots with several forced sweeps among them. The first flood ends where
  // a sweep one slot late changes the drops, the second where one slot
  // early does, and the queues empty between the two. The requests reuse
  // the lines already open, so that they raise no conflict.
  //
  // Capacity records are off, which keeps the link free for the counter
  // reads; drops are counted all the same.
  task automatic sweep_cadence_every_bank(txn_t requester_line[NUM_BANKS]);
    localparam int SHORTEST = 300;
    localparam int GAP = 2 * QUEUE_DEPTH + 40;
    int begins[2];
    int lengths[2];
    int expected[2];
    int sent;
    int drops;
    int capacity_before;
    string where;

    write_reg(REG_CTRL, 32'h3);
    capacity_before = capacity_seen.size();
    read_counters();
    keep_counters();
    for (int group = 0; group < NUM_BANKS / 4; group++) begin
      where = $sformatf("sweep cadence, banks %0d to %0d", 4 * group, 4 * group + 3);

      // late sweep, then early sweep
      begins[0] = cycle + 8;
      lengths[0] = cadence_flood(begins[0], SHORTEST, FORCE_AFTER + 1);
      begins[1] = begins[0] + lengths[0] + GAP;
      lengths[1] = cadence_flood(begins[1], SHORTEST, FORCE_AFTER - 1);
      expected = '{0, 0};
      sent = 0;
      for (int channel = 0; channel < 4; channel++) begin
        int bank;
        int cycles[$];
        int first_drop;
        int last_drop;
        bank = 4 * group + channel;
        for (int flood = 0; flood < 2; flood++)
          for (int k = 0; k < lengths[flood]; k++) begin
            send_at(begins[flood] + k, marked_filler(channel, bank, requester_line[bank]));
            cycles.push_back(begins[flood] + k);
          end
        expected[0] += predict_drops(cycles, 4, 1, first_drop, last_drop);
        expected[1] += predict_drops(cycles, 3, 0, first_drop, last_drop);
        sent += cycles.size();
      end
      at = begins[1] + lengths[1];
      drain();

      // drops of the group
      read_counters();
      drops = counter_delta(C_EVENTS_DROPPED);
      note($sformatf("%s: floods of %0d and %0d cycles, %0d dropped (%0d or %0d expected)", where,
                     lengths[0], lengths[1], drops, expected[0], expected[1]));
      if (drops != expected[0] && drops != expected[1])
        fail($sformatf("%s: EVENTS_DROPPED expected %0d (or %0d) with a forced sweep after %0d event issues, seen %0d",
                       where, expected[0], expected[1], FORCE_AFTER, drops));
      check_value({where, ": EVENTS_DONE + EVENTS_DROPPED against flits sent"},
                  counter_delta(C_EVENTS_DONE) + drops, sent);
      check_value({where, ": FAULTS"}, counter_delta(C_FAULTS), 0);
      check_value({where, ": CONFLICTS"}, counter_delta(C_CONFLICTS), 0);
      keep_counters();
    end
    check_value("sweep cadence: capacity records while they are disabled", capacity_seen.size(), capacity_before);
    write_reg(REG_CTRL, CTRL_RESET);
  endtask

  // ---------------------------------------------------------------------
  // reserved bits of configuration packets

  typedef struct {
    bit [31:0] word0;
    bit [31:0] word1;
  } config_packet_t;

  // Every reserved bit, one at a time, the five kinds taken in turn. A
  // malformed write carries a field value that differs from the register's,
  // so that applying it would show.
  function automatic void reserved_packets(ref config_packet_t packets[$]);
    config_packet_t kinds[5][$];
    for (int b = 8; b < 28; b++) begin
      kinds[0].push_back('{{PKT_WRITE, 20'(1 << (b - 8)), (b % 2) ? REG_CTRL : REG_TIMEOUT}, 32'h8});
      kinds[1].push_back('{{PKT_READ, 20'(1 << (b - 8)), REG_CONFIG}, 32'h0});
    end
    for (int b = CTRL_WIDTH; b < 32; b++)
      kinds[2].push_back('{{PKT_WRITE, 20'h0, REG_CTRL}, (32'h1 << b) | ((b % 2) ? 32'h8 : 32'h0)});
    for (int b = TIMEOUT_WIDTH; b < 32; b++)
      kinds[3].push_back('{{PKT_WRITE, 20'h0, REG_TIMEOUT}, 32'h1 << b});
    for (int b = 0; b < 32; b++)
      kinds[4].push_back('{{PKT_READ, 20'h0, REG_CONFIG}, 32'h1 << b});
    for (int round = 0; round < 32; round++)
      for (int kind = 0; kind < 5; kind++)
        if (round < kinds[kind].size())
          packets.push_back(kinds[kind][round]);
  endfunction

  // Each malformed packet is followed at once by a good one. A malformed
  // write is followed by a read of its register, and a malformed read by
  // a write of TIMEOUT or CTRL or by a read of SNAP_CYCLE or ID in turn.
  // Malformed reads address CONFIG, which no good read here does, so an
  // answer to one shows as a register packet of the wrong address.
  task automatic reserved_bits(int timeout_now, inout int rx_errors);
    config_packet_t packets[$];
    bit [31:0] ctrl_value;
    bit [31:0] timeout_value;
    bit [31:0] snap_value;
    bit [31:0] value;
    int tickets[$];
    bit [31:0] wants[$];
    string whats[$];
    int registers_before;
    int turn;

    read_reg(REG_SNAP_CYCLE, snap_value);
    ctrl_value = ctrl_shadow;
    timeout_value = timeout_now;
    registers_before = registers_received;
    reserved_packets(packets);

    turn = 0;
    foreach (packets[i]) begin
      config_packet_t bad;
      string what;
      bad = packets[i];
      what = $sformatf("after malformed packet %h %h", bad.word0, bad.word1);
      if (bad.word0[31:28] == PKT_WRITE && bad.word0[7:0] == REG_CTRL) begin
        bad.word1[2:0] = ~ctrl_value[2:0];
        bad.word1[4] = ~ctrl_value[4];
      end
      else if (bad.word0[31:28] == PKT_WRITE)
        bad.word1[13:0] = timeout_value[13:0] ^ 14'h1555;
      push_packet(bad.word0, bad.word1);

      if (bad.word0[31:28] == PKT_WRITE) begin
        tickets.push_back(post_read(bad.word0[7:0]));
        wants.push_back(bad.word0[7:0] == REG_CTRL ? ctrl_value : timeout_value);
        whats.push_back({bad.word0[7:0] == REG_CTRL ? "CTRL " : "TIMEOUT ", what});
      end else begin
        case (turn % 4)
          0: begin
            timeout_value = 2 + (timeout_value + 5) % 40;
            push_packet({PKT_WRITE, 20'h0, REG_TIMEOUT}, timeout_value);
          end
          1: begin
            tickets.push_back(post_read(REG_SNAP_CYCLE));
            wants.push_back(snap_value);
            whats.push_back({"SNAP_CYCLE ", what});
          end
          2: begin
            ctrl_value = ((ctrl_value + 3) & 7) | (~ctrl_value & 32'h10);
            push_packet({PKT_WRITE, 20'h0, REG_CTRL}, ctrl_value);
          end
          default: begin
            tickets.push_back(post_read(REG_ID));
            wants.push_back(ID_VALUE);
            whats.push_back({"ID ", what});
          end
        endcase
        turn++;
      end
    end
    rx_errors += packets.size();

    foreach (tickets[i]) begin
      wait_answer(tickets[i], value, whats[i]);
      if (value !== wants[i])
        fail($sformatf("link: %s: expected %h, seen %h", whats[i], wants[i], value));
    end
    wait_rx_taken(rx_pushed, "packets with reserved bits");
    repeat (100) @(negedge link_clk);
    check_value("link: register packets for the good reads among malformed packets",
                registers_received - registers_before, tickets.size());
    expect_reg(REG_CTRL, ctrl_value, "CTRL after the last good write among malformed packets");
    expect_reg(REG_TIMEOUT, timeout_value, "TIMEOUT after the last good write among malformed packets");
    write_reg(REG_CTRL, CTRL_RESET);
    write_reg(REG_TIMEOUT, timeout_now);
  endtask

  // ---------------------------------------------------------------------
  // test: link

  task automatic test_link();
    bit [31:0] value;
    bit [31:0] config_word;
    bit [7:0] unused[6];
    int rx_errors;
    int first;
    txn_t t;
    int tickets[3];
    int ticket;
    int records_before;
    int packets_before;

    // right after reset every bank is marked
    wait_until(CLEAR_CYCLES + 4);
    read_reg(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("link: STATUS %h right after the main reset, bit 0 expected set (every bank marked)", value));

    // registers at their reset values, counters before any snapshot
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL at reset");
    expect_reg(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT at reset");
    expect_reg(REG_ID, ID_VALUE, "ID");
    config_word = {8'h0, 8'(SCAN_CHAINS), 8'(QUEUE_DEPTH), 3'h0, 5'(NUM_BANKS)};
    expect_reg(REG_CONFIG, config_word, "CONFIG");
    for (int i = 0; i < NUM_COUNTERS; i++)
      expect_reg(REG_SNAP_CYCLE + 8'(i), 0, {counter_name(i), " before any snapshot"});
    unused = '{8'h05, 8'h0F, 8'h1B, 8'h20, 8'h80, 8'hFF};
    foreach (unused[i])
      expect_reg(unused[i], 0, "unused address");

    // writes and read-back
    write_reg(REG_TIMEOUT, 32'h1234);
    expect_reg(REG_TIMEOUT, 32'h1234, "TIMEOUT after a write");
    write_reg(REG_TIMEOUT, 32'h3fff);
    expect_reg(REG_TIMEOUT, 32'h3fff, "TIMEOUT after writing all ones");
    write_reg(REG_CTRL, 32'hf);
    expect_reg(REG_CTRL, 32'h7, "CTRL after a write with snapshot");
    write_reg(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, "CTRL after writing 0");
    write_reg(REG_CTRL, CTRL_PULSES | CTRL_SNAPSHOT);
    expect_reg(REG_CTRL, CTRL_PULSES, "CTRL after a write of bit 4 with snapshot");
    write_reg(REG_CTRL, 32'h10);
    expect_reg(REG_CTRL, 32'h10, "CTRL with bit 4 alone");
    write_reg(REG_CTRL, CTRL_RESET);
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after bit 4 is cleared");
    write_reg(REG_TIMEOUT, 1);

    // discarded packets: undefined types, and writes to any address but
    // CTRL and TIMEOUT
    push_packet({4'h0, 20'h0, REG_TIMEOUT}, 32'h55);
    push_packet({4'h3, 20'h0, REG_TIMEOUT}, 32'h55);
    push_packet({4'h4, 20'h0, REG_CTRL}, 32'h0);
    push_packet({4'h7, 20'h0, REG_TIMEOUT}, 32'h55);
    push_packet({4'hf, 20'h0, REG_CTRL}, 32'h0);
    push_packet({PKT_WRITE, 20'h0, REG_STATUS}, 32'h3);
    push_packet({PKT_WRITE, 20'h0, REG_ID}, 32'h0);
    push_packet({PKT_WRITE, 20'h0, REG_CONFIG}, 32'h0);
    push_packet({PKT_WRITE, 20'h0, REG_EVENTS_DONE}, 32'h1234);
    push_packet({PKT_WRITE, 20'h0, REG_RX_ERRORS}, 32'h0);
    push_packet({PKT_WRITE, 20'h0, 8'h05}, 32'h1);
    push_packet({PKT_WRITE, 20'h0, 8'h20}, 32'h1);
    rx_errors = 12;
    wait_rx_taken(rx_pushed, "discarded packets");
    expect_reg(REG_TIMEOUT, 1, "TIMEOUT after discarded packets");
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after discarded packets");
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_CONFIG, config_word, "CONFIG after a write");
    reserved_bits(1, rx_errors);
    read_counters();
    check_value("link: RX_ERRORS", counter_value[C_RX_ERRORS], rx_errors);
    check_value("link: EVENTS_DONE after a write to it", counter_value[C_EVENTS_DONE], 0);

    // The bank marks of the reset are still in force, so the records here
    // come from parity errors, which are judged whatever the marks.

    // island holds link_tx_ready low for 2,000 link cycles
    tx_hold = 1;
    records_before = records_received;
    packets_before = packets_received;
    at = cycle + 4;
    for (int i = 0; i < 20; i++) begin
      at += 20;
      expect_at(at, bad_parity(dat(OP_COMP_DATA, ST_SC, scenario_txn(i % 4))), CLASS_MALFORMED, 1,
                $sformatf("record %0d behind a held link", i));
    end
    wait_until(at + 40);
    for (int i = 0; i < 3; i++)
      tickets[i] = post_read(i == 0 ? REG_ID : (i == 1 ? REG_TIMEOUT : REG_CTRL));
    repeat (2000) @(negedge link_clk);
    if (packets_received != packets_before)
      fail("link: packets completed while link_tx_ready was low");
    read_limit_cycles = 6000;
    tx_hold = 0;
    for (int i = 0; i < 3; i++)
      wait_answer(tickets[i], value, "read behind a held link");
    read_limit_cycles = 4000;
    // the first answer may wait behind three records queued for the link
    if (register_order.size() >= 3 && register_order[register_order.size() - 3] > packets_before + 4)
      fail($sformatf("link: first register packet came as packet %0d after the stall, behind more than three records",
                     register_order[register_order.size() - 3] - packets_before));
    drain();
    check_value("link: records after the stall", records_received - records_before, 20);

    // random stalls on both sides
    rx_gap_percent = 30;
    tx_stall_percent = 40;
    at = cycle + 4;
    for (int i = 0; i < 24; i++) begin
      at += 9;
      expect_at(at, bad_parity(rsp(OP_COMP, 0, 0, scenario_txn(i % 4))), CLASS_MALFORMED, 1,
                $sformatf("record %0d with random stalls", i));
      if (i % 4 == 0)
        void'(post_read(REG_ID));
    end
    for (int i = 0; i < 6; i++)
      expect_reg(REG_ID, ID_VALUE, "ID with random stalls");
    drain(8000);
    rx_gap_percent = 0;
    tx_stall_percent = 0;
    read_counters();
    show_counters("link");
    check_value("link: RECORDS_LOST", counter_value[C_RECORDS_LOST], 0);
    check_value("link: REPORTS_LOST", counter_value[C_REPORTS_LOST], 0);
    check_value("link: RECORDS_WRITTEN against records received", counter_value[C_RECORDS_WRITTEN], records_received);
    check_value("link: RX_ERRORS at the end", counter_value[C_RX_ERRORS], rx_errors);
  endtask

  // ---------------------------------------------------------------------
  // resets: shared steps

  // Malformed flits are judged whatever the marks, so the first cycles
  // after a reset can be checked without waiting for the bank marks: a
  // parity error one cycle before edge E + 260 is ignored, and one at
  // that edge raises its fault.
  task automatic first_flits(string where, int first_bank = -1);
    send_at(FIRST_TAKEN - 1, bad_parity(req(OP_READ_SHARED, scenario_txn(1))));
    expect_at(FIRST_TAKEN, bad_parity(req(OP_READ_SHARED, make_txn(fresh_line(first_bank), 2))), CLASS_MALFORMED, 1,
              $sformatf("%s: first flit taken after the reset", where));
  endtask

  // background legal traffic on random lines
  bit traffic_stop;

  task automatic background_traffic();
    while (!traffic_stop) begin
      txn_t t;
      int start;
      if (main_up && cycle >= FIRST_TAKEN + 4) begin
        t = make_txn(random_line(), $urandom_range(3));
        start = cycle + 3;
        send_at(start, req(OP_READ_UNIQUE, t));
        send_at(start + 5, snp(OP_SNP_UNIQUE, (t.requester + 1) % 4, t));
        send_at(start + 11, rsp(OP_SNP_RESP, (t.requester + 1) % 4, ST_I, t));
        send_at(start + 17, dat(OP_COMP_DATA, ST_UD, t));
      end
      wait_cycles(3);
    end
  endtask

  // ---------------------------------------------------------------------
  // test: reset_main

  // The early island's count of words at the offered write, and whether its
  // second word moved in the reset. They are module variables, since a
  // process forked from the test reads and sets them.
  int offered_words_before;
  bit offered_second_in_reset;

  // The early island offers a TIMEOUT write and a read, then a second write
  // and a read. rst_n falls after the island's flop has seen link_rx_ready
  // high for the edge at which the first write's first word is offered, and
  // just before that edge. Both sides must count every word alike, and a
  // main reset alone leaves the link in step, so the packets after the
  // reset are applied and answered. The first write is completed after the
  // reset and applied over TIMEOUT's reset value, unless its second word
  // moved while the reset was already sampled low: the packet was then
  // complete within the reset and is lost with it. With pause set the
  // island holds the second word back until link_rx_ready has fallen.
  task automatic main_reset_at_an_offered_word(bit pause, bit [31:0] first_value, bit [31:0] second_value);
    localparam real BEFORE_EDGE_NS = 0.173;
    string where;
    bit [31:0] write_word;
    bit [31:0] want;
    bit [31:0] value;
    int limit;
    int tickets[2];
    real edge_at;
    real assert_at;
    real release_at;

    where = pause ? "reset_main at an offered word, paused" : "reset_main at an offered word";
    wait_rx_taken(rx_pushed, {where, ": link idle before the early island"});
    wait_link_quiet(8, 4000);
    if (pending_reads.size() > 0)
      fail($sformatf("bench: %s: a read still waits before the early island", where));
    limit = read_limit_cycles;
    read_limit_cycles = 1000;
    island_early = 1;
    rx_out_of_step = 0;

    // The island offers the first word at the next falling edge, for the
    // rising edge after it.
    @(negedge link_clk);
    #0.1;
    edge_at = $realtime - 0.1 + 3.0 * LINK_HALF_NS;
    write_word = {PKT_WRITE, 20'h0, REG_TIMEOUT};
    offered_words_before = rx_taken;
    push_packet(write_word, first_value, pause);
    tickets[0] = post_read(REG_TIMEOUT);
    push_packet(write_word, second_value);
    tickets[1] = post_read(REG_TIMEOUT);
    assert_at = edge_at - BEFORE_EDGE_NS;
    release_at = main_release_clear(assert_at + RESET_MIN_NS);
    offered_second_in_reset = 0;
    fork
      begin
        wait (rx_taken >= offered_words_before + 2);
        offered_second_in_reset = rx_last_in_reset;
      end
    join_none
    fork
      main_reset_at(assert_at, release_at - assert_at);
      begin
        #(assert_at - $realtime - 0.01);
        if (!rx_offered || rx_queue[0].data !== write_word || !rx_ready_early)
          fail($sformatf("bench: %s: the write's first word is not offered with link_rx_ready seen high", where));
      end
      if (pause) begin
        wait (rx_hold);
        wait (link_rx_ready === 1'b0);
        @(negedge link_clk);
        rx_hold = 0;
      end
    join
    forgive_outstanding(0);
    wait_main_up();

    wait_answer(tickets[0], value, {where, ": read after the first write"});
    want = offered_second_in_reset ? TIMEOUT_RESET : first_value;
    note($sformatf("%s: the first write's second word moved %s the reset, TIMEOUT %0d expected", where,
                   offered_second_in_reset ? "in" : "after", want));
    check_value($sformatf("%s: TIMEOUT after the first write, whose second word moved %s the reset", where,
                          offered_second_in_reset ? "in" : "after"), value, want);
    wait_answer(tickets[1], value, {where, ": read after the second write"});
    check_value({where, ": TIMEOUT after the second write"}, value, second_value);
    island_early = 0;
    read_limit_cycles = limit;

    // Only a link reset brings an island that fell out of step back, and
    // the counters are read after it.
    if (rx_out_of_step || pending_reads.size() > 0) begin
      note($sformatf("%s: link reset to read the counters, the link being out of step", where));
      link_reset();
    end
    read_counters();
    show_counters(where);
    check_value({where, ": RX_ERRORS"}, counter_value[C_RX_ERRORS], 0);
  endtask

  task automatic test_reset_main();
    localparam int ORPHANS = 4;
    txn_t orphans[ORPHANS];
    int packets_before;
    int words_before;
    int first_record;
    int banks[4];
    real assert_at;
    int ticket;
    bit [31:0] value;
    int start;
    int cycles[$];

    wait_until(FIRST_TAKEN + 4);
    write_reg(REG_TIMEOUT, 5);

    // records waiting while the island holds the link
    tx_hold = 1;
    at = cycle + 4;
    for (int i = 0; i < 4; i++)
      step_fault(bad_parity(snp(OP_SNP_SHARED, 1, scenario_txn(0))), CLASS_MALFORMED, 1,
                 $sformatf("record %0d waiting at the main reset", i));

    // transactions whose later events come only after the reset
    for (int i = 0; i < ORPHANS; i++) begin
      orphans[i] = scenario_txn(i);
      step(req(OP_READ_UNIQUE, orphans[i]));
    end
    wait_until(at + 30);
    traffic_stop = 0;
    fork
      background_traffic();
    join_none
    wait_cycles(60);

    // let one report packet start, then hold it after two words
    packets_before = packets_started;
    words_before = words_received;
    tx_hold = 0;
    while (words_received < words_before + 2)
      @(negedge link_clk);
    tx_hold = 1;
    if (packets_started != packets_before + 1)
      fail("reset_main: expected one report packet to start");

    // a configuration write whose first word is taken before the reset
    push_packet({PKT_WRITE, 20'h0, REG_TIMEOUT}, 32'd7, 1);
    while (!rx_hold)
      @(negedge link_clk);

    // main reset of the minimum length in mid-traffic and mid-packet
    reset_noise = 1;
    assert_at = clear_of_edges($realtime + 1.3);
    main_reset_at(next_clk_negedge(assert_at + RESET_MIN_NS) - RESET_MIN_NS, RESET_MIN_NS);
    forgive_outstanding(0);
    traffic_stop = 1;
    wait_main_up();
    first_flits("reset_main");
    wait_until(FIRST_TAKEN + 2);
    reset_noise = 0;

    // the rest of the cut transactions falls under the bank marks
    at = cycle + 20;
    for (int i = 0; i < ORPHANS; i++) begin
      step(snp(OP_SNP_UNIQUE, (orphans[i].requester + 1) % 4, orphans[i]));
      step(rsp(OP_SNP_RESP, (orphans[i].requester + 1) % 4, ST_I, orphans[i]));
      step(dat(OP_COMP_DATA, ST_UC, orphans[i]));
    end

    // the link kept its state: the report packet and the write complete
    rx_hold = 0;
    tx_hold = 0;
    wait_rx_taken(rx_pushed, "write cut by the main reset");
    repeat (13) @(posedge clk);
    while (packet_words.size() != 0)
      @(negedge link_clk);
    check_value("reset_main: report packets completed after the reset", packets_received, packets_started);
    expect_reg(REG_TIMEOUT, 7, "TIMEOUT written by the packet cut by the main reset");
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after the main reset");
    drain();
    read_counters();
    show_counters("reset_main");
    check_value("reset_main: EVENTS_DONE against flits taken after the reset", counter_value[C_EVENTS_DONE], events_taken);
    check_value("reset_main: EVENTS_MARKED under the bank marks", counter_value[C_EVENTS_MARKED], 3 * ORPHANS);
    check_value("reset_main: FAULTS after the reset", counter_value[C_FAULTS], 1);
    check_value("reset_main: RECORDS_WRITTEN after the reset", counter_value[C_RECORDS_WRITTEN], 1);

    // A second reset at the minimum length, with the link idle but for a
    // read offered during the reset. Four faults of one cycle, in banks out
    // of tap order, go to the store round-robin from bank 0.
    main_reset_offering(REG_TIMEOUT, ticket);
    banks = '{11, 3, 14, 6};
    first_flits("reset_main again", banks[0]);
    first_record = fault_seen.size();
    for (int channel = 1; channel < 4; channel++) begin
      flit_t f;
      f = make_flit(channel, 4'h0, 1, ST_I, make_txn(fresh_line(banks[channel]), 1));
      expect_at(FIRST_TAKEN, bad_parity(f), CLASS_MALFORMED, 1, "one of four faults in one cycle");
    end
    wait_until(FIRST_TAKEN + 2);
    drain();
    if (fault_seen.size() == first_record + 4) begin
      int order[$];
      for (int i = first_record; i < fault_seen.size(); i++)
        order.push_back(fault_seen[i].r.bank);
      for (int i = 1; i < 4; i++)
        if (order[i] < order[i - 1])
          fail($sformatf("reset_main: fault records of one cycle in bank order %0d %0d %0d %0d, expected rising from bank 0",
                         order[0], order[1], order[2], order[3]));
    end
    wait_answer(ticket, value, "read offered during the second main reset");
    check_value("reset_main again: TIMEOUT after the reset", value, TIMEOUT_RESET);
    check_first_word("reset_main again", 0, 1);
    read_counters();
    check_value("reset_main again: EVENTS_DONE", counter_value[C_EVENTS_DONE], events_taken);
    check_value("reset_main again: FAULTS", counter_value[C_FAULTS], 4);

    // A main reset in mid-storm clears CTRL bit 4, and the capacity records
    // after it raise no pulse.
    capacity_allowed = 1;
    write_reg(REG_CTRL, CTRL_PULSES);
    expect_reg(REG_CTRL, CTRL_PULSES, "reset_main: CTRL with bit 4 set");
    start = cycle + 8;
    drop_burst(2, start, 100, cycles);
    hold_pulses(start, start + FILL_CYCLES + 112);
    wait_until(start + FILL_CYCLES + 40);
    if (pulses_held == 0)
      fail("reset_main: no capacity pulse in a drop storm with CTRL bit 4 set");
    main_reset();
    expect_reg(REG_CTRL, CTRL_RESET, "reset_main: CTRL after a main reset in mid-storm");
    first_record = capacity_seen.size();
    start = cycle + 8;
    drop_burst(9, start, 3, cycles);
    at = start + FILL_CYCLES + 3;
    drain();
    if (capacity_seen.size() == first_record)
      fail("reset_main: no capacity record after the reset");

    main_reset_at_an_offered_word(0, 32'h64, 32'h2a);
    main_reset_at_an_offered_word(1, 32'h65, 32'h2b);

    // A malformed flit in every cycle, each in the next bank, keeps
    // fault_pulse high at every even edge, since all banks issue at the
    // edges E + 2k. rst_n falls in an even cycle, so that without the reset
    // the pulse would be high again at the second edge after the fall.
    wait_until(FIRST_TAKEN + 4);
    start = cycle + 8;
    start += start & 1;
    for (int i = 0; i <= NUM_BANKS; i++)
      expect_at(start + i, bad_parity(snp(OP_SNP_SHARED, 1, make_txn(fresh_line(i % NUM_BANKS), 0))),
                CLASS_MALFORMED, 1, "fault stream into a main reset");
    wait_until(start + NUM_BANKS);
    if (fault_pulse !== 1'b1)
      fail($sformatf("bench: reset_main: fault_pulse low in cycle %0d of the fault stream, in which rst_n falls", cycle));
    assert_at = clear_of_edges($realtime + 0.1);
    if (assert_at >= clk_edge_after($realtime))
      fail("bench: reset_main: rst_n does not fall in the even cycle of the fault stream");
    main_reset_at(assert_at, next_clk_negedge(assert_at + RESET_MIN_NS + 0.1) - assert_at);
    forgive_outstanding(0);
    wait_main_up();
  endtask

  // ---------------------------------------------------------------------
  // test: reset_link

  task automatic test_reset_link();
    bit [31:0] value;
    txn_t open_line;
    txn_t mate;
    int lost_before;
    int done_before;
    int ticket;
    int conflict_at;
    bit want[int];

    wait_until(FIRST_TAKEN + 4);
    capacity_allowed = 1;
    write_reg(REG_TIMEOUT, 40);
    read_counters();
    lost_before = counter_value[C_REPORTS_LOST];
    done_before = counter_value[C_EVENTS_DONE];

    // an open line that must outlive the link reset
    open_line = scenario_txn(0);
    at = cycle + 4;
    step(req(OP_READ_SHARED, open_line));

    // records waiting while the island holds the link, in mid-traffic
    tx_hold = 1;
    for (int i = 0; i < 6; i++)
      step_fault(bad_parity(dat(OP_COMP_DATA, ST_SC, scenario_txn(1))), CLASS_MALFORMED, 1,
                 $sformatf("record %0d waiting at the link reset", i));
    wait_until(at + 30);
    traffic_stop = 0;
    fork
      background_traffic();
    join_none
    wait_cycles(40);

    // a report packet stalled after two words, and a write cut after one
    tx_hold = 0;
    while (packet_words.size() < 2)
      @(negedge link_clk);
    tx_hold = 1;
    push_packet({PKT_WRITE, 20'h0, REG_TIMEOUT}, 32'd9, 1);
    while (!rx_hold)
      @(negedge link_clk);

    // link reset alone at the minimum length, with a read offered from the
    // first cycle that link_rx_ready is high
    forgive_outstanding(0);
    fork
      link_reset();
      begin
        wait (link_rst_n === 1'b0 && link_rx_ready === 1'b0);
        #0.1;
        rx_watch = 1;
        ticket = post_read(REG_TIMEOUT);
      end
    join
    tx_hold = 0;
    wait_answer(ticket, value, "read in the first cycle after the link reset");
    check_value("reset_link: TIMEOUT after a write cut by the link reset", value, 40);
    check_first_word("reset_link", 1, 0);
    traffic_stop = 1;
    wait_cycles(40);

    // The main domain kept its tables: a request of another line on the
    // open line's entry is a capacity conflict, marks or not.
    mate = make_txn(entry_mate(open_line.line), 3);
    at = cycle + 24;
    step(req(OP_READ_UNIQUE, mate));
    conflict_at = at;
    drain(4000);
    check_conflict_record("reset_link", 0, mate, OP_READ_UNIQUE, conflict_at);
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after the link reset");
    read_reg(REG_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("reset_link: STATUS %h after reports were lost, bit 1 expected set", value));
    read_counters();
    show_counters("reset_link");
    if (counter_value[C_EVENTS_DONE] < done_before)
      fail($sformatf("reset_link: EVENTS_DONE went back from %0d to %0d", done_before, counter_value[C_EVENTS_DONE]));
    check_value("reset_link: EVENTS_DONE + EVENTS_DROPPED against flits taken",
                counter_value[C_EVENTS_DONE] + counter_value[C_EVENTS_DROPPED], events_taken);
    check_value("reset_link: FAULTS", counter_value[C_FAULTS], 6);
    check_value("reset_link: CONFLICTS", counter_value[C_CONFLICTS], 1);
    check_value("reset_link: RX_ERRORS after a packet cut by the link reset", counter_value[C_RX_ERRORS], 0);
    check_value("reset_link: records reported and lost against RECORDS_WRITTEN",
                records_received + counter_value[C_REPORTS_LOST], counter_value[C_RECORDS_WRITTEN]);
    if (counter_value[C_REPORTS_LOST] == lost_before)
      fail("reset_link: REPORTS_LOST did not count the records cut by the link reset");

    // CTRL bit 4 outlives a link reset alone and still acts.
    write_reg(REG_CTRL, CTRL_PULSES);
    link_reset();
    expect_reg(REG_CTRL, CTRL_PULSES, "reset_link: CTRL after a link reset alone");
    open_line = scenario_txn(0);
    mate = make_txn(entry_mate(open_line.line), 2);
    at = cycle + 8;
    step(req(OP_READ_SHARED, open_line));
    step(req(OP_READ_UNIQUE, mate));
    conflict_at = at;
    hold_pulses(conflict_at, conflict_at + 20);
    drain();
    want[conflict_at + 8 + (conflict_at & 1)] = 1;
    check_pulses("reset_link: conflict with CTRL bit 4 kept", want, conflict_at, conflict_at + 20);
    check_conflict_record("reset_link with bit 4", 1, mate, OP_READ_UNIQUE, conflict_at);
  endtask

  // ---------------------------------------------------------------------
  // test: reset_both

  task automatic test_reset_both();
    txn_t t;
    real taken_at;
    real main_at;
    real link_at;
    int ticket;
    bit [31:0] value;

    wait_until(FIRST_TAKEN + 8);
    for (int step_index = 0; step_index < 6; step_index++) begin

      // a fault whose record crosses to the link domain, and a write that
      // crosses to the main domain, around the same time
      t = scenario_txn(step_index % 4);
      at = cycle + 4;
      step_fault(bad_parity(snp(OP_SNP_SHARED, 1, t)), CLASS_MALFORMED, 1, "record crossing at both resets");
      push_packet({PKT_WRITE, 20'h0, REG_TIMEOUT}, 32'd11, 1);
      while (!rx_hold)
        @(negedge link_clk);
      wait_until(at + 7);

      // Word 1 is let go just after a falling link_clk edge, so it is
      // offered at the next one and taken at the rising edge after that.
      @(negedge link_clk);
      #0.1;
      rx_hold = 0;
      taken_at = $realtime - 0.1 + 3.0 * LINK_HALF_NS;

      // steps 0 to 3 assert both resets together, one clk cycle apart over
      // a link_clk period; steps 4 and 5 overlap them
      main_at = main_release_clear(taken_at + (step_index % 4) * period_ns + 0.05 + RESET_MIN_NS) - RESET_MIN_NS;
      link_at = main_at;
      if (step_index == 4)
        link_at = clear_of_edges(main_at + RESET_MIN_NS / 2.0 + RESET_MIN_NS) - RESET_MIN_NS;
      if (step_index == 5)
        main_at = main_release_clear(link_at + RESET_MIN_NS / 2.0 + RESET_MIN_NS) - RESET_MIN_NS;
      reset_noise = 1;
      fork
        main_reset_at(main_at, RESET_MIN_NS);
        link_reset_at(link_at, RESET_MIN_NS);
        begin
          wait (link_rst_n === 1'b0 && link_rx_ready === 1'b0);
          #0.1;
          rx_watch = 1;
          ticket = post_read(REG_TIMEOUT);
        end
        begin
          wait (link_rst_n === 1'b0 && rst_n === 1'b0);
          stale_from_ns = $realtime;
          forgive_outstanding(1);
        end
      join
      wait_main_up();
      first_flits($sformatf("reset_both step %0d", step_index));
      wait_answer(ticket, value, "read in the first cycle after both resets");
      check_value($sformatf("reset_both step %0d: TIMEOUT after both resets", step_index), value, TIMEOUT_RESET);
      check_first_word($sformatf("reset_both step %0d", step_index), 1, 1);
      wait_until(FIRST_TAKEN + 2);
      reset_noise = 0;
      drain();
      read_counters();
      check_value($sformatf("reset_both step %0d: EVENTS_DONE with the first flit taken", step_index),
                  counter_value[C_EVENTS_DONE], events_taken);
      check_value($sformatf("reset_both step %0d: FAULTS", step_index), counter_value[C_FAULTS], 1);
      check_value($sformatf("reset_both step %0d: RECORDS_WRITTEN", step_index), counter_value[C_RECORDS_WRITTEN], 1);
      check_value($sformatf("reset_both step %0d: RX_ERRORS", step_index), counter_value[C_RX_ERRORS], 0);
    end
  endtask

  // ---------------------------------------------------------------------
  // test: held

  task automatic test_held();
    localparam int T = 8;
    localparam int OVERFLOW_LINES = 8;
    txn_t a;
    txn_t b;
    txn_t c;
    txn_t owners[OVERFLOW_LINES];
    txn_t waiting[OVERFLOW_LINES];
    int first_capacity;
    int overflowed;
    int depth;
    int bank;
    int cap_count;
    int faults;
    int base;
    flit_t conflict_flits[NUM_BANKS];

    settle(1);
    write_reg(REG_TIMEOUT, T);
    capacity_allowed = 1;
    read_counters();
    keep_counters();
    at = cycle + 8;

    // a held request is served after the open one completes
    a = scenario_txn(0);
    b = make_txn(a.line, 1);
    step(req(OP_READ_SHARED, a));
    step(req(OP_READ_UNIQUE, b));
    step(snp(OP_SNP_SHARED, 2, a));
    step(rsp(OP_SNP_RESP, 2, ST_I, a));
    step(dat(OP_COMP_DATA, ST_UC, a));
    step(snp(OP_SNP_UNIQUE, 0, b));
    step(rsp(OP_SNP_RESP, 0, ST_I, b));
    step(dat(OP_COMP_DATA, ST_UD, b));
    c = make_txn(a.line, 3);
    step(req(OP_READ_SHARED, c));
    step(dat(OP_COMP_DATA, ST_SC, c));
    next_scenario();

    // a held request served by its completion alone
    a = scenario_txn(0);
    b = make_txn(a.line, 2);
    step(req(OP_CLEAN_UNIQUE, a));
    step(req(OP_EVICT, b));
    step(rsp(OP_COMP, 0, 0, a));
    step(rsp(OP_COMP, 0, 0, b));
    next_scenario();

    // two held requests from different clusters, served in turn
    a = scenario_txn(0);
    b = make_txn(a.line, 1);
    c = make_txn(a.line, 2);
    step(req(OP_READ_SHARED, a));
    step(req(OP_READ_SHARED, b));
    step(req(OP_READ_SHARED, c));
    step(dat(OP_COMP_DATA, ST_SC, a));
    step(dat(OP_COMP_DATA, ST_SC, b));
    step(dat(OP_COMP_DATA, ST_SC, c));
    next_scenario();

    // while the line waits for its held request, an event from a cluster
    // with no request held is unexpected
    a = scenario_txn(0);
    b = make_txn(a.line, 1);
    c = make_txn(a.line, 2);
    step(req(OP_READ_SHARED, a));
    step(req(OP_READ_UNIQUE, b));
    step(dat(OP_COMP_DATA, ST_SC, a));
    step_fault(snp(OP_SNP_SHARED, 3, c), CLASS_UNEXPECTED, 1, "snoop for a cluster with no request held");
    next_scenario();

    // a second request from the requester of the open transaction
    a = scenario_txn(0);
    b = a;
    b.txn = a.txn + 1;
    step(req(OP_READ_SHARED, a));
    step_fault(req(OP_READ_SHARED, b), CLASS_RACE, 1, "second request from the open transaction's cluster");
    next_scenario();

    // a second request from the cluster of a held request
    a = scenario_txn(0);
    b = make_txn(a.line, 1);
    c = b;
    c.txn = b.txn + 1;
    step(req(OP_READ_SHARED, a));
    step(req(OP_READ_UNIQUE, b));
    step_fault(req(OP_READ_UNIQUE, c), CLASS_RACE, 1, "second request from a held request's cluster");
    next_scenario();
    drain();

    // held-request table overflow: one held request on each of several
    // lines of one bank, until the bank's table is full
    scenario_bank = (scenario_bank + 1) % NUM_BANKS;
    bank = scenario_bank;
    first_capacity = capacity_seen.size();
    at = cycle + 8;
    for (int i = 0; i < OVERFLOW_LINES; i++) begin
      owners[i] = make_txn(fresh_line(bank), 0);
      waiting[i] = make_txn(owners[i].line, 1 + i % 3);
      step(req(OP_READ_SHARED, owners[i]));
      step(req(OP_READ_SHARED, waiting[i]));
    end
    for (int i = 0; i < OVERFLOW_LINES; i++)
      step(dat(OP_COMP_DATA, ST_SC, owners[i]));
    drain();
    overflowed = 0;
    depth = OVERFLOW_LINES;
    cap_count = 0;
    for (int i = first_capacity; i < capacity_seen.size(); i++) begin
      record_t r;
      r = capacity_seen[i].r;
      check_value("held: overflow record code", r.code, CAP_HELD_OVERFLOW);
      check_value("held: overflow record bank", r.bank, bank);
      cap_count += r.count;
      for (int k = 0; k < OVERFLOW_LINES; k++)
        if (line_entry(waiting[k].line) == r.entry && k < depth)
          depth = k;
    end
    overflowed = OVERFLOW_LINES - depth;
    note($sformatf("held: the held-request table of bank %0d took %0d requests", bank, depth));
    if (depth == 0 || depth == OVERFLOW_LINES)
      fail($sformatf("held: no held-request overflow among %0d held requests in one bank", OVERFLOW_LINES));
    check_value("held: overflow record counts", cap_count, overflowed);

    // Every waiting request is served. Those that were held are judged;
    // the overflowed ones are not, and with the owners' completions on
    // their entries they count as marked.
    at = cycle + 8;
    for (int i = 0; i < OVERFLOW_LINES; i++)
      step(dat(OP_COMP_DATA, ST_UC, waiting[i]));
    drain();

    // Every bank and every cluster: a held request is served once the open
    // one completes and is judged by its own kind.
    base = cycle + 8;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int i = 0; i < 8; i++)
        serve_held(base, bank, i);
    at = base + 32 * 27;
    drain();

    // Every bank: a conflict record with all its fields. Under the conflict
    // mark the holding line's completion is judged, and so is the held
    // request that it promotes.
    first_capacity = capacity_seen.size();
    base = cycle + 8;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      a = make_txn(fresh_line(bank), bank % 8);
      b = make_txn(a.line, (bank % 8 + 1 + bank % 7) % 8);
      c = make_txn(entry_mate(a.line), (3 * bank) % 8);
      conflict_flits[bank] = req(OP_WRITE_BACK, c);
      send_at(bank_slot(base, 0, bank), req(OP_READ_SHARED, a));
      send_at(bank_slot(base, 1, bank), req(OP_READ_UNIQUE, b));
      send_at(bank_slot(base, 2, bank), conflict_flits[bank]);
      send_at(bank_slot(base, 3, bank), dat(OP_COMP_DATA, ST_SC, a));
      expect_at(bank_slot(base, 4, bank), snp(OP_SNP_UNIQUE, b.requester, b), CLASS_RACE, 2,
                $sformatf("snoop to the promoted held request's cluster under a conflict mark, bank %0d", bank));
    end
    at = bank_slot(base, 4, NUM_BANKS - 1);
    drain();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      check_capacity_record($sformatf("held: conflict record of bank %0d", bank), first_capacity,
                            conflict_flits[bank], CAP_CONFLICT, bank_slot(base, 2, bank));

    // The same with every record field inverted. An event of the holding
    // line whose IDs are unknown (txn_id 0) is not judged under the mark,
    // and the restarted mark covers the line's completion too.
    first_capacity = capacity_seen.size();
    base = cycle + 8;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      flit_t f;
      a = make_txn(fresh_line(bank), (bank + 5) % 8);
      if (a.txn == 0)
        a.txn = 8'h81;
      c = make_txn(entry_mate(a.line), 7 - (3 * bank) % 8);
      c.txn = ~conflict_flits[bank].txn;
      f = req(OP_EVICT, c);
      f.cluster = ~conflict_flits[bank].cluster;
      f.state = ~conflict_flits[bank].state;
      conflict_flits[bank] = f;
      b = a;
      b.txn = 0;
      send_at(bank_slot(base, 0, bank), req(OP_READ_SHARED, a));
      send_at(bank_slot(base, 1, bank), f);
      send_at(bank_slot(base, 2, bank), rsp(OP_SNP_RESP, (a.requester + 1) % 8, ST_I, b));
      send_at(bank_slot(base, 3, bank), dat(OP_COMP_DATA, ST_SC, a));
    end
    at = bank_slot(base, 3, NUM_BANKS - 1);
    drain();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      check_capacity_record($sformatf("held: inverted conflict record of bank %0d", bank), first_capacity,
                            conflict_flits[bank], CAP_CONFLICT, bank_slot(base, 1, bank));

    // With TIMEOUT at its largest the window of live stamps reaches below
    // zero. Held requests in every place of every bank's table stay live
    // through more than one sweeper pass, and are then served.
    write_reg(REG_TIMEOUT, 32'h3fff);
    base = cycle + 8;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int place = 0; place < 4; place++) begin
        a = make_txn(fresh_line(bank), place);
        b = make_txn(a.line, place + 4);
        send_at(bank_slot(base, place, bank), req(OP_READ_SHARED, a));
        send_at(bank_slot(base, 4 + place, bank), req(OP_READ_SHARED, b));
        send_at(bank_slot(base, 8 + place, bank), dat(OP_COMP_DATA, ST_SC, a));
        send_at(bank_slot(base, 60 + place, bank), dat(OP_COMP_DATA, ST_SC, b));
      end
    at = bank_slot(base, 63, NUM_BANKS - 1);
    drain();
    write_reg(REG_TIMEOUT, T);

    read_counters();
    show_counters("held");
    faults = 0;
    foreach (expects[i])
      faults++;
    check_value("held: FAULTS", counter_delta(C_FAULTS), faults);
    check_value("held: CONFLICTS", counter_delta(C_CONFLICTS), overflowed + 2 * NUM_BANKS);
    check_value("held: TIMEOUTS", counter_delta(C_TIMEOUTS), 0);
    check_value("held: EVENTS_MARKED on overflowed entries and under conflict marks", counter_delta(C_EVENTS_MARKED),
                2 * overflowed + 2 * NUM_BANKS);
  endtask

  // Held request i of a bank, from cluster i, on a line opened by another
  // cluster. Its kind and its last event depend on the bank and i, and one
  // in four of these events is a fault that no other kind would raise.
  // Neighbouring requests of a bank overlap, so they use alternate halves
  // of each 32-cycle step.
  function automatic void serve_held(int base, int bank, int i);
    bit [3:0] opcode;
    int snooped;
    bit faulty;
    int step_at[6];
    string what;
    txn_t owner;
    txn_t held;
    opcode = 4'((i + bank) % 5);
    faulty = ((i + bank) % 4 == 0);
    for (int k = 0; k < 6; k++)
      step_at[k] = base + 32 * (3 * i + k) + 16 * (i % 2) + bank;
    owner = make_txn(fresh_line(bank), (i + 1 + bank % 7) % 8);
    held = make_txn(owner.line, i);
    snooped = (i + 1 + (bank + i) % 7) % 8;
    what = $sformatf("held %s of cluster %0d in bank %0d", opcode_name(CH_REQ, opcode), i, bank);
    send_at(step_at[0], req(OP_READ_SHARED, owner));
    send_at(step_at[1], req(opcode, held));
    send_at(step_at[2], dat(OP_COMP_DATA, ST_SC, owner));
    case (opcode)
      OP_READ_SHARED: begin
        send_at(step_at[3], snp(OP_SNP_SHARED, snooped, held));
        send_at(step_at[4], rsp(OP_SNP_RESP, snooped, ST_SC, held));
        if (faulty)
          expect_at(step_at[5], dat(OP_COMP_DATA, ST_UD, held), CLASS_LEGALITY, 2, {what, " granted UD"});
        else
          send_at(step_at[5], dat(OP_COMP_DATA, ST_SC, held));
      end
      OP_READ_UNIQUE: begin
        send_at(step_at[3], snp(OP_SNP_UNIQUE, snooped, held));
        send_at(step_at[4], rsp(OP_SNP_RESP, snooped, ST_I, held));
        if (faulty)
          expect_at(step_at[5], dat(OP_COMP_DATA, ST_SC, held), CLASS_LEGALITY, 2, {what, " granted SC"});
        else
          send_at(step_at[5], dat(OP_COMP_DATA, ST_UD, held));
      end
      OP_CLEAN_UNIQUE: begin
        send_at(step_at[3], snp(OP_SNP_UNIQUE, snooped, held));
        send_at(step_at[4], rsp(OP_SNP_RESP, snooped, ST_I, held));
        if (faulty)
          expect_at(step_at[5], dat(OP_COMP_DATA, ST_UC, held), CLASS_LEGALITY, 5, {what, " completed by CompData"});
        else
          send_at(step_at[5], rsp(OP_COMP, 0, 0, held));
      end
      OP_WRITE_BACK: begin
        if (faulty)
          expect_at(step_at[3], rsp(OP_COMP, 0, 0, held), CLASS_LEGALITY, 5, {what, " completed by Comp"});
        else
          send_at(step_at[3], dat(OP_COPY_BACK, 3'($urandom_range(4)), held));
      end
      default: begin
        if (faulty)
          expect_at(step_at[3], dat(OP_COPY_BACK, ST_SC, held), CLASS_LEGALITY, 5, {what, " completed by CopyBackData"});
        else
          send_at(step_at[3], rsp(OP_COMP, 0, 0, held));
      end
    endcase
  endfunction

  // Finds the capacity record of a request from a given record on, and
  // checks every field against the request's flit.
  function automatic void check_capacity_record(string where, int from, flit_t f, int code, int tap);
    record_t r;
    int found;
    found = -1;
    for (int i = from; i < capacity_seen.size(); i++)
      if (found < 0 && capacity_seen[i].r.bank == line_bank(f.line, NUM_BANKS) &&
          capacity_seen[i].r.entry == line_entry(f.line))
        found = i;
    if (found < 0) begin
      fail($sformatf("%s: no capacity record", where));
      return;
    end
    r = capacity_seen[found].r;
    check_value({where, ": code"}, r.code, code);
    check_value({where, ": count"}, r.count, 1);
    check_value({where, ": tag"}, r.tag, line_tag(f.line));
    check_value({where, ": requester"}, r.requester, f.requester);
    check_value({where, ": cluster"}, r.cluster, f.cluster);
    check_value({where, ": txn"}, r.txn, f.txn);
    check_value({where, ": opcode"}, r.opcode, f.opcode[2:0]);
    check_value({where, ": channel"}, r.channel, f.channel);
    check_value({where, ": state"}, r.state, f.state);
    check_value({where, ": time"}, r.stamp, tap + 7 + (tap & 1));
  endfunction

  // ---------------------------------------------------------------------
  // test: cases

  localparam string CASE_DIR = "tests/cases/";

  typedef struct {
    string kind;
    int gap;
    flit_t f;
    int class_id;
    int code;
    int value;
    int window;
    int line_no;
  } case_command_t;

  function automatic bit parse_case(string path, ref case_command_t commands[$]);
    int fd;
    string text;
    int line_no;
    bit ok;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is listed but missing", path));
      return 0;
    end
    ok = 1;
    line_no = 0;
    while ($fgets(text, fd) > 0) begin
      case_command_t c;
      string words[$];
      string word;
      longint value;
      line_no++;
      word = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "#")
          break;
        if (is_blank(text[i])) begin
          if (word.len() > 0)
            words.push_back(word);
          word = "";
        end else begin
          word = {word, string'(text[i])};
        end
      end
      if (word.len() > 0)
        words.push_back(word);
      if (words.size() == 0)
        continue;
      text = words[0];
      for (int i = 1; i < words.size(); i++)
        text = {text, " ", words[i]};
      c.kind = words[0];
      c.line_no = line_no;
      if (c.kind == "ev" && words.size() == 9) begin
        txn_t t;
        int opcode;
        int state;
        c.gap = words[1].atoi();
        c.f.channel = channel_from_name(words[2]);
        opcode = opcode_from_name(c.f.channel, words[3]);
        state = state_from_name(words[7]);
        t.requester = 3'(words[5].atoi());
        void'($sscanf(words[6], "%h", value));
        t.txn = 8'(value);
        void'($sscanf(words[8], "%h", value));
        t.line = 40'(value);
        if (c.f.channel < 0 || opcode < 0 || state < 0) begin
          fail($sformatf("%s line %0d: unknown channel, opcode or state: %s", path, line_no, text));
          ok = 0;
          continue;
        end
        c.f = make_flit(c.f.channel, 4'(opcode), words[4].atoi(), 3'(state), t);
        c.f.flag = 0;
        c.f.filler = '0;
      end else if (c.kind == "fault" && words.size() == 3) begin
        c.class_id = class_from_name(words[1]);
        c.code = words[2].atoi();
      end else if ((c.kind == "timeout" || c.kind == "wait") && words.size() == 2) begin
        c.value = words[1].atoi();
      end else if (c.kind == "expect_timeout" && words.size() == 4) begin
        c.class_id = class_from_name(words[1]);
        c.code = words[2].atoi();
        c.window = words[3].atoi();
      end else begin
        fail($sformatf("%s line %0d: not a case command: %s", path, line_no, text));
        ok = 0;
        continue;
      end
      commands.push_back(c);
    end
    $fclose(fd);
    return ok;
  endfunction

  // Cases on banks that no earlier case of the epoch has used share the
  // epoch, since each bank's tables, queue and marks are its own. A case
  // that meets a bank used before starts from a main reset instead.
  bit case_banks[int];
  bit cases_settled;

  task automatic run_case(string name);
    case_command_t commands[$];
    int cursor;
    int start;
    int first;
    bit reused;
    if (!parse_case({CASE_DIR, name}, commands))
      return;
    watchdog_ns = $realtime + 40000.0;
    reused = 0;
    foreach (commands[i])
      if (commands[i].kind == "ev" && case_banks.exists(line_bank(commands[i].f.line, NUM_BANKS)))
        reused = 1;
    if (reused) begin
      case_banks.delete();
      reset_and_settle(1);
    end else if (!cases_settled) begin
      settle(1);
    end else begin
      write_reg(REG_TIMEOUT, 1);
    end
    cases_settled = 1;
    foreach (commands[i])
      if (commands[i].kind == "ev")
        case_banks[line_bank(commands[i].f.line, NUM_BANKS)] = 1;
    first = expects.size();
    if (commands.size() > 0 && commands[0].kind == "timeout")
      write_reg(REG_TIMEOUT, commands[0].value);
    start = cycle + 8;
    cursor = 0;
    foreach (commands[i]) begin
      case (commands[i].kind)
        "ev": begin
          cursor += commands[i].gap;
          if (i + 1 < commands.size() && commands[i + 1].kind == "fault")
            expect_at(start + cursor, commands[i].f, commands[i + 1].class_id, commands[i + 1].code,
                      $sformatf("%s line %0d", name, commands[i].line_no));
          else
            send_at(start + cursor, commands[i].f);
        end
        "fault": begin
          if (i == 0 || commands[i - 1].kind != "ev")
            fail($sformatf("%s line %0d: fault without an event above it", name, commands[i].line_no));
        end
        "timeout": begin
          if (i != 0)
            fail($sformatf("%s line %0d: timeout only at the top of a case", name, commands[i].line_no));
        end
        "wait": cursor += commands[i].value;
        default: begin
          expect_window(commands[i].class_id, commands[i].code, 40'h0, 0, 8'h0, 0, start + cursor + 1,
                        start + cursor + commands[i].window, F_TIME,
                        $sformatf("%s line %0d", name, commands[i].line_no));
        end
      endcase
    end
    at = start + cursor;
    drain(2000);
    note($sformatf("case %s: %0d commands, %0d faults expected", name, commands.size(), expects.size() - first));
  endtask

  task automatic test_cases();
    int fd;
    string text;
    string names[$];
    fd = $fopen({CASE_DIR, "index.txt"}, "r");
    if (fd == 0) begin
      fail("cases: tests/cases/index.txt is missing");
      return;
    end
    while ($fgets(text, fd) > 0) begin
      string name;
      name = "";
      for (int i = 0; i < text.len() && text[i] != "#"; i++)
        if (!is_blank(text[i]))
          name = {name, string'(text[i])};
      if (name.len() > 0)
        names.push_back(name);
    end
    $fclose(fd);
    if (names.size() == 0) begin
      fail("cases: tests/cases/index.txt lists no case");
      return;
    end
    capacity_allowed = 1;
    cases_settled = 0;
    foreach (names[i])
      run_case(names[i]);
    note($sformatf("cases: %0d cases run", names.size()));
  endtask

  // ---------------------------------------------------------------------
  // test: stamp_wrap

  // The stamps have 15 bits in units of 64 cycles and wrap at cycle 2^21.
  // Two transactions are held open across that cycle with the timeout
  // enable cleared, one opened about two million cycles before it and one
  // two units before it. The enable is set again 16 units after the wrap,
  // when both are older than T, so both must time out within an idle
  // sweeper pass. This run takes about 1.8 ms of simulated time and is not
  // one of the sign-off runs.
  localparam int STAMP_WRAP_CYCLE = 1 << 21;

  task automatic test_stamp_wrap();
    localparam int T = 4;
    txn_t old_txn;
    txn_t young_txn;
    int pushed_at;

    settle(T);
    write_reg(REG_CTRL, 32'h5);
    old_txn = make_txn(fresh_line(5), 1);
    young_txn = make_txn(fresh_line(9), 2);
    at = cycle + 4;
    step(req(OP_READ_UNIQUE, old_txn));
    drain();

    // checked in cycle 2^21 - 98, stamp 2^15 - 2
    wait_until(STAMP_WRAP_CYCLE - 110);
    at = cycle + 4;
    step(req(OP_READ_UNIQUE, young_txn));
    drain();

    wait_until(STAMP_WRAP_CYCLE + 64 * 16);
    pushed_at = cycle;
    expect_window(CLASS_TIMEOUT, 1, old_txn.line, old_txn.requester, old_txn.txn, OP_READ_UNIQUE,
                  pushed_at + 1, pushed_at + 64 + IDLE_PASS + 32, F_ALL,
                  "transaction opened about two million cycles before the timeout enable is set");
    expect_window(CLASS_TIMEOUT, 1, young_txn.line, young_txn.requester, young_txn.txn, OP_READ_UNIQUE,
                  pushed_at + 1, pushed_at + 64 + IDLE_PASS + 32, F_ALL,
                  "transaction opened two units before the stamp wraps");
    write_reg(REG_CTRL, CTRL_RESET);
    at = pushed_at + 64 + IDLE_PASS + 32;
    drain();
    check_fault_counters("stamp_wrap", 0, 2, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------
  // run

  // Simulated time allowed for each run; every run first waits out the
  // bank marks of the main reset, about 15 us.
  function automatic real watchdog_for(string name);
    case (name)
      "workload": return 50000.0;
      "sweep": return 80000.0;
      "link": return 80000.0;
      "capacity": return 60000.0;
      "stamp_wrap": return 1900000.0;
      default: return 40000.0;
    endcase
  endfunction

  initial begin
    string period_text;

    // bench state
    failures = 0;
    max_latency = -1;
    latency_samples = 0;
    main_up = 0;
    cycle = 0;
    epoch = 0;
    total_cycles = 0;
    main_fall_ns = 0.0;
    reset_noise = 0;
    events_taken = 0;
    pulse_cycles = 0;
    held_low = 1;
    held_high = 0;
    pulses_held = 0;
    capacity_allowed = 0;
    records_received = 0;
    rx_pushed = 0;
    rx_taken = 0;
    rx_hold = 0;
    rx_gap_percent = 0;
    rx_offered = 0;
    rx_moved = 0;
    rx_last_in_reset = 0;
    island_early = 0;
    rx_ready_early = 0;
    rx_out_of_step = 0;
    rx_last_taken_ns = 0.0;
    rx_watch = 0;
    rx_watch_edge_ns = 0.0;
    link_release_ns = 0.0;
    tx_hold = 0;
    tx_stall_percent = 0;
    tx_ready_given = 0;
    tx_valid_seen = 0;
    tx_data_seen = 0;
    tx_must_hold = 0;
    tx_held_word = 0;
    link_reset_flag = 0;
    main_reset_edges = 0;
    idle_due = 0;
    link_checks = 0;
    link_up_cycles = 0;
    link_reset_edges = 0;
    next_ticket = 0;
    expected_seq = 0;
    packets_received = 0;
    registers_received = 0;
    packets_started = 0;
    words_received = 0;
    ctrl_shadow = CTRL_RESET;
    read_limit_cycles = 4000;
    scenario_bank = 0;
    at = 0;
    busy_stop = 0;
    busy_done = 0;
    busy_events = 0;
    traffic_stop = 1;

    // ports
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    tap_req_valid = 1'b0;
    tap_snp_valid = 1'b0;
    tap_rsp_valid = 1'b0;
    tap_dat_valid = 1'b0;
    tap_req_flit = '0;
    tap_snp_flit = '0;
    tap_rsp_flit = '0;
    tap_dat_hdr = '0;
    link_rx_valid = 1'b0;
    link_rx_data = '0;
    link_tx_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    else
      period_ns = 0.8695;
    void'($urandom(seed));
    link_offset_ns = 0.137 + 2.3 * ((seed * 0.618034) - floor_of(seed * 0.618034));
    watchdog_ns = watchdog_for(test_name);
    note($sformatf("test %s, seed %0d, clk period %0.4f ns, link_clk offset %0.3f ns", test_name, seed,
                   period_ns, link_offset_ns));
    setup_word = SETUP_DONE;

    power_on();
    case (test_name)
      "workload": test_workload();
      "faults": test_faults();
      "forward": test_forward();
      "sweep": test_sweep();
      "capacity": test_capacity();
      "storm": test_storm();
      "link": test_link();
      "reset_main": test_reset_main();
      "reset_link": test_reset_link();
      "reset_both": test_reset_both();
      "held": test_held();
      "cases": test_cases();
      "stamp_wrap": test_stamp_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    report_outstanding();
    if (latency_samples > 0)
      $display("FIGURE max_detect_latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", total_cycles);
    note($sformatf("%0d records, %0d register packets, %0d fault_pulse cycles", records_received,
                   registers_received, pulse_cycles));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // watchdog, which the cases run extends for each case
  initial begin
    wait (setup_word == SETUP_DONE);
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
