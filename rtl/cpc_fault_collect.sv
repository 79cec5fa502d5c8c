// Fault collection between the banks and the record store
//
// Every bank has one fault holding register here, loaded straight from the
// bank's fault record with the cycle count of the check, and a fault that
// finds its register full is counted as lost. The output register takes
// waiting faults in round-robin order, and takes a bank's capacity record
// (also round-robin) only when no fault waits. fault_pulse and the counter
// increments are registered here too, so that the wires from the banks see
// little logic.
module cpc_fault_collect
  import cpc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,

  input  logic [NUM_BANKS-1:0]                        fault_valid,
  input  logic [NUM_BANKS-1:0][RECORD_BODY_W-1:0]     fault_record,
  input  logic [NUM_BANKS-1:0]                        cap_valid,
  input  logic [NUM_BANKS-1:0][RECORD_BODY_W-1:0]     cap_record,
  output logic [NUM_BANKS-1:0]                        cap_taken,
  input  logic [NUM_BANKS-1:0]                        cnt_done,
  input  logic [NUM_BANKS-1:0]                        cnt_marked,
  input  logic [NUM_BANKS-1:0]                        cnt_conflict,
  input  logic [NUM_BANKS-1:0]                        cnt_fault,
  input  logic [NUM_BANKS-1:0]                        cnt_timeout,
  input  logic [NUM_BANKS-1:0][2:0]                   cnt_dropped,
  input  logic [NUM_BANKS-1:0]                        bank_marked,

  input  logic [31:0]                                 cycle,
  input  logic                                        store_slot,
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

  // lowest request at or above the bank after the last grant
  function automatic logic [NUM_BANKS-1:0] round_robin(
    input logic [NUM_BANKS-1:0] request,
    input logic [NUM_BANKS-1:0] last
  );
    logic [NUM_BANKS-1:0] after_last;
    logic [NUM_BANKS-1:0] pick;
    logic [NUM_BANKS-1:0] grant;
    logic passed;
    logic found;
    passed = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      after_last[bank] = passed;
      passed = passed | last[bank];
    end
    pick = (|(request & after_last)) ? (request & after_last) : request;
    found = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      grant[bank] = pick[bank] & ~found;
      found = found | pick[bank];
    end
    return grant;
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
  logic                                   out_free;
  logic                                   cap_moving;

  assign out_free = ~store_valid | store_slot;
  assign cap_moving = |cap_taken;

  // fault holding registers
  logic [NUM_BANKS-1:0]                   hold_valid;
  logic [NUM_BANKS-1:0][RECORD_W-1:0]     hold_record;
  logic [NUM_BANKS-1:0]                   hold_last;
  logic [NUM_BANKS-1:0]                   hold_grant;
  logic [NUM_BANKS-1:0]                   hold_taken;
  logic [NUM_BANKS-1:0]                   hold_lost;
  logic [NUM_BANKS-1:0]                   hold_load;
  logic                                   hold_move;

  assign hold_grant = round_robin(hold_valid, hold_last);
  assign hold_move = out_free & ~cap_moving & (|hold_valid);
  assign hold_taken = hold_move ? hold_grant : '0;
  assign hold_load = fault_valid & (~hold_valid | hold_taken);
  assign hold_lost = fault_valid & hold_valid & ~hold_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= fault_valid | (hold_valid & ~hold_taken);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (hold_load[bank]) begin
        hold_record[bank] <= {fault_record[bank], cycle};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_last <= '0;
    end else if (hold_move) begin
      hold_last <= hold_grant;
    end
  end

  // capacity records
  //
  // cap_taken is registered and the bank sees it in the cycle the record is
  // copied, then starts a new record. The request view is a copy of cap_valid
  // one cycle old, so a bank is not asked again in the cycle after its take,
  // when that copy still shows the record just taken.
  logic [NUM_BANKS-1:0]                   cap_seen;
  logic [NUM_BANKS-1:0]                   cap_took;
  logic [NUM_BANKS-1:0][TIME_W-1:0]       cap_time;
  logic [NUM_BANKS-1:0]                   cap_last;
  logic [NUM_BANKS-1:0]                   cap_request;
  logic [NUM_BANKS-1:0]                   cap_grant;
  logic                                   cap_start;

  assign cap_request = cap_seen & ~cap_took;
  assign cap_grant = round_robin(cap_request, cap_last);

  // A take starts only when no fault waits and the output register will be
  // empty in the next cycle, so the record in flight always finds it free.
  assign cap_start = (|cap_request) & ~(store_valid & ~store_slot) & ~(|hold_valid) & ~cap_moving;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_seen <= '0;
      cap_took <= '0;
      cap_taken <= '0;
      cap_last <= '0;
    end else begin
      cap_seen <= cap_valid;
      cap_took <= cap_taken;
      cap_taken <= cap_start ? cap_grant : '0;
      if (cap_start) begin
        cap_last <= cap_grant;
      end
    end
  end

  // A capacity record has the time of its first event, so the cycle count is
  // followed until the bank shows a record and frozen while it waits.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (~cap_seen[bank] | cap_took[bank]) begin
        cap_time[bank] <= cycle;
      end
    end
  end

  // record selection
  logic [RECORD_W-1:0]                    hold_pick;
  logic [RECORD_W-1:0]                    cap_pick;

  always_comb begin
    hold_pick = '0;
    cap_pick = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      hold_pick = hold_pick | (hold_grant[bank] ? hold_record[bank] : '0);
      cap_pick = cap_pick | (cap_taken[bank] ? {cap_record[bank], cap_time[bank]} : '0);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else if (out_free) begin
      store_valid <= cap_moving | (|hold_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & cap_moving) begin
      store_record <= cap_pick;
    end else if (hold_move) begin
      store_record <= hold_pick;
    end
  end

  capacity_record_finds_room: assert property (@(posedge clk) disable iff (rst) cap_moving |-> out_free);

  // fault pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_pulse <= 1'b0;
    end else begin
      fault_pulse <= |fault_valid;
    end
  end

  // counter pulses, sampled before they are added
  logic [NUM_BANKS-1:0]                   sampled_done;
  logic [NUM_BANKS-1:0]                   sampled_marked;
  logic [NUM_BANKS-1:0]                   sampled_conflict;
  logic [NUM_BANKS-1:0]                   sampled_fault;
  logic [NUM_BANKS-1:0]                   sampled_timeout;
  logic [NUM_BANKS-1:0][2:0]              sampled_dropped;
  logic [NUM_BANKS-1:0]                   sampled_lost;
  logic [NUM_BANKS-1:0]                   sampled_bank_marked;
  logic [INC_DROPPED_W-1:0]               dropped_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sampled_done <= '0;
      sampled_marked <= '0;
      sampled_conflict <= '0;
      sampled_fault <= '0;
      sampled_timeout <= '0;
      sampled_dropped <= '0;
      sampled_lost <= '0;
      sampled_bank_marked <= '0;
    end else begin
      sampled_done <= cnt_done;
      sampled_marked <= cnt_marked;
      sampled_conflict <= cnt_conflict;
      sampled_fault <= cnt_fault;
      sampled_timeout <= cnt_timeout;
      sampled_dropped <= cnt_dropped;
      sampled_lost <= hold_lost;
      sampled_bank_marked <= bank_marked;
    end
  end

  always_comb begin
    dropped_sum = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      dropped_sum = dropped_sum + INC_DROPPED_W'(sampled_dropped[bank]);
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
      inc_done <= count_ones(sampled_done);
      inc_marked <= count_ones(sampled_marked);
      inc_conflict <= count_ones(sampled_conflict);
      inc_fault <= count_ones(sampled_fault);
      inc_timeout <= count_ones(sampled_timeout);
      inc_dropped <= dropped_sum;
      inc_records_lost <= count_ones(sampled_lost);
      any_bank_marked <= |sampled_bank_marked;
    end
  end

endmodule
