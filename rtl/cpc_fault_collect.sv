// Fault collection between the banks and the record store
//
// Each bank keeps its waiting fault record and capacity record, and this
// unit takes them into the output register: waiting faults first, in
// round-robin order, and a capacity record (also round-robin) only when no
// fault waits. fault_pulse and the counter increments are registered here
// too, so that the wires from the banks see little logic.
module cpc_fault_collect
  import cpc_pkg::*;
#(
  localparam int FAULT_TIME_W = 5,
  localparam int FAULT_FIELDS_W = 73,
  localparam int CAP_FIELDS_W = 72
)
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic                                        cap_pulse_en,

  input  logic [NUM_BANKS-1:0]                        fault_valid,
  input  logic [NUM_BANKS-1:0][FAULT_FIELDS_W-1:0]    fault_fields,
  output logic [NUM_BANKS-1:0]                        fault_grant,
  output logic [FAULT_TIME_W-1:0]                     time_low_n,
  input  logic [NUM_BANKS-1:0]                        cap_valid,
  input  logic [NUM_BANKS-1:0][CAP_FIELDS_W-1:0]      cap_fields,
  output logic [NUM_BANKS-1:0]                        cap_taken,
  input  logic [NUM_BANKS-1:0]                        cnt_done,
  input  logic [NUM_BANKS-1:0]                        cnt_marked,
  input  logic [NUM_BANKS-1:0]                        cnt_conflict,
  input  logic [NUM_BANKS-1:0]                        cnt_fault,
  input  logic [NUM_BANKS-1:0]                        cnt_timeout,
  input  logic [NUM_BANKS-1:0]                        cnt_records_lost,
  input  logic [NUM_BANKS-1:0][2:0]                   cnt_dropped,
  input  logic [NUM_BANKS-1:0]                        bank_marked,

  input  logic [31:0]                                 cycle,
  input  logic                                        store_slot,
  input  logic                                        store_slot_next,
  output logic                                        store_valid,
  output logic [RECORD_W-1:0]                         store_record,

  output logic                                        fault_pulse,
  output logic [INC_W-1:0]                            inc_done,
  output logic [INC_W-1:0]                            inc_marked,
  output logic [INC_W-1:0]                            inc_conflict,
  output logic [INC_W-1:0]                            inc_fault,
  output logic [INC_W-1:0]                            inc_timeout,
  output logic [INC_DROPPED_W-1:0]                    inc_dropped,
  output logic [INC_W-1:0]                            inc_records_lost,
  output logic                                        any_bank_marked
);

  localparam int TIME_W = RECORD_W - RECORD_BODY_W;
  localparam int EPOCH_W = TIME_W - FAULT_TIME_W;

  // record fields as the banks give them; the first 62 bits are common
  localparam int COMMON_W = 62;
  localparam int FIELD_CODE_LSB = 62;
  localparam int FIELD_CLASS_LSB = 65;
  localparam int FIELD_TIME_LSB = 68;
  localparam int FIELD_COUNT_LSB = 64;

  // the banks above a grant, or above the lowest of several, as a prefix OR
  // in log steps, since it lies on the path from the banks' fault_valid to
  // their grants
  function automatic logic [NUM_BANKS-1:0] banks_after(input logic [NUM_BANKS-1:0] grant);
    logic [NUM_BANKS-1:0] after;
    after = grant << 1;
    for (int step = 1; step < NUM_BANKS; step = step * 2) begin
      after = after | (after << step);
    end
    return after;
  endfunction

  // lowest request at or above the bank after the last grant
  function automatic logic [NUM_BANKS-1:0] round_robin(
    input logic [NUM_BANKS-1:0] request,
    input logic [NUM_BANKS-1:0] after_last
  );
    logic [NUM_BANKS-1:0] masked;
    masked = request & after_last;
    return (|masked) ? (masked & ~banks_after(masked)) : (request & ~banks_after(request));
  endfunction

  function automatic logic [INC_W-1:0] count_ones(input logic [NUM_BANKS-1:0] bits);
    logic [INC_W-1:0] sum;
    sum = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      sum = sum + INC_W'(bits[bank]);
    end
    return sum;
  endfunction

  // output register state
  logic out_free;
  logic cap_moving;

  assign out_free = ~store_valid | store_slot;
  assign cap_moving = |cap_taken;

  // fault records
  //
  // We decide each copy a cycle ahead, from the banks' fault_valid, and give
  // the bank its grant then. At the end of that cycle the record's fields are
  // staged here and the bank frees its place, so a record that the bank loads
  // at the same edge is kept. The output register takes the staged record in
  // the next cycle, which needs the store's next slot and the capacity take's
  // start to be known a cycle ahead as well.
  logic [NUM_BANKS-1:0] fault_request;
  logic [NUM_BANKS-1:0] fault_after;
  logic [NUM_BANKS-1:0] fault_pick;
  logic [NUM_BANKS-1:0] after_pick;
  logic fault_move;
  logic [NUM_BANKS-1:0] after_next;
  logic [NUM_BANKS-1:0] pick_next;
  logic store_valid_next;
  logic move_next;
  logic cap_start;
  logic store_load;

  assign after_next = fault_move ? after_pick : fault_after;
  assign pick_next = round_robin(fault_valid, after_next);
  assign store_valid_next = out_free ? store_load : store_valid;
  assign move_next = (~store_valid_next | store_slot_next) & ~cap_start & (|fault_valid);
  assign fault_grant = move_next ? pick_next : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_request <= '0;
      fault_after <= '0;
      fault_pick <= '0;
      after_pick <= '0;
      fault_move <= 1'b0;
    end else begin
      fault_request <= fault_valid;
      fault_after <= after_next;
      fault_pick <= pick_next;
      after_pick <= banks_after(pick_next);
      fault_move <= move_next;
    end
  end

  record_staged_finds_room: assert property (@(posedge clk) disable iff (rst) fault_move |-> out_free);

  // A bank stamps its record with the low bits of the cycle count of the
  // check, which time_low gives one cycle ahead (on time_low_n, inverted for
  // the flops' output). The high bits are those of the current cycle count,
  // or of the one before it when the low bits have wrapped since. That is
  // exact while a record waits fewer than 32 cycles: a waiting bank sees at
  // most one grant to each other bank, one capacity take in flight and one
  // cycle in eight without a store slot, so at 20 banks it is taken within
  // 24 cycles.
  //
  // The compare of the low bits is made a cycle ahead for every bank, against
  // time_low, which reads the low bits of the next cycle. It sees the fields
  // that are staged at the same edge, so the flag is exact for every copy.
  logic [FAULT_TIME_W-1:0] time_low;
  logic [EPOCH_W-1:0] epoch_before;
  logic [NUM_BANKS-1:0] fault_late;
  logic epoch_clk;

  always_ff @(posedge clk) begin
    time_low <= cycle[FAULT_TIME_W-1:0] + FAULT_TIME_W'(2);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fault_late[bank] <= fault_fields[bank][FIELD_TIME_LSB +: FAULT_TIME_W] > time_low;
    end
  end

  assign time_low_n = ~time_low;

  cpc_clock_gate u_epoch_gate (
    .clk     (clk),
    .enable  (cycle[FAULT_TIME_W-1:0] == '1),
    .scan_en (scan_en),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    epoch_before <= cycle[TIME_W-1:FAULT_TIME_W];
  end

  // capacity records
  //
  // cap_taken is registered and the bank sees it in the cycle the record is
  // copied, then starts a new record. The request view is a copy of cap_valid
  // one cycle old, so a bank is not asked again in the cycle after its take,
  // when that copy still shows the record just taken.
  logic [NUM_BANKS-1:0] cap_seen_n;
  logic [NUM_BANKS-1:0] cap_took_n;
  logic [NUM_BANKS-1:0] cap_after;
  logic [NUM_BANKS-1:0] cap_request;
  logic [NUM_BANKS-1:0] cap_grant;

  assign cap_request = ~cap_seen_n & cap_took_n;
  assign cap_grant = round_robin(cap_request, cap_after);

  // A take starts only when no fault waits and the output register will be
  // empty in the next cycle, so the record in flight always finds it free.
  assign cap_start = (|cap_request) & ~(store_valid & ~store_slot) & ~(|fault_request) & ~cap_moving;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_seen_n <= '1;
      cap_took_n <= '1;
      cap_taken <= '0;
      cap_after <= '0;
    end else begin
      cap_seen_n <= ~cap_valid;
      cap_took_n <= ~cap_taken;
      cap_taken <= cap_start ? cap_grant : '0;
      if (cap_start) begin
        cap_after <= banks_after(cap_grant);
      end
    end
  end

  // A capacity record may wait behind faults for any time, so it has the
  // whole cycle count of its first event, followed until the bank shows a
  // record and frozen while it waits.
  logic [NUM_BANKS-1:0][TIME_W-1:0] cap_time;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_cap_time
    logic gated_clk;
    logic [TIME_W-1:0] first_cycle;

    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (cap_seen_n[b] | ~cap_took_n[b]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      first_cycle <= cycle;
    end

    assign cap_time[b] = first_cycle;
  end

  // record selection
  //
  // A fault record's fields are selected by the next pick and staged at the
  // edge of its grant, its bank and late flag by the registered pick. The
  // output register loads only when a record moves, and a capacity take
  // excludes a fault copy, so the capacity take picks between the kinds.
  logic [COMMON_W-1:0] fault_common_next;
  logic [2:0] fault_code_next;
  logic [2:0] fault_class_next;
  logic [FAULT_TIME_W-1:0] fault_time_next;
  logic fault_late_pick;
  logic [BANK_BITS-1:0] fault_bank_pick;
  logic [COMMON_W-1:0] cap_common_pick;
  logic [1:0] cap_code_pick;
  logic [7:0] cap_count_pick;
  logic [TIME_W-1:0] cap_time_pick;
  logic [BANK_BITS-1:0] cap_bank_pick;

  always_comb begin
    fault_common_next = '0;
    fault_code_next = '0;
    fault_class_next = '0;
    fault_time_next = '0;
    fault_late_pick = 1'b0;
    fault_bank_pick = '0;
    cap_common_pick = '0;
    cap_code_pick = '0;
    cap_count_pick = '0;
    cap_time_pick = '0;
    cap_bank_pick = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fault_common_next = fault_common_next | (pick_next[bank] ? fault_fields[bank][COMMON_W-1:0] : '0);
      fault_code_next = fault_code_next | (pick_next[bank] ? fault_fields[bank][FIELD_CODE_LSB +: 3] : '0);
      fault_class_next = fault_class_next | (pick_next[bank] ? fault_fields[bank][FIELD_CLASS_LSB +: 3] : '0);
      fault_time_next = fault_time_next | (pick_next[bank] ? fault_fields[bank][FIELD_TIME_LSB +: FAULT_TIME_W] : '0);
      fault_late_pick = fault_late_pick | (fault_pick[bank] & fault_late[bank]);
      fault_bank_pick = fault_bank_pick | (fault_pick[bank] ? BANK_BITS'(bank) : '0);
      cap_common_pick = cap_common_pick | (cap_taken[bank] ? cap_fields[bank][COMMON_W-1:0] : '0);
      cap_code_pick = cap_code_pick | (cap_taken[bank] ? cap_fields[bank][FIELD_CODE_LSB +: 2] : '0);
      cap_count_pick = cap_count_pick | (cap_taken[bank] ? cap_fields[bank][FIELD_COUNT_LSB +: 8] : '0);
      cap_time_pick = cap_time_pick | (cap_taken[bank] ? cap_time[bank] : '0);
      cap_bank_pick = cap_bank_pick | (cap_taken[bank] ? BANK_BITS'(bank) : '0);
    end
  end

  // staged fault record, held inverted like the output register
  logic [COMMON_W-1:0] staged_common_n;
  logic [2:0] staged_code_n;
  logic [2:0] staged_class_n;
  logic [FAULT_TIME_W-1:0] staged_time_n;
  logic [COMMON_W-1:0] fault_common_pick;
  logic [2:0] fault_code_pick;
  logic [2:0] fault_class_pick;
  logic [FAULT_TIME_W-1:0] fault_time_pick;
  logic [2:0] staged_clk;

  for (genvar g = 0; g < 3; g++) begin : gen_staged_gate
    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (move_next),
      .scan_en (scan_en),
      .gclk    (staged_clk[g])
    );
  end

  always_ff @(posedge staged_clk[0]) begin
    staged_common_n[31:0] <= ~fault_common_next[31:0];
  end

  always_ff @(posedge staged_clk[1]) begin
    staged_common_n[COMMON_W-1:32] <= ~fault_common_next[COMMON_W-1:32];
  end

  always_ff @(posedge staged_clk[2]) begin
    staged_code_n <= ~fault_code_next;
    staged_class_n <= ~fault_class_next;
    staged_time_n <= ~fault_time_next;
  end

  assign fault_common_pick = ~staged_common_n;
  assign fault_code_pick = ~staged_code_n;
  assign fault_class_pick = ~staged_class_n;
  assign fault_time_pick = ~staged_time_n;

  // A fault record counts 1, and a capacity record has class 8.
  logic [EPOCH_W-1:0] fault_epoch;
  logic [COMMON_W-1:0] common_pick;
  logic [TIME_W-1:0] time_pick;
  logic [BANK_BITS-1:0] bank_pick;
  logic [7:0] count_pick;
  logic [2:0] code_pick;
  logic [3:0] class_pick;

  assign fault_epoch = fault_late_pick ? epoch_before : cycle[TIME_W-1:FAULT_TIME_W];
  assign common_pick = cap_moving ? cap_common_pick : fault_common_pick;
  assign time_pick = cap_moving ? cap_time_pick : {fault_epoch, fault_time_pick};
  assign bank_pick = cap_moving ? cap_bank_pick : fault_bank_pick;
  assign count_pick = cap_moving ? cap_count_pick : 8'd1;
  assign code_pick = cap_moving ? {1'b0, cap_code_pick} : fault_code_pick;
  assign class_pick = cap_moving ? CLASS_CAPACITY : {1'b0, fault_class_pick};

  // output register
  logic [3:0] store_clk;

  assign store_load = out_free & (cap_moving | fault_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else if (out_free) begin
      store_valid <= store_load;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : gen_store_gate
    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (store_load),
      .scan_en (scan_en),
      .gclk    (store_clk[g])
    );
  end

  // The record drives the store macros' data pins, so it is held inverted
  // for the flops' inverted output. Reserved bits and the top code bits are
  // always 0 and are not registered.
  logic [TIME_W-1:0] store_time_n;
  logic [31:0] store_tag_n;
  logic [29:0] store_fields_n;
  logic [BANK_BITS-1:0] store_bank_n;
  logic [7:0] store_count_n;
  logic [2:0] store_code_n;
  logic [3:0] store_class_n;

  always_ff @(posedge store_clk[0]) begin
    store_time_n <= ~time_pick;
  end

  always_ff @(posedge store_clk[1]) begin
    store_tag_n <= ~common_pick[31:0];
  end

  always_ff @(posedge store_clk[2]) begin
    store_fields_n <= ~common_pick[COMMON_W-1:32];
  end

  always_ff @(posedge store_clk[3]) begin
    store_bank_n <= ~bank_pick;
    store_count_n <= ~count_pick;
    store_code_n <= ~code_pick;
    store_class_n <= ~class_pick;
  end

  // record bits [127:32]: tag, entry, bank, requester, cluster, txn, opcode,
  // channel, state, reserved, count, code, class, reserved
  assign store_record = {6'd0, ~store_class_n, 3'd0, ~store_code_n, ~store_count_n, 5'd0,
                         ~store_fields_n[29:8], ~store_bank_n, ~store_fields_n[7:0], ~store_tag_n, ~store_time_n};

  capacity_record_finds_room: assert property (@(posedge clk) disable iff (rst) cap_moving |-> out_free);

  // A capacity record is new in the cycle that loads its time, which is also
  // the cycle after a take when a new record follows at once.
  logic [NUM_BANKS-1:0] cap_new;

  assign cap_new = cap_valid & (cap_seen_n | ~cap_took_n);

  // fault pulse: a fault or a timeout in any bank, or a new capacity record
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_pulse <= 1'b0;
    end else begin
      fault_pulse <= |(cnt_fault | cnt_timeout) | (cap_pulse_en & (|cap_new));
    end
  end

  // counter pulses, sampled inverted before they are added
  logic [NUM_BANKS-1:0] sampled_done_n;
  logic [NUM_BANKS-1:0] sampled_marked_n;
  logic [NUM_BANKS-1:0] sampled_conflict_n;
  logic [NUM_BANKS-1:0] sampled_fault_n;
  logic [NUM_BANKS-1:0] sampled_timeout_n;
  logic [NUM_BANKS-1:0][2:0] sampled_dropped_n;
  logic [NUM_BANKS-1:0] sampled_lost_n;
  logic [NUM_BANKS-1:0] sampled_bank_marked_n;
  logic [INC_DROPPED_W-1:0] dropped_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sampled_done_n <= '1;
      sampled_marked_n <= '1;
      sampled_conflict_n <= '1;
      sampled_fault_n <= '1;
      sampled_timeout_n <= '1;
      sampled_dropped_n <= '1;
      sampled_lost_n <= '1;
      sampled_bank_marked_n <= '1;
    end else begin
      sampled_done_n <= ~cnt_done;
      sampled_marked_n <= ~cnt_marked;
      sampled_conflict_n <= ~cnt_conflict;
      sampled_fault_n <= ~cnt_fault;
      sampled_timeout_n <= ~cnt_timeout;
      sampled_dropped_n <= ~cnt_dropped;
      sampled_lost_n <= ~cnt_records_lost;
      sampled_bank_marked_n <= ~bank_marked;
    end
  end

  always_comb begin
    logic [2:0] dropped;
    dropped_sum = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      dropped = ~sampled_dropped_n[bank];
      dropped_sum = dropped_sum + INC_DROPPED_W'(dropped);
    end
  end

  // increments
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_done <= '0;
      inc_marked <= '0;
      inc_conflict <= '0;
      inc_fault <= '0;
      inc_timeout <= '0;
      inc_dropped <= '0;
      inc_records_lost <= '0;
      any_bank_marked <= 1'b0;
    end else begin
      inc_done <= count_ones(~sampled_done_n);
      inc_marked <= count_ones(~sampled_marked_n);
      inc_conflict <= count_ones(~sampled_conflict_n);
      inc_fault <= count_ones(~sampled_fault_n);
      inc_timeout <= count_ones(~sampled_timeout_n);
      inc_dropped <= dropped_sum;
      inc_records_lost <= count_ones(~sampled_lost_n);
      any_bank_marked <= ~&sampled_bank_marked_n;
    end
  end

endmodule
